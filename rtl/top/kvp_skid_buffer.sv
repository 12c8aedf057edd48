// ----------------------------------------------------------------------------
// kvp_skid_buffer.sv  Two-entry buffer with registered ready
// ----------------------------------------------------------------------------
module kvp_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             advance;

  assign take    = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (advance) begin
      out_valid  <= skid_valid | take;
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else begin
      skid_valid <= skid_valid | take;
      in_ready   <= ~(skid_valid | take);
    end
  end

  // payload
  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_data <= in_data;
    end
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
