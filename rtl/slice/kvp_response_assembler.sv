// ----------------------------------------------------------------------------
// kvp_response_assembler.sv  VALUE headers, value rows and merge funnel
// ----------------------------------------------------------------------------
module kvp_response_assembler #(
  parameter int ITEM_DEPTH = 4,
  parameter int TEXT_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // reply items from the fan-out
  input  logic         item_valid,
  input  logic         item_end,
  input  logic [1:0]   item_kind,
  input  logic [127:0] item_key,
  input  logic [4:0]   item_bytes,
  input  logic         item_first,
  input  logic         item_last,
  input  logic [5:0]   item_conn,
  input  logic [15:0]  item_seq,
  input  logic         item_error,
  input  logic [19:0]  item_length,
  output logic         item_credit,

  // decimal text of each hit's flags and length
  input  logic         text_valid,
  input  logic [39:0]  text_flags,
  input  logic [3:0]   text_flags_digits,
  input  logic [27:0]  text_length,
  input  logic [2:0]   text_length_digits,
  output logic         text_credit,

  // reorder buffer ring
  input  logic         ring_row_written,
  output logic         ring_read,
  input  logic         ring_read_valid,
  input  logic [127:0] ring_read_data,

  // reply bytes
  output logic         rep_valid,
  input  logic         rep_ready,
  output logic [127:0] rep_data,
  output logic [4:0]   rep_bytes,
  output logic         rep_last,
  output logic         rep_error,
  output logic [5:0]   rep_conn,
  output logic [15:0]  rep_seq
);

  localparam int PIECE_BYTES = 48;
  localparam int VALUE_DEPTH = 4;

  localparam logic [7:0] CR    = 8'h0d;
  localparam logic [7:0] LF    = 8'h0a;
  localparam logic [7:0] SPACE = 8'h20;

  // Strings with the first character in byte 0. Line ends are added as
  // bytes, because tools read escapes in string literals differently.
  function automatic logic [8*PIECE_BYTES-1:0] text(input logic [8*PIECE_BYTES-1:0] literal,
                                                    input int length, input bit line_end);
    logic [8*PIECE_BYTES-1:0] bytes;
    bytes = '0;
    for (int i = 0; i < length; i++) begin
      bytes[8*i +: 8] = literal[8*(length-1-i) +: 8];
    end
    if (line_end) begin
      bytes[8*length +: 8]     = CR;
      bytes[8*(length+1) +: 8] = LF;
    end
    return bytes;
  endfunction

  localparam logic [8*PIECE_BYTES-1:0] VALUE_TEXT  = text("VALUE ", 6, 1'b0);
  localparam logic [8*PIECE_BYTES-1:0] END_TEXT    = text("END", 3, 1'b1);
  localparam logic [8*PIECE_BYTES-1:0] CLIENT_TEXT = text("CLIENT_ERROR bad command line format", 36, 1'b1);
  localparam logic [8*PIECE_BYTES-1:0] ERROR_TEXT  = text("ERROR", 5, 1'b1);

  // ---------------------------------------------------------------------------
  // Item queue
  // ---------------------------------------------------------------------------
  localparam int ITEM_W = $clog2(ITEM_DEPTH);

  logic         queue_end    [ITEM_DEPTH];
  logic [1:0]   queue_kind   [ITEM_DEPTH];
  logic [127:0] queue_key    [ITEM_DEPTH];
  logic [4:0]   queue_bytes  [ITEM_DEPTH];
  logic         queue_first  [ITEM_DEPTH];
  logic         queue_last   [ITEM_DEPTH];
  logic [5:0]   queue_conn   [ITEM_DEPTH];
  logic [15:0]  queue_seq    [ITEM_DEPTH];
  logic         queue_error  [ITEM_DEPTH];
  logic [19:0]  queue_length [ITEM_DEPTH];
  logic         queue_empty  [ITEM_DEPTH];

  logic [ITEM_W-1:0] queue_head;
  logic [ITEM_W-1:0] queue_tail;
  logic [ITEM_W:0]   queue_count;
  logic              queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      item_credit <= 1'b0;
    end else begin
      if (item_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (ITEM_W+1)'(item_valid) - (ITEM_W+1)'(queue_pop);
      item_credit <= queue_pop;
    end
  end

  for (genvar r = 0; r < ITEM_DEPTH; r++) begin : g_queue_row
    logic         row_clock;
    logic         row_end;
    logic [1:0]   row_kind;
    logic [127:0] row_key;
    logic [4:0]   row_bytes;
    logic         row_first;
    logic         row_last;
    logic [5:0]   row_conn;
    logic [15:0]  row_seq;
    logic         row_error;
    logic [19:0]  row_length;
    logic         row_empty;

    kvp_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (item_valid && (queue_tail == ITEM_W'(r))),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_end     <= item_end;
      row_kind    <= item_kind;
      row_key     <= item_key;
      row_bytes   <= item_bytes;
      row_first   <= item_first;
      row_last    <= item_last;
      row_conn    <= item_conn;
      row_seq     <= item_seq;
      row_error   <= item_error;
      row_length  <= item_length;
      row_empty   <= (item_length == 20'd0);
    end

    assign queue_end[r]     = row_end;
    assign queue_kind[r]    = row_kind;
    assign queue_key[r]     = row_key;
    assign queue_bytes[r]   = row_bytes;
    assign queue_first[r]   = row_first;
    assign queue_last[r]    = row_last;
    assign queue_conn[r]    = row_conn;
    assign queue_seq[r]     = row_seq;
    assign queue_error[r]   = row_error;
    assign queue_length[r]  = row_length;
    assign queue_empty[r]   = row_empty;
  end

  // ---------------------------------------------------------------------------
  // Text queue
  // ---------------------------------------------------------------------------
  localparam int TEXT_W = $clog2(TEXT_DEPTH);

  logic [39:0]       text_queue_flags   [TEXT_DEPTH];
  logic [3:0]        text_queue_fdigits [TEXT_DEPTH];
  logic [27:0]       text_queue_length  [TEXT_DEPTH];
  logic [2:0]        text_queue_ldigits [TEXT_DEPTH];
  logic [TEXT_W-1:0] text_head;
  logic [TEXT_W-1:0] text_tail;
  logic [TEXT_W:0]   text_count;
  logic              text_pop;

  // head register in front of the rows
  logic              head_text_valid;
  logic [39:0]       head_text_flags;
  logic [3:0]        head_text_fdigits;
  logic [27:0]       head_text_length;
  logic [2:0]        head_text_ldigits;
  logic [9:0]        head_text_fselect;
  logic [6:0]        head_text_lselect;
  logic              head_text_load;
  logic              text_from_rows;
  logic              text_bypass;
  logic              text_push;

  assign head_text_load = !head_text_valid || text_pop;
  assign text_from_rows = head_text_load && (text_count != '0);
  assign text_bypass    = head_text_load && (text_count == '0) && text_valid;
  assign text_push      = text_valid && !text_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      text_head       <= '0;
      text_tail       <= '0;
      text_count      <= '0;
      text_credit     <= 1'b0;
      head_text_valid <= 1'b0;
    end else begin
      if (text_push) begin
        text_tail <= text_tail + 1'b1;
      end
      if (text_from_rows) begin
        text_head <= text_head + 1'b1;
      end
      text_count  <= text_count + (TEXT_W+1)'(text_push) - (TEXT_W+1)'(text_from_rows);
      text_credit <= text_pop;
      if (head_text_load) begin
        head_text_valid <= text_from_rows || text_bypass;
      end
    end
  end

  for (genvar r = 0; r < TEXT_DEPTH; r++) begin : g_text_row
    logic        row_clock;
    logic [39:0] row_flags;
    logic [3:0]  row_fdigits;
    logic [27:0] row_length;
    logic [2:0]  row_ldigits;

    kvp_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (text_push && (text_tail == TEXT_W'(r))),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_flags   <= text_flags;
      row_fdigits <= text_flags_digits;
      row_length  <= text_length;
      row_ldigits <= text_length_digits;
    end

    assign text_queue_flags[r]   = row_flags;
    assign text_queue_fdigits[r] = row_fdigits;
    assign text_queue_length[r]  = row_length;
    assign text_queue_ldigits[r] = row_ldigits;
  end

  logic head_text_clock;

  kvp_clock_gate u_head_text_gate (
    .clk     (clk),
    .enable  (text_from_rows || text_bypass),
    .scan_en (scan_en),
    .gclk    (head_text_clock)
  );

  logic [3:0] next_fdigits;
  logic [2:0] next_ldigits;

  assign next_fdigits = text_from_rows ? text_queue_fdigits[text_head] : text_flags_digits;
  assign next_ldigits = text_from_rows ? text_queue_ldigits[text_head] : text_length_digits;

  // digit counts also kept one-hot, as selects of the tail below
  always_ff @(posedge head_text_clock) begin
    head_text_flags   <= text_from_rows ? text_queue_flags[text_head]  : text_flags;
    head_text_length  <= text_from_rows ? text_queue_length[text_head] : text_length;
    head_text_fdigits <= next_fdigits;
    head_text_ldigits <= next_ldigits;
    for (int d = 1; d <= 10; d++) begin
      head_text_fselect[d-1] <= (next_fdigits == 4'(d));
    end
    for (int d = 1; d <= 7; d++) begin
      head_text_lselect[d-1] <= (next_ldigits == 3'(d));
    end
  end

  // ---------------------------------------------------------------------------
  // Header tail " <flags> <bytes>\r\n"
  // ---------------------------------------------------------------------------
  localparam int TAIL_BYTES = 23;

  logic [3:0]              head_fdigits;
  logic [2:0]              head_ldigits;
  logic                    head_empty_value;
  logic [8*10-1:0]         flags_chars;
  logic [8*12-1:0]         length_part;
  logic [8*TAIL_BYTES-1:0] tail_text;
  logic [4:0]              tail_bytes;

  assign head_fdigits     = head_text_fdigits;
  assign head_ldigits     = head_text_ldigits;
  assign head_empty_value = queue_empty[queue_head];

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      flags_chars[8*j +: 8] = {4'h3, head_text_flags[4*(9-j) +: 4]};
    end
  end

  // space, length digits, line end and, for an empty value, its line end
  always_comb begin
    length_part[7:0] = SPACE;
    for (int k = 1; k < 12; k++) begin
      logic digit;
      logic line_cr;
      digit   = 1'b0;
      line_cr = 1'b0;
      for (int l = 1; l <= 7; l++) begin
        if (l >= k) begin
          digit = digit | head_text_lselect[l-1];
        end else if ((k - l) % 2 == 1) begin
          line_cr = line_cr | head_text_lselect[l-1];
        end
      end
      if (digit) begin
        length_part[8*k +: 8] = {4'h3, head_text_length[4*(7-((k-1)%7)) - 1 -: 4]};
      end else if (line_cr) begin
        length_part[8*k +: 8] = CR;
      end else begin
        length_part[8*k +: 8] = LF;
      end
    end
  end

  // flags digits, then the length part after them
  always_comb begin
    tail_text = '0;
    tail_text[7:0] = SPACE;
    for (int i = 1; i < TAIL_BYTES; i++) begin
      logic [7:0] byte_value;
      byte_value = 8'h00;
      for (int f = 1; f <= 10; f++) begin
        if (i <= f) begin
          byte_value = byte_value | ({8{head_text_fselect[f-1]}} & flags_chars[8*((i-1)%10) +: 8]);
        end else if (i - 1 - f < 12) begin
          byte_value = byte_value | ({8{head_text_fselect[f-1]}} & length_part[8*((i-1-f)%12) +: 8]);
        end
      end
      tail_text[8*i +: 8] = byte_value;
    end
  end

  assign tail_bytes = 5'd4 + 5'(head_fdigits) + 5'(head_ldigits) + (head_empty_value ? 5'd2 : 5'd0);

  // ---------------------------------------------------------------------------
  // Prepared item
  // ---------------------------------------------------------------------------
  logic                    prep_valid;
  logic                    prep_end;
  logic [1:0]              prep_kind;
  logic [127:0]            prep_key;
  logic [4:0]              prep_bytes;
  logic                    prep_first;
  logic                    prep_last;
  logic [5:0]              prep_conn;
  logic [15:0]             prep_seq;
  logic                    prep_error;
  logic [8*TAIL_BYTES-1:0] prep_tail;
  logic [4:0]              prep_tail_bytes;
  logic [19:0]             prep_length;
  logic                    prep_take;
  logic                    prep_load;

  // the last row of a hit waits for its text
  logic head_needs_text;
  logic head_ready;

  assign head_needs_text = !queue_end[queue_head] && queue_last[queue_head];
  assign head_ready      = (queue_count != '0) && (!head_needs_text || head_text_valid);
  assign prep_load       = (!prep_valid || prep_take) && head_ready;
  assign queue_pop       = prep_load;
  assign text_pop        = prep_load && head_needs_text;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
    end else if (!prep_valid || prep_take) begin
      prep_valid <= head_ready;
    end
  end

  logic prep_clock;

  kvp_clock_gate u_prep_gate (
    .clk     (clk),
    .enable  (prep_load),
    .scan_en (scan_en),
    .gclk    (prep_clock)
  );

  always_ff @(posedge prep_clock) begin
    prep_end        <= queue_end[queue_head];
    prep_kind       <= queue_kind[queue_head];
    prep_key        <= queue_key[queue_head];
    prep_bytes      <= queue_bytes[queue_head];
    prep_first      <= queue_first[queue_head];
    prep_last       <= queue_last[queue_head];
    prep_conn       <= queue_conn[queue_head];
    prep_seq        <= queue_seq[queue_head];
    prep_error      <= queue_error[queue_head];
    prep_tail       <= tail_text;
    prep_tail_bytes <= tail_bytes;
    prep_length     <= queue_length[queue_head];
  end

  // ---------------------------------------------------------------------------
  // Value row prefetch
  // ---------------------------------------------------------------------------
  logic [127:0] value_rows [VALUE_DEPTH];
  logic [1:0]   value_head;
  logic [1:0]   value_tail;
  logic [2:0]   value_count;
  logic [2:0]   value_reserved;
  logic [8:0]   rows_available;
  logic [8:0]   rows_available_now;
  logic [2:0]   value_reserved_now;
  logic         value_pop;
  logic         read_next;

  // a row written this cycle is read from the next one, to keep the
  // request off the write pulse
  assign rows_available_now = rows_available + 9'(ring_row_written);
  assign value_reserved_now = value_reserved - 3'(value_pop);
  assign read_next          = (rows_available != 9'd0) && (value_reserved < 3'(VALUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_available <= '0;
      value_reserved <= '0;
      ring_read      <= 1'b0;
      value_head     <= '0;
      value_tail     <= '0;
      value_count    <= '0;
    end else begin
      rows_available <= rows_available_now - 9'(read_next);
      value_reserved <= value_reserved_now + 3'(read_next);
      ring_read      <= read_next;
      if (ring_read_valid) begin
        value_tail <= value_tail + 2'd1;
      end
      if (value_pop) begin
        value_head <= value_head + 2'd1;
      end
      value_count <= value_count + 3'(ring_read_valid) - 3'(value_pop);
    end
  end

  for (genvar r = 0; r < VALUE_DEPTH; r++) begin : g_value_row
    logic         row_clock;
    logic [127:0] row_data;

    kvp_clock_gate u_row_gate (
      .clk     (clk),
      .enable  (ring_read_valid && (value_tail == 2'(r))),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= ring_read_data;
    end

    assign value_rows[r] = row_data;
  end

  // ---------------------------------------------------------------------------
  // Piece builder
  // ---------------------------------------------------------------------------
  logic                     in_value;
  logic [19:0]              value_left;
  logic [5:0]               value_conn;
  logic [15:0]              value_seq;

  logic                     piece_ready;
  logic                     piece_valid;
  logic [8*PIECE_BYTES-1:0] piece_data;
  logic [5:0]               piece_bytes;
  logic                     piece_last;
  logic                     piece_error;
  logic [5:0]               piece_conn;
  logic [15:0]              piece_seq;
  logic                     piece_same;

  logic [8*PIECE_BYTES-1:0] key_text;
  logic [8*PIECE_BYTES-1:0] tail_shifted;
  logic [5:0]               key_end;
  logic [8*PIECE_BYTES-1:0] key_piece;
  logic [8*PIECE_BYTES-1:0] end_piece;
  logic [5:0]               end_bytes;
  logic [8*PIECE_BYTES-1:0] value_piece;
  logic [4:0]               value_bytes;
  logic                     value_final;

  // "VALUE " and the key row, then the tail after the last row
  assign key_text     = prep_first ? (VALUE_TEXT | ({{(PIECE_BYTES-16){8'h00}}, prep_key} << 48))
                                   : {{(PIECE_BYTES-16){8'h00}}, prep_key};
  assign key_end      = (prep_first ? 6'd6 : 6'd0) + 6'(prep_bytes);
  assign tail_shifted = {{(PIECE_BYTES-TAIL_BYTES){8'h00}}, prep_tail} << (8 * key_end);

  always_comb begin
    for (int i = 0; i < PIECE_BYTES; i++) begin
      if (i < 32'(key_end)) begin
        key_piece[8*i +: 8] = key_text[8*i +: 8];
      end else if (prep_last) begin
        key_piece[8*i +: 8] = tail_shifted[8*i +: 8];
      end else begin
        key_piece[8*i +: 8] = 8'h00;
      end
    end
  end

  always_comb begin
    case (prep_kind)
      2'd2:    begin end_piece = CLIENT_TEXT; end_bytes = 6'd38; end
      2'd3:    begin end_piece = ERROR_TEXT;  end_bytes = 6'd7;  end
      default: begin end_piece = END_TEXT;    end_bytes = 6'd5;  end
    endcase
  end

  // value row, with the line end after the last one
  assign value_final = (value_left <= 20'd16);
  assign value_bytes = value_final ? value_left[4:0] : 5'd16;

  always_comb begin
    value_piece = '0;
    for (int i = 0; i < 16; i++) begin
      if (i < 32'(value_bytes)) begin
        value_piece[8*i +: 8] = value_rows[value_head][8*i +: 8];
      end
    end

    // The line end is placed by a compare at each byte, not by a store at a
    // variable offset. Yosys writes such a store out as a part-select at a
    // negative offset, and Verilator reads that as offset zero.
    for (int i = 0; i < 18; i++) begin
      if (value_final && (i == 32'(value_bytes))) begin
        value_piece[8*i +: 8] = CR;
      end
      if (value_final && (i == 32'(value_bytes) + 1)) begin
        value_piece[8*i +: 8] = LF;
      end
    end
  end

  logic take_value;
  logic take_item;
  logic enter_value;

  assign take_value  = in_value && (value_count != 3'd0) && piece_ready;
  assign take_item   = !in_value && prep_valid && piece_ready;
  assign enter_value = take_item && !prep_end && prep_last && (prep_length != 20'd0);
  assign prep_take   = take_item;
  assign value_pop   = take_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_value <= 1'b0;
    end else if (enter_value) begin
      in_value <= 1'b1;
    end else if (take_value && value_final) begin
      in_value <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enter_value) begin
      value_left <= prep_length;
      value_conn <= prep_conn;
      value_seq  <= prep_seq;
    end else if (take_value) begin
      value_left <= value_left - 20'd16;
    end
  end

  // piece register
  logic funnel_accept;

  assign piece_ready = !piece_valid || funnel_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
    end else if (piece_ready) begin
      piece_valid <= take_value || take_item;
    end
  end

  logic piece_clock;

  kvp_clock_gate u_piece_gate (
    .clk     (clk),
    .enable  (take_value || take_item),
    .scan_en (scan_en),
    .gclk    (piece_clock)
  );

  // The piece's match with the open reply is found when it is loaded, from
  // the open reply as it stands after this cycle's accept.
  logic       open_valid_next;
  logic [5:0] open_conn_next;

  assign open_valid_next = funnel_accept ? !piece_last : open_valid;
  assign open_conn_next  = funnel_accept ? piece_conn : open_conn;

  always_ff @(posedge piece_clock) begin
    piece_same <= open_valid_next && (open_conn_next == (take_value ? value_conn : prep_conn));
    if (take_value) begin
      piece_data  <= value_piece;
      piece_bytes <= value_final ? 6'(value_bytes) + 6'd2 : 6'd16;
      piece_last  <= 1'b0;
      piece_error <= 1'b0;
      piece_conn  <= value_conn;
      piece_seq   <= value_seq;
    end else begin
      piece_data  <= prep_end ? end_piece : key_piece;
      piece_bytes <= prep_end ? end_bytes : (prep_last ? key_end + 6'(prep_tail_bytes) : key_end);
      piece_last  <= prep_end;
      piece_error <= prep_end && prep_error;
      piece_conn  <= prep_conn;
      piece_seq   <= prep_seq;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge funnel
  // ---------------------------------------------------------------------------
  // Four 16-byte words, each holding one reply. A piece of another reply
  // starts on the next word boundary. The open reply is known by its
  // connection alone, because a connection's next reply always follows the
  // end line that closed the last one.
  logic [511:0] funnel_data;
  logic [4:0]   word_fill  [4];
  logic [5:0]   word_conn  [4];
  logic [15:0]  word_seq   [4];
  logic         word_last  [4];
  logic         word_error [4];
  logic [6:0]   funnel_count;
  logic         open_valid;
  logic [5:0]   open_conn;
  logic         out_space;

  logic         word_out;
  logic [511:0] shifted_data;
  logic [6:0]   shifted_count;
  logic         same_reply;
  logic [6:0]   place;
  logic [6:0]   place_end;
  logic [511:0] piece_placed;

  // The fit of the piece is worked out for both outcomes of the word
  // output at once, so that the accept is a late select.
  logic [6:0] count_kept;
  logic [6:0] count_after_out;
  logic [6:0] place_kept;
  logic [6:0] place_after_out;
  logic       fits_kept;
  logic       fits_after_out;

  assign word_out        = out_space && (word_fill[0] != 5'd0) && ((funnel_count >= 7'd16) || word_last[0]);
  assign count_kept      = funnel_count;
  assign count_after_out = (funnel_count > 7'd16) ? funnel_count - 7'd16 : 7'd0;
  assign same_reply      = piece_same;
  assign place_kept      = (same_reply || (count_kept[3:0] == 4'd0)) ? count_kept
                                                                     : {count_kept[6:4] + 3'd1, 4'd0};
  assign place_after_out = (same_reply || (count_after_out[3:0] == 4'd0)) ? count_after_out
                                                                          : {count_after_out[6:4] + 3'd1, 4'd0};
  assign fits_kept       = (place_kept + 7'(piece_bytes)) <= 7'd64;
  assign fits_after_out  = (place_after_out + 7'(piece_bytes)) <= 7'd64;

  assign shifted_data  = word_out ? {128'd0, funnel_data[511:128]} : funnel_data;
  assign shifted_count = word_out ? count_after_out : count_kept;
  assign place         = word_out ? place_after_out : place_kept;
  assign place_end     = place + 7'(piece_bytes);
  assign funnel_accept = piece_valid && (word_out ? fits_after_out : fits_kept);
  assign piece_placed  = {128'd0, piece_data} << (8 * place[5:0]);

  always_ff @(posedge clk) begin
    for (int j = 0; j < 64; j++) begin
      if (funnel_accept && (7'(j) >= place) && (7'(j) < place_end)) begin
        funnel_data[8*j +: 8] <= piece_placed[8*j +: 8];
      end else begin
        funnel_data[8*j +: 8] <= shifted_data[8*j +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      funnel_count <= '0;
      open_valid   <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        word_fill[k] <= '0;
        word_last[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [4:0] fill;
        logic       last;
        logic       error;
        logic [5:0] conn;
        logic [15:0] seq;
        if (word_out) begin
          fill  = (k < 3) ? word_fill[k+1]  : 5'd0;
          last  = (k < 3) ? word_last[k+1]  : 1'b0;
          error = (k < 3) ? word_error[k+1] : 1'b0;
          conn  = (k < 3) ? word_conn[k+1]  : 6'd0;
          seq   = (k < 3) ? word_seq[k+1]   : 16'd0;
        end else begin
          fill  = word_fill[k];
          last  = word_last[k];
          error = word_error[k];
          conn  = word_conn[k];
          seq   = word_seq[k];
        end
        if (funnel_accept && (place < 7'(16*k + 16)) && (place_end > 7'(16*k))) begin
          fill  = (place_end >= 7'(16*k + 16)) ? 5'd16 : 5'(place_end - 7'(16*k));
          last  = piece_last && (place_end <= 7'(16*k + 16));
          error = piece_error;
          conn  = piece_conn;
          seq   = piece_seq;
        end
        word_fill[k]  <= fill;
        word_last[k]  <= last;
        word_error[k] <= error;
        word_conn[k]  <= conn;
        word_seq[k]   <= seq;
      end
      funnel_count <= funnel_accept ? place_end : shifted_count;
      if (funnel_accept) begin
        open_valid <= !piece_last;
        open_conn  <= piece_conn;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------
  logic [127:0] spare_data;
  logic [4:0]   spare_bytes;
  logic         spare_last;
  logic         spare_error;
  logic [5:0]   spare_conn;
  logic [15:0]  spare_seq;
  logic [1:0]   out_count;
  logic [1:0]   out_count_next;
  logic         out_pop;
  logic         head_from_spare;
  logic         head_from_funnel;
  logic         spare_from_funnel;

  assign out_pop           = rep_valid && rep_ready;
  assign out_count_next    = out_count + 2'(word_out) - 2'(out_pop);
  assign head_from_spare   = out_pop && (out_count == 2'd2);
  assign head_from_funnel  = word_out && ((out_count == 2'd0) || (out_pop && (out_count == 2'd1)));
  assign spare_from_funnel = word_out && !head_from_funnel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      rep_valid <= 1'b0;
      out_space <= 1'b0;
    end else begin
      out_count <= out_count_next;
      rep_valid <= (out_count_next != 2'd0);
      out_space <= (out_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      rep_data  <= spare_data;
      rep_bytes <= spare_bytes;
      rep_last  <= spare_last;
      rep_error <= spare_error;
      rep_conn  <= spare_conn;
      rep_seq   <= spare_seq;
    end else if (head_from_funnel) begin
      rep_data  <= funnel_data[127:0];
      rep_bytes <= word_fill[0];
      rep_last  <= word_last[0];
      rep_error <= word_error[0];
      rep_conn  <= word_conn[0];
      rep_seq   <= word_seq[0];
    end
    if (spare_from_funnel) begin
      spare_data  <= funnel_data[127:0];
      spare_bytes <= word_fill[0];
      spare_last  <= word_last[0];
      spare_error <= word_error[0];
      spare_conn  <= word_conn[0];
      spare_seq   <= word_seq[0];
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

  item_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    item_valid |-> (queue_count != (ITEM_W+1)'(ITEM_DEPTH)));
  text_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    text_push |-> (text_count != (TEXT_W+1)'(TEXT_DEPTH)));
  value_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    ring_read_valid |-> (value_count != 3'(VALUE_DEPTH)));

endmodule
