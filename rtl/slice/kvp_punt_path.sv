// ----------------------------------------------------------------------------
// kvp_punt_path.sv  Punted command hold and per-connection fences
// ----------------------------------------------------------------------------
module kvp_punt_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  input  logic         stage_set,
  input  logic [5:0]   stage_set_conn,
  input  logic         step_set,
  input  logic [5:0]   step_set_conn,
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

  chunk_t incoming;
  chunk_t main_chunk;
  chunk_t skid_chunk;
  logic   main_valid;
  logic   skid_valid;
  logic   main_released;
  logic   skid_released;
  logic   push;
  logic   pop;
  logic   main_load;
  logic   skid_load;
  logic   output_load;

  logic [15:0] incoming_lag;
  logic [15:0] main_lag;
  logic [15:0] skid_lag;
  logic        incoming_released;
  logic        main_reached;
  logic        skid_reached;

  assign incoming.data       = punt_data;
  assign incoming.bytes      = punt_bytes;
  assign incoming.last       = punt_last;
  assign incoming.conn       = punt_conn;
  assign incoming.seq        = punt_seq;
  assign incoming.wait_count = punt_wait;

  // Only a command's first chunk waits for earlier keys. The difference is
  // taken as signed 16 bits, so the counters may wrap.
  assign incoming_lag      = keys_done - punt_wait;
  assign main_lag          = keys_done - main_chunk.wait_count;
  assign skid_lag          = keys_done - skid_chunk.wait_count;
  assign incoming_released = ~punt_first | ~incoming_lag[15];
  assign main_reached      = ~main_lag[15];
  assign skid_reached      = ~skid_lag[15];

  // only the sign of each difference is used
  logic unused_lag;
  assign unused_lag = &{1'b0, incoming_lag[14:0], main_lag[14:0], skid_lag[14:0]};

  // Two entries keep punt_ready registered, so the gearbox's ready does not
  // reach the parser in the same cycle.
  logic accepting;

  // no transfer is taken while the stage is in reset
  always_ff @(posedge clk) begin
    accepting <= rst_n;
  end

  assign punt_ready  = accepting & ~skid_valid;
  assign push        = punt_valid & punt_ready;
  assign output_load = ~pch_valid | pch_ready;
  assign pop         = main_valid & main_released & output_load;
  assign main_load   = (~main_valid | pop) & (skid_valid | push);
  assign skid_load   = push & main_valid & ~pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!main_valid || pop) begin
        main_valid <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  logic main_clk;
  logic skid_clk;

  kvp_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  kvp_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_chunk <= skid_valid ? skid_chunk : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_chunk <= incoming;
  end

  // release flags follow keys_done while a chunk waits
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_released <= skid_valid ? (skid_released | skid_reached) : incoming_released;
    end else begin
      main_released <= main_released | main_reached;
    end
    if (skid_load) begin
      skid_released <= incoming_released;
    end else begin
      skid_released <= skid_released | skid_reached;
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

  logic pch_clk;

  kvp_clock_gate u_pch_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (pch_clk)
  );

  always_ff @(posedge pch_clk) begin
    pch_data  <= main_chunk.data;
    pch_bytes <= main_chunk.bytes;
    pch_last  <= main_chunk.last;
    pch_conn  <= main_chunk.conn;
    pch_seq   <= main_chunk.seq;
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
  logic        lift_entry;
  logic        lift;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= fence_clear_valid;
    end
  end

  logic clear_clk;

  kvp_clock_gate u_clear_gate (
    .clk     (clk),
    .enable  (fence_clear_valid),
    .scan_en (scan_en),
    .gclk    (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    clear_conn <= fence_clear_conn;
    clear_seq  <= fence_clear_seq;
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

  logic read_clk;

  kvp_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (clear_valid),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_conn     <= clear_conn;
    read_seq      <= clear_seq;
    read_recorded <= recorded_seq[clear_conn];
    read_fenced   <= fenced[clear_conn];
    read_raced    <= fence_set && (fence_set_conn == clear_conn);
  end

  // Compare and lift. A fence that the aligner has decided but not yet set
  // stops the lift as well, because the command behind it saw the fence
  // standing.
  assign lift_entry = read_valid & read_fenced & (read_recorded == read_seq) & ~read_raced &
                      ~(fence_set && fence_set_conn == read_conn) &
                      ~(stage_set && stage_set_conn == read_conn);

  // A fence decided in this cycle comes late, so it stops only the answer.
  // The entry is cleared all the same and set again from the aligner's
  // stage, which the aligner reads until then.
  assign lift = lift_entry & ~(step_set && step_set_conn == read_conn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fenced <= '0;
    end else begin
      for (int conn = 0; conn < 64; conn++) begin
        if (fence_set && fence_set_conn == 6'(conn)) begin
          fenced[conn] <= 1'b1;
        end else if ((conn_open && conn_open_conn == 6'(conn)) || (lift_entry && read_conn == 6'(conn))) begin
          fenced[conn] <= 1'b0;
        end
      end
    end
  end

  // one clock gate per recorded sequence number
  for (genvar conn = 0; conn < 64; conn++) begin : g_recorded
    logic recorded_clk;

    kvp_clock_gate u_recorded_gate (
      .clk     (clk),
      .enable  (fence_set && fence_set_conn == 6'(conn)),
      .scan_en (scan_en),
      .gclk    (recorded_clk)
    );

    logic [15:0] seq;

    always_ff @(posedge recorded_clk) begin
      seq <= fence_set_seq;
    end

    assign recorded_seq[conn] = seq;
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
