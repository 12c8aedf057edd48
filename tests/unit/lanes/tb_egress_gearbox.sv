// ----------------------------------------------------------------------------
// tb_egress_gearbox.sv  Unit test of reply word packing into beats
// ----------------------------------------------------------------------------
module tb_egress_gearbox;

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
  logic         rep_valid;
  logic         rep_ready;
  logic [127:0] rep_data;
  logic [4:0]   rep_bytes;
  logic         rep_last;
  logic         rep_error;
  logic [5:0]   rep_conn;
  logic [15:0]  rep_seq;
  logic         beat_valid;
  logic         beat_ready;
  logic [511:0] beat_data;
  logic [6:0]   beat_bytes;
  logic         beat_last;
  logic         beat_error;
  logic [5:0]   beat_conn;
  logic [15:0]  beat_seq;

  logic scan_en;
  assign scan_en = 1'b0;

  kvp_egress_gearbox u_dut (.*);

  // ==========================================================================
  // Reference packing
  // ==========================================================================
  typedef struct {
    logic [511:0] data;
    int           bytes;
    logic         last;
    logic         error;
    logic [5:0]   conn;
    logic [15:0]  seq;
  } beat_t;

  beat_t        beats_expected [$];
  logic [7:0]   held [$];
  logic         held_error;
  logic [5:0]   held_conn;
  logic [15:0]  held_seq;

  task automatic model_emit(input int count, input logic last);
    beat_t beat;
    beat.data  = '0;
    beat.bytes = count;
    beat.last  = last;
    beat.error = held_error;
    beat.conn  = held_conn;
    beat.seq   = held_seq;
    for (int index = 0; index < count; index++) beat.data[index*8 +: 8] = held.pop_front();
    beats_expected.push_back(beat);
    held_error = (held.size() != 0) ? held_error : 1'b0;
  endtask

  // Flush on a change of reply, send every full beat, close on the reply end.
  task automatic model_word(input logic [127:0] data, input int bytes, input logic last, input logic error,
                            input logic [5:0] conn, input logic [15:0] seq);
    if (held.size() != 0 && (conn != held_conn || seq != held_seq)) model_emit(held.size(), 1'b0);
    if (held.size() == 0) held_error = 1'b0;
    for (int index = 0; index < bytes; index++) held.push_back(data[index*8 +: 8]);
    held_conn  = conn;
    held_seq   = seq;
    held_error = held_error | error;
    if (held.size() > 64 || (held.size() == 64 && !last)) begin
      model_emit(64, 1'b0);
      held_error = (held.size() != 0) ? error : 1'b0;
    end
    if (last) model_emit(held.size(), 1'b1);
  endtask

  // no control output is unknown once reset has been applied
  always @(posedge clk) begin
    if (rst_n && $isunknown({rep_ready, beat_valid})) fail("gearbox control output unknown");
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  int beats_seen;
  int words_accepted;
  logic [511:0] byte_mask;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rep_valid && rep_ready) begin
        model_word(rep_data, int'(rep_bytes), rep_last, rep_error, rep_conn, rep_seq);
        words_accepted++;
      end
      if (beat_valid && beat_ready) begin
        beat_t expected;
        if (beats_expected.size() == 0) fail("beat without words");
        else begin
          expected  = beats_expected.pop_front();
          byte_mask = (expected.bytes == 64) ? '1 : ((512'd1 << (8 * expected.bytes)) - 512'd1);
          if ((beat_data & byte_mask) !== expected.data) fail("beat data");
          if (int'(beat_bytes) != expected.bytes) fail($sformatf("beat bytes %0d, expected %0d", beat_bytes, expected.bytes));
          if (beat_last !== expected.last) fail("beat last");
          if (beat_last && beat_error !== expected.error) fail("beat error on the last beat");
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
    logic         error;
    logic [5:0]   conn;
    logic [15:0]  seq;
  } word_t;

  word_t       words_pending [$];
  int          ready_percent;
  int          valid_percent;
  bit          full_words;
  bit          taken;
  logic [5:0]  reply_conn [4];
  logic [15:0] reply_seq  [4];

  always @(posedge clk) taken = rep_valid & rep_ready;

  // a word is held until taken, and then the next may follow at once
  always @(negedge clk) begin
    beat_ready <= ($urandom_range(99) < ready_percent);
    if (!rep_valid || taken) begin
      if (words_pending.size() != 0 && $urandom_range(99) < valid_percent) begin
        word_t word;
        word      = words_pending.pop_front();
        rep_valid <= 1'b1;
        rep_data  <= word.data;
        rep_bytes <= word.bytes;
        rep_last  <= word.last;
        rep_error <= word.error;
        rep_conn  <= word.conn;
        rep_seq   <= word.seq;
      end else begin
        rep_valid <= 1'b0;
      end
    end
  end

  task automatic queue_word(input int reply, input logic last);
    word_t word;
    for (int index = 0; index < 4; index++) word.data[index*32 +: 32] = $urandom;
    word.bytes = full_words ? 5'd16 : 5'($urandom_range(16, 1));
    word.last  = last;
    word.error = ($urandom_range(9) == 0);
    word.conn  = reply_conn[reply];
    word.seq   = reply_seq[reply];
    words_pending.push_back(word);
    if (last) begin
      reply_seq[reply]  = reply_seq[reply] + 16'd1;
      reply_conn[reply] = 6'($urandom);
    end
  endtask

  task automatic wait_sent();
    while (words_pending.size() != 0 || rep_valid) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int start_cycle;
  int start_words;
  int reply;

  initial begin
    errors         = 0;
    cycle          = 0;
    beats_seen     = 0;
    words_accepted = 0;
    held_error     = 1'b0;
    held_conn      = '0;
    held_seq       = '0;
    ready_percent  = 70;
    valid_percent  = 80;
    full_words     = 1'b0;
    rst_n          = 1'b0;
    rep_valid      = 1'b0;
    taken          = 1'b0;
    rep_data       = '0;
    rep_bytes      = 5'd1;
    rep_last       = 1'b0;
    rep_error      = 1'b0;
    rep_conn       = '0;
    rep_seq        = '0;
    for (int index = 0; index < 4; index++) begin
      reply_conn[index] = 6'(index * 9);
      reply_seq[index]  = 16'(index * 1000);
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    // no transfer is taken in reset
    if (rep_ready !== 1'b0) fail("rep_ready high in reset");
    rst_n = 1'b1;

    // interleaved replies of up to four connections
    reply = 0;
    for (int word = 0; word < WORDS; word++) begin
      if ($urandom_range(5) == 0) reply = $urandom_range(3);
      queue_word(reply, ($urandom_range(11) == 0));
    end
    for (int index = 0; index < 4; index++) queue_word(index, 1'b1);
    wait_sent();
    repeat (50) @(posedge clk);
    if (beats_expected.size() != 0) fail($sformatf("%0d beats missing", beats_expected.size()));

    // full words of one reply go at one word per cycle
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
      $display("tb_egress_gearbox: 1 passed, 0 failed");
    end else begin
      $display("tb_egress_gearbox: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "tb_egress_gearbox failed");
    end
    $finish;
  end

endmodule
