# ----------------------------------------------------------------------------
# top_global_place.tcl  Global placement of the channel cells and repair
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
read_constraints
set_layout_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# Port unit regions
# ----------------------------------------------------------------------------
# Set after the scan swap, which rebuilds every flop and so would drop them
# from their groups
source $build/2_pins.tcl
source [file dirname [info script]]/top_regions.tcl

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# The slices' unused value inputs and the lane ends at the east edge are
# tied. One tie cell each, set beside its pin, keeps these thousands of loads
# off a few long nets.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The channels are about a fifth of the die, so the target density is set
# for them and not for the whole die, which the slices fill. Placement keeps
# the netlist as it is: its own buffering put thousands of buffers into the
# narrow channels, which pulled wires that cross a slice on M7 down into them.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
check_supplies

write_stage $::env(FLOW_STAGE)
