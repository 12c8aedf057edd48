// ----------------------------------------------------------------------------
// tb_top_scan_shift.sv  Shift through every scan chain of the top
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_top_scan_shift;

  localparam int PINS   = 73;
  localparam int CYCLES = 2600;
  localparam int LIMIT  = 512;

  logic            clk = 1'b0;
  logic            pclk = 1'b0;
  logic            rst_n = 1'b1;
  logic            presetn = 1'b1;
  logic            scan_en = 1'b1;
  logic            test_mode = 1'b1;
  logic [PINS-1:0] scan_in = '0;
  wire  [PINS-1:0] scan_out;

  ballast_kvp dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int              chains;
  int              out_pin [LIMIT];
  int              length [LIMIT];
  int              head [LIMIT][2];
  logic [PINS-1:0] applied [CYCLES];

  // ----------------------------------------------------------------------------
  // Chains from the scan map
  // ----------------------------------------------------------------------------
  // Each line holds a chain's scan_out pin, its length and the one or two
  // scan_in pins XORed at its head (-1 for none).
  task automatic read_map();
    string path;
    int    file;
    int    pin;
    int    flops;
    int    first;
    int    second;
    int    skewed;
    if (!$value$plusargs("map=%s", path)) begin
      $fatal(1, "scan shift: +map=SCAN_MAP is needed");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    chains = 0;
    while ($fscanf(file, "%d %d %d %d\n", pin, flops, first, second) == 4) begin
      if (chains == LIMIT || pin < 0 || pin >= PINS || first < 0 || first >= PINS || second >= PINS
          || flops <= 0 || flops >= CYCLES / 2) begin
        $fatal(1, "scan shift: map line %0d (%0d %0d %0d %0d) does not fit", chains, pin, flops, first, second);
      end
      out_pin[chains] = pin;
      length[chains] = flops;
      head[chains][0] = first;
      head[chains][1] = second;
      chains++;
    end
    $fclose(file);
    if (chains == 0) begin
      $fatal(1, "scan shift: no chains in %s", path);
    end

    // A deliberate error in one predicted length, to see the bench fail
    if ($value$plusargs("skew=%d", skewed)) begin
      length[skewed]++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Expected compactor output
  // ----------------------------------------------------------------------------
  // Every SDFH inverts, so a chain of odd length complements its data.
  function automatic logic expected(int pin, int cycle);
    logic result = 1'b0;
    for (int chain = 0; chain < chains; chain++) begin
      if (out_pin[chain] == pin) begin
        int   loaded = cycle - length[chain];
        logic bit_in = applied[loaded][head[chain][0]];
        if (head[chain][1] >= 0) begin
          bit_in ^= applied[loaded][head[chain][1]];
        end
        result ^= bit_in ^ length[chain][0];
      end
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------
  // Both clocks shift together, each domain on its own chains
  initial begin
    int longest;
    int compared;
    int mismatches;
    bit used [PINS];
    read_map();
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      used[out_pin[chain]] = 1'b1;
    end
    for (int pin = 0; pin < PINS; pin++) begin
      if (!used[pin]) begin
        $fatal(1, "scan shift: no chain ends at scan_out[%0d]", pin);
      end
    end

    compared = 0;
    mismatches = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int pin = 0; pin < PINS; pin++) begin
        applied[cycle][pin] = 1'($urandom);
      end
      scan_in = applied[cycle];
      #4;
      // the last flop of a chain of L holds the bit applied L cycles ago
      if (cycle >= longest) begin
        for (int pin = 0; pin < PINS; pin++) begin
          compared++;
          if (scan_out[pin] !== expected(pin, cycle)) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("scan shift: cycle %0d scan_out[%0d] = %b, expected %b", cycle, pin, scan_out[pin],
                       expected(pin, cycle));
            end
          end
        end
      end
      #1 clk = 1'b1;
      pclk = 1'b1;
      #5 clk = 1'b0;
      pclk = 1'b0;
    end

    $display("scan shift: %0d cycles, %0d chains of %0d flops at most, %0d output bits compared, %0d mismatches",
             CYCLES, chains, longest, compared, mismatches);
    if (compared == 0 || mismatches != 0) begin
      $error("scan shift: FAIL");
    end else begin
      $display("scan shift: PASS");
    end
    $finish;
  end

endmodule
