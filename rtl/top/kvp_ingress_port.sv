// ----------------------------------------------------------------------------
// kvp_ingress_port.sv  Ingress stream to a row's ingress lane
// ----------------------------------------------------------------------------
module kvp_ingress_port
  import kvp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      tvalid,
  output logic                      tready,
  input  logic [LANE_BYTES*8-1:0]   tdata,
  input  logic [LANE_BYTES-1:0]     tkeep,
  input  logic                      tlast,
  input  logic [HOPS_W-1:0]         tdest_column,
  input  logic [CONN_W-1:0]         tid,
  input  logic                      tuser,

  output logic                      lane_valid,
  output logic [LANE_BYTES*8-1:0]   lane_data,
  output logic [LANE_COUNT_W-1:0]   lane_bytes,
  output logic                      lane_last,
  output logic                      lane_open,
  output logic [CONN_W-1:0]         lane_conn,
  output logic [HOPS_W-1:0]         lane_hops,

  input  logic [COLUMNS-1:0]        slice_credit,
  output logic [COLUMNS-1:0]        credit
);

  logic [LANE_COUNT_W-1:0] keep_count;

  // byte count from a contiguous keep
  // Bit j of the count is set when the keep ends inside an odd multiple of
  // 2^j bytes, which takes two gate levels instead of an adder tree.
  always_comb begin
    for (int j = 0; j < LANE_COUNT_W; j++) begin
      keep_count[j] = 1'b0;
      for (int k = 1; k * (1 << j) <= LANE_BYTES; k += 2) begin
        if ((k + 1) * (1 << j) > LANE_BYTES) begin
          keep_count[j] = keep_count[j] | tkeep[k * (1 << j) - 1];
        end else begin
          keep_count[j] = keep_count[j] | (tkeep[k * (1 << j) - 1] & ~tkeep[(k + 1) * (1 << j) - 1]);
        end
      end
    end
  end

  // pin registers, which drive the lane into the row's first slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready     <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      tready     <= 1'b1;
      lane_valid <= tvalid & tready;
    end
  end

  always_ff @(posedge clk) begin
    lane_data  <= tdata;
    lane_bytes <= keep_count;
    lane_last  <= tlast;
    lane_open  <= tuser;
    lane_conn  <= tid;
    lane_hops  <= tdest_column;
  end

  // credits, none while in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= slice_credit;
    end
  end

endmodule
