# ----------------------------------------------------------------------------
# top_corner_report.tcl  Timing, clock latency and skew at one corner
# ----------------------------------------------------------------------------
# One corner's libraries alone are loaded, as sign-off loads them. The wires
# come from placement, from the global route or from extraction.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set corner $::env(FLOW_CORNER)
set parasitics $::env(FLOW_PARASITICS)
# The estimator prices a non-default rule only where it was made in the same
# session, so every ruled net gets a fresh copy of its rule before the
# estimate
if {$parasitics in {placement global_routing}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set copies [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set copy [$rule getName]_estimate
    if {![dict exists $copies $copy]} {
      set widths {}
      set spacings {}
      foreach layer_rule [$rule getLayerRules] {
        set layer [[$layer_rule getLayer] getName]
        lappend widths $layer [expr {double([$layer_rule getWidth]) / $dbu}]
        if {[$layer_rule getSpacing] > 0} { lappend spacings $layer [expr {double([$layer_rule getSpacing]) / $dbu}] }
      }
      create_ndr -name $copy -width $widths -spacing $spacings
      dict set copies $copy 1
    }
    assign_ndr -ndr $copy -net [$net getName]
  }
}
switch $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $parasitics }
}

# ----------------------------------------------------------------------------
# Latency inside the slice
# ----------------------------------------------------------------------------
# The slice's view gives the delay of its own tree as the clock pin's
# max_clock_tree_path arc.
set internal 0.0
foreach lib $::env(FLOW_LIBS) {
  if {![string match *kvp_slice* [file tail $lib]]} continue
  set text [read [open $lib]]
  if {[regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(\w+\)\s*\{[^\}]*?values\("([-0-9.eE,]+)} \
       $text -> value]} {
    set values [split $value ,]
    set internal [lindex $values [expr {min(3, [llength $values] - 1)}]]
  } else {
    error "no max_clock_tree_path arc in $lib"
  }
}

# ----------------------------------------------------------------------------
# Clock pins by tap
# ----------------------------------------------------------------------------
# A register's group is the tap that its clock comes from, found by tracing
# back through the tree's buffers and clock gates.
set block [ord::get_db_block]
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return unknown }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clk_tap_* $name]} { return [string range $name 8 end] }
    if {[string match clk_slice_* $name]} { return slices }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { return unknown }
    set net [$input getNet]
  }
  return unknown
}

set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
  } elseif {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[$master isBlock]} {
    dict lappend groups "slice pins" [list $early $late]
    dict lappend groups "slice registers" [list [expr {$early + $internal}] [expr {$late + $internal}]]
    dict lappend groups "every register" [list [expr {$early + $internal}] [expr {$late + $internal}]]
  } else {
    set source [clock_source [$iterm getNet]]
    dict lappend groups $source [list $early $late]
    if {$source ne "pclk"} {
      dict lappend groups "top registers" [list $early $late]
      dict lappend groups "every register" [list $early $late]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $::env(FLOW_REPORT) w]
puts $out "Top at $corner from $::env(FLOW_IN), mode func, propagated clocks, wires from $parasitics"
puts $out ""
puts $out [format "%-28s %12s" figure value]
puts $out [format "%-28s %12.1f" "setup WNS ps" [worst_slack -max]]
puts $out [format "%-28s %12.1f" "setup TNS ps" [total_negative_slack -max]]
puts $out [format "%-28s %12.1f" "hold WNS ps" [worst_slack -min]]
puts $out [format "%-28s %12.1f" "hold TNS ps" [total_negative_slack -min]]
puts $out [format "%-28s %12d" "slew violations" [sta::max_slew_violation_count]]
puts $out [format "%-28s %12d" "capacitance violations" [sta::max_capacitance_violation_count]]
puts $out [format "%-28s %12.1f" "slice internal latency ps" $internal]
puts $out ""
puts $out "Clock arrival in ps from the pin, earliest early and latest late, by the tap that feeds each register"
puts $out ""
puts $out [format "%-18s %7s %9s %9s %9s %9s" group pins earliest mean latest spread]
foreach group [lsort [dict keys $groups]] {
  set pairs [dict get $groups $group]
  set earliest [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
  set sum 0.0
  foreach pair $pairs { set sum [expr {$sum + [lindex $pair 1]}] }
  puts $out [format "%-18s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $pairs] $earliest \
    [expr {$sum / [llength $pairs]}] $latest [expr {$latest - $earliest}]]
}
puts $out ""
close $out

with_output_to_variable paths {
  report_clock_skew -digits 1
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
}
# ----------------------------------------------------------------------------
# Stages of the trunk, H-tree, taps, risers and bins
# ----------------------------------------------------------------------------
set stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clk_(trunk|htree|slice|tap|riser|bin)_} $name]} continue
  lassign [$inst getLocation] x y
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  lappend stages [list [get_property $input arrival_max_rise] $name [get_property $inst ref_name] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
    [get_property $output arrival_max_rise] [get_property $input slew_max_rise] \
    [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]]
}
set out [open $::env(FLOW_REPORT) a]
puts $out "Stages of the clock structure, late arrival in ps at each buffer's input and output"
puts $out ""
puts $out [format "%-28s %-22s %7s %7s %8s %8s %8s %6s" buffer cell x y input output "slew in" loads]
foreach stage [lsort -real -index 0 $stages] {
  lassign $stage input name cell x y output slew loads
  puts $out [format "%-28s %-22s %7.1f %7.1f %8.1f %8.1f %8.1f %6d" $name $cell $x $y $input $output $slew $loads]
}
puts $out ""
puts $out $paths
close $out
puts [exec head -40 $::env(FLOW_REPORT)]
