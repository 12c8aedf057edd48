# ----------------------------------------------------------------------------
# top_macros.tcl  Slice places of the top, found by query
# ----------------------------------------------------------------------------
# Slices 0 to 3 form the south row and 4 to 7 the north row, columns from the
# west. The north row is mirrored (MX), so every slice turns its inner edge
# to the middle channel.

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kvp_slice"} {
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "top_macros: no slice index in [$inst getName]"
    }
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "top_macros: 8 slices wanted, found [dict size $slices]"
}

# The abstract's M4 and M6 pins meet the top's tracks when the slice sits on
# the 0.192 um grid, which holds both pitches
proc on_grid {value step} { expr {round(round($value / $step) * $step * 1000) / 1000.0} }
foreach {index x y orient} $slice_places {
  set inst [dict get $slices $index]
  place_macro -macro_name [$inst getName] -location [list [on_grid $x 0.216] [on_grid $y 0.192]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
