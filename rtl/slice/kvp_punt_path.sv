// ----------------------------------------------------------------------------
// kvp_punt_path.sv  Punted command hold and per-connection fences
// ----------------------------------------------------------------------------
module kvp_punt_path (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         punt_valid,
  output logic         punt_ready,
  input  logic [127:0] punt_data,
  input  logic [4:0]   punt_bytes,
  input  logic         punt_first,
  input  logic         punt_last,
  input  logic [5:0]   punt_conn,
  input  logic [15:0]  punt_seq,
  input  logic [15:0]  punt_wait,
  input  logic [15:0]  keys_done,

  output logic         pch_valid,
  input  logic         pch_ready,
  output logic [127:0] pch_data,
  output logic [4:0]   pch_bytes,
  output logic         pch_last,
  output logic [5:0]   pch_conn,
  output logic [15:0]  pch_seq,

  output logic [63:0]  fenced,
  input  logic         fence_set,
  input  logic [5:0]   fence_set_conn,
  input  logic [15:0]  fence_set_seq,
  input  logic         conn_open,
  input  logic [5:0]   conn_open_conn,

  input  logic         fence_clear_valid,
  input  logic [5:0]   fence_clear_conn,
  input  logic [15:0]  fence_clear_seq,
  output logic         fence_clear_done,
  output logic         fence_clear_lifted
);

  // ==========================================================================
  // Command hold
  // ==========================================================================
  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         last;
    logic [5:0]   conn;
    logic [15:0]  seq;
    logic [15:0]  wait_count;
  } chunk_t;

  chunk_t main_chunk;
  logic   main_valid;
  logic   main_released;
  logic   push;
  logic   pop;
  logic   output_load;

  logic [15:0] incoming_lag;
  logic [15:0] main_lag;
  logic        incoming_released;
  logic        main_reached;

  // Only a command's first chunk waits for earlier keys. The difference is
  // taken as signed 16 bits, so the counters may wrap.
  assign incoming_lag      = keys_done - punt_wait;
  assign main_lag          = keys_done - main_chunk.wait_count;
  assign incoming_released = ~punt_first | ~incoming_lag[15];
  assign main_reached      = ~main_lag[15];

  // only the sign of each difference is used
  logic unused_lag;
  assign unused_lag = &{1'b0, incoming_lag[14:0], main_lag[14:0]};

  assign output_load = ~pch_valid | pch_ready;
  assign pop         = main_valid & main_released & output_load;
  assign punt_ready  = ~main_valid | pop;
  assign push        = punt_valid & punt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
    end else if (punt_ready) begin
      main_valid <= punt_valid;
    end
  end

  // release flag follows keys_done while the chunk waits
  always_ff @(posedge clk) begin
    if (push) begin
      main_chunk.data       <= punt_data;
      main_chunk.bytes      <= punt_bytes;
      main_chunk.last       <= punt_last;
      main_chunk.conn       <= punt_conn;
      main_chunk.seq        <= punt_seq;
      main_chunk.wait_count <= punt_wait;
      main_released         <= incoming_released;
    end else begin
      main_released <= main_released | main_reached;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pch_valid <= 1'b0;
    end else if (output_load) begin
      pch_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pch_data  <= main_chunk.data;
      pch_bytes <= main_chunk.bytes;
      pch_last  <= main_chunk.last;
      pch_conn  <= main_chunk.conn;
      pch_seq   <= main_chunk.seq;
    end
  end

  // ==========================================================================
  // Fence table
  // ==========================================================================
  logic [15:0] recorded_seq [64];

  logic        clear_valid;
  logic [5:0]  clear_conn;
  logic [15:0] clear_seq;
  logic        read_valid;
  logic [5:0]  read_conn;
  logic [15:0] read_seq;
  logic [15:0] read_recorded;
  logic        read_fenced;
  logic        read_raced;
  logic        lift;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= fence_clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fence_clear_valid) begin
      clear_conn <= fence_clear_conn;
      clear_seq  <= fence_clear_seq;
    end
  end

  // Read the table entry, and note a set for the same connection in this
  // cycle, because the entry read here does not show it yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_valid) begin
      read_conn     <= clear_conn;
      read_seq      <= clear_seq;
      read_recorded <= recorded_seq[clear_conn];
      read_fenced   <= fenced[clear_conn];
      read_raced    <= fence_set && (fence_set_conn == clear_conn);
    end
  end

  // compare and lift, a set in this cycle wins as well
  assign lift = read_valid & read_fenced & (read_recorded == read_seq) & ~read_raced &
                ~(fence_set && fence_set_conn == read_conn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fenced <= '0;
    end else begin
      for (int conn = 0; conn < 64; conn++) begin
        if (fence_set && fence_set_conn == 6'(conn)) begin
          fenced[conn] <= 1'b1;
        end else if ((conn_open && conn_open_conn == 6'(conn)) || (lift && read_conn == 6'(conn))) begin
          fenced[conn] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int conn = 0; conn < 64; conn++) begin
      if (fence_set && fence_set_conn == 6'(conn)) begin
        recorded_seq[conn] <= fence_set_seq;
      end
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_clear_done   <= 1'b0;
      fence_clear_lifted <= 1'b0;
    end else begin
      fence_clear_done   <= read_valid;
      fence_clear_lifted <= lift;
    end
  end

endmodule
