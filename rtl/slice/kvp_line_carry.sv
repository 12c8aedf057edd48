// ----------------------------------------------------------------------------
// kvp_line_carry.sv  Carried token rows and contiguous word stream
// ----------------------------------------------------------------------------
module kvp_line_carry (
  input  logic         clk,
  input  logic         rst_n,

  // scanned words
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [5:0]   in_conn,
  input  logic [15:0]  in_sep,
  input  logic [15:0]  in_lf,
  output logic         word_ready,

  // packet context
  input  logic         ctx_valid,
  output logic         ctx_ready,
  input  logic [5:0]   ctx_conn,
  input  logic [2:0]   ctx_mode,
  input  logic [24:0]  ctx_payload,
  input  logic [15:0]  ctx_seq,
  input  logic         early_valid,
  input  logic [5:0]   early_conn,
  input  logic         merge_valid,
  input  logic         merge_behind,
  input  logic [5:0]   merge_conn,
  output logic         merge_take,

  // two-word window
  output logic         w0_valid,
  output logic [127:0] w0_data,
  output logic [15:0]  w0_sep,
  output logic [15:0]  w0_lf,
  output logic [15:0]  w0_text,
  output logic [4:0]   w0_bytes,
  output logic         w0_first,
  output logic         w0_last,
  output logic [5:0]   w0_conn,
  output logic [2:0]   w0_mode,
  output logic [24:0]  w0_payload,
  output logic [15:0]  w0_seq,
  output logic [3:0]   w0_offset_next,
  output logic         w1_valid,
  output logic [127:0] w1_data,
  output logic [15:0]  w1_sep,
  output logic [15:0]  w1_lf,
  output logic [15:0]  w1_text,
  output logic [4:0]   w1_bytes,
  output logic         w1_last,
  input  logic [1:0]   window_pop,

  // row writes
  input  logic         row_write_valid,
  input  logic [5:0]   row_write_conn,
  input  logic [2:0]   row_write_index,
  input  logic [127:0] row_write_data,

  // row reads for long keys
  input  logic         readback_request,
  input  logic [5:0]   readback_conn,
  input  logic [2:0]   readback_index,
  output logic         readback_grant,
  output logic         readback_valid,
  output logic [127:0] readback_data,
  input  logic         readback_take,
  input  logic         readback_pick,

  // first rows of a resumed key
  output logic         restore_pending,
  output logic         restore_ready,
  output logic [5:0]   restore_conn,
  output logic [127:0] restore_row0,
  output logic [127:0] restore_row1,
  input  logic         restore_take
);

  localparam logic [2:0] MODE_COMMAND = 3'd0;
  localparam logic [2:0] MODE_KEYS    = 3'd1;
  localparam logic [2:0] MODE_WALK    = 3'd4;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  sep;
    logic [15:0]  lf;
    logic [4:0]   bytes;
    logic         first;
    logic         last;
    logic [5:0]   conn;
  } word_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  sep;
    logic [15:0]  lf;
    logic [4:0]   bytes;
    logic         first;
    logic         last;
    logic [5:0]   conn;
    logic [2:0]   mode;
    logic [24:0]  payload;
    logic [15:0]  seq;
    logic [3:0]   offset;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Input queue beside the scanner
  // ---------------------------------------------------------------------------
  // An arriving word passes straight to the packer when the queue is empty
  // and is queued otherwise. word_ready is registered, so it is given only
  // while the queue has room for the word of the next cycle. Two words can
  // leave at once, so that the queue drains after a stall.
  word_t      scanned;
  word_t      queue [3];
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic       head_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  word_t      head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       head_pop;
  logic       pair_take;
  logic       second_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  word_t      second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] taken;
  logic [1:0] queue_pop;
  logic       queue_push;

  assign scanned      = '{in_data, in_sep, in_lf, in_bytes, in_first, in_last, in_conn};
  assign head_valid   = queue_count != 2'd0 || in_valid;
  assign head         = queue_count != 2'd0 ? queue[0] : scanned;
  assign second_valid = queue_count[1] || (queue_count == 2'd1 && in_valid);
  assign second       = queue_count[1] ? queue[1] : scanned;
  assign taken        = pair_take ? 2'd2 - 2'(feed_state != FEED_PASS) : 2'(head_pop);
  assign queue_pop    = taken > queue_count ? queue_count : taken;
  assign queue_push   = in_valid && taken <= queue_count;
  assign queue_count_next = queue_count + 2'(queue_push) - queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      word_ready  <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      word_ready  <= queue_count_next != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop == 2'd1) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end else if (queue_pop == 2'd2) begin
      queue[0] <= queue[2];
    end
    if (queue_push) begin
      queue[queue_count - queue_pop] <= scanned;
    end
  end

  // ---------------------------------------------------------------------------
  // Carry memories and port arbitration
  // ---------------------------------------------------------------------------
  // Row r of a connection sits in macro r[0] at {connection, r[2:1]}. Writes
  // win, then long-key reads, then the reads of carried rows. Rows 0 and 1
  // are read early, in the cycle before their context arrives, and kept if
  // the context carries them.
  typedef enum logic [2:0] {OWNER_NONE, OWNER_FEED, OWNER_READBACK, OWNER_EARLY, OWNER_RESTORE} owner_t;

  logic [1:0]   macro_ce;
  logic [1:0]   macro_we;
  logic [7:0]   macro_addr [2];
  logic [127:0] macro_rdata [2];
  owner_t       read_owner [2];
  owner_t       read_owner_next [2];
  logic [1:0]   feed_issue_ok;
  logic         feed_wants_read;
  logic [3:0]   issue_index;
  logic [5:0]   feed_conn;
  logic [1:0]   feed_row_valid;
  logic [127:0] feed_row_data [2];
  logic [127:0] readback_row [2];
  logic [1:0]   readback_held;
  logic         early_free;
  logic [1:0]   early_keep;
  logic [1:0]   early_restore;
  logic [1:0]   latch_read;
  logic [1:0]   restore_read;
  logic         row_ready;
  logic         recent_row_valid;
  logic [5:0]   recent_row_conn;
  logic         recent_row_macro;
  logic [127:0] recent_row;
  logic         row_recent;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_ce[m]        = 1'b0;
      macro_we[m]        = 1'b0;
      macro_addr[m]      = {feed_conn, issue_index[2:1]};
      read_owner_next[m] = OWNER_NONE;
      feed_issue_ok[m]   = 1'b0;
      if (row_write_valid && row_write_index[0] == 1'(m)) begin
        macro_ce[m]   = 1'b1;
        macro_we[m]   = 1'b1;
        macro_addr[m] = {row_write_conn, row_write_index[2:1]};
      end else if (readback_request && readback_index[0] == 1'(m)) begin
        macro_ce[m]        = 1'b1;
        macro_addr[m]      = {readback_conn, readback_index[2:1]};
        read_owner_next[m] = OWNER_READBACK;
      end else if (feed_wants_read && issue_index[0] == 1'(m) && !feed_row_valid[m]
                   && read_owner[m] != OWNER_FEED) begin
        macro_ce[m]        = 1'b1;
        read_owner_next[m] = OWNER_FEED;
        feed_issue_ok[m]   = 1'b1;
      end else if (latch_read[m]) begin
        macro_ce[m]        = 1'b1;
        macro_addr[m]      = {ctx_conn, 2'b00};
        read_owner_next[m] = latch_feed[m] ? OWNER_FEED : OWNER_RESTORE;
      end else if (restore_read[m]) begin
        macro_ce[m]        = 1'b1;
        macro_addr[m]      = {feed_conn, 2'b00};
        read_owner_next[m] = OWNER_RESTORE;
      end else if (early_free && !feed_row_valid[m] && read_owner[m] != OWNER_FEED) begin
        macro_ce[m]        = 1'b1;
        macro_addr[m]      = {early_conn, 2'b00};
        read_owner_next[m] = OWNER_EARLY;
      end
    end
    readback_grant = readback_request
                  && !(row_write_valid && row_write_index[0] == readback_index[0]);
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    kvp_sram_256x128 u_carry (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (row_write_data),
      .rdata (macro_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_owner[0] <= OWNER_NONE;
      read_owner[1] <= OWNER_NONE;
    end else begin
      read_owner <= read_owner_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (read_owner[m] == OWNER_FEED || read_owner[m] == OWNER_EARLY) begin
        feed_row_data[m] <= macro_rdata[m];
      end
      if (row_recent && recent_row_macro == 1'(m)) begin
        feed_row_data[m] <= recent_row;
      end
      if (read_owner[m] == OWNER_READBACK) begin
        readback_row[m] <= macro_rdata[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_held <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (read_owner[m] == OWNER_READBACK) begin
          readback_held[m] <= 1'b1;
        end else if (readback_take && readback_pick == 1'(m)) begin
          readback_held[m] <= 1'b0;
        end
      end
    end
  end

  assign readback_valid = readback_held[readback_pick];
  assign readback_data  = readback_row[readback_pick];

  // ---------------------------------------------------------------------------
  // Feed: carried rows, then the packet words
  // ---------------------------------------------------------------------------
  // The context of the next packet is taken while the current one passes,
  // so that its carried rows are read before its first word is due.
  typedef enum logic [1:0] {FEED_IDLE, FEED_ROWS, FEED_PASS} feed_state_t;

  feed_state_t  feed_state;
  logic         next_valid;
  logic [2:0]   window_count;
  logic [3:0]   fill;
  logic [3:0]   rows_total;
  logic [3:0]   row_offset;
  logic [3:0]   present_index;
  logic [2:0]   feed_mode;
  logic [24:0]  feed_payload;
  logic [15:0]  feed_seq;
  logic [7:0]   carry_length;
  logic         direct;
  logic         latch;
  logic         feed_valid;
  entry_t       feed_entry;
  logic         packer_take;
  logic         present_macro;
  logic         last_row;
  logic [3:0]   carry_rows;
  logic [2:0]   carry_last;
  logic [1:0]   latch_feed;
  logic [1:0]   latch_restore;
  logic [1:0]   restore_wanted;
  logic [1:0]   restore_held;
  logic [127:0] restore_row [2];
  logic [24:0]  latch_payload;
  logic [3:0]   latch_offset;
  logic         row_now;
  logic         row_passed;

  // Only the last carried row is fed, as the token walk resumes behind the
  // rows before it, which stay in the macros. A key that can still end
  // within three rows gets rows 0 and 1 back in the walk's get and row
  // registers, where a key within one packet holds them, so both leave
  // without a readback.
  assign carry_length = (ctx_mode == MODE_COMMAND || ctx_mode == MODE_KEYS || ctx_mode == MODE_WALK)
                      ? ctx_payload[7:0] : 8'd0;
  assign carry_rows       = 4'((9'(carry_length) + 9'd15) >> 4);
  assign carry_last       = 3'(carry_rows - 4'd1);
  // The carry length becomes the length of the rows left in the macros,
  // from which the token walk resumes, and the carry ends in lane 15 of
  // its last row.
  assign latch_payload    = carry_length != 8'd0 ? {ctx_payload[24:8], 1'b0, carry_last, 4'd0} : ctx_payload;
  assign latch_offset     = 4'd15 - 4'(carry_length - 8'd1);
  assign latch_feed[0]    = carry_length != 8'd0 && carry_length <= 8'd16;
  assign latch_feed[1]    = carry_length > 8'd16 && carry_length <= 8'd32;
  assign latch_restore[0] = ctx_mode == MODE_KEYS && carry_length > 8'd16 && carry_length <= 8'd48;
  assign latch_restore[1] = ctx_mode == MODE_KEYS && carry_length > 8'd32 && carry_length <= 8'd48;
  assign direct          = feed_state == FEED_IDLE && !next_valid && ctx_valid && carry_length == 8'd0;
  assign latch           = feed_state != FEED_ROWS && !next_valid && ctx_valid && !direct && !restore_pending;
  assign feed_wants_read = next_valid && issue_index < rows_total;
  assign early_free      = early_valid && feed_state != FEED_ROWS && !next_valid;
  assign early_keep      = {2{latch}} & latch_feed & {read_owner[1] == OWNER_EARLY, read_owner[0] == OWNER_EARLY};
  assign early_restore   = {2{latch}} & latch_restore & {read_owner[1] == OWNER_EARLY, read_owner[0] == OWNER_EARLY};

  // The row last written is kept in flops too. A connection's last write
  // before its context is taken is the last row of its carry, so its next
  // packet takes that row from there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_row_valid <= 1'b0;
    end else if (row_write_valid) begin
      recent_row_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_write_valid) begin
      recent_row_conn  <= row_write_conn;
      recent_row_macro <= row_write_index[0];
      recent_row       <= row_write_data;
    end
  end

  assign row_recent = latch && early_keep == 2'b00 && carry_length != 8'd0 && recent_row_valid
                   && recent_row_conn == ctx_conn;

  // A row from the flops passes in the cycle that takes its context when
  // the feed is idle, as the packet's first word arrives in that cycle too.
  assign row_now    = row_recent && feed_state == FEED_IDLE;
  assign row_passed = row_now && packer_take;

  // Rows 0 and 1 that were not read early are read in the cycle that takes
  // their context, where their macro is free. A later fed row is read by
  // the feed, and a restored row that missed its macro here by a restore
  // read.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      latch_read[m] = latch
                   && ((latch_feed[m] && !early_keep[m] && !row_recent) || (latch_restore[m] && !early_restore[m]))
                   && !(row_write_valid && row_write_index[0] == 1'(m))
                   && !(readback_request && readback_index[0] == 1'(m));
      restore_read[m] = restore_wanted[m] && !restore_held[m] && read_owner[m] != OWNER_RESTORE;
    end
    row_ready = early_keep != 2'b00 || row_recent || (latch_read & latch_feed) != 2'b00;
  end

  // restored rows, held until the token walk takes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_wanted <= 2'b00;
      restore_held   <= 2'b00;
    end else if (restore_take) begin
      restore_wanted <= 2'b00;
      restore_held   <= 2'b00;
    end else if (latch) begin
      restore_wanted <= latch_restore;
      restore_held   <= early_restore;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (read_owner[m] == OWNER_RESTORE && restore_wanted[m]) begin
          restore_held[m] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (read_owner[m] == OWNER_RESTORE || early_restore[m]) begin
        restore_row[m] <= macro_rdata[m];
      end
    end
  end

  assign restore_pending = restore_wanted != 2'b00;
  assign restore_ready   = restore_held == restore_wanted;
  assign restore_conn    = feed_conn;
  assign restore_row0    = restore_row[0];
  assign restore_row1    = restore_row[1];

  assign present_macro   = present_index[0];
  assign last_row        = present_index == rows_total - 4'd1;

  // A next packet of the same connection continues the word stream, so it
  // needs no write-back, context read or carried rows. A packet of one word
  // is joined as its first word passes.
  logic merge_state;
  logic merge;

  assign merge_state = feed_state == FEED_PASS ? !next_valid && merge_valid
                     : direct ? merge_behind
                     : feed_state == FEED_IDLE && next_valid && rows_total == 4'd0 && merge_valid;
  assign merge       = merge_state && merge_conn == head.conn;
  assign merge_take = merge && head_valid && head.last && packer_take;

  // Two full words of a packet pass at once while the window has room for
  // both. With bytes held, both are joined by the same rotation and the fill
  // stays, so a queue that built up behind a stall drains in the middle of a
  // packet too, not only at a word boundary.
  // The carried row passes together with the packet's first word, so a
  // carried token costs no extra cycle in the window.
  /* verilator lint_off UNUSEDSIGNAL */
  word_t pair_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic  pair_word_valid;

  assign pair_word       = feed_state != FEED_PASS ? head : second;
  assign pair_word_valid = feed_state != FEED_PASS ? head_valid : second_valid;

  logic pair;
  logic pair_aligned;
  logic pair_joined;
  logic tail_shown;

  assign pair_aligned = fill == 4'd0 && (pair_word.bytes == 5'd16 || pair_word.last)
                     && !(pair_word.last && merge_valid);
  assign pair_joined  = fill != 4'd0 && pair_word.bytes == 5'd16 && !pair_word.last && !tail_shown;
  assign pair = window_count <= 3'd2 && pair_word_valid
             && ((feed_state == FEED_PASS && head.bytes == 5'd16 && !head.last && (pair_aligned || pair_joined))
              || (feed_state == FEED_ROWS && last_row && pair_aligned)
              || (row_now && pair_aligned));
  assign pair_take = pair && packer_take;

  // carried separators need their classes again
  logic [15:0] row_sep;
  logic [15:0] row_lf;
  logic [15:0] recent_sep;
  logic [15:0] recent_lf;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [7:0] row_byte;
      logic [7:0] recent_byte;
      row_byte         = feed_row_data[present_macro][8*lane +: 8];
      row_lf[lane]     = row_byte == 8'h0a;
      row_sep[lane]    = row_byte == 8'h20 || row_byte == 8'h0d || row_byte == 8'h0a;
      recent_byte      = recent_row[8*lane +: 8];
      recent_lf[lane]  = recent_byte == 8'h0a;
      recent_sep[lane] = recent_byte == 8'h20 || recent_byte == 8'h0d || recent_byte == 8'h0a;
    end
  end

  always_comb begin
    feed_valid = 1'b0;
    feed_entry = '{head.data, head.sep, head.lf, head.bytes, 1'b0, head.last, head.conn,
                   feed_mode, feed_payload, feed_seq, 4'd0};
    ctx_ready  = latch;
    head_pop   = 1'b0;
    case (feed_state)
      FEED_IDLE: begin
        if (direct) begin
          feed_valid         = head_valid;
          feed_entry.first   = 1'b1;
          feed_entry.mode    = ctx_mode;
          feed_entry.payload = ctx_payload;
          feed_entry.seq     = ctx_seq;
          ctx_ready          = packer_take;
          head_pop           = packer_take;
          if (head.last && merge) begin
            feed_entry.last = 1'b0;
          end
        end else if (next_valid && rows_total == 4'd0) begin
          feed_valid       = head_valid;
          feed_entry.first = 1'b1;
          head_pop         = packer_take;
          if (head.last && merge) begin
            feed_entry.last = 1'b0;
          end
        end else if (row_now) begin
          feed_valid = 1'b1;
          feed_entry = '{recent_row, recent_sep, recent_lf, 5'd16, 1'b1, 1'b0, ctx_conn,
                         ctx_mode, latch_payload, ctx_seq, latch_offset};
        end
      end
      FEED_ROWS: begin
        feed_valid = feed_row_valid[present_macro];
        feed_entry = '{feed_row_data[present_macro], row_sep, row_lf,
                       5'd16,
                       1'b1, 1'b0, feed_conn,
                       feed_mode, feed_payload, feed_seq, row_offset};
      end
      default: begin
        feed_valid = head_valid;
        head_pop   = packer_take;
        if (head.last && merge) begin
          feed_entry.last = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_state     <= FEED_IDLE;
      next_valid     <= 1'b0;
      feed_row_valid <= 2'b00;
      issue_index    <= 4'd0;
      present_index  <= 4'd0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (read_owner[m] == OWNER_FEED || early_keep[m]
            || (row_recent && !row_passed && recent_row_macro == 1'(m))) begin
          feed_row_valid[m] <= 1'b1;
        end
      end
      if (feed_issue_ok != 2'b00) begin
        issue_index <= issue_index + 4'd1;
      end
      if (latch) begin
        next_valid    <= !row_passed;
        issue_index   <= 4'(carry_last) + 4'(row_ready);
        present_index <= 4'(carry_last);
      end
      case (feed_state)
        FEED_IDLE: begin
          if (direct) begin
            if (packer_take && (!head.last || merge)) begin
              feed_state <= FEED_PASS;
            end
          end else if (next_valid && rows_total == 4'd0) begin
            if (packer_take) begin
              next_valid <= 1'b0;
              if (!head.last || merge) begin
                feed_state <= FEED_PASS;
              end
            end
          end else if (row_passed) begin
            feed_state <= pair_take && pair_word.last ? FEED_IDLE : FEED_PASS;
          end else if (next_valid || latch) begin
            feed_state <= FEED_ROWS;
          end
        end
        FEED_ROWS: begin
          if (packer_take) begin
            feed_row_valid[present_macro] <= 1'b0;
            present_index                 <= present_index + 4'd1;
            if (last_row) begin
              feed_state <= pair_take && pair_word.last ? FEED_IDLE : FEED_PASS;
              next_valid <= 1'b0;
            end
          end
        end
        default: begin
          if ((packer_take && head.last && !merge) || (pair_take && pair_word.last)) begin
            feed_state <= next_valid && rows_total != 4'd0 ? FEED_ROWS : FEED_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (latch) begin
      feed_conn      <= ctx_conn;
      feed_mode      <= ctx_mode;
      feed_payload   <= latch_payload;
      feed_seq       <= ctx_seq;
      rows_total     <= carry_rows;
      row_offset     <= latch_offset;
    end
  end

  // ---------------------------------------------------------------------------
  // Packer: joins partial words into full words
  // ---------------------------------------------------------------------------
  logic         window_space;
  logic [127:0] hold_data;
  logic [15:0]  hold_sep;
  logic [15:0]  hold_lf;
  logic [5:0]   hold_conn;
  logic         flush_pending;
  logic         pending_first;
  logic [2:0]   pending_mode;
  logic [24:0]  pending_payload;
  logic [15:0]  pending_seq;
  logic [127:0] rotated_data;
  logic [15:0]  rotated_sep;
  logic [15:0]  rotated_lf;
  logic [127:0] joined_data;
  logic [15:0]  joined_sep;
  logic [15:0]  joined_lf;
  logic [127:0] second_rotated_data;
  logic [15:0]  second_rotated_sep;
  logic [15:0]  second_rotated_lf;
  logic [127:0] second_joined_data;
  logic [15:0]  second_joined_sep;
  logic [15:0]  second_joined_lf;
  logic [15:0]  hold_mask;
  logic [127:0] hold_byte_mask;
  logic [5:0]   total;
  logic         emit;
  logic         push_valid;
  entry_t       push_entry;

  assign window_space = !window_count[2];
  assign packer_take  = feed_valid && window_space && !flush_pending;

  // A word shifted by the fill leaves its last bytes held until the next word
  // arrives. The held bytes are shown to the token walk as a short word at the
  // end of the window, which the next joined word then overwrites in place,
  // so a key in short words is not held back until 16 bytes have gathered.
  logic tail_push;
  logic tail_amend;

  assign tail_push = feed_state == FEED_PASS && !feed_valid && fill != 4'd0 && !flush_pending
                  && !pending_first && !tail_shown && window_space;
  assign total        = 6'(fill) + 6'(feed_entry.bytes);
  assign emit         = total >= 6'd16 || feed_entry.last;

  always_comb begin
    // One rotation by the fill gives both the joined word, above the held
    // lanes, and the remainder, in the held lanes.
    for (int lane = 0; lane < 16; lane++) begin
      logic [3:0] source;
      source                    = 4'(lane) - fill;
      rotated_data[8*lane +: 8] = feed_entry.data[8*source +: 8];
      rotated_sep[lane]         = feed_entry.sep[source];
      rotated_lf[lane]          = feed_entry.lf[source];
    end
    hold_mask = ~(16'hffff << fill);
    for (int lane = 0; lane < 16; lane++) begin
      hold_byte_mask[8*lane +: 8] = {8{hold_mask[lane]}};
    end
    joined_data = (rotated_data & ~hold_byte_mask) | (hold_data & hold_byte_mask);
    joined_sep  = (rotated_sep & ~hold_mask) | (hold_sep & hold_mask);
    joined_lf   = (rotated_lf & ~hold_mask) | (hold_lf & hold_mask);
  end

  // second word of a pair, above the first word's remainder
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [3:0] source;
      source                           = 4'(lane) - fill;
      second_rotated_data[8*lane +: 8] = pair_word.data[8*source +: 8];
      second_rotated_sep[lane]         = pair_word.sep[source];
      second_rotated_lf[lane]          = pair_word.lf[source];
    end
    second_joined_data = (second_rotated_data & ~hold_byte_mask) | (rotated_data & hold_byte_mask);
    second_joined_sep  = (second_rotated_sep & ~hold_mask) | (rotated_sep & hold_mask);
    second_joined_lf   = (second_rotated_lf & ~hold_mask) | (rotated_lf & hold_mask);
  end

  always_comb begin
    push_valid = 1'b0;
    push_entry = '{hold_data, hold_sep, hold_lf, 5'(fill), 1'b0, 1'b1, hold_conn,
                   pending_mode, pending_payload, pending_seq, 4'd0};
    if (flush_pending) begin
      push_valid = window_space;
    end else if (tail_push) begin
      push_valid      = 1'b1;
      push_entry.last = 1'b0;
    end else if (packer_take) begin
      push_valid         = 1'b1;
      push_entry.data    = joined_data;
      push_entry.sep     = joined_sep;
      push_entry.lf      = joined_lf;
      push_entry.bytes   = total >= 6'd16 ? 5'd16 : 5'(total);
      push_entry.first   = pending_first || feed_entry.first;
      push_entry.last    = feed_entry.last && total <= 6'd16;
      push_entry.conn    = feed_entry.conn;
      push_entry.mode    = feed_entry.first ? feed_entry.mode : pending_mode;
      push_entry.payload = feed_entry.first ? feed_entry.payload : pending_payload;
      push_entry.seq     = feed_entry.first ? feed_entry.seq : pending_seq;
      push_entry.offset  = feed_entry.first ? feed_entry.offset : 4'd0;
    end
  end

  assign tail_amend = tail_shown && push_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_shown <= 1'b0;
    end else if (tail_push) begin
      tail_shown <= 1'b1;
    end else if (packer_take) begin
      tail_shown <= !emit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill          <= 4'd0;
      flush_pending <= 1'b0;
      pending_first <= 1'b0;
    end else if (flush_pending) begin
      if (window_space) begin
        fill          <= 4'd0;
        flush_pending <= 1'b0;
      end
    end else if (packer_take) begin
      if (emit) begin
        fill          <= total >= 6'd16 ? 4'(total - 6'd16) : 4'd0;
        flush_pending <= feed_entry.last && total > 6'd16;
        pending_first <= 1'b0;
      end else begin
        fill          <= 4'(total);
        pending_first <= pending_first || feed_entry.first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packer_take) begin
      hold_conn <= feed_entry.conn;
      if (pair_take) begin
        hold_data <= second_rotated_data;
        hold_sep  <= second_rotated_sep;
        hold_lf   <= second_rotated_lf;
      end else if (emit) begin
        hold_data <= rotated_data;
        hold_sep  <= rotated_sep;
        hold_lf   <= rotated_lf;
      end else begin
        hold_data <= joined_data;
        hold_sep  <= joined_sep;
        hold_lf   <= joined_lf;
      end
      if (feed_entry.first) begin
        pending_mode    <= feed_entry.mode;
        pending_payload <= feed_entry.payload;
        pending_seq     <= feed_entry.seq;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window queue
  // ---------------------------------------------------------------------------
  // Entries stay in place and a read pointer moves, so the late pop of the
  // token walk loads two pointer bits instead of every entry.
  // data and sequence number of each entry, the shape copy holds the rest
  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  seq;
  } stored_t;

  stored_t     window [4];
  logic [1:0]  read_pointer;
  logic [1:0]  second_pointer;
  logic [1:0]  write_slot;
  logic [15:0] push_lanes;
  logic [15:0] pair_lanes;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      push_lanes[lane] = 5'(lane) < push_entry.bytes;
      pair_lanes[lane] = 5'(lane) < pair_word.bytes;
    end
    write_slot     = read_pointer + window_count[1:0];
    second_pointer = read_pointer + 2'd1;
  end

  // count after the pushes, then the late pop selects
  logic [2:0] filled_count;
  logic [2:0] count_next;

  always_comb begin
    filled_count = window_count + 3'(push_valid && !tail_amend) + 3'(pair_take);
    case (window_pop)
      2'd1:    count_next = filled_count - 3'd1;
      2'd2:    count_next = filled_count - 3'd2;
      default: count_next = filled_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= 3'd0;
      read_pointer <= 2'd0;
    end else begin
      window_count <= count_next;
      read_pointer <= read_pointer + window_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      window[tail_amend ? write_slot - 2'd1 : write_slot] <= '{push_entry.data, push_entry.seq};
    end
    if (pair_take) begin
      window[write_slot + 2'd1] <= '{second_joined_data, feed_seq};
    end
  end

  // The class masks, lengths, ends and packet context that start the token
  // walk sit in a shifting copy, which the walk reads without the pointer
  // multiplexer.
  typedef struct packed {
    logic [15:0] sep;
    logic [15:0] lf;
    logic [15:0] text;
    logic [4:0]  bytes;
    logic        last;
    logic [3:0]  offset;
    logic        first;
    logic [5:0]  conn;
    logic [2:0]  mode;
    logic [24:0] payload;
  } shape_t;

  shape_t     shape [4];
  shape_t     shape_next [4];
  shape_t     push_shape;
  shape_t     pair_shape;
  shape_t     kept [3][4];
  logic [2:0] push_target;

  assign push_target = tail_amend ? window_count - 3'd1 : window_count;

  // The pop of the token walk arrives late, so each entry is prepared for
  // every pop count and the pop selects among them last.
  always_comb begin
    push_shape = '{push_entry.sep & push_lanes, push_entry.lf & push_lanes, ~push_entry.sep & push_lanes,
                   push_entry.bytes, push_entry.last, push_entry.offset,
                   push_entry.first, push_entry.conn, push_entry.mode, push_entry.payload};
    pair_shape = '{second_joined_sep & pair_lanes, second_joined_lf & pair_lanes, ~second_joined_sep & pair_lanes,
                   pair_word.bytes, pair_word.last, 4'd0, 1'b0, pair_word.conn, feed_mode, feed_payload};
    for (int popped = 0; popped < 3; popped++) begin
      for (int i = 0; i < 4; i++) begin
        kept[popped][i] = i + popped < 4 ? shape[(i + popped) % 4] : shape[i];
        if (push_valid && push_target == 3'(i + popped)) begin
          kept[popped][i] = push_shape;
        end
        if (pair_take && window_count + 3'd1 == 3'(i + popped)) begin
          kept[popped][i] = pair_shape;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      case (window_pop)
        2'd1:    shape_next[i] = kept[1][i];
        2'd2:    shape_next[i] = kept[2][i];
        default: shape_next[i] = kept[0][i];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    shape <= shape_next;
  end

  stored_t head_entry;
  // only the data of the second word is read
  /* verilator lint_off UNUSEDSIGNAL */
  stored_t second_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    head_entry   = window[read_pointer];
    second_entry = window[second_pointer];
  end

  assign w0_valid   = window_count != 3'd0;
  assign w0_data    = head_entry.data;
  assign w0_sep     = shape[0].sep;
  assign w0_lf      = shape[0].lf;
  assign w0_text    = shape[0].text;
  assign w0_bytes   = shape[0].bytes;
  assign w0_first   = shape[0].first;
  assign w0_last    = shape[0].last;
  assign w0_conn    = shape[0].conn;
  assign w0_mode    = shape[0].mode;
  assign w0_payload = shape[0].payload;
  assign w0_seq     = head_entry.seq;
  assign w0_offset_next = shape_next[0].offset;
  assign w1_valid   = window_count >= 3'd2;
  assign w1_data    = second_entry.data;
  assign w1_sep     = shape[1].sep;
  assign w1_lf      = shape[1].lf;
  assign w1_text    = shape[1].text;
  assign w1_bytes   = shape[1].bytes;
  assign w1_last    = shape[1].last;

endmodule
