# ----------------------------------------------------------------------------
# top_grid.tcl  Top power grid: channel rails, M7 drops, M8 and M9 mesh
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Die grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 in the channels, vertical M7 straps over the whole die,
# and the M8 and M9 mesh that the bumps feed. M8 and M9 carry nothing else.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M8 and M9 carry only the grid: 1.8 um straps 1.2 um apart (the deck's
# widest strap is 2 um, and edges longer than 1 um keep 1 um apart), so that
# each rail covers 30% of both layers and every 16 um bump pad stands over
# two or three straps of its net
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}

# V6 cuts of the default arrays stand too close for the deck, so every stack
# through V6 gets a wider cut pitch; M8 to M9 likewise for V8. A drop onto
# the rails holds two columns of cuts, not seven, so that its M3 and M5 pads
# close a quarter of the upright tracks under the strap in the column
# channels, where the west channel overflowed by 26.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# The slice's supply pins are its M6 straps, and the die's M7 straps cross
# every one of them
define_pdn_grid -name slices -macro -cells kvp_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Strap drops in the row channels
# ----------------------------------------------------------------------------
# Each M7 strap drops onto every rail of its net through a stack of vias
# whose M4 and M6 pads close a horizontal track at each rail. In the south
# channel the two punt lanes cross these columns and the global route
# overflowed there. A south channel rail that meets three or more drops
# keeps those of every third strap, staggered from rail to rail, so that a
# strap column closes a third as many tracks; where pdngen left a drop out,
# the nearest one beside the gap is kept as well, so that no two kept drops
# stand more than three strap pitches apart. The middle and north channels
# keep every drop, because the clock taps and the lookup registers there
# dropped 4.5% with every third.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_top [$block getDieArea]
set south_top [$south_top yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kvp_slice"} { set south_top [expr {min($south_top, [[$inst getBBox] yMin])}] }
}
set drop_share 3
set strap_pitch [expr {round(10.8 * $dbu)}]

# Clock corridor along the middle of the middle channel. A stack on every
# rail closes the M6 tracks beside each rail of its net, and no M6 track
# clears the stacks of both nets, so the 0.16 um H-tree legs jogged up to M7
# at every strap: 136 cuts on one leg of top-route-12, about 1.3 kohm of its
# 2.2. The five rails within corridor_half of the channel's middle drop
# nothing between the west channel and corridor_east, a strap pitch beyond
# the last column's middle, which leaves a band of 1.25 um for the centres of wide M6 wires,
# room for five of them. Their drops east of it keep them on the grid, and
# their rows take no cells where no drop reaches (below).
set corridor_half [expr {round(0.7 * $dbu)}]
set middle_low  [[$block getDieArea] yMax]
set middle_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kvp_slice"} continue
  set middle_low  [expr {min($middle_low, [[$inst getBBox] yMax])}]
  set middle_high [expr {max($middle_high, [[$inst getBBox] yMin])}]
}
set corridor_middle [expr {($middle_low + $middle_high) / 2}]
set corridor_east 0
set corridor_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kvp_slice"} continue
  set box [$inst getBBox]
  set corridor_east [expr {max($corridor_east, ([$box xMin] + [$box xMax]) / 2 + $strap_pitch)}]
  set corridor_west [expr {min($corridor_west, [$box xMin])}]
}
set most_apart [expr {$drop_share * $strap_pitch * 21 / 20}]
set kept 0
set removed 0
set rail_drops {}
foreach name {VDD VSS} {
  set stacks [dict create]
  set pads [dict create]
  set rails [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set center "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        if {$bottom >= 2 && $bottom <= 6} { dict lappend stacks $center $box }
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level == 2} {
        dict lappend rails [lindex $center 1] [list [$box xMin] [$box xMax]]
      } elseif {$level >= 3 && $level <= 6} {
        dict lappend pads $center $box
      }
    }
  }

  # Pads of a stack go with its vias
  dict for {center boxes} $pads {
    if {[dict exists $stacks $center]} { dict lappend stacks $center {*}$boxes }
  }

  # Stacks by the rail that they meet, west to east
  set segments [dict create]
  dict for {rail_y spans} $rails {
    foreach span $spans { dict set segments "$rail_y [lindex $span 0]" {} }
  }
  dict for {center boxes} $stacks {
    lassign $center x y
    if {![dict exists $rails $y]} continue
    foreach span [dict get $rails $y] {
      lassign $span low high
      if {$x >= $low && $x <= $high} {
        dict lappend segments "$y $low" [list $x $boxes]
        break
      }
    }
  }
  dict for {segment members} $segments {
    lassign $segment rail_y low
    foreach span [dict get $rails $rail_y] {
      if {[lindex $span 0] == $low} { set high [lindex $span 1] }
    }
    set members [lsort -integer -index 0 $members]
    set count [llength $members]
    set thin [expr {$count >= $drop_share && $rail_y < $south_top}]
    set corridor [expr {abs($rail_y - $corridor_middle) <= $corridor_half}]
    set keep [lrepeat $count [expr {!$thin}]]
    if {$corridor} {
      for {set i 0} {$i < $count} {incr i} {
        set x [lindex $members $i 0]
        lset keep $i [expr {$x < $corridor_west || $x > $corridor_east}]
      }
    }
    if {$thin} {
      set rail [expr {round($rail_y / (0.54 * $dbu))}]
      for {set i 0} {$i < $count} {incr i} {
        set column [expr {round([lindex $members $i 0] / double($strap_pitch))}]
        if {($column + $rail) % $drop_share == 0} { lset keep $i 1 }
      }
      # Mend gaps: keep the last drop before each gap that is too wide
      set last -1
      for {set i 0} {$i < $count} {incr i} {
        if {![lindex $keep $i]} continue
        set x [lindex $members $i 0]
        set from [expr {$last < 0 ? $low : [lindex $members $last 0]}]
        set limit [expr {$last < 0 ? $most_apart / 2 : $most_apart}]
        if {$x - $from > $limit && $i > $last + 1} { lset keep [expr {$i - 1}] 1 }
        set last $i
      }
      if {$last >= 0 && $high - [lindex $members $last 0] > $most_apart / 2} { lset keep end 1 }
    }
    set xs {}
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $keep $i]} {
        incr kept
        lappend xs [lindex $members $i 0]
      } else {
        foreach box [lindex $members $i 1] { odb::dbSBox_destroy $box }
        incr removed
      }
    }
    lappend rail_drops [list $rail_y $low $high $xs]
  }
}
puts "strap drops onto the rails: $kept kept, $removed removed"
puts [format "clock corridor: no drops within %.2f um of y = %.3f um from x = %.3f to %.3f um" \
  [expr {$corridor_half / double($dbu)}] [expr {$corridor_middle / double($dbu)}] [expr {$corridor_west / double($dbu)}] \
  [expr {$corridor_east / double($dbu)}]]

# ----------------------------------------------------------------------------
# Rows that no drop reaches
# ----------------------------------------------------------------------------
# Where the die's edge pins stand over a rail, pdngen drops nothing onto it,
# and along the south and north edges such rails ran up to 256 um from their
# nearest drop. The rows beside a rail take no cells where the rail lies
# farther from any drop than half the widest kept spacing and a quarter of a
# strap pitch, about 20 um. The clock corridor's rails have no drop at all,
# so its rows and the two rows at its edges stay free.
set reach [expr {$most_apart / 2 + $strap_pitch / 4}]
set row_height [expr {round(0.27 * $dbu)}]
set die [$block getDieArea]
set blocked 0
foreach rail $rail_drops {
  lassign $rail rail_y low high xs
  set spans {}
  if {[llength $xs] == 0} {
    lappend spans [list $low $high]
  } else {
    if {[lindex $xs 0] - $low > $reach} { lappend spans [list $low [expr {[lindex $xs 0] - $reach}]] }
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set a [lindex $xs [expr {$i - 1}]]
      set b [lindex $xs $i]
      if {$b - $a > 2 * $reach} { lappend spans [list [expr {$a + $reach}] [expr {$b - $reach}]] }
    }
    if {$high - [lindex $xs end] > $reach} { lappend spans [list [expr {[lindex $xs end] + $reach}] $high] }
  }
  foreach span $spans {
    lassign $span x0 x1
    puts [format "no cells beside the rail at y = %.3f um from x = %.3f to %.3f um" \
      [expr {$rail_y / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]

    # Each row beside the rail, around its taps and end caps
    foreach {y0 y1} [list [expr {$rail_y - $row_height}] $rail_y $rail_y [expr {$rail_y + $row_height}]] {
      if {$y0 < [$die yMin] || $y1 > [$die yMax]} continue
      set fixed {}
      foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
          lappend fixed [list [$box xMin] [$box xMax]]
        }
      }
      set from $x0
      foreach cell [lsort -integer -index 0 $fixed] {
        lassign $cell left right
        if {$left > $from} {
          odb::dbBlockage_create $block $from $y0 $left $y1
          incr blocked
        }
        set from [expr {max($from, $right)}]
      }
      if {$from < $x1} {
        odb::dbBlockage_create $block $from $y0 $x1 $y1
        incr blocked
      }
    }
  }
}
puts "rows kept free where no drop reaches: $blocked blockages"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_stage $::env(FLOW_STAGE)
