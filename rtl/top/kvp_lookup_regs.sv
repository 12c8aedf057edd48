// ----------------------------------------------------------------------------
// kvp_lookup_regs.sv  Lookup request and response registers of a slice
// ----------------------------------------------------------------------------
module kvp_lookup_regs
  import kvp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      slice_req_valid,
  output logic                      slice_req_ready,
  input  logic [WORD_BYTES*8-1:0]   slice_req_key,
  input  logic [WORD_COUNT_W-1:0]   slice_req_bytes,
  input  logic                      slice_req_last,

  output logic                      req_valid,
  input  logic                      req_ready,
  output logic [WORD_BYTES*8-1:0]   req_key,
  output logic [WORD_COUNT_W-1:0]   req_bytes,
  output logic                      req_last,

  input  logic                      rsp_valid,
  input  logic                      rsp_hit,
  input  logic [FLAGS_W-1:0]        rsp_flags,
  input  logic [LENGTH_W-1:0]       rsp_length,

  output logic                      slice_rsp_valid,
  output logic                      slice_rsp_hit,
  output logic [FLAGS_W-1:0]        slice_rsp_flags,
  output logic [LENGTH_W-1:0]       slice_rsp_length
);

  localparam int WIDTH = WORD_BYTES * 8 + WORD_COUNT_W + 1;

  logic [WIDTH-1:0] out_data;

  // request
  kvp_skid_buffer #(
    .WIDTH (WIDTH)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (slice_req_valid),
    .in_ready  (slice_req_ready),
    .in_data   ({slice_req_key, slice_req_bytes, slice_req_last}),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  (out_data)
  );

  assign {req_key, req_bytes, req_last} = out_data;

  // response, no flow control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rsp_valid <= 1'b0;
    end else begin
      slice_rsp_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_rsp_hit    <= rsp_hit;
    slice_rsp_flags  <= rsp_flags;
    slice_rsp_length <= rsp_length;
  end

endmodule
