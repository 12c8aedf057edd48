// ----------------------------------------------------------------------------
// kvp_reply_path.sv  Lint stand-in with the reply path's ports only
// ----------------------------------------------------------------------------
module kvp_reply_path #(
  parameter int PENDING_ENTRIES = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         get_valid,
  output logic         get_ready,
  input  logic [1:0]   get_kind,
  input  logic [127:0] get_data,
  input  logic [4:0]   get_bytes,
  input  logic         get_last,
  input  logic [5:0]   get_conn,
  input  logic [15:0]  get_seq,
  input  logic [15:0]  keys_emitted,

  output logic         lookup_req_valid,
  input  logic         lookup_req_ready,
  output logic [127:0] lookup_req_key,
  output logic [4:0]   lookup_req_bytes,
  output logic         lookup_req_last,
  input  logic         lookup_rsp_valid,
  input  logic         lookup_rsp_hit,
  input  logic [31:0]  lookup_rsp_flags,
  input  logic [19:0]  lookup_rsp_length,

  input  logic         val_valid,
  output logic         val_ready,
  input  logic [511:0] val_data,
  input  logic         val_last,
  input  logic         val_error,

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

  // value beats become reply words, for lint only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
      keys_done <= '0;
    end else begin
      if (!rep_valid || rep_ready) begin
        rep_valid <= val_valid;
      end
      if (lookup_rsp_valid) begin
        keys_done <= keys_done + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (val_valid && val_ready) begin
      rep_data  <= val_data[127:0];
      rep_last  <= val_last;
      rep_error <= val_error;
    end
  end

  assign val_ready        = ~rep_valid | rep_ready;
  assign rep_bytes        = 5'd16;
  assign rep_conn         = '0;
  assign rep_seq          = '0;
  assign get_ready        = 1'b1;
  assign lookup_req_valid = 1'b0;
  assign lookup_req_key   = '0;
  assign lookup_req_bytes = '0;
  assign lookup_req_last  = 1'b0;

  logic unused_stub;
  assign unused_stub = &{1'b0, scan_en, get_valid, get_kind, get_data, get_bytes, get_last, get_conn, get_seq,
                         keys_emitted, lookup_req_ready, lookup_rsp_hit, lookup_rsp_flags, lookup_rsp_length,
                         val_data[511:128], PENDING_ENTRIES[0]};

endmodule
