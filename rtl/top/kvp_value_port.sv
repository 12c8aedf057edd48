// ----------------------------------------------------------------------------
// kvp_value_port.sv  Value read channel to a row's value lane
// ----------------------------------------------------------------------------
module kvp_value_port
  import kvp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      rvalid,
  output logic                      rready,
  input  logic [LANE_BYTES*8-1:0]   rdata,
  input  logic [HOPS_W-1:0]         rid_column,
  input  logic                      rlast,
  input  logic [1:0]                rresp,

  output logic                      lane_valid,
  input  logic                      lane_ready,
  output logic [LANE_BYTES*8-1:0]   lane_data,
  output logic                      lane_last,
  output logic                      lane_error,
  output logic [HOPS_W-1:0]         lane_hops
);

  localparam int WIDTH = LANE_BYTES * 8 + 2 + HOPS_W;

  logic [WIDTH-1:0] in_data;
  logic [WIDTH-1:0] out_data;

  assign in_data = {rdata, rlast, |rresp, rid_column};

  // rready is the buffer's registered ready, low while in reset
  kvp_skid_buffer #(
    .WIDTH (WIDTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rvalid),
    .in_ready  (rready),
    .in_data   (in_data),
    .out_valid (lane_valid),
    .out_ready (lane_ready),
    .out_data  (out_data)
  );

  assign {lane_data, lane_last, lane_error, lane_hops} = out_data;

endmodule
