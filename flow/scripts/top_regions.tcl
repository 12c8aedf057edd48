# ----------------------------------------------------------------------------
# top_regions.tcl  Port units held beside their pins
# ----------------------------------------------------------------------------
# Sourced by top_global_place.tcl. Each port unit is found by the names of
# its registers and kept, with the logic between them, in a region of the
# channel that its pins face.

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die_x    [lindex $die_area 2]
set die_y    [lindex $die_area 3]
set north_y  [expr {$die_y - $channel_y}]
set column_1 [lindex $column_x 1]
set column_2 [lindex $column_x 2]
set half     [expr {$channel_x / 2}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Beside each row the west channel parts halfway between the slice's ingress
# and egress lane bands, and each port holds the side of its own band, so
# that neither spreads over the other's pins. Each row's punt input buffer
# joins its ingress region, beside the punt lane's slice pins, so that its
# registered ready reaches the slice over a short wire, with the copy of the
# merge's round-robin register that selects that row's pop. The copies that
# select the row multiplexers join row 0's region with the multiplexers.
# Value channel 1
# holds the corner over its pins and the top of the west channel beside
# slice 4's west edge. Value channel 0 takes the north channel east of it,
# above slice 0's inner edge, and lookups 0 and 4 the rest of column 0's
# stretch. Each entry holds the name, the instance patterns and the boxes.
set top_y [expr {[lindex $row_y 1] + $slice_height}]
set punt_end [expr {$column_1 + $slice_width / 2}]
set regions {}
for {set row 0} {$row < 2} {incr row} {
  set low   [lindex $row_y $row]
  set high  [expr {$row == 1 ? $top_y - 60 : $low + $slice_height}]
  set split [lindex $port_split_y $row]
  set lower [list [list 0 $low $channel_x $split]]
  set upper [list [list 0 $split $channel_x $high]]
  set ingress [list u_ingress_$row.* "u_punt.g_row\\\[$row\\\].u_input.*"]
  if {$row == 0} { lappend ingress {u_punt.prefer\[[0-8]\]*} } else { lappend ingress {u_punt.prefer\[9\]*} }
  if {[lindex $ingress_above $row]} {
    lappend regions west_ingress_$row $ingress $upper west_egress_$row u_egress_$row.* $lower
  } else {
    lappend regions west_ingress_$row $ingress $lower west_egress_$row u_egress_$row.* $upper
  }
}
lappend regions \
  south_punt  {u_punt.*} \
    [list [list 0 0 $punt_end $channel_y]] \
  south_apb   {u_apb.*} \
    [list [list $punt_end 0 [expr {$column_2 + $slice_width}] $channel_y]]
# Value channel 0's box ends past its last pin
set value_0_end 0.0
foreach pin [$block getBTerms] {
  if {![string match value0_* [$pin getName]]} continue
  set box [$pin getBBox]
  set value_0_end [expr {max($value_0_end, [$box xMax] / double($dbu) + 2.0)}]
}
lappend regions \
  north_value_1 {u_value_1.*} \
    [list [list 0 [expr {$top_y - 60}] $channel_x $north_y] [list 0 $north_y $value_1_end $die_y]] \
  north_value_0 {u_value_0.*} \
    [list [list $value_1_end $north_y $value_0_end $die_y]]
for {set column 0} {$column < 4} {incr column} {
  set low  [expr {$column == 0 ? $value_0_end : [lindex $column_x $column] - $half}]
  set high [expr {$column == 3 ? $die_x : [lindex $column_x $column] + $slice_width + $half}]
  set upper [expr {$column + 4}]
  set patterns [list "u_lookup_$column.*" "u_lookup_$upper.*"]
  lappend regions north_column_$column $patterns [list [list $low $north_y $high $die_y]]
}

# ----------------------------------------------------------------------------
# Reset distribution
# ----------------------------------------------------------------------------
# The core reset synchronizer stands in the middle channel, where it meets
# the middle column channel, so that no registered copy is more than half the
# die away from it. Its pin sits at the south end of that column channel.
# Each slice's copy stands beside the slice's reset pin in the middle
# channel, because the slice's own reset tree takes about 360 ps of the
# period behind that pin. The group copies join the port unit that they
# reset.
set middle_low  [expr {[lindex $row_y 0] + $slice_height}]
set middle_high [lindex $row_y 1]
set middle_half [expr {($middle_low + $middle_high) / 2}]
lappend regions \
  middle_core {u_core_reset_sync.* fence_rst_n*} \
    [list [list [expr {$column_1 + $slice_width - 30}] $middle_low [expr {$column_2 + 30}] $middle_high]]
for {set slice 0} {$slice < 8} {incr slice} {
  set pin [[[$block findInst u_slice_$slice] findITerm rst_n] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  if {$slice < 4} {
    set box [list [expr {$pin_x - 4}] $middle_low [expr {$pin_x + 4}] $middle_half]
  } else {
    set box [list [expr {$pin_x - 4}] $middle_half [expr {$pin_x + 4}] $middle_high]
  }
  lappend regions reset_slice_$slice [list "slice_rst_n\\\[$slice\\\]*"] [list $box]
}
foreach {name extra} {
  west_ingress_0 {ingress_rst_n\[0\]*}  west_ingress_1 {ingress_rst_n\[1\]*}
  west_egress_0  {egress_rst_n\[0\]*}   west_egress_1  {egress_rst_n\[1\]*}
  south_punt     {punt_rst_n*}          south_apb      {u_apb_reset_sync.* u_core_reset_pclk_sync.*}
  north_column_0 {lookup_rst_n\[0\]* lookup_rst_n\[4\]*}
  north_value_0  {value_rst_n\[0\]*}    north_value_1  {value_rst_n\[1\]*}
  north_column_1 {lookup_rst_n\[1\]* lookup_rst_n\[5\]*}
  north_column_2 {lookup_rst_n\[2\]* lookup_rst_n\[6\]*}
  north_column_3 {lookup_rst_n\[3\]* lookup_rst_n\[7\]*}
} {
  set index [expr {[lsearch -exact $regions $name] + 1}]
  lset regions $index [concat [lindex $regions $index] $extra]
}

# ----------------------------------------------------------------------------
# Registers by name
# ----------------------------------------------------------------------------
# Synthesis keeps the unit in the names of registers only
# An instance belongs to the first region whose patterns match it
set owner  [dict create]
set groups [dict create]
foreach {name patterns boxes} $regions {
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $owner $inst]} continue
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        dict set owner $inst $name
        incr count
        break
      }
    }
  }
  if {$count == 0} { error "region $name: no instance matches $patterns" }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  dict set groups $name [odb::dbGroup_create $region $name]
}

# ----------------------------------------------------------------------------
# Core clock half of the APB unit
# ----------------------------------------------------------------------------
# The fence clear registers on the core clock drive and read the fence pins
# of every slice, which face the middle channel, so they leave the APB
# region for the middle one. A register's clock is traced back through its
# clock gate.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
set moved 0
dict for {inst name} $owner {
  if {$name ne "south_apb"} continue
  set clock [[$inst getMaster] findMTerm CLK]
  if {$clock eq "NULL"} continue
  if {[clock_root [[$inst findITerm CLK] getNet]] eq "clk"} {
    dict set owner $inst middle_core
    incr moved
  }
}
puts "APB registers on the core clock moved to the middle: $moved"

# ----------------------------------------------------------------------------
# Logic between them
# ----------------------------------------------------------------------------
# A gate joins a unit when every register or gate of a unit that it meets on
# its nets belongs to that one unit. Nets of more than 16 pins (clock, scan
# enable, resets) are passed over.
for {set round 1} {$round <= 6} {incr round} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[dict exists $owner $inst]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] || [string match {TIE*} [$master getName]]} continue
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $owner $neighbour]} { lappend found [dict get $owner $neighbour] }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1} { lappend joined $inst [lindex $found 0] }
  }
  foreach {inst name} $joined {
    dict set owner $inst $name
  }
  puts "round $round: [expr {[llength $joined] / 2}] gates joined a unit"
  if {[llength $joined] == 0} break
}

# ----------------------------------------------------------------------------
# Row multiplexers of the punt merge
# ----------------------------------------------------------------------------
# A gate still free that meets both rows' ingress regions, and at most the
# punt output buffer besides, is a row multiplexer or part of the merge's
# grant. It joins row 0's region, beside row 0's punt input buffer, so that
# only row 1's head crosses the top of row 0's west channel. Left free, the
# multiplexers stood in the middle channel above it, and row 0's head going
# up and the multiplexed beat coming down overflowed that cut by 10 tracks.
set merge_gates 0
foreach inst [$block getInsts] {
  if {[dict exists $owner $inst]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] || [string match {TIE*} [$master getName]]} continue
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      if {[dict exists $owner [$other getInst]]} { lappend found [dict get $owner [$other getInst]] }
    }
  }
  set found [lsort -unique $found]
  if {"west_ingress_0" ni $found || "west_ingress_1" ni $found} continue
  if {[llength [lsearch -all -inline -not -regexp $found {^(west_ingress_[01]|south_punt)$}]] > 0} continue
  dict set owner $inst west_ingress_0
  incr merge_gates
}
if {$merge_gates == 0} { error "no gate meets both rows' punt input buffers" }
puts "punt merge gates in row 0's region: $merge_gates"

# ----------------------------------------------------------------------------
# Members and fill
# ----------------------------------------------------------------------------
set report [open $build/5_regions.rpt w]
puts $report [format "%-16s %8s %10s %10s %6s" region cells "cells um2" "box um2" fill]
set areas [dict create]
set counts [dict create]
dict for {inst name} $owner {
  [dict get $groups $name] addInst $inst
  set master [$inst getMaster]
  dict incr counts $name
  if {![dict exists $areas $name]} { dict set areas $name 0.0 }
  dict set areas $name [expr {[dict get $areas $name] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
foreach {name patterns boxes} $regions {
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set fill [expr {[dict get $areas $name] / $box_area}]
  puts $report [format "%-16s %8d %10.1f %10.1f %5.1f%%" $name [dict get $counts $name] [dict get $areas $name] \
    $box_area [expr {100 * $fill}]]

  # The repair still adds cells, so a region starts at most 60% full
  if {$fill > 0.6} { error "region $name is [format %.0f [expr {100 * $fill}]]% full before placement" }
}
close $report
puts [read [open $build/5_regions.rpt]]
