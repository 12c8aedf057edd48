// ----------------------------------------------------------------------------
// kvp_reset_sync.sv  Reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------------
module kvp_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  // asynchronous assert, release after two clock edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test mode the pin drives the reset directly, so scan can control it.
  assign rst_n = test_mode ? arst_n : stage[1];

endmodule
