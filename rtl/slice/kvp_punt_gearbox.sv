// ----------------------------------------------------------------------------
// kvp_punt_gearbox.sv  Punt chunks packed into 32-byte punt beats
// ----------------------------------------------------------------------------
module kvp_punt_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pch_valid,
  output logic         pch_ready,
  input  logic [127:0] pch_data,
  input  logic [4:0]   pch_bytes,
  input  logic         pch_last,
  input  logic [5:0]   pch_conn,
  input  logic [15:0]  pch_seq,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_bytes,
  output logic         beat_last,
  output logic [5:0]   beat_conn,
  output logic [15:0]  beat_seq
);

  // --------------------------------------------------------------------------
  // Placement of a chunk behind the bytes already held
  // --------------------------------------------------------------------------
  logic [255:0] held_data;
  logic [4:0]   held_bytes;
  logic [5:0]   held_conn;
  logic [15:0]  held_seq;
  logic         tail_pending;

  logic [383:0] shifted;
  logic [255:0] merged;
  logic [127:0] overflow;
  logic [5:0]   total;

  assign shifted  = {256'b0, pch_data} << {held_bytes, 3'b000};
  assign overflow = shifted[383:256];
  assign total    = {1'b0, held_bytes} + {1'b0, pch_bytes};

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merged[lane*8 +: 8] = (5'(lane) < held_bytes) ? held_data[lane*8 +: 8] : shifted[lane*8 +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Beat decisions
  // --------------------------------------------------------------------------
  logic beat_free;
  logic switch_conn;
  logic flush;
  logic place;
  logic place_sends;
  logic place_spills;
  logic emit;

  // A command that runs past a packet end is followed by other connections'
  // commands before its next chunk. Held bytes of another connection are sent
  // as a beat of their own before the chunk is placed, so that a beat never
  // mixes two commands. A chunk that closes a beat waits for an empty output
  // register rather than for beat_ready, so the lane's ready does not reach
  // the punt path in the same cycle.
  assign beat_free    = ~beat_valid | beat_ready;
  assign switch_conn  = (held_bytes != 5'd0) & (pch_conn != held_conn);
  assign flush        = ~tail_pending & pch_valid & switch_conn;
  assign place        = ~tail_pending & pch_valid & ~switch_conn;
  assign place_sends  = pch_last | total[5];
  assign place_spills = total > 6'd32;
  assign pch_ready    = place & (~place_sends | ~beat_valid);
  assign emit         = (beat_free & (tail_pending | flush)) | (pch_ready & place_sends);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_bytes   <= '0;
      tail_pending <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= emit;
      end
      if (beat_free && (tail_pending || flush)) begin
        held_bytes   <= '0;
        tail_pending <= 1'b0;
      end else if (pch_ready) begin
        held_bytes   <= total[5] ? total[4:0] : (pch_last ? 5'd0 : total[4:0]);
        tail_pending <= pch_last & place_spills;
      end
    end
  end

  logic held_clk;
  logic beat_clk;

  kvp_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (pch_ready),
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
    held_data <= total[5] ? {128'b0, overflow} : merged;
    held_conn <= pch_conn;
    held_seq  <= pch_seq;
  end

  always_ff @(posedge beat_clk) begin
    if (tail_pending || flush) begin
      beat_data  <= held_data;
      beat_bytes <= {1'b0, held_bytes};
      beat_last  <= tail_pending;
      beat_conn  <= held_conn;
      beat_seq   <= held_seq;
    end else begin
      beat_data  <= merged;
      beat_bytes <= place_spills ? 6'd32 : total;
      beat_last  <= pch_last & ~place_spills;
      beat_conn  <= pch_conn;
      beat_seq   <= pch_seq;
    end
  end

endmodule
