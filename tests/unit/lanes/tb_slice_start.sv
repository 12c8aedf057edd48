// ----------------------------------------------------------------------------
// tb_slice_start.sv  Slice checks from a power-up state
// ----------------------------------------------------------------------------
module tb_slice_start;

  localparam int RESET_EDGES = 8;
  localparam int RUN_EDGES   = 40;

  // Two-state variables, so that the power-up fill leaves them at 0
  bit clk;
  bit rst_n;
  int edge_count;

  always #0.5 clk = ~clk;

  always @(posedge clk) edge_count <= edge_count + 1;

  // ==========================================================================
  // Device under test, every input idle
  // ==========================================================================
  logic         ingress_credit;
  logic         ing_e_valid;
  logic [511:0] ing_e_data;
  logic [6:0]   ing_e_bytes;
  logic         ing_e_last;
  logic         ing_e_open;
  logic [5:0]   ing_e_conn;
  logic [1:0]   ing_e_hops;
  logic         val_w_ready;
  logic         val_n_ready;
  logic         val_e_valid;
  logic [511:0] val_e_data;
  logic         val_e_last;
  logic         val_e_error;
  logic [1:0]   val_e_hops;
  logic         eg_e_ready;
  logic         eg_w_valid;
  logic [511:0] eg_w_data;
  logic [6:0]   eg_w_bytes;
  logic         eg_w_last;
  logic         eg_w_error;
  logic [5:0]   eg_w_conn;
  logic [15:0]  eg_w_seq;
  logic [1:0]   eg_w_hops;
  logic         pu_e_ready;
  logic         pu_w_valid;
  logic [255:0] pu_w_data;
  logic [5:0]   pu_w_bytes;
  logic         pu_w_last;
  logic [5:0]   pu_w_conn;
  logic [15:0]  pu_w_seq;
  logic [1:0]   pu_w_hops;
  logic         lookup_req_valid;
  logic [127:0] lookup_req_key;
  logic [4:0]   lookup_req_bytes;
  logic         lookup_req_last;
  logic         fence_clear_done;
  logic         fence_clear_lifted;
  logic [7:0]   scan_out;

  kvp_slice u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out),
    .ing_w_valid        (1'b0),
    .ing_w_data         (512'd0),
    .ing_w_bytes        (7'd1),
    .ing_w_last         (1'b0),
    .ing_w_open         (1'b0),
    .ing_w_conn         (6'd0),
    .ing_w_hops         (2'd0),
    .ing_e_valid        (ing_e_valid),
    .ing_e_data         (ing_e_data),
    .ing_e_bytes        (ing_e_bytes),
    .ing_e_last         (ing_e_last),
    .ing_e_open         (ing_e_open),
    .ing_e_conn         (ing_e_conn),
    .ing_e_hops         (ing_e_hops),
    .ingress_credit     (ingress_credit),
    .val_w_valid        (1'b0),
    .val_w_ready        (val_w_ready),
    .val_w_data         (512'd0),
    .val_w_last         (1'b0),
    .val_w_error        (1'b0),
    .val_w_hops         (2'd0),
    .val_n_valid        (1'b0),
    .val_n_ready        (val_n_ready),
    .val_n_data         (512'd0),
    .val_n_last         (1'b0),
    .val_n_error        (1'b0),
    .val_n_hops         (2'd0),
    .val_e_valid        (val_e_valid),
    .val_e_ready        (1'b1),
    .val_e_data         (val_e_data),
    .val_e_last         (val_e_last),
    .val_e_error        (val_e_error),
    .val_e_hops         (val_e_hops),
    .eg_e_valid         (1'b0),
    .eg_e_ready         (eg_e_ready),
    .eg_e_data          (512'd0),
    .eg_e_bytes         (7'd1),
    .eg_e_last          (1'b0),
    .eg_e_error         (1'b0),
    .eg_e_conn          (6'd0),
    .eg_e_seq           (16'd0),
    .eg_e_hops          (2'd0),
    .eg_w_valid         (eg_w_valid),
    .eg_w_ready         (1'b1),
    .eg_w_data          (eg_w_data),
    .eg_w_bytes         (eg_w_bytes),
    .eg_w_last          (eg_w_last),
    .eg_w_error         (eg_w_error),
    .eg_w_conn          (eg_w_conn),
    .eg_w_seq           (eg_w_seq),
    .eg_w_hops          (eg_w_hops),
    .pu_e_valid         (1'b0),
    .pu_e_ready         (pu_e_ready),
    .pu_e_data          (256'd0),
    .pu_e_bytes         (6'd1),
    .pu_e_last          (1'b0),
    .pu_e_conn          (6'd0),
    .pu_e_seq           (16'd0),
    .pu_e_hops          (2'd0),
    .pu_w_valid         (pu_w_valid),
    .pu_w_ready         (1'b1),
    .pu_w_data          (pu_w_data),
    .pu_w_bytes         (pu_w_bytes),
    .pu_w_last          (pu_w_last),
    .pu_w_conn          (pu_w_conn),
    .pu_w_seq           (pu_w_seq),
    .pu_w_hops          (pu_w_hops),
    .lookup_req_valid   (lookup_req_valid),
    .lookup_req_ready   (1'b1),
    .lookup_req_key     (lookup_req_key),
    .lookup_req_bytes   (lookup_req_bytes),
    .lookup_req_last    (lookup_req_last),
    .lookup_rsp_valid   (1'b0),
    .lookup_rsp_hit     (1'b0),
    .lookup_rsp_flags   (32'd0),
    .lookup_rsp_length  (20'd0),
    .fence_clear_valid  (1'b0),
    .fence_clear_conn   (6'd0),
    .fence_clear_seq    (16'd0),
    .fence_clear_done   (fence_clear_done),
    .fence_clear_lifted (fence_clear_lifted)
  );

  // ==========================================================================
  // Reset as the top delivers it after power-up
  // ==========================================================================
  // The top's copy of rst_n has no reset, so it may show 1 at the first edge
  // before the synchronizer's 0 reaches it. The slice's assertions must not
  // judge state that no reset has reached yet.
  initial begin
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (RUN_EDGES) @(posedge clk);
    #0.1;

    // the ports stay quiet with idle inputs
    if (eg_w_valid || pu_w_valid || lookup_req_valid || ing_e_valid || val_e_valid) begin
      $display("tb_slice_start: 0 passed, 1 failed (a lane or lookup output is valid with idle inputs)");
      $fatal(1, "tb_slice_start failed");
    end
    $display("tb_slice_start: %0d edges, no assertion failed", edge_count);
    $display("tb_slice_start: 1 passed, 0 failed");
    $finish;
  end

endmodule
