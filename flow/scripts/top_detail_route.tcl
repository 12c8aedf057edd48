# ----------------------------------------------------------------------------
# top_detail_route.tcl  Detailed route of the top on M2 to M7
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set stage $::env(FLOW_STAGE)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Signals stay at or below M7, the top layer of the specification, so M8
# and M9 carry the grid alone. Cell pins on M1 are reached by vias.
set_routing_layers -signal M2-M7 -clock M2-M7
read_guides $build/9_route.guide
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/$stage.drc.rpt -verbose 1

# The router's own clean-up of markers and open rings
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

check_supplies
write_stage $stage
