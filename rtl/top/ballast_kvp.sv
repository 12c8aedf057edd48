// ----------------------------------------------------------------------------
// ballast_kvp.sv  Ballast-KVP engine top level
// ----------------------------------------------------------------------------
module ballast_kvp
  import kvp_pkg::*;
(
  input  logic          clk,
  input  logic          pclk,
  input  logic          rst_n,
  input  logic          presetn,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [72:0]   scan_in,
  output logic [72:0]   scan_out,

  input  logic          ingress0_tvalid,
  output logic          ingress0_tready,
  input  logic [511:0]  ingress0_tdata,
  input  logic [63:0]   ingress0_tkeep,
  input  logic          ingress0_tlast,
  input  logic [2:0]    ingress0_tdest,
  input  logic [5:0]    ingress0_tid,
  input  logic          ingress0_tuser,

  input  logic          ingress1_tvalid,
  output logic          ingress1_tready,
  input  logic [511:0]  ingress1_tdata,
  input  logic [63:0]   ingress1_tkeep,
  input  logic          ingress1_tlast,
  input  logic [2:0]    ingress1_tdest,
  input  logic [5:0]    ingress1_tid,
  input  logic          ingress1_tuser,
  output logic [7:0]    ingress_credit,

  output logic          egress0_tvalid,
  input  logic          egress0_tready,
  output logic [511:0]  egress0_tdata,
  output logic [63:0]   egress0_tkeep,
  output logic          egress0_tlast,
  output logic [8:0]    egress0_tid,
  output logic [16:0]   egress0_tuser,

  output logic          egress1_tvalid,
  input  logic          egress1_tready,
  output logic [511:0]  egress1_tdata,
  output logic [63:0]   egress1_tkeep,
  output logic          egress1_tlast,
  output logic [8:0]    egress1_tid,
  output logic [16:0]   egress1_tuser,

  output logic [7:0]    lookup_req_valid,
  input  logic [7:0]    lookup_req_ready,
  output logic [1023:0] lookup_req_key,
  output logic [39:0]   lookup_req_bytes,
  output logic [7:0]    lookup_req_last,
  input  logic [7:0]    lookup_rsp_valid,
  input  logic [7:0]    lookup_rsp_hit,
  input  logic [255:0]  lookup_rsp_flags,
  input  logic [159:0]  lookup_rsp_length,

  input  logic          value0_rvalid,
  output logic          value0_rready,
  input  logic [511:0]  value0_rdata,
  input  logic [2:0]    value0_rid,
  input  logic          value0_rlast,
  input  logic [1:0]    value0_rresp,

  input  logic          value1_rvalid,
  output logic          value1_rready,
  input  logic [511:0]  value1_rdata,
  input  logic [2:0]    value1_rid,
  input  logic          value1_rlast,
  input  logic [1:0]    value1_rresp,

  output logic          punt_tvalid,
  input  logic          punt_tready,
  output logic [511:0]  punt_tdata,
  output logic [63:0]   punt_tkeep,
  output logic          punt_tlast,
  output logic [8:0]    punt_tid,
  output logic [15:0]   punt_tuser,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  localparam int DATA_W  = LANE_BYTES * 8;
  localparam int PUNT_W  = PUNT_BYTES * 8;
  localparam int KEY_W   = WORD_BYTES * 8;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic              core_rst_sync_n;
  logic              apb_rst_n;
  logic              core_rst_pclk_n;
  logic [SLICES-1:0] slice_rst_n;
  logic [SLICES-1:0] lookup_rst_n;
  logic [1:0]        ingress_rst_n;
  logic [1:0]        egress_rst_n;
  logic [1:0]        value_rst_n;
  logic              punt_rst_n;
  logic              fence_rst_n;

  kvp_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  kvp_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  kvp_reset_sync u_core_reset_pclk_sync (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_pclk_n)
  );

  // One registered copy per slice and per group, placed with its loads, so
  // the synchronizer output drives only these flops. Synthesis must keep the
  // copies apart.
  always_ff @(posedge clk) begin
    slice_rst_n   <= {SLICES{core_rst_sync_n}};
    lookup_rst_n  <= {SLICES{core_rst_sync_n}};
    ingress_rst_n <= {2{core_rst_sync_n}};
    egress_rst_n  <= {2{core_rst_sync_n}};
    value_rst_n   <= {2{core_rst_sync_n}};
    punt_rst_n    <= core_rst_sync_n;
    fence_rst_n   <= core_rst_sync_n;
  end

  // ==========================================================================
  // Lanes between the slices
  // ==========================================================================

  logic                    ing_w_valid [SLICES];
  logic [DATA_W-1:0]       ing_w_data  [SLICES];
  logic [LANE_COUNT_W-1:0] ing_w_bytes [SLICES];
  logic                    ing_w_last  [SLICES];
  logic                    ing_w_open  [SLICES];
  logic [CONN_W-1:0]       ing_w_conn  [SLICES];
  logic [HOPS_W-1:0]       ing_w_hops  [SLICES];
  logic                    ing_e_valid [SLICES];
  logic [DATA_W-1:0]       ing_e_data  [SLICES];
  logic [LANE_COUNT_W-1:0] ing_e_bytes [SLICES];
  logic                    ing_e_last  [SLICES];
  logic                    ing_e_open  [SLICES];
  logic [CONN_W-1:0]       ing_e_conn  [SLICES];
  logic [HOPS_W-1:0]       ing_e_hops  [SLICES];
  logic [SLICES-1:0]       slice_credit;

  logic                    val_w_valid [SLICES];
  logic                    val_w_ready [SLICES];
  logic [DATA_W-1:0]       val_w_data  [SLICES];
  logic                    val_w_last  [SLICES];
  logic                    val_w_error [SLICES];
  logic [HOPS_W-1:0]       val_w_hops  [SLICES];
  logic                    val_n_valid [SLICES];
  logic                    val_n_ready [SLICES];
  logic [DATA_W-1:0]       val_n_data  [SLICES];
  logic                    val_n_last  [SLICES];
  logic                    val_n_error [SLICES];
  logic [HOPS_W-1:0]       val_n_hops  [SLICES];
  logic                    val_e_valid [SLICES];
  logic                    val_e_ready [SLICES];
  logic [DATA_W-1:0]       val_e_data  [SLICES];
  logic                    val_e_last  [SLICES];
  logic                    val_e_error [SLICES];
  logic [HOPS_W-1:0]       val_e_hops  [SLICES];

  logic                    eg_e_valid  [SLICES];
  logic                    eg_e_ready  [SLICES];
  logic [DATA_W-1:0]       eg_e_data   [SLICES];
  logic [LANE_COUNT_W-1:0] eg_e_bytes  [SLICES];
  logic                    eg_e_last   [SLICES];
  logic                    eg_e_error  [SLICES];
  logic [CONN_W-1:0]       eg_e_conn   [SLICES];
  logic [SEQ_W-1:0]        eg_e_seq    [SLICES];
  logic [HOPS_W-1:0]       eg_e_hops   [SLICES];
  logic                    eg_w_valid  [SLICES];
  logic                    eg_w_ready  [SLICES];
  logic [DATA_W-1:0]       eg_w_data   [SLICES];
  logic [LANE_COUNT_W-1:0] eg_w_bytes  [SLICES];
  logic                    eg_w_last   [SLICES];
  logic                    eg_w_error  [SLICES];
  logic [CONN_W-1:0]       eg_w_conn   [SLICES];
  logic [SEQ_W-1:0]        eg_w_seq    [SLICES];
  logic [HOPS_W-1:0]       eg_w_hops   [SLICES];

  logic                    pu_e_valid  [SLICES];
  logic                    pu_e_ready  [SLICES];
  logic [PUNT_W-1:0]       pu_e_data   [SLICES];
  logic [PUNT_COUNT_W-1:0] pu_e_bytes  [SLICES];
  logic                    pu_e_last   [SLICES];
  logic [CONN_W-1:0]       pu_e_conn   [SLICES];
  logic [SEQ_W-1:0]        pu_e_seq    [SLICES];
  logic [HOPS_W-1:0]       pu_e_hops   [SLICES];
  logic                    pu_w_valid  [SLICES];
  logic                    pu_w_ready  [SLICES];
  logic [PUNT_W-1:0]       pu_w_data   [SLICES];
  logic [PUNT_COUNT_W-1:0] pu_w_bytes  [SLICES];
  logic                    pu_w_last   [SLICES];
  logic [CONN_W-1:0]       pu_w_conn   [SLICES];
  logic [SEQ_W-1:0]        pu_w_seq    [SLICES];
  logic [HOPS_W-1:0]       pu_w_hops   [SLICES];

  logic [SLICES-1:0]       slice_req_valid;
  logic [SLICES-1:0]       slice_req_ready;
  logic [KEY_W-1:0]        slice_req_key    [SLICES];
  logic [WORD_COUNT_W-1:0] slice_req_bytes  [SLICES];
  logic [SLICES-1:0]       slice_req_last;
  logic [SLICES-1:0]       slice_rsp_valid;
  logic [SLICES-1:0]       slice_rsp_hit;
  logic [FLAGS_W-1:0]      slice_rsp_flags  [SLICES];
  logic [LENGTH_W-1:0]     slice_rsp_length [SLICES];

  logic [SLICES-1:0]       fence_clear_valid;
  logic [CONN_W-1:0]       fence_clear_conn;
  logic [SEQ_W-1:0]        fence_clear_seq;
  logic [SLICES-1:0]       fence_clear_done;
  logic [SLICES-1:0]       fence_clear_lifted;

  // row ends driven by the ports
  logic                    port_ing_valid [2];
  logic [DATA_W-1:0]       port_ing_data  [2];
  logic [LANE_COUNT_W-1:0] port_ing_bytes [2];
  logic                    port_ing_last  [2];
  logic                    port_ing_open  [2];
  logic [CONN_W-1:0]       port_ing_conn  [2];
  logic [HOPS_W-1:0]       port_ing_hops  [2];
  logic                    port_val_valid [2];
  logic                    port_val_ready [2];
  logic [DATA_W-1:0]       port_val_data  [2];
  logic                    port_val_last  [2];
  logic                    port_val_error [2];
  logic [HOPS_W-1:0]       port_val_hops  [2];
  logic                    port_eg_ready  [2];

  // ==========================================================================
  // Slices
  // ==========================================================================

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int ROW    = s / COLUMNS;
    localparam int COLUMN = s % COLUMNS;

    // ingress and value lanes run west to east
    if (COLUMN == 0) begin : g_west_end
      assign ing_w_valid[s] = port_ing_valid[ROW];
      assign ing_w_data[s]  = port_ing_data[ROW];
      assign ing_w_bytes[s] = port_ing_bytes[ROW];
      assign ing_w_last[s]  = port_ing_last[ROW];
      assign ing_w_open[s]  = port_ing_open[ROW];
      assign ing_w_conn[s]  = port_ing_conn[ROW];
      assign ing_w_hops[s]  = port_ing_hops[ROW];

      assign eg_w_ready[s]  = port_eg_ready[ROW];
    end else begin : g_west_link
      assign ing_w_valid[s] = ing_e_valid[s-1];
      assign ing_w_data[s]  = ing_e_data[s-1];
      assign ing_w_bytes[s] = ing_e_bytes[s-1];
      assign ing_w_last[s]  = ing_e_last[s-1];
      assign ing_w_open[s]  = ing_e_open[s-1];
      assign ing_w_conn[s]  = ing_e_conn[s-1];
      assign ing_w_hops[s]  = ing_e_hops[s-1];

      assign val_w_valid[s] = val_e_valid[s-1];
      assign val_w_data[s]  = val_e_data[s-1];
      assign val_w_last[s]  = val_e_last[s-1];
      assign val_w_error[s] = val_e_error[s-1];
      assign val_w_hops[s]  = val_e_hops[s-1];
      assign val_e_ready[s-1] = val_w_ready[s];

      assign eg_w_ready[s]  = eg_e_ready[s-1];
      assign pu_w_ready[s]  = pu_e_ready[s-1];
    end

    // Channel 0 comes down into slice 0's inner edge and channel 1 enters
    // slice 4 from the west, so each of those slices has one value input tied.
    if (s == 0) begin : g_value_north
      assign val_n_valid[s] = port_val_valid[0];
      assign val_n_data[s]  = port_val_data[0];
      assign val_n_last[s]  = port_val_last[0];
      assign val_n_error[s] = port_val_error[0];
      assign val_n_hops[s]  = port_val_hops[0];
      assign port_val_ready[0] = val_n_ready[s];

      assign val_w_valid[s] = 1'b0;
      assign val_w_data[s]  = '0;
      assign val_w_last[s]  = 1'b0;
      assign val_w_error[s] = 1'b0;
      assign val_w_hops[s]  = '0;
    end else begin : g_value_north_tie
      assign val_n_valid[s] = 1'b0;
      assign val_n_data[s]  = '0;
      assign val_n_last[s]  = 1'b0;
      assign val_n_error[s] = 1'b0;
      assign val_n_hops[s]  = '0;
    end

    if (s == COLUMNS) begin : g_value_west
      assign val_w_valid[s] = port_val_valid[1];
      assign val_w_data[s]  = port_val_data[1];
      assign val_w_last[s]  = port_val_last[1];
      assign val_w_error[s] = port_val_error[1];
      assign val_w_hops[s]  = port_val_hops[1];
      assign port_val_ready[1] = val_w_ready[s];
    end

    // egress and punt lanes run east to west, nothing enters at the east end
    if (COLUMN == COLUMNS - 1) begin : g_east_end
      assign val_e_ready[s] = 1'b1;

      assign eg_e_valid[s]  = 1'b0;
      assign eg_e_data[s]   = '0;
      assign eg_e_bytes[s]  = '0;
      assign eg_e_last[s]   = 1'b0;
      assign eg_e_error[s]  = 1'b0;
      assign eg_e_conn[s]   = '0;
      assign eg_e_seq[s]    = '0;
      assign eg_e_hops[s]   = '0;

      assign pu_e_valid[s]  = 1'b0;
      assign pu_e_data[s]   = '0;
      assign pu_e_bytes[s]  = '0;
      assign pu_e_last[s]   = 1'b0;
      assign pu_e_conn[s]   = '0;
      assign pu_e_seq[s]    = '0;
      assign pu_e_hops[s]   = '0;
    end else begin : g_east_link
      assign eg_e_valid[s]  = eg_w_valid[s+1];
      assign eg_e_data[s]   = eg_w_data[s+1];
      assign eg_e_bytes[s]  = eg_w_bytes[s+1];
      assign eg_e_last[s]   = eg_w_last[s+1];
      assign eg_e_error[s]  = eg_w_error[s+1];
      assign eg_e_conn[s]   = eg_w_conn[s+1];
      assign eg_e_seq[s]    = eg_w_seq[s+1];
      assign eg_e_hops[s]   = eg_w_hops[s+1];

      assign pu_e_valid[s]  = pu_w_valid[s+1];
      assign pu_e_data[s]   = pu_w_data[s+1];
      assign pu_e_bytes[s]  = pu_w_bytes[s+1];
      assign pu_e_last[s]   = pu_w_last[s+1];
      assign pu_e_conn[s]   = pu_w_conn[s+1];
      assign pu_e_seq[s]    = pu_w_seq[s+1];
      assign pu_e_hops[s]   = pu_w_hops[s+1];
    end

    kvp_slice #(
      .PENDING_ENTRIES (28)
    ) u_slice (
      .clk                (clk),
      .rst_n              (slice_rst_n[s]),
      .scan_en            (scan_en),
      .test_mode          (test_mode),
      .scan_in            (scan_in[s*SLICE_CHAINS +: SLICE_CHAINS]),
      .scan_out           (scan_out[s*SLICE_CHAINS +: SLICE_CHAINS]),

      .ing_w_valid        (ing_w_valid[s]),
      .ing_w_data         (ing_w_data[s]),
      .ing_w_bytes        (ing_w_bytes[s]),
      .ing_w_last         (ing_w_last[s]),
      .ing_w_open         (ing_w_open[s]),
      .ing_w_conn         (ing_w_conn[s]),
      .ing_w_hops         (ing_w_hops[s]),
      .ing_e_valid        (ing_e_valid[s]),
      .ing_e_data         (ing_e_data[s]),
      .ing_e_bytes        (ing_e_bytes[s]),
      .ing_e_last         (ing_e_last[s]),
      .ing_e_open         (ing_e_open[s]),
      .ing_e_conn         (ing_e_conn[s]),
      .ing_e_hops         (ing_e_hops[s]),
      .ingress_credit     (slice_credit[s]),

      .val_w_valid        (val_w_valid[s]),
      .val_w_ready        (val_w_ready[s]),
      .val_w_data         (val_w_data[s]),
      .val_w_last         (val_w_last[s]),
      .val_w_error        (val_w_error[s]),
      .val_w_hops         (val_w_hops[s]),
      .val_n_valid        (val_n_valid[s]),
      .val_n_ready        (val_n_ready[s]),
      .val_n_data         (val_n_data[s]),
      .val_n_last         (val_n_last[s]),
      .val_n_error        (val_n_error[s]),
      .val_n_hops         (val_n_hops[s]),
      .val_e_valid        (val_e_valid[s]),
      .val_e_ready        (val_e_ready[s]),
      .val_e_data         (val_e_data[s]),
      .val_e_last         (val_e_last[s]),
      .val_e_error        (val_e_error[s]),
      .val_e_hops         (val_e_hops[s]),

      .eg_e_valid         (eg_e_valid[s]),
      .eg_e_ready         (eg_e_ready[s]),
      .eg_e_data          (eg_e_data[s]),
      .eg_e_bytes         (eg_e_bytes[s]),
      .eg_e_last          (eg_e_last[s]),
      .eg_e_error         (eg_e_error[s]),
      .eg_e_conn          (eg_e_conn[s]),
      .eg_e_seq           (eg_e_seq[s]),
      .eg_e_hops          (eg_e_hops[s]),
      .eg_w_valid         (eg_w_valid[s]),
      .eg_w_ready         (eg_w_ready[s]),
      .eg_w_data          (eg_w_data[s]),
      .eg_w_bytes         (eg_w_bytes[s]),
      .eg_w_last          (eg_w_last[s]),
      .eg_w_error         (eg_w_error[s]),
      .eg_w_conn          (eg_w_conn[s]),
      .eg_w_seq           (eg_w_seq[s]),
      .eg_w_hops          (eg_w_hops[s]),

      .pu_e_valid         (pu_e_valid[s]),
      .pu_e_ready         (pu_e_ready[s]),
      .pu_e_data          (pu_e_data[s]),
      .pu_e_bytes         (pu_e_bytes[s]),
      .pu_e_last          (pu_e_last[s]),
      .pu_e_conn          (pu_e_conn[s]),
      .pu_e_seq           (pu_e_seq[s]),
      .pu_e_hops          (pu_e_hops[s]),
      .pu_w_valid         (pu_w_valid[s]),
      .pu_w_ready         (pu_w_ready[s]),
      .pu_w_data          (pu_w_data[s]),
      .pu_w_bytes         (pu_w_bytes[s]),
      .pu_w_last          (pu_w_last[s]),
      .pu_w_conn          (pu_w_conn[s]),
      .pu_w_seq           (pu_w_seq[s]),
      .pu_w_hops          (pu_w_hops[s]),

      .lookup_req_valid   (slice_req_valid[s]),
      .lookup_req_ready   (slice_req_ready[s]),
      .lookup_req_key     (slice_req_key[s]),
      .lookup_req_bytes   (slice_req_bytes[s]),
      .lookup_req_last    (slice_req_last[s]),
      .lookup_rsp_valid   (slice_rsp_valid[s]),
      .lookup_rsp_hit     (slice_rsp_hit[s]),
      .lookup_rsp_flags   (slice_rsp_flags[s]),
      .lookup_rsp_length  (slice_rsp_length[s]),

      .fence_clear_valid  (fence_clear_valid[s]),
      .fence_clear_conn   (fence_clear_conn),
      .fence_clear_seq    (fence_clear_seq),
      .fence_clear_done   (fence_clear_done[s]),
      .fence_clear_lifted (fence_clear_lifted[s])
    );

    // lookup registers in the north channel
    kvp_lookup_regs u_lookup (
      .clk              (clk),
      .rst_n            (lookup_rst_n[s]),
      .slice_req_valid  (slice_req_valid[s]),
      .slice_req_ready  (slice_req_ready[s]),
      .slice_req_key    (slice_req_key[s]),
      .slice_req_bytes  (slice_req_bytes[s]),
      .slice_req_last   (slice_req_last[s]),
      .req_valid        (lookup_req_valid[s]),
      .req_ready        (lookup_req_ready[s]),
      .req_key          (lookup_req_key[s*KEY_W +: KEY_W]),
      .req_bytes        (lookup_req_bytes[s*WORD_COUNT_W +: WORD_COUNT_W]),
      .req_last         (lookup_req_last[s]),
      .rsp_valid        (lookup_rsp_valid[s]),
      .rsp_hit          (lookup_rsp_hit[s]),
      .rsp_flags        (lookup_rsp_flags[s*FLAGS_W +: FLAGS_W]),
      .rsp_length       (lookup_rsp_length[s*LENGTH_W +: LENGTH_W]),
      .slice_rsp_valid  (slice_rsp_valid[s]),
      .slice_rsp_hit    (slice_rsp_hit[s]),
      .slice_rsp_flags  (slice_rsp_flags[s]),
      .slice_rsp_length (slice_rsp_length[s])
    );
  end

  // top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // ==========================================================================
  // Ingress ports
  // ==========================================================================

  kvp_ingress_port u_ingress_0 (
    .clk          (clk),
    .rst_n        (ingress_rst_n[0]),
    .tvalid       (ingress0_tvalid),
    .tready       (ingress0_tready),
    .tdata        (ingress0_tdata),
    .tkeep        (ingress0_tkeep),
    .tlast        (ingress0_tlast),
    .tdest_column (ingress0_tdest[HOPS_W-1:0]),
    .tid          (ingress0_tid),
    .tuser        (ingress0_tuser),
    .lane_valid   (port_ing_valid[0]),
    .lane_data    (port_ing_data[0]),
    .lane_bytes   (port_ing_bytes[0]),
    .lane_last    (port_ing_last[0]),
    .lane_open    (port_ing_open[0]),
    .lane_conn    (port_ing_conn[0]),
    .lane_hops    (port_ing_hops[0]),
    .slice_credit (slice_credit[3:0]),
    .credit       (ingress_credit[3:0])
  );

  kvp_ingress_port u_ingress_1 (
    .clk          (clk),
    .rst_n        (ingress_rst_n[1]),
    .tvalid       (ingress1_tvalid),
    .tready       (ingress1_tready),
    .tdata        (ingress1_tdata),
    .tkeep        (ingress1_tkeep),
    .tlast        (ingress1_tlast),
    .tdest_column (ingress1_tdest[HOPS_W-1:0]),
    .tid          (ingress1_tid),
    .tuser        (ingress1_tuser),
    .lane_valid   (port_ing_valid[1]),
    .lane_data    (port_ing_data[1]),
    .lane_bytes   (port_ing_bytes[1]),
    .lane_last    (port_ing_last[1]),
    .lane_open    (port_ing_open[1]),
    .lane_conn    (port_ing_conn[1]),
    .lane_hops    (port_ing_hops[1]),
    .slice_credit (slice_credit[7:4]),
    .credit       (ingress_credit[7:4])
  );

  // ==========================================================================
  // Egress ports
  // ==========================================================================

  kvp_egress_port #(
    .ROW (1'b0)
  ) u_egress_0 (
    .clk        (clk),
    .rst_n      (egress_rst_n[0]),
    .lane_valid (eg_w_valid[0]),
    .lane_ready (port_eg_ready[0]),
    .lane_data  (eg_w_data[0]),
    .lane_bytes (eg_w_bytes[0]),
    .lane_last  (eg_w_last[0]),
    .lane_error (eg_w_error[0]),
    .lane_conn  (eg_w_conn[0]),
    .lane_seq   (eg_w_seq[0]),
    .lane_hops  (eg_w_hops[0]),
    .tvalid     (egress0_tvalid),
    .tready     (egress0_tready),
    .tdata      (egress0_tdata),
    .tkeep      (egress0_tkeep),
    .tlast      (egress0_tlast),
    .tid        (egress0_tid),
    .tuser      (egress0_tuser)
  );

  kvp_egress_port #(
    .ROW (1'b1)
  ) u_egress_1 (
    .clk        (clk),
    .rst_n      (egress_rst_n[1]),
    .lane_valid (eg_w_valid[COLUMNS]),
    .lane_ready (port_eg_ready[1]),
    .lane_data  (eg_w_data[COLUMNS]),
    .lane_bytes (eg_w_bytes[COLUMNS]),
    .lane_last  (eg_w_last[COLUMNS]),
    .lane_error (eg_w_error[COLUMNS]),
    .lane_conn  (eg_w_conn[COLUMNS]),
    .lane_seq   (eg_w_seq[COLUMNS]),
    .lane_hops  (eg_w_hops[COLUMNS]),
    .tvalid     (egress1_tvalid),
    .tready     (egress1_tready),
    .tdata      (egress1_tdata),
    .tkeep      (egress1_tkeep),
    .tlast      (egress1_tlast),
    .tid        (egress1_tid),
    .tuser      (egress1_tuser)
  );

  // ==========================================================================
  // Value ports
  // ==========================================================================

  kvp_value_port u_value_0 (
    .clk        (clk),
    .rst_n      (value_rst_n[0]),
    .rvalid     (value0_rvalid),
    .rready     (value0_rready),
    .rdata      (value0_rdata),
    .rid_column (value0_rid[HOPS_W-1:0]),
    .rlast      (value0_rlast),
    .rresp      (value0_rresp),
    .lane_valid (port_val_valid[0]),
    .lane_ready (port_val_ready[0]),
    .lane_data  (port_val_data[0]),
    .lane_last  (port_val_last[0]),
    .lane_error (port_val_error[0]),
    .lane_hops  (port_val_hops[0])
  );

  kvp_value_port u_value_1 (
    .clk        (clk),
    .rst_n      (value_rst_n[1]),
    .rvalid     (value1_rvalid),
    .rready     (value1_rready),
    .rdata      (value1_rdata),
    .rid_column (value1_rid[HOPS_W-1:0]),
    .rlast      (value1_rlast),
    .rresp      (value1_rresp),
    .lane_valid (port_val_valid[1]),
    .lane_ready (port_val_ready[1]),
    .lane_data  (port_val_data[1]),
    .lane_last  (port_val_last[1]),
    .lane_error (port_val_error[1]),
    .lane_hops  (port_val_hops[1])
  );

  // ==========================================================================
  // Punt port
  // ==========================================================================

  kvp_punt_merge u_punt (
    .clk        (clk),
    .rst_n      (punt_rst_n),
    .lane_valid ({pu_w_valid[COLUMNS], pu_w_valid[0]}),
    .lane_ready ({pu_w_ready[COLUMNS], pu_w_ready[0]}),
    .lane_data  ('{pu_w_data[0], pu_w_data[COLUMNS]}),
    .lane_bytes ('{pu_w_bytes[0], pu_w_bytes[COLUMNS]}),
    .lane_last  ({pu_w_last[COLUMNS], pu_w_last[0]}),
    .lane_conn  ('{pu_w_conn[0], pu_w_conn[COLUMNS]}),
    .lane_seq   ('{pu_w_seq[0], pu_w_seq[COLUMNS]}),
    .lane_hops  ('{pu_w_hops[0], pu_w_hops[COLUMNS]}),
    .tvalid     (punt_tvalid),
    .tready     (punt_tready),
    .tdata      (punt_tdata),
    .tkeep      (punt_tkeep),
    .tlast      (punt_tlast),
    .tid        (punt_tid),
    .tuser      (punt_tuser)
  );

  // ==========================================================================
  // APB registers and fence clears
  // ==========================================================================

  kvp_apb_regs u_apb (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .core_rst_pclk_n    (core_rst_pclk_n),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .clk                (clk),
    .rst_n              (fence_rst_n),
    .fence_clear_valid  (fence_clear_valid),
    .fence_clear_conn   (fence_clear_conn),
    .fence_clear_seq    (fence_clear_seq),
    .fence_clear_done   (fence_clear_done),
    .fence_clear_lifted (fence_clear_lifted)
  );

endmodule
