// ----------------------------------------------------------------------------
// tb_punt_gearbox.sv  Unit test of punt chunk packing into beats
// ----------------------------------------------------------------------------
module tb_punt_gearbox;

  localparam int WORDS = 20000;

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
  logic         pch_valid;
  logic         pch_ready;
  logic [127:0] pch_data;
  logic [4:0]   pch_bytes;
  logic         pch_last;
  logic [5:0]   pch_conn;
  logic [15:0]  pch_seq;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic [5:0]   beat_bytes;
  logic         beat_last;
  logic [5:0]   beat_conn;
  logic [15:0]  beat_seq;

  logic scan_en;
  assign scan_en = 1'b0;

  kvp_punt_gearbox u_dut (.*);

  // ==========================================================================
  // Reference packing
  // ==========================================================================
  typedef struct {
    logic [255:0] data;
    int           bytes;
    logic         last;
    logic [5:0]   conn;
    logic [15:0]  seq;
  } beat_t;

  beat_t        beats_expected [$];
  logic [7:0]   held [$];
  logic [5:0]   held_conn;
  logic [15:0]  held_seq;

  task automatic model_emit(input int count, input logic last);
    beat_t beat;
    beat.data  = '0;
    beat.bytes = count;
    beat.last  = last;
    beat.conn  = held_conn;
    beat.seq   = held_seq;
    for (int index = 0; index < count; index++) beat.data[index*8 +: 8] = held.pop_front();
    beats_expected.push_back(beat);
  endtask

  // Send every full beat and close on the command end. Bytes held for
  // another connection leave first as a beat of their own.
  task automatic model_word(input logic [127:0] data, input int bytes, input logic last,
                            input logic [5:0] conn, input logic [15:0] seq);
    if (held.size() != 0 && conn != held_conn) model_emit(held.size(), 1'b0);
    for (int index = 0; index < bytes; index++) held.push_back(data[index*8 +: 8]);
    held_conn = conn;
    held_seq  = seq;
    if (held.size() > 32 || (held.size() == 32 && !last)) model_emit(32, 1'b0);
    if (last) model_emit(held.size(), 1'b1);
  endtask

  // no control output is unknown once reset has been applied
  always @(posedge clk) begin
    if (rst_n && $isunknown({pch_ready, beat_valid})) fail("gearbox control output unknown");
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  int beats_seen;
  int words_accepted;
  logic [255:0] byte_mask;

  always @(posedge clk) begin
    if (rst_n) begin
      if (pch_valid && pch_ready) begin
        model_word(pch_data, int'(pch_bytes), pch_last, pch_conn, pch_seq);
        words_accepted++;
      end
      if (beat_valid && beat_ready) begin
        beat_t expected;
        // the held bytes may leave while the other connection's chunk waits
        if (beats_expected.size() == 0 && held.size() != 0 && pch_valid && pch_conn != held_conn)
          model_emit(held.size(), 1'b0);
        if (beats_expected.size() == 0) fail("beat without words");
        else begin
          expected  = beats_expected.pop_front();
          byte_mask = (expected.bytes == 32) ? '1 : ((256'd1 << (8 * expected.bytes)) - 256'd1);
          if ((beat_data & byte_mask) !== expected.data) fail("beat data");
          if (int'(beat_bytes) != expected.bytes) fail($sformatf("beat bytes %0d, expected %0d", beat_bytes, expected.bytes));
          if (beat_last !== expected.last) fail("beat last");
          if (beat_conn !== expected.conn || beat_seq !== expected.seq) fail("beat connection or sequence");
        end
        beats_seen++;
      end
    end
  end

  // ==========================================================================
  // Word source
  // ==========================================================================
  typedef struct {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         last;
    logic [5:0]   conn;
    logic [15:0]  seq;
  } word_t;

  word_t       words_pending [$];
  int          ready_percent;
  int          valid_percent;
  bit          full_words;
  bit          interleave;
  bit          taken;
  logic [5:0]  command_conn [4];
  logic [15:0] command_seq  [4];

  always @(posedge clk) taken = pch_valid & pch_ready;

  // a word is held until taken, and then the next may follow at once
  always @(negedge clk) begin
    beat_ready <= ($urandom_range(99) < ready_percent);
    if (!pch_valid || taken) begin
      if (words_pending.size() != 0 && $urandom_range(99) < valid_percent) begin
        word_t word;
        word      = words_pending.pop_front();
        pch_valid <= 1'b1;
        pch_data  <= word.data;
        pch_bytes <= word.bytes;
        pch_last  <= word.last;
        pch_conn  <= word.conn;
        pch_seq   <= word.seq;
      end else begin
        pch_valid <= 1'b0;
      end
    end
  end

  task automatic queue_word(input int command, input logic last);
    word_t word;
    for (int index = 0; index < 4; index++) word.data[index*32 +: 32] = $urandom;
    word.bytes = full_words ? 5'd16 : 5'($urandom_range(16, 1));
    word.last  = last;
    word.conn  = command_conn[command];
    word.seq   = command_seq[command];
    words_pending.push_back(word);
    if (last) begin
      command_seq[command]  = command_seq[command] + 16'd1;
      command_conn[command] = interleave ? 6'(command * 16 + $urandom_range(15)) : 6'($urandom);
    end
  endtask

  task automatic wait_sent();
    while (words_pending.size() != 0 || pch_valid) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int start_cycle;
  int start_words;
  int command;

  initial begin
    errors         = 0;
    cycle          = 0;
    beats_seen     = 0;
    words_accepted = 0;
    held_conn      = '0;
    held_seq       = '0;
    ready_percent  = 70;
    valid_percent  = 80;
    full_words     = 1'b0;
    interleave     = 1'b0;
    rst_n          = 1'b0;
    pch_valid      = 1'b0;
    taken          = 1'b0;
    pch_data       = '0;
    pch_bytes      = 5'd1;
    pch_last       = 1'b0;
    pch_conn       = '0;
    pch_seq        = '0;
    for (int index = 0; index < 4; index++) begin
      command_conn[index] = 6'(index * 9);
      command_seq[index]  = 16'(index * 1000);
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // whole commands, one after another
    command = 0;
    for (int word = 0; word < WORDS; word++) begin
      logic last;
      last = ($urandom_range(5) == 0);
      queue_word(command, last);
      if (last) command = $urandom_range(3);
    end
    queue_word(command, 1'b1);
    wait_sent();
    repeat (50) @(posedge clk);
    if (beats_expected.size() != 0) fail($sformatf("%0d beats missing", beats_expected.size()));

    // commands of four connections cut at word boundaries, as packets end
    interleave = 1'b1;
    for (int index = 0; index < 4; index++) command_conn[index] = 6'(index * 16);
    for (int word = 0; word < WORDS; word++) begin
      queue_word(command, ($urandom_range(5) == 0));
      if ($urandom_range(2) == 0) command = $urandom_range(3);
    end
    for (int index = 0; index < 4; index++) queue_word(index, 1'b1);
    wait_sent();
    repeat (50) @(posedge clk);
    if (beats_expected.size() != 0) fail($sformatf("%0d beats missing after interleaved commands", beats_expected.size()));
    interleave = 1'b0;

    // full words of one command go at one word per cycle
    ready_percent = 100;
    valid_percent = 100;
    full_words    = 1'b1;
    start_cycle   = cycle;
    start_words   = words_accepted;
    for (int word = 0; word < 400; word++) queue_word(0, (word % 40 == 39));
    wait_sent();
    $display("full rate: %0d words in %0d cycles, %0d beats", words_accepted - start_words, cycle - start_cycle, beats_seen);
    if ((cycle - start_cycle) > (words_accepted - start_words) + 5) fail("full-rate packing below one word per cycle");
    repeat (20) @(posedge clk);
    if (beats_expected.size() != 0) fail("beats missing after full-rate run");

    if (errors == 0) begin
      $display("tb_punt_gearbox: 1 passed, 0 failed");
    end else begin
      $display("tb_punt_gearbox: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_punt_gearbox failed");
    end
    $finish;
  end

endmodule
