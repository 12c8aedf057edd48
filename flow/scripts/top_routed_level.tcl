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
# delay cells are added there.
#
# The clock stage also levels the branches inside each group (clock gates
# and leaf buffers) on the same estimate. On the detailed routes of the
# west bins cut at 30 um (top-clock-10) the branch means of west_0 spread
# from 515.2 to 584.0 ps at SS, its latest branches were ones that the clock
# stage had given one to three delay cells, and its latest branch without
# one came at 544.9 ps. Before the groups are measured, each branch
# is levelled again on the extracted routes against the latest branch of
# its group that has no delay cell, which nothing can make earlier. A later
# branch gives up delay cells, and one more than branch_tolerance earlier
# takes them, to within half a delay cell.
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
set branch_tolerance 20.0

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
# Branches
# ----------------------------------------------------------------------------
# A branch is a clock gate or a leaf buffer below a tap, with the clock
# stage's delay cells (clk_level_*) straight in front of it
proc group_branches {tap} {
  set branches {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} continue
      set output [expr {[string match ICG* [$master getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[string match ICG* [$master getName]] || [string match clk_leaf_* [$inst getName]]} {
        lappend branches $inst
      } else {
        lappend nets [$output getNet]
      }
    }
  }
  return $branches
}

proc branch_pads {inst} {
  set pads {}
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  while {1} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_level_* [[$driver getInst] getName]]} break
    if {[llength [[$input getNet] getITerms]] != 2} break
    lappend pads [$driver getInst]
    set input [[$driver getInst] findITerm A]
  }
  return $pads
}

proc branch_registers {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  return [register_clock_pins [$output getNet]]
}

lassign [measure before] target means
set pad [pad_delay]
puts [format "delay cell %s: %.1f ps at SS on these routes" $pad_cell $pad]

set removals {}
set insertions {}
set shifts [dict create]
puts [format "%-12s %8s %11s %9s %9s %7s %6s" group branches "unpadded ps" "earliest" latest removed added]
dict for {group tap} $taps {
  set branches {}
  set reference ""
  foreach inst [group_branches $tap] {
    set registers [branch_registers $inst]
    if {[llength $registers] == 0} continue
    set mean [mean_arrival $registers]
    set pads [branch_pads $inst]
    lappend branches [list $inst $mean $pads]
    if {[llength $pads] == 0 && ($reference eq "" || $mean > $reference)} { set reference $mean }
  }
  if {$reference eq "" || [llength $branches] < 2} continue
  set removed 0
  set added 0
  set shift 0.0
  foreach branch $branches {
    lassign $branch inst mean pads
    set registers [llength [branch_registers $inst]]
    if {$mean > $reference + $pad / 2} {
      set count [expr {min([llength $pads], int(floor(($mean - $reference) / $pad + 0.5)))}]
      foreach cell [lrange $pads 0 [expr {$count - 1}]] { lappend removals $cell }
      incr removed $count
      set shift [expr {$shift - $count * $pad * $registers}]
    } elseif {$mean < $reference - $branch_tolerance} {
      set count [expr {min($max_pads, int(floor(($reference - $branch_tolerance - $mean) / $pad + 0.5)))}]
      if {$count > 0} {
        lappend insertions [list $group $inst $count $registers]
        incr added $count
      }
    }
  }
  dict set shifts $group $shift
  set arrivals [lmap branch $branches { lindex $branch 1 }]
  puts [format "%-12s %8d %11.1f %9.1f %9.1f %7d %6d" $group [llength $branches] $reference \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $removed $added]
}

# A removed cell's loads go back to its input net, whose wires are redone
proc remove_pad {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $cell} continue
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $kept
  }
  $cell setDoNotTouch 0
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  lappend ::rerouted [$input getName]
}

# New cells are legalised with every other cell locked
proc legalise {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
set rerouted {}
foreach cell $removals {
  remove_pad $cell
}
set cell_master [[ord::get_db] findMaster $pad_cell]
set added {}
set count 0
set branch_cells {}
foreach insertion $insertions {
  lassign $insertion group inst pads registers
  set cells {}
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  set net [$input getNet]
  lappend rerouted [$net getName]
  lassign [$inst getLocation] x y
  for {set step 1} {$step <= $pads} {incr step} {
    set name clk_level_routed_[incr count]
    set cell [odb::dbInst_create $block $cell_master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set net $output
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $net
  $inst setDoNotTouch $kept
  lappend branch_cells [list $group $registers $x $y $cells]
  lappend added {*}$cells
}

# In the full west channel legalising moved some added cells far from their
# branch (153.5 um in a trial), whose wire then costs more than the cell
# levels. A cell moved over reach um is taken out again.
set reach 10.0
legalise $added
set taken 0
set kept_cells {}
foreach entry $branch_cells {
  lassign $entry group registers x y cells
  set kept 0
  foreach cell $cells {
    lassign [$cell getLocation] cell_x cell_y
    if {(abs($cell_x - $x) + abs($cell_y - $y)) / double($dbu) > $reach} {
      remove_pad $cell
      incr taken
    } else {
      $cell setPlacementStatus FIRM
      $cell setDoNotTouch 1
      lappend kept_cells $cell
      incr kept
    }
  }
  dict set shifts $group [expr {[dict get $shifts $group] + $kept * $pad * $registers}]
}
puts "branch delay cells removed: [llength $removals], added: [llength $kept_cells], taken out again after legalising: $taken"
set added {}

# The group's mean as the tap step below sees it, by whole delay cells
dict for {group shift} $shifts {
  dict set means $group [expr {[dict get $means $group] + $shift / [llength [dict get $group_pins $group]]}]
}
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
set cell $cell_master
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
  lappend rerouted [$leg getName]
}
puts "delay cells added in front of the taps: [llength $added] ([dict size $plan] groups)"

if {[llength $rerouted] > 0} {
  legalise $added
  foreach inst $added {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  check_placement -verbose
  foreach name [lsort -unique $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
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
