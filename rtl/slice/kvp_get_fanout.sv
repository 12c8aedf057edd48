// ----------------------------------------------------------------------------
// kvp_get_fanout.sv  Key store, pending keys and ordered reply items
// ----------------------------------------------------------------------------
module kvp_get_fanout #(
  parameter int LOOKUP_CREDITS = 8,
  parameter int ITEM_CREDITS   = 4,
  parameter int TEXT_CREDITS   = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // get stream
  input  logic         get_valid,
  output logic         get_ready,
  input  logic [1:0]   get_kind,
  input  logic [127:0] get_data,
  input  logic [4:0]   get_bytes,
  input  logic         get_last,
  input  logic [5:0]   get_conn,
  input  logic [15:0]  get_seq,
  input  logic [15:0]  keys_emitted,

  // lookup credits and responses
  input  logic         chunk_credit,
  input  logic         rsp_valid,
  input  logic         rsp_hit,
  input  logic [31:0]  rsp_flags,
  input  logic [19:0]  rsp_length,

  // hit lengths to the value gather
  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [19:0]  hit_length,
  input  logic         value_done,
  input  logic         value_error,

  // reply items to the assembler
  output logic         item_valid,
  output logic         item_end,
  output logic [1:0]   item_kind,
  output logic [127:0] item_key,
  output logic [4:0]   item_bytes,
  output logic         item_first,
  output logic         item_last,
  output logic [5:0]   item_conn,
  output logic [15:0]  item_seq,
  output logic         item_error,
  output logic [19:0]  item_length,
  input  logic         item_credit,

  // decimal text of each hit's flags and length, in key order
  output logic         text_valid,
  output logic [39:0]  text_flags,
  output logic [3:0]   text_flags_digits,
  output logic [27:0]  text_length,
  output logic [2:0]   text_length_digits,
  input  logic         text_credit,

  output logic [15:0]  keys_done,
  output logic         key_store_wait
);

  // The key table holds every key from its last chunk until both its reply
  // item has left and its completion is counted. It holds the pending
  // lookups, the keys queued for the lookup port and the hits waiting for
  // their values or their reply items, which at 0.5 keys a cycle reached 41
  // keys in the testbench.
  localparam int KEYS       = 48;
  localparam int KEY_W      = 6;
  localparam int ENDS       = 32;
  localparam int END_W      = 5;
  // Keys that the hit feed may run ahead of the completion walk. Four held
  // the walk, and so the whole reply path, to 0.50 keys a cycle.
  localparam int FEED_AHEAD = 8;
  localparam int AHEAD_W    = $clog2(FEED_AHEAD + 1);
  localparam int SLOT_AHEAD = $clog2(FEED_AHEAD);

  localparam logic [1:0] KIND_KEY = 2'd0;

  // Key pointers run from 0 to KEYS-1 with a lap bit on top, so that a full
  // table and an empty one differ.
  function automatic logic [KEY_W:0] key_next(input logic [KEY_W:0] key);
    if (key[KEY_W-1:0] == KEY_W'(KEYS - 1)) begin
      return {!key[KEY_W], KEY_W'(0)};
    end
    return key + 1'b1;
  endfunction

  function automatic logic [KEY_W:0] key_span(input logic [KEY_W:0] later, input logic [KEY_W:0] earlier);
    if (later[KEY_W] == earlier[KEY_W]) begin
      return (KEY_W+1)'(later[KEY_W-1:0]) - (KEY_W+1)'(earlier[KEY_W-1:0]);
    end
    return (KEY_W+1)'(later[KEY_W-1:0]) + (KEY_W+1)'(KEYS) - (KEY_W+1)'(earlier[KEY_W-1:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Get stream register
  // ---------------------------------------------------------------------------
  logic         get_xfer;
  logic         get_is_key;
  logic         s1_key;
  logic         s1_end;
  logic [1:0]   s1_kind;
  logic [127:0] s1_data;
  logic [4:0]   s1_bytes;
  logic         s1_last;
  logic [5:0]   s1_conn;
  logic [15:0]  s1_seq;

  assign get_xfer   = get_valid && get_ready;
  assign get_is_key = (get_kind == KIND_KEY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_key <= 1'b0;
      s1_end <= 1'b0;
    end else begin
      s1_key <= get_xfer && get_is_key;
      s1_end <= get_xfer && !get_is_key;
    end
  end

  logic s1_clock;

  kvp_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (get_xfer),
    .scan_en (scan_en),
    .gclk    (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_kind  <= get_kind;
    s1_data  <= get_data;
    s1_bytes <= get_bytes;
    s1_last  <= get_last;
    s1_conn  <= get_conn;
    s1_seq   <= get_seq;
  end

  // ---------------------------------------------------------------------------
  // Key table and end queue
  // ---------------------------------------------------------------------------
  logic [5:0]  table_conn   [KEYS];
  logic [15:0] table_seq    [KEYS];
  logic [2:0]  table_rows   [KEYS];
  logic [4:0]  table_bytes  [KEYS];
  logic        table_hit    [KEYS];
  logic [19:0] table_length [KEYS];
  logic [31:0] table_flags  [KEYS];

  logic [1:0]  end_kind  [ENDS];
  logic [5:0]  end_conn  [ENDS];
  logic [15:0] end_seq   [ENDS];
  logic [KEY_W:0] end_key [ENDS];
  logic        end_error [ENDS];

  // table pointers carry one wrap bit
  logic [KEY_W:0] key_write;
  logic [KEY_W:0] key_response;
  logic [KEY_W:0] key_convert;
  logic [KEY_W:0] key_walk;
  logic [KEY_W:0] key_feed;
  logic [KEY_W:0] key_filter;
  logic [END_W:0] end_write;
  logic [END_W:0] end_walk;
  logic [END_W:0] end_filter;
  logic [2:0]  row_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_write <= '0;
      end_write <= '0;
      row_count <= '0;
    end else begin
      if (s1_key) begin
        row_count <= s1_last ? 3'd0 : row_count + 3'd1;
      end
      if (s1_key && s1_last) begin
        key_write <= key_next(key_write);
      end
      if (s1_end) begin
        end_write <= end_write + 1'b1;
      end
    end
  end

  // table rows on gated clocks, one gate per row and writer
  for (genvar k = 0; k < KEYS; k++) begin : g_table_row
    logic key_clock;
    logic response_clock;

    kvp_clock_gate u_key_gate (
      .clk     (clk),
      .enable  (s1_key && s1_last && (key_write[KEY_W-1:0] == KEY_W'(k))),
      .scan_en (scan_en),
      .gclk    (key_clock)
    );

    kvp_clock_gate u_response_gate (
      .clk     (clk),
      .enable  (rsp_valid && (key_response[KEY_W-1:0] == KEY_W'(k))),
      .scan_en (scan_en),
      .gclk    (response_clock)
    );

    logic [5:0]  conn;
    logic [15:0] seq;
    logic [2:0]  rows;
    logic [4:0]  bytes;
    logic        hit;
    logic [19:0] length;
    logic [31:0] flags;

    always_ff @(posedge key_clock) begin
      conn  <= s1_conn;
      seq   <= s1_seq;
      rows  <= row_count;
      bytes <= s1_bytes;
    end

    always_ff @(posedge response_clock) begin
      hit    <= rsp_hit;
      length <= rsp_length;
      flags  <= rsp_flags;
    end

    assign table_conn[k]   = conn;
    assign table_seq[k]    = seq;
    assign table_rows[k]   = rows;
    assign table_bytes[k]  = bytes;
    assign table_hit[k]    = hit;
    assign table_length[k] = length;
    assign table_flags[k]  = flags;
  end

  for (genvar e = 0; e < ENDS; e++) begin : g_end_row
    logic           row_clock;
    logic [1:0]     kind;
    logic [5:0]     conn;
    logic [15:0]    seq;
    logic [KEY_W:0] key;

    kvp_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (s1_end && (end_write[END_W-1:0] == END_W'(e))),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      kind <= s1_kind;
      conn <= s1_conn;
      seq  <= s1_seq;
      key  <= key_write;
    end

    assign end_kind[e] = kind;
    assign end_conn[e] = conn;
    assign end_seq[e]  = seq;
    assign end_key[e]  = key;
  end

  // ---------------------------------------------------------------------------
  // Key store
  // ---------------------------------------------------------------------------
  // Header reads take the port first, and a key row that meets a read waits
  // in the write buffer and is written in a later cycle without a read. The
  // get stream stops while the buffer could fill, so a row never finds it
  // full. A read of a row still in the buffer waits until the row is written,
  // which the count of written rows not yet freed shows. Rows reach the store
  // in arrival order, so one counter gives every write address. Six rows keep
  // the line-rate run's byte rate, where four lost up to 0.05 bytes a cycle.
  localparam int WRITE_SLOTS = 6;
  localparam int SLOT_W      = $clog2(WRITE_SLOTS);

  function automatic logic [SLOT_W-1:0] slot_next(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(WRITE_SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  logic [8:0]        store_write;
  logic [8:0]        store_read;
  logic              store_ce;
  logic              store_we;
  logic [7:0]        store_addr;
  logic [127:0]      store_wdata;
  logic [127:0]      store_rdata;
  logic              filter_row;
  logic              filter_read_due;
  logic [8:0]        store_free;

  logic [127:0]      buffer_data [WRITE_SLOTS];
  logic [SLOT_W-1:0] buffer_head;
  logic [SLOT_W-1:0] buffer_tail;
  logic [SLOT_W:0]   buffer_count;
  logic              buffer_drain;
  logic              buffer_bypass;
  logic              buffer_push;
  logic              row_written;
  logic [9:0]        rows_readable;
  logic              row_in_store;

  assign buffer_drain  = (buffer_count != '0) && !filter_row;
  assign buffer_bypass = (buffer_count == '0) && s1_key && !filter_row;
  assign buffer_push   = s1_key && !buffer_bypass;
  assign row_written   = buffer_drain || buffer_bypass;
  assign row_in_store  = !rows_readable[9] && (rows_readable != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head   <= '0;
      buffer_tail   <= '0;
      buffer_count  <= '0;
      rows_readable <= '0;
    end else begin
      if (buffer_drain) begin
        buffer_head <= slot_next(buffer_head);
      end
      if (buffer_push) begin
        buffer_tail <= slot_next(buffer_tail);
      end
      buffer_count  <= buffer_count + (SLOT_W+1)'(buffer_push) - (SLOT_W+1)'(buffer_drain);
      rows_readable <= rows_readable + 10'(row_written) - 10'(store_free);
    end
  end

  for (genvar b = 0; b < WRITE_SLOTS; b++) begin : g_write_slot
    logic         slot_clock;
    logic [127:0] data;

    kvp_clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (buffer_push && (buffer_tail == SLOT_W'(b))),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data <= s1_data;
    end

    assign buffer_data[b] = data;
  end

  // a header read that was due and did not get the port, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_store_wait <= 1'b0;
    end else begin
      key_store_wait <= filter_read_due && !filter_row;
    end
  end

  assign store_ce    = filter_row || buffer_drain || buffer_bypass;
  assign store_we    = !filter_row;
  assign store_addr  = filter_row ? store_read[7:0] : store_write[7:0];
  assign store_wdata = buffer_drain ? buffer_data[buffer_head] : s1_data;

  kvp_sram_256x128 u_key_store (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  // ---------------------------------------------------------------------------
  // Responses and decimal conversion
  // ---------------------------------------------------------------------------
  localparam int STAGE_BITS = 3;
  localparam int STAGES     = (32 + STAGE_BITS - 1) / STAGE_BITS;

  // add three to every digit of five or more, then shift in the next bit;
  // the top digit never reaches five, so its carry-out bit is dropped
  function automatic logic [39:0] dabble(input logic [39:0] bcd, input logic bit_in);
    logic [38:0] adjusted;
    for (int d = 0; d < 9; d++) begin
      adjusted[4*d +: 4] = (bcd[4*d +: 4] >= 4'd5) ? bcd[4*d +: 4] + 4'd3 : bcd[4*d +: 4];
    end
    adjusted[38:36] = bcd[38:36];
    return {adjusted, bit_in};
  endfunction

  function automatic logic [3:0] digit_count(input logic [39:0] bcd);
    logic [3:0] count;
    count = 4'd1;
    for (int d = 1; d < 10; d++) begin
      if (bcd[4*d +: 4] != 4'd0) begin
        count = 4'(d + 1);
      end
    end
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_response <= '0;
    end else if (rsp_valid) begin
      key_response <= key_next(key_response);
    end
  end

  // hits enter the conversion while the assembler has text rows free
  logic       convert_ready;
  logic       convert_skip;
  logic       convert_start;
  logic [3:0] text_reserved;

  assign convert_ready = (key_convert != key_response);
  assign convert_skip  = convert_ready && !table_hit[key_convert[KEY_W-1:0]];
  assign convert_start = convert_ready && table_hit[key_convert[KEY_W-1:0]] && (text_reserved != 4'(TEXT_CREDITS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_convert   <= '0;
      text_reserved <= '0;
    end else begin
      if (convert_skip || convert_start) begin
        key_convert <= key_next(key_convert);
      end
      text_reserved <= text_reserved + 4'(convert_start) - 4'(text_credit);
    end
  end

  // Table read, then three flags bits and two length bits per stage, most
  // significant first. The length starts one stage later, so that both end
  // in the last stage.
  localparam int LENGTH_BITS  = 2;
  localparam int LENGTH_START = STAGES - 20 / LENGTH_BITS + 1;

  // decimal digits of the largest number of so many bits
  function automatic int digits_of(input int bits);
    longint largest;
    int     count;
    largest = (longint'(1) << bits) - 1;
    count   = 0;
    while (largest != 0) begin
      largest = largest / 10;
      count++;
    end
    return count;
  endfunction

  function automatic int flags_done(input int stage);
    return (STAGE_BITS * stage < 32) ? STAGE_BITS * stage : 32;
  endfunction

  function automatic int length_done(input int stage);
    return (stage < LENGTH_START) ? 0 : LENGTH_BITS * (stage - LENGTH_START + 1);
  endfunction

  // full-width views of the stage registers, unconverted bits at the top
  logic        convert_valid  [STAGES+1];
  logic [31:0] convert_flags  [STAGES+1];
  logic [39:0] convert_fbcd   [STAGES+1];
  logic [19:0] convert_length [STAGES+1];
  logic [39:0] convert_lbcd   [STAGES+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s <= STAGES; s++) begin
        convert_valid[s] <= 1'b0;
      end
    end else begin
      convert_valid[0] <= convert_start;
      for (int s = 1; s <= STAGES; s++) begin
        convert_valid[s] <= convert_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    convert_flags[0]  <= table_flags[key_convert[KEY_W-1:0]];
    convert_length[0] <= table_length[key_convert[KEY_W-1:0]];
  end

  assign convert_fbcd[0] = '0;
  assign convert_lbcd[0] = '0;

  // Each stage keeps only the digits that its converted bits can reach and
  // the bits still to convert.
  for (genvar s = 1; s <= STAGES; s++) begin : g_convert_stage
    localparam int FLAGS_LEFT  = 32 - flags_done(s);
    localparam int LENGTH_LEFT = 20 - length_done(s);
    localparam int FBCD_W      = 4 * digits_of(flags_done(s));
    localparam int LBCD_W      = 4 * digits_of(length_done(s));
    localparam int LENGTH_STEP = (s >= LENGTH_START) ? LENGTH_BITS : 0;

    logic [39:0] fbcd;
    logic [39:0] lbcd;

    always_comb begin
      fbcd = convert_fbcd[s-1];
      lbcd = convert_lbcd[s-1];
      for (int b = 0; b < STAGE_BITS; b++) begin
        if (STAGE_BITS * (s - 1) + b < 32) begin
          fbcd = dabble(fbcd, convert_flags[s-1][31-b]);
        end
      end
      if (s >= LENGTH_START) begin
        for (int b = 0; b < LENGTH_BITS; b++) begin
          lbcd = dabble(lbcd, convert_length[s-1][19-b]);
        end
      end
    end

    logic [FBCD_W-1:0] fbcd_q;

    always_ff @(posedge clk) begin
      fbcd_q <= fbcd[FBCD_W-1:0];
    end

    assign convert_fbcd[s] = 40'(fbcd_q);

    if (LBCD_W > 0) begin : g_lbcd
      logic [LBCD_W-1:0] lbcd_q;

      always_ff @(posedge clk) begin
        lbcd_q <= lbcd[LBCD_W-1:0];
      end

      assign convert_lbcd[s] = 40'(lbcd_q);
    end else begin : g_no_lbcd
      assign convert_lbcd[s] = '0;
    end

    if (FLAGS_LEFT > 0) begin : g_flags
      logic [FLAGS_LEFT-1:0] flags_q;

      always_ff @(posedge clk) begin
        flags_q <= convert_flags[s-1][31-STAGE_BITS -: FLAGS_LEFT];
      end

      assign convert_flags[s] = {flags_q, {(32-FLAGS_LEFT){1'b0}}};
    end else begin : g_no_flags
      assign convert_flags[s] = '0;
    end

    if (LENGTH_LEFT > 0) begin : g_length
      logic [LENGTH_LEFT-1:0] length_q;

      always_ff @(posedge clk) begin
        length_q <= convert_length[s-1][19-LENGTH_STEP -: LENGTH_LEFT];
      end

      assign convert_length[s] = {length_q, {(20-LENGTH_LEFT){1'b0}}};
    end else begin : g_no_length
      assign convert_length[s] = '0;
    end
  end

  // count digits, then align the text to its most significant digit
  logic        count_valid;
  logic [39:0] count_flags;
  logic [27:0] count_length;
  logic [3:0]  flags_digits;
  logic [2:0]  length_digits;
  logic [9:0]  flags_select;
  logic [6:0]  length_select;
  logic [39:0] flags_aligned;
  logic [27:0] length_aligned;
  logic [3:0]  flags_count;
  logic [3:0]  length_count;

  assign flags_count  = digit_count(convert_fbcd[STAGES]);
  assign length_count = digit_count(convert_lbcd[STAGES]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= convert_valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    count_flags   <= convert_fbcd[STAGES];
    count_length  <= convert_lbcd[STAGES][27:0];
    flags_digits  <= flags_count;
    length_digits <= length_count[2:0];
    for (int d = 1; d <= 10; d++) begin
      flags_select[d-1] <= (flags_count == 4'(d));
    end
    for (int d = 1; d <= 7; d++) begin
      length_select[d-1] <= (length_count == 4'(d));
    end
  end

  // one-hot selects of the shifts
  always_comb begin
    flags_aligned  = '0;
    length_aligned = '0;
    for (int d = 1; d <= 10; d++) begin
      flags_aligned = flags_aligned | ({40{flags_select[d-1]}} & (count_flags << (4 * (10 - d))));
    end
    for (int d = 1; d <= 7; d++) begin
      length_aligned = length_aligned | ({28{length_select[d-1]}} & (count_length << (4 * (7 - d))));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      text_valid <= 1'b0;
    end else begin
      text_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    text_flags         <= flags_aligned;
    text_flags_digits  <= flags_digits;
    text_length        <= length_aligned;
    text_length_digits <= length_digits;
  end

  // ---------------------------------------------------------------------------
  // Hit feed to the value gather
  // ---------------------------------------------------------------------------
  logic       feed_room;
  logic       feed_ready;
  logic       feed_hit;
  logic       feed_out_free;
  logic       feed_skip;
  logic       feed_push;
  logic [KEY_W:0] feed_ahead;

  assign feed_ahead    = key_span(key_feed, key_walk);
  assign feed_room     = (feed_ahead < (KEY_W+1)'(FEED_AHEAD));
  assign feed_ready    = (key_feed != key_response) && feed_room;
  assign feed_hit      = table_hit[key_feed[KEY_W-1:0]];
  assign feed_out_free = !hit_valid || hit_ready;
  assign feed_skip     = feed_ready && !feed_hit;
  assign feed_push     = feed_ready && feed_hit && feed_out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_feed  <= '0;
      hit_valid <= 1'b0;
    end else begin
      if (feed_skip || feed_push) begin
        key_feed <= key_next(key_feed);
      end
      if (feed_out_free) begin
        hit_valid <= feed_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (feed_push) begin
      hit_length <= table_length[key_feed[KEY_W-1:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Completion walk
  // ---------------------------------------------------------------------------
  // Keys complete in key order: a miss when its response is in, a hit when
  // the gather reports its value. The walk stays behind the feed, and ends
  // capture the reply's error flag here.
  logic [FEED_AHEAD-1:0] done_errors;
  logic [AHEAD_W-1:0]    done_count;
  logic                  walk_end;
  logic                  walk_key;
  logic                  walk_hit;
  logic                  walk_go;
  logic                  walk_take;
  logic [63:0]           reply_error;

  // end queue entry at the walk, registered
  logic                  walk_head_valid;
  logic [KEY_W:0]        walk_head_key;
  logic [5:0]            walk_head_conn;
  logic [END_W:0]        walk_next;
  logic [END_W:0]        end_write_next;
  logic                  walk_head_new;

  assign walk_end      = walk_head_valid && (walk_head_key == key_walk);
  // hit flags of the keys between walk and feed, in key order
  logic [FEED_AHEAD-1:0] walk_hits;
  logic [AHEAD_W-1:0]    walk_hit_count;
  logic                  feed_pass;

  assign feed_pass = feed_skip || feed_push;
  assign walk_key  = !walk_end && (walk_hit_count != '0);
  assign walk_hit  = walk_hits[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_hit_count <= '0;
    end else begin
      walk_hit_count <= walk_hit_count + AHEAD_W'(feed_pass) - AHEAD_W'(walk_go);
    end
  end

  always_ff @(posedge clk) begin
    logic [FEED_AHEAD-1:0] hits;
    hits = walk_go ? (walk_hits >> 1) : walk_hits;
    if (feed_pass) begin
      hits[SLOT_AHEAD'(walk_hit_count - AHEAD_W'(walk_go))] = feed_push;
    end
    walk_hits <= hits;
  end
  assign walk_go       = walk_key && (!walk_hit || (done_count != '0));
  assign walk_take     = walk_go && walk_hit;

  assign end_write_next = end_write + (END_W+1)'(s1_end);
  assign walk_next      = end_walk + (END_W+1)'(walk_end);
  assign walk_head_new  = s1_end && (end_write == walk_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_walk        <= '0;
      end_walk        <= '0;
      done_count      <= '0;
      walk_head_valid <= 1'b0;
    end else begin
      done_count <= done_count + AHEAD_W'(value_done) - AHEAD_W'(walk_take);
      if (walk_go) begin
        key_walk <= key_next(key_walk);
      end
      if (walk_end) begin
        end_walk <= end_walk + 1'b1;
      end
      walk_head_valid <= (walk_next != end_write_next);
    end
  end

  // both candidates are read before the walk decides
  logic [END_W-1:0] walk_after;
  logic [KEY_W:0] walk_key_after;
  logic [5:0]     walk_conn_after;

  assign walk_after      = end_walk[END_W-1:0] + 1'b1;
  assign walk_key_after  = end_key[walk_after];
  assign walk_conn_after = end_conn[walk_after];

  always_ff @(posedge clk) begin
    if (walk_head_new) begin
      walk_head_key  <= key_write;
      walk_head_conn <= s1_conn;
    end else if (walk_end) begin
      walk_head_key  <= walk_key_after;
      walk_head_conn <= walk_conn_after;
    end else begin
      walk_head_key  <= end_key[end_walk[END_W-1:0]];
      walk_head_conn <= end_conn[end_walk[END_W-1:0]];
    end
  end

  // The walk's effects on the counts and error flags follow one cycle
  // later, in the walk's order, to keep them off the decision path.
  logic       effect_go;
  logic       effect_error;
  logic       effect_end;
  logic [5:0] effect_conn;
  logic [END_W-1:0] effect_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      effect_go    <= 1'b0;
      effect_error <= 1'b0;
      effect_end   <= 1'b0;
      keys_done    <= '0;
      reply_error  <= '0;
    end else begin
      effect_go    <= walk_go;
      effect_error <= walk_take && done_errors[0];
      effect_end   <= walk_end;
      keys_done    <= keys_done + 16'(effect_go);
      if (effect_error) begin
        reply_error[effect_conn] <= 1'b1;
      end
      if (effect_end) begin
        reply_error[effect_conn] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    effect_conn <= walk_end ? walk_head_conn : table_conn[key_walk[KEY_W-1:0]];
    effect_slot <= end_walk[END_W-1:0];
  end

  // completion errors in order, head at bit 0
  always_ff @(posedge clk) begin
    logic [FEED_AHEAD-1:0] errors;
    errors = walk_take ? (done_errors >> 1) : done_errors;
    if (value_done) begin
      errors[SLOT_AHEAD'(done_count - AHEAD_W'(walk_take))] = value_error;
    end
    done_errors <= errors;
  end

  always_ff @(posedge clk) begin
    if (effect_end) begin
      end_error[effect_slot] <= reply_error[effect_conn];
    end
  end

  // ---------------------------------------------------------------------------
  // Reply item filter
  // ---------------------------------------------------------------------------
  logic [3:0]       item_credits;
  logic             credit_ok;
  logic [END_W-1:0] filter_end_slot;
  logic             filter_end_here;
  logic             filter_end_go;
  logic             filter_key_ready;
  logic             filter_hit;
  logic             filter_skip;
  logic [2:0]       filter_row_index;
  logic             filter_row_last;

  assign credit_ok = (item_credits != 4'd0);

  // end queue entry at the filter, registered
  logic           filter_head_valid;
  logic [KEY_W:0] filter_head_key;
  logic [END_W:0] filter_next;

  assign filter_next = end_filter + (END_W+1)'(filter_end_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_head_valid <= 1'b0;
    end else begin
      filter_head_valid <= (filter_next != end_write_next);
    end
  end

  logic [KEY_W:0] filter_key_after;

  assign filter_key_after = end_key[END_W'(end_filter[END_W-1:0] + 1'b1)];

  always_ff @(posedge clk) begin
    if (s1_end && (end_write == filter_next)) begin
      filter_head_key <= key_write;
    end else if (filter_end_go) begin
      filter_head_key <= filter_key_after;
    end else begin
      filter_head_key <= end_key[end_filter[END_W-1:0]];
    end
  end

  assign filter_end_slot  = end_filter[END_W-1:0];
  assign filter_end_here  = filter_head_valid && (filter_head_key == key_filter);
  assign filter_end_go    = filter_end_here && (end_filter != end_walk) && credit_ok;
  assign filter_key_ready = !filter_end_here && (key_filter != key_response);
  assign filter_skip      = filter_key_ready && !filter_hit;
  assign filter_read_due  = filter_key_ready && filter_hit && credit_ok;
  assign filter_row       = filter_read_due && row_in_store;
  assign filter_row_last  = (filter_row_index == filter_rows);
  assign store_free       = filter_skip ? 9'(filter_rows) + 9'd1 : 9'(filter_row);

  // Table entry at the filter, registered. Both candidates are read before
  // the filter decides, and a response arriving for it is taken directly.
  logic             filter_advance;
  logic [KEY_W:0]   filter_after;   // key_filter + 1, kept in its own register
  logic             response_here;
  logic             response_after;
  logic [2:0]       filter_rows;

  assign filter_advance = filter_skip || (filter_row && filter_row_last);
  assign response_here  = rsp_valid && (key_response == key_filter);
  assign response_after = rsp_valid && (key_response == filter_after);

  always_ff @(posedge clk) begin
    if (filter_advance) begin
      filter_hit <= response_after ? rsp_hit : table_hit[filter_after[KEY_W-1:0]];
    end else begin
      filter_hit <= response_here ? rsp_hit : table_hit[key_filter[KEY_W-1:0]];
    end
    filter_rows <= filter_advance ? table_rows[filter_after[KEY_W-1:0]] : table_rows[key_filter[KEY_W-1:0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_filter       <= '0;
      filter_after     <= (KEY_W+1)'(1);
      end_filter       <= '0;
      filter_row_index <= '0;
      store_read       <= '0;
      store_write      <= '0;
      item_credits     <= 4'(ITEM_CREDITS);
    end else begin
      if (filter_end_go) begin
        end_filter <= end_filter + 1'b1;
      end
      if (filter_advance) begin
        key_filter   <= key_next(key_filter);
        filter_after <= key_next(filter_after);
      end
      if (filter_row) begin
        filter_row_index <= filter_row_last ? 3'd0 : filter_row_index + 3'd1;
      end
      store_read   <= store_read + store_free;
      if (row_written) begin
        store_write <= store_write + 9'd1;
      end
      item_credits <= item_credits - 4'(filter_end_go || filter_row) + 4'(item_credit);
    end
  end

  // item pipeline: one stage while the key store reads
  logic             p1_valid;
  logic             p1_end;
  logic [KEY_W-1:0] p1_key_slot;
  logic [END_W-1:0] p1_end_slot;
  logic             p1_first;
  logic             p1_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid   <= 1'b0;
      item_valid <= 1'b0;
    end else begin
      p1_valid   <= filter_end_go || filter_row;
      item_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_end      <= filter_end_go;
    p1_key_slot <= key_filter[KEY_W-1:0];
    p1_end_slot <= filter_end_slot;
    p1_first    <= (filter_row_index == 3'd0);
    p1_last     <= filter_row_last;
  end

  logic item_clock;

  kvp_clock_gate u_item_gate (
    .clk     (clk),
    .enable  (p1_valid),
    .scan_en (scan_en),
    .gclk    (item_clock)
  );

  // key store read data is registered here, at the macro
  always_ff @(posedge item_clock) begin
    item_key           <= store_rdata;
    item_end           <= p1_end;
    item_kind          <= end_kind[p1_end_slot];
    item_first         <= p1_first;
    item_last          <= p1_last;
    item_bytes         <= p1_last ? table_bytes[p1_key_slot] : 5'd16;
    item_conn          <= p1_end ? end_conn[p1_end_slot] : table_conn[p1_key_slot];
    item_seq           <= p1_end ? end_seq[p1_end_slot] : table_seq[p1_key_slot];
    item_error         <= end_error[p1_end_slot];
    item_length        <= table_length[p1_key_slot];
  end

  // ---------------------------------------------------------------------------
  // Get stream flow control
  // ---------------------------------------------------------------------------
  // Every count is reserved when the chunk is accepted and released a cycle
  // late, so the registered ready never admits a chunk without room. Each
  // count and the ready are worked out for every outcome of the get stream
  // beforehand, and the transfer only selects among them.
  logic [8:0]      store_reserved;
  logic [8:0]      store_freed;
  logic [SLOT_W:0] write_reserved;
  logic            write_released;
  logic [4:0]      lookup_credits;
  logic [KEY_W:0]  key_accepted;
  logic [END_W:0]  end_accepted;
  logic            accept_key;
  logic            accept_last;
  logic            accept_end;
  logic [8:0]      store_base;
  logic [SLOT_W:0] write_base;
  logic [4:0]      credit_base;
  logic [KEY_W:0]  walk_span;
  logic [KEY_W:0]  filter_span;
  logic [KEY_W:0]  convert_span;
  logic [END_W:0]  end_span;
  logic            keys_room;
  logic            keys_room_after_last;
  logic            ready_idle;
  logic            ready_after_key;
  logic            ready_after_last;
  logic            ready_after_end;

  assign accept_key  = get_xfer && get_is_key;
  assign accept_last = accept_key && get_last;
  assign accept_end  = get_xfer && !get_is_key;
  assign store_base  = store_reserved - store_freed;
  assign write_base  = write_reserved - (SLOT_W+1)'(write_released);
  assign credit_base = lookup_credits + 5'(chunk_credit);

  assign walk_span            = key_span(key_accepted, key_walk);
  assign filter_span          = key_span(key_accepted, key_filter);
  assign convert_span         = key_span(key_accepted, key_convert);
  assign end_span             = end_accepted - end_filter;
  assign keys_room            = (walk_span < (KEY_W+1)'(KEYS)) && (filter_span < (KEY_W+1)'(KEYS)) &&
                                (convert_span < (KEY_W+1)'(KEYS));
  assign keys_room_after_last = (walk_span < (KEY_W+1)'(KEYS - 1)) && (filter_span < (KEY_W+1)'(KEYS - 1)) &&
                                (convert_span < (KEY_W+1)'(KEYS - 1));

  // Rows held in the s1 register and the write buffer count against the
  // buffer, so a row that meets a read always finds a free slot.
  assign ready_idle       = (store_reserved < 9'd256) && (lookup_credits != 5'd0) && keys_room &&
                            (end_span < (END_W+1)'(ENDS)) && (write_base < (SLOT_W+1)'(WRITE_SLOTS));
  assign ready_after_key  = (store_reserved < 9'd255) && (lookup_credits > 5'd1) && keys_room &&
                            (end_span < (END_W+1)'(ENDS)) && (write_base < (SLOT_W+1)'(WRITE_SLOTS - 1));
  assign ready_after_last = (store_reserved < 9'd255) && (lookup_credits > 5'd1) && keys_room_after_last &&
                            (end_span < (END_W+1)'(ENDS)) && (write_base < (SLOT_W+1)'(WRITE_SLOTS - 1));
  assign ready_after_end  = (store_reserved < 9'd256) && (lookup_credits != 5'd0) && keys_room &&
                            (end_span < (END_W+1)'(ENDS - 1)) && (write_base < (SLOT_W+1)'(WRITE_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_reserved <= '0;
      store_freed    <= '0;
      write_reserved <= '0;
      write_released <= 1'b0;
      lookup_credits <= 5'(LOOKUP_CREDITS);
      key_accepted   <= '0;
      end_accepted   <= '0;
      get_ready      <= 1'b0;
    end else begin
      store_reserved <= accept_key ? store_base + 9'd1 : store_base;
      lookup_credits <= accept_key ? credit_base - 5'd1 : credit_base;
      store_freed    <= store_free;
      write_reserved <= accept_key ? write_base + 1'b1 : write_base;
      write_released <= row_written;
      if (accept_last) begin
        key_accepted <= key_next(key_accepted);
      end
      if (accept_end) begin
        end_accepted <= end_accepted + 1'b1;
      end
      if (!get_xfer) begin
        get_ready <= ready_idle;
      end else if (!get_is_key) begin
        get_ready <= ready_after_end;
      end else if (get_last) begin
        get_ready <= ready_after_last;
      end else begin
        get_ready <= ready_after_key;
      end
    end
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

  full_chunks : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (get_xfer && get_is_key && !get_last) |-> (get_bytes == 5'd16));
  key_rows : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    (s1_key && !s1_last) |-> (row_count != 3'd7));
  no_early_done : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    $signed(16'(keys_emitted - keys_done)) >= 0);
  response_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    rsp_valid |-> (key_response != key_write));
  text_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    text_reserved <= 4'(TEXT_CREDITS));
  write_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    buffer_push |-> (buffer_count != (SLOT_W+1)'(WRITE_SLOTS)));
  completion_expected : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    value_done |-> (done_count != AHEAD_W'(FEED_AHEAD)));

endmodule
