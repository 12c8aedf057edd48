# ----------------------------------------------------------------------------
# top_detail_place.tcl  Legal placement of the channel cells and its checks
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::SIGNOFF_MODE func
read_constraints
set_layout_dont_use

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -case_ports

# Repair sets its buffers on the straight line between pins, over the
# slices. The legalizer would take each to the nearer column channel, left or
# right, and a net between two of them then crosses the slice where only the
# upright M7 is free, which the router could not resolve. A cell over a slice
# moves up or down into the nearer row channel instead, and leaves it on M7.
set block [ord::get_db_block]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kvp_slice"} { lappend slice_boxes [$inst getBBox] }
}
set snapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  set center_x [expr {$x + [$master getWidth] / 2}]
  set center_y [expr {$y + [$master getHeight] / 2}]
  foreach box $slice_boxes {
    if {$center_x <= [$box xMin] || $center_x >= [$box xMax] || $center_y <= [$box yMin] || $center_y >= [$box yMax]} continue
    if {$center_y - [$box yMin] < [$box yMax] - $center_y} {
      set y [expr {[$box yMin] - [$master getHeight]}]
    } else {
      set y [$box yMax]
    }
    $inst setLocation $x $y
    incr snapped
    break
  }
}
puts "cells moved off the slices into the row channels: $snapped"

# ----------------------------------------------------------------------------
# Buffers at the slice ends of the long kept nets
# ----------------------------------------------------------------------------
# A port register wire that crosses a slice on M7 has no place for a repeater
# between its ends. A slice's port driver is sized for its own channel, and on
# 300 um of wire it gave a nanosecond of slew. A slice's input setup grows
# with the slew at its pin, by up to 250 ps. So each such net gets one buffer
# in the channel at the slice pin: after the slice's driver, or ahead of the
# slice's input.
set dbu [$block getDbUnitsPerMicron]
set end_buffer BUFx12f_ASAP7_75t_SL
set min_end_span 100.0
set end_gap [expr {round(0.2 * $dbu)}]
proc pin_center {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_span {net dbu} {
  set xs {}
  set ys {}
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    lassign [pin_center $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
}
proc buffers_before {inst} {
  set found {}
  for {set level 0} {$level < 4} {incr level} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]] || [$inst isDoNotTouch]} break
    lappend found [$inst getName]
  }
  return $found
}
set driver_ends 0
set load_ends 0
set chain_buffers {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "kvp_slice"} continue
  set box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    if {[net_span $net $dbu] < $min_end_span} continue

    # Just outside the slice edge that holds the pin
    lassign [pin_center $iterm] x y
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $edge {
      0 { set x [expr {[$box xMin] - 2 * $end_gap - round(1.5 * $dbu)}] }
      1 { set x [expr {[$box xMax] + $end_gap}] }
      2 { set y [expr {[$box yMin] - $end_gap - round(0.27 * $dbu)}] }
      3 { set y [expr {[$box yMax] + $end_gap}] }
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    $net setDoNotTouch 0
    set name [$iterm getName]
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock]} continue
        foreach output [$gate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach next [[$output getNet] getITerms] {
            set next_inst [$next getInst]
            if {[string match load_slew* [$next_inst getName]] && [string match BUF* [[$next_inst getMaster] getName]]} {
              lappend chain_buffers [$next_inst getName]
            }
          }
        }
      }
      set buffer [insert_buffer -buffer_cell $end_buffer -net [get_nets [$net getName]] -location $location \
        -buffer_name slice_end -net_name slice_end]
      incr driver_ends
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { lappend chain_buffers {*}[buffers_before [$driver getInst]] }
      set buffer [insert_buffer -buffer_cell $end_buffer -load_pins [get_pins [string map {\\ ""} $name]] \
        -location $location -buffer_name slice_end -net_name slice_end]
      incr load_ends
    }
    $net setDoNotTouch 1
    if {[catch {$buffer getName} buffer_name]} { set buffer_name [get_full_name $buffer] }
    set inst [$block findInst $buffer_name]
    foreach buffer_pin [$inst getITerms] {
      set buffer_net [$buffer_pin getNet]
      if {$buffer_net ne "NULL" && [$buffer_net getSigType] eq "SIGNAL"} { $buffer_net setDoNotTouch 1 }
    }
  }
}
puts "slice end buffers: $driver_ends after slice drivers, $load_ends ahead of slice inputs"

# ----------------------------------------------------------------------------
# Repeaters of the lookup wires across row 1
# ----------------------------------------------------------------------------
# Every slice's lookup pins face the middle channel, near the slice's east
# edge, and its lookup registers stand in the north channel, so these wires
# cross a whole slice of row 1 on M7. Sign-off read up to 0.82 ns of slew at
# their far ends against 0.32 (4.8 kohm and 89 fF on one such wire). A
# repeater cannot stand over the slice, so each wire gets two in the column
# channel east of the slice that it crosses, a third and two thirds of the
# way up, and no stage is longer than about 160 um. The repeaters of one
# channel are spread over a band of rows, so that their pins do not crowd.
set repeater_cell BUFx6f_ASAP7_75t_L
set repeat_span   200.0
set band_rows     40
set row_pitch     [expr {round(0.27 * $dbu)}]
proc add_repeater {loads x y} {
  set buffer [insert_buffer -buffer_cell $::repeater_cell -load_pins [get_pins $loads] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name lookup_repeater -net_name lookup_repeater]
  if {[catch {$buffer getName} name]} { set name [get_full_name $buffer] }
  return [$::block findInst $name]
}
proc pin_names {iterms} {
  lmap iterm $iterms { format "%s/%s" [string map {\\ ""} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] }
}
set die_x_max [[$block getDieArea] xMax]
set repeated [dict create]
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "kvp_slice"} continue
  foreach iterm [$slice getITerms] {
    if {![string match lookup_* [[$iterm getMTerm] getName]]} continue
    set short [$iterm getNet]
    if {$short eq "NULL"} continue
    set end ""
    foreach other [$short getITerms] {
      if {[string match slice_end* [[$other getInst] getName]]} { set end [$other getInst] }
    }
    if {$end eq ""} continue
    set long [[$end findITerm [expr {[$iterm isOutputSignal] ? "Y" : "A"}]] getNet]
    if {[net_span $long $dbu] < $repeat_span} continue

    # The slice that the wire crosses, and the channel east of it
    lassign [pin_center $iterm] pin_x pin_y
    set ys {}
    foreach pin [$long getITerms] {
      lappend ys [lindex [pin_center $pin] 1]
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set crossed ""
    foreach other [$block getInsts] {
      if {[[$other getMaster] getName] ne "kvp_slice"} continue
      set box [$other getBBox]
      if {$pin_x > [$box xMin] && $pin_x < [$box xMax] && [$box yMin] >= $low - $row_pitch && [$box yMax] <= $high + $row_pitch} {
        set crossed $other
      }
    }
    if {$crossed eq ""} { error "no slice under the lookup wire [$long getName]" }
    set box [$crossed getBBox]
    set channel_end $die_x_max
    foreach other [$block getInsts] {
      if {[[$other getMaster] getName] ne "kvp_slice"} continue
      set other_x [[$other getBBox] xMin]
      if {$other_x >= [$box xMax] && $other_x < $channel_end} { set channel_end $other_x }
    }
    set lane_x [expr {([$box xMax] + $channel_end) / 2}]
    set index [dict size [dict filter $repeated value $lane_x]]
    set offset [expr {(($index % $band_rows) - $band_rows / 2) * $row_pitch}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set lower_y [expr {[$box yMin] + $height / 3 + $offset}]
    set upper_y [expr {[$box yMin] + 2 * $height / 3 + $offset}]

    $long setDoNotTouch 0
    if {[$iterm isOutputSignal]} {
      set loads {}
      foreach load [$long getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
      }
      set upper [add_repeater [pin_names $loads] $lane_x $upper_y]
      set lower [add_repeater [pin_names [list [$upper findITerm A]]] $lane_x $lower_y]
    } else {
      set lower [add_repeater [pin_names [list [$end findITerm A]]] $lane_x $lower_y]
      set upper [add_repeater [pin_names [list [$lower findITerm A]]] $lane_x $upper_y]
    }
    foreach repeater [list $lower $upper] {
      foreach pin [$repeater getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
      }
    }
    dict set repeated [$long getName] $lane_x
  }
}
if {[dict size $repeated] == 0} { error "no lookup wire found across a slice" }
puts "lookup wires with two repeaters across row 1: [dict size $repeated]"

# ----------------------------------------------------------------------------
# Lookup request ready into the slices
# ----------------------------------------------------------------------------
# The ready of a lookup request register crosses a slice of row 1 as the
# lookup wires do, but its gate also drives the register's own enables, so
# the net kept no slice end buffer and the repeaters above skip it. Repair's
# slew buffers on it are sized down where the flow meets setup, and sign-off,
# which clocks the north groups later, read it 52 ps short. The gate is
# copied beside itself to drive the long wire alone, and the wire gets two
# repeaters in the column channel east of the slice that it crosses. Both
# are kept from sizing.
set ready_inverter INVx6_ASAP7_75t_SL
set ready_buffer   BUFx6f_ASAP7_75t_SL
set ready_wires 0
set slices [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "kvp_slice"} { set inst } else continue }]
proc column_lane {pin_x low high} {
  set crossed ""
  foreach other $::slices {
    set box [$other getBBox]
    if {$pin_x > [$box xMin] && $pin_x < [$box xMax] && [$box yMin] >= $low - $::row_pitch && [$box yMax] <= $high + $::row_pitch} {
      set crossed $other
    }
  }
  if {$crossed eq ""} { return {} }
  set box [$crossed getBBox]
  set channel_end $::die_x_max
  foreach other $::slices {
    set other_x [[$other getBBox] xMin]
    if {$other_x >= [$box xMax] && $other_x < $channel_end} { set channel_end $other_x }
  }
  return [list [expr {([$box xMax] + $channel_end) / 2}] [$box yMin] [$box yMax]]
}
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    if {![string match lookup_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue

    # The gate ahead of repair's buffers
    set slew_buffers {}
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && ![[$driver getInst] isDoNotTouch]} {
      lappend slew_buffers [[$driver getInst] getName]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} continue
    set gate [$driver getInst]
    if {[[$gate getMaster] isBlock]} continue
    if {[llength $slew_buffers] > 0} {
      remove_buffers {*}[lmap name $slew_buffers { get_cells [string map {\\ ""} $name] }]
    }
    set net [$iterm getNet]
    lassign [$gate getLocation] gate_x gate_y
    if {[net_span $net $dbu] < $repeat_span} continue
    lassign [pin_center $iterm] pin_x pin_y
    set lane [column_lane $pin_x [tcl::mathfunc::min $pin_y $gate_y] [tcl::mathfunc::max $pin_y $gate_y]]
    if {$lane eq ""} continue
    lassign $lane lane_x box_low box_high

    # A copy of an inverter or buffer, else a buffer behind the gate
    set gate_name [[$gate getMaster] getName]
    set inputs [lmap pin [$gate getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    set name [$gate getName]_ready
    if {[llength $inputs] == 1 && [regexp {^(INV|BUF)} $gate_name kind]} {
      set cell [expr {$kind eq "INV" ? $ready_inverter : $ready_buffer}]
      set copy [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      [lindex [lmap pin [$copy getITerms] { if {[$pin isInputSignal]} { set pin } else continue }] 0] connect [[lindex $inputs 0] getNet]
      set copy_net [odb::dbNet_create $block $name]
      [$copy findITerm Y] connect $copy_net
      $iterm disconnect
      $iterm connect $copy_net
      $copy setLocation $gate_x $gate_y
      $copy setPlacementStatus PLACED
    } else {
      set copy [insert_buffer -buffer_cell $ready_buffer -load_pins [pin_names [list $iterm]] \
        -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
        -buffer_name lookup_ready -net_name lookup_ready]
      if {[catch {$copy getName} copy_name]} { set copy_name [get_full_name $copy] }
      set copy [$block findInst $copy_name]
    }

    set index [dict size [dict filter $repeated value $lane_x]]
    set offset [expr {(($index % $band_rows) - $band_rows / 2) * $row_pitch}]
    set height [expr {$box_high - $box_low}]
    set lower [add_repeater [pin_names [list $iterm]] $lane_x [expr {$box_low + $height / 3 + $offset}]]
    set upper [add_repeater [pin_names [list [$lower findITerm A]]] $lane_x [expr {$box_low + 2 * $height / 3 + $offset}]]
    foreach cell [list $copy $lower $upper] {
      $cell setDoNotTouch 1
      foreach pin [$cell getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL" && [$pin isOutputSignal]} { $pin_net setDoNotTouch 1 }
      }
    }
    dict set repeated [[[$lower findITerm A] getNet] getName] $lane_x
    incr ready_wires
  }
}
puts "lookup ready wires with their own driver and two repeaters: $ready_wires"

# Repair had put slew buffers between a port register and the driver of its
# long wire, up to 270 ps of the value lane's period, and after the first
# gate behind a slice's long output. They go, and the sizing below grows the
# register, the driver and the gate instead.
set chain_buffers [lsort -unique $chain_buffers]
if {[llength $chain_buffers] > 0} {
  remove_buffers {*}[lmap name $chain_buffers { get_cells [string map {\\ ""} $name] }]
}
puts "buffers removed ahead of long wires: [llength $chain_buffers]"

# Sizing and threshold swaps alone, so that the drivers of the long slice
# nets and the value port's ready logic grow without new cells in the
# channels
estimate_parasitics -placement
repair_timing -setup -sequence {size vt_swap}

source [file dirname [info script]]/top_region_join.tcl
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Port units inside their regions
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set outside 0
foreach region [$block getRegions] {
  set count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr count
      set bbox [$inst getBBox]
      set inside 0
      foreach box [$region getBoundaries] {
        if {[$bbox xMin] >= [$box xMin] && [$bbox yMin] >= [$box yMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMax] <= [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
        if {$outside <= 10} { puts "outside region [$region getName]: [$inst getName]" }
      }
    }
  }
  puts [format "region %-16s %6d cells" [$region getName] $count]
}
if {$outside > 0} { error "$outside port cells lie outside their regions" }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros
check_supplies
check_constrained

write_stage $::env(FLOW_STAGE)
