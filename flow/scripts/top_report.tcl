# ----------------------------------------------------------------------------
# top_report.tcl  Timing of the placed top in one sign-off mode
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set mode $::env(FLOW_MODE)
set ::SIGNOFF_MODE $mode
read_constraints

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set report $::env(FLOW_REPORT)
set out [open $report w]
puts $out "Placed $top at SS in mode $mode from $::env(FLOW_IN), clocks ideal, wires estimated from placement"
puts $out ""
puts $out [format "%-28s %12s" figure value]
puts $out [format "%-28s %12.1f" "setup WNS ps" [worst_slack -max]]
puts $out [format "%-28s %12.1f" "setup TNS ps" [total_negative_slack -max]]
puts $out [format "%-28s %12.1f" "hold WNS ps" [worst_slack -min]]
puts $out [format "%-28s %12.1f" "hold TNS ps" [total_negative_slack -min]]
puts $out [format "%-28s %12d" "slew violations" [sta::max_slew_violation_count]]
puts $out [format "%-28s %12d" "capacitance violations" [sta::max_capacitance_violation_count]]
puts $out ""
close $out

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
}
set out [open $report a]
puts $out $paths
close $out
check_constrained
puts [exec head -12 $report]
