-- CONSTANTS

const
  MSS: 1;
  SLOTS: 2;
  TASKS: 3;                      -- tasks offered in all, an abort counts as one
  TASK_BYTES: 2;                 -- largest task, two segments
  SEQ_MAX: TASKS * TASK_BYTES;
  PEER_WINDOW: 3;
  CWND_INIT: 2 * MSS;
  CWND_MAX: 3 * MSS;
  STORE_DEPTH: 4;
  RETRANSMITS: 1;                -- retransmit requests offered in all
  ABORTS: 1;                     -- aborts offered in all
  WALK_PASS: 1;                  -- descriptors a walk frees in one pass
  ONE_BEAT: false;               -- release 2.x task port, no E
  LOSS: ONE_BEAT;                -- loss halving, left to the one-beat run for time

  -- Each switch below turns one decided rule back into the rule it
  -- replaced. All are false in the model that must pass.
  NAIVE_WALK_END: false;         -- walker frees the last descriptor itself
  RTX_ACCEPTS_ALLOCATED: false;  -- lookup trusts the free bitmap alone
  WRITE_AFTER_LINK: false;       -- descriptor written by its own queue
  RTX_SAME_SESSION: false;       -- expect the requested session back

  -- Each switch below takes out the fix of one finding of the abort's
  -- review.
  NAIVE_ABORT_PROGRESS: false;   -- A1 progress word left as it was
  NAIVE_ABORT_TURN: false;       -- A2 prefetched turn kept
  NAIVE_ABORT_RELEASE: false;    -- A3 slots released with a release queued
  NAIVE_ABORT_FREE: false;       -- A4 list freed by the abort, not the walk
  NAIVE_ABORT_READS: false;      -- A5 reads not yet requested are not waited for
  NAIVE_WALK_PASS: false;        -- A6 a walk frees its whole list in one pass

  -- Each switch below takes out the fix of one finding of the command
  -- window's review.
  BORROW_BETWEEN_BEATS: false;   -- W1 lookup takes the port register while beat 1 is due
  ABORT_CLOSES_PORT: false;      -- W1 beat 1 held out while the lookup waits
  JUDGE_AT_BEAT_0: false;        -- W1 task judged and committed at beat 0
  VISIBLE_BEFORE_ROW: false;     -- W2 task visible once its slot is written
  DROP_WRITES_ROW: false;        -- W2 dropped task writes its row
  NO_ROW_FORWARD: false;         -- W2 merge ignores a pending row write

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
  progress_t: 0..TASK_BYTES - 1;
  cwnd_t: 0..CWND_MAX;
  peer_seq_t: 0..1;
  e_t: 0..SLOTS;                 -- one value more than a session has slots
  window_row_t: array[slot_t] of e_t;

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
    length: bytes_t;
    shown: boolean;              -- visible to the scheduler
    e: e_t;                      -- ghost, E sent with the task
    e_written: boolean;          -- ghost, E in the window row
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
    e: e_t;
  end;

  walk_rec: record
    session: session_t;
    start: desc_t;
  end;

  list_head_rec: record
    valid: boolean;
    more: boolean;               -- pass ended, desc is the next to read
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
    desc: desc_t;
    seq: seq_t;
    session: session_t;          -- ghost, session asked for
  end;

  turn_rec: record
    valid: boolean;
    session: session_t;
  end;

  -- a host read from the grant of its segment, or the acceptance of its
  -- retransmit, until its last beat leaves on tx
  read_rec: record
    valid: boolean;
    session: session_t;
    slot: slot_t;
    gen: boolean;
    retransmit: boolean;
    seq_end: seq_t;
    connection: boolean;
    requested: boolean;          -- asked from the host
    e: e_t;                      -- carried in the PDU
  end;

  release_rec: record
    session: session_t;
    connection: boolean;
  end;

  abort_step_t: enum { NO_ABORT, LOOKUP, DRAINING, FREEING };

  -- task port register
  port_rec: record
    due: boolean;                -- beat 0 taken, beat 1 due
    session: session_t;
    length: bytes_t;
    e: e_t;                      -- brought by beat 1
    origin: session_t;           -- ghost, session named by beat 0
    judged: boolean;
    accept: boolean;
    slot: slot_t;
  end;

  -- merged window row waiting for the macro
  row_write_rec: record
    session: session_t;
    slot: slot_t;
    gen: boolean;
    dropped: boolean;
    row: window_row_t;
  end;

-- STATE

var
  desc: array[desc_t] of desc_rec;
  row: array[session_t] of row_rec;
  window_bit: array[session_t] of boolean;

  slots: array[session_t] of array[slot_t] of slot_rec;
  pending: array[session_t] of count_t;
  held: array[session_t] of count_t;
  progress: array[session_t] of progress_t;
  release_slot: array[session_t] of slot_t;
  release_queue: array[0..TASKS - 1] of release_rec;
  release_count: 0..TASKS;
  tasks_left: 0..TASKS;

  turn: turn_rec;                -- prefetched turn
  send: send_rec;

  read: read_rec;                -- one read due at a time
  tx_end: array[session_t] of seq_t;

  walk_queue: array[0..1] of walk_rec;
  walk_count: 0..2;
  walker_busy: boolean;
  walker_session: session_t;
  walker_desc: desc_t;
  walker_reads: 0..3;            -- descriptors read in this pass
  list_head: array[session_t] of list_head_rec;

  store_queue: array[0..STORE_DEPTH - 1] of store_rec;
  store_count: 0..STORE_DEPTH;
  write_queue: array[0..STORE_DEPTH - 1] of store_rec;
  write_count: 0..STORE_DEPTH;

  rtx_left: 0..RETRANSMITS;
  rtx_request: rtx_rec;

  aborts_left: 0..ABORTS;
  abort_step: abort_step_t;
  abort_session: session_t;
  connection: array[session_t] of boolean;   -- turns over when an abort completes
  fresh: array[session_t] of boolean;        -- aborted, no task taken since

  port: port_rec;
  window_row: array[session_t] of window_row_t;
  row_queue: array[0..1] of row_write_rec;
  row_count: 0..2;

-- ABORT STATE

function aborting(s: session_t): boolean;
begin
  return abort_step != NO_ABORT & abort_session = s;
end;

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

procedure push_read(s: session_t; k: slot_t; gen: boolean; retransmit: boolean; seq_end: seq_t);
begin
  assert !read.valid "second read due";
  read.valid := true;
  read.session := s;
  read.slot := k;
  read.gen := gen;
  read.retransmit := retransmit;
  read.seq_end := seq_end;
  read.connection := connection[s];
  read.requested := false;
end;

function queued_releases(s: session_t): 0..TASKS;
var n: 0..TASKS;
begin
  n := 0;
  for i := 0 to TASKS - 1 do
    if i < release_count then
      if release_queue[i].session = s then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure push_release(s: session_t);
begin
  assert release_count < TASKS "release queue overflow";
  release_queue[release_count].session := s;
  release_queue[release_count].connection := connection[s];
  release_count := release_count + 1;
end;

-- the session's oldest queued release, or release_count when it has none
function first_release(s: session_t): 0..TASKS;
begin
  for i := 0 to TASKS - 1 do
    if i < release_count then
      if release_queue[i].session = s then return i; end;
    end;
  end;
  return release_count;
end;

procedure pop_release(n: 0..TASKS - 1);
begin
  for i := 1 to TASKS - 1 do
    if i > n & i < release_count then release_queue[i - 1] := release_queue[i]; end;
  end;
  undefine release_queue[release_count - 1];
  release_count := release_count - 1;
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

-- A release waits while an accepted retransmit of its slot is still due.
function slot_read_due(s: session_t; k: slot_t): boolean;
begin
  return read.valid & read.retransmit & read.session = s & read.slot = k;
end;

-- A released slot's field keeps its E in the window macro. The model
-- undefines it, so that a read before the next task's write is an error.
procedure free_slot(s: session_t; k: slot_t);
begin
  slots[s][k].held := false;
  slots[s][k].shown := false;
  slots[s][k].e_written := false;
  undefine slots[s][k].length;
  undefine slots[s][k].e;
  undefine window_row[s][k];
end;

-- Takes the session's oldest queued release. A release of an aborting
-- session frees its slot without task_done.
procedure take_release(s: session_t);
var
  n: 0..TASKS;
  k: slot_t;
begin
  n := first_release(s);
  k := release_slot[s];
  assert slots[s][k].held "slot released twice";
  if !aborting(s) then
    assert release_queue[n].connection = connection[s] "task_done for a session after its abort started";
  end;
  free_slot(s, k);
  release_slot[s] := (k + 1) % SLOTS;
  held[s] := held[s] - 1;
  pop_release(n);
end;

procedure free_desc(d: desc_t);
var s: session_t;
begin
  assert desc[d].state = IN_FLIGHT & desc[d].written "descriptor freed twice";
  s := desc[d].session;
  if desc[d].last then
    assert queued_releases(s) < held[s] "release without a held task";
    assert (release_slot[s] + queued_releases(s)) % SLOTS = desc[d].slot "task release out of order";
    assert slots[s][desc[d].slot].held & slots[s][desc[d].slot].gen = desc[d].gen "release of a slot the task no longer holds";
    push_release(s);
    if release_count = 1 & !slot_read_due(s, release_slot[s]) then take_release(s); end;
  end;
  clear_desc(d);
end;

function reads_due(s: session_t; requested_only: boolean): boolean;
begin
  return read.valid & read.session = s & (!requested_only | read.requested);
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

-- The abort's free enters the pipeline as an ack of snd_nxt and leaves the
-- window alone. A walk already queued or running goes on from where it is.
procedure take_abort_ack(s: session_t);
begin
  alias r: row[s] do
    r.snd_una := r.snd_nxt;
    if r.has_head & !r.walk_active then
      push_walk(s, r.head);
      r.walk_active := true;
    end;
  end;
end;

-- Frees the list from its head and closes it, whatever the walk bit says.
procedure naive_abort_free(s: session_t);
var
  x: desc_t;
  next: desc_t;
  done: boolean;
begin
  alias r: row[s] do
    if r.has_head then
      x := r.head;
      done := false;
      while !done do
        if desc[x].state = IN_FLIGHT & desc[x].written & desc[x].has_link then
          next := desc[x].link;
          free_desc(x);
          x := next;
        else
          if desc[x].state = IN_FLIGHT & desc[x].written then free_desc(x); end;
          done := true;
        end;
      end;
    end;
    r.snd_una := r.snd_nxt;
    r.has_head := false;
    undefine r.head;
    undefine r.tail;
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

      push_read(s, send.slot, slots[s][send.slot].gen, false, r.snd_nxt + send.len);
      if !isundefined(send.e) then read.e := send.e; end;
      r.snd_nxt := r.snd_nxt + send.len;
      r.next_len := send.next_len;
      window_bit[s] := room - send.len >= send.next_len;

      -- progress word written back
      if send.last then
        pending[s] := pending[s] - 1;
        progress[s] := 0;
      else
        progress[s] := progress[s] + send.len;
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
    if m.more then
      r.head := x;
      push_walk(s, x);
    elsif m.empty then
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
      undefine slots[s][k];
      slots[s][k].held := false;
      slots[s][k].gen := false;
      slots[s][k].shown := false;
      slots[s][k].e_written := false;
    end;
    pending[s] := 0;
    held[s] := 0;
    progress[s] := 0;
    release_slot[s] := 0;
    tx_end[s] := 0;
    undefine list_head[s];
    list_head[s].valid := false;
    connection[s] := false;
    fresh[s] := false;
  end;
  tasks_left := TASKS;
  undefine release_queue;
  release_count := 0;
  undefine turn;
  turn.valid := false;
  undefine send;
  send.valid := false;
  undefine read;
  read.valid := false;
  undefine walk_queue;
  walk_count := 0;
  walker_busy := false;
  undefine walker_session;
  undefine walker_desc;
  walker_reads := 0;
  undefine store_queue;
  store_count := 0;
  undefine write_queue;
  write_count := 0;
  rtx_left := RETRANSMITS;
  undefine rtx_request;
  rtx_request.valid := false;
  aborts_left := ABORTS;
  abort_step := NO_ABORT;
  undefine abort_session;
  undefine port;
  port.due := false;
  undefine window_row;
  undefine row_queue;
  row_count := 0;
end;

-- TASK INTAKE

procedure take_task(s: session_t; k: slot_t; bytes: bytes_t);
begin
  assert !slots[s][k].held "task written over a held slot";
  slots[s][k].held := true;
  slots[s][k].gen := !slots[s][k].gen;
  slots[s][k].length := bytes;
  held[s] := held[s] + 1;
  if ONE_BEAT | VISIBLE_BEFORE_ROW then
    slots[s][k].shown := true;
    pending[s] := pending[s] + 1;
  end;
  fresh[s] := false;
end;

-- Release 2.x: one beat, judged and visible at once.
ruleset s: session_t; bytes: 1..TASK_BYTES do
  rule "task"
    ONE_BEAT & tasks_left > 0 & (bytes = 1 | bytes = TASK_BYTES)
  ==>
  begin
    tasks_left := tasks_left - 1;
    if !aborting(s) & held[s] < SLOTS then
      take_task(s, (release_slot[s] + held[s]) % SLOTS, bytes);
    end;
  end;
end;

-- The command processor's E for a task in slot k differs from the E of
-- every task the session holds and from the slot's old field, so that any
-- wrong read shows.
function new_e(s: session_t; k: slot_t): e_t;
var used: array[e_t] of boolean;
begin
  for v: e_t do used[v] := false; end;
  for j: slot_t do
    if slots[s][j].held then used[slots[s][j].e] := true; end;
  end;
  if !isundefined(window_row[s][k]) then used[window_row[s][k]] := true; end;
  for v: e_t do
    if !used[v] then return v; end;
  end;
  error "no E left";
  return 0;
end;

-- Held count, drop and the abort's rule, against the session in the port
-- register.
procedure judge_task();
var s: session_t;
begin
  s := port.session;
  port.judged := true;
  port.accept := !aborting(s) & held[s] < SLOTS;
  port.slot := (release_slot[s] + held[s]) % SLOTS;
  port.e := new_e(s, port.slot);
  if port.accept then
    take_task(s, port.slot, port.length);
    slots[s][port.slot].e := port.e;
  end;
end;

-- Read-modify-write of the session's row. The youngest pending write of
-- the same session stands in for the macro's row.
procedure queue_row_write(dropped: boolean);
var w: row_write_rec;
begin
  assert row_count < 2 "row write queue overflow";
  w.session := port.session;
  w.slot := port.slot;
  w.gen := slots[w.session][w.slot].gen;
  w.dropped := dropped;
  w.row := window_row[w.session];
  if !NO_ROW_FORWARD then
    for i := 0 to 1 do
      if i < row_count then
        if row_queue[i].session = w.session then w.row := row_queue[i].row; end;
      end;
    end;
  end;
  w.row[w.slot] := port.e;
  row_queue[row_count] := w;
  row_count := row_count + 1;
end;

-- Release 3.0: beat 0 holds the task word, beat 1 brings E.
procedure take_beat_0(s: session_t; bytes: bytes_t);
begin
  port.due := true;
  port.session := s;
  port.origin := s;
  port.length := bytes;
  port.judged := false;
  tasks_left := tasks_left - 1;
  if JUDGE_AT_BEAT_0 then judge_task(); end;
end;

procedure take_beat_1();
begin
  if !port.judged then
    assert port.session = port.origin "task judged for a session its beat 0 did not name";
    judge_task();
  end;
  if port.accept | DROP_WRITES_ROW then queue_row_write(!port.accept); end;
  undefine port;
  port.due := false;
end;

-- Nothing but beat 1 and the abort's lookup reads the port register, so
-- the beats are one step unless an abort starts between them.
ruleset s: session_t; bytes: 1..TASK_BYTES do
  rule "task beats 0 and 1"
    !ONE_BEAT & tasks_left > 0 & !port.due & abort_step != LOOKUP & row_count < 2
    & (bytes = 1 | bytes = TASK_BYTES)
  ==>
  begin
    take_beat_0(s, bytes);
    take_beat_1();
  end;
end;

rule "task beat 1"
  port.due & row_count < 2
  & !(ABORT_CLOSES_PORT & abort_step = LOOKUP)
==>
begin
  take_beat_1();
end;

-- The task becomes visible once its row is written.
rule "intake writes window row"
  row_count > 0
==>
var
  w: row_write_rec;
  s: session_t;
begin
  w := row_queue[0];
  if row_count = 2 then row_queue[0] := row_queue[1]; end;
  undefine row_queue[row_count - 1];
  row_count := row_count - 1;
  s := w.session;
  for j: slot_t do
    if j != w.slot & slots[s][j].held & slots[s][j].e_written then
      assert !isundefined(w.row[j]) & w.row[j] = window_row[s][j]
        "row write changes the E of another task of its session";
    end;
  end;
  window_row[s] := w.row;
  if !w.dropped then
    assert slots[s][w.slot].held & slots[s][w.slot].gen = w.gen
      "task becomes visible after its slot was released";
    slots[s][w.slot].e_written := true;
    if !slots[s][w.slot].shown then
      slots[s][w.slot].shown := true;
      pending[s] := pending[s] + 1;
    end;
  end;
end;

-- A release that finds the queue empty and its slot not being read is
-- taken at once. Otherwise it waits in the queue. The oldest release of a
-- session waits while a retransmit of its slot is due, and releases of the
-- other session pass it.
ruleset s: session_t do
  rule "task release"
    first_release(s) < release_count
    & !slot_read_due(s, release_slot[s])
  ==>
  begin
    take_release(s);
  end;
end;

-- SCHEDULER AND SEGMENTER

-- tasks committed but not yet visible, the youngest of the session
function hidden(s: session_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: slot_t do
    if slots[s][k].held & !slots[s][k].shown then n := n + 1; end;
  end;
  return n;
end;

-- The segmenter's and the retransmit lookup's read of the window row. A
-- read of a slot that its task no longer holds is left to the slot checks.
procedure read_row(s: session_t; k: slot_t; gen: boolean; var e: e_t);
begin
  if slots[s][k].held & slots[s][k].gen = gen then
    assert slots[s][k].e_written "slot read before its task's E is written";
  end;
  if isundefined(window_row[s][k]) then
    undefine e;
  else
    e := window_row[s][k];
  end;
end;

procedure cut(s: session_t; d: desc_t);
var
  k: slot_t;
  bytes: bytes_t;
begin
  k := (release_slot[s] + held[s] - hidden(s) - pending[s]) % SLOTS;
  assert slots[s][k].held "cut from a slot that is not held";
  assert slots[s][k].length > progress[s] "cut past the end of its task";
  bytes := slots[s][k].length - progress[s];
  desc[d].state := ALLOCATED;
  send.valid := true;
  send.session := s;
  send.desc := d;
  send.slot := k;
  if !ONE_BEAT then read_row(s, k, slots[s][k].gen, send.e); end;
  if bytes > MSS then
    send.len := MSS;
    send.last := false;
    send.next_len := min(bytes - MSS, MSS);
  else
    send.len := bytes;
    send.last := true;
    if pending[s] > 1 then
      send.next_len := min(slots[s][(k + 1) % SLOTS].length, MSS);
    else
      send.next_len := 1;
    end;
  end;
end;

ruleset s: session_t; d: desc_t do
  rule "pick and cut"
    !send.valid & !turn.valid & desc[d].state = FREE
    & pending[s] > 0 & window_bit[s] & !aborting(s)
  ==>
  begin
    cut(s, d);
  end;
end;

-- Another session is picked while a segment is on its way to the pipeline.
ruleset s: session_t do
  rule "prefetch turn"
    send.valid & send.session != s & !turn.valid
    & pending[s] > 0 & window_bit[s] & !aborting(s)
  ==>
  begin
    turn.valid := true;
    turn.session := s;
  end;
end;

ruleset d: desc_t do
  rule "cut prefetched turn"
    turn.valid & !send.valid & desc[d].state = FREE
  ==>
  var s: session_t;
  begin
    s := turn.session;
    undefine turn;
    turn.valid := false;
    cut(s, d);
  end;
end;

rule "pipeline takes send"
  send.valid & store_count < STORE_DEPTH & write_count < STORE_DEPTH
  & !read.valid
==>
begin
  take_send();
end;

-- HOST READS

rule "read requested"
  read.valid & !read.requested
==>
begin
  assert read.connection = connection[read.session] "read of a session after its abort completed";
  read.requested := true;
end;

-- One step stands for the data and the last beat on tx.
rule "read sent"
  read.valid & read.requested
==>
var s: session_t;
begin
  s := read.session;
  assert read.connection = connection[s] "read of a session after its abort completed";
  if !read.retransmit then tx_end[s] := read.seq_end; end;
  undefine read;
  read.valid := false;
end;

-- PEER

-- Acks arrive in order, only for data that has left on tx, and are taken
-- at once. Stale and reordered acks and zero windows are left to the
-- pipeline model. An aborting session's acks change nothing.
ruleset s: session_t; a: seq_t; loss: boolean do
  rule "ack"
    a >= row[s].snd_una & a <= tx_end[s] & walk_count < 2 & !aborting(s)
    & (LOSS | !loss)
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

-- A pass frees at most WALK_PASS descriptors and then queues again behind
-- the other walks.
rule "walker reads descriptor"
  walker_busy | walk_count > 0
==>
var
  s: session_t;
  x: desc_t;
  next: desc_t;
  una: seq_t;
begin
  if !walker_busy then
    walker_busy := true;
    walker_session := walk_queue[0].session;
    walker_desc := walk_queue[0].start;
    walker_reads := 0;
    pop_walk();
  end;
  s := walker_session;
  x := walker_desc;
  una := row[s].snd_una;
  assert desc[x].state = IN_FLIGHT "walker read a descriptor that is not in flight";
  assert desc[x].written "walker read a descriptor before its own write";
  assert desc[x].session = s "walker read a descriptor of another session";
  assert !list_head[s].valid "second list head";
  walker_reads := walker_reads + 1;
  assert walk_count = 0 | walker_reads <= WALK_PASS "a waiting walk waited more than one pass";
  if desc[x].seq + desc[x].len <= una & desc[x].has_link then
    next := desc[x].link;
    free_desc(x);
    if NAIVE_WALK_PASS | walker_reads < WALK_PASS then
      walker_desc := next;
    else
      list_head[s].valid := true;
      list_head[s].more := true;
      list_head[s].empty := false;
      list_head[s].desc := next;
      list_head[s].una := una;
      walker_busy := false;
      undefine walker_session;
      undefine walker_desc;
      walker_reads := 0;
    end;
  else
    list_head[s].valid := true;
    list_head[s].more := false;
    list_head[s].empty := desc[x].seq + desc[x].len <= una;
    list_head[s].desc := x;
    list_head[s].una := una;
    if NAIVE_WALK_END & list_head[s].empty then
      free_desc(x);
    end;
    walker_busy := false;
    undefine walker_session;
    undefine walker_desc;
    walker_reads := 0;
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
    assert desc[op.desc].state = IN_FLIGHT & desc[op.desc].written "descriptor freed twice";
    assert desc[op.desc].session = op.session "descriptor freed from another session's list";
    assert !desc[op.desc].has_link "commit of a linked descriptor";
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

-- A request for a descriptor of an aborting session is dropped.
rule "store takes retransmit request"
  rtx_request.valid & !read.valid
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
    found := !aborting(desc[d].session);
  end;
  if found then
    if RTX_SAME_SESSION then
      assert desc[d].session = rtx_request.session "retransmit of another session's segment";
    end;
    push_read(desc[d].session, desc[d].slot, desc[d].gen, true, 0);
    if !ONE_BEAT then read_row(desc[d].session, desc[d].slot, desc[d].gen, read.e); end;
  end;
  undefine rtx_request;
  rtx_request.valid := false;
end;

-- ABORT

-- Step 1: the session is disabled. Its prefetched turn ends without a cut.
procedure start_abort(s: session_t);
begin
  aborts_left := aborts_left - 1;
  tasks_left := tasks_left - 1;
  abort_session := s;
  if ONE_BEAT then abort_step := DRAINING; else abort_step := LOOKUP; end;
  if !NAIVE_ABORT_TURN & turn.valid & turn.session = s then
    undefine turn;
    turn.valid := false;
  end;
end;

ruleset s: session_t do
  rule "abort starts"
    aborts_left > 0 & tasks_left > 0
  ==>
  begin
    start_abort(s);
  end;
end;

ruleset a: session_t; s: session_t; bytes: 1..TASK_BYTES do
  rule "abort starts between beats"
    !ONE_BEAT & aborts_left > 0 & tasks_left > 1 & !port.due
    & (bytes = 1 | bytes = TASK_BYTES)
  ==>
  begin
    take_beat_0(s, bytes);
    start_abort(a);
  end;
end;

-- The held-count lookup borrows the port register while intake expects a
-- beat 0. A task judged at beat 0 leaves the register to the lookup.
-- The lookup also waits for the row writes of accepted tasks, so that none
-- of them becomes visible after the abort has released its slot.
rule "abort looks up held count"
  abort_step = LOOKUP
  & (!port.due | port.judged | BORROW_BETWEEN_BEATS)
  & row_count = 0
==>
begin
  if port.due & !port.judged then port.session := abort_session; end;
  abort_step := DRAINING;
end;

-- Steps 2 to 4: the segment being sent has had its result, so the progress
-- word is written back and is cleared. Every read of the session has left,
-- and the ack of snd_nxt then frees the list.
rule "abort frees list"
  abort_step = DRAINING
  & !(send.valid & send.session = abort_session)
  & (NAIVE_ABORT_TURN | !(turn.valid & turn.session = abort_session))
  & !reads_due(abort_session, NAIVE_ABORT_READS)
  & walk_count < 2
==>
begin
  if !NAIVE_ABORT_PROGRESS then progress[abort_session] := 0; end;
  if NAIVE_ABORT_FREE then
    naive_abort_free(abort_session);
  else
    take_abort_ack(abort_session);
  end;
  abort_step := FREEING;
end;

function commit_queued(s: session_t): boolean;
begin
  for i := 0 to STORE_DEPTH - 1 do
    if i < store_count then
      if store_queue[i].kind = COMMIT & store_queue[i].session = s then return true; end;
    end;
  end;
  return false;
end;

-- Steps 5 and 6: the list is closed and no release of the session is
-- queued. The slots still held are released and the session is ready for
-- a new connection.
rule "abort completes"
  abort_step = FREEING
  & !row[abort_session].has_head & !row[abort_session].walk_active
  & !list_head[abort_session].valid & !commit_queued(abort_session)
  & (NAIVE_ABORT_RELEASE | queued_releases(abort_session) = 0)
==>
var s: session_t;
begin
  s := abort_session;
  for k: slot_t do
    if slots[s][k].held then free_slot(s, k); end;
  end;
  held[s] := 0;
  pending[s] := 0;
  connection[s] := !connection[s];
  fresh[s] := true;
  window_bit[s] := usable(row[s]) >= row[s].next_len;
  abort_step := NO_ABORT;
  undefine abort_session;
end;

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
      if desc[x].state != IN_FLIGHT then return false; end;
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
  read.valid & read.retransmit
  -> slots[read.session][read.slot].held & slots[read.session][read.slot].gen = read.gen;

invariant "a segment read is from a slot its task still holds"
  read.valid & !read.retransmit
  -> slots[read.session][read.slot].held & slots[read.session][read.slot].gen = read.gen;

invariant "a PDU carries its own task's E"
  !ONE_BEAT & read.valid
  & slots[read.session][read.slot].held & slots[read.session][read.slot].gen = read.gen
  -> !isundefined(read.e) & read.e = slots[read.session][read.slot].e;

invariant "occupancy counters match the slots"
  forall s: session_t do
    pending[s] <= held[s] & queued_releases(s) <= held[s]
    & held[s] = (slots[s][0].held ? 1 : 0) + (slots[s][1].held ? 1 : 0)
  end;

invariant "cwnd never below two segments"
  forall s: session_t do row[s].cwnd >= 2 * MSS end;

invariant "snd_una never passes snd_nxt"
  forall s: session_t do row[s].snd_una <= row[s].snd_nxt end;

-- AFTER AN ABORT

-- An aborted session holds nothing until it takes its next task.
invariant "an aborted session holds no task slot"
  forall s: session_t do
    fresh[s] -> held[s] = 0 & pending[s] = 0 & !slots[s][0].held & !slots[s][1].held
  end;

invariant "an aborted session has no turn and no segment"
  forall s: session_t do
    fresh[s] -> !(turn.valid & turn.session = s) & !(send.valid & send.session = s)
  end;

invariant "an aborted session holds no descriptor"
  forall s: session_t do
    fresh[s] -> forall d: desc_t do
      !(desc[d].state = IN_FLIGHT & desc[d].written & desc[d].session = s)
    end
  end;

invariant "an aborted session has no walk and an empty list"
  forall s: session_t do
    fresh[s]
    -> !row[s].has_head & !row[s].walk_active & !list_head[s].valid
       & !(walker_busy & walker_session = s)
       & row[s].snd_una = row[s].snd_nxt
       & forall i: 0..1 do i < walk_count -> walk_queue[i].session != s end
  end;

invariant "an aborted session's progress word is zero"
  forall s: session_t do fresh[s] -> progress[s] = 0 end;

invariant "no read of an aborted connection is due"
  read.valid -> read.connection = connection[read.session];

-- PROGRESS

liveness "every task completes and every abort ends"
  abort_step = NO_ABORT & forall s: session_t do held[s] = 0 end;
