# ----------------------------------------------------------------------------
# top_global_route.tcl  Global route of the top with the slices as blockages
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::SIGNOFF_MODE func
read_constraints

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The slices block M1 to M6 by their own obstructions, so the router sees only
# the channels there and M7 above them. Congestion is let through, so that the
# channel report can show where it lies; that report fails on any overflow.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -verbose -allow_congestion -congestion_report_file $build/8_route.congestion.rpt
write_guides $build/8_route.guide

# ----------------------------------------------------------------------------
# Timing on the routes
# ----------------------------------------------------------------------------
# Clocks are still ideal, so these figures only rank the channel wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "slew violations: [sta::max_slew_violation_count]"
puts "capacitance violations: [sta::max_capacitance_violation_count]"

write_stage $::env(FLOW_STAGE)
