# ----------------------------------------------------------------------------
# top_picture.tcl  Picture of the top's routed or placed DEF
# ----------------------------------------------------------------------------
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Power and signal wires would hide the slices and the channel cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -resolution 0.5 $::env(FLOW_IMAGE)
