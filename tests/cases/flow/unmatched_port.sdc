# ----------------------------------------------------------------------------
# unmatched_port.sdc  Slice constraints with a budget on a missing port
# ----------------------------------------------------------------------------
source constraints/kvp_slice.sdc
set_input_delay -clock clk -max 311 [get_ports ing_w_payload]
