# ----------------------------------------------------------------------------
# write_netlist.tcl  Placed netlist for the equivalence check
# ----------------------------------------------------------------------------
# The scan outputs are tied low in the RTL and driven by the chains here, so
# the netlist for the check leaves them out, as the reference does.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(FLOW_NETLIST)
