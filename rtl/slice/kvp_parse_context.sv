// ----------------------------------------------------------------------------
// kvp_parse_context.sv  Per-connection parse state and sequence numbers
// ----------------------------------------------------------------------------
module kvp_parse_context (
  input  logic        clk,
  input  logic        rst_n,

  // packet headers
  input  logic        pkt_valid,
  output logic        pkt_ready,
  input  logic [5:0]  pkt_conn,
  input  logic        pkt_open,

  // prefetched context, one per packet in order
  output logic        ctx_valid,
  input  logic        ctx_ready,
  output logic [5:0]  ctx_conn,
  output logic [2:0]  ctx_mode,
  output logic [24:0] ctx_payload,
  output logic [15:0] ctx_seq,
  output logic        early_valid,
  output logic [5:0]  early_conn,

  // write-back at packet end
  input  logic        wb_valid,
  input  logic [5:0]  wb_conn,
  input  logic [2:0]  wb_mode,
  input  logic [24:0] wb_payload,
  input  logic [15:0] wb_seq,

  // joining a packet to the previous one of its connection
  output logic        merge_valid,
  output logic        merge_behind,
  output logic [5:0]  merge_conn,
  input  logic        merge_take,

  output logic        conn_open,
  output logic [5:0]  conn_open_conn
);

  // ---------------------------------------------------------------------------
  // Header slot
  // ---------------------------------------------------------------------------
  logic       header_valid;
  logic [5:0] header_conn;
  logic       header_open;
  logic       issue;
  logic       forward;
  logic       take_direct;
  logic       issue_any;
  logic [5:0] issue_conn;
  logic       issue_open;

  // pkt_ready is a register of its own, low in reset
  logic header_valid_next;

  always_comb begin
    header_valid_next = header_valid;
    if (pkt_valid && pkt_ready && !take_direct) begin
      header_valid_next = 1'b1;
    end else if (issue || forward || merge_take) begin
      header_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      pkt_ready    <= 1'b0;
    end else begin
      header_valid <= header_valid_next;
      pkt_ready    <= !header_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_valid && pkt_ready) begin
      header_conn <= pkt_conn;
      header_open <= pkt_open;
    end
  end

  // The busy flag of the waiting header is kept in its own register, so the
  // issue does not wait on a 64-way lookup.
  logic header_blocked;

  // ---------------------------------------------------------------------------
  // Connection flags
  // ---------------------------------------------------------------------------
  // A connection stays busy from its context read to its write-back, so the
  // next packet of the same connection reads the state after it was written.
  logic [63:0] state_valid;
  logic [63:0] busy;
  logic [15:0] sequence_number [64];

  // ---------------------------------------------------------------------------
  // Context read pipeline
  // ---------------------------------------------------------------------------
  logic        stage1_valid;
  logic [5:0]  stage1_conn;
  logic        stage1_forward;
  logic [27:0] stage1_state;
  logic        stage2_valid;
  logic [5:0]  stage2_conn;
  logic        stage2_use_sram;
  logic [15:0] stage2_seq;
  logic [27:0] stage2_state;
  logic [27:0] sram_rdata;
  logic [1:0]  queue_count;
  logic        push;
  logic        pop;
  logic [2:0]  queued_or_pending;

  assign queued_or_pending = 3'(queue_count) + 3'(stage1_valid) + 3'(stage2_valid);

  // A state of a line start with nothing carried is kept as a flag per
  // connection and never written to the memory, so its write leaves the
  // port free and its read needs no memory access.
  logic [63:0] state_zero;
  logic        wb_zero;
  logic        wb_write;

  assign wb_zero  = {wb_mode, wb_payload} == 28'd0;
  assign wb_write = wb_valid && !wb_zero;

  // A header of a connection that is still being parsed, with no other
  // packet before it, may continue that packet without a context read. The
  // second form holds while that packet's own context waits in the queue.
  assign merge_valid  = header_valid && !header_open && header_blocked && queued_or_pending == 3'd0;
  assign merge_behind = header_valid && !header_open && header_blocked && queued_or_pending == 3'd1
                     && !stage1_valid;
  assign merge_conn  = header_conn;
  assign issue = header_valid && !header_blocked && !wb_write && queued_or_pending < 3'd2;

  // A header that waits for its connection's write-back takes the written
  // state in that cycle, in place of a read of the memory.
  assign forward = header_valid && header_blocked && wb_valid && wb_conn == header_conn
                && queued_or_pending < 3'd2 && !merge_take;

  // A header taken into the empty slot for a connection that is not being
  // parsed issues in the same cycle, which saves a cycle after an idle input.
  assign take_direct = pkt_valid && pkt_ready && !busy[pkt_conn] && !wb_write && queued_or_pending < 3'd2;
  assign issue_any   = issue || forward || take_direct;
  assign issue_conn  = take_direct ? pkt_conn : header_conn;
  assign issue_open  = take_direct ? pkt_open : header_open;

  always_ff @(posedge clk) begin
    if (pkt_valid && pkt_ready) begin
      header_blocked <= busy[pkt_conn] && !(wb_valid && wb_conn == pkt_conn);
    end else if (wb_valid && wb_conn == header_conn) begin
      header_blocked <= 1'b0;
    end
  end

  // The state last written to the memory is kept in flops as well, so the
  // next packet of that connection needs no memory read either.
  logic        recent_valid;
  logic [5:0]  recent_conn;
  logic [27:0] recent_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
    end else if (wb_write) begin
      recent_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_write) begin
      recent_conn  <= wb_conn;
      recent_state <= {wb_mode, wb_payload};
    end
  end

  // A context that needs no memory read leaves from the first stage.
  logic        stage1_zero;
  logic        stage1_recent;
  logic [15:0] stage1_seq;
  logic        stage1_known;
  logic        stage1_bypass;

  assign stage1_known  = stage1_zero || stage1_recent || stage1_forward;
  assign stage1_bypass = stage1_valid && stage1_known && !stage2_valid && queue_count == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_any;
      stage2_valid <= stage1_valid && !(stage1_bypass && ctx_ready);
    end
  end

  // The flags and the sequence number are read in the issue cycle. A
  // forwarded context takes them from the write-back itself, and an open
  // flag clears them on either path.
  always_ff @(posedge clk) begin
    if (issue_any) begin
      stage1_conn    <= issue_conn;
      stage1_forward <= forward;
      if (forward) begin
        stage1_zero   <= issue_open || wb_zero;
        stage1_recent <= 1'b0;
        stage1_state  <= {wb_mode, wb_payload};
        stage1_seq    <= issue_open ? 16'd0 : wb_seq;
      end else begin
        stage1_zero   <= issue_open || !state_valid[issue_conn] || state_zero[issue_conn];
        stage1_recent <= recent_valid && recent_conn == issue_conn;
        stage1_state  <= recent_state;
        stage1_seq    <= (issue_open || !state_valid[issue_conn]) ? 16'd0 : sequence_number[issue_conn];
      end
    end
    if (stage1_valid) begin
      stage2_conn     <= stage1_conn;
      stage2_use_sram <= !stage1_zero;
      stage2_seq      <= stage1_seq;
      stage2_state    <= stage1_forward || stage1_recent ? stage1_state : sram_rdata;
    end
  end

  kvp_sram_64x28 u_state (
    .clk   (clk),
    .ce    (wb_write || issue || take_direct),
    .we    (wb_write),
    .addr  (wb_write ? wb_conn : issue_conn),
    .wdata ({wb_mode, wb_payload}),
    .rdata (sram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Flags and sequence numbers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid <= '0;
      busy        <= '0;
    end else begin
      if (wb_valid) begin
        state_valid[wb_conn] <= 1'b1;
        busy[wb_conn]        <= 1'b0;
      end
      if (issue_any) begin
        busy[issue_conn] <= 1'b1;
        if (issue_open) begin
          state_valid[issue_conn] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid) begin
      sequence_number[wb_conn] <= wb_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_zero <= '1;
    end else if (wb_valid) begin
      state_zero[wb_conn] <= wb_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conn_open <= 1'b0;
    end else begin
      conn_open <= issue_any && issue_open;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      conn_open_conn <= issue_conn;
    end
  end

  // ---------------------------------------------------------------------------
  // Context queue
  // ---------------------------------------------------------------------------
  logic [49:0] queue_entry [2];
  logic [49:0] push_entry;

  // The context leaves from the second stage while the queue is empty.
  assign push       = stage2_valid && !(queue_count == 2'd0 && ctx_ready);
  assign pop        = queue_count != 2'd0 && ctx_ready;
  assign push_entry = stage2_use_sram ? {stage2_conn, stage2_state, stage2_seq}
                                      : {stage2_conn, 28'd0, stage2_seq};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_entry[0] <= queue_entry[1];
    end
    if (push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && pop)) begin
        queue_entry[0] <= push_entry;
      end else begin
        queue_entry[1] <= push_entry;
      end
    end
  end

  assign ctx_valid = queue_count != 2'd0 || stage2_valid || stage1_bypass;

  // connection of the context that leaves in the next cycle
  assign early_valid = stage1_valid && !stage1_known && !stage2_valid && queue_count == 2'd0;
  assign early_conn  = stage1_conn;
  assign {ctx_conn, ctx_mode, ctx_payload, ctx_seq} = queue_count != 2'd0 ? queue_entry[0]
                                                   : stage2_valid ? push_entry
                                                   : {stage1_conn, stage1_zero ? 28'd0 : stage1_state, stage1_seq};

endmodule
