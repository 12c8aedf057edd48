// ----------------------------------------------------------------------------
// kvp_sram_256x128.sv  Test stand-in for the 256x128 SRAM wrapper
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
    if (ce) begin
      if (we) begin
        memory[addr] <= wdata;
      end else begin
        rdata <= memory[addr];
      end
    end
  end

endmodule
