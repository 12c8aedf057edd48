# ----------------------------------------------------------------------------
# kvp_slice.sdc  Slice constraints for modes func and shift
# ----------------------------------------------------------------------------
# Units are ps and fF. Sign-off sets SIGNOFF_MODE to func or shift. The layout
# flow leaves it unset: it then times the func clock with scan_en and test_mode
# free, so that shift paths get their hold repair too.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 943
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en and test_mode select the mode; they are no data inputs of either one
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Views for the top are written without drivers, which would count into every arc
if {![info exists ::env(KVP_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice port meets a register on both sides of the channel. A third of
# the period (311 ps) is left outside for the neighbour's clock-to-output or
# setup and the channel wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set port_max 5000
} else {
  set port_max 311
}

# ingress and value lanes, west to east
set lane_east_inputs [get_ports {ing_w_* val_w_valid val_w_data* val_w_last val_w_error val_w_hops* \
                                 val_n_valid val_n_data* val_n_last val_n_error val_n_hops* val_e_ready}]
set lane_east_outputs [get_ports {ing_e_* val_w_ready val_n_ready val_e_valid val_e_data* val_e_last \
                                  val_e_error val_e_hops*}]
set_input_delay {*}$outside -max $port_max $lane_east_inputs
set_input_delay {*}$outside -min 0 $lane_east_inputs
set_output_delay {*}$outside -max $port_max $lane_east_outputs
set_output_delay {*}$outside -min 0 $lane_east_outputs

# egress and punt lanes, east to west
set lane_west_inputs [get_ports {eg_e_valid eg_e_data* eg_e_bytes* eg_e_last eg_e_error eg_e_conn* \
                                 eg_e_seq* eg_e_hops* eg_w_ready pu_e_valid pu_e_data* pu_e_bytes* \
                                 pu_e_last pu_e_conn* pu_e_seq* pu_e_hops* pu_w_ready}]
set lane_west_outputs [get_ports {eg_e_ready eg_w_valid eg_w_data* eg_w_bytes* eg_w_last eg_w_error \
                                  eg_w_conn* eg_w_seq* eg_w_hops* pu_e_ready pu_w_valid pu_w_data* \
                                  pu_w_bytes* pu_w_last pu_w_conn* pu_w_seq* pu_w_hops*}]
set_input_delay {*}$outside -max $port_max $lane_west_inputs
set_input_delay {*}$outside -min 0 $lane_west_inputs
set_output_delay {*}$outside -max $port_max $lane_west_outputs
set_output_delay {*}$outside -min 0 $lane_west_outputs

# lookup, fence clear and credit, north
set north_inputs [get_ports {lookup_req_ready lookup_rsp_* fence_clear_valid fence_clear_conn* \
                             fence_clear_seq*}]
set north_outputs [get_ports {lookup_req_valid lookup_req_key* lookup_req_bytes* lookup_req_last \
                              fence_clear_done fence_clear_lifted ingress_credit}]
set_input_delay {*}$outside -max $port_max $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $port_max $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# reset, synchronized by the top
set_input_delay {*}$outside -max $port_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan and test, south
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $port_max $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $port_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
