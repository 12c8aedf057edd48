# ----------------------------------------------------------------------------
# detail_place.tcl  Legal placement and its checks
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
read_constraints
set_layout_dont_use

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# Setup only: hold waits for the clock tree
repair_timing -setup

source [file dirname [info script]]/port_buffers.tcl
buffer_port_loads
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
check_supplies
check_constrained

write_stage $::env(FLOW_STAGE)
