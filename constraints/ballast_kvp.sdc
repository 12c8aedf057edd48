# ----------------------------------------------------------------------------
# ballast_kvp.sdc  Top-level constraints for modes func and shift
# ----------------------------------------------------------------------------
# Units are ps and fF. Sign-off sets SIGNOFF_MODE to func or shift, and the
# top's layout stages set func. Synthesis leaves it unset: it then times the
# func clocks with scan_en and test_mode free.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 943
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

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
  # The tester holds the core reset released while it shifts, or the
  # bypassed synchronizers would clear the chains
  set_case_analysis 1 [get_ports rst_n]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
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
# Core clock ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set ingress_delay 5000
  set lookup_delay  5000
  set value_delay   5000
  set punt_delay    5000
  set other_delay   5000
} else {
  set ingress_delay 377
  set lookup_delay  472
  set value_delay   424
  set punt_delay    519
  set other_delay   472
}

# ingress and egress streams, west
set stream_inputs [get_ports {ingress0_tvalid ingress0_tdata* ingress0_tkeep* ingress0_tlast ingress0_tdest* \
                              ingress0_tid* ingress0_tuser ingress1_tvalid ingress1_tdata* ingress1_tkeep* \
                              ingress1_tlast ingress1_tdest* ingress1_tid* ingress1_tuser egress0_tready \
                              egress1_tready}]
set stream_outputs [get_ports {ingress0_tready ingress1_tready ingress_credit* egress0_tvalid egress0_tdata* \
                               egress0_tkeep* egress0_tlast egress0_tid* egress0_tuser* egress1_tvalid \
                               egress1_tdata* egress1_tkeep* egress1_tlast egress1_tid* egress1_tuser*}]
set_input_delay {*}$core_outside -max $ingress_delay $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $ingress_delay $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# lookup requests and responses, north
set lookup_inputs [get_ports {lookup_req_ready* lookup_rsp_*}]
set lookup_outputs [get_ports {lookup_req_valid* lookup_req_key* lookup_req_bytes* lookup_req_last*}]
set_input_delay {*}$core_outside -max $lookup_delay $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max $lookup_delay $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# value read channels, north
set value_inputs [get_ports {value0_rvalid value0_rdata* value0_rid* value0_rlast value0_rresp* \
                             value1_rvalid value1_rdata* value1_rid* value1_rlast value1_rresp*}]
set value_outputs [get_ports {value0_rready value1_rready}]
set_input_delay {*}$core_outside -max $value_delay $value_inputs
set_input_delay {*}$core_outside -min 0 $value_inputs
set_output_delay {*}$core_outside -max $value_delay $value_outputs
set_output_delay {*}$core_outside -min 0 $value_outputs

# punt stream, south
set_input_delay {*}$core_outside -max $punt_delay [get_ports punt_tready]
set_input_delay {*}$core_outside -min 0 [get_ports punt_tready]
set punt_outputs [get_ports {punt_tvalid punt_tdata* punt_tkeep* punt_tlast punt_tid* punt_tuser*}]
set_output_delay {*}$core_outside -max $punt_delay $punt_outputs
set_output_delay {*}$core_outside -min 0 $punt_outputs

# core reset, scan and test, south
# Chains 0 to 71 shift on the core clock, chain 72 on the APB clock
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set control_inputs [get_ports [concat {rst_n scan_en test_mode} $core_scan_in]]
set_input_delay {*}$core_outside -max $other_delay $control_inputs
set_input_delay {*}$core_outside -min 0 $control_inputs
set_output_delay {*}$core_outside -max $other_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
if {$mode eq "func"} {
  # Scan data moves only in shift mode. With scan_en held low every scan flop
  # captures D, so nothing from a chain input reaches a register, and the
  # chain outputs carry no data that the tester samples. Setup is waived on
  # both, and the hold checks stay.
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# APB clock ports
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[72]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[72]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# ----------------------------------------------------------------------------
# Reset assertion
# ----------------------------------------------------------------------------
# rst_n and presetn assert asynchronously at the clear pins of their
# synchronizers, and their release is taken up by the synchronizers, so their
# budgets on clk and pclk say nothing about these pins. Each keeps a bound of
# two periods of the clock its budget counts from, and holds no removal check.
set core_synchronizers [get_cells {u_core_reset_sync.stage* u_core_reset_pclk_sync.stage*}]
set apb_synchronizers  [get_cells {u_apb_reset_sync.stage*}]
# core reset: asynchronous assertion, synchronized release
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_n] -to $core_synchronizers
# core reset: the synchronizers take up the release, so no removal check
set_false_path -hold -from [get_ports rst_n] -to $core_synchronizers
# APB reset: asynchronous assertion, synchronized release
set_max_delay 20000 -ignore_clock_latency -from [get_ports presetn] -to $apb_synchronizers
# APB reset: the synchronizer takes up the release, so no removal check
set_false_path -hold -from [get_ports presetn] -to $apb_synchronizers

# ----------------------------------------------------------------------------
# APB to core crossing
# ----------------------------------------------------------------------------
# The fence clear request, its acknowledge and the core's copy of its reset
# cross through two-flop synchronizers, and the held clear fields are read
# only behind the request. Each path between the clocks is bounded to one
# core period, so that the fields settle before the synchronized request,
# and holds no hold check because the clocks are asynchronous.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The acknowledge's tag and result share its synchronizer and are read only
# behind it. They change only while the acknowledge is low, at least one
# core period before it rises. Half a core period on their paths brings them
# to the synchronizer at least 472 ps ahead of the acknowledge, whose own
# path takes no less than zero. The margin covers the clock skew of 100 ps
# allowed on each clock and the setup uncertainty.
set ack_results [get_cells {u_apb.ack_tag* u_apb.ack_lifted* u_apb.ack_dropped*}]
set_max_delay 471 -ignore_clock_latency -from $ack_results -to [get_clocks pclk]
# asynchronous clocks: the bound above replaces the hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous clocks: the bound above replaces the hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
