// ----------------------------------------------------------------------------
// kvp_tb_targets.sv  Assertions on nets inside the slices
// ----------------------------------------------------------------------------
// These checks name nets inside the design, so they are bound into the
// testbench only where the design keeps its hierarchy (RTL runs).
module kvp_tb_slice_probe #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         word_valid,
  input  logic         word_ready,
  input  logic [127:0] word_data,
  input  logic [4:0]   word_bytes,
  input  logic         word_first,
  input  logic         word_last,
  input  logic [5:0]   word_conn,
  input  logic         eol_valid,
  input  logic [3:0]   eol_lane,
  input  logic         eol_cr,
  input  logic         get_valid,
  input  logic         get_ready,
  input  logic [1:0]   get_kind,
  input  logic         get_last,
  input  logic         punt_valid,
  input  logic         punt_ready,
  input  logic         punt_last,
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic         req_last,
  input  logic         store_wait,
  input  logic [4:0]   sram_ce
);

  localparam int LATENCY_LIMIT = 8;
  localparam int n = SLICE;

  // key store port, one access a cycle without waiting
  no_key_store_wait : assert property (@(posedge clk) disable iff (!kvp_tb.rst_n) !store_wait)
    else kvp_tb.fail($sformatf("slice %0d key store access waited for the port", n));

  always @(posedge clk)
    if (kvp_tb.rst_n && store_wait) kvp_tb.u_targets.store_waits++;

  wire word_take = word_valid & word_ready;

  // SRAM accesses on the power virus
  localparam int SRAMS = 5;
  localparam string SRAM_NAME [SRAMS] = '{"parse state", "line carry 0", "line carry 1", "key store", "reorder buffer"};
  logic [SRAMS-1:0] idle_mask [longint];

  always @(posedge clk)
    if (kvp_tb.rst_n && sram_ce != '1) idle_mask[kvp_tb.cycle] = ~sram_ce;

  // Every SRAM must be accessed in every cycle of the slice's steady state,
  // the same packets as its key-rate window, on the power virus. The
  // workload's shares are printed alone.
  initial begin
    @(kvp_tb.run_ending);
    if (kvp_tb.test_name == "workload" || kvp_tb.test_name == "virus") begin
      int     first;
      int     last;
      longint start;
      longint stop;
      first = kvp_tb.get_setting("window_first", 4);
      last = kvp_tb.get_setting("window_last", 28);
      if (kvp_tb.packet_times[n].size() <= last) begin
        kvp_tb.fail($sformatf("slice %0d SRAM check: %0d packets, the window needs %0d", n,
                              kvp_tb.packet_times[n].size(), last + 1));
      end else begin
        start = kvp_tb.packet_times[n][first];
        stop = kvp_tb.packet_times[n][last];
        for (int m = 0; m < SRAMS; m++) begin
          int idle;
          idle = 0;
          for (longint t = start; t < stop; t++)
            if (idle_mask.exists(t) && idle_mask[t][m]) idle++;
          $display("slice %0d %s: accessed in %0d of %0d steady cycles (%.1f%%)", n, SRAM_NAME[m],
                   int'(stop - start) - idle, stop - start, 100.0 * real'(int'(stop - start) - idle) / real'(stop - start));
          kvp_tb.u_targets.sram_idle += idle;
          kvp_tb.u_targets.sram_cycles += int'(stop - start);
          if (100.0 * real'(int'(stop - start) - idle) / real'(stop - start) < kvp_tb.u_targets.sram_access_min)
            kvp_tb.u_targets.sram_access_min = 100.0 * real'(int'(stop - start) - idle) / real'(stop - start);
          if (idle > 0 && kvp_tb.test_name == "virus")
            kvp_tb.fail($sformatf("slice %0d %s idle in %0d of %0d steady cycles", n, SRAM_NAME[m], idle,
                                  stop - start));
        end
      end
    end
  end

  // scanner expectation of the word taken on the last edge
  bit pending;
  bit pending_found;
  int pending_lane;
  int pending_cr;
  bit previous_cr;

  // position in the slice's packets of the running phase
  int tracked_phase;
  int tracked_load;
  int slice_packets [$];
  int slice_keys [$];
  int timed_keys [$];
  int cursor_packet;
  int cursor_offset;
  int timed_next;
  longint entry_time [int];

  // parser items (keys and line ends) in and out
  int line_packet [$];
  int line_offset [$];
  int lines_before [$];
  int keys_out;
  int lines_out;
  int contention [int];
  int holds;
  int entry_holds [int];

  // lookup requests at the slice edge
  int     issued;
  bit     seen;
  longint first_seen;
  longint ready_low;
  longint get_held;
  longint punt_held;

  initial begin
    pending = 0;
    previous_cr = 0;
    tracked_phase = -1;
    issued = 0;
    holds = 0;
    seen = 0;
    first_seen = 0;
    ready_low = -10;
    get_held = -10;
    punt_held = -10;
  end

  function automatic void track_phase();
    tracked_phase = kvp_tb.phase;
    tracked_load = kvp_tb.phase_loads;
    slice_packets.delete();
    slice_keys.delete();
    timed_keys.delete();
    foreach (kvp_tb.packets[i])
      if (kvp_tb.packets[i].phase == tracked_phase && kvp_tb.packets[i].slice == n) slice_packets.push_back(i);
    foreach (kvp_tb.lookups[i])
      if (kvp_tb.lookups[i].phase == tracked_phase && kvp_tb.lookups[i].slice == n) begin
        if (kvp_tb.lookups[i].same_packet != 0) timed_keys.push_back(slice_keys.size());
        slice_keys.push_back(i);
      end
    line_packet.delete();
    line_offset.delete();
    foreach (kvp_tb.line_ends[i])
      if (kvp_tb.line_ends[i].phase == tracked_phase && kvp_tb.line_ends[i].slice == n) begin
        line_packet.push_back(kvp_tb.line_ends[i].packet);
        line_offset.push_back(kvp_tb.line_ends[i].offset);
      end

    // line ends ahead of each key in the slice's byte stream
    lines_before.delete();
    foreach (slice_keys[k]) begin
      int count;
      int key_packet;
      int key_byte;
      key_packet = kvp_tb.lookups[slice_keys[k]].packet;
      key_byte = kvp_tb.lookups[slice_keys[k]].last_byte;
      count = 0;
      foreach (line_packet[i])
        if (line_packet[i] < key_packet || (line_packet[i] == key_packet && line_offset[i] < key_byte)) count++;
      lines_before.push_back(count);
    end
    cursor_packet = 0;
    cursor_offset = 0;
    timed_next = 0;
    issued = 0;
    seen = 0;
    keys_out = 0;
    lines_out = 0;
    entry_time.delete();
    contention.delete();
    entry_holds.delete();
  endfunction

  // A key is timed when its last byte and the separator that ends it are in
  // one packet. It counts as contended, and its latency is not held to the
  // limit, when
  //   1 at the word holding its last byte, an earlier key or line end of the
  //     slice has not yet left the parser's get or punt output,
  //   2 at that word, an earlier key has not yet left the slice's lookup port,
  //   4 from that word to its request, the reply path or the punt path held
  //     the parser's get or punt output,
  //   8 in that span, the hash engine held lookup_req_ready low, or
  //  16 at the request, the pending entries were nearly all in use (the
  //     top's registers hold up to two keys that the bench does not count).
  // The parser's input being held does not count, because a key of two or
  // more words holds it itself. Holds before the word arrives do not enter
  // the latency.
  function automatic int busy_ahead(int key);
    return ((keys_out < key || lines_out < lines_before[key]) ? 1 : 0) | ((issued < key) ? 2 : 0);
  endfunction

  function automatic void contend(int key, int code);
    if (code == 0) return;
    if (contention.exists(key)) contention[key] |= code;
    else contention[key] = code;
  endfunction


  // The word must be the next bytes of the slice's packets, in order.
  function automatic void check_word();
    int start;
    int length;
    int conn;
    if (cursor_packet >= slice_packets.size()) begin
      kvp_tb.fail($sformatf("slice %0d scanner took a word after the last packet", n));
      return;
    end
    length = kvp_tb.packets[slice_packets[cursor_packet]].length;
    conn = kvp_tb.packets[slice_packets[cursor_packet]].conn;
    start = kvp_tb.beat_offset[kvp_tb.packets[slice_packets[cursor_packet]].first_beat] + cursor_offset;
    if (word_first != (cursor_offset == 0) || int'(word_conn) != conn ||
        word_bytes == 0 || cursor_offset + int'(word_bytes) > length ||
        word_last != (cursor_offset + int'(word_bytes) == length)) begin
      kvp_tb.fail($sformatf("slice %0d scanner word of %0d bytes (first %0d last %0d connection %0d) at byte %0d of a %0d-byte packet of connection %0d",
                            n, word_bytes, word_first, word_last, word_conn, cursor_offset, length, conn));
      return;
    end
    for (int i = 0; i < int'(word_bytes); i++)
      if (word_data[8 * i +: 8] != kvp_tb.pool[start + i]) begin
        kvp_tb.fail($sformatf("slice %0d scanner word byte %0d differs from packet byte %0d", n, i, cursor_offset + i));
        return;
      end

    // arm the keys whose last byte is in this word
    while (timed_next < timed_keys.size()) begin
      int key_packet;
      int key_byte;
      key_packet = kvp_tb.lookups[slice_keys[timed_keys[timed_next]]].packet;
      key_byte = kvp_tb.lookups[slice_keys[timed_keys[timed_next]]].last_byte;
      if (key_packet > cursor_packet || (key_packet == cursor_packet && key_byte >= cursor_offset + int'(word_bytes)))
        break;
      if (key_packet == cursor_packet && key_byte >= cursor_offset) begin
        entry_time[timed_keys[timed_next]] = kvp_tb.cycle;
        entry_holds[timed_keys[timed_next]] = holds;
        contend(timed_keys[timed_next], busy_ahead(timed_keys[timed_next]));
      end
      timed_next++;
    end

    cursor_offset += int'(word_bytes);
    if (cursor_offset == length) begin
      cursor_packet++;
      cursor_offset = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (!kvp_tb.rst_n) begin
      pending = 0;
      tracked_phase = -1;
    end else begin

      // scanner answer, one cycle after the word
      if (pending) begin
        kvp_tb.u_targets.words_checked++;
        if (eol_valid != pending_found)
          kvp_tb.fail($sformatf("slice %0d scanner first_eol_valid %0d, expected %0d", n, eol_valid, pending_found));
        else if (pending_found && int'(eol_lane) != pending_lane)
          kvp_tb.fail($sformatf("slice %0d scanner first_eol_lane %0d, expected %0d", n, eol_lane, pending_lane));
        else if (pending_found && pending_cr >= 0 && int'(eol_cr) != pending_cr)
          kvp_tb.fail($sformatf("slice %0d scanner first_eol_cr %0d at lane %0d, expected %0d", n, eol_cr, eol_lane,
                                pending_cr));
      end else if (eol_valid) begin
        kvp_tb.fail($sformatf("slice %0d scanner reports a line end with no word", n));
      end
      pending = 0;

      // items leaving the parser
      if (get_valid && get_ready) begin
        if (get_kind == 2'd0 && get_last) keys_out++;
        if (get_kind != 2'd0) lines_out++;
      end
      if (punt_valid && punt_ready && punt_last) lines_out++;
      if (word_valid && !word_ready) holds++;

      if (word_take) begin
        if (tracked_phase != kvp_tb.phase || tracked_load != kvp_tb.phase_loads) track_phase();
        pending = 1;
        pending_found = 0;
        pending_lane = 0;
        pending_cr = 0;
        for (int lane = 0; lane < int'(word_bytes) && lane < 16; lane++) begin
          if (word_data[8 * lane +: 8] == 8'h0a) begin
            pending_found = 1;
            pending_lane = lane;
            // a CR before lane 0 is carried from the previous word of the
            // same packet; at a packet's first word it is not checked
            if (lane > 0) pending_cr = (word_data[8 * lane - 8 +: 8] == 8'h0d);
            else pending_cr = word_first ? -1 : int'(previous_cr);
            break;
          end
        end
        previous_cr = (word_bytes != 0) && word_data[8 * (int'(word_bytes) - 1) +: 8] == 8'h0d;
        check_word();
      end

      // lookup requests: the first cycle of each key's last beat
      if (req_valid && !req_ready) ready_low = kvp_tb.cycle;
      if (get_valid && !get_ready) get_held = kvp_tb.cycle;
      if (punt_valid && !punt_ready) punt_held = kvp_tb.cycle;
      if (req_valid && req_last && !seen) begin
        seen = 1;
        first_seen = kvp_tb.cycle;
      end
      if (req_valid && req_ready && req_last) begin
        if (entry_time.exists(issued)) begin
          longint latency;
          bit contended;
          bit section;
          latency = first_seen - entry_time[issued];
          contend(issued, (get_held >= entry_time[issued] || punt_held >= entry_time[issued]) ? 4 : 0);
          contend(issued, (ready_low >= entry_time[issued]) ? 8 : 0);
          contend(issued, (kvp_tb.outstanding[n] >= kvp_tb.PENDING_ENTRIES - 2) ? 16 : 0);
          contended = contention.exists(issued);
          section = tracked_phase == kvp_tb.get_setting("latency_phase", -1);
          if (section)
            $display("latency section: slice %0d lookup %0d (%0d bytes, last byte at %0d of packet %0d): %0d cycles, contention %0d, input held %0d cycles after",
                     n, issued, kvp_tb.lookups[slice_keys[issued]].length, kvp_tb.lookups[slice_keys[issued]].last_byte,
                     kvp_tb.lookups[slice_keys[issued]].packet, latency, contended ? contention[issued] : 0,
                     holds - entry_holds[issued]);
          if (latency > kvp_tb.u_targets.latency_max_any) kvp_tb.u_targets.latency_max_any = int'(latency);
          if (!contended) begin
            kvp_tb.u_targets.keys_checked++;
            if (section) kvp_tb.u_targets.section_keys++;
            if (latency > kvp_tb.u_targets.latency_max) kvp_tb.u_targets.latency_max = int'(latency);
            if (latency > LATENCY_LIMIT)
              kvp_tb.fail($sformatf("slice %0d lookup %0d (%0d bytes, last byte at %0d of packet %0d) left %0d cycles after its last byte reached the scanner (input held %0d cycles after)",
                                    n, issued, kvp_tb.lookups[slice_keys[issued]].length,
                                    kvp_tb.lookups[slice_keys[issued]].last_byte,
                                    kvp_tb.lookups[slice_keys[issued]].packet, latency, holds - entry_holds[issued]));
          end
          entry_time.delete(issued);
          entry_holds.delete(issued);
        end
        issued++;
        seen = 0;
      end
    end
  end

endmodule

module kvp_tb_targets;

  int latency_max = 0;
  int latency_max_any = 0;
  int keys_checked = 0;
  int section_keys = 0;
  int words_checked = 0;
  int store_waits = 0;
  int sram_idle = 0;
  int sram_cycles = 0;
  real sram_access_min = 100.0;

  `define KVP_TB_PROBE(N) \
    kvp_tb_slice_probe #( \
      .SLICE (N) \
    ) u_probe_``N ( \
      .clk        (kvp_tb.clk), \
      .word_valid (kvp_tb.dut.u_slice_``N.u_parser.word_valid), \
      .word_ready (kvp_tb.dut.u_slice_``N.u_parser.word_ready), \
      .word_data  (kvp_tb.dut.u_slice_``N.u_parser.word_data), \
      .word_bytes (kvp_tb.dut.u_slice_``N.u_parser.word_bytes), \
      .word_first (kvp_tb.dut.u_slice_``N.u_parser.word_first), \
      .word_last  (kvp_tb.dut.u_slice_``N.u_parser.word_last), \
      .word_conn  (kvp_tb.dut.u_slice_``N.u_parser.word_conn), \
      .eol_valid  (kvp_tb.dut.u_slice_``N.u_parser.u_scanner.first_eol_valid), \
      .eol_lane   (kvp_tb.dut.u_slice_``N.u_parser.u_scanner.first_eol_lane), \
      .eol_cr     (kvp_tb.dut.u_slice_``N.u_parser.u_scanner.first_eol_cr), \
      .get_valid  (kvp_tb.dut.u_slice_``N.u_parser.get_valid), \
      .get_ready  (kvp_tb.dut.u_slice_``N.u_parser.get_ready), \
      .get_kind   (kvp_tb.dut.u_slice_``N.u_parser.get_kind), \
      .get_last   (kvp_tb.dut.u_slice_``N.u_parser.get_last), \
      .punt_valid (kvp_tb.dut.u_slice_``N.u_parser.punt_valid), \
      .punt_ready (kvp_tb.dut.u_slice_``N.u_parser.punt_ready), \
      .punt_last  (kvp_tb.dut.u_slice_``N.u_parser.punt_last), \
      .req_valid  (kvp_tb.dut.u_slice_``N.lookup_req_valid), \
      .req_ready  (kvp_tb.dut.u_slice_``N.lookup_req_ready), \
      .req_last   (kvp_tb.dut.u_slice_``N.lookup_req_last), \
      .store_wait (kvp_tb.dut.u_slice_``N.u_reply_path.key_store_wait), \
      .sram_ce    ({kvp_tb.dut.u_slice_``N.u_reply_path.u_value_gather.u_reorder_ram.ce, \
                    kvp_tb.dut.u_slice_``N.u_reply_path.u_get_fanout.u_key_store.ce, \
                    kvp_tb.dut.u_slice_``N.u_parser.u_line_carry.g_macro[1].u_carry.ce, \
                    kvp_tb.dut.u_slice_``N.u_parser.u_line_carry.g_macro[0].u_carry.ce, \
                    kvp_tb.dut.u_slice_``N.u_parser.u_context.u_state.ce}) \
    );

  `KVP_TB_PROBE(0)
  `KVP_TB_PROBE(1)
  `KVP_TB_PROBE(2)
  `KVP_TB_PROBE(3)
  `KVP_TB_PROBE(4)
  `KVP_TB_PROBE(5)
  `KVP_TB_PROBE(6)
  `KVP_TB_PROBE(7)
  `undef KVP_TB_PROBE

  // Failing case of the key-store assertion. With +key_store_hold=N the
  // written-row count of slice 0 reads as empty for N cycles from cycle
  // +key_store_hold_at (500 by default), so header reads that fall due in
  // that window wait for the port as they would behind a late write.
  initial begin
    int hold_cycles;
    int hold_at;
    if ($value$plusargs("key_store_hold=%d", hold_cycles)) begin
      if (!$value$plusargs("key_store_hold_at=%d", hold_at)) hold_at = 500;
      wait (kvp_tb.cycle >= kvp_tb.run_start + hold_at);
      $display("key store of slice 0 held for %0d cycles from cycle %0d", hold_cycles, kvp_tb.cycle);
      force kvp_tb.dut.u_slice_0.u_reply_path.u_get_fanout.row_in_store = 1'b0;
      repeat (hold_cycles) @(posedge kvp_tb.clk);
      release kvp_tb.dut.u_slice_0.u_reply_path.u_get_fanout.row_in_store;
    end
  end

  initial begin
    @(kvp_tb.run_ending);
    $display("scanner words checked %0d, uncontended keys timed %0d, %0d of them in the latency section",
             words_checked, keys_checked, section_keys);
    $display("FIGURE lookup_keys_timed %0d", keys_checked);
    $display("FIGURE lookup_latency_max %0d", latency_max);
    $display("FIGURE lookup_latency_max_contended %0d", latency_max_any);
    $display("FIGURE key_store_waits %0d", store_waits);
    if (kvp_tb.test_name == "workload" || kvp_tb.test_name == "virus") begin
      #0.5;
      $display("FIGURE sram_idle_cycles %0d", sram_idle);
      $display("FIGURE sram_access_min_pct %.1f", sram_access_min);
      $display("FIGURE sram_access_pct %.1f", 100.0 * real'(sram_cycles - sram_idle) / real'(sram_cycles));
    end
    if (words_checked == 0) kvp_tb.fail("scanner check saw no word");
    if (kvp_tb.get_setting("latency_phase", -1) >= 0 && section_keys < 20)
      kvp_tb.fail($sformatf("lookup latency section timed %0d isolated keys, 20 needed", section_keys));
  end

endmodule

bind kvp_tb kvp_tb_targets u_targets ();
