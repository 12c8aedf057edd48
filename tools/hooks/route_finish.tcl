# ----------------------------------------------------------------------------
# route_finish.tcl  laypnr clean-up sourced after detailed routing
# ----------------------------------------------------------------------------

set markers [finish_route]
puts "router markers left: $markers"
check_wiring
