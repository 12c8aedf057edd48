# ----------------------------------------------------------------------------
# report.tcl  Timing, size and flavour share of a placed stage
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
read_constraints
estimate_parasitics -placement

set report $::env(FLOW_REPORT)
set out [open $report w]
puts $out "Placed $top at SS from $::env(FLOW_IN), clocks ideal, wires estimated from placement"
puts $out ""

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set flavours [dict create L 0 SL 0 R 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
  }
}
puts $out [format "%-28s %12s" figure value]
puts $out [format "%-28s %12d" cells $cells]
puts $out [format "%-28s %12.1f" "cell area um2" $cell_area]
puts $out [format "%-28s %12.1f" "macro area um2" $macro_area]
puts $out [format "%-28s %12.2f" "utilization %" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "%-28s %12.2f" "SLVT share %" [expr {100.0 * [dict get $flavours SL] / $cells}]]
puts $out [format "%-28s %12.1f" "setup WNS ps" [worst_slack -max]]
puts $out [format "%-28s %12.1f" "setup TNS ps" [total_negative_slack -max]]
puts $out [format "%-28s %12.1f" "hold WNS ps" [worst_slack -min]]
puts $out [format "%-28s %12.1f" "hold TNS ps" [total_negative_slack -min]]
puts $out ""
close $out

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
  check_setup -verbose
}
set out [open $report a]
puts $out $paths
close $out
check_constrained
puts [exec head -16 $report]
