// ----------------------------------------------------------------------------
// kvp_decimal_length.sv  Decimal byte count to data-block length
// ----------------------------------------------------------------------------
module kvp_decimal_length (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [55:0] in_digits,
  input  logic [4:0]  in_length,

  output logic        out_valid,
  output logic        out_ok,
  output logic [20:0] out_block_bytes
);

  localparam int MAX_VALUE = 1048576;

  // ---------------------------------------------------------------------------
  // Stage 1: digit check and right alignment
  // ---------------------------------------------------------------------------
  logic [3:0] digit [7];
  logic [6:0] is_digit;
  logic [3:0] aligned [7];
  logic       digits_ok;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      digit[i]    = 4'(in_digits[8*i +: 8] - 8'h30);
      is_digit[i] = in_digits[8*i +: 8] >= 8'h30 && in_digits[8*i +: 8] <= 8'h39;
    end
    digits_ok = in_length != 5'd0 && in_length <= 5'd7;
    for (int i = 0; i < 7; i++) begin
      if (5'(i) < in_length && !is_digit[i]) begin
        digits_ok = 1'b0;
      end
    end
    for (int j = 0; j < 7; j++) begin
      aligned[j] = 4'd0;
      for (int length = 1; length <= 7; length++) begin
        if (in_length == 5'(length) && j >= 7 - length) begin
          aligned[j] = digit[j - (7 - length)];
        end
      end
    end
  end

  logic       stage1_valid;
  logic       stage1_ok;
  logic [3:0] stage1_digit [7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_ok    <= digits_ok;
      stage1_digit <= aligned;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: weighted partial sums
  // ---------------------------------------------------------------------------
  logic [23:0] high_sum;
  logic [23:0] low_sum;

  always_comb begin
    high_sum = 24'(stage1_digit[0]) * 24'd1000000 + 24'(stage1_digit[1]) * 24'd100000
             + 24'(stage1_digit[2]) * 24'd10000   + 24'(stage1_digit[3]) * 24'd1000;
    low_sum  = 24'(stage1_digit[4]) * 24'd100 + 24'(stage1_digit[5]) * 24'd10
             + 24'(stage1_digit[6]);
  end

  logic        stage2_valid;
  logic        stage2_ok;
  logic [23:0] stage2_high;
  logic [23:0] stage2_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_ok   <= stage1_ok;
      stage2_high <= high_sum;
      stage2_low  <= low_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: range check and block length
  // ---------------------------------------------------------------------------
  logic [23:0] value;

  assign value = stage2_high + stage2_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      out_ok          <= stage2_ok && value <= 24'(MAX_VALUE);
      out_block_bytes <= 21'(value + 24'd2);
    end
  end

endmodule
