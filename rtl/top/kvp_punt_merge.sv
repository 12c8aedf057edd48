// ----------------------------------------------------------------------------
// kvp_punt_merge.sv  Merge of both rows' punt lanes into the punt port
// ----------------------------------------------------------------------------
module kvp_punt_merge
  import kvp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [1:0]                 lane_valid,
  output logic [1:0]                 lane_ready,
  input  logic [PUNT_BYTES*8-1:0]    lane_data  [2],
  input  logic [PUNT_COUNT_W-1:0]    lane_bytes [2],
  input  logic [1:0]                 lane_last,
  input  logic [CONN_W-1:0]          lane_conn  [2],
  input  logic [SEQ_W-1:0]           lane_seq   [2],
  input  logic [HOPS_W-1:0]          lane_hops  [2],

  output logic                       tvalid,
  input  logic                       tready,
  output logic [LANE_BYTES*8-1:0]    tdata,
  output logic [LANE_BYTES-1:0]      tkeep,
  output logic                       tlast,
  output logic [CONN_W+HOPS_W:0]     tid,
  output logic [SEQ_W-1:0]           tuser
);

  localparam int LANE_WIDTH = PUNT_BYTES * 8 + PUNT_COUNT_W + 1 + CONN_W + SEQ_W + HOPS_W;
  localparam int PORT_WIDTH = PUNT_BYTES * 9 + 1 + (CONN_W + HOPS_W + 1) + SEQ_W;

  // The round-robin register is kept in equal copies, one for each group of
  // GROUP_BITS head bits and one for each row's pop, so that no select net
  // has to reach both rows' buffers and every row multiplexer.
  localparam int SELECT_GROUPS = 8;
  localparam int GROUP_BITS    = (LANE_WIDTH + SELECT_GROUPS - 1) / SELECT_GROUPS;
  localparam int SELECT_COPIES = SELECT_GROUPS + 2;
  localparam int POP_COPY      = SELECT_GROUPS;

  logic [1:0]                head_valid;
  logic [1:0]                head_pop;
  logic [LANE_WIDTH-1:0]     head_data [2];
  logic                      out_ready;
  logic [SELECT_COPIES-1:0]  prefer;
  logic [SELECT_COPIES-1:0]  grant;
  logic [LANE_WIDTH-1:0]     grant_head;
  logic                      grant_valid;
  logic [PUNT_BYTES*8-1:0]   grant_data;
  logic [PUNT_COUNT_W-1:0]   grant_bytes;
  logic                      grant_last;
  logic [CONN_W-1:0]         grant_conn;
  logic [SEQ_W-1:0]          grant_seq;
  logic [HOPS_W-1:0]         grant_hops;
  logic [PUNT_BYTES-1:0]     grant_keep;
  logic [PORT_WIDTH-1:0]     port_data;
  logic [PUNT_BYTES*8-1:0]   port_lane_data;
  logic [PUNT_BYTES-1:0]     port_keep;

  // lane input buffers
  for (genvar row = 0; row < 2; row++) begin : g_row
    kvp_skid_buffer #(
      .WIDTH (LANE_WIDTH)
    ) u_input (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_valid[row]),
      .in_ready  (lane_ready[row]),
      .in_data   ({lane_data[row], lane_bytes[row], lane_last[row], lane_conn[row], lane_seq[row], lane_hops[row]}),
      .out_valid (head_valid[row]),
      .out_ready (head_pop[row]),
      .out_data  (head_data[row])
    );
  end

  // round robin between rows, one lane beat per port beat
  always_comb begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      grant[copy] = head_valid[prefer[copy]] ? prefer[copy] : ~prefer[copy];
    end
  end

  assign grant_valid = |head_valid;
  assign head_pop[0] = out_ready & grant_valid & ~grant[POP_COPY];
  assign head_pop[1] = out_ready & grant_valid & grant[POP_COPY + 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer <= '0;
    end else if (out_ready & grant_valid) begin
      prefer <= ~grant;
    end
  end

  // row multiplexers by group
  always_comb begin
    for (int bit_index = 0; bit_index < LANE_WIDTH; bit_index++) begin
      grant_head[bit_index] = head_data[grant[bit_index / GROUP_BITS]][bit_index];
    end
  end

  assign {grant_data, grant_bytes, grant_last, grant_conn, grant_seq, grant_hops} = grant_head;

  // keep from byte count
  always_comb begin
    for (int i = 0; i < PUNT_BYTES; i++) begin
      grant_keep[i] = grant_bytes > PUNT_COUNT_W'(i);
    end
  end

  // port buffer
  kvp_skid_buffer #(
    .WIDTH (PORT_WIDTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (grant_valid),
    .in_ready  (out_ready),
    .in_data   ({grant_data, grant_keep, grant_last, grant[0], grant_hops, grant_conn, grant_seq}),
    .out_valid (tvalid),
    .out_ready (tready),
    .out_data  (port_data)
  );

  // upper half of the beat is always empty
  assign {port_lane_data, port_keep, tlast, tid, tuser} = port_data;
  assign tdata = {{(LANE_BYTES - PUNT_BYTES) * 8{1'b0}}, port_lane_data};
  assign tkeep = {{(LANE_BYTES - PUNT_BYTES){1'b0}}, port_keep};

endmodule
