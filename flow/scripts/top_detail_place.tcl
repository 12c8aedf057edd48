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

# Sizing alone, so that the drivers of the long slice nets grow without new
# cells in the channels
estimate_parasitics -placement
repair_timing -setup -sequence size -skip_vt_swap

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
