// ----------------------------------------------------------------------------
// tb_slice.sv  Slice wiring test of lanes, credits and punts
// ----------------------------------------------------------------------------
module tb_slice;

  localparam int COMMANDS = 120;

  // Line ends are built from their codes, because simulators differ on the
  // escape for CR in a string literal.
  localparam string CRLF = {8'h0d, 8'h0a};

  logic clk;
  logic rst_n;
  int   errors;
  int   cycle;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         ing_w_valid;
  logic [511:0] ing_w_data;
  logic [6:0]   ing_w_bytes;
  logic         ing_w_last;
  logic         ing_w_open;
  logic [5:0]   ing_w_conn;
  logic [1:0]   ing_w_hops;
  logic         ing_e_valid;
  logic [511:0] ing_e_data;
  logic [6:0]   ing_e_bytes;
  logic         ing_e_last;
  logic         ing_e_open;
  logic [5:0]   ing_e_conn;
  logic [1:0]   ing_e_hops;
  logic         ingress_credit;
  logic         val_w_valid;
  logic         val_w_ready;
  logic [511:0] val_w_data;
  logic         val_w_last;
  logic         val_w_error;
  logic [1:0]   val_w_hops;
  logic         val_n_valid;
  logic         val_n_ready;
  logic [511:0] val_n_data;
  logic         val_n_last;
  logic         val_n_error;
  logic [1:0]   val_n_hops;
  logic         val_e_valid;
  logic         val_e_ready;
  logic [511:0] val_e_data;
  logic         val_e_last;
  logic         val_e_error;
  logic [1:0]   val_e_hops;
  logic         eg_e_valid;
  logic         eg_e_ready;
  logic [511:0] eg_e_data;
  logic [6:0]   eg_e_bytes;
  logic         eg_e_last;
  logic         eg_e_error;
  logic [5:0]   eg_e_conn;
  logic [15:0]  eg_e_seq;
  logic [1:0]   eg_e_hops;
  logic         eg_w_valid;
  logic         eg_w_ready;
  logic [511:0] eg_w_data;
  logic [6:0]   eg_w_bytes;
  logic         eg_w_last;
  logic         eg_w_error;
  logic [5:0]   eg_w_conn;
  logic [15:0]  eg_w_seq;
  logic [1:0]   eg_w_hops;
  logic         pu_e_valid;
  logic         pu_e_ready;
  logic [255:0] pu_e_data;
  logic [5:0]   pu_e_bytes;
  logic         pu_e_last;
  logic [5:0]   pu_e_conn;
  logic [15:0]  pu_e_seq;
  logic [1:0]   pu_e_hops;
  logic         pu_w_valid;
  logic         pu_w_ready;
  logic [255:0] pu_w_data;
  logic [5:0]   pu_w_bytes;
  logic         pu_w_last;
  logic [5:0]   pu_w_conn;
  logic [15:0]  pu_w_seq;
  logic [1:0]   pu_w_hops;
  logic         lookup_req_valid;
  logic         lookup_req_ready;
  logic [127:0] lookup_req_key;
  logic [4:0]   lookup_req_bytes;
  logic         lookup_req_last;
  logic         lookup_rsp_valid;
  logic         lookup_rsp_hit;
  logic [31:0]  lookup_rsp_flags;
  logic [19:0]  lookup_rsp_length;
  logic         fence_clear_valid;
  logic [5:0]   fence_clear_conn;
  logic [15:0]  fence_clear_seq;
  logic         fence_clear_done;
  logic         fence_clear_lifted;

  kvp_slice u_dut (.*);

  // ==========================================================================
  // Ingress source: local commands and beats for slices further east
  // ==========================================================================
  typedef struct {
    logic [511:0] data;
    logic [6:0]   bytes;
    logic         last;
    logic         open;
    logic [5:0]   conn;
    logic [1:0]   hops;
  } ingress_t;

  ingress_t   ingress_pending  [$];
  ingress_t   ingress_east     [$];
  logic [7:0] punt_expected    [64][$];
  int         credits;
  int         credits_returned;
  int         local_beats;

  // A command line per packet, so every one is punted whole.
  task automatic queue_command(input logic [5:0] conn, input int length);
    ingress_t   beat;
    string      line;
    int         remaining;
    int         offset;
    line = "delete ";
    while (line.len() < length - 2) line = {line, string'(8'h61 + 8'($urandom_range(25)))};
    line = {line, CRLF};
    for (int index = 0; index < line.len(); index++) punt_expected[conn].push_back(line[index]);
    remaining = line.len();
    offset    = 0;
    while (remaining > 0) begin
      beat.data  = '0;
      beat.bytes = 7'((remaining > 64) ? 64 : remaining);
      for (int index = 0; index < int'(beat.bytes); index++) beat.data[index*8 +: 8] = line[offset + index];
      beat.last  = (remaining <= 64);
      beat.open  = 1'b0;
      beat.conn  = conn;
      beat.hops  = 2'd0;
      ingress_pending.push_back(beat);
      remaining -= int'(beat.bytes);
      offset    += int'(beat.bytes);
    end
  endtask

  task automatic queue_passing(input int count);
    ingress_t beat;
    for (int index = 0; index < count; index++) begin
      for (int word = 0; word < 16; word++) beat.data[word*32 +: 32] = $urandom;
      beat.bytes = 7'($urandom_range(64, 1));
      beat.last  = $urandom_range(1);
      beat.open  = $urandom_range(1);
      beat.conn  = 6'($urandom);
      beat.hops  = 2'($urandom_range(3, 1));
      ingress_pending.push_back(beat);
    end
  endtask

  // credits come back one per beat
  bit ingress_credit_seen;
  always @(posedge clk) begin
    ingress_credit_seen = rst_n && ingress_credit;
    if (ingress_credit_seen) credits_returned++;
  end

  // Local beats need a credit, beats for the east do not, and the lane never stalls.
  always @(negedge clk) begin
    if (ingress_credit_seen) credits++;
    ing_w_valid <= 1'b0;
    if (rst_n && ingress_pending.size() != 0 && $urandom_range(3) != 0) begin
      if (ingress_pending[0].hops != 2'd0 || credits > 0) begin
        ingress_t beat;
        beat = ingress_pending.pop_front();
        ing_w_valid <= 1'b1;
        ing_w_data  <= beat.data;
        ing_w_bytes <= beat.bytes;
        ing_w_last  <= beat.last;
        ing_w_open  <= beat.open;
        ing_w_conn  <= beat.conn;
        ing_w_hops  <= beat.hops;
        if (beat.hops == 2'd0) begin
          credits--;
          local_beats++;
        end else begin
          beat.hops = beat.hops - 2'd1;
          ingress_east.push_back(beat);
        end
      end
    end
  end

  // beats for the east pass unchanged with one hop less
  always @(posedge clk) begin
    if (rst_n && ing_e_valid) begin
      ingress_t expected;
      if (ingress_east.size() == 0) fail("ingress beat east without a source");
      else begin
        expected = ingress_east.pop_front();
        if (ing_e_data !== expected.data || ing_e_bytes !== expected.bytes || ing_e_last !== expected.last ||
            ing_e_open !== expected.open || ing_e_conn !== expected.conn || ing_e_hops !== expected.hops) begin
          fail("ingress beat east changed");
        end
      end
    end
  end

  // ==========================================================================
  // Punt lane: local commands come out west, whole and in order
  // ==========================================================================
  int punt_local_beats;
  int punt_through_beats;
  int punt_commands [64];

  typedef struct {
    logic [255:0] data;
    logic [5:0]   bytes;
    logic         last;
    logic [5:0]   conn;
    logic [15:0]  seq;
    logic [1:0]   hops;
  } punt_t;

  punt_t punt_through_expected [$];

  always @(posedge clk) begin
    if (rst_n && pu_w_valid && pu_w_ready) begin
      if (pu_w_hops == 2'd0) begin
        for (int index = 0; index < int'(pu_w_bytes); index++) begin
          if (punt_expected[pu_w_conn].size() == 0) begin
            fail($sformatf("punted byte on connection %0d without a command", pu_w_conn));
            break;
          end
          if (punt_expected[pu_w_conn].pop_front() !== pu_w_data[index*8 +: 8]) begin
            fail($sformatf("punted byte %0d on connection %0d", index, pu_w_conn));
          end
        end
        // each command takes the connection's next sequence number from 0
        if (pu_w_seq !== 16'(punt_commands[pu_w_conn])) begin
          fail($sformatf("punt on connection %0d has sequence %0d, expected %0d", pu_w_conn, pu_w_seq, punt_commands[pu_w_conn]));
        end
        if (pu_w_last) punt_commands[pu_w_conn]++;
        punt_local_beats++;
      end else begin
        punt_t expected;
        if (punt_through_expected.size() == 0) fail("punt beat from the east without a source");
        else begin
          expected = punt_through_expected.pop_front();
          if (pu_w_data !== expected.data || pu_w_bytes !== expected.bytes || pu_w_last !== expected.last ||
              pu_w_conn !== expected.conn || pu_w_seq !== expected.seq || pu_w_hops !== expected.hops) begin
            fail("punt beat from the east changed");
          end
        end
        punt_through_beats++;
      end
    end
  end

  // punt traffic from the east
  bit punt_east_taken;
  int punt_east_count;
  always @(posedge clk) punt_east_taken = pu_e_valid & pu_e_ready;

  always @(negedge clk) begin
    pu_w_ready <= ($urandom_range(99) < 80);
    if (!pu_e_valid || punt_east_taken) begin
      if (rst_n && punt_east_count > 0 && $urandom_range(1) == 0) begin
        punt_t beat;
        for (int word = 0; word < 8; word++) beat.data[word*32 +: 32] = $urandom;
        beat.bytes = 6'($urandom_range(32, 1));
        beat.last  = $urandom_range(1);
        beat.conn  = 6'($urandom);
        beat.seq   = 16'($urandom);
        beat.hops  = 2'($urandom_range(1));
        pu_e_valid <= 1'b1;
        pu_e_data  <= beat.data;
        pu_e_bytes <= beat.bytes;
        pu_e_last  <= beat.last;
        pu_e_conn  <= beat.conn;
        pu_e_seq   <= beat.seq;
        pu_e_hops  <= beat.hops;
        beat.hops = beat.hops + 2'd1;
        punt_through_expected.push_back(beat);
        punt_east_count--;
      end else begin
        pu_e_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Value and egress lanes: through traffic only
  // ==========================================================================
  typedef struct {
    logic [511:0] data;
    logic         last;
    logic         error;
    logic [1:0]   hops;
  } value_t;

  value_t value_expected [$];
  logic [511:0] value_local_data;
  logic   value_local_error;
  bit     value_local_pending;
  bit     value_taken;
  int     value_count;
  int     value_seen;

  always @(posedge clk) value_taken = (val_w_valid & val_w_ready) | (val_n_valid & val_n_ready);

  // values for slices further east, from the west and from the north in turn
  always @(negedge clk) begin
    val_e_ready <= ($urandom_range(99) < 70);
    if (!(val_w_valid || val_n_valid) || value_taken) begin
      val_w_valid <= 1'b0;
      val_n_valid <= 1'b0;
      if (rst_n && value_local_pending) begin
        val_w_valid <= 1'b1;
        val_w_data  <= value_local_data;
        val_w_last  <= 1'b1;
        val_w_error <= value_local_error;
        val_w_hops  <= 2'd0;
        value_local_pending = 1'b0;
      end else if (rst_n && value_count > 0 && $urandom_range(1) == 0) begin
        value_t beat;
        for (int word = 0; word < 16; word++) beat.data[word*32 +: 32] = $urandom;
        beat.last  = $urandom_range(1);
        beat.error = $urandom_range(1);
        beat.hops  = 2'($urandom_range(3, 1));
        if (value_count % 2 == 0) begin
          val_w_valid <= 1'b1;
          val_w_data  <= beat.data;
          val_w_last  <= beat.last;
          val_w_error <= beat.error;
          val_w_hops  <= beat.hops;
        end else begin
          val_n_valid <= 1'b1;
          val_n_data  <= beat.data;
          val_n_last  <= beat.last;
          val_n_error <= beat.error;
          val_n_hops  <= beat.hops;
        end
        beat.hops = beat.hops - 2'd1;
        value_expected.push_back(beat);
        value_count--;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && val_e_valid && val_e_ready) begin
      value_t expected;
      if (value_expected.size() == 0) fail("value beat east without a source");
      else begin
        expected = value_expected.pop_front();
        if (val_e_data !== expected.data || val_e_last !== expected.last || val_e_error !== expected.error ||
            val_e_hops !== expected.hops) fail("value beat east changed");
      end
      value_seen++;
    end
  end

  typedef struct {
    logic [511:0] data;
    logic [6:0]   bytes;
    logic         last;
    logic         error;
    logic [5:0]   conn;
    logic [15:0]  seq;
    logic [1:0]   hops;
  } egress_t;

  egress_t egress_expected [$];
  bit      egress_taken;
  int      egress_count;
  int      egress_seen;

  always @(posedge clk) egress_taken = eg_e_valid & eg_e_ready;

  always @(negedge clk) begin
    eg_w_ready <= ($urandom_range(99) < 70);
    if (!eg_e_valid || egress_taken) begin
      if (rst_n && egress_count > 0 && $urandom_range(1) == 0) begin
        egress_t beat;
        for (int word = 0; word < 16; word++) beat.data[word*32 +: 32] = $urandom;
        beat.bytes = 7'($urandom_range(64, 1));
        beat.last  = $urandom_range(1);
        beat.error = $urandom_range(1);
        beat.conn  = 6'($urandom);
        beat.seq   = 16'($urandom);
        beat.hops  = 2'($urandom_range(2));
        eg_e_valid <= 1'b1;
        eg_e_data  <= beat.data;
        eg_e_bytes <= beat.bytes;
        eg_e_last  <= beat.last;
        eg_e_error <= beat.error;
        eg_e_conn  <= beat.conn;
        eg_e_seq   <= beat.seq;
        eg_e_hops  <= beat.hops;
        beat.hops = beat.hops + 2'd1;
        egress_expected.push_back(beat);
        egress_count--;
      end else begin
        eg_e_valid <= 1'b0;
      end
    end
  end

  // replies of this slice leave with hops 0
  string   reply_text [64];
  int      replies_done [64];
  logic    reply_error [64];

  always @(posedge clk) begin
    if (rst_n && eg_w_valid && eg_w_ready && eg_w_hops == 2'd0) begin
      for (int index = 0; index < int'(eg_w_bytes); index++) begin
        reply_text[eg_w_conn] = {reply_text[eg_w_conn], string'(eg_w_data[index*8 +: 8])};
      end
      if (eg_w_seq !== 16'(replies_done[eg_w_conn])) fail($sformatf("reply on connection %0d has sequence %0d", eg_w_conn, eg_w_seq));
      if (eg_w_last) begin
        reply_error[eg_w_conn] = eg_w_error;
        replies_done[eg_w_conn]++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && eg_w_valid && eg_w_ready && eg_w_hops != 2'd0) begin
      egress_t expected;
      if (egress_expected.size() == 0) fail("egress beat without a source");
      else begin
        expected = egress_expected.pop_front();
        if (eg_w_data !== expected.data || eg_w_bytes !== expected.bytes || eg_w_last !== expected.last ||
            eg_w_error !== expected.error || eg_w_conn !== expected.conn || eg_w_seq !== expected.seq ||
            eg_w_hops !== expected.hops) fail("egress beat changed");
      end
      egress_seen++;
    end
  end

  // ==========================================================================
  // Lookup: keys are collected, answers are given by the sequence
  // ==========================================================================
  string keys_requested [$];
  string key_building;

  always @(posedge clk) begin
    if (rst_n && lookup_req_valid && lookup_req_ready) begin
      for (int index = 0; index < int'(lookup_req_bytes); index++) begin
        key_building = {key_building, string'(lookup_req_key[index*8 +: 8])};
      end
      if (lookup_req_last) begin
        keys_requested.push_back(key_building);
        key_building = "";
      end
    end
  end

  task automatic answer_lookup(input logic hit, input logic [31:0] flags, input logic [19:0] length);
    @(negedge clk);
    lookup_rsp_valid  = 1'b1;
    lookup_rsp_hit    = hit;
    lookup_rsp_flags  = flags;
    lookup_rsp_length = length;
    @(negedge clk);
    lookup_rsp_valid  = 1'b0;
  endtask

  // one value beat for this slice, on the west value input
  task automatic send_value(input string text, input logic error);
    value_local_data = '0;
    for (int index = 0; index < text.len(); index++) value_local_data[index*8 +: 8] = text[index];
    value_local_error = error;
    value_local_pending = 1'b1;
    while (value_local_pending) @(posedge clk);
  endtask

  task automatic send_line(input logic [5:0] conn, input string line);
    ingress_t beat;
    beat.data  = '0;
    beat.bytes = 7'(line.len());
    for (int index = 0; index < line.len(); index++) beat.data[index*8 +: 8] = line[index];
    beat.last  = 1'b1;
    beat.open  = 1'b0;
    beat.conn  = conn;
    beat.hops  = 2'd0;
    ingress_pending.push_back(beat);
  endtask

  task automatic wait_for(input int limit, ref int waited);
    waited = 0;
    repeat (limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // ==========================================================================
  // Quiet ports and unknown checks
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({ing_e_valid, ingress_credit, val_w_ready, val_n_ready, val_e_valid, eg_e_ready, eg_w_valid,
                      pu_e_ready, pu_w_valid, lookup_req_valid, fence_clear_done, fence_clear_lifted, scan_out})) begin
        fail("slice control output unknown");
      end
      if (scan_out !== 8'd0) fail("scan_out not tied low");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int wait_cycles;

  initial begin
    errors              = 0;
    cycle               = 0;
    credits             = 4;
    credits_returned    = 0;
    local_beats         = 0;
    punt_local_beats    = 0;
    punt_through_beats  = 0;
    punt_east_count     = 0;
    for (int conn = 0; conn < 64; conn++) punt_commands[conn] = 0;
    value_count         = 0;
    value_seen          = 0;
    egress_count        = 0;
    egress_seen         = 0;
    ingress_credit_seen = 1'b0;
    punt_east_taken     = 1'b0;
    value_taken         = 1'b0;
    value_local_pending = 1'b0;
    egress_taken        = 1'b0;
    rst_n               = 1'b0;
    scan_en             = 1'b0;
    test_mode           = 1'b0;
    scan_in             = '0;
    ing_w_valid         = 1'b0;
    ing_w_data          = '0;
    ing_w_bytes         = 7'd1;
    ing_w_last          = 1'b0;
    ing_w_open          = 1'b0;
    ing_w_conn          = '0;
    ing_w_hops          = '0;
    val_w_valid         = 1'b0;
    val_w_data          = '0;
    val_w_last          = 1'b0;
    val_w_error         = 1'b0;
    val_w_hops          = '0;
    val_n_valid         = 1'b0;
    val_n_data          = '0;
    val_n_last          = 1'b0;
    val_n_error         = 1'b0;
    val_n_hops          = '0;
    eg_e_valid          = 1'b0;
    eg_e_data           = '0;
    eg_e_bytes          = 7'd1;
    eg_e_last           = 1'b0;
    eg_e_error          = 1'b0;
    eg_e_conn           = '0;
    eg_e_seq            = '0;
    eg_e_hops           = '0;
    pu_e_valid          = 1'b0;
    pu_e_data           = '0;
    pu_e_bytes          = 6'd1;
    pu_e_last           = 1'b0;
    pu_e_conn           = '0;
    pu_e_seq            = '0;
    pu_e_hops           = '0;
    lookup_req_ready    = 1'b1;
    lookup_rsp_valid    = 1'b0;
    lookup_rsp_hit      = 1'b0;
    lookup_rsp_flags    = '0;
    lookup_rsp_length   = '0;
    key_building        = "";
    for (int conn = 0; conn < 64; conn++) begin
      reply_text[conn]   = "";
      replies_done[conn] = 0;
      reply_error[conn]  = 1'b0;
    end
    fence_clear_valid   = 1'b0;
    fence_clear_conn    = '0;
    fence_clear_seq     = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    // no transfer is taken in reset
    if ({val_w_ready, val_n_ready, eg_e_ready, pu_e_ready} !== 4'b0000) fail("slice ready high in reset");
    rst_n = 1'b1;

    // commands on a few connections, mixed with traffic for other slices
    for (int command = 0; command < COMMANDS; command++) begin
      queue_command(6'($urandom_range(7)), $urandom_range(150, 12));
      queue_passing($urandom_range(2));
    end
    punt_east_count = 300;
    value_count     = 300;
    egress_count    = 300;

    wait_cycles = 0;
    while (wait_cycles < 50000 && (ingress_pending.size() != 0 || punt_east_count != 0 || value_count != 0 ||
                                   egress_count != 0)) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (300) @(posedge clk);

    for (int conn = 0; conn < 64; conn++) begin
      if (punt_expected[conn].size() != 0) fail($sformatf("%0d bytes of connection %0d not punted", punt_expected[conn].size(), conn));
    end
    if (ingress_east.size() != 0) fail("ingress beats for the east lost");
    if (punt_through_expected.size() != 0) fail("punt beats from the east lost");
    if (value_expected.size() != 0) fail("value beats lost");
    if (egress_expected.size() != 0) fail("egress beats lost");
    if (credits_returned != local_beats) fail($sformatf("%0d credits for %0d local beats", credits_returned, local_beats));
    if (punt_local_beats == 0 || punt_through_beats == 0 || value_seen == 0 || egress_seen == 0) fail("a lane saw no traffic");
    $display("slice: %0d local beats, %0d local and %0d through punt beats, %0d value and %0d egress beats passed",
             local_beats, punt_local_beats, punt_through_beats, value_seen, egress_seen);

    // ------------------------------------------------------------------------
    // A miss and a hit through the whole slice
    // ------------------------------------------------------------------------
    send_line(6'd20, {"get alpha", CRLF});
    wait_cycles = 0;
    while (keys_requested.size() == 0 && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (keys_requested.size() == 0 || keys_requested[0] != "alpha") fail("no lookup for alpha");
    else void'(keys_requested.pop_front());
    answer_lookup(1'b0, '0, '0);
    repeat (100) @(posedge clk);
    if (reply_text[20] != {"END", CRLF} || replies_done[20] != 1) fail($sformatf("miss reply is '%s'", reply_text[20]));

    send_line(6'd21, {"get beta", CRLF});
    wait_cycles = 0;
    while (keys_requested.size() == 0 && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (keys_requested.size() == 0 || keys_requested[0] != "beta") fail("no lookup for beta");
    else void'(keys_requested.pop_front());
    answer_lookup(1'b1, 32'd7, 20'd5);
    send_value("hello", 1'b0);
    repeat (100) @(posedge clk);
    if (reply_text[21] != {"VALUE beta 7 5", CRLF, "hello", CRLF, "END", CRLF} || reply_error[21] !== 1'b0) begin
      fail($sformatf("hit reply is '%s'", reply_text[21]));
    end

    // ------------------------------------------------------------------------
    // A punted command waits for the keys of an earlier get
    // ------------------------------------------------------------------------
    send_line(6'd22, {"get gamma", CRLF});
    send_line(6'd23, {"delete x", CRLF});
    punt_expected[23] = '{"d", "e", "l", "e", "t", "e", " ", "x", 8'h0d, 8'h0a};
    wait_cycles = 0;
    while (keys_requested.size() == 0 && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (keys_requested.size() == 0 || keys_requested[0] != "gamma") fail("no lookup for gamma");
    else void'(keys_requested.pop_front());
    repeat (150) @(posedge clk);
    if (punt_expected[23].size() != 10) fail("delete punted before the earlier get's key completed");
    answer_lookup(1'b0, '0, '0);
    repeat (100) @(posedge clk);
    if (punt_expected[23].size() != 0) fail("delete not punted after the get's key completed");
    if (reply_text[22] != {"END", CRLF}) fail($sformatf("gamma reply is '%s'", reply_text[22]));

    // a clear with no fence standing answers done, not lifted
    @(negedge clk);
    fence_clear_valid = 1'b1;
    fence_clear_conn  = 6'd63;
    fence_clear_seq   = 16'd1;
    @(negedge clk);
    fence_clear_valid = 1'b0;
    wait_cycles = 0;
    while (!fence_clear_done && wait_cycles < 10) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!fence_clear_done || fence_clear_lifted) fail("clear without a fence not answered as not lifted");

    if (errors == 0) begin
      $display("tb_slice: 1 passed, 0 failed");
    end else begin
      $display("tb_slice: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_slice failed");
    end
    $finish;
  end

endmodule
