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

  logic                    pin_valid;
  logic [LANE_BYTES*8-1:0] pin_data;
  logic [LANE_BYTES-1:0]   pin_keep;
  logic                    pin_last;
  logic [HOPS_W-1:0]       pin_column;
  logic [CONN_W-1:0]       pin_conn;
  logic                    pin_open;
  logic [LANE_COUNT_W-1:0] keep_count;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready    <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      tready    <= 1'b1;
      pin_valid <= tvalid & tready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data   <= tdata;
    pin_keep   <= tkeep;
    pin_last   <= tlast;
    pin_column <= tdest_column;
    pin_conn   <= tid;
    pin_open   <= tuser;
  end

  // byte count from a contiguous keep
  // Bit j of the count is set when the keep ends inside an odd multiple of
  // 2^j bytes, which takes two gate levels instead of an adder tree.
  always_comb begin
    for (int j = 0; j < LANE_COUNT_W; j++) begin
      keep_count[j] = 1'b0;
      for (int k = 1; k * (1 << j) <= LANE_BYTES; k += 2) begin
        if ((k + 1) * (1 << j) > LANE_BYTES) begin
          keep_count[j] = keep_count[j] | pin_keep[k * (1 << j) - 1];
        end else begin
          keep_count[j] = keep_count[j] | (pin_keep[k * (1 << j) - 1] & ~pin_keep[(k + 1) * (1 << j) - 1]);
        end
      end
    end
  end

  // lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_data  <= pin_data;
    lane_bytes <= keep_count;
    lane_last  <= pin_last;
    lane_open  <= pin_open;
    lane_conn  <= pin_conn;
    lane_hops  <= pin_column;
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
