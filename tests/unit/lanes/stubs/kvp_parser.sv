// ----------------------------------------------------------------------------
// kvp_parser.sv  Lint stand-in with the parser's ports only
// ----------------------------------------------------------------------------
module kvp_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  output logic         word_ready,
  input  logic [127:0] word_data,
  input  logic [4:0]   word_bytes,
  input  logic         word_first,
  input  logic         word_last,
  input  logic [5:0]   word_conn,

  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [5:0]   pkt_conn,
  input  logic         pkt_open,

  output logic         get_valid,
  input  logic         get_ready,
  output logic [1:0]   get_kind,
  output logic [127:0] get_data,
  output logic [4:0]   get_bytes,
  output logic         get_last,
  output logic [5:0]   get_conn,
  output logic [15:0]  get_seq,
  output logic [15:0]  keys_emitted,

  output logic         punt_valid,
  input  logic         punt_ready,
  output logic [127:0] punt_data,
  output logic [4:0]   punt_bytes,
  output logic         punt_first,
  output logic         punt_last,
  output logic [5:0]   punt_conn,
  output logic [15:0]  punt_seq,
  output logic [15:0]  punt_wait,

  input  logic [63:0]  fenced,
  output logic         fence_set,
  output logic [5:0]   fence_set_conn,
  output logic [15:0]  fence_set_seq,
  output logic         conn_open,
  output logic [5:0]   conn_open_conn
);

  // every word is punted whole, for lint only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      punt_valid <= 1'b0;
    end else if (!punt_valid || punt_ready) begin
      punt_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_ready) begin
      punt_data  <= word_data;
      punt_bytes <= word_bytes;
      punt_first <= word_first;
      punt_last  <= word_last;
      punt_conn  <= word_conn;
    end
  end

  assign word_ready     = ~punt_valid | punt_ready;
  assign pkt_ready      = 1'b1;
  assign punt_seq       = '0;
  assign punt_wait      = '0;
  assign get_valid      = 1'b0;
  assign get_kind       = '0;
  assign get_data       = '0;
  assign get_bytes      = '0;
  assign get_last       = 1'b0;
  assign get_conn       = '0;
  assign get_seq        = '0;
  assign keys_emitted   = '0;
  assign fence_set      = pkt_valid & fenced[pkt_conn];
  assign fence_set_conn = pkt_conn;
  assign fence_set_seq  = '0;
  assign conn_open      = pkt_valid & pkt_open;
  assign conn_open_conn = pkt_conn;

  logic unused_stub;
  assign unused_stub = &{1'b0, scan_en, get_ready};

endmodule
