# ----------------------------------------------------------------------------
# load.tcl  Libraries and constraints shared by the layout stages
# ----------------------------------------------------------------------------

if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)
set top      $::env(FLOW_TOP)

# ----------------------------------------------------------------------------
# Technology, cells and macros
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
# Stages from the clock tree on time SS and FF together
if {[info exists ::env(FLOW_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
# A constraint whose object query matches nothing stops the stage, so that a
# renamed port or instance can't drop a budget or an exception unseen.
proc read_constraints {} {
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::flow_raw_$query] eq ""} {
      rename ::$query ::flow_raw_$query
      proc ::$query {args} [string map [list QUERY $query] {
        set found [::flow_raw_QUERY {*}$args]
        if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
          error "constraint matches nothing: QUERY $args"
        }
        return $found
      }]
    }
  }
  read_sdc $::env(FLOW_SDC)
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::flow_raw_$query ::$query
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc write_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts "stage $name written"
}

proc set_layout_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* ICG*_L ICG*_SL *_ASAP7_75t_R}
  unset_dont_use {ICGx1_ASAP7_75t_R}
}

# Every supply pin of every instance sits on VDD or VSS
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr open
        if {$open <= 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open > 0} { error "$open supply pins are not connected" }
}

# Every clocked endpoint has a constraint
proc check_constrained {} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  if {[regexp -nocase {unconstrained} $text]} {
    puts $text
    error "unconstrained endpoints"
  }
}

# Macros are placed, inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "macros legal: [expr {[llength $boxes] / 5}]"
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
proc corner_names {} {
  if {[info exists ::env(FLOW_FAST_LIBS)]} { return {slow fast} }
  return {}
}

# Slack, insertion delay and skew at each corner
proc report_stage_clocks {name} {
  set out [open $::build/$name.clocks.rpt w]
  foreach corner [corner_names] {
    puts $out [format "%-6s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  TNS %10.1f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    with_output_to_variable text { report_clock_latency -scenes $corner -digits 1 }
    puts $out $text
    with_output_to_variable text { report_clock_skew -scenes $corner -digits 1 }
    puts $out $text
    with_output_to_variable text { report_clock_skew -hold -scenes $corner -digits 1 }
    puts $out $text
  }
  close $out
  puts [exec cat $::build/$name.clocks.rpt]
}

proc report_stage {name} {
  report_stage_clocks $name
  set out [open $::build/$name.timing.rpt w]
  with_output_to_variable text { report_design_area }
  puts $out $text
  foreach corner [corner_names] {
    with_output_to_variable text {
      report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1
      report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1
    }
    puts $out "==== $corner"
    puts $out $text
  }
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts $out $text
  close $out
}
