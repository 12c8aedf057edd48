// ----------------------------------------------------------------------------
// tb_reply_path.sv  Self-checking testbench of the slice reply path
// ----------------------------------------------------------------------------
module tb_reply_path;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  int unsigned seed;
  int          mode;            // 0 random, 1 workload, 2 sparse latency, 3 key-store order
  int          lines_total;
  int          lookup_latency;
  int          value_latency;
  int          max_cycles;
  bit          big_values;
  int          reset_at;
  int          keys_low;
  bit          stall_egress;
  int          keys_high;
  bit          trace;
  bit          no_store_wait;
  bit          end_free;
  bit          long_keys;
  bit          all_hits;
  int          pause_low;
  int          pause_high;
  int          key_bytes;
  bit          expect_row_waits;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    if (!$value$plusargs("lines=%d", lines_total)) lines_total = 400;
    if (!$value$plusargs("lookup_latency=%d", lookup_latency)) lookup_latency = 54;
    if (!$value$plusargs("value_latency=%d", value_latency)) value_latency = 8;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 400000;
    big_values = $test$plusargs("big");
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("keys_low=%d", keys_low)) keys_low = 2;
    if (!$value$plusargs("keys_high=%d", keys_high)) keys_high = 6;
    trace      = $test$plusargs("trace");
    saturate   = $test$plusargs("saturate");
    stall_egress = $test$plusargs("stall_egress");
    no_store_wait = $test$plusargs("no_store_wait");
    end_free     = $test$plusargs("end_free");
    long_keys    = $test$plusargs("long_keys");
    all_hits     = $test$plusargs("all_hits");
    if (!$value$plusargs("pause_low=%d", pause_low)) pause_low = 2;
    if (!$value$plusargs("pause_high=%d", pause_high)) pause_high = 4;
    if (!$value$plusargs("key_bytes=%d", key_bytes)) key_bytes = 16;
    expect_row_waits = $test$plusargs("expect_row_waits");
  end

  // xorshift generator
  int unsigned rng_state;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int range(input int low, input int high);
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         clk;
  logic         rst_n;
  logic         get_valid;
  logic         get_ready;
  logic [1:0]   get_kind;
  logic [127:0] get_data;
  logic [4:0]   get_bytes;
  logic         get_last;
  logic [5:0]   get_conn;
  logic [15:0]  get_seq;
  logic [15:0]  keys_emitted;
  logic         lookup_req_valid;
  logic         lookup_req_ready;
  logic [127:0] lookup_req_key;
  logic [4:0]   lookup_req_bytes;
  logic         lookup_req_last;
  logic         lookup_rsp_valid;
  logic         lookup_rsp_hit;
  logic [31:0]  lookup_rsp_flags;
  logic [19:0]  lookup_rsp_length;
  logic         val_valid;
  logic         val_ready;
  logic [511:0] val_data;
  logic         val_last;
  logic         val_error;
  logic         rep_valid;
  logic         rep_ready;
  logic [127:0] rep_data;
  logic [4:0]   rep_bytes;
  logic         rep_last;
  logic         rep_error;
  logic [5:0]   rep_conn;
  logic [15:0]  rep_seq;
  logic [15:0]  keys_done;
  logic         key_store_wait;

  kvp_reply_path #(
    .PENDING_ENTRIES (28)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .get_valid         (get_valid),
    .get_ready         (get_ready),
    .get_kind          (get_kind),
    .get_data          (get_data),
    .get_bytes         (get_bytes),
    .get_last          (get_last),
    .get_conn          (get_conn),
    .get_seq           (get_seq),
    .keys_emitted      (keys_emitted),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_ready  (lookup_req_ready),
    .lookup_req_key    (lookup_req_key),
    .lookup_req_bytes  (lookup_req_bytes),
    .lookup_req_last   (lookup_req_last),
    .lookup_rsp_valid  (lookup_rsp_valid),
    .lookup_rsp_hit    (lookup_rsp_hit),
    .lookup_rsp_flags  (lookup_rsp_flags),
    .lookup_rsp_length (lookup_rsp_length),
    .val_valid         (val_valid),
    .val_ready         (val_ready),
    .val_data          (val_data),
    .val_last          (val_last),
    .val_error         (val_error),
    .rep_valid         (rep_valid),
    .rep_ready         (rep_ready),
    .rep_data          (rep_data),
    .rep_bytes         (rep_bytes),
    .rep_last          (rep_last),
    .rep_error         (rep_error),
    .rep_conn          (rep_conn),
    .rep_seq           (rep_seq),
    .keys_done         (keys_done),
    .key_store_wait    (key_store_wait)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Stimulus tables
  // ---------------------------------------------------------------------------
  // get stream items in order
  int          item_kind   [$];
  int          item_key    [$];   // key index for chunks
  int          item_chunk  [$];   // chunk number within the key
  int          item_conn   [$];
  int          item_seq    [$];
  // keys in lookup order
  int          key_start   [$];
  int          key_length  [$];
  byte unsigned key_pool   [$];
  bit          key_hit     [$];
  int unsigned key_flags   [$];
  int          key_value   [$];
  bit          key_error   [$];
  // replies
  int          reply_start [$];
  int          reply_length[$];
  bit          reply_error [$];
  byte unsigned expect_pool[$];
  int          reply_of    [int];
  int          order_key   [$];   // key index of each lookup, in lookup order

  function automatic byte unsigned value_byte(input int key, input int index);
    int unsigned h;
    h = unsigned'(key) * 32'h9e3779b1 + unsigned'(index) * 32'h85ebca6b;
    h ^= h >> 15;
    return byte'(h[7:0]);
  endfunction

  // Line ends are pushed as bytes, because simulators read escapes in
  // string literals differently.
  function automatic void push_text(input string text, input bit line_end);
    for (int i = 0; i < text.len(); i++) begin
      expect_pool.push_back(byte'(text[i]));
    end
    if (line_end) begin
      expect_pool.push_back(8'h0d);
      expect_pool.push_back(8'h0a);
    end
  endfunction

  function automatic int unsigned pick_flags();
    int choice;
    choice = range(0, 9);
    case (choice)
      0: return 0;
      1: return 32'hffffffff;
      2: return unsigned'(range(1, 9));
      3: return unsigned'(range(10, 99999));
      4: return 1000000000;
      5: return rnd();
      default: return unsigned'(range(0, 99999));
    endcase
  endfunction

  function automatic int pick_length();
    int choice;
    choice = range(0, 19);
    if (mode == 1 || mode == 3) return range(1, 16);
    case (choice)
      0: return 0;
      1: return range(4096, 9000);
      2: return big_values ? 1048575 : range(17, 64);
      3, 4: return range(17, 200);
      5: return 64;
      6: return 16;
      default: return range(1, 16);
    endcase
  endfunction

  // one line: keys then its end item
  function automatic void build_line(input int conn, input int seq, input int key_count,
                                     input int end_kind, ref int key_items[$]);
    int reply;
    bit error_any;
    reply = reply_start.size();
    reply_start.push_back(expect_pool.size());
    reply_of[conn * 65536 + seq] = reply;
    error_any = 0;
    for (int k = 0; k < key_count; k++) begin
      int index;
      int length;
      index  = key_start.size();
      length = (mode == 1) ? key_bytes : (range(0, 9) == 0 ? range(17, 128) : range(1, 24));
      if (long_keys) length = range(97, 128);

      // a four-row hit, then a miss and a hit of one row each
      if (mode == 3) length = (k == 0) ? range(49, 64) : range(1, 16);
      key_start.push_back(key_pool.size());
      key_length.push_back(length);
      for (int b = 0; b < length; b++) begin
        key_pool.push_back(byte'(range(33, 126)));
      end
      if (mode == 3) key_hit.push_back(k != 1);
      else key_hit.push_back(long_keys || all_hits || ((mode == 1) ? (index % 2 == 0) : (range(0, 2) != 0)));
      key_flags.push_back((mode == 1) ? unsigned'(range(0, 99999)) : pick_flags());
      key_value.push_back(pick_length());
      key_error.push_back((mode == 0) && (range(0, 30) == 0));
      key_items.push_back(index);
      if (key_hit[index]) begin
        push_text("VALUE ", 0);
        for (int b = 0; b < length; b++) begin
          expect_pool.push_back(key_pool[key_start[index] + b]);
        end
        push_text($sformatf(" %0d %0d", key_flags[index], key_value[index]), 1);
        for (int b = 0; b < key_value[index]; b++) begin
          expect_pool.push_back(value_byte(index, b));
        end
        push_text("", 1);
        error_any |= key_error[index];
      end
    end
    case (end_kind)
      2: push_text("CLIENT_ERROR bad command line format", 1);
      3: push_text("ERROR", 1);
      default: push_text("END", 1);
    endcase
    reply_length.push_back(expect_pool.size() - reply_start[reply]);
    reply_error.push_back(error_any);
  endfunction

  // interleave up to three lines of different connections
  task automatic build_stream();
    int active_conn [$];
    int active_seq  [$];
    int active_keys [$][$];
    int active_end  [$];
    int next_seq    [64];
    int started;
    for (int c = 0; c < 64; c++) next_seq[c] = range(0, 60000);
    started = 0;
    while (started < lines_total || active_conn.size() != 0) begin
      int pick;
      while (started < lines_total && active_conn.size() < ((mode == 0) ? 3 : 1)) begin
        int conn;
        int key_count;
        int end_kind;
        int keys [$];
        bit used;
        do begin
          conn = range(0, 63);
          used = 0;
          foreach (active_conn[a]) used |= (active_conn[a] == conn);
        end while (used);
        if (mode == 1) begin
          key_count = range(keys_low, keys_high);
          end_kind  = 1;
        end else if (mode == 2) begin
          key_count = 1;
          end_kind  = 1;
        end else if (mode == 3) begin
          key_count = 3;
          end_kind  = 1;
        end else begin
          key_count = range(0, 5);
          end_kind  = (key_count == 0) ? 3 : (range(0, 12) == 0 ? 2 : 1);
        end
        build_line(conn, next_seq[conn], key_count, end_kind, keys);
        active_conn.push_back(conn);
        active_seq.push_back(next_seq[conn]);
        active_keys.push_back(keys);
        active_end.push_back(end_kind);
        next_seq[conn] = (next_seq[conn] + 1) % 65536;
        started++;
      end
      pick = range(0, active_conn.size() - 1);
      if (active_keys[pick].size() != 0) begin
        int key;
        int chunks;
        key    = active_keys[pick].pop_front();
        chunks = (key_length[key] + 15) / 16;
        order_key.push_back(key);
        for (int c = 0; c < chunks; c++) begin
          item_kind.push_back(0);
          item_key.push_back(key);
          item_chunk.push_back(c);
          item_conn.push_back(active_conn[pick]);
          item_seq.push_back(active_seq[pick]);
        end
      end else begin
        item_kind.push_back(active_end[pick]);
        item_key.push_back(-1);
        item_chunk.push_back(0);
        item_conn.push_back(active_conn[pick]);
        item_seq.push_back(active_seq[pick]);
        active_conn.delete(pick);
        active_seq.delete(pick);
        active_keys.delete(pick);
        active_end.delete(pick);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  longint cycle;
  int     errors;
  int     item_next;
  int     keys_sent;
  int     last_chunk_cycle [$];
  int     request_key;
  int     request_chunk;
  int     request_cycle    [$];
  int     response_next;
  int     response_due     [$];
  int     value_key        [$];
  int     value_order      [$];
  int     value_due        [$];
  int     value_beat;
  int     completed_keys;
  bit     key_complete     [$];
  int     replies_done;
  int     reply_position   [$];
  bit     reply_finished   [$];
  int     latency_worst;
  longint first_key_cycle;
  longint last_key_cycle;
  int     window_keys;
  longint window_start;
  int     line_budget;
  int     store_waits;
  bit     saturate;
  longint pause_until;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic prepare();
    build_stream();
    foreach (reply_start[r]) begin
      reply_position.push_back(0);
      reply_finished.push_back(0);
    end
    foreach (key_start[k]) key_complete.push_back(0);
    begin
      int longest;
      longest = 0;
      foreach (key_value[k]) if (key_hit[k] && key_value[k] > longest) longest = key_value[k];
      $display("stream: %0d items, %0d keys, %0d replies, %0d reply bytes, longest value %0d",
               item_kind.size(), key_start.size(), reply_start.size(), expect_pool.size(), longest);
    end
  endtask

  // a core reset drops every get in flight, with the lookups and values
  function automatic void clear_state();
    item_kind.delete();
    item_key.delete();
    item_chunk.delete();
    item_conn.delete();
    item_seq.delete();
    key_start.delete();
    key_length.delete();
    key_pool.delete();
    key_hit.delete();
    key_flags.delete();
    key_value.delete();
    key_error.delete();
    reply_start.delete();
    reply_length.delete();
    reply_error.delete();
    expect_pool.delete();
    reply_of.delete();
    order_key.delete();
    last_chunk_cycle.delete();
    response_due.delete();
    value_key.delete();
    value_order.delete();
    value_due.delete();
    key_complete.delete();
    reply_position.delete();
    reply_finished.delete();
    item_next      = 0;
    keys_sent      = 0;
    request_key    = 0;
    request_chunk  = 0;
    response_next  = 0;
    value_beat     = 0;
    completed_keys = 0;
    replies_done   = 0;
  endfunction

  initial begin
    errors         = 0;
    rng_state      = seed * 2654435761 + 12345;
    if (rng_state == 0) rng_state = 1;
    void'(rnd());
    prepare();
  end

  // ---------------------------------------------------------------------------
  // Key store read order
  // ---------------------------------------------------------------------------
  // A header read that is due while its row is still in the write buffer, or
  // in the register before it, must wait until the row is written. Any other
  // wait for the port is an error here, whatever the case.
  int row_waits;

  always @(posedge clk) begin
    if (rst_n && dut.u_get_fanout.filter_read_due && !dut.u_get_fanout.filter_row) begin
      bit         found;
      logic [7:0] ahead;
      int         queued;
      // rows reach the store in order, the next one at store_write
      ahead  = dut.u_get_fanout.store_read[7:0] - dut.u_get_fanout.store_write[7:0];
      queued = int'(dut.u_get_fanout.buffer_count) + int'(dut.u_get_fanout.s1_key);
      found  = int'(ahead) < queued;
      if (found) row_waits++;
      else fail($sformatf("a header read of row %0d waited, and the row was not in the write buffer",
                          dut.u_get_fanout.store_read[7:0]));
    end
  end

  // ---------------------------------------------------------------------------
  // Drivers and monitors
  // ---------------------------------------------------------------------------
  initial begin
    rst_n            = 1'b0;
    get_valid        = 1'b0;
    lookup_rsp_valid = 1'b0;
    val_valid        = 1'b0;
    rep_ready        = 1'b0;
    lookup_req_ready = 1'b0;
    keys_emitted     = '0;
    cycle            = 0;
    item_next        = 0;
    keys_sent        = 0;
    request_key      = 0;
    request_chunk    = 0;
    response_next    = 0;
    value_beat       = 0;
    completed_keys   = 0;
    replies_done     = 0;
    latency_worst    = 0;
    window_keys      = 0;
    store_waits      = 0;
    pause_until      = 0;
    row_waits        = 0;
  end

  // Reset in mid-traffic, then a new stream from the first cycle after it.
  // The reply path registers rst_n once, so its ports close from the second
  // cycle of the reset on.
  int reset_cycles;

  always @(posedge clk) begin
    if (reset_cycles >= 2 && !rst_n) begin
      if (get_ready || lookup_req_valid || rep_valid || val_ready)
        fail("a port is open during reset");
    end
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (reset_at != 0 && cycle == longint'(reset_at)) begin
      rst_n            <= 1'b0;
      lookup_rsp_valid <= 1'b0;
      val_valid        <= 1'b0;
      $display("reset at cycle %0d with %0d of %0d replies done", cycle, replies_done, reply_start.size());
    end
    if (reset_at != 0 && cycle == longint'(reset_at) + 4) begin
      rst_n            <= 1'b1;
      keys_emitted     <= '0;
      lookup_rsp_valid <= 1'b0;
      val_valid        <= 1'b0;
      clear_state();
      prepare();
      get_valid    <= 1'b1;
      get_kind     <= 2'(item_kind[0]);
      get_conn     <= 6'(item_conn[0]);
      get_seq      <= 16'(item_seq[0]);
      if (item_kind[0] == 0) begin
        logic [127:0] data;
        int           key;
        key  = item_key[0];
        data = '0;
        for (int b = 0; b < 16; b++) begin
          if (b < key_length[key]) data[8*b +: 8] = key_pool[key_start[key] + b];
        end
        get_data  <= data;
        get_bytes <= 5'(key_length[key] > 16 ? 16 : key_length[key]);
        get_last  <= (key_length[key] <= 16);
      end else begin
        get_data  <= '0;
        get_bytes <= 5'd1;
        get_last  <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle == 5) rst_n <= 1'b1;
    if (saturate) line_budget = 64;
    else if (line_budget < 48) line_budget += 16;
    if (rst_n) begin
      if (trace && get_valid && get_ready)
        $display("%0d get kind %0d bytes %0d last %0d data %h", cycle, get_kind, get_bytes, get_last, get_data);
      if (trace && lookup_req_valid && lookup_req_ready)
        $display("%0d req bytes %0d last %0d key %h", cycle, lookup_req_bytes, lookup_req_last, lookup_req_key);
      // get stream
      if (get_valid && get_ready) begin

        // The miss and the short hit follow the four-row key by a few
        // cycles, so that both rows wait in the key store's write buffer
        // while that key's header reads hold the port. The reply's end is
        // followed by a pause, so that no later row forces them out.
        if (mode == 3 && get_kind == 2'd0 && get_last && key_length[item_key[item_next]] > 16)
          pause_until = cycle + range(pause_low, pause_high);
        if (mode == 3 && get_kind != 2'd0) pause_until = cycle + 12;

        if (get_kind == 2'd0 && get_last) begin
          keys_sent++;
          keys_emitted <= keys_emitted + 16'd1;
          last_chunk_cycle.push_back(int'(cycle));
          if (keys_sent == 1) first_key_cycle = cycle;
          last_key_cycle = cycle;
          if (mode == 1 && keys_sent == 200) window_start = cycle;
          if (mode == 1 && keys_sent > 200) window_keys++;
        end
        item_next++;
      end
      if (!(get_valid && !get_ready)) begin
        bit offer;
        offer = (item_next < item_kind.size());
        if (mode == 0) offer &= (range(0, 3) != 0);
        if (mode == 2) offer &= (cycle % 90 == 0) || (item_kind[item_next] != 0);
        if (mode == 3) offer &= (cycle >= pause_until);
        // workload line rate: 16 bytes a cycle, a key padded to 32 bytes,
        // "get " and the line end charged to the end item
        if (mode == 1 && offer) begin
          int cost;
          if (item_kind[item_next] != 0) cost = end_free ? 0 : 6;
          else if (16 * (item_chunk[item_next] + 1) >= key_length[item_key[item_next]]) cost = 32;
          else cost = 16;
          offer = (line_budget >= cost);
          if (offer) line_budget -= cost;
        end
        if (offer) begin
          int key;
          int chunk;
          logic [127:0] data;
          int bytes;
          key   = item_key[item_next];
          chunk = item_chunk[item_next];
          data  = '0;
          bytes = 0;
          if (item_kind[item_next] == 0) begin
            bytes = key_length[key] - 16 * chunk;
            if (bytes > 16) bytes = 16;
            for (int b = 0; b < bytes; b++) data[8*b +: 8] = key_pool[key_start[key] + 16 * chunk + b];
          end else begin
            data = {4{rnd()}};
            bytes = range(1, 16);
          end
          get_valid <= 1'b1;
          get_kind  <= 2'(item_kind[item_next]);
          get_data  <= data;
          get_bytes <= 5'(bytes);
          get_last  <= (item_kind[item_next] != 0) || (16 * (chunk + 1) >= key_length[key]);
          get_conn  <= 6'(item_conn[item_next]);
          get_seq   <= 16'(item_seq[item_next]);
        end else begin
          get_valid <= 1'b0;
        end
      end

      // hash engine: check keys, answer in order after a fixed delay
      if (lookup_req_valid && lookup_req_ready) begin
        int bytes;
        int chunks;
        if (request_key >= order_key.size()) begin
          fail("lookup request beyond the keys sent");
        end else begin
          int key;
          key    = order_key[request_key];
          chunks = (key_length[key] + 15) / 16;
          bytes  = key_length[key] - 16 * request_chunk;
          if (bytes > 16) bytes = 16;
          if (int'(lookup_req_bytes) != bytes) fail($sformatf("key %0d chunk %0d: %0d bytes, expected %0d",
                                                            request_key, request_chunk, lookup_req_bytes, bytes));
          for (int b = 0; b < bytes; b++) begin
            if (lookup_req_key[8*b +: 8] != key_pool[key_start[key] + 16 * request_chunk + b])
              fail($sformatf("key %0d byte %0d differs in the lookup request", request_key, 16 * request_chunk + b));
          end
          if (lookup_req_last != (request_chunk == chunks - 1)) fail("lookup last flag");
          if (lookup_req_last) begin
            int latency;
            latency = int'(cycle) - last_chunk_cycle[request_key];
            if (latency > latency_worst) latency_worst = latency;
            if (mode == 2 && latency > 1) fail($sformatf("key %0d left %0d cycles after its last chunk", request_key, latency));
            response_due.push_back(int'(cycle) + lookup_latency);
            if (response_due.size() > 28) fail($sformatf("%0d lookups awaiting a response", response_due.size()));
            request_key++;
            request_chunk = 0;
          end else begin
            request_chunk++;
          end
        end
      end
      lookup_req_ready <= (mode != 0) || (range(0, 4) != 0);

      lookup_rsp_valid <= 1'b0;
      if (response_due.size() != 0 && response_due[0] <= int'(cycle)) begin
        int key;
        int order;
        void'(response_due.pop_front());
        order = response_next++;
        key   = order_key[order];
        lookup_rsp_valid  <= 1'b1;
        lookup_rsp_hit    <= key_hit[key];
        lookup_rsp_flags  <= key_flags[key];
        lookup_rsp_length <= 20'(key_value[key]);
        if (key_hit[key]) begin
          value_key.push_back(key);
          value_order.push_back(order);
          value_due.push_back(int'(cycle) + 1 + value_latency + ((mode == 0) ? range(0, 20) : 0));
        end else begin
          key_complete[order] = 1;
        end
      end else begin
        lookup_rsp_hit    <= 1'b0;
        lookup_rsp_flags  <= rnd();
        lookup_rsp_length <= 20'(rnd());
      end

      // memory fabric: value beats in hit order
      if (val_valid && val_ready) begin
        if (val_last) begin
          key_complete[value_order[0]] = 1;
          void'(value_key.pop_front());
          void'(value_order.pop_front());
          void'(value_due.pop_front());
          value_beat = 0;
        end else begin
          value_beat++;
        end
      end
      if (!(val_valid && !val_ready)) begin
        if (value_key.size() != 0 && value_due[0] <= int'(cycle) && ((mode != 0) || range(0, 3) != 0)) begin
          int key;
          int beats;
          logic [511:0] data;
          key   = value_key[0];
          beats = (key_value[key] == 0) ? 1 : (key_value[key] + 63) / 64;
          data  = {16{rnd()}};
          for (int b = 0; b < 64; b++) begin
            if (64 * value_beat + b < key_value[key]) data[8*b +: 8] = value_byte(key, 64 * value_beat + b);
          end
          val_valid <= 1'b1;
          val_data  <= data;
          val_last  <= (value_beat == beats - 1);
          val_error <= key_error[key] && (value_beat == beats - 1 || range(0, 1) == 0);
        end else begin
          val_valid <= 1'b0;
        end
      end

      // completions in key order
      while (completed_keys < key_complete.size() && key_complete[completed_keys]) completed_keys++;
      if ($signed(16'(16'(completed_keys) - keys_done)) < 0) begin
        fail($sformatf("keys_done %0d ahead of completed keys %0d", keys_done, completed_keys));
      end

      // key store port schedule
      if (key_store_wait) store_waits++;
      store_never_waits : assert (!(no_store_wait && key_store_wait))
        else fail("a key store access waited for the port");

      // reply bytes
      if (rep_valid && rep_ready) begin
        int key;
        key = int'(rep_conn) * 65536 + int'(rep_seq);
        if (!reply_of.exists(key)) begin
          fail($sformatf("reply bytes for unknown connection %0d sequence %0d", rep_conn, rep_seq));
        end else begin
          int r;
          r = reply_of[key];
          if (reply_finished[r]) fail($sformatf("reply %0d: bytes after its last word", r));
          if (rep_bytes == 0 || rep_bytes > 16) fail($sformatf("reply %0d: byte count %0d", r, rep_bytes));
          for (int b = 0; b < int'(rep_bytes); b++) begin
            int position;
            position = reply_position[r] + b;
            if (position >= reply_length[r]) begin
              fail($sformatf("reply %0d: longer than %0d bytes", r, reply_length[r]));
              break;
            end else if (rep_data[8*b +: 8] != expect_pool[reply_start[r] + position]) begin
              fail($sformatf("reply %0d byte %0d: 0x%02x, expected 0x%02x ('%c')", r, position,
                             rep_data[8*b +: 8], expect_pool[reply_start[r] + position],
                             expect_pool[reply_start[r] + position]));
              break;
            end
          end
          reply_position[r] += int'(rep_bytes);
          if (rep_last) begin
            if (reply_position[r] != reply_length[r])
              fail($sformatf("reply %0d: last word after %0d of %0d bytes", r, reply_position[r], reply_length[r]));
            if (rep_error != reply_error[r])
              fail($sformatf("reply %0d: error flag %0d, expected %0d", r, rep_error, reply_error[r]));
            reply_finished[r] = 1;
            replies_done++;
          end else if (reply_position[r] >= reply_length[r]) begin
            fail($sformatf("reply %0d: complete without its last flag", r));
          end
        end
      end
      // long egress stalls fill every queue of the reply path
      if (stall_egress && (cycle % 3000) >= 1500) rep_ready <= 1'b0;
      else rep_ready <= (mode != 0) || (range(0, 5) != 0);

      // end of run
      if (replies_done == reply_start.size() && item_next == item_kind.size()) begin
        repeat (20) @(posedge clk);
        if (int'(keys_done) != (key_start.size() % 65536))
          fail($sformatf("keys_done %0d at the end, expected %0d", keys_done, key_start.size()));
        if (mode == 1 && reset_at == 0) begin
          $display("FIGURE keys_per_cycle %0.3f (%0d keys in %0d cycles after the first 200)",
                   real'(window_keys) / real'(last_key_cycle - window_start), window_keys,
                   last_key_cycle - window_start);
        end
        $display("lookup latency worst %0d cycles after the last chunk", latency_worst);
        $display("key store waits %0d cycles", store_waits);
        $display("header reads that waited for their row %0d", row_waits);
        if (expect_row_waits && row_waits == 0) fail("no header read met its row in the write buffer");
        $display("%0d replies, %0d keys in %0d cycles", replies_done, key_start.size(), cycle);
        if (errors == 0) $display("PASS");
        else $display("FAIL: %0d errors", errors);
        $finish;
      end
      if (cycle > max_cycles) begin
        fail($sformatf("time-out: %0d of %0d replies, %0d of %0d items sent, keys_done %0d",
                       replies_done, reply_start.size(), item_next, item_kind.size(), keys_done));
        $display("FAIL: %0d errors", errors);
        $finish;
      end
    end
  end

endmodule
