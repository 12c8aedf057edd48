// ----------------------------------------------------------------------------
// tb_wiring.sv  Lane chaining and port mapping of ballast_kvp
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_wiring;

  localparam int CLK_HALF  = 472;
  localparam int PCLK_HALF = 5000;
  localparam int BEATS     = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  int   errors = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [63:0] keep_of(input int bytes);
    return bytes >= 64 ? '1 : (64'd1 << bytes) - 64'd1;
  endfunction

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
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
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
  // Expected beats, found by their data
  // ==========================================================================

  // egress: {tkeep, tlast, tid, tuser}
  logic [90:0]  egress_expected [2][logic [511:0]];
  // punt: {tkeep, tlast, tid, tuser}
  logic [89:0]  punt_expected [logic [255:0]];
  logic [127:0] lookup_expected [8][$];
  int           credits_expected [8] = '{default: 0};
  int           credits_seen [8] = '{default: 0};
  int           egress_seen = 0;
  int           punt_seen = 0;
  int           lookup_seen = 0;
  int           sent_ingress [2] = '{0, 0};
  int           sent_value [2] = '{0, 0};
  int           sent_response = 0;
  bit           traffic = 1'b0;
  logic [7:0]   expected_target = '0;

  // ingress streams
  for (genvar row = 0; row < 2; row++) begin : g_ingress
    always @(posedge clk) begin
      if (ingress_tvalid[row] && ingress_tready[row]) begin
        int slice;
        slice = int'(ingress_tdest[row]);
        egress_expected[row][ingress_tdata[row]] = {ingress_tkeep[row], ingress_tlast[row], ingress_tdest[row],
                                                   ingress_tid[row], 1'b0, 15'd0, ingress_tuser[row]};
        punt_expected[ingress_tdata[row][255:0]] = {ingress_tkeep[row][31:0], ingress_tlast[row], ingress_tdest[row],
                                                    ingress_tid[row], 16'h1234};
        lookup_expected[slice].push_back(ingress_tdata[row][127:0]);
        credits_expected[slice]++;
        sent_ingress[row]++;
      end
      if (!ingress_tvalid[row] || ingress_tready[row]) begin
        int bytes;
        bytes = 1 + ($urandom % 64);
        ingress_tvalid[row] <= traffic && sent_ingress[row] < BEATS && ($urandom % 2) == 0;
        ingress_tdata[row]  <= random_data();
        ingress_tkeep[row]  <= keep_of(bytes);
        ingress_tlast[row]  <= $urandom % 2;
        ingress_tdest[row]  <= {1'(row), 2'($urandom)};
        ingress_tid[row]    <= 6'($urandom);
        ingress_tuser[row]  <= $urandom % 2;
      end
    end

    // value channels, rid names a slice of the channel's row
    always @(posedge clk) begin
      if (value_rvalid[row] && value_rready[row]) begin
        egress_expected[row][value_rdata[row]] = {64'hFFFF_FFFF_FFFF_FFFF, value_rlast[row], value_rid[row], 6'h3F,
                                                 value_rresp[row] != 2'b00, 16'hFFFF};
        sent_value[row]++;
      end
      if (!value_rvalid[row] || value_rready[row]) begin
        value_rvalid[row] <= traffic && sent_value[row] < BEATS && ($urandom % 2) == 0;
        value_rdata[row]  <= random_data();
        value_rid[row]    <= {1'(row), 2'($urandom)};
        value_rlast[row]  <= $urandom % 2;
        value_rresp[row]  <= 2'($urandom);
      end
    end

    // egress ports
    always @(posedge clk) begin
      egress_tready[row] <= ($urandom % 3) != 0;
      if (egress_tvalid[row] && egress_tready[row]) begin
        if (!egress_expected[row].exists(egress_tdata[row])) begin
          fail($sformatf("egress %0d beat with tid %h not expected on this row", row, egress_tid[row]));
        end else begin
          if (egress_expected[row][egress_tdata[row]] !=
              {egress_tkeep[row], egress_tlast[row], egress_tid[row], egress_tuser[row]}) begin
            fail($sformatf("egress %0d beat fields: tid %h tuser %h, expected %h", row, egress_tid[row],
                           egress_tuser[row], egress_expected[row][egress_tdata[row]][25:0]));
          end
          egress_expected[row].delete(egress_tdata[row]);
          egress_seen++;
        end
      end
    end
  end

  // lookup responses, one slice at a time
  always @(posedge clk) begin
    lookup_rsp_valid <= '0;
    if (traffic && sent_response < BEATS && ($urandom % 2) == 0) begin
      int slice;
      logic        hit;
      logic [31:0] flags;
      logic [19:0] length;
      slice  = $urandom % 8;
      hit    = $urandom % 2;
      flags  = $urandom;
      length = 20'($urandom);
      lookup_rsp_valid[slice]              <= 1'b1;
      lookup_rsp_hit[slice]                <= hit;
      lookup_rsp_flags[32*slice +: 32]     <= flags;
      lookup_rsp_length[20*slice +: 20]    <= length;
      egress_expected[slice / 4][{459'd0, hit, flags, length}] = {64'hFFFF_FFFF_FFFF_FFFF, 1'b1, 3'(slice), 6'h3E,
                                                                  1'b0, 16'hEEEE};
      sent_response++;
    end
  end

  // punt port
  always @(posedge clk) begin
    punt_tready <= ($urandom % 3) != 0;
    if (punt_tvalid && punt_tready) begin
      if (!punt_expected.exists(punt_tdata[255:0])) begin
        fail($sformatf("punt beat with tid %h not expected", punt_tid));
      end else begin
        logic [89:0] expected;
        expected = punt_expected[punt_tdata[255:0]];
        if (punt_tid != expected[24:16] || punt_tuser != expected[15:0] || punt_tlast != expected[25]) begin
          fail($sformatf("punt beat fields: tid %h, expected %h", punt_tid, expected[24:16]));
        end
        if (punt_tkeep[31:0] != expected[57:26] || punt_tkeep[63:32] != '0) begin
          fail("punt beat keep");
        end
        punt_expected.delete(punt_tdata[255:0]);
        punt_seen++;
      end
    end
  end

  // lookup requests and credits per slice
  always @(posedge clk) begin
    lookup_req_ready <= 8'($urandom);
    for (int s = 0; s < 8; s++) begin
      if (ingress_credit[s]) begin
        credits_seen[s]++;
      end
      if (lookup_req_valid[s] && lookup_req_ready[s]) begin
        if (lookup_expected[s].size() == 0) begin
          fail($sformatf("lookup request on slice %0d not expected", s));
        end else begin
          if (lookup_req_key[128*s +: 128] != lookup_expected[s][0]) begin
            fail($sformatf("lookup request key on slice %0d", s));
          end
          void'(lookup_expected[s].pop_front());
          lookup_seen++;
        end
      end
    end
  end

  // fence clears reach only the named slice
  always @(posedge clk) begin
    if (dut.fence_clear_valid != '0 && dut.fence_clear_valid != expected_target) begin
      fail($sformatf("fence clear reached slices %b", dut.fence_clear_valid));
    end
  end

  // no control output is unknown once the resets have been applied
  always @(posedge clk) begin
    if (rst_n && presetn) begin
      if ($isunknown({ingress_tready[0], ingress_tready[1], ingress_credit, egress_tvalid[0], egress_tvalid[1],
                      lookup_req_valid, value_rready[0], value_rready[1], punt_tvalid, apb_pready, apb_pslverr,
                      apb_prdata, scan_out})) begin
        fail("a control output is unknown after reset");
      end
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    #(PCLK_HALF);
    rdata = apb_prdata;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] data;
  int          total;

  initial begin
    for (int row = 0; row < 2; row++) begin
      ingress_tvalid[row] = 1'b0;
      value_rvalid[row]   = 1'b0;
    end
    repeat (3) @(posedge pclk);
    #1;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);

    @(posedge clk);
    traffic = 1'b1;
    total = 2 * BEATS + 2 * BEATS + BEATS;
    for (int i = 0; i < 100 * BEATS && egress_seen < total; i++) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (egress_seen != total) begin
      fail($sformatf("egress beats: %0d of %0d", egress_seen, total));
    end
    if (punt_seen != 2 * BEATS) begin
      fail($sformatf("punt beats: %0d of %0d", punt_seen, 2 * BEATS));
    end
    if (lookup_seen != 2 * BEATS) begin
      fail($sformatf("lookup requests: %0d of %0d", lookup_seen, 2 * BEATS));
    end
    for (int s = 0; s < 8; s++) begin
      if (credits_seen[s] != credits_expected[s]) begin
        fail($sformatf("slice %0d credits: %0d of %0d", s, credits_seen[s], credits_expected[s]));
      end
    end

    // a clear to every slice, lifted when conn and seq agree in bit 0
    for (int s = 0; s < 8; s++) begin
      logic [5:0]  conn;
      logic [15:0] seq;
      conn = 6'($urandom);
      seq  = 16'($urandom);
      expected_target = 8'(1 << s);
      apb_access(1'b1, 12'h010, {5'd0, 3'(s), 2'd0, conn, seq}, data);
      for (int i = 0; i < 20; i++) begin
        apb_access(1'b0, 12'h014, '0, data);
        if (!data[0]) begin
          break;
        end
      end
      if (data[2:0] != {2'b00, 1'b0} + {1'b0, conn[0] == seq[0], 1'b0} || data[31:16] != 16'(s + 1)) begin
        fail($sformatf("clear of slice %0d: status %h", s, data));
      end
    end
    apb_access(1'b0, 12'h000, '0, data);
    if (data != 32'h4B56_5001) begin
      fail("ID through the top");
    end
    if (scan_out != '0) begin
      fail("scan_out is not tied low");
    end

    if (errors == 0) begin
      $display("tb_wiring: %0d egress, %0d punt, %0d lookup beats and 8 clears checked", egress_seen, punt_seen,
               lookup_seen);
      $display("tb_wiring: PASS");
    end else begin
      $display("tb_wiring: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
