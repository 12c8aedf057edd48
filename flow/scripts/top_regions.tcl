# ----------------------------------------------------------------------------
# top_regions.tcl  Port register regions in the channels
# ----------------------------------------------------------------------------
# Each group of port registers is fenced into the channel next to its pins:
# each row's stream ports into the west channel beside that row, the value
# ports into the north channel above the western half of column 0, the lookup
# registers into the north channel above their slices' column, and APB and the
# punt merge into the south channel.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $die_area die_x0 die_y0 die_x1 die_y1
set channel $::env(FLOW_CHANNEL)
set slice_height [expr {($die_y1 - $die_y0 - 3 * $channel) / 2}]
set middle_y [expr {$channel + $slice_height}]
set north_y [expr {$die_y1 - $channel}]
set column_width [expr {($die_x1 - $die_x0 - $channel) / 4}]

set regions [list \
  west_row0   {u_ingress_0.* u_egress_0.*}   [list 0 $channel $channel $middle_y] \
  west_row1   {u_ingress_1.* u_egress_1.*}   [list 0 [expr {$middle_y + $channel}] $channel $north_y] \
  north_value {u_value_0.* u_value_1.*}      [list 0 $north_y [expr {$channel + $column_width / 2}] $die_y1] \
  south       {u_punt.* u_apb.*}             [list 0 0 $die_x1 $channel] \
]

# lookup registers above the column of their slices
for {set column 0} {$column < 4} {incr column} {
  set low [expr {$column == 0 ? $channel + $column_width / 2 : $column * $column_width}]
  lappend regions north_$column [list "g_slice\\\[$column\\\].u_lookup.*" "g_slice\\\[[expr {$column + 4}]\\\].u_lookup.*"] \
    [list $low $north_y [expr {($column + 1) * $column_width + $channel}] $die_y1]
}

foreach {name patterns box} $regions {
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "top_regions: no cell matches $patterns"
  }
  puts [format "region %-12s %6d cells  %s" $name $count $box]
}
