// ----------------------------------------------------------------------------
// tb_wrappers.sv  Unit test of SRAM, clock gate and sync wrappers
// ----------------------------------------------------------------------------
module tb_wrappers;

  logic clk;
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic         big_ce;
  logic         big_we;
  logic [7:0]   big_addr;
  logic [127:0] big_wdata;
  logic [127:0] big_rdata;

  kvp_sram_256x128 u_big (
    .clk   (clk),
    .ce    (big_ce),
    .we    (big_we),
    .addr  (big_addr),
    .wdata (big_wdata),
    .rdata (big_rdata)
  );

  logic        small_ce;
  logic        small_we;
  logic [5:0]  small_addr;
  logic [27:0] small_wdata;
  logic [27:0] small_rdata;

  kvp_sram_64x28 u_small (
    .clk   (clk),
    .ce    (small_ce),
    .we    (small_we),
    .addr  (small_addr),
    .wdata (small_wdata),
    .rdata (small_rdata)
  );

  logic gate_enable;
  logic gate_scan_en;
  logic gclk;

  kvp_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (gate_scan_en),
    .gclk    (gclk)
  );

  int gated_edges;
  always @(posedge gclk) gated_edges <= gated_edges + 1;

  logic       sync_rst_n;
  logic [2:0] sync_d;
  logic [2:0] sync_q;

  kvp_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  logic arst_n;
  logic test_mode;
  logic core_rst_n;

  kvp_reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // drive on the falling edge, the access happens on the next rising edge
  task automatic big_access(input logic write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    big_ce    = 1'b1;
    big_we    = write;
    big_addr  = address;
    big_wdata = data;
    @(negedge clk);
    big_ce    = 1'b0;
    big_we    = 1'b0;
    big_wdata = 'x;
  endtask

  task automatic small_access(input logic write, input logic [5:0] address, input logic [27:0] data);
    @(negedge clk);
    small_ce    = 1'b1;
    small_we    = write;
    small_addr  = address;
    small_wdata = data;
    @(negedge clk);
    small_ce    = 1'b0;
    small_we    = 1'b0;
    small_wdata = 'x;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    big_ce       = 1'b0;
    big_we       = 1'b0;
    big_addr     = '0;
    big_wdata    = '0;
    small_ce     = 1'b0;
    small_we     = 1'b0;
    small_addr   = '0;
    small_wdata  = '0;
    gate_enable  = 1'b0;
    gate_scan_en = 1'b0;
    sync_rst_n   = 1'b0;
    sync_d       = '0;
    arst_n       = 1'b0;
    test_mode    = 1'b0;
    gated_edges  = 0;
    repeat (2) @(posedge clk);

    // overwrite replaces, no OR into the old word
    big_access(1'b1, 8'd5, {4{32'hF0F0_1234}});
    big_access(1'b1, 8'd5, {4{32'h0A0A_0001}});
    big_access(1'b1, 8'd6, {4{32'h5555_AAAA}});
    big_access(1'b0, 8'd5, 'x);
    check(big_rdata === {4{32'h0A0A_0001}}, "256x128 overwrite");
    big_access(1'b0, 8'd6, 'x);
    check(big_rdata === {4{32'h5555_AAAA}}, "256x128 read second row");

    // output holds while idle and during a write
    repeat (3) @(posedge clk);
    #0.1;
    check(big_rdata === {4{32'h5555_AAAA}}, "256x128 hold while idle");
    big_access(1'b1, 8'd6, '0);
    check(big_rdata === {4{32'h5555_AAAA}}, "256x128 hold during write");
    big_access(1'b0, 8'd6, 'x);
    check(big_rdata === '0, "256x128 read after write of zero");

    // read data appears only after the clock
    @(negedge clk);
    big_ce   = 1'b1;
    big_we   = 1'b0;
    big_addr = 8'd5;
    #0.2;
    check(big_rdata === '0, "256x128 no combinational read");
    @(negedge clk);
    big_ce = 1'b0;
    check(big_rdata === {4{32'h0A0A_0001}}, "256x128 registered read");

    // small macro, every row
    for (int row = 0; row < 64; row++) begin
      small_access(1'b1, 6'(row), 28'(row * 28'h0123457 + 1));
    end
    for (int row = 0; row < 64; row++) begin
      small_access(1'b0, 6'(row), 'x);
      #0.1;
      check(small_rdata === 28'(row * 28'h0123457 + 1), $sformatf("64x28 row %0d", row));
    end
    small_access(1'b1, 6'd9, 28'h0000001);
    small_access(1'b0, 6'd9, 'x);
    check(small_rdata === 28'h0000001, "64x28 overwrite");

    // clock gate: off, on, test enable
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "gate off");
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, "gate on");
    gate_enable  = 1'b0;
    gate_scan_en = 1'b1;
    gated_edges  = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, "gate scan enable");
    gate_scan_en = 1'b0;

    // enable glitch while the clock is high is not seen
    gated_edges = 0;
    @(posedge clk);
    #0.1 gate_enable = 1'b1;
    #0.1 gate_enable = 1'b0;
    repeat (3) @(negedge clk);
    check(gated_edges == 0, "gate latch blocks high-phase glitch");
    check(gclk === 1'b0, "gclk low when disabled");

    // synchronizer: reset, then two-edge delay
    @(negedge clk);
    sync_rst_n = 1'b1;
    sync_d     = 3'b101;
    @(posedge clk);
    #0.1;
    check(sync_q === 3'b000, "sync after one edge");
    @(posedge clk);
    #0.1;
    check(sync_q === 3'b101, "sync after two edges");
    sync_rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    check(sync_q === 3'b000, "sync reset");

    // reset synchronizer: async assert, two-edge release
    @(negedge clk);
    arst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(core_rst_n === 1'b0, "reset held after one edge");
    @(posedge clk);
    #0.1;
    check(core_rst_n === 1'b1, "reset released after two edges");
    #0.2 arst_n = 1'b0;
    #0.01;
    check(core_rst_n === 1'b0, "reset asserts without a clock");
    @(negedge clk);
    arst_n    = 1'b1;
    test_mode = 1'b1;
    #0.01;
    check(core_rst_n === 1'b1, "test mode bypass release");
    arst_n = 1'b0;
    #0.01;
    check(core_rst_n === 1'b0, "test mode bypass assert");

    if (errors == 0) begin
      $display("tb_wrappers: 1 passed, 0 failed");
    end else begin
      $display("tb_wrappers: 0 passed, 1 failed (%0d checks)", errors);
      $fatal(1, "tb_wrappers failed");
    end
    $finish;
  end

endmodule
