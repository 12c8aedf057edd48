# ----------------------------------------------------------------------------
# handoff_views.tcl  Top abstract, timing view and constraints
# ----------------------------------------------------------------------------
# One corner a session, as for the slice's views. The SS session also writes
# the abstract and the constraints of each mode with the mean clock arrival
# resolved to numbers.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set corner $::env(FLOW_CORNER)
set views  $::env(FLOW_VIEWS)
file mkdir $views

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_sdc -no_timestamp $views/${top}_func.sdc
}
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# Shift mode's constraints come from a second read
if {$corner eq "SS"} {
  set ::SIGNOFF_MODE shift
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${top}_shift.sdc
}
