-- CONSTANTS

const
  MSS: 1;
  SLOTS: 2;
  TASKS: 3;                      -- tasks offered, both sessions together
  TASK_BYTES: 2;                 -- largest task, two segments
  SEQ_MAX: TASKS * TASK_BYTES;
  PEER_WINDOW: 3;
  CWND_INIT: 2 * MSS;
  CWND_MAX: 3 * MSS;
  STORE_DEPTH: 4;
  RETRANSMITS: 1;                -- retransmit requests offered in all

  -- Each switch below turns one decided rule back into the rule it
  -- replaced. All are false in the model that must pass.
  NAIVE_WALK_END: false;         -- walker frees the last descriptor itself
  RTX_ACCEPTS_ALLOCATED: false;  -- lookup trusts the free bitmap alone
  WRITE_AFTER_LINK: false;       -- descriptor written by its own queue
  RTX_SAME_SESSION: false;       -- expect the requested session back

-- TYPES

type
  session_t: scalarset(2);
  desc_t: scalarset(3);
  slot_t: 0..SLOTS - 1;
  count_t: 0..SLOTS;
  seq_t: 0..SEQ_MAX;
  edge_t: 0..SEQ_MAX + PEER_WINDOW;
  len_t: 1..MSS;
  bytes_t: 0..TASK_BYTES;
  cwnd_t: 0..CWND_MAX;
  peer_seq_t: 0..1;

  desc_state_t: enum { FREE, ALLOCATED, IN_FLIGHT };

  desc_rec: record
    state: desc_state_t;
    written: boolean;            -- own fields written since allocation
    session: session_t;
    seq: seq_t;
    len: len_t;
    slot: slot_t;
    gen: boolean;                -- generation of the slot's task
    last: boolean;               -- last segment of its task
    has_link: boolean;
    link: desc_t;
  end;

  row_rec: record
    snd_una: seq_t;
    snd_nxt: seq_t;
    right_edge: edge_t;
    wl1: peer_seq_t;
    cwnd: cwnd_t;
    has_head: boolean;
    head: desc_t;
    tail: desc_t;
    next_len: len_t;
    walk_active: boolean;
  end;

  slot_rec: record
    held: boolean;
    gen: boolean;
    bytes_left: bytes_t;
  end;

  ack_rec: record
    ack: seq_t;
    edge: edge_t;
    seg_seq: peer_seq_t;
    loss: boolean;
  end;

  send_rec: record
    valid: boolean;
    session: session_t;
    desc: desc_t;
    len: len_t;
    next_len: len_t;
    slot: slot_t;
    last: boolean;
  end;

  walk_rec: record
    session: session_t;
    start: desc_t;
  end;

  list_head_rec: record
    valid: boolean;
    empty: boolean;
    desc: desc_t;
    una: seq_t;
  end;

  store_kind_t: enum { WRITE, LINK, COMMIT };

  store_rec: record
    kind: store_kind_t;
    session: session_t;
    desc: desc_t;                -- written, linked from, or freed
    target: desc_t;
    seq: seq_t;
    len: len_t;
    slot: slot_t;
    gen: boolean;
    last: boolean;
  end;

  rtx_rec: record
    valid: boolean;
    desc: desc_t;                -- request
    seq: seq_t;
    session: session_t;          -- request: ghost, session asked for
    slot: slot_t;                -- read: slot whose data is read
    gen: boolean;
  end;

-- STATE

var
  desc: array[desc_t] of desc_rec;
  row: array[session_t] of row_rec;
  window_bit: array[session_t] of boolean;

  slots: array[session_t] of array[slot_t] of slot_rec;
  pending: array[session_t] of count_t;
  held: array[session_t] of count_t;
  release_slot: array[session_t] of slot_t;
  release_due: array[session_t] of count_t;
  tasks_left: 0..TASKS;

  send: send_rec;

  sent_end: array[session_t] of seq_t;

  walk_queue: array[0..1] of walk_rec;
  walk_count: 0..2;
  walker_busy: boolean;
  walker_session: session_t;
  walker_desc: desc_t;
  list_head: array[session_t] of list_head_rec;

  store_queue: array[0..STORE_DEPTH - 1] of store_rec;
  store_count: 0..STORE_DEPTH;
  write_queue: array[0..STORE_DEPTH - 1] of store_rec;
  write_count: 0..STORE_DEPTH;

  rtx_left: 0..RETRANSMITS;
  rtx_request: rtx_rec;
  rtx_read: rtx_rec;

-- ARITHMETIC

function min(a: 0..SEQ_MAX + PEER_WINDOW; b: 0..SEQ_MAX + PEER_WINDOW): 0..SEQ_MAX + PEER_WINDOW;
begin
  if a < b then return a; else return b; end;
end;

function max(a: 0..SEQ_MAX + PEER_WINDOW; b: 0..SEQ_MAX + PEER_WINDOW): 0..SEQ_MAX + PEER_WINDOW;
begin
  if a > b then return a; else return b; end;
end;

function usable(r: row_rec): 0..SEQ_MAX + PEER_WINDOW;
var limit: 0..SEQ_MAX + CWND_MAX + PEER_WINDOW;
begin
  limit := r.snd_una + r.cwnd;
  if r.right_edge < limit then limit := r.right_edge; end;
  if limit <= r.snd_nxt then return 0; end;
  return limit - r.snd_nxt;
end;

-- QUEUES

procedure push_walk(s: session_t; start: desc_t);
begin
  assert walk_count < 2 "walk queue overflow";
  walk_queue[walk_count].session := s;
  walk_queue[walk_count].start := start;
  walk_count := walk_count + 1;
end;

procedure pop_walk();
begin
  if walk_count = 2 then walk_queue[0] := walk_queue[1]; end;
  undefine walk_queue[walk_count - 1];
  walk_count := walk_count - 1;
end;

procedure push_store(op: store_rec);
begin
  assert store_count < STORE_DEPTH "store queue overflow";
  store_queue[store_count] := op;
  store_count := store_count + 1;
end;

procedure pop_store();
begin
  for i := 1 to STORE_DEPTH - 1 do
    if i < store_count then store_queue[i - 1] := store_queue[i]; end;
  end;
  undefine store_queue[store_count - 1];
  store_count := store_count - 1;
end;

procedure push_write(op: store_rec);
begin
  assert write_count < STORE_DEPTH "write queue overflow";
  write_queue[write_count] := op;
  write_count := write_count + 1;
end;

procedure pop_write();
begin
  for i := 1 to STORE_DEPTH - 1 do
    if i < write_count then write_queue[i - 1] := write_queue[i]; end;
  end;
  undefine write_queue[write_count - 1];
  write_count := write_count - 1;
end;

-- DESCRIPTOR STORE

-- Freed descriptors keep their old fields in the SRAM. The passing model
-- undefines them, so that any later read of a free descriptor is an error.
procedure clear_desc(d: desc_t);
begin
  desc[d].state := FREE;
  desc[d].written := false;
  if !(RTX_ACCEPTS_ALLOCATED | WRITE_AFTER_LINK) then
    undefine desc[d].session;
    undefine desc[d].seq;
    undefine desc[d].len;
    undefine desc[d].slot;
    undefine desc[d].gen;
    undefine desc[d].last;
    undefine desc[d].has_link;
    undefine desc[d].link;
  end;
end;

-- Task releases leave in order. A release waits while an accepted
-- retransmit of the same slot is still reading its data.
procedure release_tasks(s: session_t);
begin
  while release_due[s] > 0
        & !(rtx_read.valid & rtx_read.session = s & rtx_read.slot = release_slot[s]) do
    assert slots[s][release_slot[s]].held "release of a free slot";
    slots[s][release_slot[s]].held := false;
    undefine slots[s][release_slot[s]].bytes_left;
    release_slot[s] := (release_slot[s] + 1) % SLOTS;
    release_due[s] := release_due[s] - 1;
    held[s] := held[s] - 1;
  end;
end;

procedure free_desc(d: desc_t);
var s: session_t;
begin
  assert desc[d].state = IN_FLIGHT & desc[d].written "free of a descriptor not in flight";
  s := desc[d].session;
  if desc[d].last then
    assert release_due[s] < held[s] "release without a held task";
    assert (release_slot[s] + release_due[s]) % SLOTS = desc[d].slot "task release out of order";
    assert slots[s][desc[d].slot].held & slots[s][desc[d].slot].gen = desc[d].gen "release of a slot the task no longer holds";
    release_due[s] := release_due[s] + 1;
  end;
  clear_desc(d);
  release_tasks(s);
end;

procedure write_desc(op: store_rec);
begin
  alias e: desc[op.desc] do
    assert e.state = IN_FLIGHT & !e.written "descriptor write without a grant";
    e.written := true;
    e.session := op.session;
    e.seq := op.seq;
    e.len := op.len;
    e.slot := op.slot;
    e.gen := op.gen;
    e.last := op.last;
    e.has_link := false;
    undefine e.link;
    sent_end[op.session] := op.seq + op.len;
  end;
end;

-- TCP STATE

procedure take_ack(s: session_t; a: ack_rec);
var
  acked: 0..SEQ_MAX;
  flight: 0..SEQ_MAX;
  grown: 0..CWND_MAX + MSS;
  advanced: boolean;
begin
  alias r: row[s] do
    if a.ack < r.snd_una | a.ack > r.snd_nxt then
      return;
    end;

    -- window update
    if a.seg_seq >= r.wl1 then
      r.wl1 := a.seg_seq;
      r.right_edge := a.edge;
    end;

    -- congestion window
    acked := a.ack - r.snd_una;
    flight := r.snd_nxt - a.ack;
    if a.loss then
      r.cwnd := max(flight / 2, 2 * MSS);
    else
      grown := r.cwnd + min(acked, MSS);
      if grown > CWND_MAX then grown := CWND_MAX; end;
      r.cwnd := grown;
    end;

    advanced := a.ack > r.snd_una;
    r.snd_una := a.ack;
    window_bit[s] := usable(r) >= r.next_len;

    -- free walk
    if advanced & r.has_head & !r.walk_active then
      push_walk(s, r.head);
      r.walk_active := true;
    end;
  end;
end;

procedure take_send();
var
  s: session_t;
  d: desc_t;
  room: 0..SEQ_MAX + PEER_WINDOW;
  op: store_rec;
begin
  s := send.session;
  d := send.desc;
  alias r: row[s] do
    assert desc[d].state = ALLOCATED "send for a descriptor not allocated";
    room := usable(r);
    if send.len <= room then
      assert r.snd_nxt + send.len <= r.right_edge "segment past the right edge";
      assert r.snd_nxt + send.len <= r.snd_una + r.cwnd "segment past the congestion window";
      desc[d].state := IN_FLIGHT;

      -- descriptor write, then link
      op.kind := WRITE;
      op.session := s;
      op.desc := d;
      op.seq := r.snd_nxt;
      op.len := send.len;
      op.slot := send.slot;
      op.gen := slots[s][send.slot].gen;
      op.last := send.last;
      undefine op.target;
      if WRITE_AFTER_LINK then push_write(op); else write_desc(op); end;
      if r.has_head then
        undefine op;
        op.kind := LINK;
        op.session := s;
        op.desc := r.tail;
        op.target := d;
        push_store(op);
        r.tail := d;
      else
        r.has_head := true;
        r.head := d;
        r.tail := d;
      end;

      r.snd_nxt := r.snd_nxt + send.len;
      r.next_len := send.next_len;
      window_bit[s] := room - send.len >= send.next_len;

      -- segmenter progress
      slots[s][send.slot].bytes_left := slots[s][send.slot].bytes_left - send.len;
      if send.last then
        pending[s] := pending[s] - 1;
      end;
    else
      clear_desc(d);
      r.next_len := send.len;
      window_bit[s] := false;
    end;
  end;
  undefine send;
  send.valid := false;
end;

procedure take_list_head(s: session_t);
var
  x: desc_t;
  op: store_rec;
begin
  alias r: row[s]; m: list_head[s] do
    assert r.walk_active & r.has_head "list head without a walk";
    x := m.desc;
    if m.empty then
      if NAIVE_WALK_END then
        r.has_head := false;
        undefine r.head;
        undefine r.tail;
        r.walk_active := false;
      elsif r.tail = x then
        r.has_head := false;
        undefine r.head;
        undefine r.tail;
        r.walk_active := false;
        undefine op;
        op.kind := COMMIT;
        op.session := s;
        op.desc := x;
        push_store(op);
      else
        r.head := x;
        push_walk(s, x);
      end;
    else
      r.head := x;
      if r.snd_una != m.una then
        push_walk(s, x);
      else
        r.walk_active := false;
      end;
    end;
  end;
  undefine list_head[s];
  list_head[s].valid := false;
end;

-- START

startstate "idle"
begin
  for d: desc_t do
    undefine desc[d];
    desc[d].state := FREE;
    desc[d].written := false;
  end;
  for s: session_t do
    row[s].snd_una := 0;
    row[s].snd_nxt := 0;
    row[s].right_edge := PEER_WINDOW;
    row[s].wl1 := 0;
    row[s].cwnd := CWND_INIT;
    row[s].has_head := false;
    undefine row[s].head;
    undefine row[s].tail;
    row[s].next_len := 1;
    row[s].walk_active := false;
    window_bit[s] := true;
    for k: slot_t do
      slots[s][k].held := false;
      slots[s][k].gen := false;
      undefine slots[s][k].bytes_left;
    end;
    pending[s] := 0;
    held[s] := 0;
    release_slot[s] := 0;
    release_due[s] := 0;
    sent_end[s] := 0;
    undefine list_head[s];
    list_head[s].valid := false;
  end;
  tasks_left := TASKS;
  undefine send;
  send.valid := false;
  undefine walk_queue;
  walk_count := 0;
  walker_busy := false;
  undefine walker_session;
  undefine walker_desc;
  undefine store_queue;
  store_count := 0;
  undefine write_queue;
  write_count := 0;
  rtx_left := RETRANSMITS;
  undefine rtx_request;
  rtx_request.valid := false;
  undefine rtx_read;
  rtx_read.valid := false;
end;

-- TASK INTAKE

ruleset s: session_t; bytes: 1..TASK_BYTES do
  rule "task"
    tasks_left > 0 & (bytes = 1 | bytes = TASK_BYTES)
  ==>
  var k: slot_t;
  begin
    tasks_left := tasks_left - 1;
    if held[s] < SLOTS then
      k := (release_slot[s] + held[s]) % SLOTS;
      assert !slots[s][k].held "task written over a held slot";
      slots[s][k].held := true;
      slots[s][k].gen := !slots[s][k].gen;
      slots[s][k].bytes_left := bytes;
      held[s] := held[s] + 1;
      pending[s] := pending[s] + 1;
    end;
  end;
end;

-- SCHEDULER AND SEGMENTER

ruleset s: session_t; d: desc_t do
  rule "pick and cut"
    !send.valid & desc[d].state = FREE & pending[s] > 0 & window_bit[s]
  ==>
  var
    k: slot_t;
    bytes: bytes_t;
  begin
    k := (release_slot[s] + held[s] - pending[s]) % SLOTS;
    bytes := slots[s][k].bytes_left;
    assert slots[s][k].held & bytes > 0 "cut from an empty slot";
    desc[d].state := ALLOCATED;
    send.valid := true;
    send.session := s;
    send.desc := d;
    send.slot := k;
    if bytes > MSS then
      send.len := MSS;
      send.last := false;
      send.next_len := min(bytes - MSS, MSS);
    else
      send.len := bytes;
      send.last := true;
      if pending[s] > 1 then
        send.next_len := min(slots[s][(k + 1) % SLOTS].bytes_left, MSS);
      else
        send.next_len := 1;
      end;
    end;
  end;
end;

rule "pipeline takes send"
  send.valid & store_count < STORE_DEPTH & write_count < STORE_DEPTH
==>
begin
  take_send();
end;

-- PEER

-- Acks arrive in order and are taken at once. Stale and reordered acks and
-- zero windows are left to the pipeline model.
ruleset s: session_t; a: seq_t; loss: boolean do
  rule "ack"
    a >= row[s].snd_una & a <= sent_end[s] & walk_count < 2
  ==>
  var m: ack_rec;
  begin
    m.ack := a;
    m.seg_seq := 0;
    m.loss := loss;
    m.edge := a + PEER_WINDOW;
    take_ack(s, m);
  end;
end;

-- FREE WALKER

rule "walker reads descriptor"
  walker_busy | walk_count > 0
==>
var
  s: session_t;
  x: desc_t;
  una: seq_t;
begin
  if !walker_busy then
    walker_busy := true;
    walker_session := walk_queue[0].session;
    walker_desc := walk_queue[0].start;
    pop_walk();
  end;
  s := walker_session;
  x := walker_desc;
  una := row[s].snd_una;
  assert desc[x].state = IN_FLIGHT "walker read a descriptor that is not in flight";
  assert desc[x].written "walker read a descriptor before its own write";
  assert desc[x].session = s "walker read a descriptor of another session";
  assert !list_head[s].valid "second list head";
  if desc[x].seq + desc[x].len <= una & desc[x].has_link then
    walker_desc := desc[x].link;
    free_desc(x);
  else
    list_head[s].valid := true;
    list_head[s].empty := desc[x].seq + desc[x].len <= una;
    list_head[s].desc := x;
    list_head[s].una := una;
    if NAIVE_WALK_END & list_head[s].empty then
      free_desc(x);
    end;
    walker_busy := false;
    undefine walker_session;
    undefine walker_desc;
  end;
end;

ruleset s: session_t do
  rule "pipeline takes list head"
    list_head[s].valid & store_count < STORE_DEPTH & walk_count < 2
  ==>
  begin
    take_list_head(s);
  end;
end;

-- STORE WRITES

rule "store applies"
  store_count > 0
==>
var op: store_rec;
begin
  op := store_queue[0];
  pop_store();
  switch op.kind
  case WRITE:
    write_desc(op);
  case LINK:
    assert desc[op.desc].state = IN_FLIGHT "link into a descriptor that is not in flight";
    assert desc[op.desc].written "link into a descriptor before its own write";
    assert desc[op.desc].session = op.session "link into a descriptor of another session";
    assert !desc[op.desc].has_link "second link";
    desc[op.desc].has_link := true;
    desc[op.desc].link := op.target;
  case COMMIT:
    assert desc[op.desc].session = op.session & !desc[op.desc].has_link "commit of a linked descriptor";
    free_desc(op.desc);
  end;
end;

rule "segmenter writes descriptor"
  write_count > 0
==>
var op: store_rec;
begin
  op := write_queue[0];
  pop_write();
  write_desc(op);
end;

-- RETRANSMIT

ruleset d: desc_t do
  rule "retransmit request"
    rtx_left > 0 & !rtx_request.valid & desc[d].state = IN_FLIGHT & desc[d].written
  ==>
  begin
    rtx_left := rtx_left - 1;
    rtx_request.valid := true;
    rtx_request.desc := d;
    rtx_request.seq := desc[d].seq;
    if RTX_SAME_SESSION then rtx_request.session := desc[d].session; end;
  end;
end;

rule "store takes retransmit request"
  rtx_request.valid & !rtx_read.valid
==>
var
  d: desc_t;
  found: boolean;
begin
  d := rtx_request.desc;
  if RTX_ACCEPTS_ALLOCATED then
    found := desc[d].state != FREE & !isundefined(desc[d].seq);
  else
    found := desc[d].written;
  end;
  if found then
    found := desc[d].seq = rtx_request.seq;
  end;
  if found then
    if RTX_SAME_SESSION then
      assert desc[d].session = rtx_request.session "retransmit of another session's segment";
    end;
    rtx_read.valid := true;
    rtx_read.session := desc[d].session;
    rtx_read.slot := desc[d].slot;
    rtx_read.gen := desc[d].gen;
  end;
  undefine rtx_request;
  rtx_request.valid := false;
end;

rule "retransmit read done"
  rtx_read.valid
==>
var s: session_t;
begin
  s := rtx_read.session;
  undefine rtx_read;
  rtx_read.valid := false;
  release_tasks(s);
end;

-- TASK RELEASE

-- OWNERSHIP AND ORDER

-- Walks every session's list from where its next walk will start, through
-- links and links still queued for the store, and checks that it holds
-- exactly the session's descriptors in flight, in sequence order.
function next_in_list(x: desc_t; var found: boolean): desc_t;
begin
  if desc[x].written & desc[x].has_link then
    found := true;
    return desc[x].link;
  end;
  for i := 0 to STORE_DEPTH - 1 do
    if i < store_count then
      if store_queue[i].kind = LINK & store_queue[i].desc = x then
        found := true;
        return store_queue[i].target;
      end;
    end;
  end;
  found := false;
  return x;
end;

function committed(x: desc_t): boolean;
begin
  for i := 0 to STORE_DEPTH - 1 do
    if i < store_count then
      if store_queue[i].kind = COMMIT & store_queue[i].desc = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function field_seq(x: desc_t): seq_t;
begin
  if desc[x].written then return desc[x].seq; end;
  for i := 0 to STORE_DEPTH - 1 do
    if i < store_count then
      if store_queue[i].kind = WRITE & store_queue[i].desc = x then return store_queue[i].seq; end;
    end;
    if i < write_count then
      if write_queue[i].desc = x then return write_queue[i].seq; end;
    end;
  end;
  error "descriptor in flight without its fields";
  return 0;
end;

function field_len(x: desc_t): len_t;
begin
  if desc[x].written then return desc[x].len; end;
  for i := 0 to STORE_DEPTH - 1 do
    if i < store_count then
      if store_queue[i].kind = WRITE & store_queue[i].desc = x then return store_queue[i].len; end;
    end;
    if i < write_count then
      if write_queue[i].desc = x then return write_queue[i].len; end;
    end;
  end;
  error "descriptor in flight without its fields";
  return 1;
end;

function field_session(x: desc_t): session_t;
var none: session_t;
begin
  if desc[x].written then return desc[x].session; end;
  for i := 0 to STORE_DEPTH - 1 do
    if i < store_count then
      if store_queue[i].kind = WRITE & store_queue[i].desc = x then return store_queue[i].session; end;
    end;
    if i < write_count then
      if write_queue[i].desc = x then return write_queue[i].session; end;
    end;
  end;
  error "descriptor in flight without its fields";
  return none;
end;

function lists_hold_descriptors(): boolean;
var
  owner: array[desc_t] of boolean;
  x: desc_t;
  known: boolean;
  lost_end: boolean;
  found: boolean;
  steps: 0..4;
  expect: seq_t;
begin
  for d: desc_t do owner[d] := false; end;
  for s: session_t do
    known := false;
    lost_end := false;
    if row[s].walk_active then
      if walker_busy & walker_session = s then
        x := walker_desc;
        known := true;
      elsif list_head[s].valid then
        if NAIVE_WALK_END & list_head[s].empty then
          lost_end := true;
        else
          x := list_head[s].desc;
          known := true;
        end;
      else
        for i := 0 to 1 do
          if i < walk_count then
            if walk_queue[i].session = s then
              x := walk_queue[i].start;
              known := true;
            end;
          end;
        end;
      end;
      if !known & !lost_end then return false; end;
    elsif row[s].has_head then
      x := row[s].head;
      known := true;
    end;

    if known then
      if field_seq(x) > row[s].snd_una then return false; end;
      steps := 0;
      found := true;
      while found do
        if desc[x].state != IN_FLIGHT then return false; end;
        if owner[x] | committed(x) then return false; end;
        if field_session(x) != s then return false; end;
        if steps > 0 then
          if field_seq(x) != expect then return false; end;
        end;
        owner[x] := true;
        expect := field_seq(x) + field_len(x);
        steps := steps + 1;
        x := next_in_list(x, found);
      end;
      if !row[s].has_head then return false; end;
      if x != row[s].tail | expect != row[s].snd_nxt then return false; end;
    elsif !lost_end then
      if row[s].snd_una != row[s].snd_nxt then return false; end;
    end;
  end;

  -- every descriptor in flight is in some list
  for d: desc_t do
    if desc[d].state = IN_FLIGHT & !owner[d] & !committed(d) then
      return false;
    end;
  end;
  return true;
end;

invariant "every descriptor in flight is in exactly its session's list, in sequence order"
  lists_hold_descriptors();

invariant "a descriptor holds its task's slot"
  forall d: desc_t do
    desc[d].state = IN_FLIGHT & desc[d].written
    -> slots[desc[d].session][desc[d].slot].held
       & slots[desc[d].session][desc[d].slot].gen = desc[d].gen
  end;

invariant "a retransmit reads from a slot its task still holds"
  rtx_read.valid
  -> slots[rtx_read.session][rtx_read.slot].held
     & slots[rtx_read.session][rtx_read.slot].gen = rtx_read.gen;

invariant "occupancy counters match the slots"
  forall s: session_t do
    pending[s] <= held[s] & release_due[s] <= held[s]
    & held[s] = (slots[s][0].held ? 1 : 0) + (slots[s][1].held ? 1 : 0)
  end;

invariant "cwnd never below two segments"
  forall s: session_t do row[s].cwnd >= 2 * MSS end;

invariant "snd_una never passes snd_nxt"
  forall s: session_t do row[s].snd_una <= row[s].snd_nxt end;

-- PROGRESS

liveness "every task completes"
  forall s: session_t do held[s] = 0 end;
