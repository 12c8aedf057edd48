# ----------------------------------------------------------------------------
# final.tcl  Fillers, final views, parasitics and timing of the slice
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Fillers only: decap cells placed after routing can break spacing to wires.
# Each flavour needs its own, so that a gap beside an SLVT or RVT cell keeps
# that cell's implant.
set fillers {}
foreach flavour {L SL R} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of RC rules, so every corner's file holds the same
# extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build/final_$corner.spef
}
read_spef -corner slow $build/final_SS.spef
read_spef -corner fast $build/final_FF.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_constrained
report_stage $::env(FLOW_STAGE)
