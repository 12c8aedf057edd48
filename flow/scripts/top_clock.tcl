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

# Repeaters drive at most 150 um of wide M6 and M7 wire each, the trunk's
# 220 um. On the extracted trunk a 130 um stage cost about 39 ps at SS, most
# of it the buffer's own delay, and a 317 um riser stage about 55 ps, so the
# trunk takes three long stages in place of five short ones.
set repeat_cell  BUFx12f_ASAP7_75t_SL
set branch_cell  BUFx16f_ASAP7_75t_SL
set half_cell    BUFx24_ASAP7_75t_SL
set stage_length 150.0
set trunk_cell   BUFx16f_ASAP7_75t_SL
set trunk_stage  220.0
set bin_span     60.0
set west_bin_span 30.0
# Delay cells of the column balance and both levelling steps
set pad_cell     BUFx4f_ASAP7_75t_L

# 0.16 um is the first wide width that M6 and M7 allow
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.08}
set wide_nets {}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Clock cells switch every cycle and draw the most current of the channels'
# cells. In top-route-12 a bin buffer 4.3 um from its VDD drop in the west
# channel and another 16 um from its VSS drop in the south channel set both
# rails' worst drop. Every clock cell therefore stands in the nearest row
# whose two rails both have a drop within drop_reach of it, midway between
# the two drops.
set drop_reach 3.0
set row_pitch  0.27
set rail_drops [dict create]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      set rail [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $row_pitch)}]
      dict lappend rail_drops $rail [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
proc drop_point {x y} {
  set best [list $x $y]
  set best_distance 1e30
  set rail [expr {int(floor($y / $::row_pitch))}]
  for {set step 0} {$step <= 40} {incr step} {
    foreach low [list [expr {$rail - $step}] [expr {$rail + $step}]] {
      if {![dict exists $::rail_drops $low] || ![dict exists $::rail_drops [expr {$low + 1}]]} continue
      set row_y [expr {($low + 0.5) * $::row_pitch}]
      if {abs($row_y - $y) >= $best_distance} continue
      foreach a [dict get $::rail_drops $low] {
        if {abs($a - $x) > min(30.0, $best_distance + $::drop_reach)} continue
        foreach b [dict get $::rail_drops [expr {$low + 1}]] {
          if {abs($a - $b) > 2 * $::drop_reach} continue
          set middle [expr {($a + $b) / 2}]
          set distance [expr {abs($middle - $x) + abs($row_y - $y)}]
          if {$distance < $best_distance} {
            set best [list $middle $row_y]
            set best_distance $distance
          }
        }
      }
    }
    if {$best_distance < $step * $::row_pitch} break
  }
  return $best
}

# A buffer at x, y (um) on net input, driving a new net of the same name
proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [drop_point $x $y] x y
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set core [$block getCoreArea]
  set x0 [expr {round($x * $dbu - [$cell getWidth] / 2)}]
  set y0 [expr {round($y * $dbu - [$cell getHeight] / 2)}]
  set x0 [expr {max([$core xMin], min([$core xMax] - [$cell getWidth], $x0))}]
  set y0 [expr {max([$core yMin], min([$core yMax] - [$cell getHeight], $y0))}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers at even steps along a path of points (um), the last at its end,
# each stage no longer than stage_length. Every net of the chain but the
# last runs on wide wires.
proc add_repeaters {prefix master points input {stage ""}} {
  if {$stage eq ""} { set stage $::stage_length }
  set segments {}
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $x0 $y0 $x1 $y1 $length $part]
    set length [expr {$length + $part}]
  }
  set steps [expr {max(1, int(ceil($length / $stage - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set goal [expr {$length * $step / $steps}]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 start part
      set share [expr {$part > 0 ? max(0.0, min(1.0, ($goal - $start) / $part)) : 1.0}]
      set x [expr {$x0 + ($x1 - $x0) * $share}]
      set y [expr {$y0 + ($y1 - $y0) * $share}]
      if {$goal <= $start + $part + 1e-6} break
    }
    lappend ::wide_nets $net
    set net [add_buffer ${prefix}_$step $master $x $y $net]
  }
  return $net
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
# middle channel, then east along it to the die centre, where the last
# buffer drives both halves of the H-tree. The port's own driver takes the
# first stage.
set clk [$block findNet clk]
set pin_box [[lindex [$clk getBTerms] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
# A BUFx24 at the pin takes the first stage from the port's driver, which
# reached the first trunk buffer 216 um away at 64 ps with 141 ps of slew
# (top-clock-3)
set pin_net [add_buffer clk_trunk_0 $half_cell $pin_x 1.0 $clk]
set trunk_end [add_repeaters clk_trunk $trunk_cell [list $pin_x 1.0 $trunk_x 1.0 $trunk_x $middle_y $center_x $middle_y] \
  $pin_net $trunk_stage]
puts "trunk buffers: [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^clk_trunk_}]]"

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------
# From the centre a leg runs each way to the middle of a column pair and on
# to the middle of each column. A BUFx24 half_offset from the centre drives
# each half, with no buffer at the pair's branch point, which saved a stage
# of about 35 ps. The offset brings the far column, whose end also holds
# the west channel's taps, nearer its driver. Each column buffer stands
# between the clk pins of its two slices, in the middle of their inner
# edges, and drives both. A pair's buffer at its true branch point, driving
# the four slice pins with no column buffer, reached them at up to 348 ps
# against 298 ps (top-clock-4). Each leg is kept as its net and its ends,
# for the taps.
set half_offset 60.0
set legs {}
lappend wide_nets $trunk_end
foreach side {west east} pair {{0 1} {2 3}} offset [list [expr {-$half_offset}] $half_offset] {
  set pair_x [expr {([lindex $column_middle [lindex $pair 0]] + [lindex $column_middle [lindex $pair 1]]) / 2}]
  set half_x [expr {$center_x + $offset}]
  set half_net [add_buffer clk_htree_$side $half_cell $half_x $middle_y $trunk_end]
  lappend legs $trunk_end $center_x $half_x
  lappend legs $half_net $half_x $pair_x
  lappend wide_nets $half_net
  foreach column $pair {
    set x [lindex $column_middle $column]
    set column_net [add_buffer clk_htree_column_$column $branch_cell $x $middle_y $half_net]
    lappend legs $half_net $pair_x $x
    lappend legs $column_net $x $x
    foreach row {0 1} {
      move_sink [[$block findInst u_slice_[expr {$row * 4 + $column}]] findITerm clk] $column_net
    }
    # The near column's buffer takes a delay cell ahead of it, since the near
    # columns' slices were clocked about 30 ps before the far ones'
    # (top-clock-3)
    if {$column in {1 2}} {
      set column_input [[$block findInst clk_htree_column_$column] findITerm A]
      set delayed [add_buffer clk_pad_column_$column $pad_cell $x $middle_y $half_net]
      move_sink $column_input $delayed
    }
  }
}

# ----------------------------------------------------------------------------
# Taps, risers and bins
# ----------------------------------------------------------------------------
# The top's registers and clock gates form groups by the channel that holds
# them, and each group takes a tap on the nearest point of a leg. The west
# channel's port registers take theirs from the column 0 leg. A group more
# than 30 um from the middle channel is reached by a riser of repeaters
# along the middle channel to the column channel nearest the group's middle,
# up or down that channel, and along the edge channel to the group's middle.
# A group longer than bin_span is cut into bins along its channel, each
# with a buffer at its middle on the riser's last net, so that the tree
# below a bin spans at most bin_span. The slices are already on their leaf
# buffers.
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

proc sink_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# A point inside a slice moves to the nearest channel beside it
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend slice_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  }
}
proc to_channel {x y} {
  foreach box $::slice_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0 + 1.5}] [expr {$x0 - 1.5}] $y] [list [expr {$x1 - $x + 1.5}] [expr {$x1 + 1.5}] $y] \
                    [list [expr {$y - $y0 + 1.5}] $x [expr {$y0 - 1.5}]] [list [expr {$y1 - $y + 1.5}] $x [expr {$y1 + 1.5}]]]
    return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
source [file dirname [info script]]/top_region_join.tcl
# Each clock gate drives a gated net of at most about 60 registers. The tree
# builder sizes no gate below a named net, and builds two or three buffer
# levels behind an ICGx1 (70 to 100 ps at SS). Every gate of the clk domain
# is made an ICGx8DC in SLVT, a gate whose registers spread over more than
# bin_span is copied once for each bin_span of their spread, and each gate
# moves to the middle of its own registers, where it drives them without a
# tree (about 35 ps at SS for 60 registers). A copy takes the same clock,
# enable and test enable, as the tree builder's own gate copies do.
# Registers are cut into parts along the longer side wherever the part
# would span more than bin_span. Cut into equal counts, a gate of u_egress_0
# kept 31 registers over 107 um and gave 89 ps of clock slew at TT
# (top-route-15).
set gate_cell [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set sized 0
set copies 0
set direct_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
  if {[[[$inst findITerm CLK] getNet] getName] eq "pclk"} continue
  $inst swapMaster $gate_cell
  incr sized

  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [concat [list $iterm] [sink_point $iterm]] }
  }
  if {[llength $sinks] == 0} continue
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sinks [lsort -real -index $axis $sinks]
  set cuts {}
  set members {}
  foreach sink $sinks {
    if {[llength $members] > 0 && [lindex $sink $axis] - [lindex $members 0 $axis] > $bin_span} {
      lappend cuts $members
      set members {}
    }
    lappend members $sink
  }
  lappend cuts $members
  set parts [llength $cuts]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lindex $cuts $part]
    if {$part == 0} {
      set gate $inst
      set net $gated
    } else {
      set name [$inst getName]_copy_$part
      set gate [odb::dbInst_create $block $gate_cell $name]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach member $members {
        move_sink [lindex $member 0] $net
      }
      incr copies
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    lassign [to_channel $x $y] x y
    lassign [drop_point $x $y] x y
    $gate setLocation [expr {round($x * $dbu - [$gate_cell getWidth] / 2)}] [expr {round($y * $dbu - [$gate_cell getHeight] / 2)}]
    $gate setPlacementStatus PLACED
    lappend direct_nets [$net getName]
  }
}
puts "clock gates sized to ICGx8DC: $sized, copies: $copies, gated nets without a tree: [llength $direct_nets]"
join_regions
detailed_placement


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
puts $report [format "%-10s %6s %8s %8s %13s  %-20s %7s %7s %7s %7s %7s %4s" group sinks "middle x" "middle y" \
  span leg "tap x" "tap y" risers "root x" "root y" bins]
dict for {group iterms} $groups {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [sink_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  # The west channel's groups rise in that channel from the column 0 leg.
  # Every other group far from the middle channel takes its tap on the leg
  # straight below or above the middle of its span, and the tap drives a
  # wire over the slices on M7 to the edge channel in one stage, since no
  # buffer can stand over a slice. Repeaters then run along the edge
  # channel to the middle of the span.
  set riser [expr {abs($mean_y - $middle_y) > 30.0}]
  set west [string match west_* $group]
  set goal_x [expr {$span_x > $bin_span ? ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 : $mean_x}]
  set goal_x [expr {max($channel_x / 2, min($die_x - $channel_x / 2, $goal_x))}]
  set best {}
  foreach {leg x0 x1} $legs {
    if {$west && [$leg getName] ne "clk_htree_west"} continue
    set x [expr {max(min($x0, $x1), min(max($x0, $x1), $goal_x))}]
    if {$best eq "" || abs($x - $goal_x) < [lindex $best 0]} { set best [list [expr {abs($x - $goal_x)}] $leg $x] }
  }
  # A column channel within 40 um of the middle carries the riser instead,
  # with repeaters, clear of the value channels' wires over the slices
  set lane_x ""
  foreach x $column_channels {
    if {abs($x - $goal_x) <= 40.0 && ($lane_x eq "" || abs($x - $goal_x) < abs($lane_x - $goal_x))} { set lane_x $x }
  }
  if {$lane_x ne "" && !$west} {
    set best {}
    foreach {leg x0 x1} $legs {
      set x [expr {max(min($x0, $x1), min(max($x0, $x1), $lane_x))}]
      if {$best eq "" || abs($x - $lane_x) < [lindex $best 0]} { set best [list [expr {abs($x - $lane_x)}] $leg $x] }
    }
  }
  lassign $best distance leg tap_x
  if {$west} { set tap_x [lindex $column_middle 0] }
  set tap_y [expr {$middle_y + ([string match *_1 $group] ? 3.0 : -3.0)}]
  set net [add_buffer clk_tap_$group [expr {$riser && !$west && $lane_x eq "" ? $branch_cell : $repeat_cell}] $tap_x $tap_y $leg]
  dict set tap_inputs $group clk_tap_$group

  set root_x $tap_x
  set root_y $tap_y
  if {$riser && $west} {
    set end_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set net [add_repeaters clk_riser_$group $branch_cell [list $tap_x $tap_y $trunk_x $tap_y $trunk_x $end_y] $net]
  } elseif {$riser && $lane_x ne ""} {
    set end_y [expr {$mean_y > $middle_y ? $die_y - $channel_y / 2 : $channel_y / 2}]
    set net [add_repeaters clk_riser_$group $repeat_cell [list $tap_x $tap_y $lane_x $tap_y $lane_x $end_y $goal_x $end_y] $net]
  } elseif {$riser} {
    set end_y [expr {$mean_y > $middle_y ? $die_y - $channel_y / 2 : $channel_y / 2}]
    lappend wide_nets $net
    set net [add_buffer clk_riser_${group}_1 $repeat_cell $tap_x $end_y $net]
    if {abs($goal_x - $tap_x) > 5.0} {
      set net [add_repeaters clk_riser_${group}_edge $repeat_cell [list $tap_x $end_y $goal_x $end_y] $net]
    }
  }
  set count 0
  if {$riser} {
    set root [[$net getFirstOutput] getInst]
    lassign [$root getLocation] x y
    set root_x [expr {double($x) / $dbu}]
    set root_y [expr {double($y) / $dbu}]
    set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] "clk_riser_${group}_*"]]
  }

  # Bins: clusters of the group's sinks, each within about bin_span, found
  # by a few rounds of nearest-centre assignment from even cuts along the
  # longer side, and numbered along that side
  set along_x [expr {$span_x >= $span_y}]
  set bins [expr {max(1, int(ceil(($span_x + $span_y) / $bin_span)))}]
  set bins [expr {min($bins, [llength $iterms])}]
  if {$bins == 1} {
    foreach iterm $iterms {
      move_sink $iterm $net
    }
    lappend tap_nets [$net getName]
  } else {
    lappend wide_nets $net
    set items [lsort -real -index [expr {$along_x ? 1 : 2}] [lmap iterm $iterms x $xs y $ys { list $iterm $x $y }]]
    set size [expr {double([llength $items]) / $bins}]
    set centres {}
    for {set bin 0} {$bin < $bins} {incr bin} {
      set chunk [lrange $items [expr {int($bin * $size)}] [expr {int(($bin + 1) * $size) - 1}]]
      lappend centres [list [expr {[tcl::mathop::+ {*}[lmap item $chunk {lindex $item 1}]] / [llength $chunk]}] \
                            [expr {[tcl::mathop::+ {*}[lmap item $chunk {lindex $item 2}]] / [llength $chunk]}]]
    }
    for {set pass 0} {$pass <= 8} {incr pass} {
      set lists [lrepeat [llength $centres] {}]
      foreach item $items {
        set best 0
        set best_distance 1e30
        for {set bin 0} {$bin < [llength $centres]} {incr bin} {
          lassign [lindex $centres $bin] centre_x centre_y
          set distance [expr {abs([lindex $item 1] - $centre_x) + abs([lindex $item 2] - $centre_y)}]
          if {$distance < $best_distance} {
            set best $bin
            set best_distance $distance
          }
        }
        lset lists $best [concat [lindex $lists $best] [list $item]]
      }
      set lists [lsearch -all -inline -not -exact $lists {}]
      set centres [lmap list $lists {
        list [expr {[tcl::mathop::+ {*}[lmap item $list {lindex $item 1}]] / [llength $list]}] \
             [expr {[tcl::mathop::+ {*}[lmap item $list {lindex $item 2}]] / [llength $list]}]
      }]
    }
    set order [lsort -real -index [expr {$along_x ? 0 : 1}] -indices $centres]
    set bins [llength $order]
    set members [dict create]
    foreach index $order bin [lsearch -all $order *] {
      dict set members $bin [lindex $lists $index]
    }
    # More than six bins are fed by two branch buffers, one for each half.
    # The west channel's groups of six bins took a stage of about 30 ps more
    # than the other groups with them (top-clock-3), and their riser's
    # BUFx16f drives the 150 um either way itself.
    set feeds [dict create]
    if {$bins > 6} {
      foreach half {0 1} {
        set points {}
        dict for {bin list} $members {
          if {($bin < $bins / 2 ? 0 : 1) != $half} continue
          foreach item $list { lappend points [lrange $item 1 2] }
        }
        set half_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set half_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lassign [to_channel $half_x $half_y] half_x half_y
        set half_net [add_buffer clk_bin_${group}_half$half $repeat_cell $half_x $half_y $net]
        lappend wide_nets $half_net
        dict set feeds $half $half_net
      }
    } else {
      dict set feeds 0 $net
      dict set feeds 1 $net
    }
    # The nearest-centre rounds can leave a cluster over more than bin_span
    # where a few sinks lie far from the rest: in top-route-17 the west_0
    # group's first bin took the punt output gates in the southwest corner
    # together with the egress registers 60 to 130 um to the north, a net of
    # 127 um whose far gate clocked 630.7 ps at SS, the design's latest. Such
    # a cluster is cut along the channel wherever a part would span more than
    # the split span, as the clock gates' registers are, and each part keeps
    # its cluster's feed. In the west channel the split span is half of
    # bin_span. Its bin buffers drive 14 to 20 clock gates each (70 to 90 fF)
    # from rows whose rails meet the straps 2.7 um away, and each such row
    # set a peak of the top's static drop (2.28% on VDD and 2.37% on VSS in
    # top-route-17, against 0.7% on the rails beside it).
    set split_span [expr {$west ? $west_bin_span : $bin_span}]
    set parts {}
    dict for {bin list} $members {
      set half [expr {$bin < $bins / 2 ? 0 : 1}]
      set part {}
      foreach item [lsort -real -index [expr {$along_x ? 1 : 2}] $list] {
        if {[llength $part] > 0 && [lindex $item [expr {$along_x ? 1 : 2}]] - [lindex $part 0 [expr {$along_x ? 1 : 2}]] > $split_span} {
          lappend parts [list $half $part]
          set part {}
        }
        lappend part $item
      }
      lappend parts [list $half $part]
    }
    if {[llength $parts] > $bins} {
      puts "group $group: [expr {[llength $parts] - $bins}] more bins, so that none spans over $split_span um"
    }
    set bins [llength $parts]
    set bin -1
    foreach part $parts {
      lassign $part half list
      incr bin
      set bin_x [expr {[tcl::mathop::+ {*}[lmap item $list {lindex $item 1}]] / [llength $list]}]
      set bin_y [expr {[tcl::mathop::+ {*}[lmap item $list {lindex $item 2}]] / [llength $list]}]
      lassign [to_channel $bin_x $bin_y] bin_x bin_y
      set feed [dict get $feeds $half]
      set bin_net [add_buffer clk_bin_${group}_$bin $branch_cell $bin_x $bin_y $feed]
      foreach item $list {
        move_sink [lindex $item 0] $bin_net
      }
      lappend tap_nets [$bin_net getName]
    }
  }
  puts $report [format "%-10s %6d %8.1f %8.1f %6.1f x %5.1f  %-20s %7.1f %7.1f %7d %7.1f %7.1f %4d" $group [llength $iterms] \
    $mean_x $mean_y $span_x $span_y [$leg getName] $tap_x $tap_y $count $root_x $root_y $bins]
}
close $report
puts [read [open $build/8_taps.rpt]]
if {[llength [$clk getITerms]] != 1} { error "clk still drives [llength [$clk getITerms]] pins besides the trunk" }

# Wide wires for the trunk, the H-tree, the risers and the bins' feeds
foreach net [lsort -unique $wide_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers M6-M7 [get_nets [lmap net [lsort -unique $wide_nets] {$net getName}]]
puts "clock nets on wide M6 and M7 wires: [llength [lsort -unique $wide_nets]]"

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
set gated_nets [lmap net $gated_nets { expr {$net in $direct_nets ? [continue] : $net} }]
puts "gated branches with a tree: [llength $gated_nets]"

# The hand-placed buffers join the port region that they stand in, if any,
# get legal places and then stay fixed
source [file dirname [info script]]/top_region_join.tcl
set planned [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|htree|slice|tap|riser|bin)_} [$inst getName]]} {
    dict set planned [$inst getName] [$inst getLocation]
  }
}
join_regions
detailed_placement
set moved {}
dict for {name point} $planned {
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($dbu)}]
  if {$distance > 5.0} {
    lappend moved [format "%s %.1f um from %.1f %.1f" $name $distance {*}[lmap value $point { expr {$value / double($dbu)} }]]
  }
}
puts "clock buffers moved over 5 um by legalizing: [llength $moved]"
foreach line $moved { puts "  $line" }
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|htree|slice|tap|riser|bin)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
# On each bin the clock gates stay, and the free registers are cut into
# leaves of at most leaf_size registers and leaf_span um, each driven by a
# buffer at its middle. The tree builder gave the same registers two or three
# levels below the bin.
set leaf_size 32
set leaf_span 30.0
set leaf_count 0
foreach name $tap_nets {
  set net [$block findNet $name]
  set free {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lappend free [concat [list $iterm] [sink_point $iterm]]
  }
  if {[llength $free] == 0} continue
  set xs [lmap sink $free { lindex $sink 1 }]
  set ys [lmap sink $free { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set leaves {}
  set members {}
  foreach sink [lsort -real -index $axis $free] {
    if {[llength $members] >= $leaf_size ||
        ([llength $members] > 0 && [lindex $sink $axis] - [lindex $members 0 $axis] > $leaf_span)} {
      lappend leaves $members
      set members {}
    }
    lappend members $sink
  }
  lappend leaves $members
  foreach members $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    lassign [to_channel $x $y] x y
    set leaf_net [add_buffer clk_leaf_[incr leaf_count] $repeat_cell $x $y $net]
    foreach member $members {
      move_sink [lindex $member 0] $leaf_net
    }
  }
}
puts "leaf buffers of free registers: $leaf_count"
join_regions
detailed_placement

# Only the APB clock, and gated nets wider than bin_span, get trees of the
# tree builder
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [concat $gated_nets pclk] -apply_ndr none -max_slew 60 \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set_propagated_clock [all_clocks]

# A branch is padded only to within this much of its group's latest branch.
# That keeps the port registers of a group well within 30 ps of their mean
# without delaying every branch to the latest.
set branch_tolerance 20.0
set pad_delay 18.0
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
    if {$input ne "NULL" && ![regexp {^clk_(riser|tap|pad|bin)_} [$inst getName]]} {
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

# The levelling steps time the tree on global routes. The placement estimate
# came out 40 to 90 ps short of the extracted tree, and unevenly, most in the
# crowded west channel. The global routes' estimate takes M6 and M7 at their
# default width, five times the resistance of the 0.16 um clock wires, and
# read the slice pins 87 ps late (top-clock-5), so the groups were levelled
# to a late target. For these steps M6 and M7 take the 0.16 um wire's
# resistance from the layers' sheet resistance, and 0.21 fF/um, the
# extracted capacitance of the long risers (specification, section 10).
# Only clock arrivals are read here, and read_constraints restores the
# platform's values before repair.
proc route_clock_estimate {} {
  global_route -allow_congestion -congestion_iterations 30
  set_layer_rc -layer M6 -resistance 2.37238E-03 -capacitance 0.21
  set_layer_rc -layer M7 -resistance 2.50622E-03 -capacitance 0.21
  estimate_parasitics -global_routing
}

route_clock_estimate
set branch_count 0
set branch_cells 0
set branch_report {}
dict for {group tap} $tap_inputs {
  set branches [tree_branches [[[$block findInst $tap] findITerm Y] getNet]]
  set means [dict create]
  dict for {key branch} $branches {
    lassign $branch inputs registers
    if {[llength $registers] > 0} { dict set means $key [mean_arrival $registers] }
  }
  if {[dict size $means] < 2} continue
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set order [lsort -stride 2 -index 1 -real -decreasing $means]
  lappend branch_report [format "%-10s %8d %9.1f %9.1f  %s" $group [dict size $means] \
    [tcl::mathfunc::min {*}[dict values $means]] $latest [lindex $order 0]]
  dict for {key mean} $means {
    set inputs [lindex [dict get $branches $key] 0]
    set delays [expr {min($max_pads, int(floor(($latest - $branch_tolerance - $mean) / $pad_delay)))}]
    for {set delay 1} {$delay <= $delays} {incr delay} {
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $inputs] -buffer_name clk_level_$branch_count \
        -net_name clk_level_$branch_count
      incr branch_cells
    }
    if {$delays > 0} { incr branch_count }
  }
}
puts "branches delayed to the latest of their group: $branch_count, with $branch_cells delay cells"
set report [open $build/8_taps.rpt a]
puts $report ""
puts $report "Branches of each group before levelling, mean late arrival in ps"
puts $report [format "%-10s %8s %9s %9s  %s" group branches earliest latest "latest branch"]
foreach line $branch_report { puts $report $line }
close $report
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
# outputs go into the slices and their ready to the fabric. The lead is
# counted on the levelling estimate, which prices the value groups' long
# risers at the 0.16 um wire's resistance; on the placement estimate that
# the hold repair below reads, a lead of 30 ps left them 30 to 36 ps behind
# the other port groups at FF, and the repair put about 4,000 delay cells
# on the value ports (top-route-14). With a lead of 55 ps the value group
# came out 55 ps ahead of the slice registers on the detailed routes of
# top-route-16 and set the flat check's skew; with 20 ps it came out 12 ps
# ahead, and the west channel passed its check at 91.7%, where 35 ps left
# 117 router markers in the northwest corner (top-clock-9). The lead comes
# from the make files (TOP_VALUE_LEAD), since the routed levelling stage
# (top_routed_level.tcl) keeps the same one.
set input_lead $::env(FLOW_VALUE_LEAD)
proc lead {group} {
  return [expr {$group eq "value" ? $::input_lead : 0.0}]
}

set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kvp_slice"} { lappend slice_pins [$inst getName]/clk }
}
# Each group is padded ahead of its tap, and the slices, when the top's
# groups are later than their registers, ahead of each column buffer
set group_pins [dict create]
set pad_points [dict create]
dict for {group tap} $tap_inputs {
  dict set group_pins $group [register_clock_pins [[[$block findInst $tap] findITerm Y] getNet]]
  dict set pad_points $group [list $tap]
}
if {$internal > 0} {
  dict set pad_points slices {}
  foreach column {0 1 2 3} {
    dict lappend pad_points slices clk_htree_column_$column
  }
}
set pad_count [dict create]
set report [open $build/8_taps.rpt a]
# The target is the latest group of each round, never above the first
# round's. The slice pins read 26.8 ps earlier in the third round than in
# the first (top-route-15), so a target held from the first round left the
# top's groups later than the slices.
for {set round 1} {$round <= 3} {incr round} {
  route_clock_estimate
  set means [dict create]
  dict for {group pins} $group_pins {
    dict set means $group [mean_arrival $pins]
  }
  set slice_target [expr {[mean_arrival $slice_pins] + $internal}]
  if {$internal > 0} { dict set means slices $slice_target }
  set latest 0.0
  dict for {group mean} $means {
    set latest [expr {max($latest, $mean + [lead $group])}]
  }
  if {$round == 1} {
    set target $latest
    set slice_pads [expr {$internal > 0 ? int(floor(($target - $slice_target) / $pad_delay)) : 0}]
  } else {
    set target [expr {min($target, $latest)}]
  }
  puts $report ""
  puts $report [format "Round %d: slice registers %.1f ps (pins %.1f, inside %.1f), target %.1f ps" $round \
    $slice_target [expr {$slice_target - $internal}] $internal $target]
  puts $report [format "%-12s %9s %9s %6s" group registers "mean ps" pads]
  dict for {group points} $pad_points {
    set done [expr {[dict exists $pad_count $group] ? [dict get $pad_count $group] : 0}]
    set pads [expr {min($max_pads - $done, int(floor(($target - [lead $group] - [dict get $means $group]) / $pad_delay)))}]
    # Nothing but the estimate's noise moves the slices between rounds, so
    # they take no more pads than the first round asked for
    if {$group eq "slices"} { set pads [expr {min($pads, $slice_pads - $done)}] }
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
  if {[regexp {^clk_(pad|leaf)_} [$inst getName]]} {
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
