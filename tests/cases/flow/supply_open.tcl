# ----------------------------------------------------------------------------
# supply_open.tcl  Drops the supply rules and opens one cell's VDD
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
$block clearGlobalConnect
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
