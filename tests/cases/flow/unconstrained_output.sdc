# ----------------------------------------------------------------------------
# unconstrained_output.sdc  Slice constraints that leave one output open
# ----------------------------------------------------------------------------
source constraints/kvp_slice.sdc
unset_output_delay -clock clk [get_ports ingress_credit]
