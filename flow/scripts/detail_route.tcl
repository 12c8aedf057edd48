# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed route on the global route's guides
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
regexp {^M(\d+)-M(\d+)$} $::env(FLOW_LAYERS) -> lowest highest

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer M[expr {max(2, $lowest)}] -top_routing_layer M$highest \
  -output_drc $build/$::env(FLOW_STAGE).drc.rpt

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Hold on the global routes' estimate left one fast-corner end 6 ps short
# once extracted, so the routed design gets its own hold margin
layout_routed_repair $::env(FLOW_ROUTED_HOLD_MARGIN) $platform/rcx_patterns.rules $build/$::env(FLOW_STAGE).drc.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set violations [llength [regexp -all -inline -line {^violation type:} [read [open $build/$::env(FLOW_STAGE).drc.rpt]]]]
puts "router violations: $violations"
report_stage $::env(FLOW_STAGE)
check_supplies
write_stage $::env(FLOW_STAGE)

# The routed repair must leave every input port's logic behind its buffer
source [file dirname [info script]]/port_buffers.tcl
set unbuffered [unbuffered_port_loads]
if {[dict size $unbuffered]} {
  error "input ports with unbuffered logic after the routed repair: [dict keys $unbuffered]"
}
