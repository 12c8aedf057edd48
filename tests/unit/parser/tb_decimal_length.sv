// ----------------------------------------------------------------------------
// tb_decimal_length.sv  Self-checking testbench of the length converter
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_decimal_length;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid;
  logic [55:0] in_digits;
  logic [4:0]  in_length;
  logic        out_valid;
  logic        out_ok;
  logic [20:0] out_block_bytes;

  always #0.5 clk = ~clk;

  kvp_decimal_length u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_digits       (in_digits),
    .in_length       (in_length),
    .out_valid       (out_valid),
    .out_ok          (out_ok),
    .out_block_bytes (out_block_bytes)
  );

  // ---------------------------------------------------------------------------
  // Expected results, in input order
  // ---------------------------------------------------------------------------
  bit          expect_ok [$];
  int          expect_bytes [$];
  int          errors = 0;
  int          checked = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      bit ok;
      int bytes;
      ok = expect_ok.pop_front();
      bytes = expect_bytes.pop_front();
      checked++;
      if (out_ok != ok || (ok && out_block_bytes != 21'(bytes))) begin
        errors++;
        if (errors < 10) $display("ERROR: ok %0d bytes %0d, expected ok %0d bytes %0d", out_ok, out_block_bytes, ok, bytes);
      end
    end
  end

  // one token of up to 16 bytes, as the token walk sends it
  task automatic send(string text);
    int value = 0;
    bit ok = text.len() >= 1 && text.len() <= 7;
    @(negedge clk);
    in_digits = '0;
    for (int i = 0; i < text.len(); i++) begin
      if (i < 7) in_digits[8*i +: 8] = text[i];
      if (text[i] < "0" || text[i] > "9") ok = 1'b0;
      value = value * 10 + (text[i] - "0");
    end
    ok = ok && value <= 1048576;
    in_length = 5'(text.len());
    in_valid = 1'b1;
    expect_ok.push_back(ok);
    expect_bytes.push_back(value + 2);
    @(negedge clk);
    in_valid = 1'b0;
    if ($urandom_range(3) == 0) @(negedge clk);
  endtask

  initial begin
    string fixed [12] = '{"0", "5", "1048576", "1048577", "9999999", "0000000", "00000001", "12a", "x", "", "1000000", "0000123"};
    in_valid = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    foreach (fixed[i]) send(fixed[i]);
    for (int n = 0; n < 2000; n++) begin
      string text;
      int length;
      text = "";
      length = $urandom_range(8, 1);
      for (int i = 0; i < length; i++) begin
        text = {text, string'(8'($urandom_range(20) == 0 ? 8'h3a : $urandom_range(8'h39, 8'h30)))};
      end
      send(text);
    end
    repeat (6) @(posedge clk);
    if (expect_ok.size() != 0) begin
      errors++;
      $display("ERROR: %0d results missing", expect_ok.size());
    end
    $display("tb_decimal_length: %0d checked, %0d errors", checked, errors);
    if (errors == 0) $display("PASS tb_decimal_length");
    else $display("FAIL tb_decimal_length");
    $finish;
  end

endmodule
