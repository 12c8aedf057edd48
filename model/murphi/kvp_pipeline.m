-- ----------------------------------------------------------------------------
-- kvp_pipeline.m  Reply path of one slice, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  CONNS      : 2;
  PENDING    : 2;
  KEYSTORE   : 3;
  RING       : 2;
  QUEUE      : 3;
  KEY_FIFO   : 2;
  ROWS       : 3;
  CHUNKS     : 3;
  KEY_TOTAL  : 3;
  LINES      : 2;

  -- planted fault, 0 for the design
  FAULT      : 0;

type
  conn_t     : scalarset(CONNS);
  id_t       : 0..KEY_TOTAL-1;
  id_count_t : 0..KEY_TOTAL;
  seq_t      : 0..LINES-1;
  line_t     : 0..LINES;
  row_t      : 0..ROWS-1;
  rows_t     : 0..ROWS;
  chunk_n_t  : 0..CHUNKS;

  item_kind_t  : enum { ITEM_KEY, ITEM_END };
  answer_t     : enum { ANSWER_WAIT, ANSWER_HIT, ANSWER_MISS };
  chunk_kind_t : enum { CHUNK_HEADER, CHUNK_ROW, CHUNK_END };
  phase_t      : enum { PHASE_HEADER, PHASE_READING, PHASE_ROWS };
  input_t      : enum { INPUT_NONE, INPUT_KEY, INPUT_END };
  answer_in_t  : enum { RSP_NONE, RSP_MISS, RSP_HIT_1, RSP_HIT_3 };

  item_t : record
    kind    : item_kind_t;
    conn    : conn_t;
    seq     : seq_t;
    id      : id_t;
    answer  : answer_t;
    rows    : rows_t;
    arrived : rows_t;
    sent    : rows_t;
  end;

  id_slot_t : record
    valid : boolean;
    id    : id_t;
  end;

  response_t : record
    valid : boolean;
    id    : id_t;
    hit   : boolean;
    rows  : rows_t;
  end;

  job_t : record
    id   : id_t;
    rows : rows_t;
    sent : rows_t;
  end;

  row_slot_t : record
    valid : boolean;
    id    : id_t;
    row   : row_t;
    last  : boolean;
  end;

  chunk_t : record
    valid : boolean;
    kind  : chunk_kind_t;
    conn  : conn_t;
    seq   : seq_t;
    id    : id_t;
    row   : row_t;
    last  : boolean;
  end;

  beat_t : record
    valid  : boolean;
    conn   : conn_t;
    seq    : seq_t;
    chunks : chunk_n_t;
    last   : boolean;
    mixed  : boolean;
  end;

  state_t : record
    -- parser side
    line_open    : array [conn_t] of boolean;
    line_seq     : array [conn_t] of seq_t;
    line_keys    : array [conn_t] of id_count_t;
    lines        : array [conn_t] of line_t;
    keys         : id_count_t;

    -- reply queue in get-stream order
    queue        : array [1..QUEUE] of item_t;
    queue_count  : 0..QUEUE;
    phase        : phase_t;

    -- pending entries, oldest first
    pending      : array [1..PENDING] of id_slot_t;
    pending_count: 0..PENDING + 1;

    -- key store ring
    keystore     : array [0..KEYSTORE-1] of id_slot_t;
    ks_tail      : 0..KEYSTORE-1;
    ks_count     : 0..KEYSTORE;
    ks_read      : id_slot_t;

    -- lookup port and hash engine
    key_fifo     : array [1..KEY_FIFO] of id_slot_t;
    key_count    : 0..KEY_FIFO;
    request      : id_slot_t;
    engine       : array [1..PENDING + 1] of id_slot_t;
    engine_count : 0..PENDING + 1;
    response     : response_t;

    -- fabric and value gather
    jobs         : array [1..QUEUE] of job_t;
    job_count    : 0..QUEUE;
    value        : row_slot_t;
    ring         : array [0..RING-1] of row_slot_t;
    ring_tail    : 0..RING-1;
    ring_count   : 0..RING;
    ring_read    : row_slot_t;

    -- assembler, egress gearbox and lane
    chunk        : chunk_t;
    beat         : beat_t;
    egress       : beat_t;

    -- packet builder checks
    reply_open   : array [conn_t] of boolean;
    reply_seq    : array [conn_t] of seq_t;
    last_seq     : array [conn_t] of line_t;
    chunk_open   : array [conn_t] of boolean;
    chunk_id     : array [conn_t] of id_count_t;
    chunk_row    : array [conn_t] of rows_t;
  end;

var
  s    : state_t;
  done : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_slot(var slot: id_slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_row(var slot: row_slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

function find_item(var n: state_t; id: id_t): 0..QUEUE;
begin
  for i: 1..QUEUE do
    if i <= n.queue_count then
      if n.queue[i].kind = ITEM_KEY then
        if n.queue[i].id = id then
          return i;
        endif;
      endif;
    endif;
  endfor;
  return 0;
end;

procedure pop_item(var n: state_t);
begin
  for i: 1..QUEUE do
    if i < n.queue_count then
      n.queue[i] := n.queue[i + 1];
    endif;
  endfor;
  undefine n.queue[n.queue_count];
  n.queue_count := n.queue_count - 1;
  n.phase := PHASE_HEADER;
end;

procedure free_keystore(var n: state_t; id: id_t);
var
  head: 0..KEYSTORE-1;
begin
  head := (n.ks_tail + KEYSTORE - n.ks_count) % KEYSTORE;
  if n.ks_count = 0 then
    error "key store row freed twice";
  endif;
  if n.keystore[head].id != id then
    error "key store row freed out of key order";
  endif;
  clear_slot(n.keystore[head]);
  n.ks_count := n.ks_count - 1;
end;

procedure make_chunk(var n: state_t; kind: chunk_kind_t; c: conn_t; q: seq_t; id: id_t; row: row_t; last: boolean);
begin
  n.chunk.valid := true;
  n.chunk.kind := kind;
  n.chunk.conn := c;
  n.chunk.seq := q;
  if kind = CHUNK_END then
    undefine n.chunk.id;
    undefine n.chunk.row;
  else
    n.chunk.id := id;
    n.chunk.row := row;
  endif;
  n.chunk.last := last;
end;

-- chunk order inside a connection's reply
procedure check_chunk(var n: state_t; ch: chunk_t);
var
  c: conn_t;
begin
  c := ch.conn;
  if ch.kind = CHUNK_HEADER then
    if n.chunk_open[c] then
      error "value header inside another value";
    endif;
    if !isundefined(n.chunk_id[c]) then
      if ch.id < n.chunk_id[c] then
        error "value header out of key order";
      endif;
    endif;
    n.chunk_open[c] := true;
    n.chunk_id[c] := ch.id;
    n.chunk_row[c] := 0;
  elsif ch.kind = CHUNK_ROW then
    if !n.chunk_open[c] | n.chunk_id[c] != ch.id then
      error "value row under another key's header";
    endif;
    if n.chunk_row[c] != ch.row then
      error "value rows out of order";
    endif;
    n.chunk_row[c] := n.chunk_row[c] + 1;
    if ch.last then
      n.chunk_open[c] := false;
    endif;
  else
    if n.chunk_open[c] then
      error "reply ended inside a value";
    endif;
    undefine n.chunk_id[c];
    undefine n.chunk_row[c];
  endif;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(input: input_t; ic: conn_t; answer: answer_in_t; fabric: boolean; egress_ready: boolean);
var
  o: state_t;
  n: state_t;
  slot: 0..QUEUE;
  ks_reads: 0..2;
  ks_writes: 0..2;
  ring_reads: 0..2;
  ring_writes: 0..2;
  chunk_taken: boolean;
  flush: boolean;
  head: 0..RING-1;
  ks_head: 0..KEYSTORE-1;
  id: id_t;
begin
  o := s;
  n := s;
  ks_reads := 0;
  ks_writes := 0;
  ring_reads := 0;
  ring_writes := 0;

  -- egress lane and packet builder
  if o.egress.valid & egress_ready then
    if o.egress.mixed then
      error "egress beat holds bytes of two replies";
    endif;
    if n.reply_open[o.egress.conn] then
      if o.egress.seq != n.reply_seq[o.egress.conn] then
        error "replies of one connection interleaved";
      endif;
    else
      if !isundefined(n.last_seq[o.egress.conn]) then
        if o.egress.seq < n.last_seq[o.egress.conn] then
          error "reply out of sequence order on its connection";
        endif;
      endif;
      n.reply_open[o.egress.conn] := true;
      n.reply_seq[o.egress.conn] := o.egress.seq;
    endif;
    if o.egress.last then
      n.reply_open[o.egress.conn] := false;
      undefine n.reply_seq[o.egress.conn];
      n.last_seq[o.egress.conn] := o.egress.seq + 1;
    endif;
    undefine n.egress;
    n.egress.valid := false;
  endif;

  -- egress gearbox: flush on reply end, full beat, or another connection or reply
  flush := false;
  if o.beat.valid & !o.egress.valid then
    if o.beat.last | o.beat.chunks = CHUNKS then
      flush := true;
    elsif o.chunk.valid then
      if o.chunk.conn != o.beat.conn & FAULT != 5 then
        flush := true;
      elsif o.chunk.seq != o.beat.seq & FAULT != 6 then
        flush := true;
      endif;
    endif;
  endif;
  if flush then
    n.egress := o.beat;
    undefine n.beat;
    n.beat.valid := false;
  endif;

  chunk_taken := false;
  if o.chunk.valid then
    if !n.beat.valid then
      chunk_taken := true;
      n.beat.valid := true;
      n.beat.conn := o.chunk.conn;
      n.beat.seq := o.chunk.seq;
      n.beat.chunks := 1;
      n.beat.last := o.chunk.kind = CHUNK_END;
      n.beat.mixed := false;
    elsif !n.beat.last & n.beat.chunks < CHUNKS &
          (n.beat.conn = o.chunk.conn | FAULT = 5) & (n.beat.seq = o.chunk.seq | FAULT = 6) then
      chunk_taken := true;
      n.beat.chunks := n.beat.chunks + 1;
      n.beat.last := o.chunk.kind = CHUNK_END;
      if n.beat.conn != o.chunk.conn | n.beat.seq != o.chunk.seq then
        n.beat.mixed := true;
      endif;
    endif;
    if chunk_taken then
      check_chunk(n, o.chunk);
      undefine n.chunk;
      n.chunk.valid := false;
    endif;
  endif;

  -- response assembler: head item of the get stream
  if !n.chunk.valid & n.queue_count > 0 then
    if n.queue[1].kind = ITEM_END then
      make_chunk(n, CHUNK_END, n.queue[1].conn, n.queue[1].seq, 0, 0, true);
      pop_item(n);
    elsif o.ks_read.valid then
      if o.ks_read.id != n.queue[1].id then
        error "key store read returned another key";
      endif;
      make_chunk(n, CHUNK_HEADER, n.queue[1].conn, n.queue[1].seq, n.queue[1].id, 0, false);
      clear_slot(n.ks_read);
      n.phase := PHASE_ROWS;
    elsif o.ring_read.valid then
      if o.ring_read.id != n.queue[1].id | o.ring_read.row != n.queue[1].sent then
        error "reorder ring row belongs to another key";
      endif;
      make_chunk(n, CHUNK_ROW, n.queue[1].conn, n.queue[1].seq, o.ring_read.id, o.ring_read.row, false);
      n.chunk.last := o.ring_read.last;
      n.queue[1].sent := n.queue[1].sent + 1;
      clear_row(n.ring_read);
      if o.ring_read.last then
        pop_item(n);
      endif;
    endif;
  endif;

  -- miss retires and frees its key store row
  if n.queue_count = o.queue_count & n.queue_count > 0 & !o.ks_read.valid then
    if n.queue[1].kind = ITEM_KEY & n.queue[1].answer = ANSWER_MISS & n.phase = PHASE_HEADER then
      free_keystore(n, n.queue[1].id);
      pop_item(n);
    endif;
  endif;

  -- value gather writes the reorder ring, ahead of any read
  if o.value.valid & (o.ring_count < RING | FAULT = 9) then
    if n.ring[o.ring_tail].valid then
      error "reorder ring row written while still owned";
    endif;
    n.ring[o.ring_tail] := o.value;
    n.ring_tail := (o.ring_tail + 1) % RING;
    n.ring_count := n.ring_count + 1;
    ring_writes := ring_writes + 1;
    slot := find_item(n, o.value.id);
    if slot = 0 then
      error "value row with no hit awaiting it";
    endif;
    if n.queue[slot].answer != ANSWER_HIT | n.queue[slot].arrived != o.value.row then
      error "value row matched to another key";
    endif;
    n.queue[slot].arrived := n.queue[slot].arrived + 1;
    clear_row(n.value);
  endif;

  -- head reply reads the key store for its header, then the ring
  if n.queue_count > 0 & !n.ks_read.valid & !n.ring_read.valid then
    if n.queue[1].kind = ITEM_KEY & n.queue[1].answer = ANSWER_HIT then
      if n.phase = PHASE_HEADER then
        ks_head := (n.ks_tail + KEYSTORE - n.ks_count) % KEYSTORE;
        if !n.keystore[ks_head].valid then
          error "key store read of a free row";
        endif;
        n.ks_read := n.keystore[ks_head];
        ks_reads := ks_reads + 1;
        free_keystore(n, n.queue[1].id);
        n.phase := PHASE_READING;
      elsif n.phase = PHASE_ROWS & n.ring_count > 0 & (ring_writes = 0 | FAULT = 4) &
            (FAULT != 8 | n.queue[1].arrived = n.queue[1].rows) then
        head := (n.ring_tail + RING - n.ring_count) % RING;
        n.ring_read := n.ring[head];
        clear_row(n.ring[head]);
        n.ring_count := n.ring_count - 1;
        ring_reads := ring_reads + 1;
      endif;
    endif;
  endif;

  -- lookup response frees the oldest pending entry
  if o.response.valid then
    if n.pending_count = 0 then
      error "lookup response with no pending entry";
    endif;
    if FAULT = 7 then
      id := n.pending[n.pending_count].id;
    else
      id := n.pending[1].id;
    endif;
    if id != o.response.id then
      error "lookup response matched to another key";
    endif;
    for i: 1..PENDING do
      if i < n.pending_count then
        n.pending[i] := n.pending[i + 1];
      endif;
    endfor;
    if n.pending_count <= PENDING then
      clear_slot(n.pending[n.pending_count]);
    endif;
    n.pending_count := n.pending_count - 1;
    slot := find_item(n, o.response.id);
    if slot = 0 then
      error "lookup response for a key the slice does not hold";
    endif;
    if o.response.hit then
      n.queue[slot].answer := ANSWER_HIT;
      n.queue[slot].rows := o.response.rows;
      n.job_count := n.job_count + 1;
      n.jobs[n.job_count].id := o.response.id;
      n.jobs[n.job_count].rows := o.response.rows;
      n.jobs[n.job_count].sent := 0;
    else
      n.queue[slot].answer := ANSWER_MISS;
    endif;
    undefine n.response;
    n.response.valid := false;
  endif;

  -- fabric sends the next row of the oldest hit
  if fabric & !n.value.valid & o.job_count > 0 then
    n.value.valid := true;
    n.value.id := o.jobs[1].id;
    n.value.row := o.jobs[1].sent;
    n.value.last := o.jobs[1].sent + 1 = o.jobs[1].rows;
    n.jobs[1].sent := o.jobs[1].sent + 1;
    if n.jobs[1].sent = n.jobs[1].rows then
      for i: 1..QUEUE do
        if i < n.job_count then
          n.jobs[i] := n.jobs[i + 1];
        endif;
      endfor;
      undefine n.jobs[n.job_count];
      n.job_count := n.job_count - 1;
    endif;
  endif;

  -- hash engine answers its oldest request
  if answer != RSP_NONE & o.engine_count > 0 then
    n.response.valid := true;
    n.response.id := o.engine[1].id;
    n.response.hit := answer != RSP_MISS;
    if answer = RSP_HIT_1 then
      n.response.rows := 1;
    elsif answer = RSP_HIT_3 then
      n.response.rows := 3;
    else
      undefine n.response.rows;
    endif;
    for i: 1..PENDING + 1 do
      if i < n.engine_count then
        n.engine[i] := n.engine[i + 1];
      endif;
    endfor;
    clear_slot(n.engine[n.engine_count]);
    n.engine_count := n.engine_count - 1;
  endif;

  -- lookup request register into the engine
  if o.request.valid then
    n.engine_count := n.engine_count + 1;
    n.engine[n.engine_count] := o.request;
    clear_slot(n.request);
  endif;
  if o.key_count > 0 then
    n.request := o.key_fifo[1];
    for i: 1..KEY_FIFO do
      if i < n.key_count then
        n.key_fifo[i] := n.key_fifo[i + 1];
      endif;
    endfor;
    clear_slot(n.key_fifo[n.key_count]);
    n.key_count := n.key_count - 1;
  endif;

  -- get stream from the parser; the header read has the key store port
  if input = INPUT_KEY then
    if (o.pending_count < PENDING | FAULT = 3) & o.ks_count < KEYSTORE & o.key_count < KEY_FIFO &
       o.queue_count < QUEUE & (ks_reads = 0 | FAULT = 1) then
      if !n.line_open[ic] then
        n.line_open[ic] := true;
        n.line_seq[ic] := n.lines[ic];
        n.lines[ic] := n.lines[ic] + 1;
        n.line_keys[ic] := 0;
      endif;
      id := n.keys;
      n.keys := n.keys + 1;
      n.line_keys[ic] := n.line_keys[ic] + 1;

      n.queue_count := n.queue_count + 1;
      n.queue[n.queue_count].kind := ITEM_KEY;
      n.queue[n.queue_count].conn := ic;
      n.queue[n.queue_count].seq := n.line_seq[ic];
      n.queue[n.queue_count].id := id;
      n.queue[n.queue_count].answer := ANSWER_WAIT;
      n.queue[n.queue_count].rows := 0;
      n.queue[n.queue_count].arrived := 0;
      n.queue[n.queue_count].sent := 0;

      if n.keystore[n.ks_tail].valid then
        error "key store row written while still owned";
      endif;
      n.keystore[n.ks_tail].valid := true;
      n.keystore[n.ks_tail].id := id;
      n.ks_tail := (n.ks_tail + 1) % KEYSTORE;
      n.ks_count := n.ks_count + 1;
      ks_writes := ks_writes + 1;

      -- fault 2 frees the row as soon as the key is stored
      if FAULT = 2 then
        clear_slot(n.keystore[o.ks_tail]);
        n.ks_count := n.ks_count - 1;
      endif;

      n.key_count := n.key_count + 1;
      n.key_fifo[n.key_count].valid := true;
      n.key_fifo[n.key_count].id := id;
      n.pending_count := n.pending_count + 1;
      if n.pending_count <= PENDING then
        n.pending[n.pending_count].valid := true;
        n.pending[n.pending_count].id := id;
      endif;
    endif;
  elsif input = INPUT_END then
    if o.queue_count < QUEUE then
      n.queue_count := n.queue_count + 1;
      n.queue[n.queue_count].kind := ITEM_END;
      n.queue[n.queue_count].conn := ic;
      n.queue[n.queue_count].seq := n.line_seq[ic];
      undefine n.queue[n.queue_count].id;
      undefine n.queue[n.queue_count].answer;
      undefine n.queue[n.queue_count].rows;
      undefine n.queue[n.queue_count].arrived;
      undefine n.queue[n.queue_count].sent;
      n.line_open[ic] := false;
      undefine n.line_seq[ic];
      n.line_keys[ic] := 0;
    endif;
  endif;

  -- one access per SRAM per cycle
  if ks_reads + ks_writes > 1 then
    error "key store read and written in one cycle";
  endif;
  if ring_reads + ring_writes > 1 then
    error "reorder ring read and written in one cycle";
  endif;

  s := n;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
  undefine s;
  for c: conn_t do
    s.line_open[c] := false;
    s.line_keys[c] := 0;
    s.lines[c] := 0;
    s.reply_open[c] := false;
    s.chunk_open[c] := false;
  endfor;
  s.keys := 0;
  s.queue_count := 0;
  s.phase := PHASE_HEADER;
  for i: 1..PENDING do
    s.pending[i].valid := false;
  endfor;
  s.pending_count := 0;
  for i: 0..KEYSTORE-1 do
    s.keystore[i].valid := false;
  endfor;
  s.ks_tail := 0;
  s.ks_count := 0;
  s.ks_read.valid := false;
  for i: 1..KEY_FIFO do
    s.key_fifo[i].valid := false;
  endfor;
  s.key_count := 0;
  s.request.valid := false;
  for i: 1..PENDING + 1 do
    s.engine[i].valid := false;
  endfor;
  s.engine_count := 0;
  s.response.valid := false;
  s.job_count := 0;
  s.value.valid := false;
  for i: 0..RING-1 do
    s.ring[i].valid := false;
  endfor;
  s.ring_tail := 0;
  s.ring_count := 0;
  s.ring_read.valid := false;
  s.chunk.valid := false;
  s.beat.valid := false;
  s.egress.valid := false;
  done := false;
endstartstate;

-- ============================================================================
-- Inputs of a cycle
-- ============================================================================

ruleset input: input_t; ic: conn_t; answer: answer_in_t; fabric: boolean; egress_ready: boolean do
  rule "clock"
    (input != INPUT_KEY | (s.keys < KEY_TOTAL & (s.line_open[ic] | s.lines[ic] < LINES))) &
    (input != INPUT_END | s.line_open[ic])
  ==>
  begin
    cycle(input, ic, answer, fabric, egress_ready);
  endrule;
endruleset;

rule "all drained"
  s.keys = KEY_TOTAL & s.queue_count = 0 & !s.chunk.valid & !s.beat.valid & !s.egress.valid &
  (forall c: conn_t do !s.line_open[c] endforall)
==>
begin
  done := !done;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "pending entries within the limit"
  s.pending_count <= PENDING;

function keystore_rows(): 0..KEYSTORE;
var
  rows: 0..KEYSTORE;
begin
  rows := 0;
  for i: 0..KEYSTORE-1 do
    if s.keystore[i].valid then
      rows := rows + 1;
    endif;
  endfor;
  return rows;
end;

invariant "key store rows match their count"
  keystore_rows() = s.ks_count;

invariant "lookup port holds no more keys than pending entries"
  s.key_count + (s.request.valid ? 1 : 0) + s.engine_count + (s.response.valid ? 1 : 0) <= s.pending_count;
