# ----------------------------------------------------------------------------
# abstract.tcl  Slice abstract and one corner's timing view for the top
# ----------------------------------------------------------------------------
# The abstract blocks every layer that the slice uses over its whole die, so
# the top routes over a slice only above M6. The timing view is written
# without the port drivers, which would count into every arc.
#
# Each corner's view comes from a session that holds that corner's libraries
# alone. With several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold misses at the top.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::env(KVP_NO_DRIVERS) 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set views $::env(FLOW_VIEWS)
file mkdir $views

# The abstract is the same at every corner, so only the SS session writes it
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
