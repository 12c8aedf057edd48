// ----------------------------------------------------------------------------
// tb_smoke.sv  One get miss, get hit and set through every slice
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_smoke;

  localparam int CLK_HALF  = 472;
  localparam int PCLK_HALF = 5000;
  localparam int LOOKUP_DELAY = 48;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    $error("cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [72:0]   scan_out;
  logic          ingress_tvalid [2];
  logic          ingress_tready [2];
  logic [511:0]  ingress_tdata  [2];
  logic [63:0]   ingress_tkeep  [2];
  logic          ingress_tlast  [2];
  logic [2:0]    ingress_tdest  [2];
  logic [5:0]    ingress_tid    [2];
  logic          ingress_tuser  [2];
  logic [7:0]    ingress_credit;
  logic          egress_tvalid  [2];
  logic          egress_tready  [2] = '{1'b1, 1'b1};
  logic [511:0]  egress_tdata   [2];
  logic [63:0]   egress_tkeep   [2];
  logic          egress_tlast   [2];
  logic [8:0]    egress_tid     [2];
  logic [16:0]   egress_tuser   [2];
  logic [7:0]    lookup_req_valid;
  logic [7:0]    lookup_req_ready = '1;
  logic [1023:0] lookup_req_key;
  logic [39:0]   lookup_req_bytes;
  logic [7:0]    lookup_req_last;
  logic [7:0]    lookup_rsp_valid = '0;
  logic [7:0]    lookup_rsp_hit = '0;
  logic [255:0]  lookup_rsp_flags = '0;
  logic [159:0]  lookup_rsp_length = '0;
  logic          value_rvalid   [2] = '{1'b0, 1'b0};
  logic          value_rready   [2];
  logic [511:0]  value_rdata    [2];
  logic [2:0]    value_rid      [2];
  logic          value_rlast    [2];
  logic [1:0]    value_rresp    [2];
  logic          punt_tvalid;
  logic          punt_tready = 1'b1;
  logic [511:0]  punt_tdata;
  logic [63:0]   punt_tkeep;
  logic          punt_tlast;
  logic [8:0]    punt_tid;
  logic [15:0]   punt_tuser;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  ballast_kvp dut (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .ingress0_tvalid   (ingress_tvalid[0]),
    .ingress0_tready   (ingress_tready[0]),
    .ingress0_tdata    (ingress_tdata[0]),
    .ingress0_tkeep    (ingress_tkeep[0]),
    .ingress0_tlast    (ingress_tlast[0]),
    .ingress0_tdest    (ingress_tdest[0]),
    .ingress0_tid      (ingress_tid[0]),
    .ingress0_tuser    (ingress_tuser[0]),
    .ingress1_tvalid   (ingress_tvalid[1]),
    .ingress1_tready   (ingress_tready[1]),
    .ingress1_tdata    (ingress_tdata[1]),
    .ingress1_tkeep    (ingress_tkeep[1]),
    .ingress1_tlast    (ingress_tlast[1]),
    .ingress1_tdest    (ingress_tdest[1]),
    .ingress1_tid      (ingress_tid[1]),
    .ingress1_tuser    (ingress_tuser[1]),
    .ingress_credit    (ingress_credit),
    .egress0_tvalid    (egress_tvalid[0]),
    .egress0_tready    (egress_tready[0]),
    .egress0_tdata     (egress_tdata[0]),
    .egress0_tkeep     (egress_tkeep[0]),
    .egress0_tlast     (egress_tlast[0]),
    .egress0_tid       (egress_tid[0]),
    .egress0_tuser     (egress_tuser[0]),
    .egress1_tvalid    (egress_tvalid[1]),
    .egress1_tready    (egress_tready[1]),
    .egress1_tdata     (egress_tdata[1]),
    .egress1_tkeep     (egress_tkeep[1]),
    .egress1_tlast     (egress_tlast[1]),
    .egress1_tid       (egress_tid[1]),
    .egress1_tuser     (egress_tuser[1]),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_ready  (lookup_req_ready),
    .lookup_req_key    (lookup_req_key),
    .lookup_req_bytes  (lookup_req_bytes),
    .lookup_req_last   (lookup_req_last),
    .lookup_rsp_valid  (lookup_rsp_valid),
    .lookup_rsp_hit    (lookup_rsp_hit),
    .lookup_rsp_flags  (lookup_rsp_flags),
    .lookup_rsp_length (lookup_rsp_length),
    .value0_rvalid     (value_rvalid[0]),
    .value0_rready     (value_rready[0]),
    .value0_rdata      (value_rdata[0]),
    .value0_rid        (value_rid[0]),
    .value0_rlast      (value_rlast[0]),
    .value0_rresp      (value_rresp[0]),
    .value1_rvalid     (value_rvalid[1]),
    .value1_rready     (value_rready[1]),
    .value1_rdata      (value_rdata[1]),
    .value1_rid        (value_rid[1]),
    .value1_rlast      (value_rlast[1]),
    .value1_rresp      (value_rresp[1]),
    .punt_tvalid       (punt_tvalid),
    .punt_tready       (punt_tready),
    .punt_tdata        (punt_tdata),
    .punt_tkeep        (punt_tkeep),
    .punt_tlast        (punt_tlast),
    .punt_tid          (punt_tid),
    .punt_tuser        (punt_tuser),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         ('0),
    .apb_pwdata        ('0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  // ==========================================================================
  // Ingress packets, one beat each
  // ==========================================================================

  task automatic send(input int slice, input logic [5:0] conn, input string text);
    int row;
    row = slice / 4;
    @(posedge clk);
    while (!ingress_tready[row]) begin
      @(posedge clk);
    end
    #1;
    ingress_tvalid[row] = 1'b1;
    ingress_tdata[row]  = '0;
    for (int i = 0; i < text.len(); i++) begin
      ingress_tdata[row][8*i +: 8] = text[i];
    end
    ingress_tkeep[row] = (64'd1 << text.len()) - 64'd1;
    ingress_tlast[row] = 1'b1;
    ingress_tdest[row] = 3'(slice);
    ingress_tid[row]   = conn;
    ingress_tuser[row] = 1'b1;
    @(posedge clk);
    #1;
    ingress_tvalid[row] = 1'b0;
  endtask

  // ==========================================================================
  // Hash engine and memory fabric
  // ==========================================================================

  // key "bar" hits with 3 bytes and flags 7, every other key misses
  typedef struct {
    int          due;
    logic        hit;
  } answer_t;

  answer_t  answers [8][$];
  logic [127:0] key_text [8];
  int       key_bytes [8];
  int       values_due [2][$];

  always @(posedge clk) begin
    lookup_rsp_valid <= '0;
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        answers[s].delete();
      end
      values_due[0].delete();
      values_due[1].delete();
    end
    for (int s = 0; s < 8; s++) begin
      if (lookup_req_valid[s] && lookup_req_ready[s]) begin
        if (lookup_req_last[s]) begin
          answer_t answer;
          answer.due = cycle + LOOKUP_DELAY;
          answer.hit = lookup_req_key[128*s +: 24] == 24'h72_6162 && lookup_req_bytes[5*s +: 5] == 5'd3;
          answers[s].push_back(answer);
        end
      end
      if (answers[s].size() != 0 && answers[s][0].due <= cycle) begin
        lookup_rsp_valid[s]            <= 1'b1;
        lookup_rsp_hit[s]              <= answers[s][0].hit;
        lookup_rsp_flags[32*s +: 32]   <= 32'd7;
        lookup_rsp_length[20*s +: 20]  <= 20'd3;
        if (answers[s][0].hit) begin
          values_due[s / 4].push_back(s);
        end
        void'(answers[s].pop_front());
      end
    end
  end

  for (genvar row = 0; row < 2; row++) begin : g_value
    always @(posedge clk) begin
      if ((value_rvalid[row] && value_rready[row]) || !rst_n) begin
        value_rvalid[row] <= 1'b0;
      end
      if ((!value_rvalid[row] || value_rready[row]) && values_due[row].size() != 0 && rst_n) begin
        value_rvalid[row] <= 1'b1;
        value_rdata[row]  <= {488'd0, "cba"};
        value_rid[row]    <= 3'(values_due[row].pop_front());
        value_rlast[row]  <= 1'b1;
        value_rresp[row]  <= 2'b00;
      end
    end
  end

  // ==========================================================================
  // Replies and punted commands, collected per tid
  // ==========================================================================

  string egress_text [logic [8:0]];
  string egress_done [logic [8:0]];
  logic [16:0] egress_user [logic [8:0]];
  string punt_text [logic [8:0]];
  string punt_done [logic [8:0]];

  for (genvar row = 0; row < 2; row++) begin : g_egress
    always @(posedge clk) begin
      if (egress_tvalid[row] && egress_tready[row]) begin
        if (egress_tid[row][8] != 1'(row)) begin
          fail($sformatf("egress %0d carries tid %h of the other row", row, egress_tid[row]));
        end
        if (!egress_text.exists(egress_tid[row])) begin
          egress_text[egress_tid[row]] = "";
        end
        for (int i = 0; i < 64; i++) begin
          if (egress_tkeep[row][i]) begin
            egress_text[egress_tid[row]] = {egress_text[egress_tid[row]], string'(egress_tdata[row][8*i +: 8])};
          end
        end
        if (egress_tlast[row]) begin
          egress_done[egress_tid[row]] = egress_text[egress_tid[row]];
          egress_user[egress_tid[row]] = egress_tuser[row];
          egress_text[egress_tid[row]] = "";
        end
      end
    end
  end

  always @(posedge clk) begin
    if (punt_tvalid && punt_tready) begin
      if (!punt_text.exists(punt_tid)) begin
        punt_text[punt_tid] = "";
      end
      for (int i = 0; i < 64; i++) begin
        if (punt_tkeep[i]) begin
          punt_text[punt_tid] = {punt_text[punt_tid], string'(punt_tdata[8*i +: 8])};
        end
      end
      if (punt_tlast) begin
        punt_done[punt_tid] = punt_text[punt_tid];
        punt_text[punt_tid] = "";
      end
    end
  end

  function automatic string shown(input string text);
    string out = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "\015") begin
        out = {out, "\\015"};
      end else if (text[i] == "\n") begin
        out = {out, "\\n"};
      end else begin
        out = {out, string'(text[i])};
      end
    end
    return out;
  endfunction

  task automatic expect_reply(input int slice, input logic [5:0] conn, input string text);
    logic [8:0] tid;
    tid = {3'(slice), conn};
    if (!egress_done.exists(tid)) begin
      fail($sformatf("slice %0d conn %0d: no reply, expected \"%s\"", slice, conn, shown(text)));
    end else if (egress_done[tid] != text) begin
      fail($sformatf("slice %0d conn %0d: reply \"%s\", expected \"%s\"", slice, conn, shown(egress_done[tid]),
                     shown(text)));
    end else if (egress_user[tid] != 17'd0) begin
      fail($sformatf("slice %0d conn %0d: tuser %h", slice, conn, egress_user[tid]));
    end
  endtask

  task automatic expect_punt(input int slice, input logic [5:0] conn, input string text);
    logic [8:0] tid;
    tid = {3'(slice), conn};
    if (!punt_done.exists(tid)) begin
      fail($sformatf("slice %0d conn %0d: nothing punted, expected \"%s\"", slice, conn, shown(text)));
    end else if (punt_done[tid] != text) begin
      fail($sformatf("slice %0d conn %0d: punted \"%s\", expected \"%s\"", slice, conn, shown(punt_done[tid]),
                     shown(text)));
    end
  endtask

  // ==========================================================================
  // Ports quiet while the logic behind them is in reset
  // ==========================================================================

  // The core reset reaches the port registers two clk edges after rst_n falls
  // and leaves them two edges after the synchronizer releases.
  logic [2:0] rst_history = '1;

  always @(posedge clk) begin
    rst_history <= {rst_history[1:0], rst_n};
    if (rst_history == 3'b000 && rst_n == 1'b0) begin
      if (ingress_tready[0] || ingress_tready[1] || value_rready[0] || value_rready[1]) begin
        fail("a ready is high while the core is in reset");
      end
      if (egress_tvalid[0] || egress_tvalid[1] || punt_tvalid || lookup_req_valid != '0 || ingress_credit != '0) begin
        fail("a valid or credit is high while the core is in reset");
      end
    end
  end

  // no control output is unknown once the resets have been applied
  logic resets_applied = 1'b0;

  always @(posedge clk) begin
    if (rst_n && presetn) begin
      resets_applied <= 1'b1;
    end
    if (resets_applied && $isunknown({ingress_tready[0], ingress_tready[1], ingress_credit, egress_tvalid[0],
                                      egress_tvalid[1], lookup_req_valid, value_rready[0], value_rready[1],
                                      punt_tvalid, apb_pready, apb_pslverr, apb_prdata, scan_out})) begin
      fail("a control output is unknown after reset");
    end
  end

  task automatic forget_replies();
    egress_text.delete();
    egress_done.delete();
    egress_user.delete();
    punt_text.delete();
    punt_done.delete();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    ingress_tvalid = '{1'b0, 1'b0};
    repeat (4) @(posedge pclk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge clk);

    for (int s = 0; s < 8; s++) begin
      send(s, 6'd1, "get foo\015\n");
      send(s, 6'd2, "get bar\015\n");
      send(s, 6'd3, "set k 0 0 1\015\nx\015\n");
    end
    repeat (1500) @(posedge clk);

    for (int s = 0; s < 8; s++) begin
      expect_reply(s, 6'd1, "END\015\n");
      expect_reply(s, 6'd2, "VALUE bar 7 3\015\nabc\015\nEND\015\n");
      expect_punt(s, 6'd3, "set k 0 0 1\015\nx\015\n");
    end

    // core reset in mid-traffic, then the same commands on new connections
    forget_replies();
    fork
      begin
        for (int s = 0; s < 8; s++) begin
          send(s, 6'd1, "get foo\015\n");
          send(s, 6'd2, "get bar\015\n");
        end
      end
      begin
        repeat (30) @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
    join
    repeat (300) @(posedge clk);
    forget_replies();

    // first sends as soon as the ingress ports accept again
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int s = 0; s < 8; s++) begin
      send(s, 6'd4, "get foo\015\n");
      send(s, 6'd5, "get bar\015\n");
      send(s, 6'd6, "set k 0 0 1\015\nx\015\n");
    end
    repeat (1500) @(posedge clk);
    for (int s = 0; s < 8; s++) begin
      expect_reply(s, 6'd4, "END\015\n");
      expect_reply(s, 6'd5, "VALUE bar 7 3\015\nabc\015\nEND\015\n");
      expect_punt(s, 6'd6, "set k 0 0 1\015\nx\015\n");
    end

    if (errors == 0) begin
      $display("tb_smoke: 32 replies and 16 punted commands checked, around two core resets");
      $display("tb_smoke: PASS");
    end else begin
      $display("tb_smoke: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
