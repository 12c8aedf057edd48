// ----------------------------------------------------------------------------
// tb_parser.sv  Self-checking testbench of the slice parser
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_parser;

  // ---------------------------------------------------------------------------
  // Clock, reset and the parser
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic         word_valid;
  logic         word_ready;
  logic [127:0] word_data;
  logic [4:0]   word_bytes;
  logic         word_first;
  logic         word_last;
  logic [5:0]   word_conn;
  logic         pkt_valid;
  logic         pkt_ready;
  logic [5:0]   pkt_conn;
  logic         pkt_open;
  logic         get_valid;
  logic         get_ready;
  logic [1:0]   get_kind;
  logic [127:0] get_data;
  logic [4:0]   get_bytes;
  logic         get_last;
  logic [5:0]   get_conn;
  logic [15:0]  get_seq;
  logic [15:0]  keys_emitted;
  logic         punt_valid;
  logic         punt_ready;
  logic [127:0] punt_data;
  logic [4:0]   punt_bytes;
  logic         punt_first;
  logic         punt_last;
  logic [5:0]   punt_conn;
  logic [15:0]  punt_seq;
  logic [15:0]  punt_wait;
  logic [63:0]  fenced;
  logic         fence_set;
  logic [5:0]   fence_set_conn;
  logic [15:0]  fence_set_seq;
  logic         stage_set;
  logic [5:0]   stage_set_conn;
  logic         step_set;
  logic [5:0]   step_set_conn;
  logic         conn_open;
  logic [5:0]   conn_open_conn;

  kvp_parser u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_bytes     (word_bytes),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_conn      (word_conn),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_conn       (pkt_conn),
    .pkt_open       (pkt_open),
    .get_valid      (get_valid),
    .get_ready      (get_ready),
    .get_kind       (get_kind),
    .get_data       (get_data),
    .get_bytes      (get_bytes),
    .get_last       (get_last),
    .get_conn       (get_conn),
    .get_seq        (get_seq),
    .keys_emitted   (keys_emitted),
    .punt_valid     (punt_valid),
    .punt_ready     (punt_ready),
    .punt_data      (punt_data),
    .punt_bytes     (punt_bytes),
    .punt_first     (punt_first),
    .punt_last      (punt_last),
    .punt_conn      (punt_conn),
    .punt_seq       (punt_seq),
    .punt_wait      (punt_wait),
    .fenced         (fenced),
    .fence_set      (fence_set),
    .fence_set_conn (fence_set_conn),
    .fence_set_seq  (fence_set_seq),
    .stage_set      (stage_set),
    .stage_set_conn (stage_set_conn),
    .step_set       (step_set),
    .step_set_conn  (step_set_conn),
    .conn_open      (conn_open),
    .conn_open_conn (conn_open_conn)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
  endtask

  // ingress stream of each connection, with the cycle each byte was accepted
  byte unsigned stream [64][$];
  int           accepted_at [64][$];
  int           parsed_to [64];
  bit           model_fenced [64];
  int           model_seq [64];
  string        expected [64][$];
  int           expected_key_end [64][$];
  string        received [64][$];
  int           received_cycle [64][$];

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------
  function automatic bit is_sep(byte unsigned b);
    /* verilator no_inline_task */
    return b == 8'h20 || b == 8'h0d || b == 8'h0a;
  endfunction

  function automatic string bytes_text(int conn, int from, int to);
    string text = "";
    for (int i = from; i < to; i++) begin
      text = {text, string'(stream[conn][i])};
    end
    return text;
  endfunction

  // parse the complete commands of a connection up to stream position limit
  function automatic void model_parse(int conn, int limit);
    int position = parsed_to[conn];
    while (position < limit) begin
      int line_end = -1;
      int starts[$];
      int ends[$];
      int i;
      for (i = position; i < limit; i++) begin
        if (stream[conn][i] == 8'h0a) begin
          line_end = i;
          break;
        end
      end
      if (line_end < 0) begin
        $display("model: unfinished line on connection %0d", conn);
        errors++;
        break;
      end
      i = position;
      while (i < line_end) begin
        if (is_sep(stream[conn][i])) begin
          i++;
        end else begin
          starts.push_back(i);
          while (i < line_end && !is_sep(stream[conn][i])) i++;
          ends.push_back(i);
        end
      end
      if (starts.size() == 0) begin
        // past 128 bytes before its LF, a line of separators keeps its LF only
        expected[conn].push_back($sformatf("P%0d:%s", model_seq[conn] & 16'hffff,
                                           bytes_text(conn, line_end - position > 128 ? line_end : position,
                                                      line_end + 1)));
        expected_key_end[conn].push_back(-1);
        model_fenced[conn] = 1'b1;
        position = line_end + 1;
      end else if (bytes_text(conn, starts[0], ends[0]) == "get" && !model_fenced[conn]) begin
        bit error = 1'b0;
        for (int k = 1; k < starts.size(); k++) begin
          if (ends[k] - starts[k] > 128) begin
            error = 1'b1;
            break;
          end
          expected[conn].push_back($sformatf("G%0d:K:%s", model_seq[conn] & 16'hffff,
                                             bytes_text(conn, starts[k], ends[k])));
          expected_key_end[conn].push_back(ends[k]);
        end
        expected[conn].push_back($sformatf("G%0d:E%0d", model_seq[conn] & 16'hffff,
                                           error ? 2 : (starts.size() == 1 ? 3 : 1)));
        expected_key_end[conn].push_back(-1);
        position = line_end + 1;
      end else begin
        string command = bytes_text(conn, starts[0], ends[0]);
        int block = 0;
        if ((command == "set" || command == "add" || command == "replace" || command == "append"
             || command == "prepend" || command == "cas") && starts.size() >= 5) begin
          int digits = ends[4] - starts[4];
          bit ok = digits >= 1 && digits <= 7;
          int value = 0;
          for (int d = starts[4]; d < ends[4]; d++) begin
            if (stream[conn][d] < 8'h30 || stream[conn][d] > 8'h39) ok = 1'b0;
            value = value * 10 + (stream[conn][d] - 8'h30);
          end
          if (ok && value <= 1048576) block = value + 2;
        end
        expected[conn].push_back($sformatf("P%0d:%s", model_seq[conn] & 16'hffff,
                                           bytes_text(conn, starts[0], line_end + 1 + block)));
        expected_key_end[conn].push_back(-1);
        model_fenced[conn] = 1'b1;
        position = line_end + 1 + block;
      end
      model_seq[conn]++;
    end
    parsed_to[conn] = position;
  endfunction

  // ---------------------------------------------------------------------------
  // Fence model of the punt path
  // ---------------------------------------------------------------------------
  bit clear_fences = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || clear_fences) begin
      fenced <= '0;
    end else begin
      if (conn_open) fenced[conn_open_conn] <= 1'b0;
      if (fence_set) fenced[fence_set_conn] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  int    get_ready_percent = 100;
  int    punt_ready_percent = 100;
  string key_text [64];
  int    key_seq [64];
  bit    key_open [64];
  string punt_text [64];
  int    punt_seq_open [64];
  bit    punt_open [64];
  int    keys_seen = 0;
  int    key_total = 0;
  int    key_ordinal [64][$];
  int    key_line [64][$];
  int    punt_line [64][$];
  int    punt_waits [64][$];
  int    fence_seqs [64][$];
  int    last_output_cycle = 0;

  always @(posedge clk) begin
    get_ready  <= rst_n && ($urandom_range(99) < get_ready_percent);
    punt_ready <= rst_n && ($urandom_range(99) < punt_ready_percent);
  end

  // Outputs stay idle from the third cycle of a reset, as the parser copies
  // its reset once for fan-out.
  logic [1:0] reset_seen;

  always @(posedge clk) begin
    reset_seen <= {reset_seen[0], !rst_n};
    if (!rst_n && reset_seen == 2'b11 && (get_valid || punt_valid || fence_set || word_ready || pkt_ready))
      fail("output active during reset");
  end

  always @(posedge clk) begin
    if (rst_n && get_valid && get_ready) begin
      last_output_cycle = cycle;
      if (get_kind == 2'd0) begin
        if (get_bytes == 0 || get_bytes > 16) fail("get chunk with a bad byte count");
        if (!get_last && get_bytes != 16) fail("short get chunk before the last");
        if (key_open[get_conn] && key_seq[get_conn] != get_seq) fail("sequence changed within a key");
        if (!key_open[get_conn]) key_text[get_conn] = "";
        for (int i = 0; i < get_bytes; i++) key_text[get_conn] = {key_text[get_conn], string'(get_data[8*i +: 8])};
        key_open[get_conn] = !get_last;
        key_seq[get_conn] = get_seq;
        if (get_last) begin
          key_total++;
          key_ordinal[get_conn].push_back(key_total);
          key_line[get_conn].push_back(get_seq);
          received[get_conn].push_back($sformatf("G%0d:K:%s", get_seq, key_text[get_conn]));
          received_cycle[get_conn].push_back(cycle);
          keys_seen++;
        end
      end else begin
        if (key_open[get_conn]) fail("line end inside a key");
        received[get_conn].push_back($sformatf("G%0d:E%0d", get_seq, get_kind));
        received_cycle[get_conn].push_back(cycle);
      end
    end
    if (rst_n && punt_valid && punt_ready) begin
      last_output_cycle = cycle;
      if (punt_bytes == 0 || punt_bytes > 16) fail("punt chunk with a bad byte count");
      if (punt_first && punt_open[punt_conn]) fail("punt first inside a command");
      if (!punt_first && !punt_open[punt_conn]) fail("punt chunk without a first chunk");
      if (punt_first) begin
        punt_line[punt_conn].push_back(punt_seq);
        punt_waits[punt_conn].push_back(punt_wait);
        punt_text[punt_conn] = "";
        punt_seq_open[punt_conn] = punt_seq;
        if (punt_wait > keys_emitted + 16'(get_valid && get_last && get_kind == 2'd0))
          fail("punt wait counts keys not yet made");
      end
      if (punt_seq_open[punt_conn] != punt_seq) fail("sequence changed within a punt");
      for (int i = 0; i < punt_bytes; i++) punt_text[punt_conn] = {punt_text[punt_conn], string'(punt_data[8*i +: 8])};
      punt_open[punt_conn] = !punt_last;
      if (punt_last) begin
        received[punt_conn].push_back($sformatf("P%0d:%s", punt_seq, punt_text[punt_conn]));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && fence_set) fence_seqs[fence_set_conn].push_back(fence_set_seq);
  end

  // Every fence set is shown first in its deciding step, then by the output
  // stage in every cycle until it is set.
  int decided [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      decided.delete();
    end else begin
      if (fence_set) begin
        if (decided.size() == 0 || decided[0] != int'(fence_set_conn)) begin
          fail("fence set without its decision");
        end else begin
          void'(decided.pop_front());
        end
      end
      if (decided.size() > 1) fail("two decided fences wait for the stage");
      if (decided.size() != 0 && !(stage_set && int'(stage_set_conn) == decided[0])) fail("decided fence not in the stage");
      if (decided.size() == 0 && stage_set) fail("stage holds a fence that was not decided");
      if (step_set) decided.push_back(int'(step_set_conn));
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus: packets, words and headers
  // ---------------------------------------------------------------------------
  typedef struct {
    int conn;
    bit open;
    int from;
    int to;
  } packet_t;

  typedef struct {
    logic [127:0] data;
    int           bytes;
    bit           first;
    bit           last;
    int           conn;
    int           from;
  } word_t;

  packet_t packets [$];
  packet_t headers [$];
  word_t   words [$];
  int      word_gap_percent = 0;
  bit      partial_words = 1'b0;
  bit      beat_packets = 1'b0;

  function automatic void add_packet(int conn, bit open, int from, int to);
    packet_t packet;
    int position = from;
    packet.conn = conn;
    packet.open = open;
    packet.from = from;
    packet.to = to;
    headers.push_back(packet);
    while (position < to) begin
      word_t word;
      int size = to - position < 16 ? to - position : 16;
      if (partial_words && $urandom_range(7) == 0) size = $urandom_range(size, 1);
      word.data = '0;
      for (int i = 0; i < size; i++) word.data[8*i +: 8] = stream[conn][position + i];
      word.bytes = size;
      word.first = position == from;
      word.last = position + size == to;
      word.conn = conn;
      word.from = position;
      words.push_back(word);
      position += size;
    end
  endfunction

  initial begin
    word_valid = 1'b0;
    pkt_valid = 1'b0;
  end

  // header driver: offered ahead of the words
  always @(posedge clk) begin
    if (rst_n && pkt_valid && pkt_ready) begin
      void'(headers.pop_front());
    end
  end

  always @(negedge clk) begin
    pkt_valid <= headers.size() != 0;
    if (headers.size() != 0) begin
      pkt_conn <= 6'(headers[0].conn);
      pkt_open <= headers[0].open;
    end
  end

  // word driver
  bit offer;

  always @(posedge clk) begin
    if (rst_n && word_valid && word_ready) begin
      word_t word;
      word = words.pop_front();
      for (int i = 0; i < word.bytes; i++) accepted_at[word.conn][word.from + i] = cycle;
    end
  end

  always @(negedge clk) begin
    offer = words.size() != 0 && $urandom_range(99) >= word_gap_percent;
    word_valid <= offer;
    if (offer) begin
      word_data  <= words[0].data;
      word_bytes <= 5'(words[0].bytes);
      word_first <= words[0].first;
      word_last  <= words[0].last;
      word_conn  <= 6'(words[0].conn);
    end
  end

  // ---------------------------------------------------------------------------
  // Command generator
  // ---------------------------------------------------------------------------
  function automatic void put_text(int conn, string text);
    for (int i = 0; i < text.len(); i++) stream[conn].push_back(text[i]);
  endfunction

  function automatic string random_word(int length);
    /* verilator no_inline_task */
    string text = "";
    for (int i = 0; i < length; i++) text = {text, string'(8'($urandom_range(8'h7e, 8'h21)))};
    return text;
  endfunction

  function automatic string spaces(int count);
    /* verilator no_inline_task */
    string text = "";
    for (int i = 0; i < count; i++) text = {text, " "};
    return text;
  endfunction

  function automatic string separators(int count);
    /* verilator no_inline_task */
    string text = "";
    for (int i = 0; i < count; i++) text = {text, $urandom_range(3) == 0 ? "\r" : " "};
    return text;
  endfunction

  function automatic string line_end();
    /* verilator no_inline_task */
    return $urandom_range(3) == 0 ? "\n" : "\r\n";
  endfunction

  function automatic int key_size();
    /* verilator no_inline_task */
    int pick = $urandom_range(99);
    if (pick < 70) return $urandom_range(16, 1);
    if (pick < 95) return $urandom_range(128, 17);
    return $urandom_range(150, 129);
  endfunction

  function automatic void put_random_command(int conn);
    int pick = $urandom_range(99);
    string text;
    if (pick < 40) begin
      int keys = $urandom_range(5, 1);
      text = {spaces($urandom_range(1) * $urandom_range(3)), "get"};
      for (int k = 0; k < keys; k++) text = {text, spaces($urandom_range(3, 1)), random_word(key_size())};
      text = {text, spaces($urandom_range(2)), line_end()};
      put_text(conn, text);
    end else if (pick < 45) begin
      put_text(conn, {"get", spaces($urandom_range(3)), line_end()});
    end else if (pick < 65) begin
      string names [6] = '{"set", "add", "replace", "append", "prepend", "cas"};
      string name = names[$urandom_range(5)];
      int size = $urandom_range(9) == 0 ? $urandom_range(300, 40) : $urandom_range(20);
      string data = "";
      for (int i = 0; i < size; i++) begin
        int b = $urandom_range(9);
        data = {data, b == 0 ? "\n" : b == 1 ? "\r" : b == 2 ? " " : string'(8'($urandom_range(8'h7e, 8'h21)))};
      end
      text = {name, " ", random_word($urandom_range(20, 1)), " ", $sformatf("%0d", $urandom_range(99)),
              spaces($urandom_range(2, 1)), "0 ", $sformatf("%0d", size)};
      if (name == "cas") text = {text, " ", $sformatf("%0d", $urandom_range(999))};
      if ($urandom_range(3) == 0) text = {text, " noreply"};
      put_text(conn, {text, "\r\n", data, "\r\n"});
    end else if (pick < 70) begin
      string bad [4] = '{"set k 0 0 00000001\r\n", "set k 0 0 2000000\r\n", "set k 0\r\n", "set k 0 0 1x\r\n"};
      put_text(conn, bad[$urandom_range(3)]);
    end else if (pick < 80) begin
      string other [6] = '{"delete ", "gets ", "incr ", "getx ", "ge ", "verbosity "};
      put_text(conn, {other[$urandom_range(5)], random_word($urandom_range(30, 1)), line_end()});
    end else if (pick < 85) begin
      put_text(conn, {random_word($urandom_range(40, 8)), " x", line_end()});
    end else if (pick < 90) begin
      put_text(conn, line_end());
    end else if (pick < 93) begin
      put_text(conn, {spaces($urandom_range(6, 1)), line_end()});
    end else begin
      put_text(conn, {"get ", random_word($urandom_range(12, 1)), line_end()});
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------
  // cut each connection's new bytes into packets and interleave them
  task automatic send_phase(int conns[$], int max_packet, bit allow_open);
    int cursor [64];
    int ends [64];
    int left[$];
    foreach (conns[i]) begin
      cursor[conns[i]] = parsed_to[conns[i]];
      ends[conns[i]] = stream[conns[i]].size();
      left.push_back(conns[i]);
    end
    foreach (conns[i]) begin
      if (allow_open && $urandom_range(3) == 0) begin
        // The open flag restarts the connection at this packet.
        model_parse(conns[i], cursor[conns[i]]);
        model_seq[conns[i]] = 0;
        model_fenced[conns[i]] = 1'b0;
        cursor[conns[i]] = -1 - cursor[conns[i]];
      end
    end
    while (left.size() != 0) begin
      int index = $urandom_range(left.size() - 1);
      int conn = left[index];
      bit open = cursor[conn] < 0;
      int from = open ? -1 - cursor[conn] : cursor[conn];
      int size = $urandom_range(max_packet, 1);
      int to;
      // whole 64-byte lane beats, as the ingress gearbox cuts them
      if (beat_packets) size = size < 64 ? 64 : size / 64 * 64;
      to = from + size > ends[conn] ? ends[conn] : from + size;
      add_packet(conn, open, from, to);
      cursor[conn] = to;
      if (to == ends[conn]) left.delete(index);
    end
  endtask

  // An unfinished line ends each connection, and a packet with the open flag
  // follows at once, so its header waits for the first packet's write-back.
  // A third packet of the same connection waits in turn for the opened one.
  // None of these lines has sent a key or a punt chunk yet, because the
  // classifier opens a connection only when nothing of it is outstanding.
  string unfinished [6] = '{"get fo", "get ", "   ", "set", "ge", "get abc"};

  task automatic send_open_behind(int conns[$]);
    foreach (conns[i]) begin
      int conn = conns[i];
      int from = stream[conn].size();
      int opened;
      int split;
      put_text(conn, unfinished[i % 6]);
      opened = stream[conn].size();
      add_packet(conn, 1'b0, from, opened);

      // The open flag drops the unfinished line and numbers from 0 again.
      parsed_to[conn] = opened;
      model_seq[conn] = 0;
      model_fenced[conn] = 1'b0;
      for (int n = 0; n < 6; n++) put_random_command(conn);
      split = opened + $urandom_range(stream[conn].size() - opened - 1, 1);
      add_packet(conn, 1'b1, opened, split);
      add_packet(conn, 1'b0, split, stream[conn].size());
    end
  endtask

  task automatic drain(int limit);
    int start = cycle;
    while ((words.size() != 0 || headers.size() != 0 || cycle - last_output_cycle < 100)
           && cycle - start < limit) begin
      @(posedge clk);
    end
    if (words.size() != 0 || headers.size() != 0) fail("stimulus not taken before the time limit");
  endtask

  function automatic string escaped(string text);
    string out = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == 8'h0d) out = {out, "\\r"};
      else if (text[i] == 8'h0a) out = {out, "\\n"};
      else if (text[i] == 8'h20) out = {out, "_"};
      else out = {out, string'(text[i])};
    end
    return out;
  endfunction

  // get and punt items are compared as two streams, each in order
  task automatic check_phase(string name);
    for (int conn = 0; conn < 64; conn++) begin
      model_parse(conn, stream[conn].size());
      for (int stream_kind = 0; stream_kind < 2; stream_kind++) begin
        string letter = stream_kind == 0 ? "G" : "P";
        string want[$];
        string got[$];
        foreach (expected[conn][i]) if (expected[conn][i].substr(0, 0) == letter) want.push_back(expected[conn][i]);
        foreach (received[conn][i]) if (received[conn][i].substr(0, 0) == letter) got.push_back(received[conn][i]);
        if (want.size() != got.size()) begin
          fail($sformatf("%s: connection %0d expected %0d %s items, received %0d", name, conn,
                         want.size(), letter, got.size()));
        end
        for (int i = 0; i < want.size() && i < got.size(); i++) begin
          if (want[i] != got[i]) begin
            if (trace) begin
              foreach (want[j]) $display("  expected[%0d] %s", j, escaped(want[j]));
              foreach (got[j]) $display("  received[%0d] %s", j, escaped(got[j]));
              $display("  stream %s", escaped(bytes_text(conn, 0, stream[conn].size())));
            end
            fail($sformatf("%s: connection %0d %s item %0d\n  expected %s\n  received %s", name, conn,
                           letter, i, escaped(want[i]), escaped(got[i])));
            break;
          end
        end
      end
    end
    // key count, punt wait and fence against the transfers seen
    if (keys_emitted != 16'(key_total)) begin
      fail($sformatf("%s: keys_emitted %0d, %0d keys seen", name, keys_emitted, key_total));
    end
    for (int conn = 0; conn < 64; conn++) begin
      foreach (punt_line[conn][i]) begin
        int needed = 0;
        foreach (key_line[conn][k]) begin
          if (key_line[conn][k] < punt_line[conn][i]) needed = key_ordinal[conn][k];
        end
        if ($signed(16'(punt_waits[conn][i] - needed)) < 0) begin
          fail($sformatf("%s: connection %0d punt %0d waits for %0d keys, %0d came before it", name, conn,
                         punt_line[conn][i], punt_waits[conn][i], needed));
        end
      end
      if (fence_seqs[conn].size() != punt_line[conn].size()) begin
        fail($sformatf("%s: connection %0d %0d fence sets for %0d punts", name, conn,
                       fence_seqs[conn].size(), punt_line[conn].size()));
      end
      foreach (fence_seqs[conn][i]) begin
        if (i < punt_line[conn].size() && fence_seqs[conn][i] != punt_line[conn][i]) begin
          fail($sformatf("%s: connection %0d fence set with %0d for punt %0d", name, conn,
                         fence_seqs[conn][i], punt_line[conn][i]));
        end
      end
      key_ordinal[conn].delete();
      key_line[conn].delete();
      punt_line[conn].delete();
      punt_waits[conn].delete();
      fence_seqs[conn].delete();
    end
    $display("%s: %0d errors so far", name, errors);
  endtask

  task automatic clear_all();
    for (int conn = 0; conn < 64; conn++) begin
      expected[conn].delete();
      expected_key_end[conn].delete();
      received[conn].delete();
      received_cycle[conn].delete();
      model_fenced[conn] = 1'b0;
    end
    clear_fences = 1'b1;
    repeat (2) @(posedge clk);
    clear_fences = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Latency of the last chunk of each key
  // ---------------------------------------------------------------------------
  // The count starts at the key's last byte, or at its delimiter where that
  // arrives in a later word, as the key end is not known before it.
  int latency_histogram [32];

  function automatic int worst_key_latency(int conn);
    int worst = 0;
    int index = 0;
    foreach (expected_key_end[conn][i]) begin
      if (expected[conn][i].substr(0, 0) == "G") begin
        if (expected_key_end[conn][i] >= 0 && index < received_cycle[conn].size()) begin
          int start = accepted_at[conn][expected_key_end[conn][i] - 1];
          int latency;
          if (accepted_at[conn][expected_key_end[conn][i]] > start) start = accepted_at[conn][expected_key_end[conn][i]];
          latency = received_cycle[conn][index] - start;
          latency_histogram[latency > 31 ? 31 : latency]++;
          if (trace && latency > 5) $display("slow key conn %0d %s from %0d to %0d", conn, escaped(expected[conn][i]), start, received_cycle[conn][index]);
          if (latency > worst) worst = latency;
        end
        index++;
      end
    end
    return worst;
  endfunction

  // ---------------------------------------------------------------------------
  // Scanner line-end assertion
  // ---------------------------------------------------------------------------
  logic         scan_check_valid;
  logic [127:0] scan_check_data;
  logic [4:0]   scan_check_bytes;
  logic         scan_check_first;
  logic         previous_cr;
  logic         scan_previous_cr;

  always @(posedge clk) begin
    scan_check_valid <= rst_n && word_valid && word_ready;
    scan_check_data  <= word_data;
    scan_check_bytes <= word_bytes;
    scan_check_first <= word_first;
    if (rst_n && word_valid && word_ready) begin
      scan_previous_cr <= previous_cr;
      previous_cr      <= word_data[8*(word_bytes - 1) +: 8] == 8'h0d;
    end
  end

  always @(negedge clk) begin
    if (scan_check_valid) begin
      int lane;
      bit cr;
      lane = -1;
      for (int i = scan_check_bytes - 1; i >= 0; i--) begin
        if (scan_check_data[8*i +: 8] == 8'h0a) lane = i;
      end
      cr = lane == 0 ? scan_previous_cr && !scan_check_first
         : lane > 0 ? scan_check_data[8*(lane - 1) +: 8] == 8'h0d : 1'b0;
      if (u_dut.u_scanner.first_eol_valid != (lane >= 0)) fail("scanner line-end valid");
      if (lane >= 0 && u_dut.u_scanner.first_eol_lane != 4'(lane)) fail("scanner line-end lane");
      if (lane >= 0 && u_dut.u_scanner.first_eol_cr != cr) fail("scanner carried CR");
    end
  end

  // ---------------------------------------------------------------------------
  // Context read of a busy connection
  // ---------------------------------------------------------------------------
  // Only a forwarded context may issue for a connection with a packet in
  // flight. The open flag's clear of the valid bit is unobservable while
  // this holds, so the bench checks it on every cycle.
  always @(posedge clk) begin
    if (rst_n && u_dut.u_context.issue_any && !u_dut.u_context.forward
        && u_dut.u_context.busy[u_dut.u_context.issue_conn])
      fail("context read of a connection with a packet in flight");
  end

  // ---------------------------------------------------------------------------
  // Step trace for debugging (+trace)
  // ---------------------------------------------------------------------------
  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && u_dut.u_line_carry.push_valid)
      $display("%0d: push c%0d %h/%0d f%0d l%0d fill=%0d fs=%0d", cycle, u_dut.u_line_carry.push_entry.conn,
               u_dut.u_line_carry.push_entry.data, u_dut.u_line_carry.push_entry.bytes,
               u_dut.u_line_carry.push_entry.first, u_dut.u_line_carry.push_entry.last,
               u_dut.u_line_carry.fill, u_dut.u_line_carry.feed_state);
    if (trace && word_valid && !word_ready) $display("%0d: not ready F=%0d S=%0d win=%0d fs=%0d flush=%0d ctxv=%0d", cycle,
               u_dut.u_line_carry.queue_count, u_dut.u_line_carry.in_valid, u_dut.u_line_carry.window_count,
               u_dut.u_line_carry.feed_state, u_dut.u_line_carry.flush_pending, u_dut.u_line_carry.ctx_valid);
    if (trace && fence_set) $display("%0d: fence_set conn %0d seq %0d", cycle, fence_set_conn, fence_set_seq);
    if (trace && (u_dut.u_context.issue_any || u_dut.u_context.wb_valid || u_dut.u_context.ctx_valid || pkt_valid))
      $display("%0d: context pkt %0d/%0d c%0d slot %0d c%0d b%0d q%0d issue %0d forward %0d direct %0d wb %0d c%0d ctx %0d c%0d ready %0d early %0d",
               cycle, pkt_valid, pkt_ready, pkt_conn, u_dut.u_context.header_valid, u_dut.u_context.header_conn,
               u_dut.u_context.header_blocked, u_dut.u_context.queued_or_pending, u_dut.u_context.issue, u_dut.u_context.forward,
               u_dut.u_context.take_direct, u_dut.u_context.wb_valid, u_dut.u_context.wb_conn,
               u_dut.u_context.ctx_valid, u_dut.u_context.ctx_conn, u_dut.u_context.ctx_ready, u_dut.u_context.early_valid);
    if (trace && u_dut.u_token_align.w0_valid) begin
      $display("%0d: c%0d w0=%h/%0d l%0d w1v%0d=%h off=%0d mode=%0d step=%0d ok=%0d s=%0d e=%0d lf=%0d cons=%0d pop=%0d",
               cycle, u_dut.u_token_align.cur_conn, u_dut.u_token_align.w0_data, u_dut.u_token_align.w0_bytes, u_dut.u_token_align.w0_last,
               u_dut.u_token_align.w1_valid, u_dut.u_token_align.w1_data, u_dut.u_token_align.offset,
               u_dut.u_token_align.cur_mode, u_dut.u_token_align.step, u_dut.u_token_align.step_ok,
               u_dut.u_token_align.start, u_dut.u_token_align.stop, u_dut.u_token_align.line_end,
               u_dut.u_token_align.consume, u_dut.u_token_align.window_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------
  localparam int PHASES = 23;
  localparam int PHASE_LATENCY = 15;
  localparam int PHASE_LATENCY_LOADED = 16;
  localparam int PHASE_WORKLOAD = 17;
  localparam int PHASE_PUNT_RATE = 18;
  localparam int PHASE_SEPARATORS = 19;
  localparam int PHASE_WORKLOAD_31 = 20;
  localparam int PHASE_LINE_RATE = 21;
  localparam int PHASE_LATENCY_LONG = 22;

  int    conns[$];
  int    max_packet;
  bit    allow_open;
  string phase_name;

  // stimulus of one phase
  task automatic build_phase(int phase);
    conns.delete();
    max_packet = 2000;
    allow_open = 1'b0;
    partial_words = 1'b0;
    beat_packets = 1'b0;
    word_gap_percent = 0;
    get_ready_percent = 100;
    punt_ready_percent = 100;
    case (phase)
      0: begin
        phase_name = "get lines";
        put_text(1, "get foo\r\nget a bb ccc\r\n  get   k1\n");
        put_text(1, "get\r\nget   \r\n\r\n\n   \r\n");
        conns = '{1};
      end
      1: begin
        phase_name = "punted lines";
        put_text(2, "set key 0 0 5\r\nab\ncd\r\nget x\r\n");
        put_text(3, "delete k\r\nget x\r\nappend k 1 2 3\r\nxyz\r\nprepend k 1 2 0\r\n\r\n");
        put_text(4, "cas k 1 2 4 99\r\n\n\n\n\n\r\nset k 0 0 00000001\r\nget z\r\n");
        // many short tokens after a long one, at every alignment
        for (int i = 0; i < 16; i++) begin
          put_text(4, {"set ", random_word(i + 1), " 0 ", random_word(20), " 5 6 7 8 9 1 2\r\nabcde\r\n"});
          put_text(4, {"add ", random_word(i + 1), " 1 2 3 4 5 6 7 8 9\r\nxyz\r\n"});
          put_text(4, {"cas ", random_word(i + 1), " ", random_word(17), " a b c d e f g h\r\n"});
        end
        conns = '{2, 3, 4};
      end
      2: begin
        phase_name = "long keys";
        put_text(5, {"get ", random_word(17), " ", random_word(32), " ", random_word(128), "\r\n"});
        put_text(5, {"get a ", random_word(129), " b\r\n"});
        put_text(5, {"get ", random_word(100), "\r\n"});
        conns = '{5};
      end
      3: begin
        phase_name = "one-byte packets";
        put_text(6, "get abc defghijklmnopqrstuvwxyz0123\r\nset k 0 0 3\r\nabc\r\nget q\r\n");
        put_text(7, {"replace k 0 0 12\r\n0123456789ab\r\nget ", random_word(40), " z\r\n"});
        conns = '{6, 7};
        max_packet = 1;
      end
      PHASE_LATENCY, PHASE_LATENCY_LOADED: begin
        phase_name = phase == PHASE_LATENCY ? "latency" : "latency at line rate";
        word_gap_percent = phase == PHASE_LATENCY ? 60 : 0;
        for (int c = 20; c < 28; c++) begin
          conns.push_back(c);
          for (int n = 0; n < 6; n++) begin
            string text = "get";
            for (int k = 0; k < 6; k++) begin
              string key = random_word($urandom_range(16, 1));
              text = {text, " ", key, spaces(31 - key.len())};
            end
            put_text(c, {text, "\r\n"});
          end
        end
        max_packet = 1536;
      end
      PHASE_PUNT_RATE: begin
        phase_name = "punt rate";
        for (int c = 30; c < 38; c++) begin
          conns.push_back(c);
          for (int n = 0; n < 8; n++) begin
            string data;
            data = random_word(200);
            put_text(c, {"set ", random_word(10), " 0 0 200\r\n", data, "\r\n"});
            put_text(c, {"delete ", random_word(40), "\r\n"});
          end
        end
        max_packet = 1536;
      end
      PHASE_SEPARATORS: begin
        // Lines of separators longer than the window or split across
        // packets, and commands behind up to 120 bytes of separators.
        phase_name = "separator lines";
        for (int c = 40; c < 48; c++) begin
          conns.push_back(c);
          for (int n = 0; n < 10; n++) begin
            int pick = $urandom_range(4);
            if (pick == 0) put_text(c, {separators($urandom_range(16, 1)), "\n"});
            else if (pick == 1) put_text(c, {separators($urandom_range(200, 17)), "\n"});
            else if (pick == 2) put_text(c, {separators($urandom_range(120, 1)), "get ", random_word($urandom_range(20, 1)), line_end()});
            else if (pick == 3) put_text(c, {separators($urandom_range(120, 1)), "delete ", random_word(5), line_end()});
            else put_text(c, {"get ", random_word($urandom_range(8, 1)), separators($urandom_range(40)), line_end()});
          end
        end
        max_packet = 40;
      end
      PHASE_WORKLOAD, PHASE_WORKLOAD_31: begin
        // keys padded to 32 bytes of line, or to 30 to 32 bytes (31 on average)
        phase_name = phase == PHASE_WORKLOAD ? "workload" : "workload at 31 bytes per key";
        for (int c = 10; c < 18; c++) begin
          conns.push_back(c);
          for (int n = 0; n < 12; n++) begin
            string text = "get";
            for (int k = 0; k < 8; k++) begin
              string key = random_word($urandom_range(16, 4));
              int pad = phase == PHASE_WORKLOAD ? 31 - key.len() : 29 - key.len() + $urandom_range(2);
              text = {text, " ", key, spaces(pad)};
            end
            put_text(c, {text, "\r\n"});
          end
        end
        max_packet = 1536;
      end
      PHASE_LINE_RATE: begin
        // get lines of 2 to 12 keys of 6 to 32 bytes, 8 to 40 spaces apart
        phase_name = "line rate";
        for (int c = 48; c < 60; c++) begin
          conns.push_back(c);
          for (int n = 0; n < 6; n++) begin
            string text = "get";
            int keys = $urandom_range(12, 2);
            for (int k = 0; k < keys; k++) text = {text, spaces($urandom_range(40, 8)), random_word($urandom_range(32, 6))};
            put_text(c, {text, "\r\n"});
          end
        end
        beat_packets = 1'b1;
        max_packet = 1536;
      end
      PHASE_LATENCY_LONG: begin
        // keys of 1 to 32 bytes, often split across packets
        phase_name = "latency of keys up to 32 bytes";
        word_gap_percent = 60;
        for (int c = 20; c < 28; c++) begin
          conns.push_back(c);
          for (int n = 0; n < 6; n++) begin
            string text = "get";
            for (int k = 0; k < 6; k++) begin
              string key = random_word($urandom_range(32, 1));
              text = {text, " ", key, spaces(40 - key.len())};
            end
            put_text(c, {text, "\r\n"});
          end
        end
        max_packet = 200;
      end
      default: begin
        int round = phase - 4;
        phase_name = $sformatf("random round %0d", round);
        for (int c = 0; c < 10; c++) begin
          int conn = 8 + $urandom_range(55);
          bit seen = 1'b0;
          foreach (conns[j]) if (conns[j] == conn) seen = 1'b1;
          if (!seen) begin
            conns.push_back(conn);
            for (int n = 0; n < 8; n++) put_random_command(conn);
          end
        end
        partial_words = round % 3 == 1;
        word_gap_percent = round % 4 == 2 ? 30 : 0;
        get_ready_percent = round % 4 == 3 ? 60 : 100;
        punt_ready_percent = round % 4 == 3 ? 50 : 100;
        max_packet = round % 2 == 0 ? 64 : 700;
        allow_open = 1'b1;
      end
    endcase
  endtask

  initial begin
    int seed;
    int figure_start;
    int figure_words;
    int worst;
    real rate;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int conn = 0; conn < 64; conn++) begin
      parsed_to[conn] = 0;
      model_seq[conn] = 0;
      model_fenced[conn] = 1'b0;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int phase = 0; phase < PHASES; phase++) begin
      build_phase(phase);
      send_phase(conns, max_packet, allow_open);
      figure_start = cycle;
      figure_words = words.size();
      keys_seen = 0;
      while (words.size() != 0 && cycle - figure_start < 40000) @(posedge clk);
      rate = real'(figure_words) / real'(cycle - figure_start);
      drain(40000);
      check_phase(phase_name);
      if (phase == PHASE_LATENCY || phase == PHASE_LATENCY_LOADED || phase == PHASE_LATENCY_LONG) begin
        worst = 0;
        for (int l = 0; l < 32; l++) latency_histogram[l] = 0;
        foreach (conns[i]) begin
          int conn_worst;
          conn_worst = worst_key_latency(conns[i]);
          if (conn_worst > worst) worst = conn_worst;
        end
        for (int l = 0; l < 32; l++) if (latency_histogram[l] != 0) $display("latency %0d cycles: %0d keys", l, latency_histogram[l]);
        $display("FIGURE %0s %0d", phase == PHASE_LATENCY ? "key_latency_cycles"
                                   : phase == PHASE_LATENCY_LONG ? "key_latency_cycles_32" : "key_latency_cycles_line_rate", worst);
        if (worst > 5) fail($sformatf("key latency %0d cycles over 5", worst));
      end
      if (phase == PHASE_PUNT_RATE) begin
        $display("FIGURE punt_words_per_cycle %0.3f", rate);
        if (rate < 0.99) fail($sformatf("punted traffic at %0.3f words per cycle, under one", rate));
      end
      if (phase == PHASE_WORKLOAD) begin
        $display("FIGURE words_per_cycle %0.3f", rate);
        $display("FIGURE keys_per_cycle %0.3f", real'(keys_seen) / real'(figure_words) * rate);
        if (rate < 0.99) fail($sformatf("workload at %0.3f words per cycle, under one", rate));
      end
      if (phase == PHASE_LINE_RATE) begin
        $display("FIGURE words_per_cycle_long_keys %0.3f", rate);
        if (rate < 0.99) fail($sformatf("line rate with keys up to 32 bytes at %0.3f words per cycle, under one", rate));
      end
      if (phase == PHASE_WORKLOAD_31) begin
        real key_rate;
        key_rate = real'(keys_seen) / real'(figure_words) * rate;
        $display("FIGURE words_per_cycle_31 %0.3f", rate);
        $display("FIGURE keys_per_cycle_31 %0.3f", key_rate);
        // The key rate is bounded by the offered keys per word, about 0.5.
        if (rate < 0.99) fail($sformatf("workload at 31 bytes per key at %0.3f words per cycle, under one", rate));
      end
      clear_all();
    end

    // core reset in mid-traffic, then traffic from the first cycle after it
    build_phase(4);
    send_phase(conns, max_packet, allow_open);
    repeat (150) @(posedge clk);
    if (words.size() == 0) fail("reset test: traffic ended before the reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    words.delete();
    headers.delete();
    for (int conn = 0; conn < 64; conn++) begin
      parsed_to[conn] = stream[conn].size();
      model_seq[conn] = 0;
      key_open[conn] = 1'b0;
      punt_open[conn] = 1'b0;
      key_ordinal[conn].delete();
      key_line[conn].delete();
      punt_line[conn].delete();
      punt_waits[conn].delete();
      fence_seqs[conn].delete();
    end
    key_total = 0;
    clear_all();
    build_phase(5);
    send_phase(conns, max_packet, allow_open);
    @(negedge clk);
    rst_n = 1'b1;
    drain(40000);
    check_phase("after reset");
    clear_all();

    // Open flag behind an unfinished line. It runs last, so the phases
    // before it keep their random streams and their error lines.
    conns = '{1, 2, 3, 4, 5, 6, 7, 9, 11, 13, 15, 17};
    foreach (conns[i]) for (int n = 0; n < 4; n++) put_random_command(conns[i]);
    send_phase(conns, 64, 1'b0);
    drain(40000);
    check_phase("before the open");
    clear_all();
    send_open_behind(conns);
    drain(40000);
    check_phase("open behind an unfinished line");

    $display("tb_parser: %0d errors", errors);
    if (errors == 0) $display("PASS tb_parser");
    else $display("FAIL tb_parser");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_parser: time-out");
    $finish;
  end

endmodule
