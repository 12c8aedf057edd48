// ----------------------------------------------------------------------------
// kvp_clock_gate.sv  Behavioural latch clock gate for unit tests
// ----------------------------------------------------------------------------
module kvp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable || scan_en;
    end
  end

  assign gclk = clk && enable_latched;

endmodule
