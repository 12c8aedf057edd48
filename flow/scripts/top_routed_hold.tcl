# ----------------------------------------------------------------------------
# top_routed_hold.tcl  Hold and setup repair on the routed top
# ----------------------------------------------------------------------------
source [file dirname [info script]]/top_corners.tcl
read_db $::env(FLOW_IN)
set stage  $::env(FLOW_STAGE)
set margin $::env(FLOW_ROUTED_HOLD_MARGIN)

# Setup is repaired to a margin too. The punt merge's worst end read +1.3 ps
# in this extraction, -5.5 ps in sign-off and -13.0 ps in the flat check
# (top-route-15).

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

proc hold_slacks {pins} {
  set slacks [dict create]
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} { dict set slacks [get_full_name $pin] $slack }
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Hold margins from sign-off's clock parasitics
# ----------------------------------------------------------------------------
# Sign-off's extraction prices the wide clock wires at about five times this
# extraction's resistance, so the groups behind long risers clock later
# there, and its hold misses lie at those groups' port registers. Where the
# sign-off parasitics of the last final are newer than this route, their
# clock nets, which this stage does not change, are read over this
# extraction, with the constraints read after them as sign-off reads them,
# because the port budgets count from the register nearest the mean clock
# arrival. Each register whose hold slack is then under the margin gets the
# difference to this extraction's slack as hold uncertainty at its clock
# pin, for the repair alone. The repair extracts every round, and its
# extraction replaces nets read from a file, so the clock nets cannot simply
# stay read. Without such parasitics, the groups get the margins measured
# on top-route-12: 50 ps at the column 0 lookup registers, 35 at the value
# port registers and 10 at the others, and 20 ps at the egress buffer
# registers, which missed hold by 29.0 ps at FF in sign-off where this
# stage's extraction read 3.0 ps (top-route-15). With 30 ps there, the
# first round inserted 12,554 cells and took 20 minutes (top-clock-8).
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set hold_uncertainty 8.0
set signoff_spef $::env(FLOW_SIGNOFF_PARASITICS)
set signoff_clock_spef $build/$stage.signoff_clock.spef
set flow_clock_spef $build/$stage.flow_clock.spef
set measured [expr {[file exists $signoff_spef] && [file mtime $signoff_spef] > [file mtime $::env(FLOW_IN)]}]
set raised {}
if {$measured} {
  # Nets named after their driver are renamed as the final stage renames
  # them, so that they carry sign-off's names
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_out }
  }
  set input_def [file rootname $::env(FLOW_IN)].def
  exec python3 [file dirname [info script]]/spef_nets.py --clock --spef $signoff_spef --def $input_def \
    --out $signoff_clock_spef >@ stdout
  source $::env(EXTRACT_HOOK)
  write_spef $build/$stage.flow.spef
  exec python3 [file dirname [info script]]/spef_nets.py --clock --spef $build/$stage.flow.spef --def $input_def \
    --out $flow_clock_spef >@ stdout
  file delete $build/$stage.flow.spef

  read_spef $signoff_clock_spef
  read_constraints
  set_propagated_clock [all_clocks]
  puts "clock nets from sign-off's parasitics: $signoff_spef"
  stage_figures signoff
  set data_pins [all_registers -data_pins]
  set signoff_slacks [hold_slacks $data_pins]
  read_spef $flow_clock_spef
  stage_figures before
  set flow_slacks [hold_slacks $data_pins]

  set gaps [dict create]
  foreach pin $data_pins {
    set name [get_full_name $pin]
    if {![dict exists $signoff_slacks $name] || ![dict exists $flow_slacks $name]} continue
    set slack [dict get $signoff_slacks $name]
    if {$slack >= $margin} continue
    set gap [expr {int(ceil([dict get $flow_slacks $name] - $slack))}]
    if {$gap <= 0} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $clock_pin lib_pin_name] ne "CLK"} continue
      set clock_name [get_full_name $clock_pin]
      set clock_pins($clock_name) $clock_pin
      if {![dict exists $gaps $clock_name] || [dict get $gaps $clock_name] < $gap} { dict set gaps $clock_name $gap }
    }
  }
  set by_gap [dict create]
  dict for {name gap} $gaps {
    dict lappend by_gap $gap $clock_pins($name)
    lappend raised $clock_pins($name)
  }
  foreach gap [lsort -integer [dict keys $by_gap]] {
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $gap}] [dict get $by_gap $gap]
  }
  set sorted [lsort -integer [dict values $gaps]]
  puts "hold uncertainty raised at [dict size $gaps] clock pins, by [lindex $sorted 0] to [lindex $sorted end] ps"
  stage_figures raised
} else {
  puts "no sign-off parasitics newer than this route ($signoff_spef): hold margins by group"
  read_constraints
  set_propagated_clock [all_clocks]
  source $::env(EXTRACT_HOOK)
  stage_figures before
  foreach {pattern extra} {
    u_lookup_0.*  50
    u_lookup_4.*  50
    u_value_*     35
    u_egress_*    20
    u_lookup_*    10
    u_ingress_*   10
  } {
    set group {}
    foreach pin [get_pins -quiet $pattern/CLK] {
      if {![info exists seen($pin)]} {
        set seen($pin) 1
        lappend raised $pin
        lappend group $pin
      }
    }
    if {[llength $group] == 0} { error "no register clock pin matches $pattern" }
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $group
    puts "hold uncertainty [expr {$hold_uncertainty + $extra}] ps at [llength $group] clock pins of $pattern"
  }
  stage_figures raised
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The port units' regions served placement alone. They are full, so the
# legalizer refused every cell of the repair (DPL-0038) and the round was
# undone; without them the new cells stand wherever there is room.
set block [ord::get_db_block]
set regions [$block getRegions]
foreach region $regions {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
  }
  odb::dbRegion_destroy $region
}
puts "placement regions removed: [llength $regions]"
layout_routed_repair $margin $platform/rcx_patterns.rules $build/$stage.drc.rpt $::env(FLOW_ROUTED_SETUP_MARGIN)
stage_figures repaired
if {[llength $raised] > 0} {
  set_clock_uncertainty -hold $hold_uncertainty $raised
}
stage_figures after

# Sign-off's clock nets again, without the raised uncertainty
if {$measured} {
  read_spef $signoff_clock_spef
  stage_figures signoff
}

set violations [llength [regexp -all -inline -line {^violation type:} [read [open $build/$stage.drc.rpt]]]]
puts "router violations: $violations"
check_supplies
write_stage $stage
