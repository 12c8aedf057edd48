// ----------------------------------------------------------------------------
// kvp_slice.sv  One protocol slice with its lane stages
// ----------------------------------------------------------------------------
module kvp_slice #(
  parameter int PENDING_ENTRIES = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // ingress lane
  input  logic         ing_w_valid,
  input  logic [511:0] ing_w_data,
  input  logic [6:0]   ing_w_bytes,
  input  logic         ing_w_last,
  input  logic         ing_w_open,
  input  logic [5:0]   ing_w_conn,
  input  logic [1:0]   ing_w_hops,
  output logic         ing_e_valid,
  output logic [511:0] ing_e_data,
  output logic [6:0]   ing_e_bytes,
  output logic         ing_e_last,
  output logic         ing_e_open,
  output logic [5:0]   ing_e_conn,
  output logic [1:0]   ing_e_hops,
  output logic         ingress_credit,

  // value lane
  input  logic         val_w_valid,
  output logic         val_w_ready,
  input  logic [511:0] val_w_data,
  input  logic         val_w_last,
  input  logic         val_w_error,
  input  logic [1:0]   val_w_hops,
  input  logic         val_n_valid,
  output logic         val_n_ready,
  input  logic [511:0] val_n_data,
  input  logic         val_n_last,
  input  logic         val_n_error,
  input  logic [1:0]   val_n_hops,
  output logic         val_e_valid,
  input  logic         val_e_ready,
  output logic [511:0] val_e_data,
  output logic         val_e_last,
  output logic         val_e_error,
  output logic [1:0]   val_e_hops,

  // egress lane
  input  logic         eg_e_valid,
  output logic         eg_e_ready,
  input  logic [511:0] eg_e_data,
  input  logic [6:0]   eg_e_bytes,
  input  logic         eg_e_last,
  input  logic         eg_e_error,
  input  logic [5:0]   eg_e_conn,
  input  logic [15:0]  eg_e_seq,
  input  logic [1:0]   eg_e_hops,
  output logic         eg_w_valid,
  input  logic         eg_w_ready,
  output logic [511:0] eg_w_data,
  output logic [6:0]   eg_w_bytes,
  output logic         eg_w_last,
  output logic         eg_w_error,
  output logic [5:0]   eg_w_conn,
  output logic [15:0]  eg_w_seq,
  output logic [1:0]   eg_w_hops,

  // punt lane
  input  logic         pu_e_valid,
  output logic         pu_e_ready,
  input  logic [255:0] pu_e_data,
  input  logic [5:0]   pu_e_bytes,
  input  logic         pu_e_last,
  input  logic [5:0]   pu_e_conn,
  input  logic [15:0]  pu_e_seq,
  input  logic [1:0]   pu_e_hops,
  output logic         pu_w_valid,
  input  logic         pu_w_ready,
  output logic [255:0] pu_w_data,
  output logic [5:0]   pu_w_bytes,
  output logic         pu_w_last,
  output logic [5:0]   pu_w_conn,
  output logic [15:0]  pu_w_seq,
  output logic [1:0]   pu_w_hops,

  // lookup
  output logic         lookup_req_valid,
  input  logic         lookup_req_ready,
  output logic [127:0] lookup_req_key,
  output logic [4:0]   lookup_req_bytes,
  output logic         lookup_req_last,
  input  logic         lookup_rsp_valid,
  input  logic         lookup_rsp_hit,
  input  logic [31:0]  lookup_rsp_flags,
  input  logic [19:0]  lookup_rsp_length,

  // fence clear
  input  logic         fence_clear_valid,
  input  logic [5:0]   fence_clear_conn,
  input  logic [15:0]  fence_clear_seq,
  output logic         fence_clear_done,
  output logic         fence_clear_lifted
);

  localparam int INGRESS_W = 512 + 7 + 1 + 1 + 6;
  localparam int VALUE_W   = 512 + 1 + 1;
  localparam int EGRESS_W  = 512 + 7 + 1 + 1 + 6 + 16;
  localparam int PUNT_W    = 256 + 6 + 1 + 6 + 16;

  // Chains are stitched after synthesis, and rst_n arrives synchronized,
  // so test_mode has no use inside the slice.
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = &{1'b0, test_mode, scan_in};

  // ==========================================================================
  // Ingress lane and gearbox
  // ==========================================================================
  logic                 ingress_take_valid;
  logic [INGRESS_W-1:0] ingress_take;
  logic                 ingress_in_ready;
  logic                 ingress_local_ready;

  kvp_lane_stage #(
    .WIDTH        (INGRESS_W),
    .INJECT       (1'b0),
    .FLOW_CONTROL (1'b0)
  ) u_ingress_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (ing_w_valid),
    .in_ready    (ingress_in_ready),
    .in_data     ({ing_w_data, ing_w_bytes, ing_w_last, ing_w_open, ing_w_conn}),
    .in_hops     (ing_w_hops),
    .out_valid   (ing_e_valid),
    .out_ready   (1'b1),
    .out_data    ({ing_e_data, ing_e_bytes, ing_e_last, ing_e_open, ing_e_conn}),
    .out_hops    (ing_e_hops),
    .take_valid  (ingress_take_valid),
    .take_ready  (1'b1),
    .take_data   (ingress_take),
    .local_valid (1'b0),
    .local_ready (ingress_local_ready),
    .local_data  ('0)
  );

  logic         word_valid;
  logic         word_ready;
  logic [127:0] word_data;
  logic [4:0]   word_bytes;
  logic         word_first;
  logic         word_last;
  logic [5:0]   word_conn;
  logic         pkt_valid;
  logic         pkt_ready;
  logic [5:0]   pkt_conn;
  logic         pkt_open;

  kvp_ingress_gearbox u_ingress_gearbox (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (ingress_take_valid),
    .beat_data  (ingress_take[INGRESS_W-1 -: 512]),
    .beat_bytes (ingress_take[14:8]),
    .beat_last  (ingress_take[7]),
    .beat_open  (ingress_take[6]),
    .beat_conn  (ingress_take[5:0]),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .word_bytes (word_bytes),
    .word_first (word_first),
    .word_last  (word_last),
    .word_conn  (word_conn),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (pkt_ready),
    .pkt_conn   (pkt_conn),
    .pkt_open   (pkt_open),
    .credit     (ingress_credit)
  );

  // ==========================================================================
  // Parser
  // ==========================================================================
  logic         get_valid;
  logic         get_ready;
  logic [1:0]   get_kind;
  logic [127:0] get_data;
  logic [4:0]   get_bytes;
  logic         get_last;
  logic [5:0]   get_conn;
  logic [15:0]  get_seq;
  logic [15:0]  keys_emitted;
  logic [15:0]  keys_done;

  logic         punt_valid;
  logic         punt_ready;
  logic [127:0] punt_data;
  logic [4:0]   punt_bytes;
  logic         punt_first;
  logic         punt_last;
  logic [5:0]   punt_conn;
  logic [15:0]  punt_seq;
  logic [15:0]  punt_wait;

  logic [63:0]  fenced;
  logic         fence_set;
  logic [5:0]   fence_set_conn;
  logic [15:0]  fence_set_seq;
  logic         stage_set;
  logic [5:0]   stage_set_conn;
  logic         step_set;
  logic [5:0]   step_set_conn;
  logic         conn_open;
  logic [5:0]   conn_open_conn;

  kvp_parser u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_bytes     (word_bytes),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_conn      (word_conn),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_conn       (pkt_conn),
    .pkt_open       (pkt_open),
    .get_valid      (get_valid),
    .get_ready      (get_ready),
    .get_kind       (get_kind),
    .get_data       (get_data),
    .get_bytes      (get_bytes),
    .get_last       (get_last),
    .get_conn       (get_conn),
    .get_seq        (get_seq),
    .keys_emitted   (keys_emitted),
    .punt_valid     (punt_valid),
    .punt_ready     (punt_ready),
    .punt_data      (punt_data),
    .punt_bytes     (punt_bytes),
    .punt_first     (punt_first),
    .punt_last      (punt_last),
    .punt_conn      (punt_conn),
    .punt_seq       (punt_seq),
    .punt_wait      (punt_wait),
    .fenced         (fenced),
    .fence_set      (fence_set),
    .fence_set_conn (fence_set_conn),
    .fence_set_seq  (fence_set_seq),
    .stage_set      (stage_set),
    .stage_set_conn (stage_set_conn),
    .step_set       (step_set),
    .step_set_conn  (step_set_conn),
    .conn_open      (conn_open),
    .conn_open_conn (conn_open_conn)
  );

  // ==========================================================================
  // Value lane and reply path
  // ==========================================================================
  logic               value_in_valid;
  logic               value_in_ready;
  logic [VALUE_W-1:0] value_in;
  logic [1:0]         value_in_hops;
  logic               value_take_valid;
  logic               value_take_ready;
  logic [VALUE_W-1:0] value_take;
  logic               value_local_ready;

  // Only slice 0 gets values from the north and the top ties the unused
  // input to 0, so the two are never valid together.
  assign value_in_valid = val_w_valid | val_n_valid;
  assign value_in       = val_n_valid ? {val_n_data, val_n_last, val_n_error} : {val_w_data, val_w_last, val_w_error};
  assign value_in_hops  = val_n_valid ? val_n_hops : val_w_hops;
  assign val_w_ready    = value_in_ready;
  assign val_n_ready    = value_in_ready;

  // The checks start once rst_n has been low at three edges in a row. Before
  // that the unreset copies of rst_n hold their power-up values, and a
  // two-state start can show 1 before any reset has acted. The bits below
  // are two-state, so they start at 0, and only the checks read them.
  bit [1:0] reset_edges;
  bit       checks_on;

  always_ff @(posedge clk) begin
    reset_edges <= {reset_edges[0], !rst_n};
    if (&reset_edges && !rst_n) begin
      checks_on <= 1'b1;
    end
  end

  value_inputs_exclusive : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(val_w_valid && val_n_valid));

  kvp_lane_stage #(
    .WIDTH        (VALUE_W),
    .INJECT       (1'b0),
    .FLOW_CONTROL (1'b1)
  ) u_value_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (value_in_valid),
    .in_ready    (value_in_ready),
    .in_data     (value_in),
    .in_hops     (value_in_hops),
    .out_valid   (val_e_valid),
    .out_ready   (val_e_ready),
    .out_data    ({val_e_data, val_e_last, val_e_error}),
    .out_hops    (val_e_hops),
    .take_valid  (value_take_valid),
    .take_ready  (value_take_ready),
    .take_data   (value_take),
    .local_valid (1'b0),
    .local_ready (value_local_ready),
    .local_data  ('0)
  );

  logic         rep_valid;
  logic         rep_ready;
  logic [127:0] rep_data;
  logic [4:0]   rep_bytes;
  logic         rep_last;
  logic         rep_error;
  logic [5:0]   rep_conn;
  logic [15:0]  rep_seq;

  // read by the testbench's key-store assertion only
  logic         key_store_wait;
  logic         unused_probe;

  assign unused_probe = key_store_wait;

  kvp_reply_path #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_reply_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .get_valid         (get_valid),
    .get_ready         (get_ready),
    .get_kind          (get_kind),
    .get_data          (get_data),
    .get_bytes         (get_bytes),
    .get_last          (get_last),
    .get_conn          (get_conn),
    .get_seq           (get_seq),
    .keys_emitted      (keys_emitted),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_ready  (lookup_req_ready),
    .lookup_req_key    (lookup_req_key),
    .lookup_req_bytes  (lookup_req_bytes),
    .lookup_req_last   (lookup_req_last),
    .lookup_rsp_valid  (lookup_rsp_valid),
    .lookup_rsp_hit    (lookup_rsp_hit),
    .lookup_rsp_flags  (lookup_rsp_flags),
    .lookup_rsp_length (lookup_rsp_length),
    .val_valid         (value_take_valid),
    .val_ready         (value_take_ready),
    .val_data          (value_take[VALUE_W-1 -: 512]),
    .val_last          (value_take[1]),
    .val_error         (value_take[0]),
    .rep_valid         (rep_valid),
    .rep_ready         (rep_ready),
    .rep_data          (rep_data),
    .rep_bytes         (rep_bytes),
    .rep_last          (rep_last),
    .rep_error         (rep_error),
    .rep_conn          (rep_conn),
    .rep_seq           (rep_seq),
    .keys_done         (keys_done),
    .key_store_wait    (key_store_wait)
  );

  // ==========================================================================
  // Egress gearbox and lane
  // ==========================================================================
  logic         egress_local_valid;
  logic         egress_local_ready;
  logic [511:0] egress_local_data;
  logic [6:0]   egress_local_bytes;
  logic         egress_local_last;
  logic         egress_local_error;
  logic [5:0]   egress_local_conn;
  logic [15:0]  egress_local_seq;

  kvp_egress_gearbox u_egress_gearbox (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rep_valid  (rep_valid),
    .rep_ready  (rep_ready),
    .rep_data   (rep_data),
    .rep_bytes  (rep_bytes),
    .rep_last   (rep_last),
    .rep_error  (rep_error),
    .rep_conn   (rep_conn),
    .rep_seq    (rep_seq),
    .beat_valid (egress_local_valid),
    .beat_ready (egress_local_ready),
    .beat_data  (egress_local_data),
    .beat_bytes (egress_local_bytes),
    .beat_last  (egress_local_last),
    .beat_error (egress_local_error),
    .beat_conn  (egress_local_conn),
    .beat_seq   (egress_local_seq)
  );

  logic                egress_take_valid;
  logic [EGRESS_W-1:0] egress_take;

  kvp_lane_stage #(
    .WIDTH  (EGRESS_W),
    .INJECT (1'b1)
  ) u_egress_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (eg_e_valid),
    .in_ready    (eg_e_ready),
    .in_data     ({eg_e_data, eg_e_bytes, eg_e_last, eg_e_error, eg_e_conn, eg_e_seq}),
    .in_hops     (eg_e_hops),
    .out_valid   (eg_w_valid),
    .out_ready   (eg_w_ready),
    .out_data    ({eg_w_data, eg_w_bytes, eg_w_last, eg_w_error, eg_w_conn, eg_w_seq}),
    .out_hops    (eg_w_hops),
    .take_valid  (egress_take_valid),
    .take_ready  (1'b0),
    .take_data   (egress_take),
    .local_valid (egress_local_valid),
    .local_ready (egress_local_ready),
    .local_data  ({egress_local_data, egress_local_bytes, egress_local_last, egress_local_error,
                   egress_local_conn, egress_local_seq})
  );

  // ==========================================================================
  // Punt path, gearbox and lane
  // ==========================================================================
  logic         pch_valid;
  logic         pch_ready;
  logic [127:0] pch_data;
  logic [4:0]   pch_bytes;
  logic         pch_last;
  logic [5:0]   pch_conn;
  logic [15:0]  pch_seq;

  kvp_punt_path u_punt_path (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .punt_valid         (punt_valid),
    .punt_ready         (punt_ready),
    .punt_data          (punt_data),
    .punt_bytes         (punt_bytes),
    .punt_first         (punt_first),
    .punt_last          (punt_last),
    .punt_conn          (punt_conn),
    .punt_seq           (punt_seq),
    .punt_wait          (punt_wait),
    .keys_done          (keys_done),
    .pch_valid          (pch_valid),
    .pch_ready          (pch_ready),
    .pch_data           (pch_data),
    .pch_bytes          (pch_bytes),
    .pch_last           (pch_last),
    .pch_conn           (pch_conn),
    .pch_seq            (pch_seq),
    .fenced             (fenced),
    .fence_set          (fence_set),
    .fence_set_conn     (fence_set_conn),
    .fence_set_seq      (fence_set_seq),
    .stage_set          (stage_set),
    .stage_set_conn     (stage_set_conn),
    .step_set           (step_set),
    .step_set_conn      (step_set_conn),
    .conn_open          (conn_open),
    .conn_open_conn     (conn_open_conn),
    .fence_clear_valid  (fence_clear_valid),
    .fence_clear_conn   (fence_clear_conn),
    .fence_clear_seq    (fence_clear_seq),
    .fence_clear_done   (fence_clear_done),
    .fence_clear_lifted (fence_clear_lifted)
  );

  logic         punt_local_valid;
  logic         punt_local_ready;
  logic [255:0] punt_local_data;
  logic [5:0]   punt_local_bytes;
  logic         punt_local_last;
  logic [5:0]   punt_local_conn;
  logic [15:0]  punt_local_seq;

  kvp_punt_gearbox u_punt_gearbox (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pch_valid  (pch_valid),
    .pch_ready  (pch_ready),
    .pch_data   (pch_data),
    .pch_bytes  (pch_bytes),
    .pch_last   (pch_last),
    .pch_conn   (pch_conn),
    .pch_seq    (pch_seq),
    .beat_valid (punt_local_valid),
    .beat_ready (punt_local_ready),
    .beat_data  (punt_local_data),
    .beat_bytes (punt_local_bytes),
    .beat_last  (punt_local_last),
    .beat_conn  (punt_local_conn),
    .beat_seq   (punt_local_seq)
  );

  logic              punt_take_valid;
  logic [PUNT_W-1:0] punt_take;

  kvp_lane_stage #(
    .WIDTH  (PUNT_W),
    .INJECT (1'b1)
  ) u_punt_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (pu_e_valid),
    .in_ready    (pu_e_ready),
    .in_data     ({pu_e_data, pu_e_bytes, pu_e_last, pu_e_conn, pu_e_seq}),
    .in_hops     (pu_e_hops),
    .out_valid   (pu_w_valid),
    .out_ready   (pu_w_ready),
    .out_data    ({pu_w_data, pu_w_bytes, pu_w_last, pu_w_conn, pu_w_seq}),
    .out_hops    (pu_w_hops),
    .take_valid  (punt_take_valid),
    .take_ready  (1'b0),
    .take_data   (punt_take),
    .local_valid (punt_local_valid),
    .local_ready (punt_local_ready),
    .local_data  ({punt_local_data, punt_local_bytes, punt_local_last, punt_local_conn, punt_local_seq})
  );

  // lane ports that this slice's lane forms leave unused
  logic unused_lanes;
  assign unused_lanes = &{1'b0, ingress_in_ready, ingress_local_ready, value_local_ready,
                          egress_take_valid, egress_take, punt_take_valid, punt_take};

endmodule
