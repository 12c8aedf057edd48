// ----------------------------------------------------------------------------
// kvp_tb.sv  Self-checking top-level testbench of ballast_kvp
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module kvp_tb;

  localparam int SLICES          = 8;
  localparam int CONNS           = 64;
  localparam int PENDING_ENTRIES = 28;
  localparam int HASH_CYCLES     = 48;
  localparam int LANE_BYTES      = 64;
  localparam int PUNT_BYTES      = 32;

  // clear codes and packet marks written by the case generator
  localparam int CLEAR_NONE       = 0;
  localparam int CLEAR_LIFT       = 1;
  localparam int CLEAR_STALE_NOW  = 2;
  localparam int CLEAR_STALE_NEXT = 3;
  localparam int CLEAR_APB_RESET  = 4;
  localparam int CLEAR_CORE_RESET = 5;
  localparam int MARK_CORE_RESET   = 1;
  localparam int MARK_EGRESS_BLOCK = 2;

  // register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH      = 12'h004;
  localparam logic [11:0] ADDR_FENCE_CLEAR  = 12'h010;
  localparam logic [11:0] ADDR_FENCE_STATUS = 12'h014;
  localparam logic [31:0] ID_VALUE          = 32'h4B565001;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  longint cycle;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  logic [72:0]   scan_in;
  logic [72:0]   scan_out;

  logic          ing_tvalid [2];
  logic          ing_tready [2];
  logic [511:0]  ing_tdata  [2];
  logic [63:0]   ing_tkeep  [2];
  logic          ing_tlast  [2];
  logic [2:0]    ing_tdest  [2];
  logic [5:0]    ing_tid    [2];
  logic          ing_tuser  [2];
  logic [7:0]    ingress_credit;

  logic          eg_tvalid [2];
  logic          eg_tready [2];
  logic [511:0]  eg_tdata  [2];
  logic [63:0]   eg_tkeep  [2];
  logic          eg_tlast  [2];
  logic [8:0]    eg_tid    [2];
  logic [16:0]   eg_tuser  [2];

  logic [7:0]    lookup_req_valid;
  logic [7:0]    lookup_req_ready;
  logic [1023:0] lookup_req_key;
  logic [39:0]   lookup_req_bytes;
  logic [7:0]    lookup_req_last;
  logic [7:0]    lookup_rsp_valid;
  logic [7:0]    lookup_rsp_hit;
  logic [255:0]  lookup_rsp_flags;
  logic [159:0]  lookup_rsp_length;

  logic          val_rvalid [2];
  logic          val_rready [2];
  logic [511:0]  val_rdata  [2];
  logic [2:0]    val_rid    [2];
  logic          val_rlast  [2];
  logic [1:0]    val_rresp  [2];

  logic          punt_tvalid;
  logic          punt_tready;
  logic [511:0]  punt_tdata;
  logic [63:0]   punt_tkeep;
  logic          punt_tlast;
  logic [8:0]    punt_tid;
  logic [15:0]   punt_tuser;

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  ballast_kvp dut (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ingress0_tvalid   (ing_tvalid[0]),
    .ingress0_tready   (ing_tready[0]),
    .ingress0_tdata    (ing_tdata[0]),
    .ingress0_tkeep    (ing_tkeep[0]),
    .ingress0_tlast    (ing_tlast[0]),
    .ingress0_tdest    (ing_tdest[0]),
    .ingress0_tid      (ing_tid[0]),
    .ingress0_tuser    (ing_tuser[0]),
    .ingress1_tvalid   (ing_tvalid[1]),
    .ingress1_tready   (ing_tready[1]),
    .ingress1_tdata    (ing_tdata[1]),
    .ingress1_tkeep    (ing_tkeep[1]),
    .ingress1_tlast    (ing_tlast[1]),
    .ingress1_tdest    (ing_tdest[1]),
    .ingress1_tid      (ing_tid[1]),
    .ingress1_tuser    (ing_tuser[1]),
    .ingress_credit    (ingress_credit),
    .egress0_tvalid    (eg_tvalid[0]),
    .egress0_tready    (eg_tready[0]),
    .egress0_tdata     (eg_tdata[0]),
    .egress0_tkeep     (eg_tkeep[0]),
    .egress0_tlast     (eg_tlast[0]),
    .egress0_tid       (eg_tid[0]),
    .egress0_tuser     (eg_tuser[0]),
    .egress1_tvalid    (eg_tvalid[1]),
    .egress1_tready    (eg_tready[1]),
    .egress1_tdata     (eg_tdata[1]),
    .egress1_tkeep     (eg_tkeep[1]),
    .egress1_tlast     (eg_tlast[1]),
    .egress1_tid       (eg_tid[1]),
    .egress1_tuser     (eg_tuser[1]),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_ready  (lookup_req_ready),
    .lookup_req_key    (lookup_req_key),
    .lookup_req_bytes  (lookup_req_bytes),
    .lookup_req_last   (lookup_req_last),
    .lookup_rsp_valid  (lookup_rsp_valid),
    .lookup_rsp_hit    (lookup_rsp_hit),
    .lookup_rsp_flags  (lookup_rsp_flags),
    .lookup_rsp_length (lookup_rsp_length),
    .value0_rvalid     (val_rvalid[0]),
    .value0_rready     (val_rready[0]),
    .value0_rdata      (val_rdata[0]),
    .value0_rid        (val_rid[0]),
    .value0_rlast      (val_rlast[0]),
    .value0_rresp      (val_rresp[0]),
    .value1_rvalid     (val_rvalid[1]),
    .value1_rready     (val_rready[1]),
    .value1_rdata      (val_rdata[1]),
    .value1_rid        (val_rid[1]),
    .value1_rlast      (val_rlast[1]),
    .value1_rresp      (val_rresp[1]),
    .punt_tvalid       (punt_tvalid),
    .punt_tready       (punt_tready),
    .punt_tdata        (punt_tdata),
    .punt_tkeep        (punt_tkeep),
    .punt_tlast        (punt_tlast),
    .punt_tid          (punt_tid),
    .punt_tuser        (punt_tuser),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  assign scan_in = '0;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  string test_name;
  int    seed;
  int    errors;
  int    max_errors;

  // slice whose output is being checked, so a failure counts against it
  int    blame_slice;
  int    slice_errors [8];
  int    loose_errors;

  function automatic void fail(string reason);
    errors++;
    if (blame_slice >= 0 && blame_slice < 8) slice_errors[blame_slice]++;
    else loose_errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic string show(int offset, int length);
    string text;
    text = "";
    for (int i = 0; i < length; i++) begin
      logic [7:0] c;
      c = pool[offset + i];
      if (c >= 8'h21 && c <= 8'h7e) text = {text, $sformatf("%c", c)};
      else text = {text, $sformatf("<%02x>", c)};
    end
    return text;
  endfunction

  function automatic string show_bus(logic [511:0] data, int length);
    string text;
    text = "";
    for (int i = 0; i < length; i++) begin
      logic [7:0] c;
      c = data[8 * i +: 8];
      if (c >= 8'h21 && c <= 8'h7e) text = {text, $sformatf("%c", c)};
      else text = {text, $sformatf("<%02x>", c)};
    end
    return text;
  endfunction

  // ==========================================================================
  // Case file
  // ==========================================================================
  typedef struct packed {
    logic [31:0] flags;
    int          length;
    int          error_beat;
    int          offset;
  } entry_t;

  typedef struct packed {
    int phase;
    int slice;
    int conn;
    int open;
    int gate_conn;
    int wait_replies;
    int wait_punts;
    int wait_lifts;
    int mark;
    int wait_clears;
    int beats;
    int first_beat;
    int length;
  } packet_t;

  typedef struct packed {
    int phase;
    int slice;
    int hit;
    int length;
    int offset;
    int packet;
    int last_byte;
    int same_packet;
    int entry;
  } lookup_t;

  typedef struct packed {
    int phase;
    int slice;
    int punt;
    int packet;
    int offset;
  } line_end_t;

  typedef struct packed {
    int phase;
    int slice;
    int conn;
    int seq;
    int error;
    int length;
    int offset;
  } reply_t;

  typedef struct packed {
    int phase;
    int slice;
    int conn;
    int seq;
    int wait_keys;
    int clear;
    int length;
    int offset;
  } punt_t;

  logic [7:0] pool [$];
  int         setting [string];
  int         entry_of [string];
  entry_t     entries [$];
  packet_t    packets [$];
  int         beat_length [$];
  int         beat_offset [$];
  lookup_t    lookups [$];
  line_end_t  line_ends [$];
  reply_t     replies [$];
  punt_t      punts [$];
  int         phases;

  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  function automatic string key_text(int offset, int length);
    string text;
    text = "";
    for (int i = 0; i < length; i++) text = {text, $sformatf("%c", pool[offset + i])};
    return text;
  endfunction

  task automatic read_bytes(input int fd, input int count, output int offset);
    string token;
    int    got;
    offset = pool.size();
    got = 0;
    while (got < count) begin
      if ($fscanf(fd, "%s", token) != 1) begin
        fail("case file ends inside a byte string");
        return;
      end
      for (int i = 0; i < token.len(); i++) begin
        byte c;
        c = token[i];
        if (c == "~") begin
          for (int k = 0; k < token[i + 1] - 8'h20; k++) pool.push_back(8'h20);
          got += token[i + 1] - 8'h20;
          i++;
        end else if (c == "%") begin
          pool.push_back(8'(hex_digit(token[i + 1]) * 16 + hex_digit(token[i + 2])));
          got++;
          i += 2;
        end else begin
          pool.push_back(c);
          got++;
        end
      end
    end
    if (got != count) fail($sformatf("case file byte string of %0d bytes holds %0d", count, got));
  endtask

  task automatic load_case(input string path);
    int    fd;
    string tag;
    string line;
    int    ok;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open case file ", path});
      return;
    end

    while ($fscanf(fd, "%s", tag) == 1) begin
      if (tag[0] == "#") begin
        ok = $fgets(line, fd);
      end else if (tag == "C") begin
        string name;
        ok = $fscanf(fd, "%s %d", name, phases);
      end else if (tag == "S") begin
        string name;
        int value;
        ok = $fscanf(fd, "%s %d", name, value);
        setting[name] = value;
      end else if (tag == "T") begin
        entry_t entry;
        int key_length;
        int key_offset;
        ok = $fscanf(fd, "%d %h %d %d", key_length, entry.flags, entry.length, entry.error_beat);
        read_bytes(fd, key_length, key_offset);
        read_bytes(fd, entry.length, entry.offset);
        entry_of[key_text(key_offset, key_length)] = entries.size();
        entries.push_back(entry);
      end else if (tag == "P") begin
        packet_t packet;
        ok = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d", packet.phase, packet.slice, packet.conn,
                     packet.open, packet.gate_conn, packet.wait_replies, packet.wait_punts,
                     packet.wait_lifts, packet.mark, packet.wait_clears, packet.beats);
        packet.first_beat = beat_length.size();
        packet.length = 0;
        for (int b = 0; b < packet.beats; b++) begin
          int size;
          int offset;
          ok = $fscanf(fd, "%d", size);
          read_bytes(fd, size, offset);
          beat_length.push_back(size);
          beat_offset.push_back(offset);
          packet.length += size;
        end
        packets.push_back(packet);
      end else if (tag == "K") begin
        lookup_t lookup;
        ok = $fscanf(fd, "%d %d %d %d %d %d %d", lookup.phase, lookup.slice, lookup.hit, lookup.length,
                     lookup.packet, lookup.last_byte, lookup.same_packet);
        read_bytes(fd, lookup.length, lookup.offset);
        lookup.entry = -1;
        if (lookup.hit != 0) begin
          string key;
          key = key_text(lookup.offset, lookup.length);
          if (!entry_of.exists(key)) fail({"case file: hit key missing from the table: ", key});
          else lookup.entry = entry_of[key];
        end
        lookups.push_back(lookup);
      end else if (tag == "L") begin
        line_end_t line_end;
        ok = $fscanf(fd, "%d %d %d %d %d", line_end.phase, line_end.slice, line_end.punt, line_end.packet,
                     line_end.offset);
        line_ends.push_back(line_end);
      end else if (tag == "R") begin
        reply_t reply;
        ok = $fscanf(fd, "%d %d %d %d %d %d", reply.phase, reply.slice, reply.conn, reply.seq,
                     reply.error, reply.length);
        read_bytes(fd, reply.length, reply.offset);
        replies.push_back(reply);
      end else if (tag == "U") begin
        punt_t punt;
        ok = $fscanf(fd, "%d %d %d %d %d %d %d", punt.phase, punt.slice, punt.conn, punt.seq,
                     punt.wait_keys, punt.clear, punt.length);
        read_bytes(fd, punt.length, punt.offset);
        punts.push_back(punt);
      end else if (tag == "E") begin
        break;
      end else begin
        fail({"case file: unknown record ", tag});
        break;
      end
    end
    $fclose(fd);
    $display("case %s: %0d packets, %0d lookups, %0d replies, %0d punts, %0d table entries, %0d phases",
             path, packets.size(), lookups.size(), replies.size(), punts.size(), entries.size(), phases);
  endtask

  // +S_name=value replaces a setting of the case file, to show a check
  // failing on a wrong bound
  function automatic int get_setting(string name, int fallback);
    int value;
    if ($value$plusargs({"S_", name, "=%d"}, value)) return value;
    if (setting.exists(name)) return setting[name];
    return fallback;
  endfunction

  // ==========================================================================
  // Expected streams of the running phase
  // ==========================================================================
  // Loop bounds held in variables, so the simulator compiles these loops as
  // loops instead of unrolling them at every call.
  int  slice_count = SLICES;
  int  conn_count  = CONNS;
  int  phase;
  int  phase_loads;
  bit  phase_active;
  int  packet_queue [SLICES][$];
  int  lookup_queue [SLICES][$];
  int  reply_queue  [SLICES][CONNS][$];
  int  punt_queue   [SLICES][CONNS][$];
  int  reply_pos    [SLICES][CONNS];
  int  punt_pos     [SLICES][CONNS];
  int  replies_done [SLICES][CONNS];
  int  punts_done   [SLICES][CONNS];
  int  lifts_done   [SLICES][CONNS];
  int  last_punt    [SLICES][CONNS];
  int  clears_open  [SLICES][CONNS];
  int  clears_ended [SLICES][CONNS];
  int  fence_opening    [SLICES][CONNS];
  int  fence_seq    [SLICES][CONNS];
  bit  fence_standing [SLICES][CONNS];
  longint last_packet_end [SLICES][CONNS];
  int  phase_packets [SLICES];
  int  phase_keys    [SLICES];

  function automatic void load_phase(int number);
    phase = number;
    phase_loads++;
    for (int s = 0; s < slice_count; s++) begin
      packet_queue[s].delete();
      lookup_queue[s].delete();
      phase_packets[s] = 0;
      phase_keys[s] = 0;
      for (int c = 0; c < conn_count; c++) begin
        reply_queue[s][c].delete();
        punt_queue[s][c].delete();
        reply_pos[s][c] = 0;
        punt_pos[s][c] = 0;
        replies_done[s][c] = 0;
        punts_done[s][c] = 0;
        lifts_done[s][c] = 0;
        last_punt[s][c] = -1;
        last_packet_end[s][c] = 0;
        clears_open[s][c] = 0;
        clears_ended[s][c] = 0;
        fence_opening[s][c] = 0;
        fence_seq[s][c] = -1;
        fence_standing[s][c] = 0;
      end
    end
    foreach (packets[i]) if (packets[i].phase == number) packet_queue[packets[i].slice].push_back(i);
    foreach (lookups[i]) if (lookups[i].phase == number) lookup_queue[lookups[i].slice].push_back(i);
    foreach (replies[i]) if (replies[i].phase == number) reply_queue[replies[i].slice][replies[i].conn].push_back(i);
    foreach (punts[i]) if (punts[i].phase == number) punt_queue[punts[i].slice][punts[i].conn].push_back(i);
  endfunction

  // ==========================================================================
  // Run controls
  // ==========================================================================
  bit     random_ready;
  bit     egress_block [2];
  longint egress_block_until [2];
  bit     core_reset_armed;
  bit     core_reset_seen;
  longint reset_release_cycle;
  int     core_resets;

  function automatic int chance(int percent);
    return ($urandom_range(99) < percent) ? 1 : 0;
  endfunction

  // ==========================================================================
  // Port rule during a core reset
  // ==========================================================================
  int reset_edges;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 2) begin
        for (int r = 0; r < 2; r++) begin
          if (ing_tready[r] !== 1'b0) fail($sformatf("ingress%0d_tready is not low in reset", r));
          if (val_rready[r] !== 1'b0) fail($sformatf("value%0d_rready is not low in reset", r));
          if (eg_tvalid[r] !== 1'b0) fail($sformatf("egress%0d_tvalid is not low in reset", r));
        end
        if (ingress_credit !== 8'h00) fail($sformatf("credit %b returned in reset", ingress_credit));
        if (punt_tvalid !== 1'b0) fail("punt_tvalid is not low in reset");
        if (lookup_req_valid !== 8'h00) fail($sformatf("lookup_req_valid %b in reset", lookup_req_valid));
      end
    end else begin
      reset_edges <= 0;

      // the two-flop synchronizer lets the ports leave reset within a few edges
      if (cycle - reset_release_cycle == 6)
        for (int r = 0; r < 2; r++)
          if (ing_tready[r] !== 1'b1) fail($sformatf("ingress%0d_tready still low 6 cycles after rst_n rose", r));
    end
  end

  // ==========================================================================
  // Classifier: credits and interleaved ingress beats
  // ==========================================================================
  int     credits [SLICES];
  int     beat_index [SLICES];
  bit     presenting [2];
  int     presented_slice [2];
  int     round [2];
  bit     ingress_hold;
  int     held_packet;
  longint beat_times [SLICES][$];
  int     beat_sizes [SLICES][$];
  longint packet_times [SLICES][$];
  bit     mark_seen [8];
  int     credit_starved [SLICES];
  bit     reopen_held [SLICES];
  int     reopens;
  int     reopens_held;

  // Idle cycles that a slice's next packet, or the next beat of a packet,
  // waits after the slice's last beat. At a beat gap of 3 the slice's words
  // stream without a backlog, as the port timing of an idle slice assumes.
  int     packet_gap;
  int     beat_gap;
  longint slice_taken [SLICES];
  longint beat_taken [int];

  // A connection index is reopened only when every clear of its earlier use
  // has ended, those the host has not queued yet included. A clear lifts any
  // fence with its number, so a late one could lift the new use's fence.
  function automatic bit gate_open(int s, int index);
    packet_t packet;
    bit others;
    packet = packets[index];
    others = replies_done[s][packet.gate_conn] >= packet.wait_replies
          && punts_done[s][packet.gate_conn] >= packet.wait_punts
          && lifts_done[s][packet.gate_conn] >= packet.wait_lifts;
    if (packet.open == 0) return others;
    if (clears_open[s][packet.conn] != 0 || clears_ended[s][packet.conn] < packet.wait_clears) begin
      if (others) reopen_held[s] = 1;
      return 0;
    end
    return others;
  endfunction

  function automatic bit slice_ready(int s);
    if (!phase_active || ingress_hold || packet_queue[s].size() == 0 || credits[s] == 0) return 0;
    if (beat_index[s] == 0 && packet_queue[s][0] == held_packet) return 0;
    if (cycle + 1 - slice_taken[s] <= ((beat_index[s] == 0) ? packet_gap : beat_gap)) return 0;
    if (beat_index[s] == 0 && !gate_open(s, packet_queue[s][0])) return 0;
    return 1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        ing_tvalid[r] <= 1'b0;
        presenting[r] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        credits[s] = 4;
        beat_index[s] = 0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (phase_active && packet_queue[s].size() != 0 && credits[s] == 0) credit_starved[s]++;
        if (ingress_credit[s]) begin
          credits[s]++;
          if (credits[s] > 4) fail($sformatf("slice %0d returned a credit with none outstanding", s));
        end
      end

      for (int r = 0; r < 2; r++) begin
        if (presenting[r] && ing_tvalid[r] && ing_tready[r]) begin
          int s;
          packet_t packet;
          s = presented_slice[r];
          packet = packets[packet_queue[s][0]];
          beat_times[s].push_back(cycle);
          slice_taken[s] = cycle;
          beat_taken[packet.first_beat + beat_index[s]] = cycle;
          beat_sizes[s].push_back(beat_length[packet.first_beat + beat_index[s]]);
          if (beat_index[s] == 0) packet_times[s].push_back(cycle);
          if (beat_index[s] == 0 && packet.open != 0) begin
            if (clears_open[s][packet.conn] != 0)
              fail($sformatf("slice %0d connection %0d reopened with a clear of its earlier use open", s, packet.conn));
            reopens++;
            if (reopen_held[s]) reopens_held++;
            reopen_held[s] = 0;
            fence_opening[s][packet.conn]++;
            fence_standing[s][packet.conn] = 0;
            fence_seq[s][packet.conn] = -1;
          end
          beat_index[s]++;
          if (beat_index[s] == packet.beats) begin
            beat_index[s] = 0;
            void'(packet_queue[s].pop_front());
            phase_packets[s]++;
            last_packet_end[s][packet.conn] = cycle;
            if (packet.mark != 0) mark_seen[packet.mark] = 1;
            if (packet.mark == MARK_EGRESS_BLOCK) begin
              egress_block[s / 4] = 1;
              egress_block_until[s / 4] = cycle + 2500;
            end
          end
          presenting[r] = 0;
        end
      end

      for (int r = 0; r < 2; r++) begin
        if (!presenting[r]) begin
          ing_tvalid[r] <= 1'b0;
          for (int k = 0; k < 4; k++) begin
            int s;
            s = 4 * r + (round[r] + k) % 4;
            if (slice_ready(s)) begin
              packet_t packet;
              int beat;
              logic [511:0] data;
              packet = packets[packet_queue[s][0]];
              beat = packet.first_beat + beat_index[s];
              data = {64{8'h0a}};
              for (int i = 0; i < beat_length[beat]; i++) data[8 * i +: 8] = pool[beat_offset[beat] + i];
              ing_tvalid[r] <= 1'b1;
              ing_tdata[r]  <= data;
              ing_tkeep[r]  <= (beat_length[beat] == 64) ? '1 : ((64'd1 << beat_length[beat]) - 64'd1);
              ing_tlast[r]  <= (beat_index[s] == packet.beats - 1);
              ing_tdest[r]  <= 3'(s);
              ing_tid[r]    <= 6'(packet.conn);
              ing_tuser[r]  <= (beat_index[s] == 0) ? 1'(packet.open) : 1'(cycle[0]);
              credits[s]--;
              presenting[r] = 1;
              presented_slice[r] = s;
              round[r] = (round[r] + k + 1) % 4;
              break;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Hash engine: in-order answers 48 cycles after each request
  // ==========================================================================
  logic [7:0] key_buffer [SLICES][$];
  longint     answer_due [SLICES][$];
  int         answer_lookup [SLICES][$];
  int         outstanding [SLICES];
  int         outstanding_max;
  longint     lookup_times [SLICES][$];
  int         key_done_prefix [SLICES];
  bit         key_done_flag [SLICES][int];
  int         keys_issued [SLICES];
  bit         request_shown [SLICES];
  longint     request_first [SLICES];
  longint     request_edge [int];

  typedef struct packed {
    int     slice;
    int     entry;
    int     key;
    longint ready_at;
    longint answered_at;
  } value_job_t;

  value_job_t value_jobs [SLICES][$];

  // fabric settings: serving order, and the edge of a hit's first beat
  // counted from the edge that takes its lookup response
  int value_order;
  int value_first_edge;

  function automatic void key_complete(int s, int key);
    key_done_flag[s][key] = 1;
    while (key_done_flag[s].exists(key_done_prefix[s])) begin
      key_done_flag[s].delete(key_done_prefix[s]);
      key_done_prefix[s]++;
    end
  endfunction

  // While race_capture is set, the outputs of race_slice are recorded, not
  // checked, and judged against the legal outcomes at the end of a round.
  bit    race_capture;
  int    race_slice;
  int    race_answer_phase;
  string race_keys [$];
  int    race_punt_seq [$];
  string race_punt_data [$];
  string race_punt_open;
  int    race_reply_seq [$];
  string race_reply_data [$];
  string race_reply_open;

  function automatic string escaped(string data);
    string text;
    text = "";
    for (int i = 0; i < data.len(); i++) begin
      if (data[i] >= 8'h21 && data[i] <= 8'h7e) text = {text, $sformatf("%c", data[i])};
      else text = {text, $sformatf("<%02x>", data[i])};
    end
    return text;
  endfunction

  function automatic string bus_text(logic [511:0] data, int length);
    string text;
    text = "";
    for (int i = 0; i < length; i++) text = {text, $sformatf("%c", data[8 * i +: 8])};
    return text;
  endfunction

  // the key is answered as the round's lifted outcome answers it
  function automatic void race_key(int s);
    string got;
    int    found;
    got = "";
    for (int i = 0; i < key_buffer[s].size(); i++) got = {got, $sformatf("%c", key_buffer[s][i])};
    race_keys.push_back(got);
    found = -1;
    foreach (lookups[i])
      if (found < 0 && lookups[i].phase == race_answer_phase && lookups[i].slice == s &&
          key_text(lookups[i].offset, lookups[i].length) == got)
        found = i;
    if (found < 0) begin
      fail($sformatf("slice %0d looked up key '%s', which no legal outcome of the round looks up", s, got));
      return;
    end
    answer_due[s].push_back(cycle + HASH_CYCLES);
    answer_lookup[s].push_back(found);
  endfunction

  function automatic void check_key(int s);
    lookup_t wanted;
    bit      same;
    string   got;
    got = "";
    for (int i = 0; i < key_buffer[s].size(); i++) got = {got, $sformatf("%c", key_buffer[s][i])};
    if (lookup_queue[s].size() == 0) begin
      fail($sformatf("slice %0d looked up key '%s' with no lookup expected", s, got));
      return;
    end
    wanted = lookups[lookup_queue[s][0]];
    same = (key_buffer[s].size() == wanted.length);
    for (int i = 0; same && i < wanted.length; i++) same = (key_buffer[s][i] == pool[wanted.offset + i]);
    if (!same) begin
      fail($sformatf("slice %0d lookup %0d: key '%s', expected '%s'", s, keys_issued[s], got,
                     show(wanted.offset, wanted.length)));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_rsp_valid <= '0;
      lookup_req_ready <= '0;
      for (int s = 0; s < SLICES; s++) begin
        key_buffer[s].delete();
        answer_due[s].delete();
        answer_lookup[s].delete();
        value_jobs[s].delete();
        outstanding[s] = 0;
        request_shown[s] = 0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (lookup_req_valid[s] && lookup_req_last[s] && !request_shown[s]) begin
          request_shown[s] = 1;
          request_first[s] = cycle;
        end
        if (lookup_req_valid[s] && lookup_req_ready[s] && lookup_req_last[s]) request_shown[s] = 0;
        if (lookup_req_valid[s] && lookup_req_ready[s]) begin
          int count;
          count = int'(lookup_req_bytes[5 * s +: 5]);
          if (count < 1 || count > 16) fail($sformatf("slice %0d lookup beat of %0d bytes", s, count));
          if (!lookup_req_last[s] && count != 16)
            fail($sformatf("slice %0d lookup beat of %0d bytes before the last", s, count));
          for (int i = 0; i < count && i < 16; i++) key_buffer[s].push_back(lookup_req_key[128 * s + 8 * i +: 8]);
          if (key_buffer[s].size() > 128) fail($sformatf("slice %0d lookup key over 128 bytes", s));
          if (lookup_req_last[s] && race_capture && s == race_slice) begin
            race_key(s);
            lookup_times[s].push_back(cycle);
            keys_issued[s]++;
            outstanding[s]++;
            key_buffer[s].delete();
          end else if (lookup_req_last[s]) begin
            blame_slice = s;
            check_key(s);
            blame_slice = -1;
            if (lookup_queue[s].size() != 0) begin
              request_edge[lookup_queue[s][0]] = request_first[s];
              answer_due[s].push_back(cycle + HASH_CYCLES);
              answer_lookup[s].push_back(lookup_queue[s][0]);
              void'(lookup_queue[s].pop_front());
            end
            lookup_times[s].push_back(cycle);
            keys_issued[s]++;
            outstanding[s]++;
            if (outstanding[s] > outstanding_max) outstanding_max = outstanding[s];
            if (outstanding[s] > PENDING_ENTRIES)
              fail($sformatf("slice %0d has %0d keys awaiting a response", s, outstanding[s]));
            key_buffer[s].delete();
          end
        end
      end

      for (int s = 0; s < SLICES; s++) begin
        lookup_req_ready[s] <= random_ready ? 1'(chance(85)) : 1'b1;
        if (answer_due[s].size() != 0 && answer_due[s][0] <= cycle) begin
          lookup_t lookup;
          int key;
          lookup = lookups[answer_lookup[s][0]];
          key = keys_issued[s] - outstanding[s];
          lookup_rsp_valid[s] <= 1'b1;
          lookup_rsp_hit[s] <= 1'(lookup.hit);
          lookup_rsp_flags[32 * s +: 32] <= (lookup.hit != 0) ? entries[lookup.entry].flags : 32'($urandom);
          lookup_rsp_length[20 * s +: 20] <= (lookup.hit != 0) ? 20'(entries[lookup.entry].length) : 20'($urandom);
          if (lookup.hit != 0) begin
            value_job_t job;
            job.slice = s;
            job.entry = lookup.entry;
            job.key = key;
            job.ready_at = cycle + value_first_edge + (random_ready ? $urandom_range(20) : 0);
            job.answered_at = cycle + 1;
            value_jobs[s].push_back(job);
          end else begin
            key_complete(s, key);
          end
          void'(answer_due[s].pop_front());
          void'(answer_lookup[s].pop_front());
          outstanding[s]--;
        end else begin
          lookup_rsp_valid[s] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Memory fabric: value beats per row, in order per slice
  // ==========================================================================
  // serving orders among the slices of a row
  localparam int VALUE_IN_TURN = 0;
  localparam int VALUE_RANDOM  = 1;
  localparam int VALUE_OLDEST  = 2;

  int  value_beat [SLICES];
  longint value_times [2][$];
  longint value_blocked_times [2][$];
  bit  value_presenting [2];
  int  value_slice [2];
  int  value_round [2];
  int  value_stall_run [2];
  int  value_stall_max;
  bit  value_stall_check;
  int  value_stall_bound;

  longint value_first_gap_min;
  longint value_first_gap_max;

  function automatic int value_beats(int entry);
    return (((entries[entry].length > 1) ? entries[entry].length : 1) + 63) / 64;
  endfunction

  // Head value of slice s, and whether it is due at this edge. With
  // value_first_edge 0 a hit answered at this very edge is due, and the
  // lookup block may not have queued it yet, so it is taken from the answer
  // queue. Either order of the two blocks then gives the same head.
  function automatic bit value_head(int s, output value_job_t job);
    lookup_t lookup;
    job = '0;
    if (value_jobs[s].size() != 0) begin
      job = value_jobs[s][0];
      return job.ready_at <= cycle;
    end
    if (value_first_edge != 0 || random_ready || answer_due[s].size() == 0 || answer_due[s][0] > cycle) return 0;
    lookup = lookups[answer_lookup[s][0]];
    if (lookup.hit == 0) return 0;
    job.slice = s;
    job.entry = lookup.entry;
    job.key = -1;
    job.ready_at = cycle;
    job.answered_at = cycle + 1;
    return 1;
  endfunction

  // slice to serve next on row c, or -1
  function automatic int value_pick(int c);
    value_job_t job;
    value_job_t oldest;
    int picked;
    int count;
    picked = -1;
    if (value_order == VALUE_RANDOM) begin
      count = 0;
      for (int k = 0; k < 4; k++) if (value_head(4 * c + k, job)) count++;
      if (count != 0) begin
        count = $urandom_range(count - 1);
        for (int k = 0; k < 4 && picked < 0; k++)
          if (value_head(4 * c + k, job)) begin
            if (count == 0) picked = 4 * c + k;
            count--;
          end
      end
    end else if (value_order == VALUE_OLDEST && value_beat[value_slice[c]] != 0) begin
      picked = value_slice[c];
    end else begin
      for (int k = 0; k < 4; k++) begin
        int s;
        s = 4 * c + (value_round[c] + k) % 4;
        if (!value_head(s, job)) continue;
        if (picked < 0 || value_order == VALUE_OLDEST && job.answered_at < oldest.answered_at) begin
          picked = s;
          oldest = job;
        end
        if (value_order == VALUE_IN_TURN) break;
      end
    end
    return picked;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        val_rvalid[c] <= 1'b0;
        value_presenting[c] = 0;
        value_stall_run[c] = 0;
      end
      for (int s = 0; s < SLICES; s++) value_beat[s] = 0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (!val_rready[c]) value_blocked_times[c].push_back(cycle);
        if (val_rvalid[c] && !val_rready[c]) begin
          value_stall_run[c]++;
          if (value_stall_run[c] > value_stall_max) value_stall_max = value_stall_run[c];
          if (value_stall_check && value_stall_run[c] > value_stall_bound)
            fail($sformatf("value%0d holds a beat for slice %0d over %0d cycles", c, val_rid[c], value_stall_bound));
        end else begin
          value_stall_run[c] = 0;
        end

        if (value_presenting[c] && val_rvalid[c] && val_rready[c]) begin
          int s;
          value_job_t job;
          value_times[c].push_back(cycle);
          s = value_slice[c];
          job = value_jobs[s][0];
          if (value_beat[s] == 0) begin
            if (cycle - job.answered_at < value_first_gap_min) value_first_gap_min = cycle - job.answered_at;
            if (cycle - job.answered_at > value_first_gap_max) value_first_gap_max = cycle - job.answered_at;
          end
          value_beat[s]++;
          if (value_beat[s] == value_beats(job.entry)) begin
            value_beat[s] = 0;
            key_complete(s, job.key);
            void'(value_jobs[s].pop_front());
          end
          value_presenting[c] = 0;
        end

        if (!value_presenting[c]) begin
          val_rvalid[c] <= 1'b0;
          if (!(random_ready && chance(20))) begin
            int s;
            s = value_pick(c);
            if (s >= 0) begin
              value_job_t job;
              entry_t entry;
              logic [511:0] data;
              int first;
              void'(value_head(s, job));
              entry = entries[job.entry];
              first = 64 * value_beat[s];
              data = {64{8'h0a}};
              for (int i = 0; i < 64 && first + i < entry.length; i++) data[8 * i +: 8] = pool[entry.offset + first + i];
              val_rvalid[c] <= 1'b1;
              val_rdata[c]  <= data;
              val_rid[c]    <= 3'(s);
              val_rlast[c]  <= (value_beat[s] == value_beats(job.entry) - 1);
              val_rresp[c]  <= (value_beat[s] == entry.error_beat) ? 2'b10 : 2'b00;
              value_presenting[c] = 1;
              value_slice[c] = s;
              value_round[c] = (s - 4 * c + 1) % 4;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Packet builder: egress replies per slice and connection
  // ==========================================================================
  bit           egress_held [2];
  logic [611:0] egress_last_beat [2];
  longint       reply_latency_max;
  int           reply_latency_bound;
  int           egress_beats;

  function automatic int keep_bytes(logic [63:0] keep);
    int count;
    count = 0;
    while (count < 64 && keep[count]) count++;
    for (int i = count; i < 64; i++) if (keep[i]) return -1;
    return count;
  endfunction

  function automatic void check_egress(int r);
    int s;
    int c;
    int count;
    reply_t reply;
    s = int'(eg_tid[r][8:6]);
    c = int'(eg_tid[r][5:0]);
    count = keep_bytes(eg_tkeep[r]);
    egress_beats++;
    if (s / 4 != r) fail($sformatf("egress%0d carries a beat of slice %0d", r, s));
    if (count <= 0) begin
      fail($sformatf("egress%0d slice %0d connection %0d: tkeep %h is not contiguous from byte 0", r, s, c, eg_tkeep[r]));
      return;
    end
    if (reply_queue[s][c].size() == 0) begin
      fail($sformatf("egress%0d slice %0d connection %0d: reply beat with none expected (seq %0d, '%s')", r, s, c,
                     eg_tuser[r][15:0], show_bus(eg_tdata[r], count)));
      return;
    end
    reply = replies[reply_queue[s][c][0]];
    if (int'(eg_tuser[r][15:0]) != reply.seq)
      fail($sformatf("egress slice %0d connection %0d: sequence %0d, expected %0d", s, c, eg_tuser[r][15:0], reply.seq));
    if (reply_pos[s][c] + count > reply.length) begin
      fail($sformatf("egress slice %0d connection %0d seq %0d: reply longer than its %0d bytes ('%s' at byte %0d)",
                     s, c, reply.seq, reply.length, show_bus(eg_tdata[r], count), reply_pos[s][c]));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (eg_tdata[r][8 * i +: 8] != pool[reply.offset + reply_pos[s][c] + i]) begin
        fail($sformatf("egress slice %0d connection %0d seq %0d: byte %0d of the reply differs, got '%s', expected '%s'",
                       s, c, reply.seq, reply_pos[s][c] + i, show_bus(eg_tdata[r], count),
                       show(reply.offset + reply_pos[s][c], (reply.length - reply_pos[s][c] < count) ?
                            reply.length - reply_pos[s][c] : count)));
        return;
      end
    end
    reply_pos[s][c] += count;
    if (eg_tlast[r]) begin
      if (reply_pos[s][c] != reply.length)
        fail($sformatf("egress slice %0d connection %0d seq %0d: tlast after %0d of %0d bytes", s, c, reply.seq,
                       reply_pos[s][c], reply.length));
      if (int'(eg_tuser[r][16]) != reply.error)
        fail($sformatf("egress slice %0d connection %0d seq %0d: error flag %0d, expected %0d", s, c, reply.seq,
                       eg_tuser[r][16], reply.error));
      if (reply_latency_bound > 0 && cycle - last_packet_end[s][c] > reply_latency_max)
        reply_latency_max = cycle - last_packet_end[s][c];
      if (reply_latency_bound > 0 && cycle - last_packet_end[s][c] > reply_latency_bound)
        fail($sformatf("egress slice %0d connection %0d seq %0d: reply ended %0d cycles after its line", s, c,
                       reply.seq, cycle - last_packet_end[s][c]));
      void'(reply_queue[s][c].pop_front());
      reply_pos[s][c] = 0;
      replies_done[s][c]++;
    end else if (reply_pos[s][c] == reply.length) begin
      fail($sformatf("egress slice %0d connection %0d seq %0d: all %0d bytes sent without tlast", s, c, reply.seq,
                     reply.length));
    end
  endfunction

  always @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      logic [611:0] beat;
      beat = {eg_tdata[r], eg_tkeep[r], eg_tlast[r], eg_tid[r], eg_tuser[r]};
      if (rst_n && egress_held[r] && (eg_tvalid[r] !== 1'b1 || beat !== egress_last_beat[r]))
        fail($sformatf("egress%0d dropped or changed a beat before it was taken", r));
      if (rst_n && eg_tvalid[r] && eg_tready[r] && race_capture && int'(eg_tid[r][8:6]) == race_slice) begin
        egress_beats++;
        race_reply_open = {race_reply_open, bus_text(eg_tdata[r], keep_bytes(eg_tkeep[r]))};
        if (eg_tlast[r]) begin
          race_reply_seq.push_back(int'(eg_tuser[r][15:0]));
          race_reply_data.push_back(race_reply_open);
          race_reply_open = "";
        end
      end else if (rst_n && eg_tvalid[r] && eg_tready[r]) begin
        blame_slice = int'(eg_tid[r][8:6]);
        check_egress(r);
        blame_slice = -1;
      end
      egress_held[r] = rst_n && eg_tvalid[r] && !eg_tready[r];
      egress_last_beat[r] = beat;

      if (egress_block[r] && cycle >= egress_block_until[r]) egress_block[r] = 0;
      if (!rst_n) eg_tready[r] <= 1'b0;
      else if (egress_block[r]) eg_tready[r] <= 1'b0;
      else if (random_ready) eg_tready[r] <= 1'(chance(70));
      else eg_tready[r] <= 1'b1;
    end
  end

  // ==========================================================================
  // Host DMA: punted commands, then fence clears through APB
  // ==========================================================================
  typedef struct packed {
    int     slice;
    int     conn;
    int     seq;
    int     code;
    int     opening;
    longint not_before;
  } clear_t;

  clear_t clear_queue [$];
  longint punt_times [2][$];
  bit     punt_held;
  logic [596:0] punt_last_beat;
  int     punt_beats;
  clear_t core_reset_clear;
  bit     core_reset_clear_ready;

  function automatic void queue_clear(int s, int c, int seq, int code);
    clear_t item;
    item.slice = s;
    item.conn = c;
    item.seq = seq;
    item.code = code;
    item.opening = fence_opening[s][c];
    item.not_before = cycle + (random_ready ? $urandom_range(200) : $urandom_range(8));
    clears_open[s][c]++;
    if (code == CLEAR_CORE_RESET) begin
      core_reset_clear = item;
      core_reset_clear_ready = 1;
    end else begin
      clear_queue.push_back(item);
    end
  endfunction

  function automatic void check_punt();
    int s;
    int c;
    int count;
    punt_t punt;
    s = int'(punt_tid[8:6]);
    c = int'(punt_tid[5:0]);
    count = keep_bytes(punt_tkeep);
    punt_beats++;
    punt_times[s / 4].push_back(cycle);
    if (count <= 0 || count > PUNT_BYTES) begin
      fail($sformatf("punt slice %0d connection %0d: tkeep %h is not 1 to 32 bytes from byte 0", s, c, punt_tkeep));
      return;
    end
    if (punt_queue[s][c].size() == 0) begin
      fail($sformatf("punt slice %0d connection %0d: beat with no punted command expected (seq %0d, '%s')", s, c,
                     punt_tuser, show_bus(punt_tdata, count)));
      return;
    end
    punt = punts[punt_queue[s][c][0]];
    if (int'(punt_tuser) != punt.seq)
      fail($sformatf("punt slice %0d connection %0d: sequence %0d, expected %0d", s, c, punt_tuser, punt.seq));
    if (punt_pos[s][c] == 0) begin
      // the slice records the fence before the command's first beat leaves
      fence_seq[s][c] = punt.seq;
      fence_standing[s][c] = 1;
      if (key_done_prefix[s] < punt.wait_keys)
        fail($sformatf("punt slice %0d connection %0d seq %0d left after %0d keys of the slice had completed, %0d needed",
                       s, c, punt.seq, key_done_prefix[s], punt.wait_keys));
      if (last_punt[s][c] >= 0 && punts[last_punt[s][c]].clear == CLEAR_STALE_NEXT)
        queue_clear(s, c, punts[last_punt[s][c]].seq, CLEAR_STALE_NEXT);
    end
    if (punt_pos[s][c] + count > punt.length) begin
      fail($sformatf("punt slice %0d connection %0d seq %0d: command longer than its %0d bytes ('%s' at byte %0d)",
                     s, c, punt.seq, punt.length, show_bus(punt_tdata, count), punt_pos[s][c]));
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (punt_tdata[8 * i +: 8] != pool[punt.offset + punt_pos[s][c] + i]) begin
        fail($sformatf("punt slice %0d connection %0d seq %0d: byte %0d differs, got '%s', expected '%s'", s, c,
                       punt.seq, punt_pos[s][c] + i, show_bus(punt_tdata, count),
                       show(punt.offset + punt_pos[s][c], (punt.length - punt_pos[s][c] < count) ?
                            punt.length - punt_pos[s][c] : count)));
        return;
      end
    end
    punt_pos[s][c] += count;
    if (punt_tlast) begin
      if (punt_pos[s][c] != punt.length)
        fail($sformatf("punt slice %0d connection %0d seq %0d: tlast after %0d of %0d bytes", s, c, punt.seq,
                       punt_pos[s][c], punt.length));
      last_punt[s][c] = punt_queue[s][c][0];
      void'(punt_queue[s][c].pop_front());
      punt_pos[s][c] = 0;
      punts_done[s][c]++;
      if (punt.clear == CLEAR_LIFT || punt.clear == CLEAR_STALE_NOW || punt.clear == CLEAR_APB_RESET ||
          punt.clear == CLEAR_CORE_RESET)
        queue_clear(s, c, punt.seq, punt.clear);
    end else if (punt_pos[s][c] == punt.length) begin
      fail($sformatf("punt slice %0d connection %0d seq %0d: all %0d bytes sent without tlast", s, c, punt.seq,
                     punt.length));
    end
  endfunction

  always @(posedge clk) begin
    logic [596:0] beat;
    beat = {punt_tdata, punt_tkeep, punt_tlast, punt_tid, punt_tuser};
    if (rst_n && punt_held && (punt_tvalid !== 1'b1 || beat !== punt_last_beat))
      fail("punt dropped or changed a beat before it was taken");
    if (rst_n && punt_tvalid && punt_tready && race_capture && int'(punt_tid[8:6]) == race_slice) begin
      punt_beats++;
      race_punt_open = {race_punt_open, bus_text(punt_tdata, keep_bytes(punt_tkeep))};
      if (punt_tlast) begin
        race_punt_seq.push_back(int'(punt_tuser));
        race_punt_data.push_back(race_punt_open);
        race_punt_open = "";
        punts_done[race_slice][int'(punt_tid[5:0])]++;
      end
    end else if (rst_n && punt_tvalid && punt_tready) begin
      blame_slice = int'(punt_tid[8:6]);
      check_punt();
      blame_slice = -1;
    end
    punt_held = rst_n && punt_tvalid && !punt_tready;
    punt_last_beat = beat;
    if (!rst_n) punt_tready <= 1'b0;
    else if (random_ready) punt_tready <= 1'(chance(60));
    else punt_tready <= 1'b1;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  bit apb_lock;
  bit host_pause;
  bit host_idle;
  int clears_done;

  // One process drives APB: inputs move 2 ns after an edge of pclk and
  // outputs are sampled 1 ns before one. Callers post a request and wait.
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  bit          apb_core_reset_after;
  logic [31:0] apb_result;
  bit          apb_result_error;

  task automatic pclk_edge();
    @(posedge pclk);
    #1.0;
  endtask

  task automatic apb_call(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    while (apb_lock) @(posedge pclk);
    apb_lock = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request = 1;
    wait (!apb_request);
    apb_lock = 0;
  endtask

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_request = 0;
    forever begin
      @(posedge pclk);
      #2.0;
      if (apb_request) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_wdata;
        @(posedge pclk);
        #2.0;
        apb_penable = 1'b1;
        #7.0;
        if (apb_pready !== 1'b1) fail($sformatf("apb_pready is %b", apb_pready));
        apb_result = apb_prdata;
        apb_result_error = apb_pslverr;
        @(posedge pclk);
        transfer_end_ns = $realtime;
        -> apb_transfer_end;
        if (apb_core_reset_after) begin
          // rst_n falls 0.3 ns after the edge that ends the transfer, before a
          // request can pass the core's synchronizer
          #0.3;
          rst_n = 1'b0;
          apb_core_reset_after = 0;
        end
        #1.0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_request = 0;
      end
    end
  end

  // rst_n rises release_after_ns after the edge that ends the next transfer
  event apb_transfer_end;
  real  transfer_end_ns;
  real  release_after_ns;
  real  release_ns;

  initial begin
    release_after_ns = -1.0;
    forever begin
      @(apb_transfer_end);
      if (release_after_ns >= 0.0) begin
        real delay;
        delay = release_after_ns;
        release_after_ns = -1.0;
        #(delay);
        rst_n = 1'b1;
        reset_release_cycle = cycle;
        release_ns = $realtime;
      end
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    apb_call(1'b0, address, 32'h0);
    rdata = apb_result;
    error = apb_result_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    apb_call(1'b1, address, wdata);
    error = apb_result_error;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input bit error_expected,
                            input string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (data !== value || error !== error_expected)
      fail($sformatf("APB read %03h (%s): %08h pslverr %0d, expected %08h pslverr %0d", address, what, data, error,
                     value, error_expected));
  endtask

  task automatic wait_not_busy(output logic [15:0] completed);
    logic [31:0] status;
    bit error;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_FENCE_STATUS, status, error);
      polls++;
      if (polls > 400) begin
        fail("FENCE_STATUS busy does not fall");
        break;
      end
    end while (status[0]);
    completed = status[31:16];
  endtask

  // Clear sequence of the integration notes: wait for busy 0, write, wait for the count.
  task automatic fence_clear(input clear_t item, input bit apb_reset_inside);
    logic [15:0] count_before;
    logic [31:0] status;
    bit error;
    int polls;
    int resets;
    logic [31:0] value;
    bit expect_lift;
    value = {5'b0, 3'(item.slice), 2'b0, 6'(item.conn), 16'(item.seq)};
    wait_not_busy(count_before);

    // A clear lifts the fence whenever its number is the recorded one. The
    // host writes a clear only once that outcome is settled (clear_settled).
    if (item.opening != fence_opening[item.slice][item.conn])
      fail($sformatf("clear slice %0d connection %0d seq %0d written after the connection was reopened", item.slice,
                     item.conn, item.seq));
    expect_lift = fence_standing[item.slice][item.conn] && fence_seq[item.slice][item.conn] == item.seq;
    if ((item.code == CLEAR_LIFT || item.code == CLEAR_APB_RESET) && !expect_lift)
      fail($sformatf("host clear slice %0d connection %0d seq %0d does not name the standing fence (seq %0d)",
                     item.slice, item.conn, item.seq, fence_seq[item.slice][item.conn]));
    resets = core_resets;
    apb_write(ADDR_FENCE_CLEAR, value, error);
    if (error) fail($sformatf("FENCE_CLEAR write %08h with busy 0 got pslverr", value));

    if (apb_reset_inside) begin
      // presetn falls while the clear is in flight; the host then writes it again
      #1.3;
      presetn = 1'b0;
      repeat (3) pclk_edge();
      #2.1;
      presetn = 1'b1;
      repeat (3) pclk_edge();
      apb_write(ADDR_FENCE_CLEAR, value, error);
      if (error) fail("FENCE_CLEAR write as the first transfer after presetn got pslverr");
      count_before = 16'h0000;
    end

    polls = 0;
    do begin
      apb_read(ADDR_FENCE_STATUS, status, error);
      polls++;
      if (polls > 400) begin
        fail($sformatf("fence clear %08h never completes (FENCE_STATUS %08h)", value, status));
        return;
      end
    end while (status[0] || status[31:16] != count_before + 16'd1);
    clears_done++;

    if (resets != core_resets) begin
      if (status[1] && status[2]) fail($sformatf("clear %08h across a core reset: lifted and dropped both set", value));
      return;
    end
    if (item.code == CLEAR_APB_RESET) begin
      // the first write may have lifted the fence before presetn, so the second finds none
      if (status[2])
        fail($sformatf("clear slice %0d connection %0d seq %0d after presetn: dropped set", item.slice, item.conn,
                       item.seq));
    end else if (status[2:1] != {1'b0, expect_lift}) begin
      fail($sformatf("clear slice %0d connection %0d seq %0d (fence seq %0d, standing %0d): lifted %0d dropped %0d, expected lifted %0d",
                     item.slice, item.conn, item.seq, fence_seq[item.slice][item.conn],
                     fence_standing[item.slice][item.conn], status[1], status[2], expect_lift));
    end
    if (expect_lift) fence_standing[item.slice][item.conn] = 0;
    if (item.code == CLEAR_LIFT || item.code == CLEAR_APB_RESET) lifts_done[item.slice][item.conn]++;
  endtask

  task automatic host_clear(input clear_t item);
    fence_clear(item, item.code == CLEAR_APB_RESET);
    if (clears_open[item.slice][item.conn] > 0) clears_open[item.slice][item.conn]--;
    clears_ended[item.slice][item.conn]++;
  endtask

  // A clear of an older command is held until a later punt of the same use
  // has left, because the slice may not yet have recorded that punt's fence.
  function automatic bit clear_settled(clear_t item);
    if (item.code == CLEAR_LIFT || item.code == CLEAR_APB_RESET) return 1;
    return item.opening != fence_opening[item.slice][item.conn] || fence_seq[item.slice][item.conn] != item.seq;
  endfunction

  initial begin
    host_idle = 1;
    forever begin
      int pick;
      pclk_edge();
      pick = -1;
      if (presetn && !host_pause)
        foreach (clear_queue[i])
          if (pick < 0 && clear_queue[i].not_before <= cycle && clear_settled(clear_queue[i])) pick = i;
      if (pick >= 0) begin
        clear_t item;
        item = clear_queue[pick];
        clear_queue.delete(pick);
        host_idle = 0;
        host_clear(item);
        host_idle = 1;
      end
    end
  end

  // ==========================================================================
  // Register checks
  // ==========================================================================
  task automatic register_check(input logic [31:0] scratch_now);
    bit error;
    pclk_edge();
    apb_expect(ADDR_ID, ID_VALUE, 0, "ID");
    apb_expect(ADDR_SCRATCH, scratch_now, 0, "SCRATCH");
    apb_write(ADDR_SCRATCH, 32'h5a5a_c3c3, error);
    if (error) fail("SCRATCH write got pslverr");
    apb_expect(ADDR_SCRATCH, 32'h5a5a_c3c3, 0, "SCRATCH written");
    apb_write(ADDR_ID, 32'h0, error);
    if (error) fail("write of ID got pslverr");
    apb_expect(ADDR_ID, ID_VALUE, 0, "ID after a write");
    apb_expect(ADDR_FENCE_CLEAR, 32'h0, 0, "FENCE_CLEAR read");
    apb_expect(12'h008, 32'h0, 1, "unused address");
    apb_expect(12'h011, 32'h0, 1, "unaligned address");
    apb_expect(12'hffc, 32'h0, 1, "top address");
    apb_write(12'h008, 32'hffff_ffff, error);
    if (!error) fail("write of an unused address got no pslverr");
    apb_write(ADDR_FENCE_STATUS, 32'hffff_ffff, error);
    if (error) fail("write of FENCE_STATUS got pslverr");
    apb_write(ADDR_SCRATCH, scratch_now, error);
  endtask

  // ==========================================================================
  // Phase completion and watchdog
  // ==========================================================================
  event   run_ending;
  longint watchdog_limit;
  longint last_progress;
  longint run_start;

  function automatic bit phase_done();
    for (int s = 0; s < slice_count; s++) begin
      if (packet_queue[s].size() != 0 || lookup_queue[s].size() != 0 || answer_due[s].size() != 0) return 0;
      if (value_jobs[s].size() != 0 || credits[s] != 4) return 0;
      for (int c = 0; c < conn_count; c++)
        if (reply_queue[s][c].size() != 0 || punt_queue[s][c].size() != 0) return 0;
    end
    return clear_queue.size() == 0 && host_idle;
  endfunction

  function automatic string pending_summary();
    string text;
    text = "";
    for (int s = 0; s < slice_count; s++) begin
      int waiting_replies;
      int waiting_punts;
      waiting_replies = 0;
      waiting_punts = 0;
      for (int c = 0; c < conn_count; c++) begin
        waiting_replies += reply_queue[s][c].size();
        waiting_punts += punt_queue[s][c].size();
      end
      text = {text, $sformatf("\n  slice %0d: packets %0d, lookups %0d, answers %0d, values %0d, replies %0d, punts %0d, credits %0d",
                              s, packet_queue[s].size(), lookup_queue[s].size(), answer_due[s].size(),
                              value_jobs[s].size(), waiting_replies, waiting_punts, credits[s])};
      if (packet_queue[s].size() != 0) begin
        packet_t packet;
        packet = packets[packet_queue[s][0]];
        text = {text, $sformatf(" (next packet: connection %0d beat %0d, gate connection %0d replies %0d/%0d punts %0d/%0d lifts %0d/%0d)",
                                packet.conn, beat_index[s], packet.gate_conn, replies_done[s][packet.gate_conn],
                                packet.wait_replies, punts_done[s][packet.gate_conn], packet.wait_punts,
                                lifts_done[s][packet.gate_conn], packet.wait_lifts)};
      end
      for (int c = 0; c < conn_count; c++) begin
        if (reply_queue[s][c].size() != 0)
          text = {text, $sformatf("\n    connection %0d: reply seq %0d at byte %0d of %0d", c,
                                  replies[reply_queue[s][c][0]].seq, reply_pos[s][c],
                                  replies[reply_queue[s][c][0]].length)};
        if (punt_queue[s][c].size() != 0)
          text = {text, $sformatf("\n    connection %0d: punt seq %0d at byte %0d of %0d (keys %0d of %0d done)", c,
                                  punts[punt_queue[s][c][0]].seq, punt_pos[s][c], punts[punt_queue[s][c][0]].length,
                                  key_done_prefix[s], punts[punt_queue[s][c][0]].wait_keys)};
      end
    end
    text = {text, $sformatf("\n  clears queued %0d, host idle %0d", clear_queue.size(), host_idle)};
    return text;
  endfunction

  always @(posedge clk) begin
    if ((ing_tvalid[0] && ing_tready[0]) || (ing_tvalid[1] && ing_tready[1]) || (eg_tvalid[0] && eg_tready[0]) ||
        (eg_tvalid[1] && eg_tready[1]) || (punt_tvalid && punt_tready) || lookup_req_valid != 0 ||
        !rst_n || !host_idle)
      last_progress <= cycle;
    if (cycle > watchdog_limit) begin
      $display("watchdog: pending work%s", pending_summary());
      max_errors = 1;
      fail($sformatf("watchdog: run passed %0d cycles", watchdog_limit));
    end
    if (phase_active && cycle - last_progress > 5000) begin
      $display("no transfer for 5000 cycles: pending work%s", pending_summary());
      max_errors = 1;
      fail("no progress for 5000 cycles");
    end
  end

  task automatic run_phase(input int number);
    load_phase(number);
    phase_active = 1;
    @(posedge clk);
    while (!phase_done()) @(posedge clk);
    phase_active = 0;
  endtask

  task automatic drain(input int cycles);
    repeat (cycles) @(posedge clk);
    if (!phase_done()) fail({"work left after the run:", pending_summary()});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The classifier, hash engine, fabric, packet builder and host DMA all
  // drop what they hold for the engine when rst_n falls.
  function automatic void forget_core_state();
    phase_active = 0;
    for (int s = 0; s < slice_count; s++) begin
      packet_queue[s].delete();
      lookup_queue[s].delete();
      for (int c = 0; c < conn_count; c++) begin
        reply_queue[s][c].delete();
        punt_queue[s][c].delete();
      end
      key_done_prefix[s] = 0;
      key_done_flag[s].delete();
      keys_issued[s] = 0;
      for (int c = 0; c < conn_count; c++) begin
        fence_standing[s][c] = 0;
        fence_seq[s][c] = -1;
      end
    end
    clear_queue.delete();
  endfunction

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    core_resets++;
    forget_core_state();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
  endtask

  // ==========================================================================
  // Measurements
  // ==========================================================================
  function automatic int count_between(ref longint times[$], input longint first, input longint last);
    int count;
    count = 0;
    foreach (times[i]) if (times[i] >= first && times[i] < last) count++;
    return count;
  endfunction

  // Keys issued per cycle over whole packets of the steady state: the window
  // runs from packet first to packet last at the ingress port and the lookups
  // are counted over the same span, moved on by the slice's latency.
  function automatic real key_rate(int s, int first, int last, output real bytes_rate);
    longint start;
    longint stop;
    int keys;
    longint bytes;
    start = packet_times[s][first];
    stop = packet_times[s][last];
    keys = count_between(lookup_times[s], start + 32, stop + 32);
    bytes = 0;
    for (int i = 0; i < beat_times[s].size(); i++)
      if (beat_times[s][i] >= start && beat_times[s][i] < stop) bytes += beat_sizes[s][i];
    bytes_rate = real'(bytes) / real'(stop - start);
    return real'(keys) / real'(stop - start);
  endfunction

  task automatic report_key_rates(input int first_slice, input int step, input int first, input int last,
                                  input string figure, input string byte_figure, input bit byte_check = 1);
    real lowest_keys;
    real lowest_bytes;
    lowest_keys = 1.0e9;
    lowest_bytes = 1.0e9;
    for (int s = first_slice; s < SLICES; s += step) begin
      real keys;
      real bytes;
      if (packet_times[s].size() <= last) begin
        fail($sformatf("slice %0d took %0d packets, the window needs %0d", s, packet_times[s].size(), last + 1));
        continue;
      end
      keys = key_rate(s, first, last, bytes);
      $display("slice %0d: packets %0d to %0d, %0d cycles, %.4f keys per cycle, %.3f bytes per cycle, %0d cycles with a beat waiting for a credit",
               s, first, last, packet_times[s][last] - packet_times[s][first], keys, bytes, credit_starved[s]);
      if (keys < lowest_keys) lowest_keys = keys;
      if (bytes < lowest_bytes) lowest_bytes = bytes;
      if (byte_check && bytes < 16.0) fail($sformatf("slice %0d took %.3f bytes per cycle, below 16", s, bytes));
      if (keys < 0.5) fail($sformatf("slice %0d issued %.4f keys per cycle, below 0.5", s, keys));
    end
    $display("FIGURE %s %.4f", figure, lowest_keys);
    $display("FIGURE %s %.3f", byte_figure, lowest_bytes);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_workload();
    int first;
    int last;
    run_phase(0);
    drain(200);
    first = get_setting("window_first", 4);
    last = get_setting("window_last", 28);
    report_key_rates(0, 1, first, last, "slice_keys_per_cycle", "slice_bytes_per_cycle");
    report_value_ready(first, last);
  endtask

  // The power virus is held to both rates as the workload is, and gives the
  // activity for power over the steady state that every slice shares.
  task automatic test_virus();
    int     first;
    int     last;
    longint start;
    longint stop;
    run_phase(0);
    drain(200);
    first = get_setting("window_first", 4);
    last = get_setting("window_last", 28);
    report_key_rates(0, 1, first, last, "slice_keys_per_cycle", "slice_bytes_per_cycle");

    // steady state common to every slice
    start = 0;
    stop = cycle;
    for (int s = 0; s < SLICES; s++) begin
      if (packet_times[s].size() <= last) continue;
      if (packet_times[s][first] > start) start = packet_times[s][first];
      if (packet_times[s][last] < stop) stop = packet_times[s][last];
    end
    if (stop <= start) fail($sformatf("virus: no steady state common to every slice (%0d to %0d)", start, stop));
    $display("steady state of every slice: cycles %0d to %0d", start - run_start, stop - run_start);
    $display("FIGURE virus_steady_cycles %0d", stop - start);
    $display("FIGURE virus_steady_from_ns %.1f", (real'(start) + 0.5) * period_ns);
    $display("FIGURE virus_steady_to_ns %.1f", (real'(stop) + 0.5) * period_ns);
    if (cycle - run_start > 50000) fail($sformatf("virus ran %0d cycles, over 50,000", cycle - run_start));
  endtask

  // At one hit in two lookups each row's value channel is the bound. It
  // carries a beat in nearly every steady cycle, and the key rate that it
  // allows, one beat a cycle shared by four slices at one hit in two, is
  // 0.5 per slice. Value beats are counted over the key window moved on by
  // the lookup loop.
  localparam int VALUE_LAG = 32 + HASH_CYCLES + 4;

  task automatic test_value_bound();
    int  first;
    int  last;
    real busy_min;
    real bound;
    real margin;
    real target;
    real lowest_busy;
    real lowest_keys;
    real highest_keys;
    real lowest_bytes;
    run_phase(0);
    drain(200);
    first = get_setting("window_first", 4);
    last = get_setting("window_last", 28);
    busy_min = real'(get_setting("value_busy_min_permille", 970)) / 1000.0;
    bound = real'(get_setting("bound_keys_permille", 500)) / 1000.0;
    margin = real'(get_setting("bound_margin_permille", 20)) / 1000.0;
    target = real'(get_setting("keys_min_permille", 500)) / 1000.0;
    lowest_busy = 1.0e9;
    lowest_keys = 1.0e9;
    highest_keys = 0.0;
    lowest_bytes = 1.0e9;

    for (int r = 0; r < 2; r++) begin
      longint start;
      longint stop;
      int beats;
      real busy;
      start = 0;
      stop = cycle;
      for (int s = 4 * r; s < 4 * r + 4; s++) begin
        if (packet_times[s].size() <= last) begin
          fail($sformatf("slice %0d took %0d packets, the window needs %0d", s, packet_times[s].size(), last + 1));
          continue;
        end
        if (packet_times[s][first] > start) start = packet_times[s][first];
        if (packet_times[s][last] < stop) stop = packet_times[s][last];
      end
      if (stop <= start) begin
        fail($sformatf("value bound: no steady state common to the slices of row %0d", r));
        continue;
      end
      beats = count_between(value_times[r], start + VALUE_LAG, stop + VALUE_LAG);
      busy = real'(beats) / real'(stop - start);
      $display("value channel %0d: %0d beats in %0d steady cycles, %.4f beats per cycle", r, beats, stop - start,
               busy);
      if (busy < lowest_busy) lowest_busy = busy;
      if (busy < busy_min)
        fail($sformatf("value channel %0d carried %.4f beats per cycle, below %.3f, so it is not the bound", r,
                       busy, busy_min));
    end

    for (int s = 0; s < SLICES; s++) begin
      real keys;
      real bytes;
      if (packet_times[s].size() <= last) continue;
      keys = key_rate(s, first, last, bytes);
      $display("slice %0d: %.4f keys per cycle, %.3f bytes per cycle", s, keys, bytes);
      if (keys < lowest_keys) lowest_keys = keys;
      if (keys > highest_keys) highest_keys = keys;
      if (bytes < lowest_bytes) lowest_bytes = bytes;
      if (keys < target) fail($sformatf("slice %0d issued %.4f keys per cycle, below %.3f", s, keys, target));
      if (keys > bound * (1.0 + margin))
        fail($sformatf("slice %0d issued %.4f keys per cycle, above the %.3f that the value channel allows", s,
                       keys, bound));
    end
    $display("FIGURE value_channel_busy %.4f", lowest_busy);
    $display("FIGURE bound_keys_per_cycle %.4f", lowest_keys);
    $display("FIGURE bound_keys_per_cycle_max %.4f", highest_keys);
    $display("FIGURE bound_bytes_per_cycle %.3f", lowest_bytes);
  endtask

  // Cycles with value{c}_rready low over the row's steady window, moved on by
  // the lookup loop as the value beats are, and the edges of the first beats
  // after the edges that take their lookup responses
  task automatic report_value_ready(input int first, input int last);
    real highest;
    highest = 0.0;
    for (int r = 0; r < 2; r++) begin
      longint start;
      longint stop;
      int low;
      real share;
      start = 0;
      stop = cycle;
      for (int s = 4 * r; s < 4 * r + 4; s++) begin
        if (packet_times[s].size() <= last) continue;
        if (packet_times[s][first] > start) start = packet_times[s][first];
        if (packet_times[s][last] < stop) stop = packet_times[s][last];
      end
      if (stop <= start) begin
        fail($sformatf("no steady state common to the slices of row %0d", r));
        continue;
      end
      low = count_between(value_blocked_times[r], start + VALUE_LAG, stop + VALUE_LAG);
      share = 100.0 * real'(low) / real'(stop - start);
      $display("value channel %0d: rready low in %0d of %0d steady cycles, %.1f%%", r, low, stop - start, share);
      if (share > highest) highest = share;
    end
    $display("FIGURE value_rready_low_pct %.1f", highest);
    $display("FIGURE value_first_edge_min %0d", value_first_gap_min);
    $display("FIGURE value_first_edge_max %0d", value_first_gap_max);
  endtask

  task automatic test_misses();
    int first;
    int last;
    int part;
    real lowest;
    run_phase(0);
    drain(200);
    first = get_setting("window_first", 4);
    last = get_setting("window_last", 20);
    part = get_setting("part_packets", 32);
    $display("all misses:");
    report_key_rates(3, 4, first, last, "misses_all_keys_per_cycle", "misses_all_bytes_per_cycle");
    $display("one hit in two:");
    report_key_rates(3, 4, part + first, part + last, "misses_half_keys_per_cycle", "misses_half_bytes_per_cycle");
    $display("FIGURE lookup_occupancy_max %0d", outstanding_max);
  endtask

  task automatic test_linerate();
    real lowest;
    run_phase(0);
    drain(200);
    lowest = 1.0e9;
    for (int s = 0; s < SLICES; s++) begin
      int first;
      int last;
      longint bytes;
      real rate;
      first = get_setting("first_beat", 16);
      last = get_setting($sformatf("last_full_beat_%0d", s), 0);
      if (last <= first || beat_times[s].size() <= last) begin
        fail($sformatf("slice %0d: line-rate window of beats %0d to %0d is empty", s, first, last));
        continue;
      end
      bytes = 0;
      for (int i = first; i < last; i++) bytes += beat_sizes[s][i];
      rate = real'(bytes) / real'(beat_times[s][last] - beat_times[s][first]);
      $display("slice %0d: beats %0d to %0d, %0d bytes in %0d cycles, %.3f bytes per cycle, %0d cycles with a beat waiting for a credit",
               s, first, last, bytes, beat_times[s][last] - beat_times[s][first], rate, credit_starved[s]);
      if (rate < lowest) lowest = rate;
      if (rate < 16.0) fail($sformatf("slice %0d took %.3f bytes per cycle, below 16", s, rate));
    end
    $display("FIGURE linerate_bytes_per_cycle %.3f", lowest);
  endtask

  task automatic test_fabric();
    reply_latency_bound = get_setting("end_bound", 3000);
    value_stall_bound = get_setting("stall_bound", 200);
    value_stall_check = 1;
    run_phase(0);
    drain(200);
    value_stall_check = 0;
    $display("FIGURE fabric_reply_cycles_max %0d", reply_latency_max);
    $display("FIGURE fabric_value_stall_max %0d", value_stall_max);
  endtask

  task automatic test_edge();
    fork
      register_check(32'h0);
    join_none
    run_phase(0);
    drain(200);

    // isolated keys for the lookup latency, the punt load, then keys within
    // one packet and cut by a packet end, timed at the ports
    for (int number = 1; number < phases && number < get_setting("leading_first_phase", phases); number++) begin
      longint start;
      bit     timed;
      start = cycle;
      timed = number == get_setting("cut_reference_phase", -1) || number == get_setting("cut_phase", -1);
      packet_gap = timed ? get_setting("cut_packet_gap", 40) : 0;
      beat_gap = timed ? get_setting("cut_beat_gap", 3) : 0;
      run_phase(number);
      drain(200);
      packet_gap = 0;
      beat_gap = 0;
      if (number == get_setting("punt_phase", -1)) check_punt_share(start);
      if (number == get_setting("cut_phase", -1)) check_cut_keys(get_setting("cut_reference_phase", -1), number);
    end
    run_leading_cases();
  endtask

  // ==========================================================================
  // Keys cut by a packet end
  // ==========================================================================
  function automatic int slice_packet(int number, int s, int position);
    int seen;
    seen = 0;
    foreach (packets[i]) begin
      if (packets[i].phase != number || packets[i].slice != s) continue;
      if (seen == position) return i;
      seen++;
    end
    return -1;
  endfunction

  function automatic int next_packet(int index);
    for (int i = index + 1; i < packets.size(); i++)
      if (packets[i].phase == packets[index].phase && packets[i].slice == packets[index].slice &&
          packets[i].conn == packets[index].conn)
        return i;
    return -1;
  endfunction

  // The key is timed from the beat that holds the byte ending it: its last
  // byte, or the separator that opens the next packet where the packet ends
  // right after the key. The cut is the number of key bytes in the packet
  // before, with 0 for a key that opens a packet, the key's length for a cut
  // before the CR and one more for a cut between CR and LF; -1 marks a key
  // within one packet.
  function automatic bit key_timing(input int index, output int cut, output int column, output int word,
                                    output longint edges);
    lookup_t lookup;
    int      packet;
    int      offset;
    int      beat;
    lookup = lookups[index];
    cut = -1;
    column = lookup.slice % 4;
    word = 0;
    edges = 0;
    packet = slice_packet(lookup.phase, lookup.slice, lookup.packet);
    if (packet < 0) return 0;
    offset = lookup.last_byte;
    if (lookup.same_packet == 0) begin
      cut = lookup.length;
      packet = next_packet(packet);
      offset = 0;
      if (packet < 0) return 0;
    end else if (lookup.length > lookup.last_byte + 1) begin
      cut = lookup.length - lookup.last_byte - 1;
    end else if (lookup.length == lookup.last_byte + 1) begin
      cut = 0;
    end else if (lookup.last_byte + 2 == packets[packet].length &&
                 pool[beat_offset[packets[packet].first_beat] + lookup.last_byte + 1] == 8'h0d) begin
      cut = lookup.length + 1;
    end

    beat = packets[packet].first_beat;
    while (offset >= beat_length[beat]) begin
      offset -= beat_length[beat];
      beat++;
    end
    word = offset / 16;
    if (!beat_taken.exists(beat) || !request_edge.exists(index)) return 0;
    edges = request_edge[index] - beat_taken[beat];
    return 1;
  endfunction

  function automatic string cut_name(int cut, int length);
    if (cut == 0) return "after get";
    if (cut == length) return "before the CR";
    if (cut == length + 1) return "between CR and LF";
    return $sformatf("after %0d bytes", cut);
  endfunction

  // In an idle slice of column c, the word holding bytes 16i to 16i+15 of a
  // beat enters the scanner at the (5 + c + i)th edge after the edge that
  // takes the beat, and the key's request with last must be at the port by
  // the (14 + c + i)th edge, 8 cycles after the word. Keys within one packet
  // over 48 bytes are allowed ceil(L/16) + 8 cycles, and the same key cut by
  // a packet end may take no longer than the worst of them.
  task automatic check_cut_keys(input int reference, input int number);
    int    whole_worst [int];
    int    cut_worst [int];
    string cut_where [int];
    int    by_cut [int][int];
    int    cut_count [int];
    int    cut_late [int];
    int    worst_48;
    int    worst_all;
    int    whole_48;
    int    whole_all;
    int    timed;
    int    saved_max;
    saved_max = max_errors;
    max_errors = errors + 10000;
    worst_48 = 0;
    worst_all = 0;
    whole_48 = 0;
    whole_all = 0;
    timed = 0;

    // keys within one packet
    foreach (lookups[i]) begin
      int     cut;
      int     column;
      int     word;
      longint edges;
      int     cycles;
      int     length;
      if (lookups[i].phase != reference) continue;
      length = lookups[i].length;
      if (!key_timing(i, cut, column, word, edges)) begin
        fail($sformatf("slice %0d key of %0d bytes within one packet: no request or beat time", lookups[i].slice,
                       length));
        continue;
      end
      cycles = int'(edges) - 6 - column - word;
      timed++;
      if (!whole_worst.exists(length) || cycles > whole_worst[length]) whole_worst[length] = cycles;
      if (length <= 48 && cycles > whole_48) whole_48 = cycles;
      if (cycles > whole_all) whole_all = cycles;
      if (cut != -1) fail($sformatf("slice %0d key of %0d bytes in the one-packet phase reads as cut", lookups[i].slice,
                                    length));
      if (length <= 48 && cycles > 8) begin
        blame_slice = lookups[i].slice;
        fail($sformatf("slice %0d key of %0d bytes within one packet, last byte in word %0d: request at edge %0d, limit %0d",
                       lookups[i].slice, length, word, edges, 14 + column + word));
        blame_slice = -1;
      end
      if (length > 48 && cycles > (length + 15) / 16 + 8) begin
        blame_slice = lookups[i].slice;
        fail($sformatf("slice %0d key of %0d bytes within one packet, last byte in word %0d: %0d cycles after the word, over %0d",
                       lookups[i].slice, length, word, cycles, (length + 15) / 16 + 8));
        blame_slice = -1;
      end
    end

    // the same lengths cut by a packet end
    foreach (lookups[i]) begin
      int     cut;
      int     column;
      int     word;
      longint edges;
      int     cycles;
      int     length;
      bit     late;
      if (lookups[i].phase != number) continue;
      length = lookups[i].length;
      if (!key_timing(i, cut, column, word, edges) || cut < 0) begin
        fail($sformatf("slice %0d cut key of %0d bytes: no request, beat time or cut", lookups[i].slice, length));
        continue;
      end
      cycles = int'(edges) - 6 - column - word;
      timed++;
      if (!cut_count.exists(length)) begin
        cut_count[length] = 0;
        cut_late[length] = 0;
        cut_worst[length] = cycles;
        cut_where[length] = "";
      end
      cut_count[length]++;
      by_cut[length][cut] = cycles;
      if (cut_where[length] == "" || cycles > cut_worst[length]) begin
        cut_worst[length] = cycles;
        cut_where[length] = $sformatf("%s, column %0d, word %0d, edge %0d against %0d", cut_name(cut, length), column,
                                      word, edges, 14 + column + word);
      end
      if (length <= 48 && cycles > worst_48) worst_48 = cycles;
      if (cycles > worst_all) worst_all = cycles;
      if (length <= 48) late = edges > 14 + column + word;
      else late = !whole_worst.exists(length) || cycles > whole_worst[length];
      if (late) cut_late[length]++;
    end

    foreach (cut_count[length]) begin
      string reference_text;
      string cycles_text;
      cycles_text = "";
      foreach (by_cut[length][cut]) cycles_text = {cycles_text, $sformatf(" %0d:%0d", cut, by_cut[length][cut])};
      reference_text = whole_worst.exists(length) ? $sformatf("%0d", whole_worst[length]) : "none";
      $display("cut keys of %0d bytes: worst %0d cycles after the word (%s), within one packet %s, %0d of %0d cuts late",
               length, cut_worst[length], cut_where[length], reference_text, cut_late[length], cut_count[length]);
      $display("  cycles by cut:%s", cycles_text);
      if (by_cut[length].size() != length + 2)
        fail($sformatf("cut keys of %0d bytes: %0d cut points timed, %0d expected", length, by_cut[length].size(),
                       length + 2));
      if (cut_late[length] != 0) begin
        if (length <= 48)
          fail($sformatf("cut keys of %0d bytes: %0d of %0d cuts miss the limit of 8 cycles after the word, worst %0d (%s)",
                         length, cut_late[length], cut_count[length], cut_worst[length], cut_where[length]));
        else
          fail($sformatf("cut keys of %0d bytes: %0d of %0d cuts later than the key within one packet (%s cycles), worst %0d (%s)",
                         length, cut_late[length], cut_count[length], reference_text, cut_worst[length], cut_where[length]));
      end
    end
    $display("FIGURE cut_keys_timed %0d", timed);
    $display("FIGURE cut_key_latency_max_48 %0d", worst_48);
    $display("FIGURE cut_key_latency_max %0d", worst_all);
    $display("FIGURE one_packet_key_latency_max_48 %0d", whole_48);
    $display("FIGURE one_packet_key_latency_max %0d", whole_all);
    if (cut_count.size() == 0 || whole_worst.size() == 0) fail("cut keys: no key timed");
    max_errors = saved_max;
  endtask

  // ==========================================================================
  // Lines behind long runs of separators
  // ==========================================================================
  // A run of four or more spaces and CRs is shown by its bytes and length
  function automatic string show_runs(int offset, int length);
    string text;
    int i;
    text = "";
    i = 0;
    while (i < length) begin
      int run;
      bit mixed;
      run = 0;
      mixed = 0;
      while (i + run < length && (pool[offset + i + run] == 8'h20 || pool[offset + i + run] == 8'h0d)) begin
        if (pool[offset + i + run] != pool[offset + i]) mixed = 1;
        run++;
      end
      if (run >= 4) begin
        text = {text, mixed ? "<20|0d>" : show(offset + i, 1), $sformatf("*%0d", run)};
        i += run;
      end else begin
        text = {text, show(offset + i, 1)};
        i++;
      end
    end
    return text;
  endfunction

  function automatic int slice_work_left(int s);
    int left;
    left = packet_queue[s].size() + lookup_queue[s].size() + answer_due[s].size() + value_jobs[s].size();
    if (credits[s] != 4) left++;
    for (int c = 0; c < conn_count; c++) left += reply_queue[s][c].size() + punt_queue[s][c].size();
    return left;
  endfunction

  // Each phase after the first named one starts after a core reset and holds
  // at most one case per slice. A case fails on any failed check of its
  // slice's outputs, or on expected work of its slice left at the end.
  task automatic run_leading_cases();
    int first;
    int cases;
    int passed;
    int saved_max;
    first = get_setting("leading_first_phase", phases);
    cases = 0;
    passed = 0;
    saved_max = max_errors;
    max_errors = errors + 100000;
    for (int number = first; number < phases; number++) begin
      int case_packet [SLICES];
      int loose_before;
      core_reset(8);
      for (int s = 0; s < SLICES; s++) slice_errors[s] = 0;
      loose_before = loose_errors;
      load_phase(number);
      for (int s = 0; s < SLICES; s++) case_packet[s] = (packet_queue[s].size() != 0) ? packet_queue[s][0] : -1;
      phase_active = 1;
      @(posedge clk);
      while (!phase_done() && cycle - last_progress < 400) @(posedge clk);

      // late beats of a case still count against it
      repeat (100) @(posedge clk);
      phase_active = 0;
      for (int s = 0; s < SLICES; s++) begin
        int left;
        string input_text;
        if (case_packet[s] < 0) continue;
        left = slice_work_left(s);
        if (left != 0) begin
          blame_slice = s;
          fail($sformatf("leading separators phase %0d slice %0d: %0d expected packets, lookups, replies or punts left",
                         number, s, left));
          blame_slice = -1;
        end
        input_text = "";
        foreach (packets[i]) begin
          if (packets[i].phase != number || packets[i].slice != s) continue;
          input_text = {input_text, " [", show_runs(beat_offset[packets[i].first_beat], packets[i].length), "]"};
        end
        cases++;
        if (slice_errors[s] == 0 && loose_errors == loose_before) passed++;
        $display("leading separators case %0d (phase %0d, slice %0d, connection %0d): %s, packets%s", cases, number, s,
                 packets[case_packet[s]].conn, (slice_errors[s] == 0 && loose_errors == loose_before) ? "pass" : "FAIL",
                 input_text);
      end
    end
    core_reset(8);
    repeat (10) @(posedge clk);
    max_errors = saved_max;
    $display("leading separators: %0d of %0d cases pass", passed, cases);
    if (passed != cases) fail($sformatf("leading separators: %0d of %0d cases fail", cases - passed, cases));
  endtask

  // Both rows' punt lanes are full, so the punt port must alternate between
  // them until the first row runs out of punted commands.
  task automatic check_punt_share(input longint start);
    longint first;
    longint stop;
    int     beats [2];
    real    share_min;
    first = cycle;
    stop = cycle;
    for (int r = 0; r < 2; r++) begin
      longint last;
      last = 0;
      foreach (punt_times[r][i]) begin
        if (punt_times[r][i] < start) continue;
        if (punt_times[r][i] < first) first = punt_times[r][i];
        last = punt_times[r][i];
      end
      if (last < stop) stop = last;
    end
    for (int r = 0; r < 2; r++) beats[r] = count_between(punt_times[r], first, stop);
    share_min = real'(get_setting("punt_share_min_permille", 400)) / 1000.0;
    if (stop <= first || beats[0] + beats[1] == 0) begin
      fail("punt share: no span in which both rows punt");
      return;
    end
    $display("punt port: rows 0 and 1 take %0d and %0d beats in %0d cycles", beats[0], beats[1], stop - first);
    $display("FIGURE punt_row_share_min %.3f", real'((beats[0] < beats[1]) ? beats[0] : beats[1]) /
                                               real'(beats[0] + beats[1]));
    for (int r = 0; r < 2; r++)
      if (real'(beats[r]) < share_min * real'(beats[0] + beats[1]))
        fail($sformatf("punt port: row %0d took %0d of %0d beats while both rows punted, below %.2f", r, beats[r],
                       beats[0] + beats[1], share_min));
  endtask

  task automatic test_random();
    random_ready = 1;
    run_phase(0);
    random_ready = 0;
    drain(300);
    if (reopens_held == 0) fail("the random mix reopened no connection while a clear of its earlier use was open");
  endtask

  task automatic test_fence();
    logic [15:0] count_before;
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    int polls;
    bit busy_in_reset;
    int saved_max;

    run_phase(0);
    if (!core_reset_clear_ready) fail("the punt whose clear meets a core reset never left");
    pclk_edge();
    apb_write(ADDR_SCRATCH, 32'h0f0f_1234, error);

    // write the clear, then pull rst_n before it can reach the core
    host_pause = 1;
    while (!host_idle) pclk_edge();
    pclk_edge();
    wait_not_busy(count_before);
    value = {5'b0, 3'(core_reset_clear.slice), 2'b0, 6'(core_reset_clear.conn), 16'(core_reset_clear.seq)};
    apb_core_reset_after = 1;
    apb_write(ADDR_FENCE_CLEAR, value, error);
    core_resets++;
    forget_core_state();
    if (error) fail("FENCE_CLEAR write before the core reset got pslverr");
    fork
      begin
        logic [31:0] status_in_reset;
        bit inside_error;
        pclk_edge();
        apb_read(ADDR_FENCE_STATUS, status_in_reset, inside_error);
        busy_in_reset = status_in_reset[0];
      end
    join_none
    repeat (60) @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    polls = 0;
    do begin
      pclk_edge();
      apb_read(ADDR_FENCE_STATUS, status, error);
      polls++;
    end while ((status[0] || status[31:16] != count_before + 16'd1) && polls < 400);
    if (!busy_in_reset) fail("FENCE_STATUS busy was not 1 while the core was in reset");
    if (status[0] || status[31:16] != count_before + 16'd1) fail("clear written before the core reset never completes");
    else if (status[2:1] != 2'b10)
      fail($sformatf("clear cut by a core reset: lifted %0d dropped %0d, expected dropped", status[1], status[2]));
    apb_expect(ADDR_SCRATCH, 32'h0f0f_1234, 0, "SCRATCH kept across the core reset");
    host_pause = 0;

    run_phase(1);
    drain(200);

    // A core reset of three cycles that starts after the write and before the
    // request rises ends before the request reaches the core. The request's
    // drop mark then makes the core answer it as dropped.
    host_pause = 1;
    while (!host_idle) pclk_edge();
    pclk_edge();
    wait_not_busy(count_before);
    apb_core_reset_after = 1;
    apb_write(ADDR_FENCE_CLEAR, {5'b0, 3'd2, 2'b0, 6'd9, 16'd0}, error);
    core_resets++;
    forget_core_state();
    repeat (3) @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    polls = 0;
    do begin
      pclk_edge();
      apb_read(ADDR_FENCE_STATUS, status, error);
      polls++;
    end while ((status[0] || status[31:16] != count_before + 16'd1) && polls < 400);
    if (status[0] || status[31:16] != count_before + 16'd1) fail("clear written before a short core reset never completes");
    else if (status[2:1] != 2'b10)
      fail($sformatf("clear cut by a short core reset: lifted %0d dropped %0d, expected dropped", status[1], status[2]));
    host_pause = 0;

    // both sweeps run to their ends and count their failed rounds
    saved_max = max_errors;
    max_errors = errors + 100000;
    reset_sweep();
    race_sweep();
    max_errors = saved_max;
    if (errors >= max_errors) fail("fence sweeps failed");
  endtask

  // ==========================================================================
  // Fence clears written in the last cycles of a core reset
  // ==========================================================================
  // The first edge with ready high after the release must take the round's
  // first beat, so the blank line is sent in the cycle that ready rises.
  bit first_beat_watch;
  int first_beat_slice;

  always @(posedge clk) begin
    if (first_beat_watch && rst_n && ing_tready[first_beat_slice / 4] === 1'b1) begin
      first_beat_watch <= 0;
      if (ing_tvalid[first_beat_slice / 4] !== 1'b1 || int'(ing_tdest[first_beat_slice / 4]) != first_beat_slice)
        fail($sformatf("reset sweep: no beat for slice %0d waits on ingress%0d when its ready rises", first_beat_slice,
                       first_beat_slice / 4));
    end
  end

  // Round k writes its clear so that the transfer ends 0.3 to 11 ns before
  // rst_n rises, with rst_n low for 8 to 40 cycles, and at least 0.5 ns
  // longer than that. The round passes when the clear ends with dropped 1
  // and lifted 0, and the get sent after the reset is punted behind the
  // standing fence of the blank line.
  task automatic reset_sweep();
    int first;
    int variants;
    int rounds;
    int passed;
    first = get_setting("reset_sweep_phase", -1);
    variants = get_setting("reset_sweep_variants", 0);
    rounds = get_setting("reset_sweep_rounds", 36);
    if (first < 0 || variants < 1 || rounds < 2) begin
      fail("case file holds no sweep of clears against a core reset");
      return;
    end
    passed = 0;
    host_pause = 1;
    while (!host_idle) pclk_edge();
    for (int k = 0; k < rounds; k++) begin
      int          fenced_phase;
      int          after_phase;
      int          s;
      int          c;
      real         before_ns;
      int          low_cycles;
      real         reference_ns;
      real         fall_ns;
      real         write_end_ns;
      logic [15:0] count_before;
      logic [31:0] status;
      logic [31:0] value;
      bit          error;
      int          polls;
      int          errors_before;
      bit          ok;
      fenced_phase = first + 2 * (k % variants);
      after_phase = fenced_phase + 1;
      errors_before = errors;
      before_ns = 0.3 + 10.7 * real'(k) / real'(rounds - 1);
      low_cycles = 8 + (k * 11) % 33;
      while (real'(low_cycles) * period_ns < before_ns + 0.5) low_cycles++;

      // fence the connection at 0
      run_phase(fenced_phase);
      s = packets[packet_queue_first(fenced_phase)].slice;
      c = packets[packet_queue_first(fenced_phase)].conn;
      value = {5'b0, 3'(s), 2'b0, 6'(c), 16'd0};
      wait_not_busy(count_before);

      // The write is posted 2.5 ns after a pclk edge, so its transfer ends
      // 30 ns after that edge; rst_n falls before and rises after that end.
      @(posedge pclk);
      reference_ns = $realtime;
      fall_ns = 30.0 + before_ns - real'(low_cycles) * period_ns;
      fork
        begin
          #(fall_ns);
          rst_n = 1'b0;
          core_resets++;
          forget_core_state();
          load_phase(after_phase);
          phase_active = 1;
          first_beat_slice = s;
          first_beat_watch = 1;
        end
      join_none
      #2.5;
      release_after_ns = before_ns;
      apb_write(ADDR_FENCE_CLEAR, value, error);
      write_end_ns = transfer_end_ns;
      if (error) fail($sformatf("reset sweep round %0d: FENCE_CLEAR write got pslverr", k));
      wait (rst_n === 1'b1);
      if (write_end_ns - reference_ns < 29.9 || write_end_ns - reference_ns > 30.1 ||
          reference_ns + fall_ns >= write_end_ns)
        fail($sformatf("reset sweep round %0d: the write ended %.3f ns after the reference edge and rst_n fell at %.3f ns",
                       k, write_end_ns - reference_ns, fall_ns));

      polls = 0;
      do begin
        apb_read(ADDR_FENCE_STATUS, status, error);
        polls++;
      end while ((status[0] || status[31:16] != count_before + 16'd1) && polls < 400);
      if (status[0] || status[31:16] != count_before + 16'd1)
        fail($sformatf("reset sweep round %0d: clear never completes (FENCE_STATUS %08h)", k, status));
      else if (status[2:1] != 2'b10)
        fail($sformatf("reset sweep round %0d: clear written %.2f ns before rst_n rose, %0d cycles low: lifted %0d dropped %0d, expected dropped",
                       k, release_ns - write_end_ns, low_cycles, status[1], status[2]));

      // the blank line and the get after the reset
      while (!phase_done() && cycle - last_progress < 400) @(posedge clk);
      repeat (60) @(posedge clk);
      phase_active = 0;
      if (!phase_done()) fail($sformatf("reset sweep round %0d: expected work left:%s", k, pending_summary()));
      ok = errors == errors_before;
      if (ok) passed++;
      // a failed round may leave a lookup that nobody answers
      else core_reset(8);
      $display("reset sweep round %0d: slice %0d connection %0d, clear written %.2f ns before rst_n rose, %0d cycles low: lifted %0d dropped %0d, %s",
               k, s, c, release_ns - write_end_ns, low_cycles, status[1], status[2], ok ? "pass" : "FAIL");
    end
    core_reset(8);
    repeat (10) @(posedge clk);
    host_pause = 0;
    $display("clears against a core reset: %0d of %0d rounds pass", passed, rounds);
    if (passed != rounds) fail($sformatf("clears against a core reset: %0d of %0d rounds fail", rounds - passed, rounds));
  endtask

  function automatic int packet_queue_first(int number);
    foreach (packets[i]) if (packets[i].phase == number) return i;
    return -1;
  endfunction

  // ==========================================================================
  // A fence clear against the punt decision of a get
  // ==========================================================================
  // Does the round's record match phase number's punts, lookups and replies
  // of slice s connection c?
  function automatic bit race_matches(int number, int s, int c);
    int count;
    count = 0;
    foreach (punts[i]) begin
      if (punts[i].phase != number || punts[i].slice != s || punts[i].conn != c) continue;
      if (count >= race_punt_seq.size()) return 0;
      if (race_punt_seq[count] != punts[i].seq || race_punt_data[count] != key_text(punts[i].offset, punts[i].length))
        return 0;
      count++;
    end
    if (count != race_punt_seq.size() || race_punt_open != "") return 0;
    count = 0;
    foreach (lookups[i]) begin
      if (lookups[i].phase != number || lookups[i].slice != s) continue;
      if (count >= race_keys.size() || race_keys[count] != key_text(lookups[i].offset, lookups[i].length)) return 0;
      count++;
    end
    if (count != race_keys.size()) return 0;
    count = 0;
    foreach (replies[i]) begin
      if (replies[i].phase != number || replies[i].slice != s || replies[i].conn != c) continue;
      if (count >= race_reply_seq.size()) return 0;
      if (race_reply_seq[count] != replies[i].seq || race_reply_data[count] != key_text(replies[i].offset, replies[i].length))
        return 0;
      count++;
    end
    return count == race_reply_seq.size() && race_reply_open == "";
  endfunction

  function automatic string race_record();
    string text;
    text = "";
    foreach (race_punt_seq[i]) text = {text, $sformatf(" punt %0d '%s'", race_punt_seq[i], escaped(race_punt_data[i]))};
    foreach (race_keys[i]) text = {text, $sformatf(" lookup '%s'", race_keys[i])};
    foreach (race_reply_seq[i]) text = {text, $sformatf(" reply %0d", race_reply_seq[i])};
    if (race_punt_open != "") text = {text, " and a punt without tlast"};
    if (race_reply_open != "") text = {text, " and a reply without tlast"};
    return text;
  endfunction

  // The get is released in quarter-cycle steps against the clear's write
  // over 48 cycles. Each round must end as one of the two legal orders:
  // lifted 0 with the get punted, or lifted 1 with the get looked up.
  task automatic race_sweep();
    int  first;
    int  variants;
    int  rounds;
    real start_ns;
    int  decision_first;
    int  clear_first;
    int  illegal;
    logic [31:0] status;
    first = get_setting("race_sweep_phase", -1);
    variants = get_setting("race_sweep_variants", 0);
    rounds = get_setting("race_sweep_rounds", 192);
    start_ns = real'(get_setting("race_start_ps", 0)) / 1000.0;
    if (first < 0 || variants < 1) begin
      fail("case file holds no sweep of clears against a punt decision");
      return;
    end
    decision_first = 0;
    clear_first = 0;
    illegal = 0;
    host_pause = 1;
    while (!host_idle) pclk_edge();
    for (int k = 0; k < rounds; k++) begin
      int          punted_phase;
      int          lifted_phase;
      int          s;
      int          c;
      real         release_at_ns;
      logic [15:0] count_before;
      logic [31:0] value;
      bit          error;
      int          polls;
      longint      waited;
      int          errors_before;
      errors_before = errors;
      punted_phase = first + 2 * (k % variants);
      lifted_phase = punted_phase + 1;
      s = packets[packet_queue_first(punted_phase)].slice;
      c = packets[packet_queue_first(punted_phase)].conn;
      race_capture = 1;
      race_slice = s;
      race_answer_phase = lifted_phase;
      race_keys.delete();
      race_punt_seq.delete();
      race_punt_data.delete();
      race_punt_open = "";
      race_reply_seq.delete();
      race_reply_data.delete();
      race_reply_open = "";

      // the delete fences the connection at 0, the get waits
      load_phase(punted_phase);
      held_packet = packet_queue[s][1];
      phase_active = 1;
      waited = cycle;
      while (race_punt_seq.size() == 0 && cycle - waited < 2000) @(posedge clk);
      if (k == 0) wait_not_busy(count_before);
      else count_before = status[31:16];

      // the clear's transfer ends 30 ns after the reference edge
      @(posedge pclk);
      release_at_ns = start_ns + real'(k) * period_ns / 4.0;
      value = {5'b0, 3'(s), 2'b0, 6'(c), 16'd0};
      fork
        begin
          #(release_at_ns);
          held_packet = -1;
        end
      join_none
      #2.5;
      apb_write(ADDR_FENCE_CLEAR, value, error);
      if (error) fail($sformatf("race sweep round %0d: FENCE_CLEAR write got pslverr", k));
      polls = 0;
      do begin
        apb_read(ADDR_FENCE_STATUS, status, error);
        polls++;
      end while ((status[0] || status[31:16] != count_before + 16'd1) && polls < 400);
      wait (held_packet == -1);

      // both outcomes take the get within a few hundred cycles
      waited = cycle;
      while (!(packet_queue[s].size() == 0 && credits[s] == 4 && answer_due[s].size() == 0 &&
               value_jobs[s].size() == 0 && (race_matches(punted_phase, s, c) || race_matches(lifted_phase, s, c))) &&
             cycle - waited < 600)
        @(posedge clk);
      repeat (16) @(posedge clk);
      phase_active = 0;

      if (status[0] || status[31:16] != count_before + 16'd1) begin
        illegal++;
        fail($sformatf("race sweep round %0d: clear never completes (FENCE_STATUS %08h)", k, status));
      end else if (status[2:1] == 2'b00 && race_matches(punted_phase, s, c)) begin
        decision_first++;
      end else if (status[2:1] == 2'b01 && race_matches(lifted_phase, s, c)) begin
        clear_first++;
      end else begin
        illegal++;
        fail($sformatf("race sweep round %0d: slice %0d connection %0d, get released %.2f ns after the reference edge: lifted %0d dropped %0d with%s, which neither order gives",
                       k, s, c, release_at_ns, status[1], status[2], race_record()));
      end
      race_capture = 0;
      if (errors != errors_before) core_reset(8);
    end
    core_reset(8);
    repeat (10) @(posedge clk);
    host_pause = 0;
    $display("clear against a punt decision: %0d rounds, %0d with the decision first, %0d with the clear first, %0d in neither order",
             rounds, decision_first, clear_first, illegal);
    if (decision_first == 0 || clear_first == 0)
      fail("clear against a punt decision: the sweep does not reach both orders, so it does not cross the meeting");
    if (illegal != 0) fail($sformatf("clear against a punt decision: %0d of %0d rounds fail", illegal, rounds));
  endtask

  task automatic test_core_reset();
    bit error;
    longint armed;
    bit reached;
    pclk_edge();
    apb_write(ADDR_SCRATCH, 32'h5eed_0001, error);

    load_phase(0);
    phase_active = 1;
    while (!mark_seen[MARK_CORE_RESET]) @(posedge clk);

    // pull rst_n once lookups are outstanding and a slice holds ingress beats
    armed = cycle;
    reached = 0;
    while (cycle - armed < 3000) begin
      int waiting;
      int buffered;
      waiting = 0;
      buffered = 0;
      for (int s = 0; s < SLICES; s++) begin
        waiting += outstanding[s];
        if (credits[s] < 4) buffered++;
      end
      if (waiting > 0 && buffered > 0) begin
        reached = 1;
        $display("core reset at cycle %0d: %0d lookups outstanding, %0d slices hold ingress beats", cycle, waiting,
                 buffered);
        break;
      end
      @(posedge clk);
    end
    if (!reached) fail("core reset: no cycle with lookups outstanding and beats in an ingress buffer");

    core_reset(12);
    load_phase(1);
    phase_active = 1;
    while (!phase_done()) @(posedge clk);
    phase_active = 0;
    drain(200);
    for (int s = 0; s < SLICES; s++)
      if (credits[s] != 4) fail($sformatf("slice %0d holds %0d credits after the run", s, credits[s]));
    pclk_edge();
    apb_expect(ADDR_SCRATCH, 32'h5eed_0001, 0, "SCRATCH kept across the core reset");
  endtask

  task automatic test_apb_reset();
    bit error;
    random_ready = 1;
    pclk_edge();
    apb_write(ADDR_SCRATCH, 32'hcafe_0001, error);
    load_phase(0);
    phase_active = 1;
    repeat (2500) @(posedge clk);

    // presetn alone while traffic runs, with no clear in flight
    host_pause = 1;
    while (!host_idle) pclk_edge();
    pclk_edge();
    #2.7;
    presetn = 1'b0;
    repeat (4) pclk_edge();
    #3.9;
    presetn = 1'b1;
    repeat (3) pclk_edge();
    apb_expect(ADDR_ID, ID_VALUE, 0, "ID as the first transfer after presetn");
    apb_expect(ADDR_SCRATCH, 32'h0, 0, "SCRATCH default after presetn");
    apb_expect(ADDR_FENCE_STATUS, 32'h0, 0, "FENCE_STATUS default after presetn");
    register_check(32'h0);
    host_pause = 0;

    while (!phase_done()) @(posedge clk);
    phase_active = 0;
    random_ready = 0;
    drain(300);
  endtask

  // ==========================================================================
  // Start state of the testbench's own variables
  // ==========================================================================
  // Set explicitly, because netlist runs may start every variable at random.
  function automatic void init_state();
    errors = 0;
    blame_slice = -1;
    loose_errors = 0;
    for (int s = 0; s < 8; s++) slice_errors[s] = 0;
    cycle = 0;
    reset_edges = 0;
    phase = 0;
    phase_active = 0;
    ingress_hold = 0;
    held_packet = -1;
    first_beat_watch = 0;
    first_beat_slice = 0;
    race_capture = 0;
    race_slice = -1;
    random_ready = 0;
    host_pause = 0;
    apb_lock = 0;
    apb_core_reset_after = 0;
    core_reset_clear_ready = 0;
    core_resets = 0;
    reset_release_cycle = 0;
    clears_done = 0;
    egress_beats = 0;
    punt_beats = 0;
    reopens = 0;
    reopens_held = 0;
    packet_gap = 0;
    beat_gap = 0;
    outstanding_max = 0;
    reply_latency_max = 0;
    reply_latency_bound = 0;
    value_stall_max = 0;
    value_stall_check = 0;
    value_stall_bound = 0;
    value_order = VALUE_IN_TURN;
    value_first_edge = 2;
    value_first_gap_min = 64'sd1 << 40;
    value_first_gap_max = -1;
    last_progress = 0;
    punt_held = 0;
    for (int i = 0; i < 8; i++) mark_seen[i] = 0;
    for (int r = 0; r < 2; r++) begin
      presenting[r] = 0;
      presented_slice[r] = 0;
      round[r] = 0;
      value_presenting[r] = 0;
      value_slice[r] = 4 * r;
      value_round[r] = 0;
      value_stall_run[r] = 0;
      egress_block[r] = 0;
      egress_block_until[r] = 0;
      egress_held[r] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      credits[s] = 4;
      beat_index[s] = 0;
      credit_starved[s] = 0;
      slice_taken[s] = 0;
      request_shown[s] = 0;
      reopen_held[s] = 0;
      outstanding[s] = 0;
      key_done_prefix[s] = 0;
      keys_issued[s] = 0;
      value_beat[s] = 0;
    end
  endfunction

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    string case_name;
    string path;
    int    corrupt_reply;
    init_state();
    max_errors = 1;
    seed = 1;
    rst_n = 1'b0;
    presetn = 1'b0;
    host_pause = 0;
    random_ready = 0;
    phase_active = 0;
    ingress_hold = 0;
    watchdog_limit = 200000;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($urandom(seed));
    case_name = (test_name == "random") ? $sformatf("random_%0d", seed) : test_name;
    path = {"tests/cases/", case_name, ".txt"};
    load_case(path);

    // Failing case of the reply check: one expected reply byte is flipped
    if ($value$plusargs("corrupt_reply=%d", corrupt_reply) && corrupt_reply >= 0 && corrupt_reply < replies.size()) begin
      pool[replies[corrupt_reply].offset] ^= 8'h01;
      $display("expected byte 0 of reply %0d flipped", corrupt_reply);
    end
    watchdog_limit = get_setting("watchdog", 60000);
    value_order = get_setting("value_order", VALUE_IN_TURN);
    value_first_edge = get_setting("value_first_edge", 2);

    repeat (10) @(posedge clk);
    #(period_ns * 0.3);
    presetn = 1'b1;
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    repeat (4) pclk_edge();
    run_start = cycle;

    case (test_name)
      "workload":   test_workload();
      "virus":      test_virus();
      "value_bound": test_value_bound();
      "linerate":   test_linerate();
      "fabric":     test_fabric();
      "misses":     test_misses();
      "fence":      test_fence();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "edge":       test_edge();
      "random":     test_random();
      default:      fail({"unknown test ", test_name});
    endcase

    for (int s = 0; s < SLICES; s++)
      if (credits[s] != 4) fail($sformatf("slice %0d holds %0d credits at the end", s, credits[s]));
    -> run_ending;
    #1.0;
    $display("egress beats %0d, punt beats %0d, clears %0d, lookup occupancy max %0d", egress_beats, punt_beats,
             clears_done, outstanding_max);
    $display("reopened connections %0d, of which %0d waited for a clear of the earlier use", reopens, reopens_held);
    $display("FIGURE cycles %0d", cycle - run_start);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
