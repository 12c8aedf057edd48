# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement and electrical repair
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
read_constraints
set_layout_dont_use
set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.65

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
check_supplies

write_stage $::env(FLOW_STAGE)
