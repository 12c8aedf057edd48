// ----------------------------------------------------------------------------
// kvp_scanner.sv  Delimiter and line-end scan of a 16-byte word
// ----------------------------------------------------------------------------
module kvp_scanner (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_first,

  // The classes go to the line carry in the cycle the word arrives, so the
  // word reaches the token window one cycle after it is taken.
  output logic [15:0]  lane_sep,
  output logic [15:0]  lane_lf,

  output logic         first_eol_valid,
  output logic [3:0]   first_eol_lane,
  output logic         first_eol_cr
);

  // ---------------------------------------------------------------------------
  // Lane classes
  // ---------------------------------------------------------------------------
  logic [15:0] lane_valid;
  logic [15:0] is_space;
  logic [15:0] is_cr;
  logic [15:0] is_lf;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_valid[lane] = 5'(lane) < in_bytes;
      is_space[lane]   = lane_valid[lane] && in_data[8*lane +: 8] == 8'h20;
      is_cr[lane]      = lane_valid[lane] && in_data[8*lane +: 8] == 8'h0d;
      is_lf[lane]      = lane_valid[lane] && in_data[8*lane +: 8] == 8'h0a;
    end
  end

  // ---------------------------------------------------------------------------
  // First line end and its CR
  // ---------------------------------------------------------------------------
  logic       carry_cr;
  logic       eol_found;
  logic [3:0] eol_lane;
  logic       eol_cr;
  logic       last_is_cr;

  always_comb begin
    eol_found = 1'b0;
    eol_lane  = 4'd0;
    for (int lane = 15; lane >= 0; lane--) begin
      if (is_lf[lane]) begin
        eol_found = 1'b1;
        eol_lane  = 4'(lane);
      end
    end
    if (eol_lane == 4'd0) begin
      eol_cr = carry_cr && !in_first;
    end else begin
      eol_cr = is_cr[eol_lane - 4'd1];
    end
    last_is_cr = is_cr[4'(in_bytes - 5'd1)];
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  assign lane_sep = is_space | is_cr | is_lf;
  assign lane_lf  = is_lf;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_eol_valid <= 1'b0;
      carry_cr        <= 1'b0;
    end else begin
      first_eol_valid <= in_valid && eol_found;
      if (in_valid) begin
        carry_cr <= last_is_cr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      first_eol_lane <= eol_lane;
      first_eol_cr   <= eol_found && eol_cr;
    end
  end

endmodule
