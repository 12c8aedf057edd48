# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing, clock insertion and skew of both levels
# ----------------------------------------------------------------------------
# One corner and one mode a session, so that no arrival mixes two corners.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "flat timing: $name names no readable file: $path"
  }
  return $path
}

set corner      [setting CHECK_CORNER]
set mode        [setting CHECK_MODE]
set parasitics  [setting CHECK_PARASITICS]
set top         [setting CHECK_TOP]
set block       [setting CHECK_SLICE]
set report      [setting CHECK_REPORT]
set insertion_limit [setting CHECK_INSERTION]
set skew_limit      [setting CHECK_SKEW]
if {$parasitics ni {extracted estimated none}} {
  error "flat timing: CHECK_PARASITICS is $parasitics, not extracted, estimated or none"
}
set misses {}
set lines {}

proc line {text} {
  lappend ::lines $text
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib [setting CHECK_LIBS] {
  if {![file readable $lib]} { error "flat timing: no library $lib" }
  read_liberty $lib
}
set slice_netlist [input_file CHECK_SLICE_NETLIST]
set top_netlist   [input_file CHECK_TOP_NETLIST]
# The slice's own netlist is read last, so that it replaces any empty
# declaration of the slice in the top's netlist
read_verilog $top_netlist
read_verilog $slice_netlist
if {![link_design $top]} {
  error "flat timing: $top does not link"
}

# Taps and fill have no timing view and link as empty boxes. Any other cell
# without one would leave its paths untimed, so it stops the run.
set masters [dict create]
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict incr masters [get_property $cell ref_name]
  }
}
dict for {master count} $masters {
  if {[llength [get_lib_cells -quiet */$master]] == 0 && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    error "flat timing: $count instances of $master have no timing view"
  }
}
set slices {}
foreach cell [get_cells -quiet -filter "ref_name == $block" *] {
  lappend slices [get_full_name $cell]
}
set slices [lsort -dictionary $slices]
if {[llength $slices] == 0} {
  error "flat timing: $top holds no instance of $block"
}
foreach slice $slices {
  if {[get_property [get_cells $slice] is_hierarchical] != 1} {
    error "flat timing: $slice is not linked to the netlist of $block"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's file covers its own nets, and every slice instance reads the
# slice's file under its own path.
if {$parasitics eq "none"} {
  set parasitics_note "none: wires are ideal, figures are not for sign-off"
} else {
  set top_spef   [input_file CHECK_TOP_SPEF]
  set slice_spef [input_file CHECK_SLICE_SPEF]
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  set parasitics_note "$parasitics: $top_spef for $top, $slice_spef for each of [llength $slices] slices"

  # Sign-off's extraction gives a wide clock wire the resistance of a
  # minimum-width one, so the flow's extraction stands in for those nets
  if {[info exists ::env(CHECK_TOP_SPEF_NETS)] && $::env(CHECK_TOP_SPEF_NETS) ne ""} {
    set nets_spef [input_file CHECK_TOP_SPEF_NETS]
    read_spef $nets_spef
    append parasitics_note ", and $nets_spef for the top's wide clock nets"
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set listed [dict create unannotated {} partial {}]
  set counted [dict create]
  set kind ""
  foreach text [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $text -> count partly]} {
      set kind [expr {$partly eq "" ? "unannotated" : "partial"}]
      dict set counted $kind $count
    } elseif {[regexp {^ (\S+)\s*$} $text -> driver] && $kind ne ""} {
      dict lappend listed $kind $driver
    } elseif {[regexp {^  +\S+\s*$} $text] && $kind eq "partial"} {
      continue
    } elseif {[string trim $text] ne ""} {
      error "flat timing: unread parasitic annotation line: $text"
    }
  }
  foreach kind {unannotated partial} {
    if {![dict exists $counted $kind] || [dict get $counted $kind] != [llength [dict get $listed $kind]]} {
      error "flat timing: unread parasitic annotation report for $kind drivers"
    }
  }

  # A driver whose net reaches no other pin has no wire to extract
  set dangling 0
  set bare {}
  foreach name [dict get $listed unannotated] {
    set is_port [expr {[string first "/" $name] < 0}]
    set driver [expr {$is_port ? [get_ports $name] : [get_pins $name]}]
    set owner [expr {$is_port ? "" : [get_full_name [get_property $driver instance]]}]
    set others 0
    foreach reached [get_fanout -from $driver -pin_levels 1 -flat] {
      set reached_name [get_full_name $reached]
      if {$reached_name eq $name} continue
      if {[string first "/" $reached_name] >= 0 && [get_full_name [get_property $reached instance]] eq $owner} continue
      incr others
    }
    if {$others > 0} {
      lappend bare $name
    } else {
      incr dangling
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the constraints
# measure as they are read: the clocks must then be propagated and the wires
# read, or every port is timed from the clock's edge at the pin.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [input_file CHECK_SDC]
set_propagated_clock [all_clocks]

# Failing cases edit the linked design here
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

line "Flat timing of $top in mode $mode at corner $corner"
line ""
line [format "%-14s %s" "top netlist" $top_netlist]
line [format "%-14s %s" "slice netlist" "$slice_netlist, as [join $slices {, }]"]
line [format "%-14s %s" "parasitics" $parasitics_note]
if {$parasitics ne "none"} {
  set partial [llength [dict get $listed partial]]
  line [format "%-14s %s" "unannotated" "[llength $bare] drivers with loads, $dangling without loads"]
  line [format "%-14s %s" "partial" "$partial drivers with loads not joined by resistors"]
  if {$parasitics eq "extracted" && [llength $bare] > 0} {
    lappend misses "[llength $bare] drivers with loads have no parasitics, first [lindex $bare 0]"
  }
}
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  line [format "%-14s %s" "edited by" $::env(CHECK_EDIT)]
}
line ""

# ----------------------------------------------------------------------------
# Levels of pins
# ----------------------------------------------------------------------------
set slice_set [dict create]
foreach slice $slices { dict set slice_set $slice 1 }

proc level_of {name} {
  set cut [string first "/" $name]
  if {$cut < 0} { return port }
  set prefix [string range $name 0 [expr {$cut - 1}]]
  if {[dict exists $::slice_set $prefix]} { return $prefix }
  return top
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Late arrivals with the constraints' derates, rising edge. They count from
# the clock edge at the input of the port's driving cell, so that cell's delay
# is part of the insertion delay. SRAM clock pins count for insertion delay,
# and skew is taken over the flops.
set sinks [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set name [get_full_name $pin]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  if {"clk" ni $clocks} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set instance [get_property $pin instance]
  set kind [expr {[get_property $instance is_memory] || [get_property $instance is_macro] ? "sram" : "flop"}]
  set level [level_of $name]
  foreach key [list "$level $kind" "all $kind"] {
    if {![dict exists $sinks $key]} {
      dict set sinks $key [list 0 1e30 "" -1e30 "" 0.0]
    }
    lassign [dict get $sinks $key] count low low_pin high high_pin sum
    incr count
    if {$arrival < $low} { set low $arrival; set low_pin $name }
    if {$arrival > $high} { set high $arrival; set high_pin $name }
    dict set sinks $key [list $count $low $low_pin $high $high_pin [expr {$sum + $arrival}]]
  }
}

line "1 Clock clk at its sinks (ps, late arrivals from the edge at the clk port's driver)"
line ""
line [format "%-12s %-5s %7s %9s %9s %9s %9s" level kind sinks earliest mean latest spread]
foreach key [lsort -dictionary [dict keys $sinks]] {
  lassign [dict get $sinks $key] count low low_pin high high_pin sum
  line [format "%-12s %-5s %7d %9.1f %9.1f %9.1f %9.1f" {*}$key $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
}
line ""

# In mode func a clock gate whose enable is tied off stops its registers'
# clock (the lane stages at the ends of a row), so only a clock pin that is
# not held constant counts as lost there. In mode shift every gate is open.
set stopped [dict create]
set lost {}
foreach name $unclocked {
  with_output_to_variable value { report_constant [get_pins $name] }
  if {![regexp {^\S+\s+([01X])} [string trim $value] -> logic]} {
    error "flat timing: unread constant report for $name: $value"
  }
  if {$mode eq "func" && $logic ne "X"} {
    dict set stopped [get_full_name [get_property [get_pins $name] instance]] [level_of $name]
  } else {
    lappend lost $name
  }
}
if {[dict size $stopped] > 0} {
  set counts [dict create]
  dict for {instance level} $stopped { dict incr counts $level }
  set listing {}
  dict for {level count} $counts { lappend listing "$level $count" }
  line "Registers whose clock a constant stops: [join $listing {, }]"
}
if {[llength $lost] > 0} {
  lappend misses "[llength $lost] register clock pins see no clock, first [lindex $lost 0]"
}
foreach level [concat top $slices] {
  if {![dict exists $sinks "$level flop"]} {
    error "flat timing: no flop of $level is clocked by clk"
  }
}
lassign [dict get $sinks "all flop"] count flop_low flop_low_pin flop_high flop_high_pin
set latest $flop_high
set latest_pin $flop_high_pin
if {[dict exists $sinks "all sram"]} {
  lassign [dict get $sinks "all sram"] count low low_pin high high_pin
  if {$high > $latest} { set latest $high; set latest_pin $high_pin }
}
set skew [expr {$flop_high - $flop_low}]
line [format "insertion delay %7.1f ps at %s, limit %s" $latest $latest_pin $insertion_limit]
line [format "skew over flops %7.1f ps, from %s to %s, limit %s" $skew $flop_low_pin $flop_high_pin $skew_limit]
if {$latest > $insertion_limit} {
  lappend misses [format "clock insertion delay %.1f ps at %s, limit %s ps" $latest $latest_pin $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend misses [format "clock skew %.1f ps over the flops, limit %s ps" $skew $skew_limit]
}
line ""

# ----------------------------------------------------------------------------
# Paths by class
# ----------------------------------------------------------------------------
# Each endpoint counts once, by its worst path, and the path's class comes
# from the levels of its startpoint and endpoint.
proc class_of {start end} {
  set from [level_of $start]
  set to [level_of $end]
  if {$from eq $to && $from ni {top port}} { return "inside $from" }
  foreach side {from to} {
    if {[set $side] ni {top port}} { set $side slice }
  }
  if {$from eq "slice" && $to eq "slice"} { return "slice to slice" }
  if {$from eq "port" && $to eq "port"} { return "port to port" }
  if {$from in {top port} && $to in {top port}} { return "top" }
  return "$from to $to"
}

proc paths_by_class {delay} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack $path]
    }
  }
  set classes [dict create]
  dict for {end entry} $worst {
    lassign $entry slack path
    set start [get_full_name [get_property $path startpoint]]
    set class [class_of $start $end]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0 0.0 1e30 "" ""]
    }
    lassign [dict get $classes $class] count failing total low low_start low_end
    incr count
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    if {$slack < $low} { set low $slack; set low_start $start; set low_end $end }
    dict set classes $class [list $count $failing $total $low $low_start $low_end]
  }
  return $classes
}

set section 2
set worst_paths {}
foreach {delay check} {max setup min hold} {
  set classes [paths_by_class $delay]
  line "$section [string totitle $check] by class of path (ps)"
  line ""
  line [format "%-18s %9s %8s %9s %11s  %s" class endpoints failing WNS TNS "worst path"]
  set total_failing 0
  set total_slack 0.0
  set low_all 1e30
  foreach class [lsort -dictionary [dict keys $classes]] {
    lassign [dict get $classes $class] count failing total low low_start low_end
    line [format "%-18s %9d %8d %9.1f %11.1f  %s -> %s" $class $count $failing $low $total $low_start $low_end]
    incr total_failing $failing
    set total_slack [expr {$total_slack + $total}]
    set low_all [expr {min($low_all, $low)}]
    lappend worst_paths $delay $class $low_start $low_end
  }
  line [format "%-18s %9s %8d %9.1f %11.1f" all "" $total_failing $low_all $total_slack]
  line ""
  if {$low_all < 0} {
    lappend misses [format "%s WNS %.1f ps, TNS %.1f ps over %d endpoints" $check $low_all $total_slack $total_failing]
  }
  incr section
}

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------
with_output_to_variable coverage { check_setup -verbose -unconstrained_endpoints }
set open_ends {}
set excused 0
if {[string trim $coverage] ne ""} {
  if {![regexp {There are (\d+) unconstrained endpoints} $coverage -> count]} {
    error "flat timing: unread constraint check: [string range $coverage 0 200]"
  }
  foreach text [lrange [split [string trim $coverage] "\n"] 1 end] {
    set name [string trim $text]
    if {$name eq ""} continue
    lappend open_ends $name
  }
  if {[llength $open_ends] != $count} {
    error "flat timing: constraint check lists [llength $open_ends] of $count unconstrained endpoints"
  }
}

# An endpoint fed only by registers whose clock a constant stops is not timed
# in mode func, and is timed in mode shift.
set untimed {}
foreach name $open_ends {
  set is_port [expr {[level_of $name] eq "port"}]
  set pin [expr {$is_port ? [get_ports $name] : [get_pins $name]}]
  set fed_by_stopped [expr {!$is_port && [dict exists $stopped [get_full_name [get_property $pin instance]]]}]
  if {!$fed_by_stopped} {
    set fed_by_stopped 1
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set start_name [get_full_name $start]
      set owner [expr {[level_of $start_name] eq "port" ? "" : [get_full_name [get_property $start instance]]}]
      if {![dict exists $stopped $owner]} {
        set fed_by_stopped 0
        break
      }
    }
  }
  if {$fed_by_stopped} {
    incr excused
  } else {
    lappend untimed $name
  }
}
if {$excused > 0} {
  line "Endpoints fed only by registers with a stopped clock: $excused, untimed in this mode"
}
if {[llength $untimed] > 0} {
  lappend misses "[llength $untimed] unconstrained endpoints, first [lindex $untimed 0]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report w]
foreach text $lines {
  puts $out $text
}
puts $out "$section Path groups"
puts $out ""
with_output_to_variable groups {
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
}
puts $out $groups
incr section
puts $out "$section Worst path of each class"
puts $out ""
foreach {delay class start end} $worst_paths {
  set from [expr {[level_of $start] eq "port" ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[level_of $end] eq "port" ? [get_ports $end] : [get_pins $end]}]
  puts $out "---- $class, [expr {$delay eq "max" ? "setup" : "hold"}]"
  with_output_to_variable path {
    report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded -digits 1 -no_line_splits
  }
  puts $out $path
}
if {$coverage ne ""} {
  puts $out "---- constraint coverage"
  puts $out $coverage
}
foreach miss $misses {
  puts $out "MISS $miss"
}
if {[llength $misses] > 0} {
  set verdict "FAIL ([llength $misses] misses)"
} elseif {$parasitics ne "extracted"} {
  set verdict "PASS with $parasitics parasitics, not a sign-off result"
} else {
  set verdict PASS
}
puts $out "flat timing check, $mode at $corner: $verdict"
close $out

puts [join $lines "\n"]
foreach miss $misses {
  puts "MISS $miss"
}
puts "flat timing check, $mode at $corner: $verdict"
if {[llength $misses] > 0} {
  exit 1
}
