// ----------------------------------------------------------------------------
// kvp_egress_gearbox.sv  Reply words packed into 64-byte egress beats
// ----------------------------------------------------------------------------
module kvp_egress_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rep_valid,
  output logic         rep_ready,
  input  logic [127:0] rep_data,
  input  logic [4:0]   rep_bytes,
  input  logic         rep_last,
  input  logic         rep_error,
  input  logic [5:0]   rep_conn,
  input  logic [15:0]  rep_seq,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic [6:0]   beat_bytes,
  output logic         beat_last,
  output logic         beat_error,
  output logic [5:0]   beat_conn,
  output logic [15:0]  beat_seq
);

  // --------------------------------------------------------------------------
  // Input skid buffer
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         last;
    logic         error;
    logic [5:0]   conn;
    logic [15:0]  seq;
    logic         same;
    logic [15:0]  lanes;
  } word_t;

  word_t       incoming;
  word_t       main_word;
  word_t       skid_word;
  logic        main_valid;
  logic        skid_valid;
  logic        push;
  logic        pop;
  logic        main_load;
  logic        skid_load;
  logic [5:0]  previous_conn;
  logic [15:0] previous_seq;

  // Compare with the previous word on entry, so the packing loop
  // holds no 22-bit compare.
  assign incoming.data  = rep_data;
  assign incoming.bytes = rep_bytes;
  assign incoming.last  = rep_last;
  assign incoming.error = rep_error;
  assign incoming.conn  = rep_conn;
  assign incoming.seq   = rep_seq;
  assign incoming.same  = (rep_conn == previous_conn) && (rep_seq == previous_seq);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      incoming.lanes[lane] = (5'(lane) < rep_bytes);
    end
  end

  // Two entries keep rep_ready registered, so the lane's ready and the
  // packing decision do not reach the reply path in the same cycle.
  logic accepting;

  // no transfer is taken while the stage is in reset
  always_ff @(posedge clk) begin
    accepting <= rst_n;
  end

  assign rep_ready = accepting & ~skid_valid;
  assign push      = rep_valid & rep_ready;
  assign main_load = (~main_valid | pop) & (skid_valid | push);
  assign skid_load = push & main_valid & ~pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!main_valid || pop) begin
        main_valid <= skid_valid | push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  logic main_clk;
  logic skid_clk;
  logic previous_clk;

  kvp_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  kvp_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  kvp_clock_gate u_previous_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge main_clk) begin
    main_word <= skid_valid ? skid_word : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= incoming;
  end

  always_ff @(posedge previous_clk) begin
    previous_conn <= rep_conn;
    previous_seq  <= rep_seq;
  end

  // --------------------------------------------------------------------------
  // Placement of a word behind the bytes already held
  // --------------------------------------------------------------------------
  logic [511:0] held_data;
  logic [5:0]   held_bytes;
  logic [63:0]  held_lanes;
  logic [5:0]   held_next;
  logic [63:0]  lanes_next;
  logic [79:0]  shifted_lanes;
  logic         held_error;
  logic [5:0]   held_conn;
  logic [15:0]  held_seq;
  logic         tail_pending;

  logic [639:0] shifted;
  logic [511:0] merged;
  logic [127:0] overflow;
  logic [6:0]   total;

  assign shifted  = {512'b0, main_word.data} << {held_bytes, 3'b000};
  assign overflow = shifted[639:512];
  assign total    = {1'b0, held_bytes} + {2'b00, main_word.bytes};

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      merged[lane*8 +: 8] = held_lanes[lane] ? held_data[lane*8 +: 8] : shifted[lane*8 +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Beat decisions
  // --------------------------------------------------------------------------
  logic beat_free;
  logic send_tail;
  logic send_flush;
  logic place;
  logic place_sends;
  logic place_spills;
  logic emit;

  // A held tail goes out first, then a change of reply flushes what is held.
  // A word that closes a beat waits for an empty output register rather than
  // for beat_ready, so the lane's ready does not reach the word buffer and the
  // packing registers in the same cycle.
  assign beat_free    = ~beat_valid | beat_ready;
  assign send_tail    = tail_pending;
  assign send_flush   = ~tail_pending & main_valid & (held_bytes != 6'd0) & ~main_word.same;
  assign place        = ~tail_pending & main_valid & ~send_flush;
  assign place_sends  = main_word.last | total[6];
  assign place_spills = total > 7'd64;
  assign pop          = place & (~place_sends | ~beat_valid);
  assign emit         = (beat_free & (send_tail | send_flush)) | (pop & place_sends);

  // The lanes already held are kept as a mask beside the count, so the
  // merge does not decode the count behind its wide fan-out. The next mask
  // shifts the word's own lane mask like its data, rather than decoding
  // the sum.
  assign held_next     = (total[6] || !main_word.last) ? total[5:0] : 6'd0;
  assign shifted_lanes = {64'b0, main_word.lanes} << held_bytes;
  assign lanes_next    = total[6] ? {48'b0, shifted_lanes[79:64]} :
                         (main_word.last ? 64'b0 : (held_lanes | shifted_lanes[63:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_bytes   <= '0;
      held_lanes   <= '0;
      tail_pending <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= emit;
      end
      if (beat_free && (send_tail || send_flush)) begin
        held_bytes   <= '0;
        held_lanes   <= '0;
        tail_pending <= 1'b0;
      end else if (pop) begin
        held_bytes   <= held_next;
        held_lanes   <= lanes_next;
        tail_pending <= main_word.last & place_spills;
      end
    end
  end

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

  held_lanes_match_count : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    held_lanes == ((64'd1 << held_bytes) - 64'd1));

  logic held_clk;
  logic beat_clk;

  kvp_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  kvp_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (emit),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data  <= total[6] ? {384'b0, overflow} : merged;
    held_error <= total[6] ? main_word.error : (held_error & (held_bytes != 6'd0)) | main_word.error;
    held_conn  <= main_word.conn;
    held_seq   <= main_word.seq;
  end

  always_ff @(posedge beat_clk) begin
    if (send_tail || send_flush) begin
      beat_data  <= held_data;
      beat_bytes <= {1'b0, held_bytes};
      beat_last  <= send_tail;
      beat_error <= held_error;
      beat_conn  <= held_conn;
      beat_seq   <= held_seq;
    end else begin
      beat_data  <= merged;
      beat_bytes <= place_spills ? 7'd64 : total;
      beat_last  <= main_word.last & ~place_spills;
      beat_error <= (held_error & (held_bytes != 6'd0)) | main_word.error;
      beat_conn  <= main_word.conn;
      beat_seq   <= main_word.seq;
    end
  end

endmodule
