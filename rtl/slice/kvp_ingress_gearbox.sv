// ----------------------------------------------------------------------------
// kvp_ingress_gearbox.sv  Four-beat ingress buffer and 16-byte word split
// ----------------------------------------------------------------------------
module kvp_ingress_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [6:0]   beat_bytes,
  input  logic         beat_last,
  input  logic         beat_open,
  input  logic [5:0]   beat_conn,

  output logic         word_valid,
  input  logic         word_ready,
  output logic [127:0] word_data,
  output logic [4:0]   word_bytes,
  output logic         word_first,
  output logic         word_last,
  output logic [5:0]   word_conn,

  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [5:0]   pkt_conn,
  output logic         pkt_open,

  output logic         credit
);

  localparam int ENTRIES = 4;

  // --------------------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------------------
  logic [511:0] entry_data       [ENTRIES];
  logic [5:0]   entry_conn       [ENTRIES];
  logic         entry_open       [ENTRIES];
  logic         entry_first      [ENTRIES];
  logic         entry_last       [ENTRIES];
  logic [1:0]   entry_final_word [ENTRIES];
  logic [4:0]   entry_tail_bytes [ENTRIES];
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] header_pending;

  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [1:0]   word_index;
  logic         packet_start;
  logic [6:0]   bytes_minus_one;

  assign bytes_minus_one = beat_bytes - 7'd1;

  // write side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index  <= '0;
      packet_start <= 1'b1;
    end else if (beat_valid) begin
      write_index  <= write_index + 2'd1;
      packet_start <= beat_last;
    end
  end

  // one clock gate per entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic entry_clk;

    kvp_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (beat_valid && write_index == 2'(index)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [511:0] data;
    logic [5:0]   conn;
    logic         open;
    logic         first;
    logic         last;
    logic [1:0]   final_word;
    logic [4:0]   tail_bytes;

    always_ff @(posedge entry_clk) begin
      data       <= beat_data;
      conn       <= beat_conn;
      open       <= beat_open;
      first      <= packet_start;
      last       <= beat_last;
      final_word <= bytes_minus_one[5:4];
      tail_bytes <= {1'b0, bytes_minus_one[3:0]} + 5'd1;
    end

    assign entry_data[index]       = data;
    assign entry_conn[index]       = conn;
    assign entry_open[index]       = open;
    assign entry_first[index]      = first;
    assign entry_last[index]       = last;
    assign entry_final_word[index] = final_word;
    assign entry_tail_bytes[index] = tail_bytes;
  end

  // --------------------------------------------------------------------------
  // Header selection
  // --------------------------------------------------------------------------
  logic       header_load;
  logic       header_found;
  logic [1:0] header_index;

  // oldest pending header, searched from the read index
  always_comb begin
    header_found = 1'b0;
    header_index = read_index;
    for (int step = ENTRIES - 1; step >= 0; step--) begin
      if (header_pending[read_index + 2'(step)]) begin
        header_found = 1'b1;
        header_index = read_index + 2'(step);
      end
    end
  end

  assign header_load = header_found & (~pkt_valid | pkt_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
    end else if (!pkt_valid || pkt_ready) begin
      pkt_valid <= header_found;
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      pkt_conn <= entry_conn[header_index];
      pkt_open <= entry_open[header_index];
    end
  end

  // --------------------------------------------------------------------------
  // Word split
  // --------------------------------------------------------------------------
  logic word_load;
  logic word_final;
  logic release_beat;

  // A beat's words wait until its header has left, so headers stay ahead.
  assign word_load    = occupied[read_index] & ~header_pending[read_index] & (~word_valid | word_ready);
  assign word_final   = (word_index == entry_final_word[read_index]);
  assign release_beat = word_load & word_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      word_index <= '0;
      word_valid <= 1'b0;
    end else begin
      if (!word_valid || word_ready) begin
        word_valid <= word_load;
      end
      if (release_beat) begin
        read_index <= read_index + 2'd1;
        word_index <= '0;
      end else if (word_load) begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  logic word_clk;

  kvp_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data  <= entry_data[read_index][word_index*128 +: 128];
    word_bytes <= word_final ? entry_tail_bytes[read_index] : 5'd16;
    word_first <= entry_first[read_index] & (word_index == 2'd0);
    word_last  <= entry_last[read_index] & word_final;
    word_conn  <= entry_conn[read_index];
  end

  // --------------------------------------------------------------------------
  // Occupancy and credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied       <= '0;
      header_pending <= '0;
      credit         <= 1'b0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (beat_valid && write_index == 2'(index)) begin
          occupied[index]       <= 1'b1;
          header_pending[index] <= packet_start;
        end else begin
          if (release_beat && read_index == 2'(index)) begin
            occupied[index] <= 1'b0;
          end
          if (header_load && header_index == 2'(index)) begin
            header_pending[index] <= 1'b0;
          end
        end
      end
      credit <= release_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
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

  // The classifier sends only against a credit, so a full buffer never gets a beat.
  beat_has_credit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    beat_valid |-> !occupied[write_index]);

  // beats hold 1 to 64 bytes, so bit 6 of bytes-1 is always clear
  logic unused_bytes;
  assign unused_bytes = &{1'b0, bytes_minus_one[6]};

endmodule
