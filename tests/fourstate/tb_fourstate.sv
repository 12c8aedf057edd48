// ----------------------------------------------------------------------------
// tb_fourstate.sv  Known control outputs after power-up and reset
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_fourstate;

  localparam int CLK_HALF      = 472;
  localparam int PCLK_HALF     = 5000;
  localparam int LOOKUP_DELAY  = 48;
  localparam int CREDITS       = 4;

  // The core outputs are checked from the fourth clk edge after rst_n is
  // asserted, and the APB outputs from the second pclk edge after presetn.
  localparam int CORE_SETTLE   = 4;
  localparam int APB_SETTLE    = 2;

  // Resets and every input start unknown, as after power-up
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  int   errors = 0;
  int   cycle = 0;
  int   core_checks = 0;
  int   apb_checks = 0;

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
  logic          egress_tready  [2];
  logic [511:0]  egress_tdata   [2];
  logic [63:0]   egress_tkeep   [2];
  logic          egress_tlast   [2];
  logic [8:0]    egress_tid     [2];
  logic [16:0]   egress_tuser   [2];
  logic [7:0]    lookup_req_valid;
  logic [7:0]    lookup_req_ready;
  logic [1023:0] lookup_req_key;
  logic [39:0]   lookup_req_bytes;
  logic [7:0]    lookup_req_last;
  logic [7:0]    lookup_rsp_valid;
  logic [7:0]    lookup_rsp_hit;
  logic [255:0]  lookup_rsp_flags;
  logic [159:0]  lookup_rsp_length;
  logic          value_rvalid   [2];
  logic          value_rready   [2];
  logic [511:0]  value_rdata    [2];
  logic [2:0]    value_rid      [2];
  logic          value_rlast    [2];
  logic [1:0]    value_rresp    [2];
  logic          punt_tvalid;
  logic          punt_tready;
  logic [511:0]  punt_tdata;
  logic [63:0]   punt_tkeep;
  logic          punt_tlast;
  logic [8:0]    punt_tid;
  logic [15:0]   punt_tuser;
  logic          scan_en;
  logic          test_mode;
  logic [72:0]   scan_in;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  ballast_kvp dut (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (rst_n),
    .presetn           (presetn),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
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
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr)
  );

  // ==========================================================================
  // Unknown-output checks
  // ==========================================================================

  int  core_edges_in_reset = 0;
  int  apb_edges_in_reset = 0;
  bit  core_checked = 1'b0;
  bit  apb_checked = 1'b0;
  bit  read_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
    end
    if (core_edges_in_reset >= CORE_SETTLE) begin
      core_checked <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_edges_in_reset <= apb_edges_in_reset + 1;
    end
    if (apb_edges_in_reset >= APB_SETTLE) begin
      apb_checked <= 1'b1;
    end
  end

  function automatic string unknown_core_outputs();
    string names = "";
    for (int row = 0; row < 2; row++) begin
      if ($isunknown(ingress_tready[row])) names = {names, $sformatf(" ingress%0d_tready", row)};
      if ($isunknown(egress_tvalid[row]))  names = {names, $sformatf(" egress%0d_tvalid", row)};
      if ($isunknown(value_rready[row]))   names = {names, $sformatf(" value%0d_rready", row)};
      if (egress_tvalid[row] === 1'b1 && $isunknown({egress_tkeep[row], egress_tlast[row], egress_tid[row],
                                                     egress_tuser[row]})) begin
        names = {names, $sformatf(" egress%0d_tkeep/tlast/tid/tuser", row)};
      end
    end
    for (int s = 0; s < 8; s++) begin
      if ($isunknown(lookup_req_valid[s])) names = {names, $sformatf(" lookup_req_valid[%0d]", s)};
      if ($isunknown(ingress_credit[s]))   names = {names, $sformatf(" ingress_credit[%0d]", s)};
      if (lookup_req_valid[s] === 1'b1 && $isunknown({lookup_req_bytes[5*s +: 5], lookup_req_last[s]})) begin
        names = {names, $sformatf(" lookup_req_bytes/last[%0d]", s)};
      end
    end
    if ($isunknown(punt_tvalid)) names = {names, " punt_tvalid"};
    if (punt_tvalid === 1'b1 && $isunknown({punt_tkeep, punt_tlast, punt_tid, punt_tuser})) begin
      names = {names, " punt_tkeep/tlast/tid/tuser"};
    end
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  function automatic string unknown_apb_outputs();
    string names = "";
    if ($isunknown(apb_pready))               names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr))              names = {names, " apb_pslverr"};
    if (read_done && $isunknown(apb_prdata))  names = {names, " apb_prdata"};
    return names;
  endfunction

  // both edges, so that an unknown between the registers' updates is seen too
  always @(clk) begin
    if (core_checked) begin
      string names = unknown_core_outputs();
      core_checks++;
      if (names != "") fail({"unknown core outputs:", names});
    end
  end

  always @(pclk) begin
    if (apb_checked) begin
      string names = unknown_apb_outputs();
      apb_checks++;
      if (names != "") fail({"unknown APB outputs:", names});
    end
  end

  // quiet ports while the core reset holds, once it has reached them
  always @(posedge clk) begin
    if (core_checked && rst_n === 1'b0) begin
      if (ingress_tready[0] || ingress_tready[1] || value_rready[0] || value_rready[1]) begin
        fail("a ready is high while the core is in reset");
      end
      if (egress_tvalid[0] || egress_tvalid[1] || punt_tvalid || lookup_req_valid != '0 || ingress_credit != '0) begin
        fail("a valid or credit is high while the core is in reset");
      end
    end
  end

  // ==========================================================================
  // Ingress packets, one beat each, against the classifier's credits
  // ==========================================================================

  int credits [8];

  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (ingress_credit[s] === 1'b1) begin
        credits[s]++;
      end
    end
  end

  task automatic idle_ingress(input int row);
    ingress_tvalid[row] = 1'b0;
    ingress_tdata[row]  = 'x;
    ingress_tkeep[row]  = 'x;
    ingress_tlast[row]  = 1'bx;
    ingress_tdest[row]  = 'x;
    ingress_tid[row]    = 'x;
    ingress_tuser[row]  = 1'bx;
  endtask

  task automatic send(input int slice, input logic [5:0] conn, input string text);
    int row;
    row = slice / 4;
    if (credits[slice] == 0) begin
      fail($sformatf("slice %0d: no credit for a beat", slice));
      return;
    end
    while (ingress_tready[row] !== 1'b1) begin
      @(posedge clk);
      #1;
    end
    credits[slice]--;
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
    idle_ingress(row);
  endtask

  // ==========================================================================
  // Hash engine and memory fabric
  // ==========================================================================

  // key "bar" hits with 3 bytes and flags 7, every other key misses; response
  // and value fields are unknown whenever their valid is low
  typedef struct {
    int   due;
    logic hit;
  } answer_t;

  answer_t answers [8][$];
  int      values_due [2][$];

  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      lookup_rsp_valid[s]           <= 1'b0;
      lookup_rsp_hit[s]             <= 1'bx;
      lookup_rsp_flags[32*s +: 32]  <= 'x;
      lookup_rsp_length[20*s +: 20] <= 'x;
      if (lookup_req_valid[s] === 1'b1 && lookup_req_ready[s] === 1'b1 && lookup_req_last[s] === 1'b1) begin
        answer_t answer;
        answer.due = cycle + LOOKUP_DELAY;
        answer.hit = lookup_req_key[128*s +: 24] === 24'h72_6162 && lookup_req_bytes[5*s +: 5] === 5'd3;
        answers[s].push_back(answer);
      end
      if (answers[s].size() != 0 && answers[s][0].due <= cycle) begin
        lookup_rsp_valid[s]           <= 1'b1;
        lookup_rsp_hit[s]             <= answers[s][0].hit;
        lookup_rsp_flags[32*s +: 32]  <= 32'd7;
        lookup_rsp_length[20*s +: 20] <= 20'd3;
        if (answers[s][0].hit) begin
          values_due[s / 4].push_back(s);
        end
        void'(answers[s].pop_front());
      end
    end
  end

  for (genvar row = 0; row < 2; row++) begin : g_value
    always @(posedge clk) begin
      if (value_rvalid[row] && value_rready[row] === 1'b1) begin
        value_rvalid[row] <= 1'b0;
        value_rdata[row]  <= 'x;
        value_rid[row]    <= 'x;
        value_rlast[row]  <= 1'bx;
        value_rresp[row]  <= 'x;
      end
      if ((!value_rvalid[row] || value_rready[row] === 1'b1) && values_due[row].size() != 0) begin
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
  string punt_text [logic [8:0]];
  string punt_done [logic [8:0]];

  for (genvar row = 0; row < 2; row++) begin : g_egress
    always @(posedge clk) begin
      if (egress_tvalid[row] === 1'b1 && egress_tready[row] === 1'b1 && !$isunknown(egress_tid[row])) begin
        if (!egress_text.exists(egress_tid[row])) begin
          egress_text[egress_tid[row]] = "";
        end
        for (int i = 0; i < 64; i++) begin
          if (egress_tkeep[row][i] === 1'b1) begin
            egress_text[egress_tid[row]] = {egress_text[egress_tid[row]], string'(egress_tdata[row][8*i +: 8])};
          end
        end
        if (egress_tlast[row] === 1'b1) begin
          egress_done[egress_tid[row]] = egress_text[egress_tid[row]];
          egress_text[egress_tid[row]] = "";
        end
      end
    end
  end

  always @(posedge clk) begin
    if (punt_tvalid === 1'b1 && punt_tready === 1'b1 && !$isunknown(punt_tid)) begin
      if (!punt_text.exists(punt_tid)) begin
        punt_text[punt_tid] = "";
      end
      for (int i = 0; i < 64; i++) begin
        if (punt_tkeep[i] === 1'b1) begin
          punt_text[punt_tid] = {punt_text[punt_tid], string'(punt_tdata[8*i +: 8])};
        end
      end
      if (punt_tlast === 1'b1) begin
        punt_done[punt_tid] = punt_text[punt_tid];
        punt_text[punt_tid] = "";
      end
    end
  end

  function automatic string shown(input string text);
    string out = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "\015") begin
        out = {out, "\\r"};
      end else if (text[i] == "\n") begin
        out = {out, "\\n"};
      end else begin
        out = {out, string'(text[i])};
      end
    end
    return out;
  endfunction

  task automatic expect_text(input string kind, input string done [logic [8:0]], input int slice,
                             input logic [5:0] conn, input string text);
    logic [8:0] tid;
    tid = {3'(slice), conn};
    if (!done.exists(tid)) begin
      fail($sformatf("slice %0d conn %0d: no %s, expected \"%s\"", slice, conn, kind, shown(text)));
    end else if (done[tid] != text) begin
      fail($sformatf("slice %0d conn %0d: %s \"%s\", expected \"%s\"", slice, conn, kind, shown(done[tid]),
                     shown(text)));
    end
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 'x;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    read_data = apb_prdata;
    error     = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, address, '0, data, error);
    read_done = 1'b1;
    if (data !== value || error !== 1'b0) begin
      fail($sformatf("APB read of %h gave %h (pslverr %b), expected %h", address, data, error, value));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int replies_checked = 0;

  initial begin
    // power-up: resets and inputs unknown for the first clk edges
    rst_n   = 1'bx;
    presetn = 1'bx;
    idle_ingress(0);
    idle_ingress(1);
    ingress_tvalid    = '{1'bx, 1'bx};
    egress_tready     = '{1'bx, 1'bx};
    lookup_req_ready  = 'x;
    lookup_rsp_valid  = 'x;
    lookup_rsp_hit    = 'x;
    lookup_rsp_flags  = 'x;
    lookup_rsp_length = 'x;
    value_rvalid      = '{1'bx, 1'bx};
    value_rdata       = '{'x, 'x};
    value_rid         = '{'x, 'x};
    value_rlast       = '{1'bx, 1'bx};
    value_rresp       = '{'x, 'x};
    punt_tready       = 1'bx;
    scan_en           = 1'bx;
    test_mode         = 1'bx;
    scan_in           = 'x;
    apb_psel          = 1'bx;
    apb_penable       = 1'bx;
    apb_pwrite        = 1'bx;
    apb_paddr         = 'x;
    apb_pwdata        = 'x;
    for (int s = 0; s < 8; s++) begin
      credits[s] = CREDITS;
    end
    repeat (2) @(posedge clk);
    #1;

    // both resets asserted, the neighbours idle
    rst_n             = 1'b0;
    presetn           = 1'b0;
    ingress_tvalid    = '{1'b0, 1'b0};
    egress_tready     = '{1'b1, 1'b1};
    lookup_req_ready  = '1;
    lookup_rsp_valid  = '0;
    value_rvalid      = '{1'b0, 1'b0};
    punt_tready       = 1'b1;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;

    // first get and punted command as soon as each ingress port accepts
    for (int s = 0; s < 8; s++) begin
      send(s, 6'd1, "get bar\015\n");
      send(s, 6'd2, "get foo\015\n");
      send(s, 6'd3, "set k 0 0 1\015\nx\015\n");
    end

    // APB beside the traffic
    expect_read(12'h000, 32'h4B56_5001);
    expect_read(12'h004, 32'h0000_0000);
    begin
      logic [31:0] data;
      logic        error;
      apb_access(1'b1, 12'h004, 32'h1234_ABCD, data, error);
      if (error !== 1'b0) fail("APB write of SCRATCH gave pslverr");
    end
    expect_read(12'h004, 32'h1234_ABCD);
    expect_read(12'h014, 32'h0000_0000);

    repeat (1500) @(posedge clk);
    for (int s = 0; s < 8; s++) begin
      expect_text("reply", egress_done, s, 6'd1, "VALUE bar 7 3\015\nabc\015\nEND\015\n");
      expect_text("reply", egress_done, s, 6'd2, "END\015\n");
      expect_text("punt", punt_done, s, 6'd3, "set k 0 0 1\015\nx\015\n");
      if (credits[s] != CREDITS) begin
        fail($sformatf("slice %0d: %0d credits back, expected %0d", s, credits[s], CREDITS));
      end
      replies_checked += 3;
    end

    if (!core_checked || core_checks == 0 || !apb_checked || apb_checks == 0) begin
      fail("the unknown-output checks never ran");
    end
    $display("tb_fourstate: %0d core and %0d APB output samples, %0d replies and punts checked", core_checks,
             apb_checks, replies_checked);
    if (errors == 0) begin
      $display("tb_fourstate: PASS");
    end else begin
      $display("tb_fourstate: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
