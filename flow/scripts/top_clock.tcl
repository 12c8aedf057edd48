# ----------------------------------------------------------------------------
# top_clock.tcl  Clock trunk, H-tree, taps, trees and post-tree repair
# ----------------------------------------------------------------------------
source [file dirname [info script]]/top_corners.tcl
read_db $::env(FLOW_IN)
set ::SIGNOFF_MODE func
read_constraints
set_layout_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7
source $build/2_pins.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die_x   [lindex $die_area 2]
set die_y   [lindex $die_area 3]
set trunk_x [expr {$channel_x / 2}]
set middle_y [expr {[lindex $row_y 0] + $slice_height + $channel_y / 2}]
set center_x [expr {$die_x / 2}]
set column_middle [lmap x $column_x { expr {$x + $slice_width / 2} }]

set trunk_cell BUFx12f_ASAP7_75t_SL
set leaf_cell  BUFx16f_ASAP7_75t_SL
set tap_cell   BUFx8_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# A buffer at x, y (um) on net input, driving a new net of the same name
proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set x0 [expr {round($x * $dbu - [$cell getWidth] / 2)}]
  set y0 [expr {round($y * $dbu - [$cell getHeight] / 2)}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  return $output
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Register clock pins below a clock net, through buffers and clock gates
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

# Mean late arrival at a list of pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# From the clock pin at the southwest corner up the west channel to the
# middle channel, then east along it to the die centre. A buffer stands about
# every 75 um, so that no stage drives more than that much wire.
set clk [$block findNet clk]
set stage_length 75.0
set steps [expr {int(ceil($middle_y / $stage_length))}]
set net $clk
set index 0
for {set step 1} {$step <= $steps} {incr step} {
  set net [add_buffer clk_trunk_[incr index] $trunk_cell $trunk_x [expr {$middle_y * $step / $steps}] $net]
}
set steps [expr {int(ceil(($center_x - $trunk_x) / $stage_length))}]
for {set step 1} {$step <= $steps} {incr step} {
  set x [expr {$trunk_x + ($center_x - $trunk_x) * $step / $steps}]
  set net [add_buffer clk_trunk_[incr index] $trunk_cell $x $middle_y $net]
}
set trunk_end $net
puts "trunk buffers: $index"

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
# From the centre a leg runs each way to the middle of a column pair, with a
# repeater halfway, and from there a leg to the middle of each column. Each
# column buffer drives a leaf buffer for each of its two slices, at the clk
# pin in the middle of the slice's inner edge. Each leg is kept as its net
# and its ends, for the taps.
set legs {}
foreach side {west east} pair {{0 1} {2 3}} {
  set pair_x [expr {([lindex $column_middle [lindex $pair 0]] + [lindex $column_middle [lindex $pair 1]]) / 2}]
  set repeat_x [expr {($center_x + $pair_x) / 2}]
  set repeat [add_buffer clk_htree_${side} $trunk_cell $repeat_x $middle_y $trunk_end]
  lappend legs $trunk_end $center_x $repeat_x
  set pair_net [add_buffer clk_htree_${side}_pair $trunk_cell $pair_x $middle_y $repeat]
  lappend legs $repeat $repeat_x $pair_x
  foreach column $pair {
    set x [lindex $column_middle $column]
    set column_net [add_buffer clk_htree_column_$column $trunk_cell $x $middle_y $pair_net]
    lappend legs $pair_net $pair_x $x
    lappend legs $column_net $x $x
    foreach row {0 1} {
      set slice [$block findInst u_slice_[expr {$row * 4 + $column}]]
      set pin [$slice findITerm clk]
      set box [$pin getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set slice_box [$slice getBBox]
      set pin_y [expr {$row == 0 ? [$slice_box yMax] / double($dbu) + 1.0 : [$slice_box yMin] / double($dbu) - 1.0}]
      set leaf [add_buffer clk_slice_[$slice getName] $leaf_cell $pin_x $pin_y $column_net]
      move_sink $pin $leaf
    }
  }
}

# ----------------------------------------------------------------------------
# Taps and risers
# ----------------------------------------------------------------------------
# The top's registers and clock gates form groups by the channel that holds
# them, and each group takes a tap on the nearest point of a leg. The west
# channel's port registers take theirs from the column 0 leg. A group more
# than 30 um from the middle channel is reached by a riser of buffers
# along the middle channel to the column channel nearest the group's middle,
# and up or down that channel to it, so that the tree below starts beside
# its registers. The slices are already on their leaf buffers.
proc channel_group {x y} {
  foreach name {column_x row_y slice_width slice_height channel_x channel_y die_area} { upvar #0 $name $name }
  set row_0_top [expr {[lindex $row_y 0] + $slice_height}]
  set row_1_top [expr {[lindex $row_y 1] + $slice_height}]
  set column 0
  for {set index 1} {$index < 4} {incr index} {
    if {$x >= [lindex $column_x $index] - $channel_x / 2} { set column $index }
  }
  set row [expr {$y < ($row_0_top + [lindex $row_y 1]) / 2 ? 0 : 1}]
  if {$x < [lindex $column_x 0]} { return west_$row }
  if {$y < [lindex $row_y 0]} { return south_$column }
  if {$y >= $row_1_top} { return north_$column }
  if {$y >= $row_0_top && $y < [lindex $row_y 1]} { return middle_$column }
  return channel_${column}_$row
}

set groups [dict create]
foreach iterm [$clk getITerms] {
  set inst [$iterm getInst]
  if {[string match clk_trunk_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set group [channel_group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  # The value ports form a group of their own, by their registers' names
  set name [string map {\\ {}} [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set name [lindex [register_clock_pins [[$inst findITerm GCLK] getNet]] 0]
  }
  if {[string match u_value_* $name]} { set group value }
  dict lappend groups $group $iterm
}

# Middle of each column channel, the west and east ones included
set column_channels [list [expr {$channel_x / 2}]]
foreach x [lrange $column_x 1 end] {
  lappend column_channels [expr {$x - $channel_x / 2}]
}
lappend column_channels [expr {$die_x - $channel_x / 2}]

set tap_nets {}
set tap_inputs [dict create]
set report [open $build/8_taps.rpt w]
puts $report [format "%-12s %6s %8s %8s  %-20s %8s %8s %7s %8s %8s" group sinks "middle x" "middle y" leg "tap x" \
  "tap y" risers "root x" "root y"]
dict for {group iterms} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + double($x) / $dbu}]
    set sum_y [expr {$sum_y + double($y) / $dbu}]
  }
  set mean_x [expr {$sum_x / [llength $iterms]}]
  set mean_y [expr {$sum_y / [llength $iterms]}]

  # Column channel of the riser, and the nearest point of a leg to it
  set riser [expr {abs($mean_y - $middle_y) > 30.0}]
  set goal_x $mean_x
  if {$riser} {
    set goal_x [lindex $column_channels 0]
    foreach x $column_channels {
      if {abs($x - $mean_x) < abs($goal_x - $mean_x)} { set goal_x $x }
    }
  }
  set best {}
  foreach {leg x0 x1} $legs {
    if {[string match west_* $group] && [$leg getName] ne "clk_htree_west_pair"} continue
    set x [expr {max(min($x0, $x1), min(max($x0, $x1), $goal_x))}]
    if {$best eq "" || abs($x - $goal_x) < [lindex $best 0]} { set best [list [expr {abs($x - $goal_x)}] $leg $x] }
  }
  lassign $best distance leg tap_x
  if {[string match west_* $group]} { set tap_x [lindex $column_middle 0] }
  set tap_y [expr {$middle_y + ([string match *_1 $group] ? 3.0 : -3.0)}]
  set net [add_buffer clk_tap_$group $tap_cell $tap_x $tap_y $leg]
  dict set tap_inputs $group clk_tap_$group

  # Riser, a buffer about every 75 um of its path
  set root_x $tap_x
  set root_y $tap_y
  set count 0
  if {$riser} {
    set end_y [expr {$mean_y > $middle_y ? $die_y - $channel_y / 2 : $channel_y / 2}]
    if {[string match west_* $group]} { set end_y $mean_y }
    set length [expr {abs($goal_x - $tap_x) + abs($end_y - $tap_y)}]
    set steps [expr {max(1, int(ceil($length / $stage_length)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set along [expr {$length * $step / $steps}]
      set across [expr {abs($goal_x - $tap_x)}]
      if {$along <= $across} {
        set x [expr {$tap_x + ($goal_x > $tap_x ? $along : -$along)}]
        set y $tap_y
      } else {
        set x $goal_x
        set y [expr {$tap_y + ($end_y > $tap_y ? 1 : -1) * ($along - $across)}]
      }
      set net [add_buffer clk_riser_${group}_$step $trunk_cell $x $y $net]
      set root_x $x
      set root_y $y
      incr count
    }
  }
  foreach iterm $iterms {
    move_sink $iterm $net
  }
  lappend tap_nets [$net getName]
  puts $report [format "%-12s %6d %8.1f %8.1f  %-20s %8.1f %8.1f %7d %8.1f %8.1f" $group [llength $iterms] $mean_x \
    $mean_y [$leg getName] $tap_x $tap_y $count $root_x $root_y]
}
close $report
puts [read [open $build/8_taps.rpt]]
if {[llength [$clk getITerms]] != 1} { error "clk still drives [llength [$clk getITerms]] pins besides the trunk" }

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------
# Every gated branch is named, or it would get no tree. The APB clock gets a
# small tree of its own from its pin.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} { lappend gated_nets [$net getName] }
}
puts "gated branches: [llength $gated_nets]"

# The hand-placed buffers join the port region that they stand in, if any,
# get legal places and then stay fixed
source [file dirname [info script]]/top_region_join.tcl
join_regions
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|htree|slice|tap|riser)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}

set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets pclk] -apply_ndr none
set_propagated_clock [all_clocks]

# Delay cells of both levelling steps
set pad_cell  BUFx4f_ASAP7_75t_L
set pad_delay 15.0
set max_pads  32

# ----------------------------------------------------------------------------
# Branches of a group against each other
# ----------------------------------------------------------------------------
# The tree builder balances a group's tree only up to its clock gates, and
# each gated net gets a tree of its own, as deep as its register count asks.
# A port register must meet the same input budget whichever branch clocks
# it, so every branch of a group, a free leaf or a clock gate, gets delay
# cells ahead of it until it is level with the group's latest branch.
# A leaf that drives registers alone is delayed ahead of its driver, which
# keeps driving them; a leaf shared with clock gates ahead of its registers
proc leaf_input {net registers} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] == [llength $registers] + 1} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input ne "NULL" && ![regexp {^clk_(riser|tap|pad)_} [$inst getName]]} {
      return [list "[string map {\\ {}} [$inst getName]]/A"]
    }
  }
  return $registers
}

proc tree_branches {net} {
  set branches [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set name [string map {\\ {}} [$inst getName]]
      if {[string match ICG* [$master getName]]} {
        dict set branches gate:$name [list $name/CLK [register_clock_pins [[$inst findITerm GCLK] getNet]]]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set key leaf:[$net getName]
        set registers [expr {[dict exists $branches $key] ? [lindex [dict get $branches $key] 1] : {}}]
        lappend registers $name/CLK
        dict set branches $key [list [leaf_input $net $registers] $registers]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $branches
}

estimate_parasitics -placement
set branch_count 0
set branch_cells 0
dict for {group tap} $tap_inputs {
  set branches [tree_branches [[[$block findInst $tap] findITerm Y] getNet]]
  set means [dict create]
  dict for {key branch} $branches {
    lassign $branch inputs registers
    if {[llength $registers] > 0} { dict set means $key [mean_arrival $registers] }
  }
  if {[dict size $means] < 2} continue
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {key mean} $means {
    set inputs [lindex [dict get $branches $key] 0]
    set delays [expr {min($max_pads, int(floor(($latest - $mean) / $pad_delay)))}]
    for {set delay 1} {$delay <= $delays} {incr delay} {
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $inputs] -buffer_name clk_level_$branch_count \
        -net_name clk_level_$branch_count
      incr branch_cells
    }
    if {$delays > 0} { incr branch_count }
  }
}
puts "branches delayed to the latest of their group: $branch_count, with $branch_cells delay cells"
join_regions
detailed_placement

# ----------------------------------------------------------------------------
# Latency of the groups against each other and the slices
# ----------------------------------------------------------------------------
# A slice register sees its pin's arrival plus the latency of the slice's
# own tree, which the view gives as the clk pin's max_clock_tree_path. Every
# group of top registers is brought to the latest of the groups and the
# slice registers by a chain of delay cells between its tap and the leg, in
# three rounds of measure and pad. A view without a tree (a placed slice)
# gives no latency and an unbuffered clock pin, so the slices set no target
# then.
source [file dirname [info script]]/top_slice_view.tcl
set internal $::slice_internal

# The value ports' registers take their inputs straight from the pins, and
# their input budget counts from the mean arrival, so they are clocked a
# little ahead of the other groups to meet hold without delay cells. Their
# outputs go into the slices and their ready to the fabric.
set input_lead 30.0
proc lead {group} {
  return [expr {$group eq "value" ? $::input_lead : 0.0}]
}

set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kvp_slice"} { lappend slice_pins [$inst getName]/clk }
}
# Each group is padded ahead of its tap, and the slices, when the top's
# groups are later than their registers, ahead of each leaf buffer
set group_pins [dict create]
set pad_points [dict create]
dict for {group tap} $tap_inputs {
  dict set group_pins $group [register_clock_pins [[[$block findInst $tap] findITerm Y] getNet]]
  dict set pad_points $group [list $tap]
}
if {$internal > 0} {
  dict set pad_points slices {}
  foreach pin $slice_pins {
    dict lappend pad_points slices clk_slice_[lindex [split $pin /] 0]
  }
}
set pad_count [dict create]
set report [open $build/8_taps.rpt a]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {group pins} $group_pins {
    dict set means $group [mean_arrival $pins]
  }
  set slice_target [expr {[mean_arrival $slice_pins] + $internal}]
  set target 0.0
  if {$internal > 0} { dict set means slices $slice_target }
  dict for {group mean} $means {
    set target [expr {max($target, $mean + [lead $group])}]
  }
  puts $report ""
  puts $report [format "Round %d: slice registers %.1f ps (pins %.1f, inside %.1f), target %.1f ps" $round \
    $slice_target [expr {$slice_target - $internal}] $internal $target]
  puts $report [format "%-12s %9s %9s %6s" group registers "mean ps" pads]
  dict for {group points} $pad_points {
    set done [expr {[dict exists $pad_count $group] ? [dict get $pad_count $group] : 0}]
    set pads [expr {min($max_pads - $done, int(floor(($target - [lead $group] - [dict get $means $group]) / $pad_delay)))}]
    foreach point $points {
      set point_inst [$block findInst $point]
      set input [$point_inst findITerm A]
      set leg [$input getNet]
      lassign [$point_inst getLocation] x y
      for {set pad 1} {$pad <= $pads} {incr pad} {
        set leg [add_buffer clk_pad_[string range $point 4 end]_[expr {$done + $pad}] $pad_cell [expr {double($x) / $dbu}] \
          [expr {double($y) / $dbu}] $leg]
      }
      if {$pads > 0} {
        $point_inst setDoNotTouch 0
        move_sink $input $leg
        $point_inst setDoNotTouch 1
      }
    }
    if {$pads > 0} { dict set pad_count $group [expr {$done + $pads}] }
    set count [expr {$group eq "slices" ? [llength $slice_pins] : [llength [dict get $group_pins $group]]}]
    puts $report [format "%-12s %9d %9.1f %6d" $group $count [dict get $means $group] [expr {max(0, $pads)}]]
  }
  join_regions
  detailed_placement
}
close $report
foreach inst [$block getInsts] {
  if {[string match clk_pad_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# Port delays follow the tree once it is built, so the constraints are read
# again. Hold is repaired at SS and FF together.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -sequence {size vt_swap}

skip_hold_into_untreed_slices

# Hold repair may use the delay cells, which pad a path with a third of the
# cells that buffers take
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
join_regions
detailed_placement
check_placement -verbose

check_supplies
write_stage $::env(FLOW_STAGE)
