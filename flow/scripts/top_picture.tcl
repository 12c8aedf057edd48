# ----------------------------------------------------------------------------
# top_picture.tcl  Picture of the top's placed or routed DEF
# ----------------------------------------------------------------------------
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The display controls need the GUI, which runs offscreen here. Wires would
# hide the slices and the channel cells.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.15 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }] \
  $::env(FLOW_IMAGE)
