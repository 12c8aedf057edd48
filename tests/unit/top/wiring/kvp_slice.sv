// ----------------------------------------------------------------------------
// kvp_slice.sv  Reflecting slice model for the top wiring test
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

  // Behavioural model for the wiring test only: lanes take a beat whose hops
  // is zero and pass others, every beat taken is reflected onto the egress
  // lane, and ingress beats are also reflected onto the punt lane and the
  // lookup request. Queues are unbounded and lane inputs are always ready.

  typedef struct packed {
    logic [511:0] data;
    logic [6:0]   bytes;
    logic         last;
    logic         error;
    logic [5:0]   conn;
    logic [15:0]  seq;
    logic [1:0]   hops;
  } egress_beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   bytes;
    logic         last;
    logic [5:0]   conn;
    logic [15:0]  seq;
    logic [1:0]   hops;
  } punt_beat_t;

  egress_beat_t egress_local [$];
  egress_beat_t egress_east  [$];
  punt_beat_t   punt_local   [$];
  punt_beat_t   punt_east    [$];
  logic [133:0] lookup_local [$];
  logic         egress_turn;
  logic         punt_turn;

  assign scan_out = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ing_e_valid        <= 1'b0;
      ingress_credit     <= 1'b0;
      val_w_ready        <= 1'b0;
      val_n_ready        <= 1'b0;
      val_e_valid        <= 1'b0;
      eg_e_ready         <= 1'b0;
      eg_w_valid         <= 1'b0;
      pu_e_ready         <= 1'b0;
      pu_w_valid         <= 1'b0;
      lookup_req_valid   <= 1'b0;
      fence_clear_done   <= 1'b0;
      fence_clear_lifted <= 1'b0;
      egress_local.delete();
      egress_east.delete();
      punt_local.delete();
      punt_east.delete();
      lookup_local.delete();
      egress_turn <= 1'b0;
      punt_turn   <= 1'b0;
    end else begin
      val_w_ready <= 1'b1;
      val_n_ready <= 1'b1;
      eg_e_ready  <= 1'b1;
      pu_e_ready  <= 1'b1;

      // ingress lane
      ing_e_valid    <= ing_w_valid && ing_w_hops != 2'd0;
      ing_e_data     <= ing_w_data;
      ing_e_bytes    <= ing_w_bytes;
      ing_e_last     <= ing_w_last;
      ing_e_open     <= ing_w_open;
      ing_e_conn     <= ing_w_conn;
      ing_e_hops     <= ing_w_hops - 2'd1;
      ingress_credit <= ing_w_valid && ing_w_hops == 2'd0;
      if (ing_w_valid && ing_w_hops == 2'd0) begin
        egress_local.push_back({ing_w_data, ing_w_bytes, ing_w_last, 1'b0, ing_w_conn, 15'd0, ing_w_open, 2'd0});
        punt_local.push_back({ing_w_data[255:0], ing_w_bytes > 7'd32 ? 6'd32 : 6'(ing_w_bytes), ing_w_last,
                              ing_w_conn, 16'h1234, 2'd0});
        lookup_local.push_back({ing_w_data[127:0], 5'd16, 1'b1});
      end

      // value lane, the north input only reaches slice 0
      val_e_valid <= 1'b0;
      if (val_w_valid && val_w_ready && val_w_hops != 2'd0) begin
        val_e_valid <= 1'b1;
        val_e_data  <= val_w_data;
        val_e_last  <= val_w_last;
        val_e_error <= val_w_error;
        val_e_hops  <= val_w_hops - 2'd1;
      end
      if (val_w_valid && val_w_ready && val_w_hops == 2'd0) begin
        egress_local.push_back({val_w_data, 7'd64, val_w_last, val_w_error, 6'h3F, 16'hFFFF, 2'd0});
      end
      if (val_n_valid && val_n_ready) begin
        if (val_n_hops == 2'd0) begin
          egress_local.push_back({val_n_data, 7'd64, val_n_last, val_n_error, 6'h3F, 16'hFFFF, 2'd0});
        end else begin
          val_e_valid <= 1'b1;
          val_e_data  <= val_n_data;
          val_e_last  <= val_n_last;
          val_e_error <= val_n_error;
          val_e_hops  <= val_n_hops - 2'd1;
        end
      end

      // lookup responses come back as egress beats
      if (lookup_rsp_valid) begin
        egress_local.push_back({459'd0, lookup_rsp_hit, lookup_rsp_flags, lookup_rsp_length, 7'd64, 1'b1, 1'b0,
                                6'h3E, 16'hEEEE, 2'd0});
      end

      // egress lane, through traffic and local beats in turn
      if (eg_e_valid && eg_e_ready) begin
        egress_east.push_back({eg_e_data, eg_e_bytes, eg_e_last, eg_e_error, eg_e_conn, eg_e_seq, eg_e_hops + 2'd1});
      end
      if (!eg_w_valid || eg_w_ready) begin
        eg_w_valid <= 1'b0;
        if (egress_east.size() != 0 && (egress_turn || egress_local.size() == 0)) begin
          {eg_w_data, eg_w_bytes, eg_w_last, eg_w_error, eg_w_conn, eg_w_seq, eg_w_hops} <= egress_east.pop_front();
          eg_w_valid  <= 1'b1;
          egress_turn <= 1'b0;
        end else if (egress_local.size() != 0) begin
          {eg_w_data, eg_w_bytes, eg_w_last, eg_w_error, eg_w_conn, eg_w_seq, eg_w_hops} <= egress_local.pop_front();
          eg_w_valid  <= 1'b1;
          egress_turn <= 1'b1;
        end
      end

      // punt lane
      if (pu_e_valid && pu_e_ready) begin
        punt_east.push_back({pu_e_data, pu_e_bytes, pu_e_last, pu_e_conn, pu_e_seq, pu_e_hops + 2'd1});
      end
      if (!pu_w_valid || pu_w_ready) begin
        pu_w_valid <= 1'b0;
        if (punt_east.size() != 0 && (punt_turn || punt_local.size() == 0)) begin
          {pu_w_data, pu_w_bytes, pu_w_last, pu_w_conn, pu_w_seq, pu_w_hops} <= punt_east.pop_front();
          pu_w_valid <= 1'b1;
          punt_turn  <= 1'b0;
        end else if (punt_local.size() != 0) begin
          {pu_w_data, pu_w_bytes, pu_w_last, pu_w_conn, pu_w_seq, pu_w_hops} <= punt_local.pop_front();
          pu_w_valid <= 1'b1;
          punt_turn  <= 1'b1;
        end
      end

      // lookup requests
      if (!lookup_req_valid || lookup_req_ready) begin
        lookup_req_valid <= 1'b0;
        if (lookup_local.size() != 0) begin
          {lookup_req_key, lookup_req_bytes, lookup_req_last} <= lookup_local.pop_front();
          lookup_req_valid <= 1'b1;
        end
      end

      // fence clears answer at once, lifted when conn and seq agree in bit 0
      fence_clear_done   <= fence_clear_valid;
      fence_clear_lifted <= fence_clear_valid && (fence_clear_conn[0] == fence_clear_seq[0]);
    end
  end

endmodule
