# ----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of one level at SS
# ----------------------------------------------------------------------------
# Called by tools.mk with the level's settings in the environment:
# SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT, SYNTH_BLACKBOXES, SYNTH_LIBS.

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set threads $::env(FLOW_THREADS)
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT first, so its time unit and flops lead. SLVT is allowed for late paths,
# and only the clock gate is taken from RVT.
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach group {INVBUF SIMPLE AO OA SEQ} {
  read_liberty [glob $nldm/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach group {INVBUF SIMPLE AO OA SEQ} {
  read_liberty [glob $nldm/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
}
read_liberty [glob $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Fractional drives and scan flops are barred as in the platform. DFFHQx4 has
# no scan twin, so flops map to DFFHQN for the scan swap to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICG*_L ICG*_SL}
set_dont_use {*_ASAP7_75t_R}
unset_dont_use {ICGx1_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 64

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort medium -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v
write_register_record $out/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results
report_cell_usage -flat
report_wns
report_tns
report_checks -path_count 5
