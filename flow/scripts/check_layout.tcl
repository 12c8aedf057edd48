# ----------------------------------------------------------------------------
# check_layout.tcl  Macro and supply checks of a stage, with an edit
# ----------------------------------------------------------------------------
# FLOW_EDIT names a script that damages the loaded stage first, for the
# failing cases of these checks.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
if {[info exists ::env(FLOW_EDIT)]} {
  source $::env(FLOW_EDIT)
}
check_macros
check_supplies
puts "layout: macros legal, supplies connected"
