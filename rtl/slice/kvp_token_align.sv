// ----------------------------------------------------------------------------
// kvp_token_align.sv  Token walk, command decode and chunk output
// ----------------------------------------------------------------------------
module kvp_token_align (
  input  logic         clk,
  input  logic         rst_n,

  // two-word window
  input  logic         w0_valid,
  input  logic [127:0] w0_data,
  input  logic [15:0]  w0_sep,
  input  logic [15:0]  w0_lf,
  input  logic [15:0]  w0_text,
  input  logic [4:0]   w0_bytes,
  input  logic         w0_first,
  input  logic         w0_last,
  input  logic [5:0]   w0_conn,
  input  logic [2:0]   w0_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]  w0_payload,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  w0_seq,
  input  logic [3:0]   w0_offset_next,
  input  logic         w1_valid,
  input  logic [127:0] w1_data,
  input  logic [15:0]  w1_sep,
  input  logic [15:0]  w1_lf,
  input  logic [15:0]  w1_text,
  input  logic [4:0]   w1_bytes,
  input  logic         w1_last,
  output logic [1:0]   window_pop,

  // carry rows
  output logic         row_write_valid,
  output logic [5:0]   row_write_conn,
  output logic [2:0]   row_write_index,
  output logic [127:0] row_write_data,
  output logic         readback_request,
  output logic [5:0]   readback_conn,
  output logic [2:0]   readback_index,
  input  logic         readback_grant,
  input  logic         readback_valid,
  input  logic [127:0] readback_data,
  output logic         readback_take,
  output logic         readback_pick,
  input  logic         restore_pending,
  input  logic         restore_ready,
  input  logic [5:0]   restore_conn,
  input  logic [127:0] restore_row0,
  input  logic [127:0] restore_row1,
  output logic         restore_take,

  // data-block length
  output logic         decimal_valid,
  output logic [127:0] decimal_digits,
  output logic [3:0]   decimal_offset,
  output logic [4:0]   decimal_length,
  input  logic         decimal_done,
  input  logic         decimal_ok,
  input  logic [20:0]  decimal_block_bytes,

  // get stream
  output logic         get_valid,
  input  logic         get_ready,
  output logic [1:0]   get_kind,
  output logic [127:0] get_data,
  output logic [4:0]   get_bytes,
  output logic         get_last,
  output logic [5:0]   get_conn,
  output logic [15:0]  get_seq,
  output logic [15:0]  keys_emitted,

  // punt stream
  output logic         punt_valid,
  input  logic         punt_ready,
  output logic [127:0] punt_data,
  output logic [4:0]   punt_bytes,
  output logic         punt_first,
  output logic         punt_last,
  output logic [5:0]   punt_conn,
  output logic [15:0]  punt_seq,
  output logic [15:0]  punt_wait,

  // fence
  input  logic [63:0]  fenced,
  output logic         fence_set,
  output logic [5:0]   fence_set_conn,
  output logic [15:0]  fence_set_seq,
  output logic         stage_set,
  output logic [5:0]   stage_set_conn,
  output logic         step_set,
  output logic [5:0]   step_set_conn,

  // context write-back
  output logic         wb_valid,
  output logic [5:0]   wb_conn,
  output logic [2:0]   wb_mode,
  output logic [24:0]  wb_payload,
  output logic [15:0]  wb_seq
);

  localparam logic [2:0] MODE_COMMAND = 3'd0;
  localparam logic [2:0] MODE_KEYS    = 3'd1;
  localparam logic [2:0] MODE_DISCARD = 3'd2;
  localparam logic [2:0] MODE_PLAIN   = 3'd3;
  localparam logic [2:0] MODE_WALK    = 3'd4;
  localparam logic [2:0] MODE_LENGTH  = 3'd5;
  localparam logic [2:0] MODE_DATA    = 3'd6;

  localparam logic [1:0] KIND_KEY          = 2'd0;
  localparam logic [1:0] KIND_END          = 2'd1;
  localparam logic [1:0] KIND_CLIENT_ERROR = 2'd2;
  localparam logic [1:0] KIND_ERROR        = 2'd3;

  // ---------------------------------------------------------------------------
  // Parse context registers
  // ---------------------------------------------------------------------------
  logic        active;
  logic [2:0]  mode;
  logic        has_key;
  logic        separators_dropped;
  logic [7:0]  key_length;
  logic [2:0]  token_count;
  logic        in_token;
  logic [20:0] remaining;
  logic        length_ok;
  logic        decimal_pending;
  logic [15:0] seq;
  logic [5:0]  conn;
  logic [3:0]  offset;
  logic [3:0]  here_offset;
  logic        readback_done;

  logic [3:0] readback_count;
  logic       readback_start;
  logic       readback_load;
  logic       readback_finish;
  logic       get_free;
  logic       punt_free;
  logic       readback_active;

  // current context, from the registers or from a packet's first word
  logic [2:0]  cur_mode;
  logic        cur_has_key;
  logic        cur_separators_dropped;
  logic [7:0]  cur_key_length;
  logic [2:0]  cur_token_count;
  logic        cur_in_token;
  logic [20:0] cur_remaining;
  logic [20:0] data_remaining;
  logic        cur_length_ok;
  logic        cur_decimal_pending;
  logic [15:0] cur_seq;
  logic [5:0]  cur_conn;
  logic        cur_readback_done;

  always_comb begin
    if (active) begin
      cur_mode            = mode;
      cur_has_key         = has_key;
      cur_separators_dropped = separators_dropped;
      cur_key_length      = key_length;
      cur_token_count     = token_count;
      cur_in_token        = in_token;
      // a length that arrives now is used in the same cycle
      cur_remaining       = decimal_done ? decimal_block_bytes : remaining;
      data_remaining      = remaining;
      cur_length_ok       = decimal_done ? decimal_ok : length_ok;
      cur_decimal_pending = decimal_pending && !decimal_done;
      cur_seq             = seq;
      cur_conn            = conn;
      cur_readback_done   = readback_done;
    end else begin
      cur_mode            = w0_mode;
      cur_has_key         = w0_payload[8];
      cur_separators_dropped = w0_payload[8];
      // a carried token resumes behind the rows already written
      cur_key_length      = (w0_mode == MODE_COMMAND || w0_mode == MODE_KEYS) ? w0_payload[7:0] : 8'd0;
      cur_token_count     = w0_payload[11:9];
      cur_in_token        = w0_payload[12];
      cur_remaining       = w0_payload[20:0];
      data_remaining      = w0_payload[20:0];
      cur_length_ok       = w0_payload[21];
      cur_decimal_pending = 1'b0;
      cur_seq             = w0_seq;
      cur_conn            = w0_conn;
      cur_readback_done   = readback_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Window masks and positions
  // ---------------------------------------------------------------------------
  logic         next_in_window;
  logic [31:0]  sep_mask;
  logic [31:0]  lf_mask;
  logic [31:0]  text_mask;
  logic [31:0]  from_offset;
  logic [255:0] window_data;
  logic [5:0]   window_end;
  logic         packet_end_here;
  logic [5:0]   start;
  logic         start_found;
  logic [5:0]   stop;
  logic         stop_found;
  logic [5:0]   line_end;
  logic         line_end_found;
  logic [5:0]   here;

  assign next_in_window  = w1_valid && !w0_last;
  assign window_data     = {w1_data, w0_data};
  // a word followed by one of the same packet is always full
  assign window_end      = next_in_window ? 6'd16 + 6'(w1_bytes) : 6'(w0_bytes);
  assign packet_end_here = w0_last || (next_in_window && w1_last);
  // A packet starts at the offset of its carried row. The position is kept
  // in a register of its own, so the walk does not wait for the active mux.
  assign here            = 6'(here_offset);

  always_comb begin
    sep_mask    = {next_in_window ? w1_sep : 16'd0, w0_sep};
    lf_mask     = {next_in_window ? w1_lf : 16'd0, w0_lf};
    text_mask   = {next_in_window ? w1_text : 16'd0, w0_text};
    from_offset = {16'hffff, 16'hffff << here[3:0]};
  end

  // first text byte at or after the offset, and the first LF
  always_comb begin
    start_found    = 1'b0;
    start          = 6'd0;
    line_end_found = 1'b0;
    line_end       = 6'd0;
    for (int lane = 31; lane >= 0; lane--) begin
      if (text_mask[lane] && from_offset[lane]) begin
        start_found = 1'b1;
        start       = 6'(lane);
      end
      if (lf_mask[lane] && from_offset[lane]) begin
        line_end_found = 1'b1;
        line_end       = 6'(lane);
      end
    end
  end

  // Whether anything but spaces and CRs follows the first token is found
  // from the runs of text, in parallel with the search for the token end.
  logic [31:0] text_from_offset;
  logic [31:0] text_before;
  logic [31:0] later_starts;
  logic        second_token;
  logic [5:0]  second_start;
  logic        quiet_after_token;
  logic        skip_to_second;

  always_comb begin
    logic seen;
    text_from_offset = text_mask & from_offset;
    seen             = 1'b0;
    for (int lane = 0; lane < 32; lane++) begin
      text_before[lane] = seen;
      seen = seen || text_from_offset[lane];
    end
    later_starts = text_from_offset & ~{text_from_offset[30:0], 1'b0} & text_before;
    second_token = later_starts != 32'd0;
    second_start = 6'd0;
    for (int lane = 31; lane >= 0; lane--) begin
      if (later_starts[lane]) begin
        second_start = 6'(lane);
      end
    end
    quiet_after_token = !second_token && !line_end_found;
    skip_to_second    = second_token && !line_end_found;
  end

  // The line ends before any further token
  logic [31:0] after_line_end;
  logic        line_end_next;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < 32; lane++) begin
      after_line_end[lane] = seen;
      seen = seen || (lf_mask[lane] && from_offset[lane]);
    end
    line_end_next = line_end_found && (later_starts & ~after_line_end) == 32'd0;
  end

  // A line without a token is punted whole only while the carry rows hold
  // every byte before its LF. Kept rows count 16 bytes each, so only the LF
  // lanes near the position are looked at.
  logic [31:0] through_row_end;
  logic        lf_at_here;
  logic        lf_by_row_end;
  logic        separators_over;

  always_comb begin
    through_row_end = ~(32'hffffffff << (6'(here[3:0]) + 6'd17));
    lf_at_here      = w0_lf[here[3:0]];
    lf_by_row_end   = (lf_mask & from_offset & through_row_end) != 32'd0;
    separators_over = cur_key_length[7] ? !lf_at_here
                    : cur_key_length[6:4] == 3'd7 && !lf_by_row_end;
  end

  // first separator after the token start, that is after any text
  always_comb begin
    stop_found  = 1'b0;
    stop        = 6'd0;
    for (int lane = 31; lane >= 0; lane--) begin
      if (sep_mask[lane] && text_before[lane]) begin
        stop_found = 1'b1;
        stop       = 6'(lane);
      end
    end
  end

  // Token starts in the row from the walk position, for a storage line. They
  // come from registers alone, in parallel with the searches above.
  logic [31:0] token_starts;
  logic [31:0] after_here;
  logic [31:0] before_row_end;
  logic        text_at_here;
  logic        text_at_row_end;
  logic [4:0]  walk_starts;

  always_comb begin
    token_starts    = text_mask & ~{text_mask[30:0], 1'b0};
    after_here      = 32'hffffffff << (here[3:0] + 5'd1);
    before_row_end  = ~(32'hffffffff << (here[3:0] + 5'd16));
    text_at_here    = w0_text[here[3:0]];
    text_at_row_end = text_mask[5'(here[3:0]) + 5'd15];
    walk_starts     = 5'($countones(token_starts & after_here & before_row_end))
                    + 5'(text_at_here && !cur_in_token);
  end

  // The key behind a get at the walk position is searched from four lanes on,
  // from the position register alone, so a line's first key can go out in
  // the step that decodes the command.
  logic [31:0] key_text;
  logic [31:0] key_text_before;
  logic [5:0]  key_start;
  logic [5:0]  key_stop;
  logic        key_stop_found;
  logic        key_in_first_word;
  logic        lf_before_key;

  always_comb begin
    logic seen;
    key_text = text_mask & (32'hffffffff << (here[3:0] + 5'd4));
    seen     = 1'b0;
    for (int lane = 0; lane < 32; lane++) begin
      key_text_before[lane] = seen;
      seen = seen || key_text[lane];
    end
    key_in_first_word = key_text[15:0] != 16'd0;
    lf_before_key     = (lf_mask & from_offset & ~key_text_before) != 32'd0;
    key_start       = 6'd0;
    key_stop_found  = 1'b0;
    key_stop        = 6'd0;
    for (int lane = 31; lane >= 0; lane--) begin
      if (key_text[lane]) begin
        key_start       = 6'(lane);
      end
      if (sep_mask[lane] && key_text_before[lane]) begin
        key_stop_found = 1'b1;
        key_stop       = 6'(lane);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Command patterns at each lane of the current word
  // ---------------------------------------------------------------------------
  logic [15:0] is_get_at;
  logic [15:0] is_short_store_at;
  logic [15:0] is_append_at;
  logic [15:0] is_long_store_at;

  // patterns hold byte 0 in their low bits
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      is_get_at[lane]         = window_data[8*lane +: 24] == "teg";
      is_short_store_at[lane] = window_data[8*lane +: 24] == "tes" || window_data[8*lane +: 24] == "dda"
                             || window_data[8*lane +: 24] == "sac";
      is_append_at[lane]      = window_data[8*lane +: 48] == "dneppa";
      is_long_store_at[lane]  = window_data[8*lane +: 56] == "dneperp"
                             || window_data[8*lane +: 56] == "ecalper";
    end
  end

  // ---------------------------------------------------------------------------
  // Fence check with bypass of recent sets
  // ---------------------------------------------------------------------------
  logic       stage_valid;
  logic       stage_fence;
  logic [5:0] stage_conn;
  logic [1:0] fence_hold;
  logic [5:0] fence_hold_conn;
  logic       fenced_now;

  assign fenced_now = fenced[cur_conn]
                   || (stage_valid && stage_fence && stage_conn == cur_conn)
                   || (fence_set && fence_set_conn == cur_conn)
                   || (fence_hold != 2'd0 && fence_hold_conn == cur_conn);

  // ---------------------------------------------------------------------------
  // Step decision
  // ---------------------------------------------------------------------------
  logic        step_ok;
  logic [5:0]  consume;
  logic        want_readback;
  logic        put_get;
  logic [1:0]  put_kind;
  logic        put_key_last;
  logic        put_prefix;
  logic        put_release;
  logic        put_end_after;
  logic        row_in_get;
  logic        row_first_held;
  logic        restore_due;
  logic        restore;
  logic        put_punt;
  logic        put_first;
  logic        put_last;
  logic        put_row;
  logic        put_key_row;
  logic [2:0]  put_row_index;
  logic        put_decimal;
  logic [3:0]  put_digit_offset;
  logic        put_fence;
  logic        put_lf;
  logic [5:0]  put_shift;
  logic [5:0]  put_end;
  logic [7:0]  carry_length;

  logic [2:0]  new_mode;
  logic        new_has_key;
  logic        new_separators_dropped;
  logic [7:0]  new_key_length;
  logic [2:0]  new_token_count;
  logic        new_in_token;
  logic [20:0] new_remaining;
  logic        new_length_ok;
  logic        new_decimal_pending;
  logic [15:0] new_seq;
  logic        new_readback_done;
  logic        carry_right;

  logic        line_first;
  logic [5:0]  raw_end;
  logic        raw_has_lf;
  logic [5:0]  token_length;
  logic [5:0]  visible;
  logic        is_get;
  logic        is_store;
  logic        new_token;
  logic [5:0]  chunk_end;
  logic [5:0]  token_end;
  logic [5:0]  available;
  logic [4:0]  take;

  // a get token that starts at the walk position
  logic get_here;

  assign get_here = text_mask[5'(here[3:0])] && is_get_at[here[3:0]] && sep_mask[5'(here[3:0]) + 5'd3];

  always_comb begin
    line_first   = line_end_found && (!start_found || line_end < start);
    raw_has_lf   = line_end_found && line_end < here + 6'd16;
    raw_end      = raw_has_lf ? line_end + 6'd1
                 : (here + 6'd16 < window_end ? here + 6'd16 : window_end);
    token_length = stop - start;
    visible      = window_end - start;
    is_get       = stop_found && token_length == 6'd3 && is_get_at[start[3:0]];
    is_store     = stop_found && ((token_length == 6'd3 && is_short_store_at[start[3:0]])
                               || (token_length == 6'd6 && is_append_at[start[3:0]])
                               || (token_length == 6'd7 && is_long_store_at[start[3:0]]));
    new_token    = !(cur_in_token && start == here);
    token_end    = stop_found ? stop : window_end;
    available    = window_end - here;

    step_ok       = 1'b0;
    consume       = here;
    want_readback = 1'b0;
    put_get       = 1'b0;
    put_kind      = KIND_KEY;
    put_key_last  = 1'b0;
    put_prefix    = 1'b0;
    put_release   = 1'b0;
    put_end_after = 1'b0;
    put_punt      = 1'b0;
    put_first     = 1'b0;
    put_last      = 1'b0;
    put_row       = 1'b0;
    put_key_row   = 1'b0;
    put_row_index = cur_key_length[6:4];
    put_decimal   = 1'b0;
    put_digit_offset = 4'd0;
    put_fence     = 1'b0;
    put_lf        = 1'b0;
    put_shift     = here;
    put_end       = raw_end;
    carry_length  = 8'd0;
    // The last row of a carry is written with its last byte in lane 15, so
    // the next packet follows it without a shift.
    carry_right   = 1'b0;
    chunk_end     = raw_end;
    take          = 5'd16;

    new_mode            = cur_mode;
    new_has_key         = cur_has_key;
    new_separators_dropped = 1'b0;
    new_key_length      = cur_key_length;
    new_token_count     = cur_token_count;
    new_in_token        = cur_in_token;
    new_remaining       = cur_remaining;
    new_length_ok       = cur_length_ok;
    new_decimal_pending = cur_decimal_pending;
    new_seq             = cur_seq;
    new_readback_done   = cur_readback_done;

    case (cur_mode)

      // line start: find and decode the command token
      MODE_COMMAND: begin
        if (line_first) begin
          // A line without tokens is punted from its first byte, so the rows
          // of separators kept before this window go out first. A line of
          // separators alone that outgrew the rows is punted as its LF alone.
          if (cur_separators_dropped || separators_over) begin
            // The stage writes the LF byte itself, as the LF may lie in
            // the second word beyond its shift, and the step moves on as
            // for a line kept whole.
            step_ok           = 1'b1;
            consume           = raw_end;
            new_key_length    = 8'd0;
            new_readback_done = 1'b0;
            if (raw_has_lf) begin
              put_punt  = 1'b1;
              put_first = 1'b1;
              put_last  = 1'b1;
              put_fence = 1'b1;
              put_lf    = 1'b1;
              new_seq   = cur_seq + 16'd1;
            end else begin
              new_separators_dropped = 1'b1;
            end
          end else if (cur_key_length != 8'd0 && !cur_readback_done) begin
            want_readback = 1'b1;
          end else begin
            step_ok           = 1'b1;
            put_punt          = 1'b1;
            put_first         = cur_key_length == 8'd0;
            put_last          = raw_has_lf;
            put_fence         = 1'b1;
            consume           = raw_end;
            new_key_length    = 8'd0;
            new_readback_done = 1'b0;
            if (raw_has_lf) begin
              new_seq = cur_seq + 16'd1;
            end else begin
              new_mode = MODE_PLAIN;
            end
          end
        end else if (!start_found) begin
          if (cur_separators_dropped || cur_key_length[7]) begin
            // Separators past the 128 bytes that the rows hold are passed,
            // and the kept rows are given up. Only a token or the LF decides.
            step_ok                = 1'b1;
            new_separators_dropped = 1'b1;
            new_key_length         = 8'd0;
            new_readback_done      = 1'b0;
            consume                = window_end;
          end else if (packet_end_here && window_end - here <= 6'd16) begin
            // Separators at a packet end are carried, as they may form a line.
            step_ok       = 1'b1;
            put_row       = 1'b1;
            put_end       = window_end;
            carry_length  = cur_key_length + 8'(window_end - here);
            carry_right   = 1'b1;
            consume       = window_end;
          end else if (here + 6'd16 <= window_end) begin
            // keep a row of separators while the line may still end
            step_ok        = 1'b1;
            put_row        = 1'b1;
            put_end        = here + 6'd16;
            new_key_length = cur_key_length + 8'd16;
            consume        = here + 6'd16;
          end
        end else if (start >= 6'd16) begin
          step_ok        = 1'b1;
          new_key_length = 8'd0;
          consume        = 6'(w0_bytes);
        end else if (!stop_found && visible < 6'd8) begin
          if (packet_end_here) begin
            step_ok       = 1'b1;
            put_row       = 1'b1;
            put_row_index = 3'd0;
            put_shift     = start;
            put_end      = window_end;
            carry_length = 8'(visible);
            carry_right   = 1'b1;
            consume      = window_end;
          end
        end else if (is_get && !fenced_now) begin
          step_ok        = 1'b1;
          new_mode       = MODE_KEYS;
          new_has_key    = 1'b0;
          new_key_length = 8'd0;
          // padding before the first key is passed in the same step
          consume        = skip_to_second ? second_start : stop;
          if (get_here && key_in_first_word && key_stop_found && key_stop <= here + 6'd20 && !lf_before_key) begin
            // The line's first key goes out in the same step when it starts
            // in the first word, as the stage's alignment needs, and ends
            // within 20 lanes of the get, so it is one chunk.
            put_get      = 1'b1;
            put_key_last = 1'b1;
            put_shift    = key_start;
            put_end      = key_stop;
            new_has_key  = 1'b1;
            consume      = key_stop;
          end
        end else begin
          step_ok        = 1'b1;
          put_punt       = 1'b1;
          put_first      = 1'b1;
          put_fence      = 1'b1;
          put_shift      = start;
          new_key_length = 8'd0;
          if (is_store) begin
            put_end         = stop;
            new_mode        = MODE_WALK;
            new_token_count = 3'd1;
            new_in_token    = 1'b0;
            consume         = stop;
          end else begin
            chunk_end = start + 6'd16;
            if (window_end < chunk_end) begin
              chunk_end = window_end;
            end
            put_last = 1'b0;
            if (line_end_found && line_end < chunk_end) begin
              chunk_end = line_end + 6'd1;
              put_last  = 1'b1;
            end
            put_end = chunk_end;
            consume = chunk_end;
            if (put_last) begin
              new_seq = cur_seq + 16'd1;
            end else begin
              new_mode = MODE_PLAIN;
            end
          end
        end
      end

      // get line: one key or key chunk per step
      MODE_KEYS: begin
        if (line_first && line_end >= 6'd16) begin
          step_ok = 1'b1;
          consume = 6'(w0_bytes);
        end else if (line_first) begin
          step_ok  = 1'b1;
          put_get  = 1'b1;
          put_kind = cur_has_key ? KIND_END : KIND_ERROR;
          consume  = line_end + 6'd1;
          new_seq  = cur_seq + 16'd1;
          new_mode = MODE_COMMAND;
        end else if (!start_found || start >= 6'd16) begin
          // A window of padding alone is passed in one step.
          step_ok = 1'b1;
          consume = !start_found && !line_end_found ? window_end : 6'(w0_bytes);
        end else if (stop_found && stop <= start + 6'd16) begin
          // A key with one or two rows written goes out behind them, as the
          // get register and the row register still hold them, so it needs
          // no readback either.
          if (cur_key_length == 8'd0 || cur_key_length == 8'd16 || (cur_key_length == 8'd32 && row_first_held)
              || cur_readback_done) begin
            step_ok           = 1'b1;
            put_get           = 1'b1;
            put_key_last      = 1'b1;
            put_prefix        = !cur_readback_done
                             && (cur_key_length == 8'd32 || (cur_key_length == 8'd16 && !row_in_get));
            put_release       = !cur_readback_done
                             && (cur_key_length == 8'd32 || (cur_key_length == 8'd16 && row_in_get));
            put_shift         = start;
            put_end           = stop;
            new_has_key       = 1'b1;
            new_key_length    = 8'd0;
            new_readback_done = 1'b0;
            // Padding after the key is skipped in the same step, up to the
            // next key when that is in the window. A line end behind the key
            // closes the line in the same step, and END follows the key.
            consume           = quiet_after_token ? window_end
                              : skip_to_second ? second_start
                              : line_end_next ? line_end + 6'd1 : stop;
            if (line_end_next) begin
              put_end_after = 1'b1;
              new_seq       = cur_seq + 16'd1;
              new_mode      = MODE_COMMAND;
            end
          end else begin
            want_readback = 1'b1;
          end
        end else if (stop_found && cur_key_length == 8'd0) begin
          // A key of 17 to 31 bytes that ends in the window goes out as two
          // chunks without the carry rows, so it costs no readback.
          step_ok   = 1'b1;
          put_get   = 1'b1;
          put_shift = start;
          put_end   = start + 6'd16;
          consume   = start + 6'd16;
        end else if (stop_found || start + 6'd16 < window_end) begin
          step_ok = 1'b1;
          consume = start + 6'd16;
          if (cur_key_length == 8'd112) begin
            new_mode = MODE_DISCARD;
          end else begin
            put_row        = 1'b1;
            put_key_row    = 1'b1;
            put_shift      = start;
            put_end        = start + 6'd16;
            new_key_length = cur_key_length + 8'd16;
          end
        end else if (packet_end_here) begin
          step_ok      = 1'b1;
          put_row      = 1'b1;
          put_shift    = start;
          put_end      = window_end;
          carry_length = cur_key_length + 8'(visible);
          carry_right   = 1'b1;
          consume      = window_end;
        end
      end

      // key over 128 bytes: drop the rest of the line
      MODE_DISCARD: begin
        step_ok = 1'b1;
        if (line_end_found && line_end < 6'd16) begin
          put_get  = 1'b1;
          put_kind = KIND_CLIENT_ERROR;
          consume  = line_end + 6'd1;
          new_seq  = cur_seq + 16'd1;
          new_mode = MODE_COMMAND;
        end else begin
          consume = line_end_found ? 6'(w0_bytes) : window_end;
        end
      end

      // punted line after its decision
      MODE_PLAIN, MODE_LENGTH: begin
        if (!(cur_mode == MODE_LENGTH && raw_has_lf && cur_decimal_pending)) begin
          step_ok  = 1'b1;
          put_punt = 1'b1;
          consume  = raw_end;
          if (raw_has_lf) begin
            if (cur_mode == MODE_LENGTH && cur_length_ok) begin
              new_mode = MODE_DATA;
            end else begin
              put_last = 1'b1;
              new_seq  = cur_seq + 16'd1;
              new_mode = MODE_COMMAND;
            end
          end
        end
      end

      // storage command line up to its fifth token
      MODE_WALK: begin
        if (line_first || !start_found) begin
          step_ok      = 1'b1;
          put_punt     = 1'b1;
          put_last     = raw_has_lf;
          consume      = raw_end;
          new_in_token = 1'b0;
          if (raw_has_lf) begin
            new_seq  = cur_seq + 16'd1;
            new_mode = MODE_COMMAND;
          end
        end else if (cur_token_count == 3'd4 && new_token) begin
          if (start > here && stop_found && stop <= here + 6'd16) begin
            // separators and the fifth token in one chunk
            step_ok             = 1'b1;
            put_punt            = 1'b1;
            put_end             = stop;
            put_decimal         = 1'b1;
            put_digit_offset    = 4'(start - here);
            consume             = stop;
            new_token_count     = 3'd5;
            new_mode            = MODE_LENGTH;
            new_decimal_pending = 1'b1;
          end else if (start > here) begin
            step_ok      = 1'b1;
            put_punt     = 1'b1;
            chunk_end    = start < here + 6'd16 ? start : here + 6'd16;
            put_end      = chunk_end;
            consume      = chunk_end;
            new_in_token = 1'b0;
          end else if (stop_found) begin
            step_ok   = 1'b1;
            put_punt  = 1'b1;
            put_shift = start;
            if (token_length <= 6'd16) begin
              put_end             = stop;
              put_decimal         = 1'b1;
              consume             = stop;
              new_token_count     = 3'd5;
              new_mode            = MODE_LENGTH;
              new_decimal_pending = 1'b1;
            end else begin
              put_end  = start + 6'd16;
              consume  = start + 6'd16;
              new_mode = MODE_PLAIN;
            end
          end else if (visible >= 6'd8) begin
            step_ok   = 1'b1;
            put_punt  = 1'b1;
            put_shift = start;
            chunk_end = start + 6'd16 < window_end ? start + 6'd16 : window_end;
            put_end   = chunk_end;
            consume   = chunk_end;
            new_mode  = MODE_PLAIN;
          end else if (packet_end_here) begin
            step_ok       = 1'b1;
            put_row       = 1'b1;
            put_row_index = 3'd0;
            put_shift     = start;
            put_end      = window_end;
            carry_length = 8'(visible);
            carry_right   = 1'b1;
            consume      = window_end;
          end
        end else if (5'(cur_token_count) + walk_starts <= 5'd4 && !raw_has_lf && here + 6'd16 <= window_end) begin
          // a whole row whose tokens keep the count at four or less
          step_ok         = 1'b1;
          put_punt        = 1'b1;
          put_end         = here + 6'd16;
          consume         = here + 6'd16;
          new_token_count = 3'(5'(cur_token_count) + walk_starts);
          new_in_token    = text_at_row_end;
        end else begin
          step_ok   = 1'b1;
          put_punt  = 1'b1;
          chunk_end = here + 6'd16 < token_end ? here + 6'd16 : token_end;
          put_end   = chunk_end;
          consume   = chunk_end;
          if (new_token && start < chunk_end) begin
            new_token_count = cur_token_count + 3'd1;
          end
          new_in_token = start < chunk_end && (!stop_found || stop > chunk_end);
        end
      end

      // Data block: raw bytes by count. The length arrived before the line
      // end was passed, so the register is read without the bypass.
      default: begin
        step_ok  = 1'b1;
        put_punt = 1'b1;
        take     = available < 6'd16 ? 5'(available) : 5'd16;
        if (data_remaining < 21'(take)) begin
          take = 5'(data_remaining);
        end
        put_end       = here + 6'(take);
        consume       = here + 6'(take);
        new_remaining = data_remaining - 21'(take);
        if (data_remaining == 21'(take)) begin
          put_last = 1'b1;
          new_seq  = cur_seq + 16'd1;
          new_mode = MODE_COMMAND;
        end
      end
    endcase
  end

  // Kept separator rows belong to the line start only.
  logic [7:0] line_key_length;
  logic       line_readback_done;

  always_comb begin
    line_key_length    = new_key_length;
    line_readback_done = new_readback_done;
    if (new_mode == MODE_COMMAND && cur_mode != MODE_COMMAND) begin
      line_key_length    = 8'd0;
      line_readback_done = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Step control
  // ---------------------------------------------------------------------------
  logic        stage_go;
  logic        stage_free;
  logic        packet_done;
  logic        step;
  logic [24:0] new_payload;

  assign stage_free  = !stage_valid || stage_go;
  assign packet_done = packet_end_here && consume == window_end;
  // A short word at the window end that is passed whole waits for its bytes.
  assign step        = w0_valid && (active || w0_first) && step_ok && stage_free && !readback_active
                    && !(packet_done && new_decimal_pending) && window_end != here
                    && !(restore_due && !restore && (put_prefix || put_release));

  always_comb begin
    if (!step) begin
      window_pop = 2'd0;
    end else if (packet_done) begin
      window_pop = next_in_window ? 2'd2 : 2'd1;
    end else if (consume >= 6'd32) begin
      window_pop = 2'd2;
    end else begin
      window_pop = consume >= 6'd16 ? 2'd1 : 2'd0;
    end
  end

  always_comb begin
    case (new_mode)
      MODE_COMMAND: new_payload = {16'd0, new_separators_dropped, carry_length};
      MODE_KEYS:    new_payload = {16'd0, new_has_key, carry_length};
      MODE_WALK:    new_payload = {12'd0, new_in_token, new_token_count, 1'b0, carry_length};
      MODE_LENGTH:  new_payload = {3'd0, new_length_ok, new_remaining};
      MODE_DATA:    new_payload = {4'd0, new_remaining};
      default:      new_payload = 25'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active          <= 1'b0;
      offset          <= 4'd0;
      decimal_pending <= 1'b0;
      readback_done   <= 1'b0;
    end else begin
      if (step) begin
        active          <= !packet_done;
        offset          <= packet_done ? 4'd0 : consume[3:0];
        decimal_pending <= new_decimal_pending;
        readback_done   <= line_readback_done;
      end
      if (decimal_done) begin
        decimal_pending <= 1'b0;
      end
      if (readback_finish) begin
        readback_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step ? !packet_done : active) begin
      here_offset <= step ? consume[3:0] : offset;
    end else begin
      here_offset <= w0_offset_next;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      mode        <= new_mode;
      has_key     <= new_has_key;
      separators_dropped <= new_separators_dropped;
      key_length  <= line_key_length;
      token_count <= new_token_count;
      in_token    <= new_in_token;
      remaining   <= new_remaining;
      length_ok   <= new_length_ok;
      seq         <= new_seq;
      conn        <= cur_conn;
    end else if (readback_start) begin
      // a resumed token can be read back before its packet's first step
      seq         <= cur_seq;
      conn        <= cur_conn;
    end
    if (decimal_done) begin
      remaining <= decimal_block_bytes;
      length_ok <= decimal_ok;
    end
  end

  // ---------------------------------------------------------------------------
  // Long-key readback
  // ---------------------------------------------------------------------------
  // A key longer than 16 bytes is sent only once its end is seen, so its
  // earlier chunks are read back from the carry rows in front of the last one.
  // The rows of a line of separators are read back the same way, to punt.
  // Rows alternate between the macros, so a row is requested every cycle
  // while at most two are ahead of the one being sent, one in each macro.
  // The read-back starts while the key's last row is still on its way to the
  // memory, because rows are read in order and a write wins the port, so that
  // row is read after it was written.
  logic       readback_punt;
  logic       readback_free;
  logic [3:0] request_index;
  logic [3:0] loaded_index;
  logic [3:0] readback_ahead;

  assign readback_ahead   = request_index - loaded_index;
  assign readback_start   = want_readback && w0_valid && !readback_active && !readback_done
                         && (!stage_valid || (stage_row && !stage_get && !stage_punt));
  assign readback_request = readback_active && request_index != readback_count
                         && (readback_ahead < 4'd2 || readback_load);
  assign readback_index   = request_index[2:0];
  assign readback_pick    = loaded_index[0];
  assign readback_conn    = conn;
  assign readback_free    = readback_punt ? punt_free : get_free;
  assign readback_load    = readback_active && readback_valid && readback_free;
  assign readback_take    = readback_load;
  assign readback_finish  = readback_load && loaded_index + 4'd1 == readback_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_active <= 1'b0;
    end else if (readback_start) begin
      readback_active <= 1'b1;
    end else if (readback_finish) begin
      readback_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_start) begin
      request_index  <= 4'd0;
      loaded_index   <= 4'd0;
      readback_count <= cur_key_length[7:4];
      readback_punt  <= cur_mode == MODE_COMMAND;
    end else begin
      if (readback_request && readback_grant) begin
        request_index <= request_index + 4'd1;
      end
      if (readback_load) begin
        loaded_index <= loaded_index + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  logic         stage_get;
  logic [1:0]   stage_kind;
  logic         stage_key_last;
  logic         stage_end_after;
  logic         end_pending;
  logic         stage_prefix;
  logic         prefix_go;
  logic         stage_punt;
  logic         stage_first;
  logic         stage_last;
  logic         stage_lf;
  logic         stage_row;
  logic         stage_key_row;
  logic [2:0]   stage_row_index;
  logic         stage_decimal;
  logic [3:0]   stage_digit_offset;
  logic         stage_writeback;
  logic [2:0]   stage_wb_mode;
  logic [24:0]  stage_wb_payload;
  logic [15:0]  stage_wb_seq;
  logic [15:0]  stage_seq;
  logic [3:0]   stage_shift;
  logic [4:0]   stage_length;
  logic [255:0] stage_window;

  assign get_free  = (!get_valid || get_ready) && !end_pending;
  assign punt_free = !punt_valid || punt_ready;
  // A key's held first row leaves from the row register before the stage.
  assign prefix_go = stage_valid && stage_prefix && get_free;
  assign stage_go  = stage_valid && !stage_prefix && (!stage_get || get_free) && (!stage_punt || punt_free);

  // A key's first row is also loaded into the idle get register. When the
  // key then ends within two more rows, that register is only made valid, and
  // the second row follows from the row register, so the rows leave at one a
  // cycle without a readback.
  logic row_preload;
  logic row_held;
  logic row_release;

  assign row_preload = stage_go && stage_key_row && stage_row_index == 3'd0 && get_free && !row_held;
  assign row_in_get  = row_held || row_preload || restore_due;
  assign row_release = step && put_release;

  // A key resumed from an earlier packet gets its rows 0 and 1 back from
  // the line carry, row 0 into the get register and row 1 into the row
  // register, so a key of up to 48 bytes leaves as it would within one
  // packet. Only the key's last step waits for them. A key of 17 to 32
  // carried bytes may first write its row 1, and row 0 follows while that
  // row passes the stage. A key that outgrows 48 bytes, or meets another
  // packet end, is read back whole, so its restore is dropped.
  logic restore_drop;

  assign restore_due    = restore_pending && restore_conn == cur_conn && (active || (w0_valid && w0_first));
  assign restore        = restore_due && restore_ready && get_free
                       && (active ? !(stage_valid && (stage_get || stage_prefix)) : !stage_valid);
  assign restore_drop   = restore_due && step && !restore
                       && !(put_key_row && cur_key_length == 8'd16 && !packet_done);
  // a drop clears the line carry's restore as a take does
  assign restore_take   = restore || restore_drop;
  assign row_first_held = row_held || restore_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_held <= 1'b0;
    end else if (row_release || prefix_go || readback_load) begin
      row_held <= 1'b0;
    end else if (row_preload || restore) begin
      row_held <= 1'b1;
    end else if (stage_go && !stage_key_row) begin
      row_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (step && (put_get || put_punt || put_row || put_decimal || packet_done)) begin
      stage_valid <= 1'b1;
    end else if (stage_go) begin
      stage_valid <= 1'b0;
    end
  end

  // The stage loads whenever it is free, not only on a step, so the late
  // step decision drives only the valid bit and the context.
  always_ff @(posedge clk) begin
    if (stage_free) begin
      stage_get        <= put_get;
      stage_kind       <= put_kind;
      stage_key_last   <= put_key_last;
      stage_end_after  <= put_end_after;
      stage_prefix     <= put_prefix;
      stage_punt       <= put_punt;
      stage_first      <= put_first;
      stage_last       <= put_last;
      stage_lf         <= put_lf;
      stage_row        <= put_row;
      stage_key_row    <= put_key_row;
      stage_row_index  <= put_row_index;
      stage_decimal    <= put_decimal;
      stage_digit_offset <= put_digit_offset;
      stage_fence      <= put_fence;
      stage_writeback  <= packet_done;
      stage_wb_mode    <= new_mode;
      stage_wb_payload <= new_payload;
      stage_wb_seq     <= new_seq;
      stage_seq        <= cur_seq;
      stage_conn       <= cur_conn;
      stage_shift      <= put_shift[3:0];
      stage_length     <= put_lf ? 5'd1 : 5'(put_end - put_shift);
      stage_window     <= window_data;
      if (carry_right) begin
        stage_length <= 5'd16;
        if (window_end == 6'd32) begin
          stage_shift  <= 4'd0;
          stage_window <= {w1_data, w1_data};
        end else if (window_end >= 6'd16) begin
          stage_shift <= 4'(window_end - 6'd16);
        end else begin
          stage_shift  <= 4'(window_end);
          stage_window <= {w0_data, 128'd0};
        end
      end
    end else if (prefix_go) begin
      stage_prefix <= 1'b0;
    end
  end

  // chunk aligned to byte 0
  logic [255:0] shifted;
  logic [127:0] chunk;

  always_comb begin
    shifted = stage_window >> (8 * stage_shift);
    for (int lane = 0; lane < 16; lane++) begin
      chunk[8*lane +: 8] = 5'(lane) < stage_length ? shifted[8*lane +: 8] : 8'h00;
    end
    if (stage_lf) begin
      chunk[7:0] = 8'h0a;
    end
  end

  // get stream
  // A made key is counted a cycle after the stage sends it, so the stage's
  // late go signal loads one flop rather than the count, and punts read the
  // count with that key added.
  logic        key_made;
  logic [15:0] keys_made;
  logic [15:0] keys_counted;

  assign keys_counted = keys_made + 16'(key_made);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      get_valid    <= 1'b0;
      end_pending  <= 1'b0;
      key_made     <= 1'b0;
      keys_made    <= 16'd0;
      keys_emitted <= 16'd0;
    end else begin
      key_made  <= stage_go && stage_get && stage_kind == KIND_KEY && stage_key_last;
      keys_made <= keys_counted;
      if (stage_go && stage_get) begin
        get_valid <= 1'b1;
      end else if ((readback_load && !readback_punt) || prefix_go || row_release) begin
        get_valid <= 1'b1;
      end else if (get_ready) begin
        get_valid <= end_pending;
      end
      // END of a line that closed with its last key follows that key
      if (stage_go && stage_get && stage_end_after) begin
        end_pending <= 1'b1;
      end else if (get_ready) begin
        end_pending <= 1'b0;
      end
      if (get_valid && get_ready && get_kind == KIND_KEY && get_last) begin
        keys_emitted <= keys_emitted + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_pending && get_ready) begin
      get_kind  <= KIND_END;
      get_bytes <= 5'd0;
      get_last  <= 1'b0;
    end else if (stage_go && stage_get) begin
      get_kind  <= stage_kind;
      get_data  <= chunk;
      get_bytes <= stage_kind == KIND_KEY ? stage_length : 5'd0;
      get_last  <= stage_key_last;
      get_conn  <= stage_conn;
      get_seq   <= stage_seq;
    end else if (readback_load && !readback_punt) begin
      get_kind  <= KIND_KEY;
      get_data  <= readback_data;
      get_bytes <= 5'd16;
      get_last  <= 1'b0;
      get_conn  <= conn;
      get_seq   <= seq;
    end else if (prefix_go) begin
      get_kind  <= KIND_KEY;
      get_data  <= row_write_data;
      get_bytes <= 5'd16;
      get_last  <= 1'b0;
      get_conn  <= stage_conn;
      get_seq   <= stage_seq;
    end else if (row_preload) begin
      get_kind  <= KIND_KEY;
      get_data  <= chunk;
      get_bytes <= 5'd16;
      get_last  <= 1'b0;
      get_conn  <= stage_conn;
      get_seq   <= stage_seq;
    end else if (restore) begin
      get_kind  <= KIND_KEY;
      get_data  <= restore_row0;
      get_bytes <= 5'd16;
      get_last  <= 1'b0;
      get_conn  <= cur_conn;
      get_seq   <= cur_seq;
    end
  end

  // punt stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      punt_valid <= 1'b0;
    end else if ((stage_go && stage_punt) || (readback_load && readback_punt)) begin
      punt_valid <= 1'b1;
    end else if (punt_ready) begin
      punt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_go && stage_punt) begin
      punt_data  <= chunk;
      punt_bytes <= stage_length;
      punt_first <= stage_first;
      punt_last  <= stage_last;
      punt_conn  <= stage_conn;
      punt_seq   <= stage_seq;
      punt_wait  <= keys_counted;
    end else if (readback_load && readback_punt) begin
      punt_data  <= readback_data;
      punt_bytes <= 5'd16;
      punt_first <= loaded_index == 4'd0;
      punt_last  <= 1'b0;
      punt_conn  <= conn;
      punt_seq   <= seq;
      punt_wait  <= keys_counted;
    end
  end

  // The length converter takes the digits from the stage, so the length is
  // known a cycle earlier at the line end.
  assign decimal_valid  = stage_go && stage_decimal;
  assign decimal_digits = chunk;
  assign decimal_offset = stage_digit_offset;
  assign decimal_length = stage_length - 5'(stage_digit_offset);

  // fences decided and not yet set
  assign stage_set      = stage_valid && stage_fence;
  assign stage_set_conn = stage_conn;
  assign step_set       = step && put_fence;
  assign step_set_conn  = cur_conn;

  // carry row writes, fence and write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_valid <= 1'b0;
      fence_set       <= 1'b0;
      wb_valid        <= 1'b0;
      fence_hold      <= 2'd0;
    end else begin
      row_write_valid <= stage_go && stage_row;
      fence_set       <= stage_go && stage_fence;
      wb_valid        <= stage_go && stage_writeback;
      if (fence_set) begin
        fence_hold <= 2'd2;
      end else if (fence_hold != 2'd0) begin
        fence_hold <= fence_hold - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_go) begin
      row_write_conn  <= stage_conn;
      row_write_index <= stage_row_index;
      row_write_data  <= chunk;
      fence_set_conn  <= stage_conn;
      fence_set_seq   <= stage_seq;
      wb_conn         <= stage_conn;
      wb_mode         <= stage_wb_mode;
      wb_payload      <= stage_wb_payload;
      wb_seq          <= stage_wb_seq;
    end
    // Row 1 is restored only ahead of the key's first step, as a later
    // restore comes after the walk wrote that row itself.
    if (restore && !active) begin
      row_write_data <= restore_row1;
    end
    if (fence_set) begin
      fence_hold_conn <= fence_set_conn;
    end
  end

endmodule
