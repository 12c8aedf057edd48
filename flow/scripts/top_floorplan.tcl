# ----------------------------------------------------------------------------
# top_floorplan.tcl  Top outline, slice places, taps and pins
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
read_verilog $build/1_synth.v
link_design $top
read_constraints
write_db $build/1_synth.odb

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is the whole die, since the outer channels hold the port registers
source $build/2_pins.tcl
initialize_floorplan -die_area $die_area -core_area $die_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Slice s stands in column s mod 4 from the west and row s / 4 from the
# south. Row 1 is mirrored about the x axis, so that the inner (north) edge
# of every slice faces the middle channel.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kvp_slice"} continue
  # the netlist escapes the brackets of generate names
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {u_slice_(\d+)$} $name -> index] && ![regexp {slice\[(\d+)\]} $name -> index]} {
    error "no slice index in $name"
  }
  if {[dict exists $slices $index]} { error "slice $index found twice" }
  dict set slices $index $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  error "slices found: [lsort -integer [dict keys $slices]], want 0 to 7"
}

dict for {index inst} $slices {
  set column [expr {$index % 4}]
  set row    [expr {$index / 4}]
  set orient [expr {$row == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "slice %d %-24s column %d row %d %-2s %8.3f %8.3f" $index [$inst getName] $column $row $orient \
    [lindex $column_x $column] [lindex $row_y $row]]
}
check_macros

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
place_port_pins

write_stage $::env(FLOW_STAGE)
