// ----------------------------------------------------------------------------
// kvp_egress_port.sv  Row egress lane to its AXI4-Stream port
// ----------------------------------------------------------------------------
module kvp_egress_port
  import kvp_pkg::*;
#(
  parameter logic ROW = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      lane_valid,
  output logic                      lane_ready,
  input  logic [LANE_BYTES*8-1:0]   lane_data,
  input  logic [LANE_COUNT_W-1:0]   lane_bytes,
  input  logic                      lane_last,
  input  logic                      lane_error,
  input  logic [CONN_W-1:0]         lane_conn,
  input  logic [SEQ_W-1:0]          lane_seq,
  input  logic [HOPS_W-1:0]         lane_hops,

  output logic                      tvalid,
  input  logic                      tready,
  output logic [LANE_BYTES*8-1:0]   tdata,
  output logic [LANE_BYTES-1:0]     tkeep,
  output logic                      tlast,
  output logic [CONN_W+HOPS_W:0]    tid,
  output logic [SEQ_W:0]            tuser
);

  localparam int WIDTH = LANE_BYTES * 9 + 1 + (CONN_W + HOPS_W + 1) + (SEQ_W + 1);

  logic [LANE_BYTES-1:0] lane_keep;
  logic [WIDTH-1:0]      in_data;
  logic [WIDTH-1:0]      out_data;

  // keep from byte count
  always_comb begin
    for (int i = 0; i < LANE_BYTES; i++) begin
      lane_keep[i] = lane_bytes > LANE_COUNT_W'(i);
    end
  end

  // source slice is the row and the column counted in hops
  assign in_data = {lane_data, lane_keep, lane_last, ROW, lane_hops, lane_conn, lane_error, lane_seq};

  kvp_skid_buffer #(
    .WIDTH (WIDTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lane_valid),
    .in_ready  (lane_ready),
    .in_data   (in_data),
    .out_valid (tvalid),
    .out_ready (tready),
    .out_data  (out_data)
  );

  assign {tdata, tkeep, tlast, tid, tuser} = out_data;

endmodule
