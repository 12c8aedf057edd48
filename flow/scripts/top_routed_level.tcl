# ----------------------------------------------------------------------------
# top_routed_level.tcl  Group levelling on the extracted routes
# ----------------------------------------------------------------------------
# The clock stage levels the groups of top registers against the slices on
# global routes, and that estimate moved the slice pins by up to 50 ps
# between rounds with nothing added in front of them (top-clock-8). On the
# detailed routes of top-route-16 the groups' mean arrivals at SS lay from
# 56 ps ahead of the slice registers (the value group, with its lead of 55)
# to 31 ps ahead (north_1) and 20 ps behind (middle_3). This stage measures
# the groups on the extracted detailed routes and delays each group that is
# ahead of the slice registers' mean, less its lead, by whole delay cells in
# front of its tap. A group behind the slices keeps its delay, since only
# delay cells are added.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source [file dirname [info script]]/top_slice_view.tcl
set stage $::env(FLOW_STAGE)
set value_lead $::env(FLOW_VALUE_LEAD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The delay cell of the clock stage's levelling, at most max_pads of them
# in front of one tap in this stage
set pad_cell BUFx4f_ASAP7_75t_L
set max_pads 4

# The detailed route's V6 spacing (top_detail_route.tcl), set again so that
# this stage's routes keep it whatever the database holds
[[ord::get_db_tech] findLayer V6] setSpacing [expr {round(0.045 * $dbu)}]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A group is every register below a tap (clk_tap_NAME), through buffers and
# clock gates
proc register_clock_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        lappend found "[string map {\\ {}} [$inst getName]]/CLK"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

set taps [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_(.+)$} [$inst getName] -> group]} {
    dict set taps $group $inst
  }
}
if {[dict size $taps] == 0} { error "no clock taps (clk_tap_*) in $::env(FLOW_IN)" }
set group_pins [dict create]
dict for {group tap} $taps {
  set pins [register_clock_pins [[$tap findITerm Y] getNet]]
  if {[llength $pins] == 0} { error "no registers below clk_tap_$group" }
  dict set group_pins $group $pins
}
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kvp_slice"} { lappend slice_pins [$inst getName]/clk }
}
if {[llength $slice_pins] == 0 || $::slice_internal <= 0} {
  error "the slices' clock pins or their internal latency are missing"
}
proc lead {group} {
  return [expr {$group eq "value" ? $::value_lead : 0.0}]
}

# Delay of one delay cell on these routes: the mean over the clock stage's
# pads, from input to output
proc pad_delay {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_pad_tap_* [$inst getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  if {[llength $delays] == 0} { error "no clock stage pads (clk_pad_tap_*) to measure a pad's delay on" }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# The layout tool's timing sees an extraction once it is read back
proc measure {when} {
  source $::env(EXTRACT_HOOK)
  set spef $::build/$::stage.$when.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set means [dict create]
  dict for {group pins} $::group_pins {
    dict set means $group [mean_arrival $pins]
  }
  set slices [expr {[mean_arrival $::slice_pins] + $::slice_internal}]
  puts [format "%-7s slice registers %.1f ps at SS (pins %.1f, inside %.1f)" $when $slices \
    [expr {$slices - $::slice_internal}] $::slice_internal]
  return [list $slices $means]
}

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------
lassign [measure before] target means
set pad [pad_delay]
puts [format "delay cell %s: %.1f ps at SS on these routes" $pad_cell $pad]
set plan [dict create]
puts [format "%-12s %9s %9s %9s %6s" group registers "mean ps" "ahead ps" pads]
dict for {group mean} $means {
  set ahead [expr {$target - [lead $group] - $mean}]
  set pads [expr {max(0, min($max_pads, int(floor($ahead / $pad + 0.5))))}]
  if {$pads > 0} { dict set plan $group $pads }
  puts [format "%-12s %9d %9.1f %9.1f %6d" $group [llength [dict get $group_pins $group]] $mean $ahead $pads]
}

# ----------------------------------------------------------------------------
# Delay cells in front of each tap
# ----------------------------------------------------------------------------
# The cells stand at the tap; every other cell stays where it is while they
# are legalised. The net that fed the tap loses its wires, and the global
# and detailed routes are redone for the changed nets alone.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
set cell [[ord::get_db] findMaster $pad_cell]
set added {}
set rerouted {}
dict for {group pads} $plan {
  set tap [dict get $taps $group]
  set input [$tap findITerm A]
  set leg [$input getNet]
  set done [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] "^clk_pad_tap_${group}_\[0-9\]+\$"]]
  lassign [$tap getLocation] x y
  set net $leg
  for {set step 1} {$step <= $pads} {incr step} {
    set name clk_pad_tap_${group}_[expr {$done + $step}]
    set inst [odb::dbInst_create $block $cell $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    set net $output
  }
  $tap setDoNotTouch 0
  $input disconnect
  $input connect $net
  $tap setDoNotTouch 1
  lappend rerouted $leg
}
puts "delay cells added in front of the taps: [llength $added] ([dict size $plan] groups)"

if {[llength $added] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $added {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  check_placement -verbose
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/$stage.drc.rpt -verbose 1
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

# ----------------------------------------------------------------------------
# Measure again
# ----------------------------------------------------------------------------
lassign [measure after] target means
puts [format "%-12s %9s %9s" group "mean ps" "ahead ps"]
dict for {group mean} $means {
  puts [format "%-12s %9.1f %9.1f" $group $mean [expr {$target - [lead $group] - $mean}]]
}

check_supplies
write_stage $stage
