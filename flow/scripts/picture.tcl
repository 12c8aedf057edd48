# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage's DEF
# ----------------------------------------------------------------------------
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.1 $::env(FLOW_IMAGE)
