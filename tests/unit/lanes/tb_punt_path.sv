// ----------------------------------------------------------------------------
// tb_punt_path.sv  Unit test of the punt hold and the fence table
// ----------------------------------------------------------------------------
module tb_punt_path;

  localparam int COMMANDS = 1500;

  logic clk;
  logic rst_n;
  int   errors;
  int   cycle;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         punt_valid;
  logic         punt_ready;
  logic [127:0] punt_data;
  logic [4:0]   punt_bytes;
  logic         punt_first;
  logic         punt_last;
  logic [5:0]   punt_conn;
  logic [15:0]  punt_seq;
  logic [15:0]  punt_wait;
  logic [15:0]  keys_done;
  logic         pch_valid;
  logic         pch_ready;
  logic [127:0] pch_data;
  logic [4:0]   pch_bytes;
  logic         pch_last;
  logic [5:0]   pch_conn;
  logic [15:0]  pch_seq;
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
  logic         fence_clear_valid;
  logic [5:0]   fence_clear_conn;
  logic [15:0]  fence_clear_seq;
  logic         fence_clear_done;
  logic         fence_clear_lifted;

  logic scan_en;
  assign scan_en = 1'b0;

  kvp_punt_path u_dut (.*);

  // ==========================================================================
  // Chunk stream
  // ==========================================================================
  typedef struct {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         first;
    logic         last;
    logic [5:0]   conn;
    logic [15:0]  seq;
    logic [15:0]  wait_count;
  } chunk_t;

  chunk_t chunks_pending  [$];
  chunk_t chunks_expected [$];
  bit     taken;
  int     valid_percent;
  int     ready_percent;
  int     keys_percent;
  int     chunks_out;
  logic [15:0] keys_emitted;
  int     latest_release;
  int     max_release_delay;

  always @(posedge clk) taken = punt_valid & punt_ready;

  always @(negedge clk) begin
    pch_ready <= ($urandom_range(99) < ready_percent);
    if (!punt_valid || taken) begin
      if (chunks_pending.size() != 0 && $urandom_range(99) < valid_percent) begin
        chunk_t chunk;
        chunk      = chunks_pending.pop_front();
        punt_valid <= 1'b1;
        punt_data  <= chunk.data;
        punt_bytes <= chunk.bytes;
        punt_first <= chunk.first;
        punt_last  <= chunk.last;
        punt_conn  <= chunk.conn;
        punt_seq   <= chunk.seq;
        punt_wait  <= chunk.wait_count;
      end else begin
        punt_valid <= 1'b0;
      end
    end
  end

  // keys_done creeps up towards the keys emitted so far
  always @(negedge clk) begin
    if (keys_done != keys_emitted && $urandom_range(99) < keys_percent) keys_done <= keys_done + 16'd1;
  end

  // no control output is unknown once reset has been applied
  always @(posedge clk) begin
    if (rst_n && $isunknown({punt_ready, pch_valid, fenced, fence_clear_done, fence_clear_lifted})) begin
      fail("punt path control output unknown");
    end
  end

  // order, content, and the hold of first chunks
  always @(posedge clk) begin
    if (rst_n) begin
      // a first chunk must not be offered before its keys are done
      if (pch_valid && chunks_expected.size() != 0 && chunks_expected[0].first &&
          $signed(keys_done - chunks_expected[0].wait_count) < 0) begin
        fail($sformatf("first chunk offered at keys_done %h, waiting for %h", keys_done, chunks_expected[0].wait_count));
      end
      if (punt_valid && punt_ready) begin
        chunks_expected.push_back('{punt_data, punt_bytes, punt_first, punt_last, punt_conn, punt_seq, punt_wait});
      end
      if (pch_valid && pch_ready) begin
        chunk_t expected;
        if (chunks_expected.size() == 0) fail("chunk out without a chunk in");
        else begin
          expected = chunks_expected.pop_front();
          if (pch_data !== expected.data || pch_bytes !== expected.bytes || pch_last !== expected.last ||
              pch_conn !== expected.conn || pch_seq !== expected.seq) fail("chunk fields");
        end
        chunks_out++;
      end
    end
  end

  task automatic queue_command(input int length);
    chunk_t chunk;
    int     remaining;
    logic [5:0] conn;
    conn         = 6'($urandom);
    keys_emitted = keys_emitted + 16'($urandom_range(3));
    remaining    = length;
    while (remaining > 0) begin
      for (int index = 0; index < 4; index++) chunk.data[index*32 +: 32] = $urandom;
      chunk.bytes      = (remaining > 16) ? 5'd16 : 5'(remaining);
      chunk.first      = (remaining == length);
      chunk.last       = (remaining <= 16);
      chunk.conn       = conn;
      chunk.seq        = 16'($urandom);
      chunk.wait_count = keys_emitted;
      chunks_pending.push_back(chunk);
      remaining -= 16;
    end
  endtask

  // ==========================================================================
  // Fence helpers
  // ==========================================================================
  task automatic idle_fence();
    fence_set         = 1'b0;
    stage_set         = 1'b0;
    step_set          = 1'b0;
    conn_open         = 1'b0;
    fence_clear_valid = 1'b0;
  endtask

  task automatic pulse_set(input logic [5:0] conn, input logic [15:0] seq);
    @(negedge clk);
    idle_fence();
    fence_set      = 1'b1;
    fence_set_conn = conn;
    fence_set_seq  = seq;
    @(negedge clk);
    idle_fence();
  endtask

  // A clear and, where delay is not NONE, a set for the same connection
  // that many cycles after the clear (negative: before it).
  localparam int NONE = 99;

  task automatic clear_with_set(input logic [5:0] conn, input logic [15:0] clear_seq,
                                input int set_delay, input logic [15:0] set_seq,
                                output logic done_seen, output logic lifted_seen);
    done_seen   = 1'b0;
    lifted_seen = 1'b0;
    for (int step = -2; step <= 6; step++) begin
      @(negedge clk);
      idle_fence();
      if (step == 0) begin
        fence_clear_valid = 1'b1;
        fence_clear_conn  = conn;
        fence_clear_seq   = clear_seq;
      end
      if (step == set_delay) begin
        fence_set      = 1'b1;
        fence_set_conn = conn;
        fence_set_seq  = set_seq;
      end
      @(posedge clk);
      if (fence_clear_done) begin
        if (done_seen) fail("two done pulses for one clear");
        done_seen   = 1'b1;
        lifted_seen = fence_clear_lifted;
      end else if (fence_clear_lifted) begin
        fail("lifted without done");
      end
    end
    @(negedge clk);
    idle_fence();
  endtask

  // A clear of number 40 and a fence of number 41 that the aligner decides
  // that many cycles after it (negative: before it): step_set in the
  // deciding cycle, stage_set while the stage holds it, then fence_set.
  task automatic clear_with_decision(input logic [5:0] conn, input logic [5:0] decided_conn, input int delay,
                                     input int hold, output logic done_seen, output logic lifted_seen);
    done_seen   = 1'b0;
    lifted_seen = 1'b0;
    for (int step = -8; step <= 10; step++) begin
      @(negedge clk);
      idle_fence();
      if (step == 0) begin
        fence_clear_valid = 1'b1;
        fence_clear_conn  = conn;
        fence_clear_seq   = 16'd40;
      end
      if (step == delay) begin
        step_set      = 1'b1;
        step_set_conn = decided_conn;
      end
      if (step > delay && step <= delay + hold) begin
        stage_set      = 1'b1;
        stage_set_conn = decided_conn;
      end
      if (step == delay + hold + 1) begin
        fence_set      = 1'b1;
        fence_set_conn = decided_conn;
        fence_set_seq  = 16'd41;
      end
      @(posedge clk);
      if (fence_clear_done) begin
        done_seen   = 1'b1;
        lifted_seen = fence_clear_lifted;
      end
    end
    @(negedge clk);
    idle_fence();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic done_seen;
  logic lifted_seen;
  int   wait_cycles;
  int   holds [2] = '{1, 5};

  initial begin
    errors            = 0;
    cycle             = 0;
    chunks_out        = 0;
    taken             = 1'b0;
    valid_percent     = 80;
    ready_percent     = 70;
    keys_percent      = 30;
    keys_emitted      = 16'hFF00;
    keys_done         = 16'hFF00;
    rst_n             = 1'b0;
    punt_valid        = 1'b0;
    punt_data         = '0;
    punt_bytes        = 5'd1;
    punt_first        = 1'b0;
    punt_last         = 1'b0;
    punt_conn         = '0;
    punt_seq          = '0;
    punt_wait         = '0;
    fence_set_conn    = '0;
    fence_set_seq     = '0;
    stage_set_conn    = '0;
    step_set_conn     = '0;
    conn_open_conn    = '0;
    fence_clear_conn  = '0;
    fence_clear_seq   = '0;
    idle_fence();
    repeat (4) @(posedge clk);
    @(negedge clk);
    // no transfer is taken in reset
    if (punt_ready !== 1'b0) fail("punt_ready high in reset");
    rst_n = 1'b1;
    @(negedge clk);
    if (fenced !== '0) fail("fences standing after reset");

    // ------------------------------------------------------------------------
    // Hold until keys_done, across the 16-bit wrap
    // ------------------------------------------------------------------------
    for (int command = 0; command < COMMANDS; command++) queue_command($urandom_range(80, 1));
    wait_cycles = 0;
    while ((chunks_pending.size() != 0 || chunks_expected.size() != 0) && wait_cycles < 200000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (chunks_pending.size() != 0 || chunks_expected.size() != 0) fail("punt stream stuck");
    if (keys_done >= 16'hFF00) fail("keys_done did not wrap during the run");

    // a held command leaves soon after its keys are done
    keys_percent  = 0;
    ready_percent = 100;
    valid_percent = 100;
    keys_emitted  = keys_done + 16'd5;
    wait_cycles   = chunks_out;
    queue_command(40);
    repeat (30) @(posedge clk);
    if (pch_valid || chunks_out != wait_cycles) fail("held command offered early");
    if (chunks_expected.size() == 0 || !punt_valid) fail("held command not waiting in the path");
    @(negedge clk);
    keys_done = keys_emitted;
    repeat (4) @(posedge clk);
    #0.1;
    if (chunks_out == wait_cycles) fail("held command not released within 4 cycles");
    repeat (10) @(posedge clk);
    if (chunks_expected.size() != 0 || chunks_out != wait_cycles + 3) fail("rest of the command stalled");
    keys_percent  = 30;
    ready_percent = 70;
    valid_percent = 80;

    // ------------------------------------------------------------------------
    // Fence set, matching and stale clears
    // ------------------------------------------------------------------------
    pulse_set(6'd5, 16'd100);
    if (fenced[5] !== 1'b1) fail("fence not standing one cycle after the set");
    if (fenced[4] !== 1'b0 || fenced[6] !== 1'b0) fail("set touched a neighbour");
    clear_with_set(6'd5, 16'd99, NONE, 16'd0, done_seen, lifted_seen);
    if (!done_seen || lifted_seen || fenced[5] !== 1'b1) fail("stale clear lifted the fence");
    clear_with_set(6'd5, 16'd100, NONE, 16'd0, done_seen, lifted_seen);
    if (!done_seen || !lifted_seen || fenced[5] !== 1'b0) fail("matching clear did not lift the fence");
    clear_with_set(6'd5, 16'd100, NONE, 16'd0, done_seen, lifted_seen);
    if (!done_seen || lifted_seen || fenced[5] !== 1'b0) fail("clear of a lifted fence answered lifted");

    // a later set records the newer sequence
    pulse_set(6'd9, 16'd10);
    pulse_set(6'd9, 16'd11);
    clear_with_set(6'd9, 16'd10, NONE, 16'd0, done_seen, lifted_seen);
    if (lifted_seen || fenced[9] !== 1'b1) fail("clear of the older sequence lifted the newer fence");
    clear_with_set(6'd9, 16'd11, NONE, 16'd0, done_seen, lifted_seen);
    if (!lifted_seen || fenced[9] !== 1'b0) fail("clear of the newer sequence did not lift");

    // ------------------------------------------------------------------------
    // Set racing a matching clear
    // ------------------------------------------------------------------------
    // Sets up to the clear's own cycle are seen by it, sets in the two
    // cycles after it win, and later sets fence again after the lift.
    for (int delay = -2; delay <= 4; delay++) begin
      pulse_set(6'd20, 16'd500);
      clear_with_set(6'd20, 16'd500, delay, 16'd501, done_seen, lifted_seen);
      if (!done_seen) fail($sformatf("race %0d: no answer", delay));
      if (fenced[20] !== 1'b1) fail($sformatf("race %0d: fence lost to a racing set", delay));
      if (delay <= 0 && lifted_seen) fail($sformatf("race %0d: clear lifted a newer fence", delay));
      if ((delay == 1 || delay == 2) && lifted_seen) fail($sformatf("race %0d: clear won over a set", delay));
      if (delay >= 3 && !lifted_seen) fail($sformatf("race %0d: clear before the set did not lift", delay));
      clear_with_set(6'd20, 16'd501, NONE, 16'd0, done_seen, lifted_seen);
      if (!lifted_seen || fenced[20] !== 1'b0) fail($sformatf("race %0d: newer fence not cleared", delay));
    end

    // A fence decided by the aligner up to the compare cycle, two cycles
    // after the request, stops the lift however long its stage holds it, and
    // the new fence stands in either order.
    for (int delay = -4; delay <= 4; delay++) begin
      foreach (holds[index]) begin
        pulse_set(6'd22, 16'd40);
        clear_with_decision(6'd22, 6'd22, delay, holds[index], done_seen, lifted_seen);
        if (!done_seen) fail($sformatf("decision race %0d/%0d: no answer", delay, holds[index]));
        if (delay <= 2 && lifted_seen)
          fail($sformatf("decision race %0d/%0d: clear lifted behind a decided fence", delay, holds[index]));
        if (delay > 2 && !lifted_seen)
          fail($sformatf("decision race %0d/%0d: clear before the decision did not lift", delay, holds[index]));
        if (fenced[22] !== 1'b1) fail($sformatf("decision race %0d/%0d: new fence lost", delay, holds[index]));
        clear_with_set(6'd22, 16'd41, NONE, 16'd0, done_seen, lifted_seen);
        if (!lifted_seen) fail($sformatf("decision race %0d/%0d: new fence not recorded", delay, holds[index]));
        pulse_set(6'd23, 16'd40);
        clear_with_decision(6'd23, 6'd24, delay, holds[index], done_seen, lifted_seen);
        if (!lifted_seen || fenced[23] !== 1'b0)
          fail($sformatf("decision race %0d/%0d: decision on another connection stopped the lift", delay,
                         holds[index]));
        clear_with_set(6'd24, 16'd41, NONE, 16'd0, done_seen, lifted_seen);
      end
    end

    // a set of the same sequence in the clear's cycle is seen, so it lifts
    pulse_set(6'd21, 16'd7);
    clear_with_set(6'd21, 16'd7, 0, 16'd7, done_seen, lifted_seen);
    if (!lifted_seen || fenced[21] !== 1'b0) fail("set of the same sequence before the clear not lifted");

    // a set on another connection does not disturb the clear
    pulse_set(6'd30, 16'd1);
    clear_with_set(6'd30, 16'd1, 1, 16'd2, done_seen, lifted_seen);
    if (fenced[30] !== 1'b1 || lifted_seen) fail("control: same connection race");
    clear_with_set(6'd30, 16'd2, NONE, 16'd0, done_seen, lifted_seen);
    pulse_set(6'd31, 16'd1);
    begin
      @(negedge clk);
      fence_clear_valid = 1'b1;
      fence_clear_conn  = 6'd31;
      fence_clear_seq   = 16'd1;
      @(negedge clk);
      idle_fence();
      fence_set      = 1'b1;
      fence_set_conn = 6'd32;
      fence_set_seq  = 16'd3;
      @(negedge clk);
      idle_fence();
      repeat (4) @(negedge clk);
    end
    if (fenced[31] !== 1'b0 || fenced[32] !== 1'b1) fail("set on another connection blocked a clear");

    // ------------------------------------------------------------------------
    // Open flag clears the fence, set in the same cycle wins
    // ------------------------------------------------------------------------
    pulse_set(6'd40, 16'd3);
    @(negedge clk);
    conn_open      = 1'b1;
    conn_open_conn = 6'd40;
    @(negedge clk);
    idle_fence();
    if (fenced[40] !== 1'b0) fail("open did not clear the fence");
    @(negedge clk);
    conn_open      = 1'b1;
    conn_open_conn = 6'd41;
    fence_set      = 1'b1;
    fence_set_conn = 6'd41;
    fence_set_seq  = 16'd0;
    @(negedge clk);
    idle_fence();
    if (fenced[41] !== 1'b1) fail("set lost to an open in the same cycle");

    // ------------------------------------------------------------------------
    // Reset drops every fence and a clear in flight
    // ------------------------------------------------------------------------
    pulse_set(6'd50, 16'd1);
    @(negedge clk);
    fence_clear_valid = 1'b1;
    fence_clear_conn  = 6'd50;
    fence_clear_seq   = 16'd1;
    @(negedge clk);
    idle_fence();
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      if (fence_clear_done || pch_valid) fail("output active in reset");
    end
    rst_n = 1'b1;
    repeat (4) begin
      @(negedge clk);
      if (fence_clear_done) fail("clear answered after a reset dropped it");
    end
    if (fenced !== '0) fail("fences standing after reset");

    if (errors == 0) begin
      $display("tb_punt_path: 1 passed, 0 failed");
    end else begin
      $display("tb_punt_path: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_punt_path failed");
    end
    $finish;
  end

endmodule
