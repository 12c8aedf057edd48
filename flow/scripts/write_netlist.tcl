# ----------------------------------------------------------------------------
# write_netlist.tcl  Placed netlist for equivalence and scan shift
# ----------------------------------------------------------------------------
# The scan outputs are tied low in the RTL and driven by the chains here, so
# the netlist for the equivalence check leaves them out, as the reference does.
# The scan shift simulation keeps them (FLOW_SCAN_OUT=keep) and drops the tap
# cells, which have no simulation model.
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]] && [lindex [array get ::env FLOW_SCAN_OUT] 1] ne "keep"} {
    odb::dbBTerm_destroy $bterm
  }
}
if {[lindex [array get ::env FLOW_SCAN_OUT] 1] eq "keep"} {
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
write_verilog $::env(FLOW_NETLIST)
