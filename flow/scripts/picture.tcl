# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage's DEF
# ----------------------------------------------------------------------------
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells and macros only: the grid's straps would hide the placement
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
