// ----------------------------------------------------------------------------
// kvp_slice.sv  Port-only stand-in for linting the top level
// ----------------------------------------------------------------------------
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module kvp_slice #(
  parameter int PENDING_ENTRIES = 28
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          ing_w_valid,
  input  logic [511:0]  ing_w_data,
  input  logic [6:0]    ing_w_bytes,
  input  logic          ing_w_last,
  input  logic          ing_w_open,
  input  logic [5:0]    ing_w_conn,
  input  logic [1:0]    ing_w_hops,
  output logic          ing_e_valid,
  output logic [511:0]  ing_e_data,
  output logic [6:0]    ing_e_bytes,
  output logic          ing_e_last,
  output logic          ing_e_open,
  output logic [5:0]    ing_e_conn,
  output logic [1:0]    ing_e_hops,
  output logic          ingress_credit,
  input  logic          val_w_valid,
  output logic          val_w_ready,
  input  logic [511:0]  val_w_data,
  input  logic          val_w_last,
  input  logic          val_w_error,
  input  logic [1:0]    val_w_hops,
  input  logic          val_n_valid,
  output logic          val_n_ready,
  input  logic [511:0]  val_n_data,
  input  logic          val_n_last,
  input  logic          val_n_error,
  input  logic [1:0]    val_n_hops,
  output logic          val_e_valid,
  input  logic          val_e_ready,
  output logic [511:0]  val_e_data,
  output logic          val_e_last,
  output logic          val_e_error,
  output logic [1:0]    val_e_hops,
  input  logic          eg_e_valid,
  output logic          eg_e_ready,
  input  logic [511:0]  eg_e_data,
  input  logic [6:0]    eg_e_bytes,
  input  logic          eg_e_last,
  input  logic          eg_e_error,
  input  logic [5:0]    eg_e_conn,
  input  logic [15:0]   eg_e_seq,
  input  logic [1:0]    eg_e_hops,
  output logic          eg_w_valid,
  input  logic          eg_w_ready,
  output logic [511:0]  eg_w_data,
  output logic [6:0]    eg_w_bytes,
  output logic          eg_w_last,
  output logic          eg_w_error,
  output logic [5:0]    eg_w_conn,
  output logic [15:0]   eg_w_seq,
  output logic [1:0]    eg_w_hops,
  input  logic          pu_e_valid,
  output logic          pu_e_ready,
  input  logic [255:0]  pu_e_data,
  input  logic [5:0]    pu_e_bytes,
  input  logic          pu_e_last,
  input  logic [5:0]    pu_e_conn,
  input  logic [15:0]   pu_e_seq,
  input  logic [1:0]    pu_e_hops,
  output logic          pu_w_valid,
  input  logic          pu_w_ready,
  output logic [255:0]  pu_w_data,
  output logic [5:0]    pu_w_bytes,
  output logic          pu_w_last,
  output logic [5:0]    pu_w_conn,
  output logic [15:0]   pu_w_seq,
  output logic [1:0]    pu_w_hops,
  output logic          lookup_req_valid,
  input  logic          lookup_req_ready,
  output logic [127:0]  lookup_req_key,
  output logic [4:0]    lookup_req_bytes,
  output logic          lookup_req_last,
  input  logic          lookup_rsp_valid,
  input  logic          lookup_rsp_hit,
  input  logic [31:0]   lookup_rsp_flags,
  input  logic [19:0]   lookup_rsp_length,
  input  logic          fence_clear_valid,
  input  logic [5:0]    fence_clear_conn,
  input  logic [15:0]   fence_clear_seq,
  output logic          fence_clear_done,
  output logic          fence_clear_lifted
);

  assign scan_out = '0;
  assign ing_e_valid = '0;
  assign ing_e_data = '0;
  assign ing_e_bytes = '0;
  assign ing_e_last = '0;
  assign ing_e_open = '0;
  assign ing_e_conn = '0;
  assign ing_e_hops = '0;
  assign ingress_credit = '0;
  assign val_w_ready = '0;
  assign val_n_ready = '0;
  assign val_e_valid = '0;
  assign val_e_data = '0;
  assign val_e_last = '0;
  assign val_e_error = '0;
  assign val_e_hops = '0;
  assign eg_e_ready = '0;
  assign eg_w_valid = '0;
  assign eg_w_data = '0;
  assign eg_w_bytes = '0;
  assign eg_w_last = '0;
  assign eg_w_error = '0;
  assign eg_w_conn = '0;
  assign eg_w_seq = '0;
  assign eg_w_hops = '0;
  assign pu_e_ready = '0;
  assign pu_w_valid = '0;
  assign pu_w_data = '0;
  assign pu_w_bytes = '0;
  assign pu_w_last = '0;
  assign pu_w_conn = '0;
  assign pu_w_seq = '0;
  assign pu_w_hops = '0;
  assign lookup_req_valid = '0;
  assign lookup_req_key = '0;
  assign lookup_req_bytes = '0;
  assign lookup_req_last = '0;
  assign fence_clear_done = '0;
  assign fence_clear_lifted = '0;

endmodule
