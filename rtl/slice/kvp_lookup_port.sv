// ----------------------------------------------------------------------------
// kvp_lookup_port.sv  Lookup request queue and response register
// ----------------------------------------------------------------------------
module kvp_lookup_port #(
  parameter int QUEUE_ROWS = 10
) (
  input  logic         clk,
  input  logic         rst_n,

  // key rows from the fan-out
  input  logic         chunk_valid,
  input  logic [127:0] chunk_data,
  input  logic [4:0]   chunk_bytes,
  input  logic         chunk_last,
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

  localparam int INDEX_W = $clog2(QUEUE_ROWS);
  localparam int COUNT_W = $clog2(QUEUE_ROWS + 1);

  // ---------------------------------------------------------------------------
  // Row queue
  // ---------------------------------------------------------------------------
  logic [127:0]       queue_data  [QUEUE_ROWS];
  logic [4:0]         queue_bytes [QUEUE_ROWS];
  logic               queue_last  [QUEUE_ROWS];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] queue_count;

  logic out_load;
  logic from_queue;
  logic bypass;
  logic push;

  assign out_load   = !lookup_req_valid || lookup_req_ready;
  assign from_queue = out_load && (queue_count != '0);
  assign bypass     = out_load && (queue_count == '0) && chunk_valid;
  assign push       = chunk_valid && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_W'(QUEUE_ROWS - 1)) ? '0 : write_index + 1'b1;
      end
      if (from_queue) begin
        read_index <= (read_index == INDEX_W'(QUEUE_ROWS - 1)) ? '0 : read_index + 1'b1;
      end
      queue_count <= queue_count + COUNT_W'(push) - COUNT_W'(from_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_index]  <= chunk_data;
      queue_bytes[write_index] <= chunk_bytes;
      queue_last[write_index]  <= chunk_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_req_valid <= 1'b0;
      chunk_credit     <= 1'b0;
    end else begin
      if (out_load) begin
        lookup_req_valid <= from_queue || bypass;
      end
      chunk_credit <= lookup_req_valid && lookup_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      lookup_req_key   <= queue_data[read_index];
      lookup_req_bytes <= queue_bytes[read_index];
      lookup_req_last  <= queue_last[read_index];
    end else if (bypass) begin
      lookup_req_key   <= chunk_data;
      lookup_req_bytes <= chunk_bytes;
      lookup_req_last  <= chunk_last;
    end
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

endmodule
