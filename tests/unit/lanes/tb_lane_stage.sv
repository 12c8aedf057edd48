// ----------------------------------------------------------------------------
// tb_lane_stage.sv  Unit test of the lane stage in its three forms
// ----------------------------------------------------------------------------
module tb_lane_stage;

  localparam int WIDTH = 24;
  localparam int BEATS = 4000;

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

  typedef struct packed {
    logic [WIDTH-1:0] data;
    logic [1:0]       hops;
  } beat_t;

  // ==========================================================================
  // Ingress form: no stall, register only
  // ==========================================================================
  logic             ing_in_valid;
  logic [WIDTH-1:0] ing_in_data;
  logic [1:0]       ing_in_hops;
  logic             ing_in_ready;
  logic             ing_out_valid;
  logic [WIDTH-1:0] ing_out_data;
  logic [1:0]       ing_out_hops;
  logic             ing_take_valid;
  logic [WIDTH-1:0] ing_take_data;
  logic             ing_local_ready;

  kvp_lane_stage #(.WIDTH(WIDTH), .INJECT(1'b0), .FLOW_CONTROL(1'b0)) u_ingress (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (ing_in_valid),
    .in_ready    (ing_in_ready),
    .in_data     (ing_in_data),
    .in_hops     (ing_in_hops),
    .out_valid   (ing_out_valid),
    .out_ready   (1'b0),
    .out_data    (ing_out_data),
    .out_hops    (ing_out_hops),
    .take_valid  (ing_take_valid),
    .take_ready  (1'b0),
    .take_data   (ing_take_data),
    .local_valid (1'b0),
    .local_ready (ing_local_ready),
    .local_data  ('0)
  );

  beat_t ing_take_expected [$];
  beat_t ing_out_expected  [$];
  int    ing_taken;
  int    ing_passed;

  // no control output is unknown once reset has been applied
  always @(posedge clk) begin
    if (rst_n && $isunknown({ing_in_ready, ing_out_valid, ing_take_valid, ing_local_ready, val_in_ready, val_out_valid,
                             val_take_valid, val_local_ready, inj_in_ready, inj_out_valid, inj_take_valid, inj_local_ready})) begin
      fail("lane stage control output unknown");
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (ing_in_valid) begin
        if (ing_in_hops == 2'd0) ing_take_expected.push_back('{ing_in_data, 2'd0});
        else                     ing_out_expected.push_back('{ing_in_data, ing_in_hops - 2'd1});
      end
      if (!ing_in_ready) fail("ingress in_ready low");
      if (ing_local_ready) fail("ingress local_ready high");
      if (ing_take_valid) begin
        if (ing_take_expected.size() == 0) fail("ingress take without a beat");
        else if (ing_take_expected.pop_front().data !== ing_take_data) fail("ingress take data");
        ing_taken++;
      end
      if (ing_out_valid) begin
        beat_t expected;
        if (ing_out_expected.size() == 0) fail("ingress pass without a beat");
        else begin
          expected = ing_out_expected.pop_front();
          if (expected.data !== ing_out_data || expected.hops !== ing_out_hops) fail("ingress pass beat");
        end
        ing_passed++;
      end
      // one register, so nothing is older than a cycle
      if (ing_take_expected.size() > 1 || ing_out_expected.size() > 1) fail("ingress latency over one cycle");
    end
  end

  // ==========================================================================
  // Value form: two-entry skid, take or pass
  // ==========================================================================
  logic             val_in_valid;
  logic             val_in_ready;
  logic [WIDTH-1:0] val_in_data;
  logic [1:0]       val_in_hops;
  logic             val_out_valid;
  logic             val_out_ready;
  logic [WIDTH-1:0] val_out_data;
  logic [1:0]       val_out_hops;
  logic             val_take_valid;
  logic             val_take_ready;
  logic [WIDTH-1:0] val_take_data;
  logic             val_local_ready;

  kvp_lane_stage #(.WIDTH(WIDTH), .INJECT(1'b0), .FLOW_CONTROL(1'b1)) u_value (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (val_in_valid),
    .in_ready    (val_in_ready),
    .in_data     (val_in_data),
    .in_hops     (val_in_hops),
    .out_valid   (val_out_valid),
    .out_ready   (val_out_ready),
    .out_data    (val_out_data),
    .out_hops    (val_out_hops),
    .take_valid  (val_take_valid),
    .take_ready  (val_take_ready),
    .take_data   (val_take_data),
    .local_valid (1'b0),
    .local_ready (val_local_ready),
    .local_data  ('0)
  );

  beat_t val_take_expected [$];
  beat_t val_out_expected  [$];
  int    val_sent;
  int    val_taken;
  int    val_passed;
  logic  val_out_stalled;
  beat_t val_out_held;

  always @(posedge clk) begin
    if (rst_n) begin
      if (val_in_valid && val_in_ready) begin
        if (val_in_hops == 2'd0) val_take_expected.push_back('{val_in_data, 2'd0});
        else                     val_out_expected.push_back('{val_in_data, val_in_hops - 2'd1});
        val_sent++;
      end
      if (val_take_valid && val_take_ready) begin
        if (val_take_expected.size() == 0) fail("value take without a beat");
        else if (val_take_expected.pop_front().data !== val_take_data) fail("value take data");
        val_taken++;
      end
      if (val_out_valid && val_out_ready) begin
        beat_t expected;
        if (val_out_expected.size() == 0) fail("value pass without a beat");
        else begin
          expected = val_out_expected.pop_front();
          if (expected.data !== val_out_data || expected.hops !== val_out_hops) fail("value pass beat");
        end
        val_passed++;
      end
      if (val_local_ready) fail("value local_ready high");
      if (val_take_valid && val_out_valid) fail("value take and pass at once");
      // a stalled output must hold its beat
      if (val_out_stalled && (!val_out_valid || val_out_data !== val_out_held.data)) fail("value output changed under stall");
      val_out_stalled <= val_out_valid && !val_out_ready;
      val_out_held    <= '{val_out_data, val_out_hops};
    end
  end

  // ==========================================================================
  // Inject form: through traffic and local beats
  // ==========================================================================
  logic             inj_in_valid;
  logic             inj_in_ready;
  logic [WIDTH-1:0] inj_in_data;
  logic [1:0]       inj_in_hops;
  logic             inj_out_valid;
  logic             inj_out_ready;
  logic [WIDTH-1:0] inj_out_data;
  logic [1:0]       inj_out_hops;
  logic             inj_take_valid;
  logic [WIDTH-1:0] inj_take_data;
  logic             inj_local_valid;
  logic             inj_local_ready;
  logic [WIDTH-1:0] inj_local_data;

  kvp_lane_stage #(.WIDTH(WIDTH), .INJECT(1'b1)) u_inject (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (inj_in_valid),
    .in_ready    (inj_in_ready),
    .in_data     (inj_in_data),
    .in_hops     (inj_in_hops),
    .out_valid   (inj_out_valid),
    .out_ready   (inj_out_ready),
    .out_data    (inj_out_data),
    .out_hops    (inj_out_hops),
    .take_valid  (inj_take_valid),
    .take_ready  (1'b1),
    .take_data   (inj_take_data),
    .local_valid (inj_local_valid),
    .local_ready (inj_local_ready),
    .local_data  (inj_local_data)
  );

  // Through data has bit WIDTH-1 set and local data has it clear, so the
  // monitor can tell the sources apart.
  beat_t inj_through_expected [$];
  beat_t inj_local_expected   [$];
  int    inj_through_out;
  int    inj_local_out;
  logic  inj_out_stalled;
  logic [WIDTH-1:0] inj_out_held;

  always @(posedge clk) begin
    if (rst_n) begin
      if (inj_in_valid && inj_in_ready) inj_through_expected.push_back('{inj_in_data, inj_in_hops + 2'd1});
      if (inj_local_valid && inj_local_ready) inj_local_expected.push_back('{inj_local_data, 2'd0});
      if (inj_out_valid && inj_out_ready) begin
        beat_t expected;
        if (inj_out_data[WIDTH-1]) begin
          if (inj_through_expected.size() == 0) fail("inject through beat without a source");
          else begin
            expected = inj_through_expected.pop_front();
            if (expected.data !== inj_out_data || expected.hops !== inj_out_hops) fail("inject through beat");
          end
          inj_through_out++;
        end else begin
          if (inj_local_expected.size() == 0) fail("inject local beat without a source");
          else begin
            expected = inj_local_expected.pop_front();
            if (expected.data !== inj_out_data || inj_out_hops !== 2'd0) fail("inject local beat");
          end
          inj_local_out++;
        end
      end
      if (inj_take_valid) fail("inject take_valid high");
      if (inj_out_stalled && (!inj_out_valid || inj_out_data !== inj_out_held)) fail("inject output changed under stall");
      inj_out_stalled <= inj_out_valid && !inj_out_ready;
      inj_out_held    <= inj_out_data;
    end
  end

  // ==========================================================================
  // Four inject stages in a row
  // ==========================================================================
  // Column c injects data tagged with c; column 0 drives the west end.
  logic             row_valid [5];
  logic             row_ready [5];
  logic [WIDTH-1:0] row_data  [5];
  logic [1:0]       row_hops  [5];
  logic             row_local_valid [4];
  logic             row_local_ready [4];
  logic [WIDTH-1:0] row_local_data  [4];
  int               row_sent [4];
  int               row_seen [4];
  int               row_out_percent;

  assign row_valid[4] = 1'b0;
  assign row_data[4]  = '0;
  assign row_hops[4]  = '0;

  for (genvar column = 0; column < 4; column++) begin : g_row
    logic             take_valid;
    logic [WIDTH-1:0] take_data;

    kvp_lane_stage #(.WIDTH(WIDTH), .INJECT(1'b1)) u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .in_valid    (row_valid[column + 1]),
      .in_ready    (row_ready[column + 1]),
      .in_data     (row_data[column + 1]),
      .in_hops     (row_hops[column + 1]),
      .out_valid   (row_valid[column]),
      .out_ready   (row_ready[column]),
      .out_data    (row_data[column]),
      .out_hops    (row_hops[column]),
      .take_valid  (take_valid),
      .take_ready  (1'b1),
      .take_data   (take_data),
      .local_valid (row_local_valid[column]),
      .local_ready (row_local_ready[column]),
      .local_data  (row_local_data[column])
    );

    // every column always has a beat, numbered in order
    assign row_local_valid[column] = rst_n;
    assign row_local_data[column]  = {2'(column), (WIDTH-2)'(row_sent[column])};

    always @(posedge clk) begin
      if (!rst_n) row_sent[column] <= 0;
      else if (row_local_ready[column]) row_sent[column] <= row_sent[column] + 1;
    end
  end

  always @(negedge clk) row_ready[0] <= ($urandom_range(99) < row_out_percent);

  // order and hops per column at the west end
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int column = 0; column < 4; column++) row_seen[column] <= 0;
    end else if (row_valid[0] && row_ready[0]) begin
      int column;
      column = int'(row_data[0][WIDTH-1 -: 2]);
      if (row_hops[0] !== 2'(column)) fail($sformatf("row beat of column %0d has hops %0d", column, row_hops[0]));
      if (int'(row_data[0][WIDTH-3:0]) != row_seen[column]) fail($sformatf("row beat of column %0d out of order", column));
      row_seen[column] <= row_seen[column] + 1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int through_percent;
  int local_percent;
  int ready_percent;
  int take_ready_percent;

  // sources hold a beat until it is taken
  always @(negedge clk) begin
    if (!rst_n) begin
      ing_in_valid    <= 1'b0;
      val_in_valid    <= 1'b0;
      inj_in_valid    <= 1'b0;
      inj_local_valid <= 1'b0;
    end else begin
      ing_in_valid <= ($urandom_range(99) < through_percent);
      ing_in_data  <= WIDTH'($urandom);
      ing_in_hops  <= 2'($urandom);

      if (!val_in_valid || val_in_ready) begin
        val_in_valid <= ($urandom_range(99) < through_percent);
        val_in_data  <= WIDTH'($urandom);
        val_in_hops  <= 2'($urandom);
      end
      val_out_ready  <= ($urandom_range(99) < ready_percent);
      val_take_ready <= ($urandom_range(99) < take_ready_percent);

      if (!inj_in_valid || inj_in_ready) begin
        inj_in_valid <= ($urandom_range(99) < through_percent);
        inj_in_data  <= {1'b1, (WIDTH-1)'($urandom)};
        inj_in_hops  <= 2'($urandom_range(2));
      end
      if (!inj_local_valid || inj_local_ready) begin
        inj_local_valid <= ($urandom_range(99) < local_percent);
        inj_local_data  <= {1'b0, (WIDTH-1)'($urandom)};
      end
      inj_out_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int window_local;
  int window_through;
  int window_cycles;

  task automatic drain();
    through_percent = 0;
    local_percent   = 0;
    ready_percent   = 100;
    take_ready_percent = 100;
    repeat (20) @(posedge clk);
  endtask

  initial begin
    errors          = 0;
    cycle           = 0;
    rst_n           = 1'b0;
    val_out_stalled = 1'b0;
    inj_out_stalled = 1'b0;
    val_out_ready   = 1'b0;
    val_take_ready  = 1'b0;
    inj_out_ready   = 1'b0;
    ing_taken       = 0;
    ing_passed      = 0;
    val_sent        = 0;
    val_taken       = 0;
    val_passed      = 0;
    inj_through_out = 0;
    inj_local_out   = 0;
    through_percent = 60;
    local_percent   = 50;
    row_out_percent = 100;
    ready_percent   = 60;
    take_ready_percent = 60;
    repeat (4) @(posedge clk);
    @(negedge clk);
    // no transfer is taken in reset
    if (val_in_ready !== 1'b0 || inj_in_ready !== 1'b0) fail("lane stage ready high in reset");
    rst_n = 1'b1;

    // random traffic and stalls
    repeat (BEATS) @(posedge clk);
    drain();
    if (ing_take_expected.size() != 0 || ing_out_expected.size() != 0) fail("ingress beats left over");
    if (val_take_expected.size() != 0 || val_out_expected.size() != 0) fail("value beats left over");
    if (inj_through_expected.size() != 0 || inj_local_expected.size() != 0) fail("inject beats left over");
    if (ing_taken == 0 || ing_passed == 0 || val_taken == 0 || val_passed == 0) fail("take lanes saw no traffic");
    if (inj_through_out == 0 || inj_local_out == 0) fail("inject lane saw no traffic");

    // full rate: one beat per cycle through the value skid
    through_percent    = 100;
    ready_percent      = 100;
    take_ready_percent = 100;
    repeat (10) @(posedge clk);
    window_cycles = val_taken + val_passed;
    repeat (200) @(posedge clk);
    window_cycles = val_taken + val_passed - window_cycles;
    if (window_cycles < 199) fail($sformatf("value stage rate %0d beats in 200 cycles", window_cycles));
    drain();

    // fairness: both sources always valid, local gets one slot in four
    through_percent = 100;
    local_percent   = 100;
    ready_percent   = 100;
    repeat (10) @(posedge clk);
    window_local   = inj_local_out;
    window_through = inj_through_out;
    repeat (400) @(posedge clk);
    window_local   = inj_local_out - window_local;
    window_through = inj_through_out - window_through;
    $display("inject share under contention: local %0d, through %0d of 400", window_local, window_through);
    if (window_local < 100 || window_local > 101) fail("local share is not one in four");
    if (window_local + window_through < 399) fail("inject stage lost slots under contention");
    drain();

    // local alone takes every slot
    through_percent = 0;
    local_percent   = 100;
    ready_percent   = 100;
    repeat (10) @(posedge clk);
    window_local = inj_local_out;
    repeat (100) @(posedge clk);
    window_local = inj_local_out - window_local;
    if (window_local < 99) fail($sformatf("local alone got %0d of 100 slots", window_local));
    drain();

    // a full row: every column keeps a quarter of the west end
    begin
      int row_start [4];
      int share;
      repeat (50) @(posedge clk);
      for (int column = 0; column < 4; column++) row_start[column] = row_seen[column];
      repeat (1200) @(posedge clk);
      for (int column = 0; column < 4; column++) begin
        share = row_seen[column] - row_start[column];
        $display("row share of column %0d: %0d of 1200", column, share);
        if (share < 290) fail($sformatf("column %0d got %0d of 1200 slots", column, share));
      end
    end

    // a row that stalls at random still delivers every column in order
    row_out_percent = 50;
    repeat (2000) @(posedge clk);
    for (int column = 0; column < 4; column++) begin
      if (row_seen[column] < 100) fail($sformatf("column %0d starved behind random stalls", column));
    end

    if (errors == 0) begin
      $display("tb_lane_stage: 1 passed, 0 failed");
    end else begin
      $display("tb_lane_stage: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_lane_stage failed");
    end
    $finish;
  end

endmodule
