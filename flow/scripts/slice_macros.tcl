# ----------------------------------------------------------------------------
# slice_macros.tcl  SRAM places of the slice, found by query
# ----------------------------------------------------------------------------
# The four 256x128 macros stand at the south edge in two facing pairs. Each
# pair turns its pins (left edge at R0) toward a logic channel between them:
# the line carry pair serves the scanner and token aligner, the key store and
# reorder buffer pair the response assembler. The 64x28 macro sits north of
# the line carry channel, beside the parse context.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------
set roles {
  line_carry  fakeram_256x128 {*line_carry*}  2
  key_store   fakeram_256x128 {*key_store*}   1
  reorder     fakeram_256x128 {*reorder*}     1
  parse_state fakeram7_64x28  {*}             1
}
foreach {role master pattern count} $roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "slice_macros: $role wants $count $master matching $pattern, found [llength $found]"
  }
  set macros($role) [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# The width left beside the four macros goes to the two pair channels (27%
# each), the gap between the pairs (20%) and the lane edges (13% each).
set macro_width [expr {[[[lindex $macros(line_carry) 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros(line_carry) 0] getMaster] getHeight] / double($dbu)}]
set free [expr {$core_x1 - $core_x0 - 4 * $macro_width}]
set edge    [expr {0.13 * $free}]
set channel [expr {0.27 * $free}]
set gap     [expr {0.20 * $free}]

# Macros go on a 0.108 um grid across, and rows of 0.048 um up so that their
# M4 pins meet the M4 tracks
proc on_grid {value step} { expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0} }
set y [on_grid $core_y0 0.048]
set x_line_west  [on_grid [expr {$core_x0 + $edge}] 0.108]
set x_line_east  [on_grid [expr {$x_line_west + $macro_width + $channel}] 0.108]
set x_reply_west [on_grid [expr {$x_line_east + $macro_width + $gap}] 0.108]
set x_reply_east [on_grid [expr {$x_reply_west + $macro_width + $channel}] 0.108]

# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------
# MY turns the pins of the western macro of a pair to its east edge
place_macro -macro_name [[lindex $macros(line_carry) 0] getName] -location [list $x_line_west $y] -orientation MY -exact
place_macro -macro_name [[lindex $macros(line_carry) 1] getName] -location [list $x_line_east $y] -orientation R0 -exact
place_macro -macro_name [[lindex $macros(key_store) 0] getName] -location [list $x_reply_west $y] -orientation MY -exact
place_macro -macro_name [[lindex $macros(reorder) 0] getName] -location [list $x_reply_east $y] -orientation R0 -exact

set parse [lindex $macros(parse_state) 0]
set parse_width [expr {[[$parse getMaster] getWidth] / double($dbu)}]
set x_parse [on_grid [expr {$x_line_west + $macro_width + $channel / 2 - $parse_width / 2}] 0.108]
set y_parse [on_grid [expr {$y + $macro_height + 4.0}] 0.048]
place_macro -macro_name [$parse getName] -location [list $x_parse $y_parse] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
