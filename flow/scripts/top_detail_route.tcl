# ----------------------------------------------------------------------------
# top_detail_route.tcl  Detailed route of the top on M2 to M7
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set stage $::env(FLOW_STAGE)
source $build/2_pins.tcl

# ----------------------------------------------------------------------------
# M6 tracks of the mirrored row
# ----------------------------------------------------------------------------
# A mirrored slice has its M4 pins on the top's tracks but its M6 pins 8 nm
# off them, since the slice's own M4 and M6 grids cannot both map onto the
# top's under a flip. Off their tracks the lanes between these slices shorted
# to the slices' blockage at every M6 pin. M6 therefore gets a second
# pattern of tracks from just below the mirrored row to the top edge,
# aligned with those pins, and the top's own M6 pins there move onto it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M6]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternY 0] origin count step
lassign [$grid getGridPatternX 0] x_origin x_count x_step
set mirrored_top [expr {round(([lindex $row_y 1] + $slice_height) * $dbu)}]
set residue [expr {($mirrored_top - $origin) % $step}]
set split [expr {round(([lindex $row_y 1] - 1.0) * $dbu)}]
set lower_count [expr {($split - $origin) / $step + 1}]
set lower_last [expr {$origin + ($lower_count - 1) * $step}]
set upper_first [expr {$lower_last + $step + (($residue - ($lower_last + $step)) % $step + $step) % $step}]
set upper_count [expr {([[$block getDieArea] yMax] - $upper_first) / $step + 1}]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
$grid addGridPatternX $x_origin $x_count $x_step
$grid addGridPatternY $origin $lower_count $step
$grid addGridPatternY $upper_first $upper_count $step
puts "M6 tracks: $lower_count from $origin, $upper_count from $upper_first (dbu)"

set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$center < $split} continue
      set shift [expr {(($residue - $center) % $step + $step) % $step}]
      if {$shift > $step / 2} { set shift [expr {$shift - $step}] }
      if {$shift == 0} continue
      set layer_box [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$layer_box
      incr moved
    }
  }
}
puts "top M6 pins moved onto the mirrored row's tracks: $moved"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Signals stay at or below M7, the top layer of the specification, so M8
# and M9 carry the grid alone. Cell pins on M1 are reached by vias.
set_routing_layers -signal M2-M7 -clock M2-M7
read_guides $build/9_route.guide

# The technology LEF gives V6 cuts 34 nm of spacing, and the kit's design
# rule manual 45 nm (V6.S.1-2-3). The router took the LEF's figure, and one
# net of top-route-16 jogged through two V6 cuts 40 nm apart. The router
# keeps the manual's spacing once the layer carries it; the database keeps
# it for the routed repair.
[[ord::get_db_tech] findLayer V6] setSpacing [expr {round(0.045 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/$stage.drc.rpt -verbose 1

# The router's own clean-up of markers and open rings
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
}

check_supplies
write_stage $stage
