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
  // Lane wiring per slice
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
  end

  // ==========================================================================
  // Slice instances
  // ==========================================================================

  // Instances are written out so that their names are u_slice_0 to u_slice_7.
  // They take the slice's own PENDING_ENTRIES, so the netlist names no
  // parameter on the hardened block.

  kvp_slice u_slice_0 (
    .clk                (clk),
    .rst_n              (slice_rst_n[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0]),

    .ing_w_valid        (ing_w_valid[0]),
    .ing_w_data         (ing_w_data[0]),
    .ing_w_bytes        (ing_w_bytes[0]),
    .ing_w_last         (ing_w_last[0]),
    .ing_w_open         (ing_w_open[0]),
    .ing_w_conn         (ing_w_conn[0]),
    .ing_w_hops         (ing_w_hops[0]),
    .ing_e_valid        (ing_e_valid[0]),
    .ing_e_data         (ing_e_data[0]),
    .ing_e_bytes        (ing_e_bytes[0]),
    .ing_e_last         (ing_e_last[0]),
    .ing_e_open         (ing_e_open[0]),
    .ing_e_conn         (ing_e_conn[0]),
    .ing_e_hops         (ing_e_hops[0]),
    .ingress_credit     (slice_credit[0]),

    .val_w_valid        (val_w_valid[0]),
    .val_w_ready        (val_w_ready[0]),
    .val_w_data         (val_w_data[0]),
    .val_w_last         (val_w_last[0]),
    .val_w_error        (val_w_error[0]),
    .val_w_hops         (val_w_hops[0]),
    .val_n_valid        (val_n_valid[0]),
    .val_n_ready        (val_n_ready[0]),
    .val_n_data         (val_n_data[0]),
    .val_n_last         (val_n_last[0]),
    .val_n_error        (val_n_error[0]),
    .val_n_hops         (val_n_hops[0]),
    .val_e_valid        (val_e_valid[0]),
    .val_e_ready        (val_e_ready[0]),
    .val_e_data         (val_e_data[0]),
    .val_e_last         (val_e_last[0]),
    .val_e_error        (val_e_error[0]),
    .val_e_hops         (val_e_hops[0]),

    .eg_e_valid         (eg_e_valid[0]),
    .eg_e_ready         (eg_e_ready[0]),
    .eg_e_data          (eg_e_data[0]),
    .eg_e_bytes         (eg_e_bytes[0]),
    .eg_e_last          (eg_e_last[0]),
    .eg_e_error         (eg_e_error[0]),
    .eg_e_conn          (eg_e_conn[0]),
    .eg_e_seq           (eg_e_seq[0]),
    .eg_e_hops          (eg_e_hops[0]),
    .eg_w_valid         (eg_w_valid[0]),
    .eg_w_ready         (eg_w_ready[0]),
    .eg_w_data          (eg_w_data[0]),
    .eg_w_bytes         (eg_w_bytes[0]),
    .eg_w_last          (eg_w_last[0]),
    .eg_w_error         (eg_w_error[0]),
    .eg_w_conn          (eg_w_conn[0]),
    .eg_w_seq           (eg_w_seq[0]),
    .eg_w_hops          (eg_w_hops[0]),

    .pu_e_valid         (pu_e_valid[0]),
    .pu_e_ready         (pu_e_ready[0]),
    .pu_e_data          (pu_e_data[0]),
    .pu_e_bytes         (pu_e_bytes[0]),
    .pu_e_last          (pu_e_last[0]),
    .pu_e_conn          (pu_e_conn[0]),
    .pu_e_seq           (pu_e_seq[0]),
    .pu_e_hops          (pu_e_hops[0]),
    .pu_w_valid         (pu_w_valid[0]),
    .pu_w_ready         (pu_w_ready[0]),
    .pu_w_data          (pu_w_data[0]),
    .pu_w_bytes         (pu_w_bytes[0]),
    .pu_w_last          (pu_w_last[0]),
    .pu_w_conn          (pu_w_conn[0]),
    .pu_w_seq           (pu_w_seq[0]),
    .pu_w_hops          (pu_w_hops[0]),

    .lookup_req_valid   (slice_req_valid[0]),
    .lookup_req_ready   (slice_req_ready[0]),
    .lookup_req_key     (slice_req_key[0]),
    .lookup_req_bytes   (slice_req_bytes[0]),
    .lookup_req_last    (slice_req_last[0]),
    .lookup_rsp_valid   (slice_rsp_valid[0]),
    .lookup_rsp_hit     (slice_rsp_hit[0]),
    .lookup_rsp_flags   (slice_rsp_flags[0]),
    .lookup_rsp_length  (slice_rsp_length[0]),

    .fence_clear_valid  (fence_clear_valid[0]),
    .fence_clear_conn   (fence_clear_conn),
    .fence_clear_seq    (fence_clear_seq),
    .fence_clear_done   (fence_clear_done[0]),
    .fence_clear_lifted (fence_clear_lifted[0])
  );

  kvp_slice u_slice_1 (
    .clk                (clk),
    .rst_n              (slice_rst_n[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8]),

    .ing_w_valid        (ing_w_valid[1]),
    .ing_w_data         (ing_w_data[1]),
    .ing_w_bytes        (ing_w_bytes[1]),
    .ing_w_last         (ing_w_last[1]),
    .ing_w_open         (ing_w_open[1]),
    .ing_w_conn         (ing_w_conn[1]),
    .ing_w_hops         (ing_w_hops[1]),
    .ing_e_valid        (ing_e_valid[1]),
    .ing_e_data         (ing_e_data[1]),
    .ing_e_bytes        (ing_e_bytes[1]),
    .ing_e_last         (ing_e_last[1]),
    .ing_e_open         (ing_e_open[1]),
    .ing_e_conn         (ing_e_conn[1]),
    .ing_e_hops         (ing_e_hops[1]),
    .ingress_credit     (slice_credit[1]),

    .val_w_valid        (val_w_valid[1]),
    .val_w_ready        (val_w_ready[1]),
    .val_w_data         (val_w_data[1]),
    .val_w_last         (val_w_last[1]),
    .val_w_error        (val_w_error[1]),
    .val_w_hops         (val_w_hops[1]),
    .val_n_valid        (val_n_valid[1]),
    .val_n_ready        (val_n_ready[1]),
    .val_n_data         (val_n_data[1]),
    .val_n_last         (val_n_last[1]),
    .val_n_error        (val_n_error[1]),
    .val_n_hops         (val_n_hops[1]),
    .val_e_valid        (val_e_valid[1]),
    .val_e_ready        (val_e_ready[1]),
    .val_e_data         (val_e_data[1]),
    .val_e_last         (val_e_last[1]),
    .val_e_error        (val_e_error[1]),
    .val_e_hops         (val_e_hops[1]),

    .eg_e_valid         (eg_e_valid[1]),
    .eg_e_ready         (eg_e_ready[1]),
    .eg_e_data          (eg_e_data[1]),
    .eg_e_bytes         (eg_e_bytes[1]),
    .eg_e_last          (eg_e_last[1]),
    .eg_e_error         (eg_e_error[1]),
    .eg_e_conn          (eg_e_conn[1]),
    .eg_e_seq           (eg_e_seq[1]),
    .eg_e_hops          (eg_e_hops[1]),
    .eg_w_valid         (eg_w_valid[1]),
    .eg_w_ready         (eg_w_ready[1]),
    .eg_w_data          (eg_w_data[1]),
    .eg_w_bytes         (eg_w_bytes[1]),
    .eg_w_last          (eg_w_last[1]),
    .eg_w_error         (eg_w_error[1]),
    .eg_w_conn          (eg_w_conn[1]),
    .eg_w_seq           (eg_w_seq[1]),
    .eg_w_hops          (eg_w_hops[1]),

    .pu_e_valid         (pu_e_valid[1]),
    .pu_e_ready         (pu_e_ready[1]),
    .pu_e_data          (pu_e_data[1]),
    .pu_e_bytes         (pu_e_bytes[1]),
    .pu_e_last          (pu_e_last[1]),
    .pu_e_conn          (pu_e_conn[1]),
    .pu_e_seq           (pu_e_seq[1]),
    .pu_e_hops          (pu_e_hops[1]),
    .pu_w_valid         (pu_w_valid[1]),
    .pu_w_ready         (pu_w_ready[1]),
    .pu_w_data          (pu_w_data[1]),
    .pu_w_bytes         (pu_w_bytes[1]),
    .pu_w_last          (pu_w_last[1]),
    .pu_w_conn          (pu_w_conn[1]),
    .pu_w_seq           (pu_w_seq[1]),
    .pu_w_hops          (pu_w_hops[1]),

    .lookup_req_valid   (slice_req_valid[1]),
    .lookup_req_ready   (slice_req_ready[1]),
    .lookup_req_key     (slice_req_key[1]),
    .lookup_req_bytes   (slice_req_bytes[1]),
    .lookup_req_last    (slice_req_last[1]),
    .lookup_rsp_valid   (slice_rsp_valid[1]),
    .lookup_rsp_hit     (slice_rsp_hit[1]),
    .lookup_rsp_flags   (slice_rsp_flags[1]),
    .lookup_rsp_length  (slice_rsp_length[1]),

    .fence_clear_valid  (fence_clear_valid[1]),
    .fence_clear_conn   (fence_clear_conn),
    .fence_clear_seq    (fence_clear_seq),
    .fence_clear_done   (fence_clear_done[1]),
    .fence_clear_lifted (fence_clear_lifted[1])
  );

  kvp_slice u_slice_2 (
    .clk                (clk),
    .rst_n              (slice_rst_n[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16]),

    .ing_w_valid        (ing_w_valid[2]),
    .ing_w_data         (ing_w_data[2]),
    .ing_w_bytes        (ing_w_bytes[2]),
    .ing_w_last         (ing_w_last[2]),
    .ing_w_open         (ing_w_open[2]),
    .ing_w_conn         (ing_w_conn[2]),
    .ing_w_hops         (ing_w_hops[2]),
    .ing_e_valid        (ing_e_valid[2]),
    .ing_e_data         (ing_e_data[2]),
    .ing_e_bytes        (ing_e_bytes[2]),
    .ing_e_last         (ing_e_last[2]),
    .ing_e_open         (ing_e_open[2]),
    .ing_e_conn         (ing_e_conn[2]),
    .ing_e_hops         (ing_e_hops[2]),
    .ingress_credit     (slice_credit[2]),

    .val_w_valid        (val_w_valid[2]),
    .val_w_ready        (val_w_ready[2]),
    .val_w_data         (val_w_data[2]),
    .val_w_last         (val_w_last[2]),
    .val_w_error        (val_w_error[2]),
    .val_w_hops         (val_w_hops[2]),
    .val_n_valid        (val_n_valid[2]),
    .val_n_ready        (val_n_ready[2]),
    .val_n_data         (val_n_data[2]),
    .val_n_last         (val_n_last[2]),
    .val_n_error        (val_n_error[2]),
    .val_n_hops         (val_n_hops[2]),
    .val_e_valid        (val_e_valid[2]),
    .val_e_ready        (val_e_ready[2]),
    .val_e_data         (val_e_data[2]),
    .val_e_last         (val_e_last[2]),
    .val_e_error        (val_e_error[2]),
    .val_e_hops         (val_e_hops[2]),

    .eg_e_valid         (eg_e_valid[2]),
    .eg_e_ready         (eg_e_ready[2]),
    .eg_e_data          (eg_e_data[2]),
    .eg_e_bytes         (eg_e_bytes[2]),
    .eg_e_last          (eg_e_last[2]),
    .eg_e_error         (eg_e_error[2]),
    .eg_e_conn          (eg_e_conn[2]),
    .eg_e_seq           (eg_e_seq[2]),
    .eg_e_hops          (eg_e_hops[2]),
    .eg_w_valid         (eg_w_valid[2]),
    .eg_w_ready         (eg_w_ready[2]),
    .eg_w_data          (eg_w_data[2]),
    .eg_w_bytes         (eg_w_bytes[2]),
    .eg_w_last          (eg_w_last[2]),
    .eg_w_error         (eg_w_error[2]),
    .eg_w_conn          (eg_w_conn[2]),
    .eg_w_seq           (eg_w_seq[2]),
    .eg_w_hops          (eg_w_hops[2]),

    .pu_e_valid         (pu_e_valid[2]),
    .pu_e_ready         (pu_e_ready[2]),
    .pu_e_data          (pu_e_data[2]),
    .pu_e_bytes         (pu_e_bytes[2]),
    .pu_e_last          (pu_e_last[2]),
    .pu_e_conn          (pu_e_conn[2]),
    .pu_e_seq           (pu_e_seq[2]),
    .pu_e_hops          (pu_e_hops[2]),
    .pu_w_valid         (pu_w_valid[2]),
    .pu_w_ready         (pu_w_ready[2]),
    .pu_w_data          (pu_w_data[2]),
    .pu_w_bytes         (pu_w_bytes[2]),
    .pu_w_last          (pu_w_last[2]),
    .pu_w_conn          (pu_w_conn[2]),
    .pu_w_seq           (pu_w_seq[2]),
    .pu_w_hops          (pu_w_hops[2]),

    .lookup_req_valid   (slice_req_valid[2]),
    .lookup_req_ready   (slice_req_ready[2]),
    .lookup_req_key     (slice_req_key[2]),
    .lookup_req_bytes   (slice_req_bytes[2]),
    .lookup_req_last    (slice_req_last[2]),
    .lookup_rsp_valid   (slice_rsp_valid[2]),
    .lookup_rsp_hit     (slice_rsp_hit[2]),
    .lookup_rsp_flags   (slice_rsp_flags[2]),
    .lookup_rsp_length  (slice_rsp_length[2]),

    .fence_clear_valid  (fence_clear_valid[2]),
    .fence_clear_conn   (fence_clear_conn),
    .fence_clear_seq    (fence_clear_seq),
    .fence_clear_done   (fence_clear_done[2]),
    .fence_clear_lifted (fence_clear_lifted[2])
  );

  kvp_slice u_slice_3 (
    .clk                (clk),
    .rst_n              (slice_rst_n[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24]),

    .ing_w_valid        (ing_w_valid[3]),
    .ing_w_data         (ing_w_data[3]),
    .ing_w_bytes        (ing_w_bytes[3]),
    .ing_w_last         (ing_w_last[3]),
    .ing_w_open         (ing_w_open[3]),
    .ing_w_conn         (ing_w_conn[3]),
    .ing_w_hops         (ing_w_hops[3]),
    .ing_e_valid        (ing_e_valid[3]),
    .ing_e_data         (ing_e_data[3]),
    .ing_e_bytes        (ing_e_bytes[3]),
    .ing_e_last         (ing_e_last[3]),
    .ing_e_open         (ing_e_open[3]),
    .ing_e_conn         (ing_e_conn[3]),
    .ing_e_hops         (ing_e_hops[3]),
    .ingress_credit     (slice_credit[3]),

    .val_w_valid        (val_w_valid[3]),
    .val_w_ready        (val_w_ready[3]),
    .val_w_data         (val_w_data[3]),
    .val_w_last         (val_w_last[3]),
    .val_w_error        (val_w_error[3]),
    .val_w_hops         (val_w_hops[3]),
    .val_n_valid        (val_n_valid[3]),
    .val_n_ready        (val_n_ready[3]),
    .val_n_data         (val_n_data[3]),
    .val_n_last         (val_n_last[3]),
    .val_n_error        (val_n_error[3]),
    .val_n_hops         (val_n_hops[3]),
    .val_e_valid        (val_e_valid[3]),
    .val_e_ready        (val_e_ready[3]),
    .val_e_data         (val_e_data[3]),
    .val_e_last         (val_e_last[3]),
    .val_e_error        (val_e_error[3]),
    .val_e_hops         (val_e_hops[3]),

    .eg_e_valid         (eg_e_valid[3]),
    .eg_e_ready         (eg_e_ready[3]),
    .eg_e_data          (eg_e_data[3]),
    .eg_e_bytes         (eg_e_bytes[3]),
    .eg_e_last          (eg_e_last[3]),
    .eg_e_error         (eg_e_error[3]),
    .eg_e_conn          (eg_e_conn[3]),
    .eg_e_seq           (eg_e_seq[3]),
    .eg_e_hops          (eg_e_hops[3]),
    .eg_w_valid         (eg_w_valid[3]),
    .eg_w_ready         (eg_w_ready[3]),
    .eg_w_data          (eg_w_data[3]),
    .eg_w_bytes         (eg_w_bytes[3]),
    .eg_w_last          (eg_w_last[3]),
    .eg_w_error         (eg_w_error[3]),
    .eg_w_conn          (eg_w_conn[3]),
    .eg_w_seq           (eg_w_seq[3]),
    .eg_w_hops          (eg_w_hops[3]),

    .pu_e_valid         (pu_e_valid[3]),
    .pu_e_ready         (pu_e_ready[3]),
    .pu_e_data          (pu_e_data[3]),
    .pu_e_bytes         (pu_e_bytes[3]),
    .pu_e_last          (pu_e_last[3]),
    .pu_e_conn          (pu_e_conn[3]),
    .pu_e_seq           (pu_e_seq[3]),
    .pu_e_hops          (pu_e_hops[3]),
    .pu_w_valid         (pu_w_valid[3]),
    .pu_w_ready         (pu_w_ready[3]),
    .pu_w_data          (pu_w_data[3]),
    .pu_w_bytes         (pu_w_bytes[3]),
    .pu_w_last          (pu_w_last[3]),
    .pu_w_conn          (pu_w_conn[3]),
    .pu_w_seq           (pu_w_seq[3]),
    .pu_w_hops          (pu_w_hops[3]),

    .lookup_req_valid   (slice_req_valid[3]),
    .lookup_req_ready   (slice_req_ready[3]),
    .lookup_req_key     (slice_req_key[3]),
    .lookup_req_bytes   (slice_req_bytes[3]),
    .lookup_req_last    (slice_req_last[3]),
    .lookup_rsp_valid   (slice_rsp_valid[3]),
    .lookup_rsp_hit     (slice_rsp_hit[3]),
    .lookup_rsp_flags   (slice_rsp_flags[3]),
    .lookup_rsp_length  (slice_rsp_length[3]),

    .fence_clear_valid  (fence_clear_valid[3]),
    .fence_clear_conn   (fence_clear_conn),
    .fence_clear_seq    (fence_clear_seq),
    .fence_clear_done   (fence_clear_done[3]),
    .fence_clear_lifted (fence_clear_lifted[3])
  );

  kvp_slice u_slice_4 (
    .clk                (clk),
    .rst_n              (slice_rst_n[4]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[39:32]),
    .scan_out           (scan_out[39:32]),

    .ing_w_valid        (ing_w_valid[4]),
    .ing_w_data         (ing_w_data[4]),
    .ing_w_bytes        (ing_w_bytes[4]),
    .ing_w_last         (ing_w_last[4]),
    .ing_w_open         (ing_w_open[4]),
    .ing_w_conn         (ing_w_conn[4]),
    .ing_w_hops         (ing_w_hops[4]),
    .ing_e_valid        (ing_e_valid[4]),
    .ing_e_data         (ing_e_data[4]),
    .ing_e_bytes        (ing_e_bytes[4]),
    .ing_e_last         (ing_e_last[4]),
    .ing_e_open         (ing_e_open[4]),
    .ing_e_conn         (ing_e_conn[4]),
    .ing_e_hops         (ing_e_hops[4]),
    .ingress_credit     (slice_credit[4]),

    .val_w_valid        (val_w_valid[4]),
    .val_w_ready        (val_w_ready[4]),
    .val_w_data         (val_w_data[4]),
    .val_w_last         (val_w_last[4]),
    .val_w_error        (val_w_error[4]),
    .val_w_hops         (val_w_hops[4]),
    .val_n_valid        (val_n_valid[4]),
    .val_n_ready        (val_n_ready[4]),
    .val_n_data         (val_n_data[4]),
    .val_n_last         (val_n_last[4]),
    .val_n_error        (val_n_error[4]),
    .val_n_hops         (val_n_hops[4]),
    .val_e_valid        (val_e_valid[4]),
    .val_e_ready        (val_e_ready[4]),
    .val_e_data         (val_e_data[4]),
    .val_e_last         (val_e_last[4]),
    .val_e_error        (val_e_error[4]),
    .val_e_hops         (val_e_hops[4]),

    .eg_e_valid         (eg_e_valid[4]),
    .eg_e_ready         (eg_e_ready[4]),
    .eg_e_data          (eg_e_data[4]),
    .eg_e_bytes         (eg_e_bytes[4]),
    .eg_e_last          (eg_e_last[4]),
    .eg_e_error         (eg_e_error[4]),
    .eg_e_conn          (eg_e_conn[4]),
    .eg_e_seq           (eg_e_seq[4]),
    .eg_e_hops          (eg_e_hops[4]),
    .eg_w_valid         (eg_w_valid[4]),
    .eg_w_ready         (eg_w_ready[4]),
    .eg_w_data          (eg_w_data[4]),
    .eg_w_bytes         (eg_w_bytes[4]),
    .eg_w_last          (eg_w_last[4]),
    .eg_w_error         (eg_w_error[4]),
    .eg_w_conn          (eg_w_conn[4]),
    .eg_w_seq           (eg_w_seq[4]),
    .eg_w_hops          (eg_w_hops[4]),

    .pu_e_valid         (pu_e_valid[4]),
    .pu_e_ready         (pu_e_ready[4]),
    .pu_e_data          (pu_e_data[4]),
    .pu_e_bytes         (pu_e_bytes[4]),
    .pu_e_last          (pu_e_last[4]),
    .pu_e_conn          (pu_e_conn[4]),
    .pu_e_seq           (pu_e_seq[4]),
    .pu_e_hops          (pu_e_hops[4]),
    .pu_w_valid         (pu_w_valid[4]),
    .pu_w_ready         (pu_w_ready[4]),
    .pu_w_data          (pu_w_data[4]),
    .pu_w_bytes         (pu_w_bytes[4]),
    .pu_w_last          (pu_w_last[4]),
    .pu_w_conn          (pu_w_conn[4]),
    .pu_w_seq           (pu_w_seq[4]),
    .pu_w_hops          (pu_w_hops[4]),

    .lookup_req_valid   (slice_req_valid[4]),
    .lookup_req_ready   (slice_req_ready[4]),
    .lookup_req_key     (slice_req_key[4]),
    .lookup_req_bytes   (slice_req_bytes[4]),
    .lookup_req_last    (slice_req_last[4]),
    .lookup_rsp_valid   (slice_rsp_valid[4]),
    .lookup_rsp_hit     (slice_rsp_hit[4]),
    .lookup_rsp_flags   (slice_rsp_flags[4]),
    .lookup_rsp_length  (slice_rsp_length[4]),

    .fence_clear_valid  (fence_clear_valid[4]),
    .fence_clear_conn   (fence_clear_conn),
    .fence_clear_seq    (fence_clear_seq),
    .fence_clear_done   (fence_clear_done[4]),
    .fence_clear_lifted (fence_clear_lifted[4])
  );

  kvp_slice u_slice_5 (
    .clk                (clk),
    .rst_n              (slice_rst_n[5]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[47:40]),
    .scan_out           (scan_out[47:40]),

    .ing_w_valid        (ing_w_valid[5]),
    .ing_w_data         (ing_w_data[5]),
    .ing_w_bytes        (ing_w_bytes[5]),
    .ing_w_last         (ing_w_last[5]),
    .ing_w_open         (ing_w_open[5]),
    .ing_w_conn         (ing_w_conn[5]),
    .ing_w_hops         (ing_w_hops[5]),
    .ing_e_valid        (ing_e_valid[5]),
    .ing_e_data         (ing_e_data[5]),
    .ing_e_bytes        (ing_e_bytes[5]),
    .ing_e_last         (ing_e_last[5]),
    .ing_e_open         (ing_e_open[5]),
    .ing_e_conn         (ing_e_conn[5]),
    .ing_e_hops         (ing_e_hops[5]),
    .ingress_credit     (slice_credit[5]),

    .val_w_valid        (val_w_valid[5]),
    .val_w_ready        (val_w_ready[5]),
    .val_w_data         (val_w_data[5]),
    .val_w_last         (val_w_last[5]),
    .val_w_error        (val_w_error[5]),
    .val_w_hops         (val_w_hops[5]),
    .val_n_valid        (val_n_valid[5]),
    .val_n_ready        (val_n_ready[5]),
    .val_n_data         (val_n_data[5]),
    .val_n_last         (val_n_last[5]),
    .val_n_error        (val_n_error[5]),
    .val_n_hops         (val_n_hops[5]),
    .val_e_valid        (val_e_valid[5]),
    .val_e_ready        (val_e_ready[5]),
    .val_e_data         (val_e_data[5]),
    .val_e_last         (val_e_last[5]),
    .val_e_error        (val_e_error[5]),
    .val_e_hops         (val_e_hops[5]),

    .eg_e_valid         (eg_e_valid[5]),
    .eg_e_ready         (eg_e_ready[5]),
    .eg_e_data          (eg_e_data[5]),
    .eg_e_bytes         (eg_e_bytes[5]),
    .eg_e_last          (eg_e_last[5]),
    .eg_e_error         (eg_e_error[5]),
    .eg_e_conn          (eg_e_conn[5]),
    .eg_e_seq           (eg_e_seq[5]),
    .eg_e_hops          (eg_e_hops[5]),
    .eg_w_valid         (eg_w_valid[5]),
    .eg_w_ready         (eg_w_ready[5]),
    .eg_w_data          (eg_w_data[5]),
    .eg_w_bytes         (eg_w_bytes[5]),
    .eg_w_last          (eg_w_last[5]),
    .eg_w_error         (eg_w_error[5]),
    .eg_w_conn          (eg_w_conn[5]),
    .eg_w_seq           (eg_w_seq[5]),
    .eg_w_hops          (eg_w_hops[5]),

    .pu_e_valid         (pu_e_valid[5]),
    .pu_e_ready         (pu_e_ready[5]),
    .pu_e_data          (pu_e_data[5]),
    .pu_e_bytes         (pu_e_bytes[5]),
    .pu_e_last          (pu_e_last[5]),
    .pu_e_conn          (pu_e_conn[5]),
    .pu_e_seq           (pu_e_seq[5]),
    .pu_e_hops          (pu_e_hops[5]),
    .pu_w_valid         (pu_w_valid[5]),
    .pu_w_ready         (pu_w_ready[5]),
    .pu_w_data          (pu_w_data[5]),
    .pu_w_bytes         (pu_w_bytes[5]),
    .pu_w_last          (pu_w_last[5]),
    .pu_w_conn          (pu_w_conn[5]),
    .pu_w_seq           (pu_w_seq[5]),
    .pu_w_hops          (pu_w_hops[5]),

    .lookup_req_valid   (slice_req_valid[5]),
    .lookup_req_ready   (slice_req_ready[5]),
    .lookup_req_key     (slice_req_key[5]),
    .lookup_req_bytes   (slice_req_bytes[5]),
    .lookup_req_last    (slice_req_last[5]),
    .lookup_rsp_valid   (slice_rsp_valid[5]),
    .lookup_rsp_hit     (slice_rsp_hit[5]),
    .lookup_rsp_flags   (slice_rsp_flags[5]),
    .lookup_rsp_length  (slice_rsp_length[5]),

    .fence_clear_valid  (fence_clear_valid[5]),
    .fence_clear_conn   (fence_clear_conn),
    .fence_clear_seq    (fence_clear_seq),
    .fence_clear_done   (fence_clear_done[5]),
    .fence_clear_lifted (fence_clear_lifted[5])
  );

  kvp_slice u_slice_6 (
    .clk                (clk),
    .rst_n              (slice_rst_n[6]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[55:48]),
    .scan_out           (scan_out[55:48]),

    .ing_w_valid        (ing_w_valid[6]),
    .ing_w_data         (ing_w_data[6]),
    .ing_w_bytes        (ing_w_bytes[6]),
    .ing_w_last         (ing_w_last[6]),
    .ing_w_open         (ing_w_open[6]),
    .ing_w_conn         (ing_w_conn[6]),
    .ing_w_hops         (ing_w_hops[6]),
    .ing_e_valid        (ing_e_valid[6]),
    .ing_e_data         (ing_e_data[6]),
    .ing_e_bytes        (ing_e_bytes[6]),
    .ing_e_last         (ing_e_last[6]),
    .ing_e_open         (ing_e_open[6]),
    .ing_e_conn         (ing_e_conn[6]),
    .ing_e_hops         (ing_e_hops[6]),
    .ingress_credit     (slice_credit[6]),

    .val_w_valid        (val_w_valid[6]),
    .val_w_ready        (val_w_ready[6]),
    .val_w_data         (val_w_data[6]),
    .val_w_last         (val_w_last[6]),
    .val_w_error        (val_w_error[6]),
    .val_w_hops         (val_w_hops[6]),
    .val_n_valid        (val_n_valid[6]),
    .val_n_ready        (val_n_ready[6]),
    .val_n_data         (val_n_data[6]),
    .val_n_last         (val_n_last[6]),
    .val_n_error        (val_n_error[6]),
    .val_n_hops         (val_n_hops[6]),
    .val_e_valid        (val_e_valid[6]),
    .val_e_ready        (val_e_ready[6]),
    .val_e_data         (val_e_data[6]),
    .val_e_last         (val_e_last[6]),
    .val_e_error        (val_e_error[6]),
    .val_e_hops         (val_e_hops[6]),

    .eg_e_valid         (eg_e_valid[6]),
    .eg_e_ready         (eg_e_ready[6]),
    .eg_e_data          (eg_e_data[6]),
    .eg_e_bytes         (eg_e_bytes[6]),
    .eg_e_last          (eg_e_last[6]),
    .eg_e_error         (eg_e_error[6]),
    .eg_e_conn          (eg_e_conn[6]),
    .eg_e_seq           (eg_e_seq[6]),
    .eg_e_hops          (eg_e_hops[6]),
    .eg_w_valid         (eg_w_valid[6]),
    .eg_w_ready         (eg_w_ready[6]),
    .eg_w_data          (eg_w_data[6]),
    .eg_w_bytes         (eg_w_bytes[6]),
    .eg_w_last          (eg_w_last[6]),
    .eg_w_error         (eg_w_error[6]),
    .eg_w_conn          (eg_w_conn[6]),
    .eg_w_seq           (eg_w_seq[6]),
    .eg_w_hops          (eg_w_hops[6]),

    .pu_e_valid         (pu_e_valid[6]),
    .pu_e_ready         (pu_e_ready[6]),
    .pu_e_data          (pu_e_data[6]),
    .pu_e_bytes         (pu_e_bytes[6]),
    .pu_e_last          (pu_e_last[6]),
    .pu_e_conn          (pu_e_conn[6]),
    .pu_e_seq           (pu_e_seq[6]),
    .pu_e_hops          (pu_e_hops[6]),
    .pu_w_valid         (pu_w_valid[6]),
    .pu_w_ready         (pu_w_ready[6]),
    .pu_w_data          (pu_w_data[6]),
    .pu_w_bytes         (pu_w_bytes[6]),
    .pu_w_last          (pu_w_last[6]),
    .pu_w_conn          (pu_w_conn[6]),
    .pu_w_seq           (pu_w_seq[6]),
    .pu_w_hops          (pu_w_hops[6]),

    .lookup_req_valid   (slice_req_valid[6]),
    .lookup_req_ready   (slice_req_ready[6]),
    .lookup_req_key     (slice_req_key[6]),
    .lookup_req_bytes   (slice_req_bytes[6]),
    .lookup_req_last    (slice_req_last[6]),
    .lookup_rsp_valid   (slice_rsp_valid[6]),
    .lookup_rsp_hit     (slice_rsp_hit[6]),
    .lookup_rsp_flags   (slice_rsp_flags[6]),
    .lookup_rsp_length  (slice_rsp_length[6]),

    .fence_clear_valid  (fence_clear_valid[6]),
    .fence_clear_conn   (fence_clear_conn),
    .fence_clear_seq    (fence_clear_seq),
    .fence_clear_done   (fence_clear_done[6]),
    .fence_clear_lifted (fence_clear_lifted[6])
  );

  kvp_slice u_slice_7 (
    .clk                (clk),
    .rst_n              (slice_rst_n[7]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[63:56]),
    .scan_out           (scan_out[63:56]),

    .ing_w_valid        (ing_w_valid[7]),
    .ing_w_data         (ing_w_data[7]),
    .ing_w_bytes        (ing_w_bytes[7]),
    .ing_w_last         (ing_w_last[7]),
    .ing_w_open         (ing_w_open[7]),
    .ing_w_conn         (ing_w_conn[7]),
    .ing_w_hops         (ing_w_hops[7]),
    .ing_e_valid        (ing_e_valid[7]),
    .ing_e_data         (ing_e_data[7]),
    .ing_e_bytes        (ing_e_bytes[7]),
    .ing_e_last         (ing_e_last[7]),
    .ing_e_open         (ing_e_open[7]),
    .ing_e_conn         (ing_e_conn[7]),
    .ing_e_hops         (ing_e_hops[7]),
    .ingress_credit     (slice_credit[7]),

    .val_w_valid        (val_w_valid[7]),
    .val_w_ready        (val_w_ready[7]),
    .val_w_data         (val_w_data[7]),
    .val_w_last         (val_w_last[7]),
    .val_w_error        (val_w_error[7]),
    .val_w_hops         (val_w_hops[7]),
    .val_n_valid        (val_n_valid[7]),
    .val_n_ready        (val_n_ready[7]),
    .val_n_data         (val_n_data[7]),
    .val_n_last         (val_n_last[7]),
    .val_n_error        (val_n_error[7]),
    .val_n_hops         (val_n_hops[7]),
    .val_e_valid        (val_e_valid[7]),
    .val_e_ready        (val_e_ready[7]),
    .val_e_data         (val_e_data[7]),
    .val_e_last         (val_e_last[7]),
    .val_e_error        (val_e_error[7]),
    .val_e_hops         (val_e_hops[7]),

    .eg_e_valid         (eg_e_valid[7]),
    .eg_e_ready         (eg_e_ready[7]),
    .eg_e_data          (eg_e_data[7]),
    .eg_e_bytes         (eg_e_bytes[7]),
    .eg_e_last          (eg_e_last[7]),
    .eg_e_error         (eg_e_error[7]),
    .eg_e_conn          (eg_e_conn[7]),
    .eg_e_seq           (eg_e_seq[7]),
    .eg_e_hops          (eg_e_hops[7]),
    .eg_w_valid         (eg_w_valid[7]),
    .eg_w_ready         (eg_w_ready[7]),
    .eg_w_data          (eg_w_data[7]),
    .eg_w_bytes         (eg_w_bytes[7]),
    .eg_w_last          (eg_w_last[7]),
    .eg_w_error         (eg_w_error[7]),
    .eg_w_conn          (eg_w_conn[7]),
    .eg_w_seq           (eg_w_seq[7]),
    .eg_w_hops          (eg_w_hops[7]),

    .pu_e_valid         (pu_e_valid[7]),
    .pu_e_ready         (pu_e_ready[7]),
    .pu_e_data          (pu_e_data[7]),
    .pu_e_bytes         (pu_e_bytes[7]),
    .pu_e_last          (pu_e_last[7]),
    .pu_e_conn          (pu_e_conn[7]),
    .pu_e_seq           (pu_e_seq[7]),
    .pu_e_hops          (pu_e_hops[7]),
    .pu_w_valid         (pu_w_valid[7]),
    .pu_w_ready         (pu_w_ready[7]),
    .pu_w_data          (pu_w_data[7]),
    .pu_w_bytes         (pu_w_bytes[7]),
    .pu_w_last          (pu_w_last[7]),
    .pu_w_conn          (pu_w_conn[7]),
    .pu_w_seq           (pu_w_seq[7]),
    .pu_w_hops          (pu_w_hops[7]),

    .lookup_req_valid   (slice_req_valid[7]),
    .lookup_req_ready   (slice_req_ready[7]),
    .lookup_req_key     (slice_req_key[7]),
    .lookup_req_bytes   (slice_req_bytes[7]),
    .lookup_req_last    (slice_req_last[7]),
    .lookup_rsp_valid   (slice_rsp_valid[7]),
    .lookup_rsp_hit     (slice_rsp_hit[7]),
    .lookup_rsp_flags   (slice_rsp_flags[7]),
    .lookup_rsp_length  (slice_rsp_length[7]),

    .fence_clear_valid  (fence_clear_valid[7]),
    .fence_clear_conn   (fence_clear_conn),
    .fence_clear_seq    (fence_clear_seq),
    .fence_clear_done   (fence_clear_done[7]),
    .fence_clear_lifted (fence_clear_lifted[7])
  );

  // ==========================================================================
  // Lookup registers in the north channel
  // ==========================================================================

  kvp_lookup_regs u_lookup_0 (
    .clk              (clk),
    .rst_n            (lookup_rst_n[0]),
    .slice_req_valid  (slice_req_valid[0]),
    .slice_req_ready  (slice_req_ready[0]),
    .slice_req_key    (slice_req_key[0]),
    .slice_req_bytes  (slice_req_bytes[0]),
    .slice_req_last   (slice_req_last[0]),
    .req_valid        (lookup_req_valid[0]),
    .req_ready        (lookup_req_ready[0]),
    .req_key          (lookup_req_key[127:0]),
    .req_bytes        (lookup_req_bytes[4:0]),
    .req_last         (lookup_req_last[0]),
    .rsp_valid        (lookup_rsp_valid[0]),
    .rsp_hit          (lookup_rsp_hit[0]),
    .rsp_flags        (lookup_rsp_flags[31:0]),
    .rsp_length       (lookup_rsp_length[19:0]),
    .slice_rsp_valid  (slice_rsp_valid[0]),
    .slice_rsp_hit    (slice_rsp_hit[0]),
    .slice_rsp_flags  (slice_rsp_flags[0]),
    .slice_rsp_length (slice_rsp_length[0])
  );

  kvp_lookup_regs u_lookup_1 (
    .clk              (clk),
    .rst_n            (lookup_rst_n[1]),
    .slice_req_valid  (slice_req_valid[1]),
    .slice_req_ready  (slice_req_ready[1]),
    .slice_req_key    (slice_req_key[1]),
    .slice_req_bytes  (slice_req_bytes[1]),
    .slice_req_last   (slice_req_last[1]),
    .req_valid        (lookup_req_valid[1]),
    .req_ready        (lookup_req_ready[1]),
    .req_key          (lookup_req_key[255:128]),
    .req_bytes        (lookup_req_bytes[9:5]),
    .req_last         (lookup_req_last[1]),
    .rsp_valid        (lookup_rsp_valid[1]),
    .rsp_hit          (lookup_rsp_hit[1]),
    .rsp_flags        (lookup_rsp_flags[63:32]),
    .rsp_length       (lookup_rsp_length[39:20]),
    .slice_rsp_valid  (slice_rsp_valid[1]),
    .slice_rsp_hit    (slice_rsp_hit[1]),
    .slice_rsp_flags  (slice_rsp_flags[1]),
    .slice_rsp_length (slice_rsp_length[1])
  );

  kvp_lookup_regs u_lookup_2 (
    .clk              (clk),
    .rst_n            (lookup_rst_n[2]),
    .slice_req_valid  (slice_req_valid[2]),
    .slice_req_ready  (slice_req_ready[2]),
    .slice_req_key    (slice_req_key[2]),
    .slice_req_bytes  (slice_req_bytes[2]),
    .slice_req_last   (slice_req_last[2]),
    .req_valid        (lookup_req_valid[2]),
    .req_ready        (lookup_req_ready[2]),
    .req_key          (lookup_req_key[383:256]),
    .req_bytes        (lookup_req_bytes[14:10]),
    .req_last         (lookup_req_last[2]),
    .rsp_valid        (lookup_rsp_valid[2]),
    .rsp_hit          (lookup_rsp_hit[2]),
    .rsp_flags        (lookup_rsp_flags[95:64]),
    .rsp_length       (lookup_rsp_length[59:40]),
    .slice_rsp_valid  (slice_rsp_valid[2]),
    .slice_rsp_hit    (slice_rsp_hit[2]),
    .slice_rsp_flags  (slice_rsp_flags[2]),
    .slice_rsp_length (slice_rsp_length[2])
  );

  kvp_lookup_regs u_lookup_3 (
    .clk              (clk),
    .rst_n            (lookup_rst_n[3]),
    .slice_req_valid  (slice_req_valid[3]),
    .slice_req_ready  (slice_req_ready[3]),
    .slice_req_key    (slice_req_key[3]),
    .slice_req_bytes  (slice_req_bytes[3]),
    .slice_req_last   (slice_req_last[3]),
    .req_valid        (lookup_req_valid[3]),
    .req_ready        (lookup_req_ready[3]),
    .req_key          (lookup_req_key[511:384]),
    .req_bytes        (lookup_req_bytes[19:15]),
    .req_last         (lookup_req_last[3]),
    .rsp_valid        (lookup_rsp_valid[3]),
    .rsp_hit          (lookup_rsp_hit[3]),
    .rsp_flags        (lookup_rsp_flags[127:96]),
    .rsp_length       (lookup_rsp_length[79:60]),
    .slice_rsp_valid  (slice_rsp_valid[3]),
    .slice_rsp_hit    (slice_rsp_hit[3]),
    .slice_rsp_flags  (slice_rsp_flags[3]),
    .slice_rsp_length (slice_rsp_length[3])
  );

  kvp_lookup_regs u_lookup_4 (
    .clk              (clk),
    .rst_n            (lookup_rst_n[4]),
    .slice_req_valid  (slice_req_valid[4]),
    .slice_req_ready  (slice_req_ready[4]),
    .slice_req_key    (slice_req_key[4]),
    .slice_req_bytes  (slice_req_bytes[4]),
    .slice_req_last   (slice_req_last[4]),
    .req_valid        (lookup_req_valid[4]),
    .req_ready        (lookup_req_ready[4]),
    .req_key          (lookup_req_key[639:512]),
    .req_bytes        (lookup_req_bytes[24:20]),
    .req_last         (lookup_req_last[4]),
    .rsp_valid        (lookup_rsp_valid[4]),
    .rsp_hit          (lookup_rsp_hit[4]),
    .rsp_flags        (lookup_rsp_flags[159:128]),
    .rsp_length       (lookup_rsp_length[99:80]),
    .slice_rsp_valid  (slice_rsp_valid[4]),
    .slice_rsp_hit    (slice_rsp_hit[4]),
    .slice_rsp_flags  (slice_rsp_flags[4]),
    .slice_rsp_length (slice_rsp_length[4])
  );

  kvp_lookup_regs u_lookup_5 (
    .clk              (clk),
    .rst_n            (lookup_rst_n[5]),
    .slice_req_valid  (slice_req_valid[5]),
    .slice_req_ready  (slice_req_ready[5]),
    .slice_req_key    (slice_req_key[5]),
    .slice_req_bytes  (slice_req_bytes[5]),
    .slice_req_last   (slice_req_last[5]),
    .req_valid        (lookup_req_valid[5]),
    .req_ready        (lookup_req_ready[5]),
    .req_key          (lookup_req_key[767:640]),
    .req_bytes        (lookup_req_bytes[29:25]),
    .req_last         (lookup_req_last[5]),
    .rsp_valid        (lookup_rsp_valid[5]),
    .rsp_hit          (lookup_rsp_hit[5]),
    .rsp_flags        (lookup_rsp_flags[191:160]),
    .rsp_length       (lookup_rsp_length[119:100]),
    .slice_rsp_valid  (slice_rsp_valid[5]),
    .slice_rsp_hit    (slice_rsp_hit[5]),
    .slice_rsp_flags  (slice_rsp_flags[5]),
    .slice_rsp_length (slice_rsp_length[5])
  );

  kvp_lookup_regs u_lookup_6 (
    .clk              (clk),
    .rst_n            (lookup_rst_n[6]),
    .slice_req_valid  (slice_req_valid[6]),
    .slice_req_ready  (slice_req_ready[6]),
    .slice_req_key    (slice_req_key[6]),
    .slice_req_bytes  (slice_req_bytes[6]),
    .slice_req_last   (slice_req_last[6]),
    .req_valid        (lookup_req_valid[6]),
    .req_ready        (lookup_req_ready[6]),
    .req_key          (lookup_req_key[895:768]),
    .req_bytes        (lookup_req_bytes[34:30]),
    .req_last         (lookup_req_last[6]),
    .rsp_valid        (lookup_rsp_valid[6]),
    .rsp_hit          (lookup_rsp_hit[6]),
    .rsp_flags        (lookup_rsp_flags[223:192]),
    .rsp_length       (lookup_rsp_length[139:120]),
    .slice_rsp_valid  (slice_rsp_valid[6]),
    .slice_rsp_hit    (slice_rsp_hit[6]),
    .slice_rsp_flags  (slice_rsp_flags[6]),
    .slice_rsp_length (slice_rsp_length[6])
  );

  kvp_lookup_regs u_lookup_7 (
    .clk              (clk),
    .rst_n            (lookup_rst_n[7]),
    .slice_req_valid  (slice_req_valid[7]),
    .slice_req_ready  (slice_req_ready[7]),
    .slice_req_key    (slice_req_key[7]),
    .slice_req_bytes  (slice_req_bytes[7]),
    .slice_req_last   (slice_req_last[7]),
    .req_valid        (lookup_req_valid[7]),
    .req_ready        (lookup_req_ready[7]),
    .req_key          (lookup_req_key[1023:896]),
    .req_bytes        (lookup_req_bytes[39:35]),
    .req_last         (lookup_req_last[7]),
    .rsp_valid        (lookup_rsp_valid[7]),
    .rsp_hit          (lookup_rsp_hit[7]),
    .rsp_flags        (lookup_rsp_flags[255:224]),
    .rsp_length       (lookup_rsp_length[159:140]),
    .slice_rsp_valid  (slice_rsp_valid[7]),
    .slice_rsp_hit    (slice_rsp_hit[7]),
    .slice_rsp_flags  (slice_rsp_flags[7]),
    .slice_rsp_length (slice_rsp_length[7])
  );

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
