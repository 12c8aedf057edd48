// ----------------------------------------------------------------------------
// kvp_sram_64x28.sv  Test stand-in for the 64x28 SRAM wrapper
// ----------------------------------------------------------------------------
module kvp_sram_64x28 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic [27:0] memory [64];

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
