# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, taps and pins
# ----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
read_verilog $build/1_synth.v
link_design $top
read_constraints
check_constrained
write_db $build/1_synth.odb

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
source $build/2_outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
source $::env(FLOW_MACRO_SCRIPT)
check_macros

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------
# Rows end 1.08 um around each macro, which leaves its pin
# face free for routing and hold buffers in the channel next to it
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source $build/2_pins.tcl
if {[info exists ::env(FLOW_REGION_SCRIPT)]} {
  source $::env(FLOW_REGION_SCRIPT)
}

write_stage 2_floorplan
