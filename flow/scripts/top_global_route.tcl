# ----------------------------------------------------------------------------
# top_global_route.tcl  Global route of the top and timing on its wires
# ----------------------------------------------------------------------------
source [file dirname [info script]]/top_corners.tcl
read_db $::env(FLOW_IN)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layout_dont_use
set stage $::env(FLOW_STAGE)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The slices block M1 to M6 by their own obstructions, so the router sees only
# the channels there and M7 above them. Congestion is let through, so that the
# channel report can show where it lies; that report fails on any overflow.
set_routing_layers -signal M2-M7 -clock M2-M7
# The router writes this report only when it overflows
file delete -force $build/$stage.congestion.rpt
global_route -verbose -allow_congestion -congestion_iterations 100 -congestion_report_file $build/$stage.congestion.rpt

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------
# No repair follows the route. Hold repair on these wires found about 4,000
# ends within 10 ps of the tree stage's estimate and added 11,000 delay
# cells, which took the overflow from 0 to 1,237 tracks in the northwest
# corner, so the route of the tree stage's netlist is kept.
write_guides $build/$stage.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "slew violations: [sta::max_slew_violation_count]"
puts "capacitance violations: [sta::max_capacitance_violation_count]"

check_supplies
write_stage $stage
