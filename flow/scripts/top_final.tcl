# ----------------------------------------------------------------------------
# top_final.tcl  Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold flavour has its own fillers, which must meet its own cells
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# The clock stage names each new net after the buffer that drives it, and a
# Verilog reader refuses a wire and an instance of one name, so such a net
# takes a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_out
    incr renamed
  }
}
puts "nets renamed apart from their drivers: $renamed"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $build/final.v
# The router's markers are shorts that extraction would refuse, so the
# layout tool's own extraction runs from a hook where the flow has one
if {[info exists ::env(EXTRACT_HOOK)]} {
  source $::env(EXTRACT_HOOK)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $build/final.spef
puts "stage final written"
