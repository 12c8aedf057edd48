// ----------------------------------------------------------------------------
// kvp_parser.sv  Slice parser from ingress words to get and punt
// ----------------------------------------------------------------------------
module kvp_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ingress words
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [127:0] word_data,
  input  logic [4:0]   word_bytes,
  input  logic         word_first,
  input  logic         word_last,
  input  logic [5:0]   word_conn,

  // packet headers
  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [5:0]   pkt_conn,
  input  logic         pkt_open,

  // get stream
  output logic         get_valid,
  input  logic         get_ready,
  output logic [1:0]   get_kind,
  output logic [127:0] get_data,
  output logic [4:0]   get_bytes,
  output logic         get_last,
  output logic [5:0]   get_conn,
  output logic [15:0]  get_seq,
  output logic [15:0]  keys_emitted,

  // punt stream
  output logic         punt_valid,
  input  logic         punt_ready,
  output logic [127:0] punt_data,
  output logic [4:0]   punt_bytes,
  output logic         punt_first,
  output logic         punt_last,
  output logic [5:0]   punt_conn,
  output logic [15:0]  punt_seq,
  output logic [15:0]  punt_wait,

  // fence
  input  logic [63:0]  fenced,
  output logic         fence_set,
  output logic [5:0]   fence_set_conn,
  output logic [15:0]  fence_set_seq,
  output logic         stage_set,
  output logic [5:0]   stage_set_conn,
  output logic         step_set,
  output logic [5:0]   step_set_conn,
  output logic         conn_open,
  output logic [5:0]   conn_open_conn
);

  // The parser has no clock gate of its own, so scan_en has no load here.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // reset copy for fan-out
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Scanner
  // ---------------------------------------------------------------------------
  logic         word_accept;
  logic [15:0]  scan_sep;
  logic [15:0]  scan_lf;
  // The line-end outputs are observed by the testbench through the hierarchy.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         first_eol_valid;
  logic [3:0]   first_eol_lane;
  logic         first_eol_cr;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word_accept = word_valid && word_ready;

  kvp_scanner u_scanner (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_valid        (word_accept),
    .in_data         (word_data),
    .in_bytes        (word_bytes),
    .in_first        (word_first),
    .lane_sep        (scan_sep),
    .lane_lf         (scan_lf),
    .first_eol_valid (first_eol_valid),
    .first_eol_lane  (first_eol_lane),
    .first_eol_cr    (first_eol_cr)
  );

  // ---------------------------------------------------------------------------
  // Parse context
  // ---------------------------------------------------------------------------
  logic        ctx_valid;
  logic        ctx_ready;
  logic [5:0]  ctx_conn;
  logic [2:0]  ctx_mode;
  logic [24:0] ctx_payload;
  logic [15:0] ctx_seq;
  logic        early_valid;
  logic [5:0]  early_conn;
  logic        wb_valid;
  logic [5:0]  wb_conn;
  logic [2:0]  wb_mode;
  logic [24:0] wb_payload;
  logic [15:0] wb_seq;
  logic        merge_valid;
  logic        merge_behind;
  logic [5:0]  merge_conn;
  logic        merge_take;

  kvp_parse_context u_context (
    .clk            (clk),
    .rst_n          (reset_n),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_conn       (pkt_conn),
    .pkt_open       (pkt_open),
    .ctx_valid      (ctx_valid),
    .ctx_ready      (ctx_ready),
    .ctx_conn       (ctx_conn),
    .ctx_mode       (ctx_mode),
    .ctx_payload    (ctx_payload),
    .ctx_seq        (ctx_seq),
    .early_valid    (early_valid),
    .early_conn     (early_conn),
    .wb_valid       (wb_valid),
    .wb_conn        (wb_conn),
    .wb_mode        (wb_mode),
    .wb_payload     (wb_payload),
    .wb_seq         (wb_seq),
    .merge_valid    (merge_valid),
    .merge_behind   (merge_behind),
    .merge_conn     (merge_conn),
    .merge_take     (merge_take),
    .conn_open      (conn_open),
    .conn_open_conn (conn_open_conn)
  );

  // ---------------------------------------------------------------------------
  // Line carry and window
  // ---------------------------------------------------------------------------
  logic         w0_valid;
  logic [127:0] w0_data;
  logic [15:0]  w0_sep;
  logic [15:0]  w0_lf;
  logic [15:0]  w0_text;
  logic [4:0]   w0_bytes;
  logic         w0_first;
  logic         w0_last;
  logic [5:0]   w0_conn;
  logic [2:0]   w0_mode;
  logic [24:0]  w0_payload;
  logic [15:0]  w0_seq;
  logic [3:0]   w0_offset_next;
  logic         w1_valid;
  logic [127:0] w1_data;
  logic [15:0]  w1_sep;
  logic [15:0]  w1_lf;
  logic [15:0]  w1_text;
  logic [4:0]   w1_bytes;
  logic         w1_last;
  logic [1:0]   window_pop;
  logic         row_write_valid;
  logic [5:0]   row_write_conn;
  logic [2:0]   row_write_index;
  logic [127:0] row_write_data;
  logic         readback_request;
  logic [5:0]   readback_conn;
  logic [2:0]   readback_index;
  logic         readback_grant;
  logic         readback_valid;
  logic [127:0] readback_data;
  logic         readback_take;
  logic         readback_pick;
  logic         restore_pending;
  logic         restore_ready;
  logic [5:0]   restore_conn;
  logic [127:0] restore_row0;
  logic [127:0] restore_row1;
  logic         restore_take;

  kvp_line_carry u_line_carry (
    .clk              (clk),
    .rst_n            (reset_n),
    .in_valid         (word_accept),
    .in_data          (word_data),
    .in_bytes         (word_bytes),
    .in_first         (word_first),
    .in_last          (word_last),
    .in_conn          (word_conn),
    .in_sep           (scan_sep),
    .in_lf            (scan_lf),
    .word_ready       (word_ready),
    .ctx_valid        (ctx_valid),
    .ctx_ready        (ctx_ready),
    .ctx_conn         (ctx_conn),
    .ctx_mode         (ctx_mode),
    .ctx_payload      (ctx_payload),
    .ctx_seq          (ctx_seq),
    .early_valid      (early_valid),
    .early_conn       (early_conn),
    .merge_valid      (merge_valid),
    .merge_behind     (merge_behind),
    .merge_conn       (merge_conn),
    .merge_take       (merge_take),
    .w0_valid         (w0_valid),
    .w0_data          (w0_data),
    .w0_sep           (w0_sep),
    .w0_lf            (w0_lf),
    .w0_text          (w0_text),
    .w0_bytes         (w0_bytes),
    .w0_first         (w0_first),
    .w0_last          (w0_last),
    .w0_conn          (w0_conn),
    .w0_mode          (w0_mode),
    .w0_payload       (w0_payload),
    .w0_seq           (w0_seq),
    .w0_offset_next   (w0_offset_next),
    .w1_valid         (w1_valid),
    .w1_data          (w1_data),
    .w1_sep           (w1_sep),
    .w1_lf            (w1_lf),
    .w1_text          (w1_text),
    .w1_bytes         (w1_bytes),
    .w1_last          (w1_last),
    .window_pop       (window_pop),
    .row_write_valid  (row_write_valid),
    .row_write_conn   (row_write_conn),
    .row_write_index  (row_write_index),
    .row_write_data   (row_write_data),
    .readback_request (readback_request),
    .readback_conn    (readback_conn),
    .readback_index   (readback_index),
    .readback_grant   (readback_grant),
    .readback_valid   (readback_valid),
    .readback_data    (readback_data),
    .readback_take    (readback_take),
    .readback_pick    (readback_pick),
    .restore_pending  (restore_pending),
    .restore_ready    (restore_ready),
    .restore_conn     (restore_conn),
    .restore_row0     (restore_row0),
    .restore_row1     (restore_row1),
    .restore_take     (restore_take)
  );

  // ---------------------------------------------------------------------------
  // Token walk and outputs
  // ---------------------------------------------------------------------------
  logic        decimal_valid;
  logic [127:0] decimal_digits;
  logic [3:0]  decimal_offset;
  logic [4:0]  decimal_length;
  logic        decimal_done;
  logic        decimal_ok;
  logic [20:0] decimal_block_bytes;

  kvp_token_align u_token_align (
    .clk                 (clk),
    .rst_n               (reset_n),
    .w0_valid            (w0_valid),
    .w0_data             (w0_data),
    .w0_sep              (w0_sep),
    .w0_lf               (w0_lf),
    .w0_text             (w0_text),
    .w0_bytes            (w0_bytes),
    .w0_first            (w0_first),
    .w0_last             (w0_last),
    .w0_conn             (w0_conn),
    .w0_mode             (w0_mode),
    .w0_payload          (w0_payload),
    .w0_seq              (w0_seq),
    .w0_offset_next      (w0_offset_next),
    .w1_valid            (w1_valid),
    .w1_data             (w1_data),
    .w1_sep              (w1_sep),
    .w1_lf               (w1_lf),
    .w1_text             (w1_text),
    .w1_bytes            (w1_bytes),
    .w1_last             (w1_last),
    .window_pop          (window_pop),
    .row_write_valid     (row_write_valid),
    .row_write_conn      (row_write_conn),
    .row_write_index     (row_write_index),
    .row_write_data      (row_write_data),
    .readback_request    (readback_request),
    .readback_conn       (readback_conn),
    .readback_index      (readback_index),
    .readback_grant      (readback_grant),
    .readback_valid      (readback_valid),
    .readback_data       (readback_data),
    .readback_take       (readback_take),
    .readback_pick       (readback_pick),
    .restore_pending     (restore_pending),
    .restore_ready       (restore_ready),
    .restore_conn        (restore_conn),
    .restore_row0        (restore_row0),
    .restore_row1        (restore_row1),
    .restore_take        (restore_take),
    .decimal_valid       (decimal_valid),
    .decimal_digits      (decimal_digits),
    .decimal_offset      (decimal_offset),
    .decimal_length      (decimal_length),
    .decimal_done        (decimal_done),
    .decimal_ok          (decimal_ok),
    .decimal_block_bytes (decimal_block_bytes),
    .get_valid           (get_valid),
    .get_ready           (get_ready),
    .get_kind            (get_kind),
    .get_data            (get_data),
    .get_bytes           (get_bytes),
    .get_last            (get_last),
    .get_conn            (get_conn),
    .get_seq             (get_seq),
    .keys_emitted        (keys_emitted),
    .punt_valid          (punt_valid),
    .punt_ready          (punt_ready),
    .punt_data           (punt_data),
    .punt_bytes          (punt_bytes),
    .punt_first          (punt_first),
    .punt_last           (punt_last),
    .punt_conn           (punt_conn),
    .punt_seq            (punt_seq),
    .punt_wait           (punt_wait),
    .fenced              (fenced),
    .fence_set           (fence_set),
    .fence_set_conn      (fence_set_conn),
    .fence_set_seq       (fence_set_seq),
    .stage_set           (stage_set),
    .stage_set_conn      (stage_set_conn),
    .step_set            (step_set),
    .step_set_conn       (step_set_conn),
    .wb_valid            (wb_valid),
    .wb_conn             (wb_conn),
    .wb_mode             (wb_mode),
    .wb_payload          (wb_payload),
    .wb_seq              (wb_seq)
  );

  kvp_decimal_length u_decimal_length (
    .clk             (clk),
    .rst_n           (reset_n),
    .in_valid        (decimal_valid),
    .in_chunk        (decimal_digits),
    .in_offset       (decimal_offset),
    .in_length       (decimal_length),
    .out_valid       (decimal_done),
    .out_ok          (decimal_ok),
    .out_block_bytes (decimal_block_bytes)
  );

endmodule
