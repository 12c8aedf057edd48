# ----------------------------------------------------------------------------
# global_route.tcl  Global route of a placed stage and its guides
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
read_constraints

regexp {^M(\d+)-M(\d+)$} $::env(FLOW_LAYERS) -> lowest highest
set_routing_layers -signal M[expr {max(2, $lowest)}]-M$highest -clock M[expr {max(2, $lowest)}]-M$highest

# Congestion is kept and reported: the run measures the channels' demand
global_route -allow_congestion -congestion_report_file $::build/$::env(FLOW_STAGE).congestion.rpt -verbose
write_guides $::build/$::env(FLOW_STAGE).guide

write_stage $::env(FLOW_STAGE)
