# ----------------------------------------------------------------------------
# top_region_join.tcl  New cells join the region they stand in
# ----------------------------------------------------------------------------
# Repair buffers and tie cells belong to no group, and the placers keep every
# cell of no group out of all regions. One that stands in a region, or within
# the margin (um) of one, joins that region's group, so that it is not
# carried off to the nearest free channel. A tie set beside a slice pin on the
# edge of a region needs the margin.
proc join_regions {{margin 0}} {
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] \
        [expr {[$box yMax] + $grow}] [lindex $groups 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[string match {TAPCELL*} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "cells joined the region they stand in: $joined"
}
