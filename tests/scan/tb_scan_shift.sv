// ----------------------------------------------------------------------------
// tb_scan_shift.sv  Shift through the slice's compressed scan chains
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int PORTS  = 8;
  localparam int CYCLES = 2600;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             scan_en = 1'b1;
  logic             test_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;
  int               chains;
  int               ratio;

  kvp_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int               length [];
  logic [PORTS-1:0] applied [CYCLES];

  // ----------------------------------------------------------------------------
  // Chain lengths from the stitch report
  // ----------------------------------------------------------------------------
  // Each line of the report holds a chain, its group and one flop, in shift order.
  task automatic read_chains();
    string path;
    string flop;
    int    file;
    int    chain;
    int    group;
    int    skewed;
    if (!$value$plusargs("report=%s", path) || !$value$plusargs("chains=%d", chains)) begin
      $fatal(1, "scan shift: +report=STITCH_REPORT and +chains=COUNT are needed");
    end
    if (chains % PORTS != 0) begin
      $fatal(1, "scan shift: %0d chains do not split over %0d scan pins", chains, PORTS);
    end
    ratio = chains / PORTS;
    length = new[chains];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %s\n", chain, group, flop) == 3) begin
      if (chain < 0 || chain >= chains || group != chain / ratio) begin
        $fatal(1, "scan shift: report line for chain %0d in group %0d does not fit %0d chains", chain, group, chains);
      end
      length[chain]++;
    end
    $fclose(file);
    foreach (length[index]) begin
      if (length[index] == 0 || length[index] >= CYCLES / 2) begin
        $fatal(1, "scan shift: chain %0d has %0d flops in the report", index, length[index]);
      end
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
  function automatic logic chain_input(int chain, int cycle);
    int group  = chain / ratio;
    int member = chain % ratio;
    logic bit_in = applied[cycle][group];
    if (member != 0) begin
      bit_in ^= applied[cycle][(group + member) % PORTS];
    end
    return bit_in;
  endfunction

  function automatic logic expected(int group, int cycle);
    logic result = 1'b0;
    for (int member = 0; member < ratio; member++) begin
      int chain = group * ratio + member;
      result ^= chain_input(chain, cycle - length[chain]) ^ length[chain][0];
    end
    return result;
  endfunction

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------
  initial begin
    int longest;
    int compared;
    int mismatches;
    read_chains();
    longest = 0;
    foreach (length[index]) begin
      longest = length[index] > longest ? length[index] : longest;
    end

    compared = 0;
    mismatches = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      applied[cycle] = PORTS'($urandom);
      scan_in = applied[cycle];
      #4;
      // the last flop of a chain of L holds the bit applied L cycles ago
      if (cycle >= longest) begin
        for (int group = 0; group < PORTS; group++) begin
          compared++;
          if (scan_out[group] !== expected(group, cycle)) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("scan shift: cycle %0d scan_out[%0d] = %b, expected %b", cycle, group, scan_out[group],
                       expected(group, cycle));
            end
          end
        end
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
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
