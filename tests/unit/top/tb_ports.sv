// ----------------------------------------------------------------------------
// tb_ports.sv  Port units of the top level under random traffic
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_ports;

  localparam int CLK_HALF = 472;
  localparam int BEATS    = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;
  bit   stress = 1'b1;

  always #(CLK_HALF) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    $error("cycle %0d: %s", cycle, what);
    errors++;
  endtask

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [63:0] keep_of(input int bytes);
    return bytes >= 64 ? '1 : (64'd1 << bytes) - 64'd1;
  endfunction

  // ==========================================================================
  // Ingress port
  // ==========================================================================

  typedef struct packed {
    logic [511:0] data;
    logic [6:0]   bytes;
    logic         last;
    logic         open;
    logic [5:0]   conn;
    logic [1:0]   hops;
  } ingress_beat_t;

  logic          in_tvalid;
  logic          in_tready;
  logic [511:0]  in_tdata;
  logic [63:0]   in_tkeep;
  logic          in_tlast;
  logic [1:0]    in_tdest;
  logic [5:0]    in_tid;
  logic          in_tuser;
  logic          ing_valid;
  logic [511:0]  ing_data;
  logic [6:0]    ing_bytes;
  logic          ing_last;
  logic          ing_open;
  logic [5:0]    ing_conn;
  logic [1:0]    ing_hops;
  logic [3:0]    slice_credit;
  logic [3:0]    credit;
  logic [3:0]    credit_expected;
  ingress_beat_t ingress_queue [$];
  int            ingress_seen = 0;

  kvp_ingress_port u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .tvalid       (in_tvalid),
    .tready       (in_tready),
    .tdata        (in_tdata),
    .tkeep        (in_tkeep),
    .tlast        (in_tlast),
    .tdest_column (in_tdest),
    .tid          (in_tid),
    .tuser        (in_tuser),
    .lane_valid   (ing_valid),
    .lane_data    (ing_data),
    .lane_bytes   (ing_bytes),
    .lane_last    (ing_last),
    .lane_open    (ing_open),
    .lane_conn    (ing_conn),
    .lane_hops    (ing_hops),
    .slice_credit (slice_credit),
    .credit       (credit)
  );

  // drive a new random beat every cycle, valid half the time
  always @(posedge clk) begin
    int bytes;
    bytes = 1 + ($urandom % 64);
    if (ingress_seen < 8) begin
      bytes = 64 - ingress_seen;
    end
    if (in_tvalid && in_tready) begin
      ingress_queue.push_back({in_tdata, 7'(bytes_of(in_tkeep)), in_tlast, in_tuser, in_tid, in_tdest});
    end
    in_tvalid    <= ($urandom % 2) == 0;
    in_tdata     <= random_data();
    in_tkeep     <= keep_of(bytes);
    in_tlast     <= $urandom % 2;
    in_tdest     <= 2'($urandom);
    in_tid       <= 6'($urandom);
    in_tuser     <= $urandom % 2;
    slice_credit <= 4'($urandom);
  end

  function automatic int bytes_of(input logic [63:0] keep);
    int count = 0;
    for (int i = 0; i < 64; i++) begin
      count += int'(keep[i]);
    end
    return count;
  endfunction

  always @(posedge clk) begin
    credit_expected <= rst_n ? slice_credit : '0;
    if (ing_valid) begin
      if (ingress_queue.size() == 0) begin
        fail("ingress lane beat without a port beat");
      end else if (ingress_queue[0] != {ing_data, ing_bytes, ing_last, ing_open, ing_conn, ing_hops}) begin
        fail($sformatf("ingress lane beat differs: bytes %0d expected %0d", ing_bytes, ingress_queue[0].bytes));
        void'(ingress_queue.pop_front());
      end else begin
        void'(ingress_queue.pop_front());
        ingress_seen++;
      end
    end
    if (rst_n && credit !== credit_expected) begin
      fail("ingress credit is not the slice credit of the cycle before");
    end
  end

  // ==========================================================================
  // Egress port
  // ==========================================================================

  logic          eg_valid;
  logic          eg_ready;
  logic [511:0]  eg_data;
  logic [6:0]    eg_bytes;
  logic          eg_last;
  logic          eg_error;
  logic [5:0]    eg_conn;
  logic [15:0]   eg_seq;
  logic [1:0]    eg_hops;
  logic          eg_tvalid;
  logic          eg_tready;
  logic [511:0]  eg_tdata;
  logic [63:0]   eg_tkeep;
  logic          eg_tlast;
  logic [8:0]    eg_tid;
  logic [16:0]   eg_tuser;
  logic [663:0]  egress_queue [$];
  logic [663:0]  egress_held;
  logic          egress_stalled = 1'b0;
  int            egress_seen = 0;

  kvp_egress_port #(
    .ROW (1'b1)
  ) u_egress (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_valid (eg_valid),
    .lane_ready (eg_ready),
    .lane_data  (eg_data),
    .lane_bytes (eg_bytes),
    .lane_last  (eg_last),
    .lane_error (eg_error),
    .lane_conn  (eg_conn),
    .lane_seq   (eg_seq),
    .lane_hops  (eg_hops),
    .tvalid     (eg_tvalid),
    .tready     (eg_tready),
    .tdata      (eg_tdata),
    .tkeep      (eg_tkeep),
    .tlast      (eg_tlast),
    .tid        (eg_tid),
    .tuser      (eg_tuser)
  );

  // lane side holds a beat until it is taken
  always @(posedge clk) begin
    if (!eg_valid || eg_ready) begin
      if (eg_valid) begin
        egress_queue.push_back({eg_data, keep_of(int'(eg_bytes)), eg_last, 1'b1, eg_hops, eg_conn, eg_error, eg_seq});
      end
      eg_valid <= stress ? ($urandom % 4) != 0 : 1'b1;
      eg_data  <= random_data();
      eg_bytes <= 7'(1 + ($urandom % 64));
      eg_last  <= $urandom % 2;
      eg_error <= $urandom % 2;
      eg_conn  <= 6'($urandom);
      eg_seq   <= 16'($urandom);
      eg_hops  <= 2'($urandom);
    end
    eg_tready <= stress ? ($urandom % 3) != 0 : 1'b1;
  end

  always @(posedge clk) begin
    if (egress_stalled && (!eg_tvalid || {eg_tdata, eg_tkeep, eg_tlast, eg_tid, eg_tuser} != egress_held)) begin
      fail("egress beat changed while stalled");
    end
    egress_stalled <= eg_tvalid && !eg_tready;
    egress_held    <= {eg_tdata, eg_tkeep, eg_tlast, eg_tid, eg_tuser};
    if (eg_tvalid && eg_tready) begin
      if (egress_queue.size() == 0) begin
        fail("egress port beat without a lane beat");
      end else begin
        if (egress_queue[0] != {eg_tdata, eg_tkeep, eg_tlast, eg_tid, eg_tuser}) begin
          fail($sformatf("egress port beat differs: tid %h tuser %h tkeep %h", eg_tid, eg_tuser, eg_tkeep));
        end
        void'(egress_queue.pop_front());
        egress_seen++;
      end
    end
  end

  // ==========================================================================
  // Value port
  // ==========================================================================

  logic          rvalid;
  logic          rready;
  logic [511:0]  rdata;
  logic [1:0]    rid;
  logic          rlast;
  logic [1:0]    rresp;
  logic          val_valid;
  logic          val_ready;
  logic [511:0]  val_data;
  logic          val_last;
  logic          val_error;
  logic [1:0]    val_hops;
  logic [515:0]  value_queue [$];
  int            value_seen = 0;

  kvp_value_port u_value (
    .clk        (clk),
    .rst_n      (rst_n),
    .rvalid     (rvalid),
    .rready     (rready),
    .rdata      (rdata),
    .rid_column (rid),
    .rlast      (rlast),
    .rresp      (rresp),
    .lane_valid (val_valid),
    .lane_ready (val_ready),
    .lane_data  (val_data),
    .lane_last  (val_last),
    .lane_error (val_error),
    .lane_hops  (val_hops)
  );

  always @(posedge clk) begin
    if (!rvalid || rready) begin
      if (rvalid) begin
        value_queue.push_back({rdata, rlast, rresp != 2'b00, rid});
      end
      rvalid <= stress ? ($urandom % 4) != 0 : 1'b1;
      rdata  <= random_data();
      rid    <= 2'($urandom);
      rlast  <= $urandom % 2;
      rresp  <= ($urandom % 4 == 0) ? 2'($urandom) : 2'b00;
    end
    val_ready <= stress ? ($urandom % 3) != 0 : 1'b1;
  end

  always @(posedge clk) begin
    if (val_valid && val_ready) begin
      if (value_queue.size() == 0) begin
        fail("value lane beat without a read beat");
      end else begin
        if (value_queue[0] != {val_data, val_last, val_error, val_hops}) begin
          fail("value lane beat differs");
        end
        void'(value_queue.pop_front());
        value_seen++;
      end
    end
  end

  // ==========================================================================
  // Punt merge
  // ==========================================================================

  logic [1:0]    pu_valid;
  logic [1:0]    pu_ready;
  logic [255:0]  pu_data  [2];
  logic [5:0]    pu_bytes [2];
  logic [1:0]    pu_last;
  logic [5:0]    pu_conn  [2];
  logic [15:0]   pu_seq   [2];
  logic [1:0]    pu_hops  [2];
  logic          pt_tvalid;
  logic          pt_tready;
  logic [511:0]  pt_tdata;
  logic [63:0]   pt_tkeep;
  logic          pt_tlast;
  logic [8:0]    pt_tid;
  logic [15:0]   pt_tuser;
  logic [313:0]  punt_queue [2][$];
  int            punt_seen [2] = '{0, 0};
  bit            punt_both_busy = 1'b0;
  int            punt_run = 0;
  logic          punt_last_row;

  kvp_punt_merge u_punt (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_valid (pu_valid),
    .lane_ready (pu_ready),
    .lane_data  (pu_data),
    .lane_bytes (pu_bytes),
    .lane_last  (pu_last),
    .lane_conn  (pu_conn),
    .lane_seq   (pu_seq),
    .lane_hops  (pu_hops),
    .tvalid     (pt_tvalid),
    .tready     (pt_tready),
    .tdata      (pt_tdata),
    .tkeep      (pt_tkeep),
    .tlast      (pt_tlast),
    .tid        (pt_tid),
    .tuser      (pt_tuser)
  );

  always @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      if (!pu_valid[row] || pu_ready[row]) begin
        if (pu_valid[row]) begin
          punt_queue[row].push_back({pu_data[row], 32'(keep_of(int'(pu_bytes[row]))), pu_last[row],
                                     1'(row), pu_hops[row], pu_conn[row], pu_seq[row]});
        end
        pu_valid[row] <= (stress && !punt_both_busy) ? ($urandom % 3) == 0 : 1'b1;
        pu_data[row]  <= 256'(random_data());
        pu_bytes[row] <= 6'(1 + ($urandom % 32));
        pu_last[row]  <= $urandom % 2;
        pu_conn[row]  <= 6'($urandom);
        pu_seq[row]   <= 16'($urandom);
        pu_hops[row]  <= 2'($urandom);
      end
    end
    pt_tready <= (stress && !punt_both_busy) ? ($urandom % 2) == 0 : 1'b1;
  end

  always @(posedge clk) begin
    if (pt_tvalid && pt_tready) begin
      int row;
      row = int'(pt_tid[8]);
      if (pt_tdata[511:256] != '0 || pt_tkeep[63:32] != '0) begin
        fail("punt beat uses the upper half");
      end
      if (punt_queue[row].size() == 0) begin
        fail("punt port beat without a lane beat");
      end else begin
        if (punt_queue[row][0] != {pt_tdata[255:0], pt_tkeep[31:0], pt_tlast, pt_tid, pt_tuser}) begin
          fail($sformatf("punt port beat of row %0d differs", row));
        end
        void'(punt_queue[row].pop_front());
        punt_seen[row]++;
      end
      // with both rows always offering, the rows alternate beat by beat
      if (punt_both_busy && punt_run > 8 && pt_tid[8] == punt_last_row) begin
        fail("punt merge gave one row two beats in a row");
      end
      punt_last_row <= pt_tid[8];
      punt_run      <= punt_run + 1;
    end
  end

  // ==========================================================================
  // Lookup registers
  // ==========================================================================

  logic          lk_valid;
  logic          lk_ready;
  logic [127:0]  lk_key;
  logic [4:0]    lk_bytes;
  logic          lk_last;
  logic          lq_valid;
  logic          lq_ready;
  logic [127:0]  lq_key;
  logic [4:0]    lq_bytes;
  logic          lq_last;
  logic          rsp_valid;
  logic          rsp_hit;
  logic [31:0]   rsp_flags;
  logic [19:0]   rsp_length;
  logic          srsp_valid;
  logic          srsp_hit;
  logic [31:0]   srsp_flags;
  logic [19:0]   srsp_length;
  logic [53:0]   rsp_expected;
  logic [133:0]  lookup_queue [$];
  int            lookup_seen = 0;

  kvp_lookup_regs u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_req_valid  (lk_valid),
    .slice_req_ready  (lk_ready),
    .slice_req_key    (lk_key),
    .slice_req_bytes  (lk_bytes),
    .slice_req_last   (lk_last),
    .req_valid        (lq_valid),
    .req_ready        (lq_ready),
    .req_key          (lq_key),
    .req_bytes        (lq_bytes),
    .req_last         (lq_last),
    .rsp_valid        (rsp_valid),
    .rsp_hit          (rsp_hit),
    .rsp_flags        (rsp_flags),
    .rsp_length       (rsp_length),
    .slice_rsp_valid  (srsp_valid),
    .slice_rsp_hit    (srsp_hit),
    .slice_rsp_flags  (srsp_flags),
    .slice_rsp_length (srsp_length)
  );

  always @(posedge clk) begin
    if (!lk_valid || lk_ready) begin
      if (lk_valid) begin
        lookup_queue.push_back({lk_key, lk_bytes, lk_last});
      end
      lk_valid <= stress ? ($urandom % 3) != 0 : 1'b1;
      lk_key   <= 128'(random_data());
      lk_bytes <= 5'(1 + ($urandom % 16));
      lk_last  <= $urandom % 2;
    end
    lq_ready     <= stress ? ($urandom % 3) != 0 : 1'b1;
    rsp_valid    <= $urandom % 2;
    rsp_hit      <= $urandom % 2;
    rsp_flags    <= $urandom;
    rsp_length   <= 20'($urandom);
    rsp_expected <= {rst_n & rsp_valid, rsp_hit, rsp_flags, rsp_length};
  end

  always @(posedge clk) begin
    if (lq_valid && lq_ready) begin
      if (lookup_queue.size() == 0) begin
        fail("lookup request without a slice request");
      end else begin
        if (lookup_queue[0] != {lq_key, lq_bytes, lq_last}) begin
          fail("lookup request differs");
        end
        void'(lookup_queue.pop_front());
        lookup_seen++;
      end
    end
    if (rst_n && srsp_valid !== rsp_expected[53]) begin
      fail("lookup response valid is not the port's of the cycle before");
    end
    if (rst_n && srsp_valid && {srsp_hit, srsp_flags, srsp_length} !== rsp_expected[52:0]) begin
      fail("lookup response differs");
    end
  end

  // ==========================================================================
  // Reset behaviour of every port
  // ==========================================================================

  logic rst_q  = 1'b0;
  logic rst_qq = 1'b0;

  always @(posedge clk) begin
    rst_q  <= rst_n;
    rst_qq <= rst_q;
    // registers cleared by the edge after rst_n falls stay quiet until it rises
    if (!rst_q) begin
      if (in_tready || rready || pu_ready != '0 || eg_ready || lk_ready) begin
        fail("a ready is high while in reset");
      end
      if (ing_valid || eg_tvalid || val_valid || pt_tvalid || lq_valid || srsp_valid || credit != '0) begin
        fail("a valid or credit is high while in reset");
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_until(input int beats);
    for (int i = 0; i < 200 * beats; i++) begin
      @(posedge clk);
      if (ingress_seen >= beats && egress_seen >= beats && value_seen >= beats &&
          punt_seen[0] >= beats / 2 && punt_seen[1] >= beats / 2 && lookup_seen >= beats) begin
        return;
      end
    end
    fail($sformatf("traffic stalled: ingress %0d egress %0d value %0d punt %0d/%0d lookup %0d",
                   ingress_seen, egress_seen, value_seen, punt_seen[0], punt_seen[1], lookup_seen));
  endtask

  task automatic drop_queues();
    ingress_queue.delete();
    egress_queue.delete();
    value_queue.delete();
    punt_queue[0].delete();
    punt_queue[1].delete();
    lookup_queue.delete();
  endtask

  int seen_before;
  int cycles;

  initial begin
    in_tvalid = 1'b0;
    eg_valid  = 1'b0;
    rvalid    = 1'b0;
    pu_valid  = '0;
    lk_valid  = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // random traffic with back-pressure on every side
    run_until(BEATS);

    // reset in mid-traffic; beats in flight are lost, so the queues restart
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    drop_queues();
    #1;
    rst_n = 1'b1;
    ingress_seen = 0;
    egress_seen  = 0;
    value_seen   = 0;
    punt_seen    = '{0, 0};
    lookup_seen  = 0;
    run_until(BEATS);

    // full rate with no back-pressure: one beat per cycle, rows alternate
    stress = 1'b0;
    punt_both_busy = 1'b1;
    repeat (10) @(posedge clk);
    seen_before = egress_seen + value_seen + punt_seen[0] + punt_seen[1] + lookup_seen;
    punt_run = 0;
    cycles = 200;
    repeat (cycles) @(posedge clk);
    if (egress_seen + value_seen + punt_seen[0] + punt_seen[1] + lookup_seen - seen_before < 4 * cycles - 8) begin
      fail($sformatf("full rate not reached: %0d beats in %0d cycles on four ports",
                     egress_seen + value_seen + punt_seen[0] + punt_seen[1] + lookup_seen - seen_before, cycles));
    end

    if (errors == 0) begin
      $display("tb_ports: %0d ingress, %0d egress, %0d value, %0d + %0d punt, %0d lookup beats checked",
               ingress_seen, egress_seen, value_seen, punt_seen[0], punt_seen[1], lookup_seen);
      $display("tb_ports: PASS");
    end else begin
      $display("tb_ports: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
