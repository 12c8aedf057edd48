# ----------------------------------------------------------------------------
# global_route.tcl  Global route and repair on its parasitics
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layout_dont_use
regexp {^M(\d+)-M(\d+)$} $::env(FLOW_LAYERS) -> lowest highest
set_routing_layers -signal M[expr {max(2, $lowest)}]-M$highest -clock M[expr {max(2, $lowest)}]-M$highest

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment M[expr {max(2, $lowest)}]-M$highest $::env(FLOW_ROUTE_ADJUSTMENT)
global_route -verbose -congestion_iterations 100 -congestion_report_file $build/$::env(FLOW_STAGE).congestion.rpt

estimate_parasitics -global_routing
report_stage_clocks $::env(FLOW_STAGE).pre_repair

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup
# The tree's stage left every end 10 ps of hold, so here only the ends that
# the routes took below half of that are repaired
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $::env(FLOW_ROUTE_HOLD_MARGIN)
set_layout_dont_use
source [file dirname [info script]]/port_buffers.tcl
buffer_port_loads
detailed_placement
check_placement -verbose

# The repair's cells sit in the busiest places, and an incremental update
# left overflow there, so the whole design is routed again
global_route -verbose -congestion_iterations 100 -congestion_report_file $build/$::env(FLOW_STAGE).congestion_final.rpt

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
check_supplies
check_constrained
report_stage $::env(FLOW_STAGE)

write_stage $::env(FLOW_STAGE)
