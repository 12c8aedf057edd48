// ----------------------------------------------------------------------------
// kvp_lookup_port.sv  Lookup request queue and response register
// ----------------------------------------------------------------------------
module kvp_lookup_port #(
  parameter int QUEUE_ROWS      = 8,
  parameter int PENDING_ENTRIES = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // key chunks of the get stream
  input  logic         get_valid,
  input  logic         get_ready,
  input  logic [1:0]   get_kind,
  input  logic [127:0] get_data,
  input  logic [4:0]   get_bytes,
  input  logic         get_last,
  output logic         chunk_credit,

  // slice lookup port
  output logic         lookup_req_valid,
  input  logic         lookup_req_ready,
  output logic [127:0] lookup_req_key,
  output logic [4:0]   lookup_req_bytes,
  output logic         lookup_req_last,
  input  logic         lookup_rsp_valid,
  input  logic         lookup_rsp_hit,
  input  logic [31:0]  lookup_rsp_flags,
  input  logic [19:0]  lookup_rsp_length,

  // registered response
  output logic         rsp_valid,
  output logic         rsp_hit,
  output logic [31:0]  rsp_flags,
  output logic [19:0]  rsp_length
);

  // QUEUE_ROWS is a power of two, so the indexes wrap by themselves
  localparam int INDEX_W = $clog2(QUEUE_ROWS);
  localparam int COUNT_W = $clog2(QUEUE_ROWS + 1);

  // ---------------------------------------------------------------------------
  // Row queue
  // ---------------------------------------------------------------------------
  // Key chunks are taken in the cycle that the get stream transfers them,
  // beside the fan-out's own register, to keep the lookup latency short.
  logic chunk_valid;

  assign chunk_valid = get_valid && get_ready && (get_kind == 2'd0);

  logic [127:0]       queue_data  [QUEUE_ROWS];
  logic [4:0]         queue_bytes [QUEUE_ROWS];
  logic               queue_last  [QUEUE_ROWS];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] queue_count;

  logic       out_free;
  logic       out_load;
  logic       from_queue;
  logic       bypass;
  logic       push;
  logic [5:0] pending;
  logic [5:0] pending_next;

  // Keys awaiting a response are counted from their last beat leaving to
  // their registered response. No beat is loaded while all entries are in
  // use. The load check counts the beat in the register as gone, which is
  // exact whenever the register is free, and keeps ready off the count.
  logic [5:0] pending_if_sent;

  assign pending_next    = pending + 6'(lookup_req_valid && lookup_req_ready && lookup_req_last) - 6'(rsp_valid);
  assign pending_if_sent = pending + 6'(lookup_req_valid && lookup_req_last) - 6'(rsp_valid);
  assign out_free        = !lookup_req_valid || lookup_req_ready;
  assign out_load        = out_free && (pending_if_sent < 6'(PENDING_ENTRIES));
  assign from_queue   = out_load && (queue_count != '0);
  assign bypass       = out_load && (queue_count == '0) && chunk_valid;
  assign push         = chunk_valid && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (from_queue) begin
        read_index <= read_index + 1'b1;
      end
      queue_count <= queue_count + COUNT_W'(push) - COUNT_W'(from_queue);
    end
  end

  for (genvar r = 0; r < QUEUE_ROWS; r++) begin : g_queue_row
    logic         row_clock;
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         last;

    kvp_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (push && (write_index == INDEX_W'(r))),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      data  <= get_data;
      bytes <= get_bytes;
      last  <= get_last;
    end

    assign queue_data[r]  = data;
    assign queue_bytes[r] = bytes;
    assign queue_last[r]  = last;
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_req_valid <= 1'b0;
      chunk_credit     <= 1'b0;
      pending          <= '0;
    end else begin
      if (out_free) begin
        lookup_req_valid <= from_queue || bypass;
      end
      pending <= pending_next;
      chunk_credit <= lookup_req_valid && lookup_req_ready;
    end
  end

  logic request_clock;

  kvp_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (from_queue || bypass),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  // A bypass happens only with the queue empty, so the data select needs
  // the queue count alone and stays off the pending check.
  logic queue_filled;

  assign queue_filled = (queue_count != '0);

  always_ff @(posedge request_clock) begin
    lookup_req_key   <= queue_filled ? queue_data[read_index]  : get_data;
    lookup_req_bytes <= queue_filled ? queue_bytes[read_index] : get_bytes;
    lookup_req_last  <= queue_filled ? queue_last[read_index]  : get_last;
  end

  // ---------------------------------------------------------------------------
  // Response register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= lookup_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_hit    <= lookup_rsp_hit;
    rsp_flags  <= lookup_rsp_flags;
    rsp_length <= lookup_rsp_length;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The checks start once rst_n has been low at three edges in a row. Before
  // that the unreset copies of rst_n hold their power-up values, and a
  // two-state start can show 1 before any reset has acted. The bits below
  // are two-state, so they start at 0, and only the checks read them.
  bit [1:0] reset_edges;
  bit       checks_on;

  always_ff @(posedge clk) begin
    reset_edges <= {reset_edges[0], !rst_n};
    if (&reset_edges && !rst_n) begin
      checks_on <= 1'b1;
    end
  end

  queue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    push |-> ((queue_count != COUNT_W'(QUEUE_ROWS)) || from_queue));
  pending_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    pending <= 6'(PENDING_ENTRIES));

endmodule
