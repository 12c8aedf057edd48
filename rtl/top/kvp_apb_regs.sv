// ----------------------------------------------------------------------------
// kvp_apb_regs.sv  APB registers and the fence clear crossing
// ----------------------------------------------------------------------------
module kvp_apb_regs
  import kvp_pkg::*;
(
  // APB side
  input  logic                 pclk,
  input  logic                 apb_rst_n,
  input  logic                 core_rst_pclk_n,
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [11:0]          paddr,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,

  // core side
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [SLICES-1:0]    fence_clear_valid,
  output logic [CONN_W-1:0]    fence_clear_conn,
  output logic [SEQ_W-1:0]     fence_clear_seq,
  input  logic [SLICES-1:0]    fence_clear_done,
  input  logic [SLICES-1:0]    fence_clear_lifted
);

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH      = 12'h004;
  localparam logic [11:0] ADDR_FENCE_CLEAR  = 12'h010;
  localparam logic [11:0] ADDR_FENCE_STATUS = 12'h014;
  localparam logic [31:0] ID_VALUE          = 32'h4B56_5001;

  localparam int SLICE_W = $clog2(SLICES);

  // ==========================================================================
  // APB side
  // ==========================================================================

  logic                 setup;
  logic                 access;
  logic                 hit_id;
  logic                 hit_scratch;
  logic                 hit_clear;
  logic                 hit_status;
  logic [31:0]          read_value;
  logic                 write_scratch_q;
  logic                 write_clear_q;
  logic                 start_clear;

  logic [31:0]          scratch;
  logic                 busy;
  logic                 last_lifted;
  logic                 last_dropped;
  logic [15:0]          clear_count;

  logic                 request;
  logic                 request_tag;
  logic [SLICE_W-1:0]   request_slice;
  logic [CONN_W-1:0]    request_conn;
  logic [SEQ_W-1:0]     request_seq;
  logic                 request_drop;
  logic                 core_released_sync;
  logic                 core_in_reset;
  logic                 ack_sync;
  logic                 ack_tag_sync;
  logic                 ack_lifted_sync;
  logic                 ack_dropped_sync;
  logic                 ack_match;

  assign pready = 1'b1;

  // address decode
  assign setup       = psel & ~penable;
  assign access      = psel & penable;
  assign hit_id      = paddr == ADDR_ID;
  assign hit_scratch = paddr == ADDR_SCRATCH;
  assign hit_clear   = paddr == ADDR_FENCE_CLEAR;
  assign hit_status  = paddr == ADDR_FENCE_STATUS;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_scratch) begin
      read_value = scratch;
    end
    if (hit_status) begin
      read_value = {clear_count, 13'd0, last_dropped, last_lifted, busy};
    end
  end

  // Read data, error and write decisions are taken in the setup phase and
  // registered without reset. An access whose setup phase meets the last
  // cycle of the synchronized reset is then still answered and performed.
  always_ff @(posedge pclk) begin
    prdata          <= (setup & ~pwrite) ? read_value : '0;
    pslverr         <= setup & (~(hit_id | hit_scratch | hit_clear | hit_status) | (pwrite & hit_clear & busy));
    write_scratch_q <= setup & pwrite & hit_scratch;
    write_clear_q   <= setup & pwrite & hit_clear & ~busy;
  end

  assign start_clear = access & write_clear_q;

  // scratch
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      scratch <= '0;
    end else if (access & write_scratch_q) begin
      scratch <= pwdata;
    end
  end

  // fence clear status
  assign ack_match = request & ack_sync & (ack_tag_sync == request_tag);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      busy         <= 1'b0;
      last_lifted  <= 1'b0;
      last_dropped <= 1'b0;
      clear_count  <= '0;
      request      <= 1'b0;
    end else begin
      request <= busy & ~ack_match;
      if (start_clear) begin
        busy <= 1'b1;
      end else if (ack_match) begin
        busy         <= 1'b0;
        last_lifted  <= ack_lifted_sync;
        last_dropped <= ack_dropped_sync;
        clear_count  <= clear_count + 16'd1;
      end
    end
  end

  // The tag survives an APB reset, so an acknowledge of a clear from before
  // the reset never ends a later one. It is cleared only while both resets
  // are asserted, which gives it a value after power-up.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      if (!core_rst_pclk_n) begin
        request_tag <= 1'b0;
      end
    end else if (start_clear) begin
      request_tag <= ~request_tag;
    end
  end

  // request fields, held while the request is up
  always_ff @(posedge pclk) begin
    if (apb_rst_n & start_clear) begin
      request_slice <= pwdata[24 +: SLICE_W];
      request_conn  <= pwdata[16 +: CONN_W];
      request_seq   <= pwdata[0 +: SEQ_W];
    end
  end

  // The core's own copy of its reset, seen on pclk. It keeps sampling through
  // an APB reset, so it is valid in the first cycle after one.
  kvp_sync #(
    .WIDTH (1)
  ) u_core_release_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_released_sync)
  );

  // The core counts as in reset from the fall of core_rst_pclk_n until both
  // core_rst_pclk_n and the core's own copy are seen released, whichever
  // copy is released last.
  assign core_in_reset = ~core_rst_pclk_n | ~core_released_sync;

  // The drop mark is decided on the edge that raises the request and held
  // with it. A request raised while the core is in reset can reach the core
  // after its release, so the mark makes the core drop it. A request raised
  // earlier stands across the reset and is drained. core_rst_pclk_n falls
  // asynchronously, so a reset that starts at that edge can leave the mark
  // metastable. Either value is right then, because the request stands
  // across the reset, and the core reads the mark only after the reset.
  always_ff @(posedge pclk) begin
    if (busy & ~request) begin
      request_drop <= core_in_reset;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [2:0] {
    CLEAR_DRAIN,
    CLEAR_IDLE,
    CLEAR_SEND,
    CLEAR_WAIT,
    CLEAR_RAISE,
    CLEAR_ACKED
  } clear_state_t;

  clear_state_t         state;
  logic                 request_sync;
  logic                 request_tag_sync;
  logic [SLICES-1:0]    target;
  logic                 clear_drop;
  logic [SLICES-1:0]    done_q;
  logic [SLICES-1:0]    lifted_q;
  logic                 target_done;
  logic                 target_lifted;
  logic                 ack;
  logic                 ack_tag;
  logic                 ack_lifted;
  logic                 ack_dropped;

  // The request synchronizer keeps sampling through a core reset, so the
  // first cycle after the reset sees a clear that was pending across it.
  kvp_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({request, request_tag}),
    .q     ({request_sync, request_tag_sync})
  );

  // slice answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q   <= '0;
      lifted_q <= '0;
    end else begin
      done_q   <= fence_clear_done;
      lifted_q <= fence_clear_lifted;
    end
  end

  assign target_done   = |(done_q & target);
  assign target_lifted = |(done_q & lifted_q & target);

  // Fields and the drop mark are captured from the APB side only while the
  // synchronized request is high, and the APB side holds them stable for that
  // whole time. The tag and result change only while ack is low, and ack
  // rises a cycle later. They are read only behind ack and stay out of the
  // core reset, because a reset of both on one edge could pass a new result
  // with the old ack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= CLEAR_DRAIN;
      fence_clear_valid <= '0;
      ack               <= 1'b0;
    end else begin
      fence_clear_valid <= '0;
      case (state)
        CLEAR_DRAIN: begin
          if (request_sync) begin
            ack_tag     <= request_tag_sync;
            ack_lifted  <= 1'b0;
            ack_dropped <= 1'b1;
            state       <= CLEAR_RAISE;
          end else begin
            state <= CLEAR_IDLE;
          end
        end
        CLEAR_IDLE: begin
          if (request_sync) begin
            ack_tag <= request_tag_sync;
            state   <= CLEAR_SEND;
          end
        end
        CLEAR_SEND: begin
          if (clear_drop) begin
            ack_lifted  <= 1'b0;
            ack_dropped <= 1'b1;
            state       <= CLEAR_RAISE;
          end else begin
            fence_clear_valid <= target;
            state             <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (target_done) begin
            ack_lifted  <= target_lifted;
            ack_dropped <= 1'b0;
            state       <= CLEAR_RAISE;
          end
        end
        CLEAR_RAISE: begin
          ack   <= 1'b1;
          state <= CLEAR_ACKED;
        end
        CLEAR_ACKED: begin
          if (!request_sync || (request_tag_sync != ack_tag)) begin
            ack   <= 1'b0;
            state <= CLEAR_IDLE;
          end
        end
        default: begin
          state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  // clear fields
  always_ff @(posedge clk) begin
    if (state == CLEAR_IDLE && request_sync) begin
      target           <= SLICES'(1) << request_slice;
      fence_clear_conn <= request_conn;
      fence_clear_seq  <= request_seq;
      clear_drop       <= request_drop;
    end
  end

  // acknowledge back to the APB side
  kvp_sync #(
    .WIDTH (4)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     ({ack, ack_tag, ack_lifted, ack_dropped}),
    .q     ({ack_sync, ack_tag_sync, ack_lifted_sync, ack_dropped_sync})
  );

endmodule
