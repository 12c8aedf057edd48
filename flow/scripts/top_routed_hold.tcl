# ----------------------------------------------------------------------------
# top_routed_hold.tcl  Hold and setup repair on the routed top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/top_corners.tcl
read_db $::env(FLOW_IN)
set stage  $::env(FLOW_STAGE)
set margin $::env(FLOW_ROUTED_HOLD_MARGIN)

# The constraints are read before the wires, as the final report reads
# them. With both corners in this session, hold at SS reads up to 105 ps
# short on scan inputs of the APB registers, which neither the final report
# at SS alone nor sign-off shows.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(EXTRACT_HOOK)

# ----------------------------------------------------------------------------
# Figures before and after
# ----------------------------------------------------------------------------
proc stage_figures {when} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cells }
  }
  puts [format "%-7s setup WNS %7.1f TNS %9.1f (slow)  hold WNS %7.1f TNS %9.1f (fast)  hold WNS %7.1f (slow)  slew violations %5d  cells %6d" \
    $when [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene fast] [total_negative_slack -min -scene fast] [worst_slack -min -scene slow] \
    [sta::max_slew_violation_count] $cells]
}
stage_figures before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Sign-off's extraction reads the clock structure's wide wires at three to
# four times this extraction's resistance, so the groups behind long clock
# wires clock later there than here. On top-route-12, hold at the column 0
# lookup response registers read 59 ps worse in sign-off than in this
# extraction (-65.0 against -6.0 ps at FF). Timed here on sign-off's FF
# parasitics, less the 14 ps by which that session read the worst port end
# worse than sign-off, the value ports' registers read 35 to 46 ps worse and
# the other lookup and ingress registers 6 to 17 ps. For the repair alone
# these groups get 50, 35 and 10 ps more hold uncertainty at their clock
# pins, and every end gets FLOW_ROUTED_HOLD_MARGIN (10 ps) on top, which
# also covers the output ports.
set hold_uncertainty 8.0
foreach {pattern extra} {
  u_lookup_0.*  50
  u_lookup_4.*  50
  u_value_*     35
  u_lookup_*    10
  u_ingress_*   10
} {
  set clock_pins {}
  foreach pin [get_pins -quiet $pattern/CLK] {
    if {![info exists raised([get_full_name $pin])]} {
      set raised([get_full_name $pin]) 1
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] == 0} { error "no register clock pin matches $pattern" }
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $clock_pins
  puts "hold uncertainty [expr {$hold_uncertainty + $extra}] ps at [llength $clock_pins] clock pins of $pattern"
}
stage_figures raised

layout_routed_repair $margin $platform/rcx_patterns.rules $build/$stage.drc.rpt
stage_figures repaired
set_clock_uncertainty -hold $hold_uncertainty [get_pins [array names raised]]
stage_figures after

set violations [llength [regexp -all -inline -line {^violation type:} [read [open $build/$stage.drc.rpt]]]]
puts "router violations: $violations"
check_supplies
write_stage $stage
