// ----------------------------------------------------------------------------
// kvp_value_gather.sv  Value beats into the reorder buffer ring
// ----------------------------------------------------------------------------
module kvp_value_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // value beats
  input  logic         val_valid,
  output logic         val_ready,
  input  logic [511:0] val_data,
  input  logic         val_last,
  input  logic         val_error,

  // hit lengths in lookup order
  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [19:0]  hit_length,

  // value completion
  output logic         value_done,
  output logic         value_error,

  // ring rows to the assembler
  output logic         ring_row_written,
  input  logic         ring_read,
  output logic         ring_read_valid,
  output logic [127:0] ring_read_data
);

  // ---------------------------------------------------------------------------
  // Hit length queue
  // ---------------------------------------------------------------------------
  logic [19:0] length_queue [2];
  logic        length_head;
  logic        length_tail;
  logic [1:0]  length_count;
  logic        length_push;
  logic        length_pop;
  logic [1:0]  length_count_next;

  assign length_push       = hit_valid && hit_ready;
  assign length_count_next = length_count + 2'(length_push) - 2'(length_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_head  <= 1'b0;
      length_tail  <= 1'b0;
      length_count <= '0;
      hit_ready    <= 1'b0;
    end else begin
      if (length_pop) begin
        length_head <= !length_head;
      end
      if (length_push) begin
        length_tail <= !length_tail;
      end
      length_count <= length_count_next;
      hit_ready    <= (length_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (length_push) begin
      length_queue[length_tail] <= hit_length;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat acceptance
  // ---------------------------------------------------------------------------
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [2:0]   beat_rows;
  logic [1:0]   beat_row;
  logic         beat_last;
  logic         beat_error;
  logic         value_sticky_error;

  // bytes still to come of the current value, loaded from the length queue
  logic         remaining_valid;
  logic [19:0]  remaining;
  logic         remaining_large;

  logic         accept;
  logic [2:0]   rows_now;
  logic         write_row;
  logic         beat_finish;
  logic         beat_valid_next;
  logic         remaining_valid_next;

  assign accept          = val_valid && val_ready;
  assign rows_now        = remaining_large ? 3'd4 : 3'(remaining[5:4]) + 3'(remaining[3:0] != 4'd0);
  assign length_pop      = !remaining_valid && (length_count != 2'd0);

  assign beat_finish          = beat_valid && ((beat_rows == 3'd0) || ((beat_rows == 3'd1) && write_row));
  assign beat_valid_next      = (beat_valid && !beat_finish) || accept;
  assign remaining_valid_next = length_pop || (remaining_valid && !(accept && val_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid      <= 1'b0;
      remaining_valid <= 1'b0;
      val_ready       <= 1'b0;
    end else begin
      beat_valid      <= beat_valid_next;
      remaining_valid <= remaining_valid_next;
      val_ready       <= !beat_valid_next && remaining_valid_next;
    end
  end

  // whether 64 bytes or more remain is registered beside the count
  always_ff @(posedge clk) begin
    if (length_pop) begin
      remaining       <= length_queue[length_head];
      remaining_large <= (length_queue[length_head][19:6] != 14'd0);
    end else if (accept) begin
      remaining       <= remaining_large ? {remaining[19:6] - 14'd1, remaining[5:0]} : 20'd0;
      remaining_large <= (remaining[19:6] > 14'd1);
    end
  end

  logic beat_clock;

  kvp_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data  <= val_data;
    beat_last  <= val_last;
    beat_error <= val_error;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_rows <= rows_now;
      beat_row  <= 2'd0;
    end else if (write_row) begin
      beat_rows <= beat_rows - 3'd1;
      beat_row  <= beat_row + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_done         <= 1'b0;
      value_error        <= 1'b0;
      value_sticky_error <= 1'b0;
    end else begin
      value_done  <= beat_finish && beat_last;
      value_error <= value_sticky_error || beat_error;
      if (beat_finish) begin
        value_sticky_error <= beat_last ? 1'b0 : (value_sticky_error || beat_error);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reorder buffer ring
  // ---------------------------------------------------------------------------
  // Reads from the assembler take the port whenever they come, so the
  // assembler knows the return cycle. Writes use every other cycle.
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic         ring_room;
  logic [8:0]   ring_count_next;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic         read_stage;

  // room is registered from the next pointers, so it never overstates
  assign write_row       = beat_valid && (beat_rows != 3'd0) && !ring_read && ring_room;
  assign ring_count_next = write_pointer - read_pointer + 9'(write_row) - 9'(ring_read);

  assign ram_ce    = ring_read || write_row;
  assign ram_we    = !ring_read;
  assign ram_addr  = ring_read ? read_pointer[7:0] : write_pointer[7:0];
  assign ram_wdata = beat_data[128*beat_row +: 128];

  kvp_sram_256x128 u_reorder_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer    <= '0;
      read_pointer     <= '0;
      ring_room        <= 1'b0;
      read_stage       <= 1'b0;
      ring_read_valid  <= 1'b0;
      ring_row_written <= 1'b0;
    end else begin
      if (write_row) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (ring_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      ring_room        <= (ring_count_next != 9'd256);
      read_stage       <= ring_read;
      ring_read_valid  <= read_stage;
      ring_row_written <= write_row;
    end
  end

  // Read data register at the macro, loaded every cycle with no logic in
  // front of it; ring_read_valid marks the cycles that carry a read.
  always_ff @(posedge clk) begin
    ring_read_data <= ram_rdata;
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

  ring_read_not_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    ring_read |-> (write_pointer != read_pointer));
  beat_has_length : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    accept |-> remaining_valid);

endmodule
