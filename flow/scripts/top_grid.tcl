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
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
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
# overflowed there. A rail that meets three or more drops keeps every third,
# staggered from rail to rail, so that a strap column closes a third as
# many tracks. Rails that meet fewer keep all of theirs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drop_share 3
set kept 0
set removed 0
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
    set members [lsort -integer -index 0 $members]
    if {[llength $members] < $drop_share} {
      incr kept [llength $members]
      continue
    }
    set rail [expr {round([lindex $segment 0] / (0.54 * $dbu))}]
    set index 0
    foreach member $members {
      if {($index + $rail) % $drop_share == 0} {
        incr kept
      } else {
        foreach box [lindex $member 1] { odb::dbSBox_destroy $box }
        incr removed
      }
      incr index
    }
  }
}
puts "strap drops onto the rails: $kept kept, $removed removed"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_stage $::env(FLOW_STAGE)
