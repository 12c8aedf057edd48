// ----------------------------------------------------------------------------
// kvp_reply_path.sv  Slice reply path for get commands
// ----------------------------------------------------------------------------
module kvp_reply_path #(
  parameter int PENDING_ENTRIES = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // get stream from the parser
  input  logic         get_valid,
  output logic         get_ready,
  input  logic [1:0]   get_kind,
  input  logic [127:0] get_data,
  input  logic [4:0]   get_bytes,
  input  logic         get_last,
  input  logic [5:0]   get_conn,
  input  logic [15:0]  get_seq,
  input  logic [15:0]  keys_emitted,

  // lookup port
  output logic         lookup_req_valid,
  input  logic         lookup_req_ready,
  output logic [127:0] lookup_req_key,
  output logic [4:0]   lookup_req_bytes,
  output logic         lookup_req_last,
  input  logic         lookup_rsp_valid,
  input  logic         lookup_rsp_hit,
  input  logic [31:0]  lookup_rsp_flags,
  input  logic [19:0]  lookup_rsp_length,

  // value beats
  input  logic         val_valid,
  output logic         val_ready,
  input  logic [511:0] val_data,
  input  logic         val_last,
  input  logic         val_error,

  // reply bytes
  output logic         rep_valid,
  input  logic         rep_ready,
  output logic [127:0] rep_data,
  output logic [4:0]   rep_bytes,
  output logic         rep_last,
  output logic         rep_error,
  output logic [5:0]   rep_conn,
  output logic [15:0]  rep_seq,

  output logic [15:0]  keys_done
);

  localparam int QUEUE_ROWS = 8;
  localparam int ITEM_DEPTH = 4;
  localparam int TEXT_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Unit connections
  // ---------------------------------------------------------------------------
  logic         chunk_valid;
  logic [127:0] chunk_data;
  logic [4:0]   chunk_bytes;
  logic         chunk_last;
  logic         chunk_credit;
  logic         rsp_valid;
  logic         rsp_hit;
  logic [31:0]  rsp_flags;
  logic [19:0]  rsp_length;

  logic         hit_valid;
  logic         hit_ready;
  logic [19:0]  hit_length;
  logic         value_done;
  logic         value_error;

  logic         item_valid;
  logic         item_end;
  logic [1:0]   item_kind;
  logic [127:0] item_key;
  logic [4:0]   item_bytes;
  logic         item_first;
  logic         item_last;
  logic [5:0]   item_conn;
  logic [15:0]  item_seq;
  logic         item_error;
  logic [19:0]  item_length;
  logic         item_credit;
  logic         text_valid;
  logic [39:0]  text_flags;
  logic [3:0]   text_flags_digits;
  logic [27:0]  text_length;
  logic [2:0]   text_length_digits;
  logic         text_credit;

  logic         ring_row_written;
  logic         ring_read;
  logic         ring_read_valid;
  logic [127:0] ring_read_data;

  // ---------------------------------------------------------------------------
  // Fan-out
  // ---------------------------------------------------------------------------
  kvp_get_fanout #(
    .LOOKUP_CREDITS (QUEUE_ROWS),
    .ITEM_CREDITS   (ITEM_DEPTH),
    .TEXT_CREDITS   (TEXT_DEPTH)
  ) u_get_fanout (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .get_valid          (get_valid),
    .get_ready          (get_ready),
    .get_kind           (get_kind),
    .get_data           (get_data),
    .get_bytes          (get_bytes),
    .get_last           (get_last),
    .get_conn           (get_conn),
    .get_seq            (get_seq),
    .keys_emitted       (keys_emitted),
    .chunk_valid        (chunk_valid),
    .chunk_data         (chunk_data),
    .chunk_bytes        (chunk_bytes),
    .chunk_last         (chunk_last),
    .chunk_credit       (chunk_credit),
    .rsp_valid          (rsp_valid),
    .rsp_hit            (rsp_hit),
    .rsp_flags          (rsp_flags),
    .rsp_length         (rsp_length),
    .hit_valid          (hit_valid),
    .hit_ready          (hit_ready),
    .hit_length         (hit_length),
    .value_done         (value_done),
    .value_error        (value_error),
    .item_valid         (item_valid),
    .item_end           (item_end),
    .item_kind          (item_kind),
    .item_key           (item_key),
    .item_bytes         (item_bytes),
    .item_first         (item_first),
    .item_last          (item_last),
    .item_conn          (item_conn),
    .item_seq           (item_seq),
    .item_error         (item_error),
    .item_length        (item_length),
    .item_credit        (item_credit),
    .text_valid         (text_valid),
    .text_flags         (text_flags),
    .text_flags_digits  (text_flags_digits),
    .text_length        (text_length),
    .text_length_digits (text_length_digits),
    .text_credit        (text_credit),
    .keys_done          (keys_done)
  );

  // ---------------------------------------------------------------------------
  // Lookup port
  // ---------------------------------------------------------------------------
  kvp_lookup_port #(
    .QUEUE_ROWS      (QUEUE_ROWS),
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_lookup_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .chunk_valid       (chunk_valid),
    .chunk_data        (chunk_data),
    .chunk_bytes       (chunk_bytes),
    .chunk_last        (chunk_last),
    .chunk_credit      (chunk_credit),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_ready  (lookup_req_ready),
    .lookup_req_key    (lookup_req_key),
    .lookup_req_bytes  (lookup_req_bytes),
    .lookup_req_last   (lookup_req_last),
    .lookup_rsp_valid  (lookup_rsp_valid),
    .lookup_rsp_hit    (lookup_rsp_hit),
    .lookup_rsp_flags  (lookup_rsp_flags),
    .lookup_rsp_length (lookup_rsp_length),
    .rsp_valid         (rsp_valid),
    .rsp_hit           (rsp_hit),
    .rsp_flags         (rsp_flags),
    .rsp_length        (rsp_length)
  );

  // ---------------------------------------------------------------------------
  // Value gather
  // ---------------------------------------------------------------------------
  kvp_value_gather u_value_gather (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .val_valid        (val_valid),
    .val_ready        (val_ready),
    .val_data         (val_data),
    .val_last         (val_last),
    .val_error        (val_error),
    .hit_valid        (hit_valid),
    .hit_ready        (hit_ready),
    .hit_length       (hit_length),
    .value_done       (value_done),
    .value_error      (value_error),
    .ring_row_written (ring_row_written),
    .ring_read        (ring_read),
    .ring_read_valid  (ring_read_valid),
    .ring_read_data   (ring_read_data)
  );

  // ---------------------------------------------------------------------------
  // Response assembler
  // ---------------------------------------------------------------------------
  kvp_response_assembler #(
    .ITEM_DEPTH (ITEM_DEPTH),
    .TEXT_DEPTH (TEXT_DEPTH)
  ) u_response_assembler (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .item_valid         (item_valid),
    .item_end           (item_end),
    .item_kind          (item_kind),
    .item_key           (item_key),
    .item_bytes         (item_bytes),
    .item_first         (item_first),
    .item_last          (item_last),
    .item_conn          (item_conn),
    .item_seq           (item_seq),
    .item_error         (item_error),
    .item_length        (item_length),
    .item_credit        (item_credit),
    .text_valid         (text_valid),
    .text_flags         (text_flags),
    .text_flags_digits  (text_flags_digits),
    .text_length        (text_length),
    .text_length_digits (text_length_digits),
    .text_credit        (text_credit),
    .ring_row_written   (ring_row_written),
    .ring_read          (ring_read),
    .ring_read_valid    (ring_read_valid),
    .ring_read_data     (ring_read_data),
    .rep_valid          (rep_valid),
    .rep_ready          (rep_ready),
    .rep_data           (rep_data),
    .rep_bytes          (rep_bytes),
    .rep_last           (rep_last),
    .rep_error          (rep_error),
    .rep_conn           (rep_conn),
    .rep_seq            (rep_seq)
  );

endmodule
