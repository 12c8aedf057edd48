// ----------------------------------------------------------------------------
// tb_fence_clear.sv  APB registers and fence clear crossing under resets
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_fence_clear;

  localparam int CLK_HALF  = 472;
  localparam int PCLK_HALF = 5000;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH      = 12'h004;
  localparam logic [11:0] ADDR_FENCE_CLEAR  = 12'h010;
  localparam logic [11:0] ADDR_FENCE_STATUS = 12'h014;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        core_rst_sync_n;
  logic        fence_rst_n;
  logic        apb_rst_n;
  logic        core_rst_pclk_n;

  logic [7:0]  fence_clear_valid;
  logic [5:0]  fence_clear_conn;
  logic [15:0] fence_clear_seq;
  logic [7:0]  fence_clear_done;
  logic [7:0]  fence_clear_lifted;

  int          errors = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // ==========================================================================
  // Reset structure as in the top level
  // ==========================================================================

  kvp_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    fence_rst_n <= core_rst_sync_n;
  end

  kvp_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (1'b0),
    .rst_n     (apb_rst_n)
  );

  kvp_reset_sync u_core_reset_pclk_sync (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_pclk_n)
  );

  kvp_apb_regs dut (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .core_rst_pclk_n    (core_rst_pclk_n),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .clk                (clk),
    .rst_n              (fence_rst_n),
    .fence_clear_valid  (fence_clear_valid),
    .fence_clear_conn   (fence_clear_conn),
    .fence_clear_seq    (fence_clear_seq),
    .fence_clear_done   (fence_clear_done),
    .fence_clear_lifted (fence_clear_lifted)
  );

  // ==========================================================================
  // Slice fence model
  // ==========================================================================

  // One fence per slice is enough here: the slice answers lifted when the
  // named connection and sequence match the standing fence.
  logic        fence_up   [8];
  logic [5:0]  fence_conn [8];
  logic [15:0] fence_seq  [8];
  int          answer_delay [8];
  int          answer_latency [8] = '{1, 2, 3, 4, 1, 2, 3, 4};
  logic        answer_lifted [8];
  int          clears_seen = 0;
  logic [2:0]  last_slice;
  logic [5:0]  last_conn;
  logic [15:0] last_seq;

  always @(posedge clk) begin
    fence_clear_done   <= '0;
    fence_clear_lifted <= '0;
    if (!fence_rst_n) begin
      for (int s = 0; s < 8; s++) begin
        fence_up[s]     <= 1'b0;
        answer_delay[s] <= 0;
      end
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (fence_clear_valid[s]) begin
          answer_delay[s]  <= answer_latency[s];
          answer_lifted[s] <= fence_up[s] && fence_conn[s] == fence_clear_conn && fence_seq[s] == fence_clear_seq;
        end else if (answer_delay[s] == 1) begin
          answer_delay[s]       <= 0;
          fence_clear_done[s]   <= 1'b1;
          fence_clear_lifted[s] <= answer_lifted[s];
          if (answer_lifted[s]) begin
            fence_up[s] <= 1'b0;
          end
        end else if (answer_delay[s] > 1) begin
          answer_delay[s] <= answer_delay[s] - 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (fence_clear_valid != '0) begin
      clears_seen <= clears_seen + 1;
      for (int s = 0; s < 8; s++) begin
        if (fence_clear_valid[s]) begin
          last_slice <= 3'(s);
        end
      end
      last_conn <= fence_clear_conn;
      last_seq  <= fence_clear_seq;
    end
  end

  // one slice at a time
  always @(posedge clk) begin
    if ((fence_clear_valid & (fence_clear_valid - 8'd1)) != '0) begin
      $error("fence_clear_valid not one-hot: %b", fence_clear_valid);
      errors++;
    end
  end

  // pready is constant
  always @(posedge pclk) begin
    if (pready !== 1'b1) begin
      $error("pready is not 1");
      errors++;
    end
  end

  // ==========================================================================
  // Acknowledge crossing
  // ==========================================================================
  // ack, its tag and the result cross to pclk through one synchronizer, so
  // the result may change only on a clk edge with ack low before and after.
  // A change next to a high ack can reach the APB side as a high ack with a
  // stale or cleared result.
  logic       ack_before = 1'b0;
  logic [1:0] result_before = '0;
  int         result_changes = 0;
  int         result_changes_near_ack = 0;

  always @(posedge clk) begin
    if ({dut.ack_lifted, dut.ack_dropped} !== result_before) begin
      result_changes++;
      if (ack_before || dut.ack) begin
        result_changes_near_ack++;
        errors++;
        $display("tb_fence_clear: ERROR at %0t ps: ack result changed from lifted %b dropped %b to lifted %b dropped %b with ack %b before and %b after",
                 $time, result_before[1], result_before[0], dut.ack_lifted, dut.ack_dropped, ack_before, dut.ack);
      end
    end
    ack_before    <= dut.ack;
    result_before <= {dut.ack_lifted, dut.ack_dropped};
  end

  task automatic set_fence(input int slice, input logic [5:0] conn, input logic [15:0] seq);
    @(posedge clk);
    fence_up[slice]   = 1'b1;
    fence_conn[slice] = conn;
    fence_seq[slice]  = seq;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    #(PCLK_HALF);
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, addr, wdata, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic error);
    apb_access(1'b0, addr, '0, rdata, error);
  endtask

  function automatic logic [31:0] clear_word(input int slice, input logic [5:0] conn, input logic [15:0] seq);
    return {5'd0, 3'(slice), 2'd0, conn, seq};
  endfunction

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $error("%s: read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // Wait for busy to fall and return the status word.
  task automatic wait_idle(input string what, output logic [31:0] status);
    logic error;
    for (int i = 0; i < 50; i++) begin
      apb_read(ADDR_FENCE_STATUS, status, error);
      if (!status[0]) begin
        return;
      end
    end
    $error("%s: clear still busy after 50 reads", what);
    errors++;
  endtask

  task automatic pulse_rst_n(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #3;
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn();
    #1234;
    presetn = 1'b0;
    #3000;
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [31:0] data;
  logic [31:0] status;
  logic        error;
  int          seen_before;
  logic [15:0] count;

  initial begin
    repeat (4) @(posedge pclk);
    #2;
    presetn = 1'b1;
    rst_n   = 1'b1;
    repeat (4) @(posedge pclk);

    // --------------------------------------------------------------------
    // Registers and decode
    // --------------------------------------------------------------------
    apb_read(ADDR_ID, data, error);
    expect_equal("ID", data, 32'h4B56_5001);
    expect_equal("ID error", 32'(error), 0);
    apb_read(ADDR_SCRATCH, data, error);
    expect_equal("SCRATCH default", data, 0);
    apb_write(ADDR_SCRATCH, 32'hA5C3_0F96, error);
    expect_equal("SCRATCH write error", 32'(error), 0);
    apb_read(ADDR_SCRATCH, data, error);
    expect_equal("SCRATCH", data, 32'hA5C3_0F96);
    apb_read(12'h008, data, error);
    expect_equal("unmapped read data", data, 0);
    expect_equal("unmapped read error", 32'(error), 1);
    apb_write(12'h018, 32'h1, error);
    expect_equal("unmapped write error", 32'(error), 1);
    apb_read(12'h005, data, error);
    expect_equal("unaligned read error", 32'(error), 1);
    apb_read(ADDR_FENCE_CLEAR, data, error);
    expect_equal("FENCE_CLEAR read", data, 0);
    expect_equal("FENCE_CLEAR read error", 32'(error), 0);
    apb_read(ADDR_FENCE_STATUS, data, error);
    expect_equal("FENCE_STATUS default", data, 0);

    // --------------------------------------------------------------------
    // Case 1: a clear that lifts, one that does not, one refused
    // --------------------------------------------------------------------
    set_fence(3, 6'd5, 16'h1234);
    seen_before = clears_seen;
    apb_write(ADDR_FENCE_CLEAR, clear_word(3, 6'd5, 16'h1234), error);
    expect_equal("clear write error", 32'(error), 0);
    apb_read(ADDR_FENCE_STATUS, data, error);
    expect_equal("busy right after the write", 32'(data[0]), 1);
    // a second write while busy is refused and changes nothing
    apb_write(ADDR_FENCE_CLEAR, clear_word(6, 6'd9, 16'h0001), error);
    expect_equal("clear while busy error", 32'(error), 1);
    wait_idle("case 1 lift", status);
    expect_equal("case 1 lift status", status, {16'd1, 13'd0, 3'b010});
    expect_equal("case 1 slice pulses", 32'(clears_seen - seen_before), 1);
    expect_equal("case 1 slice", 32'(last_slice), 3);
    expect_equal("case 1 conn", 32'(last_conn), 5);
    expect_equal("case 1 seq", 32'(last_seq), 32'h1234);
    expect_equal("case 1 fence lifted", 32'(fence_up[3]), 0);

    set_fence(6, 6'd63, 16'hFFFE);
    seen_before = clears_seen;
    apb_write(ADDR_FENCE_CLEAR, clear_word(6, 6'd63, 16'hFFFF), error);
    wait_idle("case 1 mismatch", status);
    expect_equal("case 1 mismatch status", status, {16'd2, 13'd0, 3'b000});
    expect_equal("case 1 mismatch pulses", 32'(clears_seen - seen_before), 1);
    expect_equal("case 1 fence still up", 32'(fence_up[6]), 1);

    // --------------------------------------------------------------------
    // Case 2: rst_n pulsed just after the write
    // --------------------------------------------------------------------
    set_fence(1, 6'd17, 16'h0042);
    seen_before = clears_seen;
    apb_write(ADDR_FENCE_CLEAR, clear_word(1, 6'd17, 16'h0042), error);
    pulse_rst_n(3);
    wait_idle("case 2", status);
    expect_equal("case 2 dropped status", status, {16'd3, 13'd0, 3'b100});
    expect_equal("case 2 no slice pulse", 32'(clears_seen - seen_before), 0);

    // the core answers normally afterwards
    set_fence(1, 6'd17, 16'h0043);
    apb_write(ADDR_FENCE_CLEAR, clear_word(1, 6'd17, 16'h0043), error);
    wait_idle("case 2 after", status);
    expect_equal("case 2 after status", status, {16'd4, 13'd0, 3'b010});

    // rst_n at every clk offset across the clear: each write ends exactly once
    count = 16'd4;
    for (int offset = 0; offset < 48; offset += 3) begin
      set_fence(2, 6'd3, 16'(offset));
      seen_before = clears_seen;
      apb_write(ADDR_FENCE_CLEAR, clear_word(2, 6'd3, 16'(offset)), error);
      repeat (offset) @(posedge clk);
      pulse_rst_n(2);
      wait_idle("case 2 sweep", status);
      count++;
      expect_equal("case 2 sweep count", 32'(status[31:16]), 32'(count));
      expect_equal("case 2 sweep slice pulses", 32'(clears_seen - seen_before <= 1), 1);
      if (!status[2]) begin
        // not dropped: the slice must have answered, and the fence stood
        expect_equal("case 2 sweep answered", 32'(clears_seen - seen_before), 1);
        expect_equal("case 2 sweep lifted", 32'(status[1]), 1);
      end else begin
        expect_equal("case 2 sweep dropped not lifted", 32'(status[1]), 0);
      end
      // settle the slice model and the status before the next offset
      repeat (3) @(posedge pclk);
      apb_read(ADDR_FENCE_STATUS, data, error);
      expect_equal("case 2 sweep no late end", data, status);
    end

    // --------------------------------------------------------------------
    // Case 3: a clear written in the first pclk after presetn
    // --------------------------------------------------------------------
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;
    set_fence(4, 6'd40, 16'h7777);
    seen_before = clears_seen;
    apb_write(ADDR_FENCE_CLEAR, clear_word(4, 6'd40, 16'h7777), error);
    expect_equal("case 3 write error", 32'(error), 0);
    wait_idle("case 3", status);
    expect_equal("case 3 status", status, {16'd1, 13'd0, 3'b010});
    expect_equal("case 3 slice pulses", 32'(clears_seen - seen_before), 1);
    apb_read(ADDR_SCRATCH, data, error);
    expect_equal("case 3 SCRATCH back to default", data, 0);

    // presetn released just before an edge, SCRATCH written at once
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #(2 * PCLK_HALF - 100);
    presetn = 1'b1;
    apb_write(ADDR_SCRATCH, 32'h0BAD_F00D, error);
    expect_equal("case 3 SCRATCH write error", 32'(error), 0);
    apb_read(ADDR_SCRATCH, data, error);
    expect_equal("case 3 SCRATCH", data, 32'h0BAD_F00D);

    // --------------------------------------------------------------------
    // Case 4: presetn pulsed during a clear, twice for both tag values
    // --------------------------------------------------------------------
    // The late acknowledge is up for about one clk cycle before the core side
    // sees the new tag, so its latency is swept across a whole pclk period.
    for (int round = 0; round < 2; round++) begin
      for (int delay = 0; delay < 4; delay++) begin
      for (int latency = 90; latency < 102; latency++) begin
        // This clear cannot lift, and the APB reset forgets it. Its slice
        // answers late, so its acknowledge meets the next request.
        answer_latency[5] = latency;
        seen_before = clears_seen;
        apb_write(ADDR_FENCE_CLEAR, clear_word(5, 6'd11, 16'h0100), error);
        repeat (delay) @(posedge pclk);
        pulse_presetn();
        // next clear in the first pclk after, one that lifts
        set_fence(7, 6'd2, 16'h0300);
        apb_write(ADDR_FENCE_CLEAR, clear_word(7, 6'd2, 16'h0300), error);
        expect_equal("case 4 write error", 32'(error), 0);
        wait_idle("case 4", status);
        expect_equal("case 4 status", status, {16'd1, 13'd0, 3'b010});
        repeat (20) @(posedge pclk);
        apb_read(ADDR_FENCE_STATUS, data, error);
        expect_equal("case 4 no late end", data, status);
        expect_equal("case 4 slice pulses", 32'(clears_seen - seen_before >= 1 && clears_seen - seen_before <= 2), 1);
        expect_equal("case 4 last slice", 32'(last_slice), 7);
        expect_equal("case 4 fence lifted", 32'(fence_up[7]), 0);
        answer_latency[5] = 2;
      end

        // presetn alone during a clear: status stays at its defaults
        set_fence(7, 6'd2, 16'h0301);
        apb_write(ADDR_FENCE_CLEAR, clear_word(7, 6'd2, 16'h0301), error);
        repeat (delay) @(posedge pclk);
        pulse_presetn();
        repeat (20) @(posedge pclk);
        apb_read(ADDR_FENCE_STATUS, data, error);
        expect_equal("case 4 defaults after presetn", data, 0);
      end
    end

    // --------------------------------------------------------------------
    // Case 5: rst_n falls while the core side holds ack with lifted 1
    // --------------------------------------------------------------------
    // The APB side takes two or three pclk cycles to match the acknowledge,
    // so the core reset meets ack high. The clear must end lifted or dropped.
    for (int offset = 0; offset < 4; offset++) begin
      set_fence(0, 6'd21, 16'(16'h0500 + offset));
      apb_write(ADDR_FENCE_CLEAR, clear_word(0, 6'd21, 16'(16'h0500 + offset)), error);
      wait (dut.ack === 1'b1);
      repeat (offset) @(posedge clk);
      #100;
      pulse_rst_n(4);
      wait_idle("case 5", status);
      expect_equal("case 5 one of lifted and dropped", 32'(status[1] ^ status[2]), 1);
    end
    $display("ack result changes %0d, of which %0d next to a high ack", result_changes, result_changes_near_ack);
    if (result_changes == 0) begin
      $error("the ack result never changed, so the crossing check saw nothing");
      errors++;
    end

    if (errors == 0) begin
      $display("tb_fence_clear: PASS");
    end else begin
      $display("tb_fence_clear: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $error("tb_fence_clear: time-out");
    $finish;
  end

endmodule
