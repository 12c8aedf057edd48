// ----------------------------------------------------------------------------
// kvp_lane_stage.sv  One slice stage of a take or inject lane
// ----------------------------------------------------------------------------
module kvp_lane_stage #(
  parameter int WIDTH        = 512,
  parameter bit INJECT       = 1'b0,
  parameter bit FLOW_CONTROL = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [1:0]       in_hops,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [1:0]       out_hops,

  output logic             take_valid,
  input  logic             take_ready,
  output logic [WIDTH-1:0] take_data,

  input  logic             local_valid,
  output logic             local_ready,
  input  logic [WIDTH-1:0] local_data
);

  // --------------------------------------------------------------------------
  // Take lane without flow control
  // --------------------------------------------------------------------------
  if (!INJECT && !FLOW_CONTROL) begin : g_take_no_stall

    logic             beat_valid;
    logic             beat_local;
    logic [1:0]       beat_hops;
    logic [WIDTH-1:0] beat_data;

    // single register serves both edges
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid <= 1'b0;
      end else begin
        beat_valid <= in_valid;
      end
    end

    logic beat_clk;

    kvp_clock_gate u_beat_gate (
      .clk     (clk),
      .enable  (in_valid),
      .scan_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_local <= (in_hops == 2'd0);
      beat_hops  <= in_hops - 2'd1;
      beat_data  <= in_data;
    end

    assign in_ready    = 1'b1;
    assign take_valid  = beat_valid & beat_local;
    assign take_data   = beat_data;
    assign out_valid   = beat_valid & ~beat_local;
    assign out_data    = beat_data;
    assign out_hops    = beat_hops;
    assign local_ready = 1'b0;

    // Ingress runs on credits, so neither the buffer behind the take port nor
    // the next stage east can refuse a beat.
    logic unused_no_stall;
    assign unused_no_stall = &{1'b0, take_ready, out_ready, local_valid, local_data};

  // --------------------------------------------------------------------------
  // Take lane with a two-entry skid buffer
  // --------------------------------------------------------------------------
  end else if (!INJECT) begin : g_take_skid

    logic             main_valid;
    logic             main_local;
    logic [1:0]       main_hops;
    logic [WIDTH-1:0] main_data;
    logic             skid_valid;
    logic             skid_local;
    logic [1:0]       skid_hops;
    logic [WIDTH-1:0] skid_data;
    logic             push;
    logic             pop;

    // head goes to the slice or on east
    logic             accepting;

    // no transfer is taken while the stage is in reset
    always_ff @(posedge clk) begin
      accepting <= rst_n;
    end

    assign pop  = main_valid & (main_local ? take_ready : out_ready);
    assign push = in_valid & accepting & ~skid_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (!main_valid || pop) begin
          main_valid <= skid_valid | push;
          skid_valid <= 1'b0;
        end else if (push) begin
          skid_valid <= 1'b1;
        end
      end
    end

    logic main_load;
    logic skid_load;
    logic main_clk;
    logic skid_clk;

    assign main_load = (~main_valid | pop) & (skid_valid | push);
    assign skid_load = push & main_valid & ~pop;

    kvp_clock_gate u_main_gate (
      .clk     (clk),
      .enable  (main_load),
      .scan_en (scan_en),
      .gclk    (main_clk)
    );

    kvp_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (skid_load),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      if (skid_valid) begin
        main_local <= skid_local;
        main_hops  <= skid_hops;
        main_data  <= skid_data;
      end else begin
        main_local <= (in_hops == 2'd0);
        main_hops  <= in_hops - 2'd1;
        main_data  <= in_data;
      end
    end

    always_ff @(posedge skid_clk) begin
      skid_local <= (in_hops == 2'd0);
      skid_hops  <= in_hops - 2'd1;
      skid_data  <= in_data;
    end

    assign in_ready    = accepting & ~skid_valid;
    assign take_valid  = main_valid & main_local;
    assign take_data   = main_data;
    assign out_valid   = main_valid & ~main_local;
    assign out_data    = main_data;
    assign out_hops    = main_hops;
    assign local_ready = 1'b0;

    // a take lane has no local beats
    logic unused_take;
    assign unused_take = &{1'b0, local_valid, local_data};

  // --------------------------------------------------------------------------
  // Inject lane
  // --------------------------------------------------------------------------
  end else begin : g_inject

    logic              skid_valid;
    logic [1:0]        skid_hops;
    logic [WIDTH-1:0]  skid_data;
    logic              push;
    logic              through_valid;

    logic              beat_valid;
    logic [1:0]        beat_hops;
    logic [WIDTH-1:0]  beat_data;
    logic              load;
    logic              grant_local;
    logic              grant_through;
    logic [1:0]        local_waits;
    logic [1:0]        upstream_hops;

    // A through beat goes to the output register directly, or waits in the
    // skid register while a local beat takes the slot. The output register
    // and the skid register give a registered in_ready at full rate.
    logic              accepting;

    // no transfer is taken while the stage is in reset
    always_ff @(posedge clk) begin
      accepting <= rst_n;
    end

    assign push          = in_valid & accepting & ~skid_valid;
    assign through_valid = skid_valid | push;

    // Through beats go first, but the local beat takes the slot after it
    // has lost one more slot in a row than the farthest hops seen so far.
    // At column c that is 3-c slots, so each column keeps a quarter of a
    // full lane and no column gets less than one slot in four.
    assign load          = ~beat_valid | out_ready;
    assign grant_local   = load & local_valid & (~through_valid | (local_waits > upstream_hops) | (&local_waits));
    assign grant_through = load & through_valid & ~grant_local;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid <= 1'b0;
      end else if (skid_valid) begin
        skid_valid <= ~grant_through;
      end else begin
        skid_valid <= push & ~grant_through;
      end
    end

    logic skid_clk;
    logic beat_clk;

    kvp_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (push & ~grant_through),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    kvp_clock_gate u_beat_gate (
      .clk     (clk),
      .enable  (grant_local | grant_through),
      .scan_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_hops <= in_hops + 2'd1;
      skid_data <= in_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        local_waits <= '0;
      end else if (grant_local) begin
        local_waits <= '0;
      end else if (grant_through && local_valid) begin
        local_waits <= local_waits + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upstream_hops <= '0;
      end else if (push && in_hops > upstream_hops) begin
        upstream_hops <= in_hops;
      end
    end

    // output register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid <= 1'b0;
      end else if (load) begin
        beat_valid <= grant_local | grant_through;
      end
    end

    always_ff @(posedge beat_clk) begin
      if (grant_local) begin
        beat_hops <= 2'd0;
        beat_data <= local_data;
      end else begin
        beat_hops <= skid_valid ? skid_hops : in_hops + 2'd1;
        beat_data <= skid_valid ? skid_data : in_data;
      end
    end

    assign in_ready    = accepting & ~skid_valid;
    assign local_ready = grant_local;
    assign out_valid   = beat_valid;
    assign out_data    = beat_data;
    assign out_hops    = beat_hops;
    assign take_valid  = 1'b0;
    assign take_data   = '0;

    // an inject lane takes nothing
    logic unused_inject;
    assign unused_inject = &{1'b0, take_ready};

  end

endmodule
