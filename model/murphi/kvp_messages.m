-- ----------------------------------------------------------------------------
-- kvp_messages.m  Slice ordering, fence and clear crossing messages
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  CONNS        : 2;
  PENDING      : 2;
  RING         : 2;
  QUEUE        : 3;
  COMMANDS     : 3;
  TOTAL        : 3;
  LINE_KEYS    : 1;
  BEATS        : 1;
  PUNT_DEPTH   : 2;
  KEY_TOTAL    : 12;
  CORE_RESETS  : 1;
  APB_RESETS   : 1;
  OPENS        : 1;

  -- planted fault, 0 for the design
  FAULT        : 0;

type
  conn_t       : scalarset(CONNS);
  seq_t        : 0..COMMANDS-1;
  count_t      : 0..COMMANDS;
  pending_t    : 0..PENDING;
  ring_count_t : 0..RING;
  ring_t       : 1..RING;
  queue_count_t: 0..QUEUE;
  queue_t      : 1..QUEUE;
  punt_count_t : 0..PUNT_DEPTH;
  punt_t       : 1..PUNT_DEPTH;
  beat_t       : 0..BEATS;
  index_t      : 0..KEY_TOTAL;
  line_keys_t  : 0..LINE_KEYS;

  item_kind_t  : enum { ITEM_KEY, ITEM_END, ITEM_ERROR };
  answer_t     : enum { ANSWER_WAIT, ANSWER_HIT, ANSWER_MISS };
  egress_kind_t: enum { EG_HEADER, EG_DATA, EG_END };
  core_state_t : enum { CORE_IDLE, CORE_SEND, CORE_WAIT, CORE_ANSWER, CORE_ACK };

  -- reply queue in get-stream order (keys and line ends)
  item_t : record
    kind        : item_kind_t;
    conn        : conn_t;
    seq         : seq_t;
    index       : index_t;
    answer      : answer_t;
    beats       : beat_t;
    arrived     : beat_t;
    header_sent : boolean;
  end;

  lookup_t : record
    index : index_t;
  end;

  value_job_t : record
    index : index_t;
    beats : beat_t;
    sent  : beat_t;
  end;

  value_beat_t : record
    valid : boolean;
    index : index_t;
    beat  : beat_t;
    last  : boolean;
  end;

  ring_row_t : record
    index : index_t;
    beat  : beat_t;
    last  : boolean;
  end;

  punt_t_rec : record
    conn : conn_t;
    seq  : seq_t;
    wait : index_t;
  end;

  egress_t : record
    valid : boolean;
    kind  : egress_kind_t;
    conn  : conn_t;
    seq   : seq_t;
    index : index_t;
    beat  : beat_t;
    last  : boolean;
  end;

  punt_lane_t : record
    valid : boolean;
    conn  : conn_t;
    seq   : seq_t;
  end;

  clear_msg_t : record
    valid : boolean;
    conn  : conn_t;
    seq   : seq_t;
    tag   : boolean;
  end;

  done_msg_t : record
    valid  : boolean;
    lifted : boolean;
  end;

  write_t : record
    valid      : boolean;
    tag        : boolean;
    conn       : conn_t;
    seq        : seq_t;
    delivered  : boolean;
    lifted     : boolean;
    core_reset : boolean;
  end;

  host_clear_t : record
    valid : boolean;
    seq   : seq_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- client streams and parser
  next_seq      : array [conn_t] of count_t;
  line_open     : array [conn_t] of boolean;
  line_seq      : array [conn_t] of seq_t;
  line_keys     : array [conn_t] of line_keys_t;
  quiet         : array [conn_t] of boolean;
  keys_emitted  : index_t;
  commands      : 0..TOTAL;

  -- fence per connection
  fenced        : array [conn_t] of boolean;
  fence_seq     : array [conn_t] of seq_t;

  -- reply path
  queue         : array [queue_t] of item_t;
  queue_count   : queue_count_t;
  pending       : pending_t;
  ring          : array [ring_t] of ring_row_t;
  ring_count    : ring_count_t;

  -- hash engine and fabric
  lookups       : array [1..PENDING] of lookup_t;
  lookup_count  : pending_t;
  jobs          : array [queue_t] of value_job_t;
  job_count     : queue_count_t;
  value_lane    : value_beat_t;

  -- punt path and lanes
  punts         : array [punt_t] of punt_t_rec;
  punt_count    : punt_count_t;
  punt_lane     : punt_lane_t;
  egress        : egress_t;

  -- APB side of the clear crossing
  apb_busy      : boolean;
  apb_req       : boolean;
  apb_tag       : boolean;
  apb_conn      : conn_t;
  apb_seq       : seq_t;
  status_lifted : boolean;
  status_dropped: boolean;
  ack_seen      : boolean;
  ack_seen_tag  : boolean;
  ack_seen_lift : boolean;
  ack_seen_drop : boolean;
  ack_refreshed : boolean;

  -- core side of the clear crossing
  view_req      : boolean;
  view_tag      : boolean;
  core_state    : core_state_t;
  core_tag      : boolean;
  core_conn     : conn_t;
  core_seq      : seq_t;
  reset_tag_ok  : boolean;
  reset_tag     : boolean;
  ack           : boolean;
  ack_tag       : boolean;
  ack_lifted    : boolean;
  ack_dropped   : boolean;
  clear_msg     : clear_msg_t;
  done_msg      : done_msg_t;

  -- host
  host_clear    : array [conn_t] of host_clear_t;

  -- checker state
  outstanding   : array [conn_t] of count_t;
  reply_open    : array [conn_t] of boolean;
  reply_seq     : array [conn_t] of seq_t;
  reply_index   : array [conn_t] of index_t;
  reply_beat    : array [conn_t] of beat_t;
  last_reply    : array [conn_t] of host_clear_t;
  last_punt     : array [conn_t] of host_clear_t;
  write_now     : write_t;
  write_old     : write_t;
  core_resets   : 0..CORE_RESETS;
  apb_resets    : 0..APB_RESETS;
  opens         : 0..OPENS;
  idle_toggle   : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function conn_has_items(c: conn_t): boolean;
begin
  for i: queue_t do
    if i <= queue_count then
      if queue[i].conn = c then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function conn_has_punts(c: conn_t): boolean;
begin
  for i: punt_t do
    if i <= punt_count then
      if punts[i].conn = c then
        return true;
      endif;
    endif;
  endfor;
  return punt_lane.valid & punt_lane.conn = c;
end;

function conn_busy(c: conn_t): boolean;
begin
  return line_open[c] | conn_has_items(c) | conn_has_punts(c) |
         (egress.valid & egress.conn = c);
end;

function item_complete(i: queue_t): boolean;
begin
  return queue[i].kind != ITEM_KEY |
         queue[i].answer = ANSWER_MISS |
         (queue[i].answer = ANSWER_HIT & queue[i].arrived = queue[i].beats);
end;

-- keys completed, counted in key order
function keys_done(): index_t;
var
  missing: index_t;
begin
  if FAULT = 4 then
    missing := 0;
    for i: queue_t do
      if i <= queue_count then
        if queue[i].kind = ITEM_KEY & !item_complete(i) then
          missing := missing + 1;
        endif;
      endif;
    endfor;
    return keys_emitted - missing;
  endif;
  for i: queue_t do
    if i <= queue_count then
      if queue[i].kind = ITEM_KEY & !item_complete(i) then
        return queue[i].index;
      endif;
    endif;
  endfor;
  return keys_emitted;
end;

function clear_in_flight(c: conn_t): boolean;
begin
  return (apb_busy & apb_conn = c) |
         ((core_state = CORE_SEND | core_state = CORE_WAIT) & core_conn = c) |
         (write_old.valid & !write_old.delivered & write_old.conn = c);
end;

procedure push_item(kind: item_kind_t; c: conn_t; s: seq_t);
begin
  queue_count := queue_count + 1;
  queue[queue_count].kind := kind;
  queue[queue_count].conn := c;
  queue[queue_count].seq := s;
  queue[queue_count].header_sent := false;
  queue[queue_count].arrived := 0;
  if kind = ITEM_KEY then
    queue[queue_count].index := keys_emitted;
    queue[queue_count].answer := ANSWER_WAIT;
    queue[queue_count].beats := 0;
  else
    undefine queue[queue_count].index;
    undefine queue[queue_count].answer;
    undefine queue[queue_count].beats;
  endif;
end;

procedure pop_item();
begin
  for i: queue_t do
    if i < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queue_count];
  queue_count := queue_count - 1;
end;

procedure pop_ring();
begin
  for i: ring_t do
    if i < ring_count then
      ring[i] := ring[i + 1];
    endif;
  endfor;
  undefine ring[ring_count];
  ring_count := ring_count - 1;
end;

procedure pop_punt();
begin
  for i: punt_t do
    if i < punt_count then
      punts[i] := punts[i + 1];
    endif;
  endfor;
  undefine punts[punt_count];
  punt_count := punt_count - 1;
end;

procedure pop_lookup();
begin
  for i: 1..PENDING do
    if i < lookup_count then
      lookups[i] := lookups[i + 1];
    endif;
  endfor;
  undefine lookups[lookup_count];
  lookup_count := lookup_count - 1;
end;

procedure pop_job();
begin
  for i: queue_t do
    if i < job_count then
      jobs[i] := jobs[i + 1];
    endif;
  endfor;
  undefine jobs[job_count];
  job_count := job_count - 1;
end;

procedure send_egress(kind: egress_kind_t; c: conn_t; s: seq_t; index: index_t; b: beat_t; last: boolean);
begin
  egress.valid := true;
  egress.kind := kind;
  egress.conn := c;
  egress.seq := s;
  if kind = EG_END then
    undefine egress.index;
    undefine egress.beat;
    undefine egress.last;
  else
    egress.index := index;
    egress.beat := b;
    egress.last := last;
  endif;
end;

procedure decide_punt(c: conn_t);
begin
  punt_count := punt_count + 1;
  punts[punt_count].conn := c;
  punts[punt_count].seq := next_seq[c];
  punts[punt_count].wait := keys_emitted;
  fenced[c] := true;
  fence_seq[c] := next_seq[c];
  commands := commands + 1;
  outstanding[c] := outstanding[c] + 1;
  next_seq[c] := next_seq[c] + 1;
end;

procedure clear_slice();
begin
  for c: conn_t do
    next_seq[c] := 0;
    line_open[c] := false;
    undefine line_seq[c];
    line_keys[c] := 0;
    quiet[c] := false;
    fenced[c] := false;
    undefine fence_seq[c];
    outstanding[c] := 0;
    reply_open[c] := false;
    undefine reply_seq[c];
    undefine reply_index[c];
    undefine reply_beat[c];
    last_reply[c].valid := false;
    undefine last_reply[c].seq;
    last_punt[c].valid := false;
    undefine last_punt[c].seq;
    host_clear[c].valid := false;
    undefine host_clear[c].seq;
  endfor;
  keys_emitted := 0;
  undefine queue;
  queue_count := 0;
  pending := 0;
  undefine ring;
  ring_count := 0;
  undefine lookups;
  lookup_count := 0;
  undefine jobs;
  job_count := 0;
  undefine value_lane;
  value_lane.valid := false;
  undefine punts;
  punt_count := 0;
  undefine punt_lane;
  punt_lane.valid := false;
  undefine egress;
  egress.valid := false;
  undefine clear_msg;
  clear_msg.valid := false;
  undefine done_msg;
  done_msg.valid := false;
end;

function quiescent(): boolean;
begin
  for c: conn_t do
    if conn_busy(c) | host_clear[c].valid then
      return false;
    endif;
  endfor;
  return lookup_count = 0 & job_count = 0 & !value_lane.valid & !apb_busy &
         (core_state = CORE_IDLE | core_state = CORE_ACK) & !clear_msg.valid & !done_msg.valid;
end;

-- ============================================================================
-- Start: every tag value after power-up
-- ============================================================================

ruleset t: boolean; v: boolean do
startstate "power up"
  clear_slice();
  apb_busy := false;
  apb_req := false;
  apb_tag := t;
  undefine apb_conn;
  undefine apb_seq;
  status_lifted := false;
  status_dropped := false;
  ack_seen := false;
  ack_seen_tag := v;
  ack_seen_lift := false;
  ack_seen_drop := false;
  ack_refreshed := true;
  view_req := false;
  view_tag := t;
  core_state := CORE_IDLE;
  undefine core_tag;
  undefine core_conn;
  undefine core_seq;
  reset_tag_ok := true;
  reset_tag := t;
  ack := false;
  ack_tag := v;
  ack_lifted := false;
  ack_dropped := false;
  undefine write_now;
  write_now.valid := false;
  undefine write_old;
  write_old.valid := false;
  commands := 0;
  core_resets := 0;
  apb_resets := 0;
  opens := 0;
  idle_toggle := false;
endstartstate;
endruleset;

-- ============================================================================
-- Client streams through the parser
-- ============================================================================

ruleset c: conn_t do

  rule "get line starts"
    !line_open[c] & !quiet[c] & next_seq[c] < COMMANDS & commands < TOTAL &
    punt_count < PUNT_DEPTH
  ==>
  begin
    if fenced[c] then
      decide_punt(c);
    else
      assert outstanding[c] = 0 "get answered in the slice while an earlier punt is not completed";
      line_open[c] := true;
      line_seq[c] := next_seq[c];
      line_keys[c] := 0;
      next_seq[c] := next_seq[c] + 1;
      commands := commands + 1;
    endif;
  endrule;

  rule "storage command punted"
    !line_open[c] & !quiet[c] & next_seq[c] < COMMANDS & commands < TOTAL &
    punt_count < PUNT_DEPTH
  ==>
  begin
    decide_punt(c);
  endrule;

    rule "key emitted"
      line_open[c] & !quiet[c] & line_keys[c] < LINE_KEYS & pending < PENDING &
      queue_count < QUEUE & lookup_count < PENDING & keys_emitted < KEY_TOTAL
    ==>
    begin
      push_item(ITEM_KEY, c, line_seq[c]);
      pending := pending + 1;
      lookup_count := lookup_count + 1;
      lookups[lookup_count].index := keys_emitted;
      keys_emitted := keys_emitted + 1;
      line_keys[c] := line_keys[c] + 1;
    endrule;

  rule "line ends"
    line_open[c] & !quiet[c] & queue_count < QUEUE
  ==>
  begin
    if line_keys[c] = 0 then
      push_item(ITEM_ERROR, c, line_seq[c]);
    else
      push_item(ITEM_END, c, line_seq[c]);
    endif;
    line_open[c] := false;
    undefine line_seq[c];
    line_keys[c] := 0;
  endrule;

  -- A client may stop sending in mid-line until its other connections are answered.
  rule "client waits"
    line_open[c] & !quiet[c] & (forall d: conn_t do !quiet[d] endforall)
  ==>
  begin
    quiet[c] := true;
  endrule;

  rule "client resumes"
    quiet[c] & (forall d: conn_t do d = c | !conn_busy(d) endforall)
  ==>
  begin
    quiet[c] := false;
  endrule;

  -- open flag on a reused connection index
  rule "connection reopened"
    opens < OPENS & !quiet[c] & !conn_busy(c) & next_seq[c] > 0 &
    (FAULT = 10 | !clear_in_flight(c))
  ==>
  begin
    opens := opens + 1;
    next_seq[c] := 0;
    fenced[c] := false;
    undefine fence_seq[c];
    outstanding[c] := 0;
    last_reply[c].valid := false;
    undefine last_reply[c].seq;
    last_punt[c].valid := false;
    undefine last_punt[c].seq;
    host_clear[c].valid := false;
    undefine host_clear[c].seq;
  endrule;

endruleset;

-- ============================================================================
-- Hash engine: one answer per key, in request order
-- ============================================================================

ruleset hit: boolean; beats: 1..BEATS do
  rule "lookup answered"
    lookup_count > 0 & (hit | beats = 1)
  ==>
  var
    slot: 0..QUEUE;
  begin
    slot := 0;
    for i: queue_t do
      if slot = 0 & i <= queue_count then
        if queue[i].kind = ITEM_KEY then
          if queue[i].answer = ANSWER_WAIT then
            slot := i;
          endif;
        endif;
      endif;
    endfor;
    if slot = 0 | pending = 0 then
      error "lookup response with no pending entry";
    endif;
    if queue[slot].index != lookups[1].index then
      error "lookup response matched to another key";
    endif;

    pending := pending - 1;
    if hit then
      queue[slot].answer := ANSWER_HIT;
      queue[slot].beats := beats;
      job_count := job_count + 1;
      jobs[job_count].index := lookups[1].index;
      jobs[job_count].beats := beats;
      jobs[job_count].sent := 0;
    else
      queue[slot].answer := ANSWER_MISS;
    endif;
    pop_lookup();
  endrule;
endruleset;

-- ============================================================================
-- Fabric: value beats in lookup order on the slice's read ID
-- ============================================================================

ruleset j: queue_t do
  rule "value beat sent"
    !value_lane.valid & j <= job_count & (j = 1 | FAULT = 2)
  ==>
  begin
    value_lane.valid := true;
    value_lane.index := jobs[j].index;
    value_lane.beat := jobs[j].sent;
    value_lane.last := jobs[j].sent + 1 = jobs[j].beats;
    jobs[j].sent := jobs[j].sent + 1;
    if jobs[j].sent = jobs[j].beats then
      for i: queue_t do
        if i >= j & i < job_count then
          jobs[i] := jobs[i + 1];
        endif;
      endfor;
      undefine jobs[job_count];
      job_count := job_count - 1;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Value gather into the reorder ring
-- ============================================================================

rule "value beat written"
  value_lane.valid & (ring_count < RING | FAULT = 1)
==>
var
  slot: 0..QUEUE;
begin
  slot := 0;
  for i: queue_t do
    if slot = 0 & i <= queue_count then
      if queue[i].kind = ITEM_KEY then
        if queue[i].answer = ANSWER_HIT & queue[i].arrived < queue[i].beats then
          slot := i;
        endif;
      endif;
    endif;
  endfor;
  if slot = 0 then
    error "value beat with no hit awaiting it";
  endif;
  if queue[slot].index != value_lane.index | queue[slot].arrived != value_lane.beat then
    error "value beat matched to another key";
  endif;
  if ring_count = RING then
    error "reorder ring row written while still owned";
  endif;

  queue[slot].arrived := queue[slot].arrived + 1;
  ring_count := ring_count + 1;
  ring[ring_count].index := value_lane.index;
  ring[ring_count].beat := value_lane.beat;
  ring[ring_count].last := value_lane.last;
  undefine value_lane;
  value_lane.valid := false;
end;

-- ============================================================================
-- Response assembler: head of the get stream drains the ring
-- ============================================================================

function line_end_queued(c: conn_t; s: seq_t): boolean;
begin
  for i: queue_t do
    if i <= queue_count then
      if queue[i].kind != ITEM_KEY & queue[i].conn = c & queue[i].seq = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

rule "miss retired"
  queue_count > 0 & queue[1].kind = ITEM_KEY & queue[1].answer = ANSWER_MISS
==>
begin
  pop_item();
end;

rule "value header sent"
  queue_count > 0 & queue[1].kind = ITEM_KEY & queue[1].answer = ANSWER_HIT &
  !queue[1].header_sent & !egress.valid &
  (FAULT != 9 | line_end_queued(queue[1].conn, queue[1].seq))
==>
begin
  send_egress(EG_HEADER, queue[1].conn, queue[1].seq, queue[1].index, 0, false);
  queue[1].header_sent := true;
end;

rule "value row sent"
  queue_count > 0 & queue[1].kind = ITEM_KEY & queue[1].header_sent &
  ring_count > 0 & !egress.valid
==>
begin
  if ring[1].index != queue[1].index then
    error "ring head row belongs to another key";
  endif;
  send_egress(EG_DATA, queue[1].conn, queue[1].seq, ring[1].index, ring[1].beat, ring[1].last);
  if ring[1].last then
    pop_item();
  endif;
  pop_ring();
end;

rule "line end sent"
  queue_count > 0 & queue[1].kind != ITEM_KEY & !egress.valid & FAULT != 3
==>
begin
  send_egress(EG_END, queue[1].conn, queue[1].seq, 0, 0, true);
  pop_item();
end;

-- Fault 3 lets a line end overtake the keys ahead of it.
ruleset i: queue_t do
  rule "line end sent early"
    FAULT = 3 & i <= queue_count & !egress.valid
  ==>
  begin
    if queue[i].kind != ITEM_KEY then
      send_egress(EG_END, queue[i].conn, queue[i].seq, 0, 0, true);
      for n: queue_t do
        if n >= i & n < queue_count then
          queue[n] := queue[n + 1];
        endif;
      endfor;
      undefine queue[queue_count];
      queue_count := queue_count - 1;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Packet builder: per-connection reply order
-- ============================================================================

rule "egress beat taken"
  egress.valid
==>
var
  c: conn_t;
begin
  c := egress.conn;
  if reply_open[c] then
    if egress.seq != reply_seq[c] then
      error "reply interleaved with another reply of its connection";
    endif;
  else
    if last_reply[c].valid then
      if egress.seq <= last_reply[c].seq then
        error "reply out of sequence order on its connection";
      endif;
    endif;
    reply_open[c] := true;
    reply_seq[c] := egress.seq;
    undefine reply_index[c];
    undefine reply_beat[c];
  endif;

  if egress.kind = EG_HEADER then
    if !isundefined(reply_index[c]) then
      if egress.index <= reply_index[c] | !isundefined(reply_beat[c]) then
        error "value header out of key order";
      endif;
    endif;
    reply_index[c] := egress.index;
  elsif egress.kind = EG_DATA then
    if isundefined(reply_index[c]) then
      error "value data before its header";
    endif;
    if egress.index != reply_index[c] then
      error "value data under another key's header";
    endif;
    if isundefined(reply_beat[c]) then
      if egress.beat != 0 then
        error "value beats out of order";
      endif;
    elsif egress.beat != reply_beat[c] + 1 then
      error "value beats out of order";
    endif;
    if egress.last then
      undefine reply_beat[c];
    else
      reply_beat[c] := egress.beat;
    endif;
  else
    if !isundefined(reply_beat[c]) then
      error "reply ended inside a value";
    endif;
    reply_open[c] := false;
    last_reply[c].valid := true;
    last_reply[c].seq := egress.seq;
    undefine reply_seq[c];
    undefine reply_index[c];
    undefine reply_beat[c];
  endif;
  undefine egress;
  egress.valid := false;
end;

-- ============================================================================
-- Punt path: a punt waits for every earlier key of the slice
-- ============================================================================

rule "punt released"
  punt_count > 0 & !punt_lane.valid & keys_done() >= punts[1].wait
==>
begin
  for i: queue_t do
    if i <= queue_count then
      if queue[i].kind = ITEM_KEY & queue[i].index < punts[1].wait & !item_complete(i) then
        error "punt released before an earlier key's value arrived";
      endif;
    endif;
  endfor;
  punt_lane.valid := true;
  punt_lane.conn := punts[1].conn;
  punt_lane.seq := punts[1].seq;
  pop_punt();
end;

rule "punt completed by the host"
  punt_lane.valid
==>
var
  c: conn_t;
begin
  c := punt_lane.conn;
  if last_punt[c].valid then
    if punt_lane.seq <= last_punt[c].seq then
      error "punts out of sequence order on their connection";
    endif;
  endif;
  last_punt[c].valid := true;
  last_punt[c].seq := punt_lane.seq;
  if outstanding[c] = 0 then
    error "punt arrived that the slice never decided";
  endif;
  outstanding[c] := outstanding[c] - 1;
  host_clear[c].valid := true;
  host_clear[c].seq := punt_lane.seq;
  undefine punt_lane;
  punt_lane.valid := false;
end;

-- ============================================================================
-- Host writes FENCE_CLEAR, APB side of the crossing
-- ============================================================================

-- A pclk level lasts longer than the synchronizer, so the core has seen the last change.
function core_caught_up(): boolean;
begin
  return view_req = apb_req & view_tag = apb_tag & core_state != CORE_ANSWER &
         !(core_state = CORE_ACK & (!view_req | view_tag != ack_tag));
end;

procedure accept_write(c: conn_t; s: seq_t);
begin
  apb_busy := true;
  apb_conn := c;
  apb_seq := s;
  apb_tag := !apb_tag;
  ack_refreshed := false;
  write_now.valid := true;
  write_now.tag := apb_tag;
  write_now.conn := c;
  write_now.seq := s;
  write_now.delivered := false;
  write_now.lifted := false;
  write_now.core_reset := false;
end;

ruleset c: conn_t do
  rule "host writes a clear"
    host_clear[c].valid & !apb_busy & core_caught_up() & ack_refreshed
  ==>
  begin
    accept_write(c, host_clear[c].seq);
    host_clear[c].valid := false;
    undefine host_clear[c].seq;
  endrule;
endruleset;

rule "request raised"
  apb_busy & !apb_req & core_caught_up()
==>
begin
  apb_req := true;
end;

rule "acknowledge reaches pclk"
  ack_seen != ack | ack_seen_tag != ack_tag | ack_seen_lift != ack_lifted |
  ack_seen_drop != ack_dropped | !ack_refreshed
==>
begin
  ack_seen := ack;
  ack_seen_tag := ack_tag;
  ack_seen_lift := ack_lifted;
  ack_seen_drop := ack_dropped;
  ack_refreshed := true;
end;

rule "clear completes on pclk"
  apb_busy & apb_req & ack_seen & (ack_seen_tag = apb_tag | FAULT = 6) & core_caught_up()
==>
begin
  if !write_now.valid then
    error "clear completed with no write accepted";
  endif;
  if ack_seen_drop then
    if !write_now.core_reset then
      error "clear reported dropped without a core reset";
    endif;
  else
    if !write_now.delivered then
      error "clear completed without reaching the slice";
    endif;
    if ack_seen_lift != write_now.lifted then
      error "clear completed with another clear's result";
    endif;
  endif;
  apb_busy := false;
  apb_req := false;
  status_lifted := ack_seen_lift;
  status_dropped := ack_seen_drop;
  undefine write_now;
  write_now.valid := false;
end;

-- ============================================================================
-- Core side of the crossing
-- ============================================================================

rule "request reaches the core"
  view_req != apb_req | view_tag != apb_tag
==>
begin
  view_req := apb_req;
  view_tag := apb_tag;

  -- Any other tag ends the reset capture, because a one-bit tag comes back.
  if reset_tag_ok & view_tag != reset_tag & FAULT != 11 then
    reset_tag_ok := false;
  endif;
end;

-- A request whose tag was captured during a core reset was written before it.
rule "core drops a clear written before its reset"
  core_state = CORE_IDLE & view_req & reset_tag_ok & view_tag = reset_tag
==>
begin
  ack_tag := view_tag;
  ack_lifted := false;
  ack_dropped := true;
  core_state := CORE_ANSWER;
end;

rule "core takes the clear"
  core_state = CORE_IDLE & view_req & !(reset_tag_ok & view_tag = reset_tag)
==>
begin
  if !((write_now.valid & write_now.tag = view_tag & write_now.conn = apb_conn & write_now.seq = apb_seq) |
       (write_old.valid & write_old.tag = view_tag & write_old.conn = apb_conn & write_old.seq = apb_seq)) then
    error "core took a clear that was never written";
  endif;
  reset_tag_ok := false;
  core_state := CORE_SEND;
  core_tag := view_tag;
  core_conn := apb_conn;
  core_seq := apb_seq;
end;

rule "fence clear sent to the slice"
  core_state = CORE_SEND
==>
begin
  clear_msg.valid := true;
  clear_msg.conn := core_conn;
  clear_msg.seq := core_seq;
  clear_msg.tag := core_tag;
  core_state := CORE_WAIT;
end;

rule "slice applies the clear"
  clear_msg.valid
==>
var
  c: conn_t;
  lifted: boolean;
begin
  if done_msg.valid then
    error "fence clear while the last answer is unread";
  endif;
  c := clear_msg.conn;
  lifted := fenced[c] & (fence_seq[c] = clear_msg.seq | FAULT = 5);
  if lifted then
    fenced[c] := false;
    undefine fence_seq[c];
  endif;

  if write_now.valid & write_now.tag = clear_msg.tag & write_now.conn = c & write_now.seq = clear_msg.seq &
     !write_now.delivered then
    write_now.delivered := true;
    write_now.lifted := lifted;
  elsif write_old.valid & write_old.tag = clear_msg.tag & write_old.conn = c & write_old.seq = clear_msg.seq &
        !write_old.delivered then
    write_old.delivered := true;
  else
    error "fence clear reached the slice twice or was never written";
  endif;

  done_msg.valid := true;
  done_msg.lifted := lifted;
  undefine clear_msg;
  clear_msg.valid := false;
end;

rule "core takes the answer"
  done_msg.valid
==>
begin
  if core_state != CORE_WAIT then
    error "fence clear answer while the core is not waiting";
  endif;
  ack_tag := core_tag;
  ack_lifted := done_msg.lifted;
  ack_dropped := false;
  core_state := CORE_ANSWER;
  undefine done_msg;
  done_msg.valid := false;
end;

-- Tag and result settle one cycle before the acknowledge level rises.
rule "acknowledge raised"
  core_state = CORE_ANSWER
==>
begin
  ack := true;
  core_state := CORE_ACK;
end;

rule "acknowledge lowered"
  core_state = CORE_ACK & (!view_req | view_tag != ack_tag)
==>
begin
  ack := false;
  core_state := CORE_IDLE;
end;

-- ============================================================================
-- Resets
-- ============================================================================

rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  clear_slice();
  ack := false;
  undefine core_tag;
  undefine core_conn;
  undefine core_seq;
  if write_now.valid then
    write_now.core_reset := true;
  endif;

  -- capture the request tag while in reset
  view_req := apb_req;
  view_tag := apb_tag;
  if FAULT = 7 then
    reset_tag_ok := false;
    undefine reset_tag;
    if view_req then
      ack_tag := view_tag;
      ack_lifted := false;
      ack_dropped := true;
      core_state := CORE_ANSWER;
    else
      core_state := CORE_IDLE;
    endif;
  else
    reset_tag_ok := true;
    reset_tag := apb_tag;
    core_state := CORE_IDLE;
  endif;
end;

rule "APB reset"
  apb_resets < APB_RESETS
==>
begin
  apb_resets := apb_resets + 1;
  if apb_busy then
    if write_old.valid & !write_old.delivered then
      error "model holds one abandoned clear only";
    endif;
    write_old := write_now;

    -- the host writes again a clear that presetn lost, unless a core reset came between
    if !host_clear[apb_conn].valid & !write_now.core_reset then
      host_clear[apb_conn].valid := true;
      host_clear[apb_conn].seq := apb_seq;
    endif;
  endif;
  undefine write_now;
  write_now.valid := false;
  apb_busy := false;
  apb_req := false;
  status_lifted := false;
  status_dropped := false;

  -- field registers keep their value
  if FAULT = 8 then
    apb_seq := 0;
  endif;
end;

-- ============================================================================
-- End of a run
-- ============================================================================

rule "all answered"
  quiescent()
==>
begin
  idle_toggle := !idle_toggle;
end;

-- ============================================================================
-- Invariants
-- ============================================================================

invariant "pending entries within the limit"
  pending <= PENDING;

invariant "fence records the last punted sequence number"
  forall c: conn_t do
    fenced[c] -> (next_seq[c] > 0 & fence_seq[c] < next_seq[c])
  endforall;

invariant "a connection with punts in flight stays fenced"
  forall c: conn_t do
    outstanding[c] > 0 -> fenced[c]
  endforall;
