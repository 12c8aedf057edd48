# ----------------------------------------------------------------------------
# abstract.tcl  Slice abstract and SS timing view for the top
# ----------------------------------------------------------------------------
# The abstract blocks every layer that the slice uses over its whole die, so
# the top routes over a slice only above M6. The timing view is written
# without the port drivers, which would count into every arc.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::env(KVP_NO_DRIVERS) 1
read_constraints
estimate_parasitics -placement

set views $::env(FLOW_VIEWS)
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_timing_model -library_name ${top}_SS $views/${top}_SS.lib
