-- CONSTANTS

const
  MSS: 2;
  BYTES: 2;                      -- bytes each session sends in all
  PEER_WINDOW: 2;
  CWND_INIT: 2 * MSS;
  CWND_MAX: 3 * MSS;
  CONFIGS: 1;                    -- configuration writes offered
  ODD_ACKS: 1;                   -- stale, partial, zero-window or loss acks offered
  STORE_DEPTH: 3;
  ABORTS: 1;                     -- aborts offered in all
  WALK_PASS: 1;                  -- descriptors a walk frees in one pass

  -- Each switch below turns one decided rule back into the rule it
  -- replaced. Both are false in the model that must pass.
  NAIVE_WALK_END: false;         -- walker frees the last descriptor itself
  WRITE_BACK_CYCLE_5: false;     -- row written back in cycle 5
  NAIVE_ABORT_FREE: false;       -- review finding A4, list freed by the abort

  -- The row is written back, and walks, links, commits, the snd_una
  -- broadcast and the send result leave, in the last stage.
  LAST_STAGE: WRITE_BACK_CYCLE_5 ? 5 : 4;

-- TYPES

type
  session_t: scalarset(2);
  desc_t: scalarset(2);
  seq_t: 0..BYTES;
  edge_t: 0..BYTES + PEER_WINDOW;
  len_t: 1..MSS;
  cwnd_t: 0..CWND_MAX;
  peer_seq_t: 0..1;
  stage_t: 2..LAST_STAGE;

  row_rec: record
    snd_una: seq_t;
    snd_nxt: seq_t;
    right_edge: edge_t;
    wl1: peer_seq_t;
    cwnd: cwnd_t;
    ssthresh: cwnd_t;
    acked_bytes: cwnd_t;
    has_head: boolean;
    head: desc_t;
    tail: desc_t;
    next_len: len_t;
    walk_active: boolean;
  end;

  kind_t: enum { ACK, SEND, LIST_HEAD, CONFIG, ABORT_ACK };

  command_rec: record
    kind: kind_t;
    session: session_t;
    ack: seq_t;                  -- ack
    edge: edge_t;
    seg_seq: peer_seq_t;
    loss: boolean;
    desc: desc_t;                -- send, list head
    len: len_t;                  -- send
    next_len: len_t;             -- send, configuration
    empty: boolean;              -- list head
    more: boolean;
    una: seq_t;
  end;

  -- what a command does once it leaves the compute stages
  effect_rec: record
    broadcast: boolean;
    walk: boolean;
    walk_start: desc_t;
    grant: boolean;
    refuse: boolean;
    seq: seq_t;
    link: boolean;
    link_from: desc_t;
    commit: boolean;
    free_list: boolean;
    free_from: desc_t;
    window_bit: boolean;
  end;

  stage_rec: record
    valid: boolean;
    command: command_rec;
    read: row_rec;               -- row read in cycle 1
    result: row_rec;             -- row after this command
    effect: effect_rec;
  end;

  desc_state_t: enum { FREE, ALLOCATED, IN_FLIGHT };

  desc_rec: record
    state: desc_state_t;
    written: boolean;
    session: session_t;
    seq: seq_t;
    len: len_t;
    has_link: boolean;
    link: desc_t;
  end;

  store_kind_t: enum { WRITE, LINK, COMMIT };

  store_rec: record
    kind: store_kind_t;
    session: session_t;
    desc: desc_t;
    target: desc_t;
    seq: seq_t;
    len: len_t;
  end;

  walk_rec: record
    session: session_t;
    start: desc_t;
  end;

  abort_step_t: enum { NO_ABORT, WAIT_SEND, FREEING };

-- STATE

var
  sram: array[session_t] of row_rec;
  reference: array[session_t] of row_rec;   -- rows with every computed command applied
  pipe: array[stage_t] of stage_rec;
  phase: boolean;                            -- a command may enter when true

  odd_acks_left: 0..ODD_ACKS;
  send_outstanding: boolean;
  send_session: session_t;
  configs_left: 0..CONFIGS;
  list_head_queue: array[0..1] of command_rec;
  list_head_count: 0..2;

  window_bit: array[session_t] of boolean;
  granted: array[session_t] of seq_t;

  desc: array[desc_t] of desc_rec;
  store_queue: array[0..STORE_DEPTH - 1] of store_rec;
  store_count: 0..STORE_DEPTH;
  walk_queue: array[0..1] of walk_rec;
  walk_count: 0..2;
  una_seen: array[session_t] of seq_t;      -- newest broadcast snd_una
  walker_busy: boolean;
  walker_session: session_t;
  walker_desc: desc_t;
  walker_reads: 0..2;                       -- descriptors read in this pass

  aborts_left: 0..ABORTS;
  abort_step: abort_step_t;
  abort_session: session_t;
  fresh: array[session_t] of boolean;       -- aborted, nothing sent since

function aborting(s: session_t): boolean;
begin
  return abort_step != NO_ABORT & abort_session = s;
end;

-- ARITHMETIC

function smaller(a: 0..BYTES + CWND_MAX; b: 0..BYTES + CWND_MAX): 0..BYTES + CWND_MAX;
begin
  if a < b then return a; else return b; end;
end;

function larger(a: 0..BYTES + CWND_MAX; b: 0..BYTES + CWND_MAX): 0..BYTES + CWND_MAX;
begin
  if a > b then return a; else return b; end;
end;

function usable(r: row_rec): 0..BYTES + CWND_MAX;
var limit: 0..BYTES + CWND_MAX + PEER_WINDOW;
begin
  limit := smaller(r.right_edge, r.snd_una + r.cwnd);
  if limit <= r.snd_nxt then return 0; end;
  return limit - r.snd_nxt;
end;

function same_row(a: row_rec; b: row_rec): boolean;
begin
  if a.snd_una != b.snd_una | a.snd_nxt != b.snd_nxt | a.right_edge != b.right_edge
     | a.wl1 != b.wl1 | a.cwnd != b.cwnd | a.ssthresh != b.ssthresh
     | a.acked_bytes != b.acked_bytes | a.next_len != b.next_len
     | a.walk_active != b.walk_active | a.has_head != b.has_head then
    return false;
  end;
  if a.has_head then
    if a.head != b.head | a.tail != b.tail then return false; end;
  end;
  return true;
end;

-- COMMANDS

procedure clear_effect(var e: effect_rec);
begin
  undefine e;
  e.broadcast := false;
  e.walk := false;
  e.grant := false;
  e.refuse := false;
  e.link := false;
  e.commit := false;
  e.free_list := false;
end;

procedure compute_ack(c: command_rec; var r: row_rec; var e: effect_rec);
var
  acked: seq_t;
  flight: seq_t;
  count: 0..BYTES + CWND_MAX;
  grown: 0..CWND_MAX + MSS;
  advanced: boolean;
begin
  if c.ack < r.snd_una | c.ack > r.snd_nxt then
    return;
  end;

  -- window update
  if c.seg_seq >= r.wl1 then
    r.wl1 := c.seg_seq;
    r.right_edge := c.edge;
  end;

  -- congestion window
  acked := c.ack - r.snd_una;
  flight := r.snd_nxt - c.ack;
  if c.loss then
    r.ssthresh := larger(flight / 2, 2 * MSS);
    r.cwnd := r.ssthresh;
    r.acked_bytes := 0;
  elsif r.cwnd < r.ssthresh then
    grown := r.cwnd + smaller(acked, MSS);
    if grown > CWND_MAX then grown := CWND_MAX; end;
    r.cwnd := grown;
  elsif r.cwnd < CWND_MAX then
    count := r.acked_bytes + acked;
    if count >= r.cwnd then
      count := count - r.cwnd;
      grown := r.cwnd + MSS;
      if grown > CWND_MAX then grown := CWND_MAX; end;
      r.cwnd := grown;
    end;
    if r.cwnd = CWND_MAX then count := 0; end;
    r.acked_bytes := count;
  end;

  advanced := c.ack > r.snd_una;
  r.snd_una := c.ack;
  e.broadcast := true;
  e.window_bit := usable(r) >= r.next_len;

  -- free walk
  if advanced & r.has_head & !r.walk_active then
    e.walk := true;
    e.walk_start := r.head;
    r.walk_active := true;
  end;
end;

procedure compute_send(c: command_rec; var r: row_rec; var e: effect_rec);
var room: 0..BYTES + CWND_MAX;
begin
  room := usable(r);
  if c.len <= room then
    assert r.snd_nxt + c.len <= r.right_edge "segment past the right edge";
    assert r.snd_nxt + c.len <= r.snd_una + r.cwnd "segment past the congestion window";
    e.grant := true;
    e.seq := r.snd_nxt;
    if r.has_head then
      e.link := true;
      e.link_from := r.tail;
      r.tail := c.desc;
    else
      r.has_head := true;
      r.head := c.desc;
      r.tail := c.desc;
    end;
    r.snd_nxt := r.snd_nxt + c.len;
    r.next_len := c.next_len;
    e.window_bit := room - c.len >= c.next_len;
  else
    e.refuse := true;
    r.next_len := c.len;
    e.window_bit := false;
  end;
end;

procedure compute_list_head(c: command_rec; var r: row_rec; var e: effect_rec);
begin
  assert r.walk_active & r.has_head "list head without a walk";
  if c.more then
    r.head := c.desc;
    e.walk := true;
    e.walk_start := c.desc;
  elsif c.empty then
    if NAIVE_WALK_END then
      r.has_head := false;
      undefine r.head;
      undefine r.tail;
      r.walk_active := false;
    elsif r.tail = c.desc then
      r.has_head := false;
      undefine r.head;
      undefine r.tail;
      r.walk_active := false;
      e.commit := true;
    else
      r.head := c.desc;
      e.walk := true;
      e.walk_start := c.desc;
    end;
  else
    r.head := c.desc;
    if r.snd_una != c.una then
      e.walk := true;
      e.walk_start := c.desc;
    else
      r.walk_active := false;
    end;
  end;
end;

-- The abort's free is an ack of snd_nxt that leaves the window alone. A
-- walk already queued or running goes on from where it is.
procedure compute_abort_ack(c: command_rec; var r: row_rec; var e: effect_rec);
begin
  r.snd_una := r.snd_nxt;
  e.broadcast := true;
  e.window_bit := usable(r) >= r.next_len;
  if NAIVE_ABORT_FREE then
    if r.has_head then
      e.free_list := true;
      e.free_from := r.head;
    end;
    r.has_head := false;
    undefine r.head;
    undefine r.tail;
  elsif r.has_head & !r.walk_active then
    e.walk := true;
    e.walk_start := r.head;
    r.walk_active := true;
  end;
end;

procedure compute_config(c: command_rec; var r: row_rec; var e: effect_rec);
begin
  if c.next_len < r.next_len then r.next_len := c.next_len; end;
  e.window_bit := usable(r) >= r.next_len;
end;

-- QUEUES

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

procedure push_walk(s: session_t; start: desc_t);
begin
  assert walk_count < 2 "walk queue overflow";
  walk_queue[walk_count].session := s;
  walk_queue[walk_count].start := start;
  walk_count := walk_count + 1;
end;

procedure push_list_head(c: command_rec);
begin
  assert list_head_count < 2 "list head queue overflow";
  list_head_queue[list_head_count] := c;
  list_head_count := list_head_count + 1;
end;

-- DESCRIPTOR STORE

procedure free_desc(d: desc_t);
begin
  assert desc[d].state = IN_FLIGHT & desc[d].written "descriptor freed twice";
  undefine desc[d];
  desc[d].state := FREE;
  desc[d].written := false;
end;

-- One access a cycle: a queued write goes first, otherwise the walker
-- reads. Both see the store as it was at the start of the cycle.
procedure store_cycle();
var
  op: store_rec;
  s: session_t;
  x: desc_t;
  next: desc_t;
  una: seq_t;
  done: boolean;
  m: command_rec;
begin
  if store_count > 0 then
    op := store_queue[0];
    pop_store();
    switch op.kind
    case WRITE:
      alias e: desc[op.desc] do
        assert e.state = IN_FLIGHT & !e.written "descriptor write without a grant";
        e.written := true;
        e.session := op.session;
        e.seq := op.seq;
        e.len := op.len;
        e.has_link := false;
        undefine e.link;
      end;
    case LINK:
      assert desc[op.desc].state = IN_FLIGHT & desc[op.desc].written "link into a descriptor that is not in flight";
      assert desc[op.desc].session = op.session & !desc[op.desc].has_link "link into a descriptor the session does not end at";
      desc[op.desc].has_link := true;
      desc[op.desc].link := op.target;
    case COMMIT:
      assert desc[op.desc].session = op.session & !desc[op.desc].has_link "commit of a linked descriptor";
      free_desc(op.desc);
    end;
    return;
  end;

  if !walker_busy & walk_count > 0 then
    walker_busy := true;
    walker_session := walk_queue[0].session;
    walker_desc := walk_queue[0].start;
    walker_reads := 0;
    if walk_count = 2 then walk_queue[0] := walk_queue[1]; end;
    undefine walk_queue[walk_count - 1];
    walk_count := walk_count - 1;
  end;

  if walker_busy then
    s := walker_session;
    x := walker_desc;
    una := una_seen[s];
    assert desc[x].state = IN_FLIGHT & desc[x].written "walker read a descriptor that is not in flight";
    assert desc[x].session = s "walker read a descriptor of another session";
    done := desc[x].seq + desc[x].len <= una;
    walker_reads := walker_reads + 1;
    undefine m;
    m.kind := LIST_HEAD;
    m.session := s;
    m.una := una;
    m.more := false;
    if done & desc[x].has_link then
      next := desc[x].link;
      free_desc(x);
      if walker_reads < WALK_PASS then
        walker_desc := next;
      else
        -- pass ends, the walk queues again behind the others
        m.more := true;
        m.empty := false;
        m.desc := next;
        push_list_head(m);
        walker_busy := false;
        undefine walker_session;
        undefine walker_desc;
        walker_reads := 0;
      end;
    else
      m.empty := done;
      m.desc := x;
      push_list_head(m);
      if NAIVE_WALK_END & done then
        free_desc(x);
      end;
      walker_busy := false;
      undefine walker_session;
      undefine walker_desc;
      walker_reads := 0;
    end;
  end;
end;

-- Frees a list through its written links, whatever the walk bit says.
procedure naive_free_list(first: desc_t);
var
  x: desc_t;
  next: desc_t;
  done: boolean;
begin
  x := first;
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

-- PIPELINE

procedure side_effects(p: stage_rec);
var
  s: session_t;
  op: store_rec;
begin
  s := p.command.session;
  alias e: p.effect do
    if e.broadcast then una_seen[s] := p.result.snd_una; end;
    if p.command.kind != LIST_HEAD then
      if p.command.kind != ACK | e.broadcast then
        window_bit[s] := e.window_bit;
      end;
    end;
    if e.walk then push_walk(s, e.walk_start); end;
    if e.grant then
      desc[p.command.desc].state := IN_FLIGHT;
      granted[s] := p.result.snd_nxt;
      undefine op;
      op.kind := WRITE;
      op.session := s;
      op.desc := p.command.desc;
      op.seq := e.seq;
      op.len := p.command.len;
      push_store(op);
      if e.link then
        undefine op;
        op.kind := LINK;
        op.session := s;
        op.desc := e.link_from;
        op.target := p.command.desc;
        push_store(op);
      end;
    end;
    if e.refuse then
      assert desc[p.command.desc].state = ALLOCATED "refusal of a descriptor not allocated";
      undefine desc[p.command.desc];
      desc[p.command.desc].state := FREE;
      desc[p.command.desc].written := false;
    end;
    if e.grant | e.refuse then
      send_outstanding := false;
      undefine send_session;
    end;
    if e.commit then
      undefine op;
      op.kind := COMMIT;
      op.session := s;
      op.desc := p.command.desc;
      push_store(op);
    end;
    if e.free_list then
      naive_free_list(e.free_from);
    end;
  end;
end;

-- Row a command sees in cycle 2: the data read in cycle 1, replaced by the
-- result of the youngest command of the same session in a later stage.
procedure forward(var p: stage_rec; var r: row_rec);
var found: boolean;
begin
  r := p.read;
  found := false;
  for k := 3 to LAST_STAGE do
    if !found & pipe[k].valid then
      if pipe[k].command.session = p.command.session then
        r := pipe[k].result;
        found := true;
      end;
    end;
  end;
end;

procedure compute(var p: stage_rec);
var
  r: row_rec;
  s: session_t;
begin
  s := p.command.session;
  forward(p, r);
  assert same_row(r, reference[s]) "command saw a stale row";
  clear_effect(p.effect);
  switch p.command.kind
  case ACK: compute_ack(p.command, r, p.effect);
  case SEND: compute_send(p.command, r, p.effect);
  case LIST_HEAD: compute_list_head(p.command, r, p.effect);
  case CONFIG: compute_config(p.command, r, p.effect);
  case ABORT_ACK: compute_abort_ack(p.command, r, p.effect);
  end;
  p.result := r;
  reference[s] := r;
  undefine p.read;
end;

-- One clock cycle. A new command enters in every second cycle: the ack
-- offered in this cycle, else a waiting list head, else the send or
-- configuration write offered.
procedure cycle(offered: command_rec; has_offer: boolean);
var
  entering: stage_rec;
  wrote: boolean;
begin
  -- row write-back
  wrote := false;
  if pipe[LAST_STAGE].valid then
    sram[pipe[LAST_STAGE].command.session] := pipe[LAST_STAGE].result;
    wrote := true;
  end;

  -- entry, acks first
  undefine entering;
  entering.valid := false;
  if phase then
    if has_offer & offered.kind = ACK then
      entering.command := offered;
      entering.valid := true;
    elsif list_head_count > 0 then
      assert !has_offer "offer behind a list head";
      entering.command := list_head_queue[0];
      if list_head_count = 2 then list_head_queue[0] := list_head_queue[1]; end;
      undefine list_head_queue[list_head_count - 1];
      list_head_count := list_head_count - 1;
      entering.valid := true;
    elsif has_offer then
      entering.command := offered;
      entering.valid := true;
    end;
  end;
  if entering.valid then
    assert !wrote "row memory asked for a read and a write in one cycle";
    entering.read := sram[entering.command.session];
  end;

  -- cycle 2 forwarding, compute
  if pipe[2].valid then
    compute(pipe[2]);
  end;

  -- descriptor store and free walker
  store_cycle();

  if pipe[LAST_STAGE].valid then
    side_effects(pipe[LAST_STAGE]);
  end;

  -- advance
  for k := LAST_STAGE to 3 by -1 do
    pipe[k] := pipe[k - 1];
  end;
  pipe[2] := entering;
  if !pipe[2].valid then undefine pipe[2]; pipe[2].valid := false; end;
  phase := !phase;
end;

-- PORTS

rule "cycle"
  true
==>
var none: command_rec;
begin
  undefine none;
  cycle(none, false);
end;

-- Acks that cover everything sent, with a full window and no loss, come at
-- any time. Any other ack (stale, partial, zero window, loss) draws on a
-- small budget, to keep the state count down. Acks of an aborting session
-- are stale and are left out.
ruleset s: session_t; a: seq_t; wide: boolean; seg_seq: peer_seq_t; loss: boolean do
  rule "cycle with an ack"
    phase & a <= granted[s] & !aborting(s)
    & (odd_acks_left > 0 | (a = granted[s] & wide & seg_seq = 0 & !loss))
  ==>
  var m: command_rec;
  begin
    if !(a = granted[s] & wide & seg_seq = 0 & !loss) then
      odd_acks_left := odd_acks_left - 1;
    end;
    undefine m;
    m.kind := ACK;
    m.session := s;
    m.ack := a;
    m.seg_seq := seg_seq;
    m.loss := loss;
    if wide then m.edge := a + PEER_WINDOW; else m.edge := a; end;
    cycle(m, true);
  end;
end;

-- The segment after this one is taken to be as long as this one.
ruleset s: session_t; d: desc_t; len: len_t do
  rule "cycle with a send"
    phase & list_head_count = 0 & !send_outstanding & desc[d].state = FREE
    & granted[s] + len <= BYTES & !aborting(s)
  ==>
  var m: command_rec;
  begin
    desc[d].state := ALLOCATED;
    send_outstanding := true;
    send_session := s;
    fresh[s] := false;
    undefine m;
    m.kind := SEND;
    m.session := s;
    m.desc := d;
    m.len := len;
    m.next_len := len;
    cycle(m, true);
  end;
end;

ruleset s: session_t do
  rule "cycle with a configuration write"
    phase & list_head_count = 0 & configs_left > 0
  ==>
  var m: command_rec;
  begin
    configs_left := configs_left - 1;
    undefine m;
    m.kind := CONFIG;
    m.session := s;
    m.next_len := 1;
    cycle(m, true);
  end;
end;

-- ABORT

-- The session is disabled: no more sends or acks of it enter.
ruleset s: session_t do
  rule "abort starts"
    aborts_left > 0
  ==>
  begin
    aborts_left := aborts_left - 1;
    abort_session := s;
    abort_step := WAIT_SEND;
  end;
end;

-- Once the session's last send has its result, the abort's ack of snd_nxt
-- enters like a send, behind waiting list heads.
rule "cycle with the abort's ack"
  phase & list_head_count = 0 & abort_step = WAIT_SEND
  & !(send_outstanding & send_session = abort_session)
==>
var m: command_rec;
begin
  abort_step := FREEING;
  undefine m;
  m.kind := ABORT_ACK;
  m.session := abort_session;
  cycle(m, true);
end;

function session_in_pipe(s: session_t): boolean;
begin
  for k := 2 to LAST_STAGE do
    if pipe[k].valid then
      if pipe[k].command.session = s then return true; end;
    end;
  end;
  return false;
end;

function session_in_queues(s: session_t): boolean;
begin
  for i := 0 to 1 do
    if i < list_head_count then
      if list_head_queue[i].session = s then return true; end;
    end;
    if i < walk_count then
      if walk_queue[i].session = s then return true; end;
    end;
  end;
  for i := 0 to STORE_DEPTH - 1 do
    if i < store_count then
      if store_queue[i].session = s then return true; end;
    end;
  end;
  return walker_busy & walker_session = s;
end;

function list_head_in_pipe(s: session_t): boolean;
begin
  for k := 2 to LAST_STAGE do
    if pipe[k].valid then
      if pipe[k].command.kind = LIST_HEAD & pipe[k].command.session = s then return true; end;
    end;
  end;
  return false;
end;

rule "abort completes"
  abort_step = FREEING
  & !session_in_pipe(abort_session) & !session_in_queues(abort_session)
  & !sram[abort_session].has_head & !sram[abort_session].walk_active
==>
begin
  fresh[abort_session] := true;
  abort_step := NO_ABORT;
  undefine abort_session;
end;

-- START

startstate "idle"
begin
  for s: session_t do
    undefine sram[s];
    sram[s].snd_una := 0;
    sram[s].snd_nxt := 0;
    sram[s].right_edge := PEER_WINDOW;
    sram[s].wl1 := 0;
    sram[s].cwnd := CWND_INIT;
    sram[s].ssthresh := CWND_MAX;
    sram[s].acked_bytes := 0;
    sram[s].has_head := false;
    sram[s].next_len := 1;
    sram[s].walk_active := false;
    reference[s] := sram[s];
    window_bit[s] := true;
    granted[s] := 0;
    una_seen[s] := 0;
    fresh[s] := false;
  end;
  for k: stage_t do
    undefine pipe[k];
    pipe[k].valid := false;
  end;
  phase := true;
  odd_acks_left := ODD_ACKS;
  send_outstanding := false;
  undefine send_session;
  aborts_left := ABORTS;
  abort_step := NO_ABORT;
  undefine abort_session;
  walker_reads := 0;
  configs_left := CONFIGS;
  undefine list_head_queue;
  list_head_count := 0;
  for d: desc_t do
    undefine desc[d];
    desc[d].state := FREE;
    desc[d].written := false;
  end;
  undefine store_queue;
  store_count := 0;
  undefine walk_queue;
  walk_count := 0;
  walker_busy := false;
  undefine walker_session;
  undefine walker_desc;
end;

-- OWNERSHIP AND ORDER

function pending_link(x: desc_t; var found: boolean): desc_t;
begin
  if desc[x].written then
    if desc[x].has_link then
      found := true;
      return desc[x].link;
    end;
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
      if store_queue[i].kind = COMMIT & store_queue[i].desc = x then return true; end;
    end;
  end;
  return false;
end;

function field(x: desc_t; var seq: seq_t; var len: len_t; var s: session_t): boolean;
begin
  if desc[x].written then
    seq := desc[x].seq;
    len := desc[x].len;
    s := desc[x].session;
    return true;
  end;
  for i := 0 to STORE_DEPTH - 1 do
    if i < store_count then
      if store_queue[i].kind = WRITE & store_queue[i].desc = x then
        seq := store_queue[i].seq;
        len := store_queue[i].len;
        s := store_queue[i].session;
        return true;
      end;
    end;
  end;
  return false;
end;

function walk_end_waiting(s: session_t; var x: desc_t; var empty: boolean): boolean;
begin
  for i := 0 to 1 do
    if i < list_head_count then
      if list_head_queue[i].session = s then
        x := list_head_queue[i].desc;
        empty := list_head_queue[i].empty;
        return true;
      end;
    end;
  end;
  for k := 2 to LAST_STAGE do
    if pipe[k].valid then
      if pipe[k].command.kind = LIST_HEAD & pipe[k].command.session = s then
        x := pipe[k].command.desc;
        empty := pipe[k].command.empty;
        return true;
      end;
    end;
  end;
  return false;
end;

function lists_hold_descriptors(): boolean;
var
  owner: array[desc_t] of boolean;
  r: row_rec;
  x: desc_t;
  known: boolean;
  lost_end: boolean;
  empty: boolean;
  found: boolean;
  steps: 0..3;
  expect: seq_t;
  seq: seq_t;
  len: len_t;
  who: session_t;
begin
  for d: desc_t do owner[d] := false; end;
  for s: session_t do
    r := sram[s];
    known := false;
    lost_end := false;
    if r.walk_active then
      if walker_busy & walker_session = s then
        x := walker_desc;
        known := true;
      elsif walk_end_waiting(s, x, empty) then
        if NAIVE_WALK_END & empty then
          lost_end := true;
        else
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
    elsif r.has_head then
      x := r.head;
      known := true;
    end;

    if known then
      steps := 0;
      found := true;
      while found do
        if desc[x].state != IN_FLIGHT | owner[x] | committed(x) then return false; end;
        if !field(x, seq, len, who) then return false; end;
        if who != s then return false; end;
        if steps = 0 then
          if seq > r.snd_una then return false; end;
        elsif seq != expect then
          return false;
        end;
        owner[x] := true;
        expect := seq + len;
        steps := steps + 1;
        x := pending_link(x, found);
      end;
      if !r.has_head then return false; end;
      if x != r.tail | expect != r.snd_nxt then return false; end;
    elsif !lost_end then
      if r.snd_una != r.snd_nxt then return false; end;
    end;
  end;

  for d: desc_t do
    if desc[d].state = IN_FLIGHT & !owner[d] & !committed(d) then return false; end;
  end;
  return true;
end;

invariant "every descriptor in flight is in exactly its session's list, in sequence order"
  lists_hold_descriptors();

invariant "cwnd and ssthresh never below two segments"
  forall s: session_t do
    reference[s].cwnd >= 2 * MSS & reference[s].ssthresh >= 2 * MSS
  end;

invariant "window bit never set past the window"
  forall s: session_t do
    window_bit[s] & list_head_count = 0
    & forall k: stage_t do !pipe[k].valid end
    -> usable(reference[s]) >= reference[s].next_len
  end;

-- An aborted session holds nothing until it sends again.
invariant "an aborted session holds no descriptor and has no walk"
  forall s: session_t do
    fresh[s]
    -> !session_in_queues(s) & !list_head_in_pipe(s)
       & !sram[s].has_head & !sram[s].walk_active & sram[s].snd_una = sram[s].snd_nxt
       & forall d: desc_t do !(desc[d].state = IN_FLIGHT & desc[d].written & desc[d].session = s) end
  end;

-- PROGRESS

liveness "every segment is acknowledged and freed, and every abort ends"
  abort_step = NO_ABORT &
  forall s: session_t do
    reference[s].snd_una = reference[s].snd_nxt & !reference[s].has_head
    & !reference[s].walk_active
  end
  & forall d: desc_t do desc[d].state = FREE end;
