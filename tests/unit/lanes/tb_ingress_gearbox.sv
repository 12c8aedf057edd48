// ----------------------------------------------------------------------------
// tb_ingress_gearbox.sv  Unit test of the ingress buffer and word split
// ----------------------------------------------------------------------------
module tb_ingress_gearbox;

  localparam int PACKETS = 600;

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
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [6:0]   beat_bytes;
  logic         beat_last;
  logic         beat_open;
  logic [5:0]   beat_conn;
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
  logic         credit;

  logic scan_en;
  assign scan_en = 1'b0;

  kvp_ingress_gearbox u_dut (.*);

  // ==========================================================================
  // Expected words and headers
  // ==========================================================================
  typedef struct {
    logic [127:0] data;
    int           bytes;
    logic         first;
    logic         last;
    logic [5:0]   conn;
    int           packet;
  } word_t;

  typedef struct {
    logic [5:0] conn;
    logic       open;
  } header_t;

  word_t   words_expected   [$];
  header_t headers_expected [$];
  int      headers_done;
  int      words_done;
  int      credits;
  int      credits_returned;
  int      beats_sent;
  int      word_ready_percent;
  int      pkt_ready_percent;
  bit      full_beats;
  logic [127:0] byte_mask;

  // no control output is unknown once reset has been applied
  always @(posedge clk) begin
    if (rst_n && $isunknown({word_valid, pkt_valid, credit})) fail("gearbox control output unknown");
  end

  // words and headers leave in order and match the beats
  always @(posedge clk) begin
    if (rst_n) begin
      if (pkt_valid && pkt_ready) begin
        header_t expected;
        if (headers_expected.size() == 0) fail("header without a packet");
        else begin
          expected = headers_expected.pop_front();
          if (expected.conn !== pkt_conn || expected.open !== pkt_open) fail("header fields");
        end
        headers_done++;
      end
      if (word_valid && word_ready) begin
        word_t expected;
        if (words_expected.size() == 0) fail("word without a beat");
        else begin
          expected = words_expected.pop_front();
          byte_mask = (128'd1 << (8 * expected.bytes)) - 128'd1;
          if (expected.bytes == 16) byte_mask = '1;
          if ((word_data & byte_mask) !== (expected.data & byte_mask)) fail("word data");
          if (word_bytes !== 5'(expected.bytes)) fail($sformatf("word bytes %0d, expected %0d", word_bytes, expected.bytes));
          if (word_first !== expected.first || word_last !== expected.last) fail("word first or last");
          if (word_conn !== expected.conn) fail("word connection");
          // the packet's header must already have been offered or taken
          if (expected.first && headers_done + (pkt_valid && !pkt_ready ? 1 : 0) < expected.packet + 1) fail("word ahead of its header");
        end
        words_done++;
      end
      if (credit) begin
        credits_returned++;
      end
    end
  end

  // credit pool of the sender
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4;
    end else begin
      credits <= credits + (credit ? 1 : 0) - (beat_valid ? 1 : 0);
    end
  end

  always @(negedge clk) begin
    word_ready <= ($urandom_range(99) < word_ready_percent);
    pkt_ready  <= ($urandom_range(99) < pkt_ready_percent);
  end

  // ==========================================================================
  // Packet source
  // ==========================================================================
  task automatic send_packet(input int packet, input logic [5:0] conn, input logic open, input int length);
    int remaining;
    int beat_length;
    int word_length;
    headers_expected.push_back('{conn, open});
    remaining = length;
    while (remaining > 0) begin
      beat_length = (!full_beats && $urandom_range(3) == 0) ? $urandom_range(64, 1) : 64;
      if (beat_length > remaining) beat_length = remaining;
      @(negedge clk);
      while (credits == 0 || (!full_beats && $urandom_range(3) == 0)) begin
        beat_valid = 1'b0;
        @(negedge clk);
      end
      beat_valid = 1'b1;
      for (int index = 0; index < 16; index++) beat_data[index*32 +: 32] = $urandom;
      beat_bytes = 7'(beat_length);
      beat_last  = (beat_length == remaining);
      beat_open  = open & (remaining == length);
      beat_conn  = conn;
      for (int offset = 0; offset < beat_length; offset += 16) begin
        word_length = (beat_length - offset > 16) ? 16 : beat_length - offset;
        words_expected.push_back('{beat_data[offset*8 +: 128], word_length, remaining == length && offset == 0,
                                   beat_last && offset + 16 >= beat_length, conn, packet});
      end
      remaining -= beat_length;
      beats_sent++;
    end
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int wait_cycles;

  initial begin
    errors             = 0;
    cycle              = 0;
    headers_done       = 0;
    words_done         = 0;
    credits_returned   = 0;
    beats_sent         = 0;
    word_ready_percent = 70;
    pkt_ready_percent  = 50;
    full_beats         = 1'b0;
    rst_n              = 1'b0;
    beat_valid         = 1'b0;
    beat_data          = '0;
    beat_bytes         = 7'd1;
    beat_last          = 1'b0;
    beat_open          = 1'b0;
    beat_conn          = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // header runs ahead of stalled words
    word_ready_percent = 0;
    pkt_ready_percent  = 0;
    send_packet(0, 6'd7, 1'b1, 200);
    wait_cycles = 0;
    while (!pkt_valid && wait_cycles < 10) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!pkt_valid || pkt_conn !== 6'd7 || pkt_open !== 1'b1) fail("header not offered while words stall");
    if (word_valid && !word_first) fail("words moved past a stalled first word");
    word_ready_percent = 70;
    pkt_ready_percent  = 50;

    // random packets, beats and stalls
    for (int packet = 1; packet < PACKETS / 2; packet++) begin
      send_packet(packet, 6'($urandom), ($urandom_range(7) == 0), $urandom_range(($urandom_range(3) == 0) ? 1536 : 100, 1));
    end

    // short packets while headers stall, so words could overtake them
    word_ready_percent = 100;
    pkt_ready_percent  = 5;
    for (int packet = PACKETS / 2; packet < PACKETS; packet++) begin
      send_packet(packet, 6'($urandom), 1'b0, $urandom_range(40, 1));
    end
    pkt_ready_percent  = 50;

    // line rate: words never stall, packets of full beats
    word_ready_percent = 100;
    pkt_ready_percent  = 100;
    full_beats         = 1'b1;
    repeat (50) @(posedge clk);
    wait_cycles = cycle;
    begin
      int words_before;
      words_before = words_done;
      for (int packet = PACKETS; packet < PACKETS + 8; packet++) send_packet(packet, 6'(packet), 1'b0, 1536);
      repeat (20) @(posedge clk);
      $display("line rate: %0d words in %0d cycles", words_done - words_before, cycle - wait_cycles);
      if ((words_done - words_before) * 100 < (cycle - wait_cycles) * 90) fail("words below one per cycle at line rate");
    end
    full_beats = 1'b0;

    repeat (100) @(posedge clk);
    if (words_expected.size() != 0) fail($sformatf("%0d words left over", words_expected.size()));
    if (headers_expected.size() != 0) fail($sformatf("%0d headers left over", headers_expected.size()));
    if (credits_returned != beats_sent) fail($sformatf("%0d credits for %0d beats", credits_returned, beats_sent));
    if (credits != 4) fail("credit pool not full at the end");

    // reset mid-traffic returns no credit and clears the buffer
    send_packet(PACKETS + 8, 6'd1, 1'b0, 64 * 3);
    word_ready_percent = 0;
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    repeat (3) begin
      @(negedge clk);
      if (credit || word_valid || pkt_valid) fail("output active in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    words_expected.delete();
    headers_expected.delete();
    word_ready_percent = 100;
    repeat (10) @(posedge clk);
    if (word_valid || pkt_valid) fail("stale beat after reset");
    send_packet(PACKETS + 9, 6'd2, 1'b1, 70);
    repeat (20) @(posedge clk);
    if (words_expected.size() != 0 || headers_expected.size() != 0) fail("packet after reset not delivered");

    if (errors == 0) begin
      $display("tb_ingress_gearbox: 1 passed, 0 failed");
    end else begin
      $display("tb_ingress_gearbox: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_ingress_gearbox failed");
    end
    $finish;
  end

endmodule
