// ----------------------------------------------------------------------------
// kvp_sram_256x128.sv  Behavioural 256x128 SRAM for unit tests
// ----------------------------------------------------------------------------
module kvp_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce && we) begin
      memory[addr] <= wdata;
    end
    if (ce && !we) begin
      rdata <= memory[addr];
    end
  end

endmodule
