const
  PSN_MOD: 4;
  CREDIT_MAX: 3;
  LIMIT: 2;
  COUNT_MAX: 1;
  INTAKE_SLOTS: 2;
  PARKED_SLOTS: 2;
  LINK_SLOTS: 4;
  DMA_SLOTS: 2;
  WINDOW_ENTRIES: 1;
  -- RETIRE writes and the core reset; run.sh also runs counts of 2 without them
  RETIRES: true;
  -- event queue, resend table and INFLIGHT_LIMIT writes; run.sh runs them without RETIRE
  RESENDS: false;
  EVENT_SLOTS: 2;
  RESEND_ENTRIES: 1;
  -- room rule of revision 1 or 2
  REVISION: 2;

type
  qp_t: scalarset(2);
  psn_t: 0..PSN_MOD-1;
  credit_t: 0..CREDIT_MAX;
  count_t: 1..COUNT_MAX;
  seq_t: 0..INTAKE_SLOTS+PARKED_SLOTS-1;
  allowance_t: 0..LIMIT;
  limit_t: 1..LIMIT;
  event_kind_t: enum { ACK, NAK, TIMEOUT };

  event_t: record
    kind: event_kind_t;
    qp: qp_t;
    psn: psn_t;
  end;

  hot_t: record
    next: psn_t;
    oldest: psn_t;
    credits: credit_t;
  end;

  doorbell_t: record
    qp: qp_t;
    count: count_t;
    seq: seq_t;
    dropped: boolean;
    late: boolean;
  end;

  line_state_t: enum { INVALID, RESIDENT, WAITING, REPLAYING };
  request_kind_t: enum { WRITE_BACK, FETCH };

  -- moved: taken by the context dma, which performs requests in link order
  request_t: record
    kind: request_kind_t;
    qp: qp_t;
    psn: psn_t;
    ready: boolean;
    moved: boolean;
    stale: boolean;
  end;

  entry_t: record
    present: boolean;
    resident: boolean;
    allowance: allowance_t;
  end;

  retire_state_t: enum { RETIRE_IDLE, RETIRE_OPEN, RETIRE_ASLEEP, RETIRE_ENDING };
  host_phase_t: enum { LIVE, RETIRING, RETIRED };

var
  -- doorbell intake
  intake: array [0..INTAKE_SLOTS-1] of doorbell_t;
  intake_count: 0..INTAKE_SLOTS;

  -- the one line of the set
  line_state: line_state_t;
  line_qp: qp_t;
  hot: hot_t;
  victim_pending: boolean;

  -- fetch entry and parked doorbells
  fetch_valid: boolean;
  fetch_qp: qp_t;
  parked: array [0..PARKED_SLOTS-1] of doorbell_t;
  parked_count: 0..PARKED_SLOTS;

  -- request link and fill return
  link: array [0..LINK_SLOTS-1] of request_t;
  link_count: 0..LINK_SLOTS;
  fill_valid: boolean;
  fill_qp: qp_t;
  fill_hot: hot_t;

  -- RETIRE register and STATUS[1]
  retire_state: retire_state_t;
  retire_qp: qp_t;

  -- CONTROL[1], and one core reset
  started: boolean;
  reset_left: boolean;

  -- INFLIGHT_LIMIT, the event queue and the line's packets still to resend
  limit: limit_t;
  events: array [0..EVENT_SLOTS-1] of event_t;
  event_count: 0..EVENT_SLOTS;
  resend: allowance_t;

  host: array [qp_t] of hot_t;
  host_phase: array [qp_t] of host_phase_t;
  window: array [qp_t] of entry_t;
  bitmap: array [qp_t] of boolean;

  -- reference state
  spec: array [qp_t] of hot_t;
  posted: array [qp_t] of psn_t;
  retire_passed: array [qp_t] of boolean;

function inflight(h: hot_t): psn_t;
begin
  return (h.next - h.oldest + PSN_MOD) % PSN_MOD;
end;

function room(h: hot_t): allowance_t;
var free: allowance_t;
begin
  free := 0;
  if inflight(h) < limit then
    free := limit - inflight(h);
  end;
  if REVISION = 2 & resend > free then
    return resend;
  end;
  return free;
end;

function outstanding(h: hot_t; p: psn_t): boolean;
begin
  return (p - h.oldest + PSN_MOD) % PSN_MOD < inflight(h);
end;

-- one entry per line with packets still to resend
function resend_used(): 0..1;
begin
  if resend > 0 then
    return 1;
  end;
  return 0;
end;

function smaller(a: 0..CREDIT_MAX; b: 0..CREDIT_MAX): 0..CREDIT_MAX;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function line_holds(q: qp_t): boolean;
begin
  return (line_state = RESIDENT | line_state = REPLAYING) & line_qp = q;
end;

function window_used(): 0..2;
var n: 0..2;
begin
  n := 0;
  for q: qp_t do
    if window[q].present then
      n := n + 1;
    end;
  end;
  return n;
end;

function bitmap_empty(): boolean;
begin
  return forall q: qp_t do !bitmap[q] end;
end;

function victim_free(): boolean;
begin
  if line_state = INVALID then
    return true;
  end;
  return line_state = RESIDENT & !window[line_qp].present & hot.credits = 0 & inflight(hot) = 0;
end;

function queued(q: qp_t): 0..INTAKE_SLOTS+PARKED_SLOTS;
var n: 0..INTAKE_SLOTS+PARKED_SLOTS;
begin
  n := 0;
  for i := 0 to INTAKE_SLOTS-1 do
    if i < intake_count & intake[i].qp = q then
      n := n + 1;
    end;
  end;
  for i := 0 to PARKED_SLOTS-1 do
    if i < parked_count & parked[i].qp = q then
      n := n + 1;
    end;
  end;
  return n;
end;

function write_back_queued(q: qp_t): boolean;
begin
  return exists i: 0..LINK_SLOTS-1 do i < link_count & link[i].kind = WRITE_BACK & link[i].qp = q end;
end;

function write_back_unmoved(q: qp_t): boolean;
begin
  return exists i: 0..LINK_SLOTS-1 do
    i < link_count & !link[i].moved & link[i].kind = WRITE_BACK & link[i].qp = q
  end;
end;

function request_moved(q: qp_t): boolean;
begin
  return exists i: 0..LINK_SLOTS-1 do i < link_count & link[i].moved & link[i].qp = q end;
end;

function fetch_moved(): boolean;
begin
  return exists i: 0..LINK_SLOTS-1 do i < link_count & link[i].moved & link[i].kind = FETCH end;
end;

-- moved requests come first on the link
function moved_count(): 0..LINK_SLOTS;
var n: 0..LINK_SLOTS;
begin
  n := 0;
  for i := 0 to LINK_SLOTS-1 do
    if i < link_count & link[i].moved then
      n := n + 1;
    end;
  end;
  return n;
end;

-- seq is the doorbell's rank among its qp's queued doorbells
procedure age_doorbells(q: qp_t);
begin
  for i := 0 to INTAKE_SLOTS-1 do
    if i < intake_count & intake[i].qp = q then
      intake[i].seq := intake[i].seq - 1;
    end;
  end;
  for i := 0 to PARKED_SLOTS-1 do
    if i < parked_count & parked[i].qp = q then
      parked[i].seq := parked[i].seq - 1;
    end;
  end;
end;

-- doorbells parked ahead of a dropped one keep their rank
procedure forget_doorbell(d: doorbell_t);
begin
  for i := 0 to INTAKE_SLOTS-1 do
    if i < intake_count & intake[i].qp = d.qp & intake[i].seq > d.seq then
      intake[i].seq := intake[i].seq - 1;
    end;
  end;
  for i := 0 to PARKED_SLOTS-1 do
    if i < parked_count & parked[i].qp = d.qp & parked[i].seq > d.seq then
      parked[i].seq := parked[i].seq - 1;
    end;
  end;
end;

-- the ranks of a qp's queued doorbells are exactly 0 to n-1
function ranks_exact(q: qp_t): boolean;
var
  seen: array [seq_t] of boolean;
  n: 0..INTAKE_SLOTS+PARKED_SLOTS;
begin
  for k: seq_t do
    seen[k] := false;
  end;
  n := 0;
  for i := 0 to INTAKE_SLOTS-1 do
    if i < intake_count & intake[i].qp = q then
      if seen[intake[i].seq] then
        return false;
      end;
      seen[intake[i].seq] := true;
      n := n + 1;
    end;
  end;
  for i := 0 to PARKED_SLOTS-1 do
    if i < parked_count & parked[i].qp = q then
      if seen[parked[i].seq] then
        return false;
      end;
      seen[parked[i].seq] := true;
      n := n + 1;
    end;
  end;
  return forall k: seq_t do seen[k] = (k < n) end;
end;

procedure leave(q: qp_t);
begin
  undefine window[q];
  window[q].present := false;
end;

procedure insert(q: qp_t; resident: boolean; allowance: allowance_t);
begin
  window[q].present := true;
  window[q].resident := resident;
  window[q].allowance := allowance;
end;

-- window side of a CREDIT result
procedure window_credit(q: qp_t; count: count_t; final: boolean);
var
  grant: 0..CREDIT_MAX;
  space: 0..LIMIT;
begin
  grant := smaller(hot.credits, room(hot));
  if window[q].present then
    assert window[q].resident "credit merge into a non-resident entry";
    space := 0;
    if room(hot) > window[q].allowance then
      space := room(hot) - window[q].allowance;
    end;
    window[q].allowance := window[q].allowance + smaller(count, space);
    if final & window[q].allowance = 0 then
      leave(q);
    end;
  elsif bitmap_empty() & window_used() < WINDOW_ENTRIES then
    if grant > 0 then
      insert(q, true, grant);
    end;
  elsif grant > 0 then
    bitmap[q] := true;
  end;
end;

procedure credit_add(d: doorbell_t; final: boolean);
begin
  assert line_holds(d.qp) "credit add on a line the qp does not hold";
  assert d.seq = 0 "doorbells of one qp out of order";
  age_doorbells(d.qp);

  -- overflow drop sends nothing to the window
  if hot.credits + inflight(hot) + d.count <= CREDIT_MAX then
    hot.credits := hot.credits + d.count;
    posted[d.qp] := (posted[d.qp] + d.count) % PSN_MOD;
    spec[d.qp] := hot;
    window_credit(d.qp, d.count, final);
  end;
end;

procedure rewind(q: qp_t; target: psn_t);
var rewound: psn_t;
begin
  rewound := (hot.next - target + PSN_MOD) % PSN_MOD;
  hot.next := target;
  hot.oldest := target;
  hot.credits := hot.credits + rewound;
  spec[q] := hot;
  if RESENDS then
    resend := resend + rewound;
  end;
  if window[q].present then
    leave(q);
  end;
  bitmap[q] := true;
end;

startstate
begin
  undefine intake;
  intake_count := 0;
  line_state := INVALID;
  undefine line_qp;
  undefine hot;
  victim_pending := false;
  fetch_valid := false;
  undefine fetch_qp;
  undefine parked;
  parked_count := 0;
  undefine link;
  link_count := 0;
  fill_valid := false;
  undefine fill_qp;
  undefine fill_hot;
  retire_state := RETIRE_IDLE;
  undefine retire_qp;
  started := true;
  reset_left := true;
  limit := LIMIT;
  undefine events;
  event_count := 0;
  resend := 0;
  for q: qp_t do
    host[q].next := 0;
    host[q].oldest := 0;
    host[q].credits := 0;
    host_phase[q] := LIVE;
    spec[q] := host[q];
    undefine window[q];
    window[q].present := false;
    bitmap[q] := false;
    posted[q] := 0;
    retire_passed[q] := false;
  end;
end;

-- host
ruleset q: qp_t; c: count_t do
  rule "host posts doorbell"
    started & host_phase[q] = LIVE & intake_count < INTAKE_SLOTS
  ==>
    intake[intake_count].qp := q;
    intake[intake_count].count := c;
    intake[intake_count].seq := queued(q);
    intake[intake_count].dropped := false;
    intake[intake_count].late := false;
    intake_count := intake_count + 1;
  end;
end;

-- a doorbell marked by a retire leaves the head without a lookup
rule "retired doorbell dropped"
  intake_count > 0 & intake[0].dropped
==>
var d: doorbell_t;
begin
  d := intake[0];
  for i := 0 to INTAKE_SLOTS-2 do
    intake[i] := intake[i+1];
  end;
  undefine intake[INTAKE_SLOTS-1];
  intake_count := intake_count - 1;
  forget_doorbell(d);
end;

-- doorbell lookup at the intake head
rule "doorbell lookup"
  intake_count > 0 & !intake[0].dropped &
  ((line_state = RESIDENT & line_qp = intake[0].qp) |
   (fetch_valid & fetch_qp = intake[0].qp & parked_count < PARKED_SLOTS) |
   (!fetch_valid & !(line_state = RESIDENT & line_qp = intake[0].qp) & victim_free()))
==>
var d: doorbell_t;
begin
  d := intake[0];
  for i := 0 to INTAKE_SLOTS-2 do
    intake[i] := intake[i+1];
  end;
  undefine intake[INTAKE_SLOTS-1];
  intake_count := intake_count - 1;
  assert !d.late "doorbell looked up after its qp's retire";

  if line_state = RESIDENT & line_qp = d.qp then
    credit_add(d, true);

  -- park under the fetch entry, also behind replays
  elsif fetch_valid & fetch_qp = d.qp then
    parked[parked_count] := d;
    parked_count := parked_count + 1;

  -- first miss: victim, write-back, fetch
  else
    fetch_valid := true;
    fetch_qp := d.qp;
    parked[0] := d;
    parked_count := 1;
    assert moved_count() = link_count "request of the last fetch entry still in the block at a new miss";
    if line_state = RESIDENT then
      link[link_count].kind := WRITE_BACK;
      link[link_count].qp := line_qp;
      link[link_count].ready := false;
      link[link_count].moved := false;
      link[link_count].stale := false;
      link_count := link_count + 1;
    end;
    link[link_count].kind := FETCH;
    link[link_count].qp := d.qp;
    link[link_count].ready := true;
    link[link_count].moved := false;
    link[link_count].stale := false;
    link_count := link_count + 1;
    line_state := WAITING;
    line_qp := d.qp;
    victim_pending := true;
  end;
end;

-- victim read in the bank pipe
rule "victim read"
  victim_pending
==>
begin
  for i := 0 to LINK_SLOTS-1 do
    if i < link_count & !link[i].moved & link[i].kind = WRITE_BACK then
      assert !link[i].ready "second victim read";
      assert hot.credits = 0 & hot.next = hot.oldest "evicted line still has work";
      assert hot = spec[link[i].qp] "victim hot word is not the qp's state";
      link[i].psn := hot.next;
      link[i].ready := true;
    end;
  end;
  undefine hot;
  victim_pending := false;
  if !window[line_qp].present & window_used() < WINDOW_ENTRIES then
    insert(line_qp, false, 0);
  end;
end;

-- fetch link handshake
rule "request moves"
  moved_count() < link_count & moved_count() < DMA_SLOTS & link[moved_count()].ready
==>
var i: 0..LINK_SLOTS-1;
begin
  i := moved_count();
  assert host_phase[link[i].qp] != RETIRED "request of a retired qp moved after STATUS[1] read 0";
  link[i].moved := true;
end;

-- context dma, in link order
rule "context dma"
  link_count > 0 & link[0].moved
==>
var r: request_t;
begin
  r := link[0];
  for i := 0 to LINK_SLOTS-2 do
    link[i] := link[i+1];
  end;
  undefine link[LINK_SLOTS-1];
  link_count := link_count - 1;

  assert !r.stale "request of a retired context performed on the new image";
  if r.kind = WRITE_BACK then
    host[r.qp].next := r.psn;
    host[r.qp].oldest := r.psn;
    host[r.qp].credits := 0;
  else
    assert !fill_valid "second fill in flight";
    assert !write_back_queued(r.qp) "fetch ahead of its own write-back";
    fill_valid := true;
    fill_qp := r.qp;
    fill_hot := host[r.qp];
  end;
end;

-- the fill op queues behind the victim op on the side-op stream
rule "fill"
  fill_valid & !victim_pending
==>
var q: qp_t;
begin
  q := fill_qp;

  -- fills owed from before a core reset are dropped until CONTROL[1]
  if started then
    assert fetch_valid & fetch_qp = q "fill without a fetch entry";
    assert line_state = WAITING & line_qp = q "fill of a line that is not waiting";
    assert fill_hot = spec[q] "fill returned stale context";
    hot := fill_hot;
    line_state := REPLAYING;
    if window[q].present then
      window[q].resident := true;
    end;
  end;
  fill_valid := false;
  undefine fill_qp;
  undefine fill_hot;
end;

rule "replay parked doorbell"
  line_state = REPLAYING & parked_count > 0
==>
var
  d: doorbell_t;
  final: boolean;
begin
  d := parked[0];
  for i := 0 to PARKED_SLOTS-2 do
    parked[i] := parked[i+1];
  end;
  undefine parked[PARKED_SLOTS-1];
  parked_count := parked_count - 1;
  final := parked_count = 0;
  credit_add(d, final);
  if final then
    fetch_valid := false;
    undefine fetch_qp;
    line_state := RESIDENT;
  end;
end;

-- scanner
ruleset q: qp_t do
  rule "scanner insert"
    bitmap[q] & window_used() < WINDOW_ENTRIES
  ==>
  var grant: 0..CREDIT_MAX;
  begin
    bitmap[q] := false;
    if line_holds(q) then
      grant := smaller(hot.credits, room(hot));
      if !window[q].present & grant > 0 then
        insert(q, true, grant);
      end;
    else
      assert spec[q].credits = 0 "scanner miss on a qp with credits";
    end;
  end;
end;

-- pick and issue
ruleset q: qp_t do
  rule "issue"
    window[q].present & window[q].resident & window[q].allowance > 0
  ==>
  begin
    assert line_holds(q) "pick of a line the qp does not hold";
    assert hot.credits > 0 "issue of a packet never posted";
    assert inflight(hot) < LIMIT "in-flight limit passed";
    hot.next := (hot.next + 1) % PSN_MOD;
    hot.credits := hot.credits - 1;
    spec[q] := hot;
    if resend > 0 then
      resend := resend - 1;
    end;
    window[q].allowance := window[q].allowance - 1;
    if window[q].allowance = 0 then
      leave(q);
      if hot.credits > 0 & room(hot) > 0 then
        bitmap[q] := true;
      end;
    end;
  end;
end;

procedure ack(q: qp_t; p: psn_t);
begin
  if line_holds(q) then
    if outstanding(hot, p) then
      hot.oldest := (p + 1) % PSN_MOD;
      spec[q] := hot;
      if !window[q].present & hot.credits > 0 & room(hot) > 0 then
        bitmap[q] := true;
      end;
    end;
  else
    assert inflight(spec[q]) = 0 "event miss with packets in flight";
  end;
end;

procedure nak(q: qp_t; p: psn_t);
begin
  if line_holds(q) then
    if outstanding(hot, p) then
      rewind(q, p);
    end;
  else
    assert inflight(spec[q]) = 0 "event miss with packets in flight";
  end;
end;

procedure timeout(q: qp_t);
begin
  if line_holds(q) then
    if inflight(hot) > 0 then
      rewind(q, hot.oldest);
    end;
  else
    assert inflight(spec[q]) = 0 "event miss with packets in flight";
  end;
end;

procedure send_event(kind: event_kind_t; q: qp_t; p: psn_t);
begin
  events[event_count].kind := kind;
  events[event_count].qp := q;
  if kind != TIMEOUT then
    events[event_count].psn := p;
  end;
  event_count := event_count + 1;
end;

-- receive engine events, any psn, applied at once
ruleset q: qp_t; p: psn_t do
  rule "ack"
    started & !RESENDS
  ==>
    ack(q, p);
  end;

  rule "nak"
    started & !RESENDS
  ==>
    nak(q, p);
  end;
end;

ruleset q: qp_t do
  rule "timeout"
    started & !RESENDS
  ==>
    timeout(q);
  end;
end;

-- Through the event queue the receive engine sends events only for packets
-- in flight at the time, which keeps the queue's states few. Events still go
-- stale while they wait.
ruleset q: qp_t; p: psn_t do
  rule "receive engine sends ack"
    RESENDS & started & event_count < EVENT_SLOTS & outstanding(spec[q], p)
  ==>
    send_event(ACK, q, p);
  end;

  rule "receive engine sends nak"
    RESENDS & started & event_count < EVENT_SLOTS & outstanding(spec[q], p)
  ==>
    send_event(NAK, q, p);
  end;
end;

ruleset q: qp_t do
  rule "receive engine sends timeout"
    RESENDS & started & event_count < EVENT_SLOTS & inflight(spec[q]) > 0
  ==>
    send_event(TIMEOUT, q, 0);
  end;
end;

-- a NAK or timeout waits at the head while the resend table is full
rule "event queue head"
  event_count > 0 & (events[0].kind = ACK | resend_used() < RESEND_ENTRIES)
==>
var e: event_t;
begin
  e := events[0];
  for i := 0 to EVENT_SLOTS-2 do
    events[i] := events[i+1];
  end;
  undefine events[EVENT_SLOTS-1];
  event_count := event_count - 1;

  switch e.kind
  case ACK:
    ack(e.qp, e.psn);
  case NAK:
    nak(e.qp, e.psn);
  case TIMEOUT:
    timeout(e.qp);
  end;
end;

-- entries keep their allowance
ruleset l: limit_t do
  rule "host writes INFLIGHT_LIMIT"
    RESENDS & l != limit
  ==>
    limit := l;
  end;
end;

-- retire
ruleset q: qp_t do
  rule "host writes RETIRE"
    RETIRES & retire_state = RETIRE_IDLE & host_phase[q] = LIVE
  ==>
  begin
    retire_state := RETIRE_OPEN;
    retire_qp := q;
    host_phase[q] := RETIRING;
  end;
end;

-- The retire passes the lookup again once the qp's fetch entry has gone.
rule "retire lookup"
  retire_state = RETIRE_OPEN |
  (retire_state = RETIRE_ASLEEP & !(fetch_valid & fetch_qp = retire_qp))
==>
var q: qp_t;
begin
  q := retire_qp;
  for i := 0 to INTAKE_SLOTS-1 do
    if i < intake_count & intake[i].qp = q then
      intake[i].dropped := true;
      intake[i].late := true;
    end;
  end;
  retire_passed[q] := true;

  if line_state = RESIDENT & line_qp = q then
    if window[q].present then
      leave(q);
    end;
    hot.credits := 0;
    hot.oldest := hot.next;
    spec[q] := hot;
    posted[q] := hot.next;
    resend := 0;
    line_state := INVALID;
    undefine line_qp;
    undefine hot;
    retire_state := RETIRE_ENDING;
  elsif fetch_valid & fetch_qp = q then
    retire_state := RETIRE_ASLEEP;
  else
    retire_state := RETIRE_ENDING;
  end;
end;

rule "retire ends"
  retire_state = RETIRE_ENDING & !write_back_unmoved(retire_qp)
==>
begin
  host_phase[retire_qp] := RETIRED;
  retire_state := RETIRE_IDLE;
  undefine retire_qp;
end;

-- after every request of the qp that moved has been performed
ruleset q: qp_t do
  rule "host sets up a new image"
    host_phase[q] = RETIRED & !request_moved(q)
  ==>
  begin
    host[q].next := 0;
    host[q].oldest := 0;
    host[q].credits := 0;
    spec[q] := host[q];
    for i := 0 to LINK_SLOTS-1 do
      if i < link_count & link[i].qp = q then
        link[i].stale := true;
      end;
    end;
    posted[q] := 0;
    retire_passed[q] := false;
    host_phase[q] := LIVE;
  end;
end;

-- core reset and start
rule "core reset"
  RETIRES & reset_left
==>
var n: 0..LINK_SLOTS;
begin
  reset_left := false;
  started := false;
  limit := LIMIT;
  undefine events;
  event_count := 0;
  resend := 0;
  undefine intake;
  intake_count := 0;
  line_state := INVALID;
  undefine line_qp;
  undefine hot;
  victim_pending := false;
  fetch_valid := false;
  undefine fetch_qp;
  undefine parked;
  parked_count := 0;

  -- requests that have not moved are lost
  n := moved_count();
  for i := 0 to LINK_SLOTS-1 do
    if i >= n then
      undefine link[i];
    end;
  end;
  link_count := n;

  -- a qp's context is its host image once the moved write-backs are performed
  for q: qp_t do
    undefine window[q];
    window[q].present := false;
    bitmap[q] := false;
    spec[q] := host[q];
    for i := 0 to LINK_SLOTS-1 do
      if i < link_count & link[i].kind = WRITE_BACK & link[i].qp = q then
        spec[q].next := link[i].psn;
        spec[q].oldest := link[i].psn;
        spec[q].credits := 0;
      end;
    end;
    posted[q] := spec[q].next;
  end;

  -- the host takes an open retire as ended
  if retire_state != RETIRE_IDLE then
    host_phase[retire_qp] := RETIRED;
    retire_state := RETIRE_IDLE;
    undefine retire_qp;
  end;
end;

rule "host writes start"
  !started & !fill_valid & !fetch_moved()
==>
begin
  started := true;
end;

-- ownership
invariant "resident entry on its own line"
  forall q: qp_t do
    window[q].present & window[q].resident -> line_holds(q)
  end;

invariant "non-resident entry only while fetching"
  forall q: qp_t do
    window[q].present & !window[q].resident -> fetch_valid & fetch_qp = q
  end;

invariant "one fetch per line"
  fetch_valid -> line_qp = fetch_qp & (line_state = WAITING | line_state = REPLAYING);

-- window bounds, against the highest limit since entries keep their allowance
invariant "allowance within credits and limit"
  forall q: qp_t do
    window[q].present & window[q].resident ->
      window[q].allowance <= hot.credits & window[q].allowance + inflight(hot) <= LIMIT
  end;

invariant "packets to resend are credits of the line"
  (line_state = RESIDENT | line_state = REPLAYING) -> resend <= hot.credits;

invariant "no packets to resend without a line"
  !(line_state = RESIDENT | line_state = REPLAYING) -> resend = 0;

invariant "in flight and packets to resend within the highest limit"
  (line_state = RESIDENT | line_state = REPLAYING) -> inflight(hot) + resend <= LIMIT;

-- data
invariant "resident line holds the qp state"
  forall q: qp_t do
    line_holds(q) -> hot = spec[q]
  end;

invariant "credits are the posted packets not yet sent"
  forall q: qp_t do
    (posted[q] - spec[q].next + PSN_MOD) % PSN_MOD = spec[q].credits &
    spec[q].credits + inflight(spec[q]) <= CREDIT_MAX
  end;

invariant "evicted qp is idle"
  forall q: qp_t do
    !line_holds(q) -> spec[q].credits = 0 & inflight(spec[q]) = 0
  end;

invariant "host image current once written back"
  forall q: qp_t do
    !line_holds(q) & !write_back_queued(q) & !retire_passed[q] -> host[q] = spec[q]
  end;

invariant "doorbells neither lost nor doubled"
  forall q: qp_t do
    ranks_exact(q)
  end;

-- progress
liveness "all posted work drains"
  intake_count = 0 & !fetch_valid & started & retire_state = RETIRE_IDLE &
  forall q: qp_t do
    spec[q].credits = 0 & inflight(spec[q]) = 0 & host_phase[q] = LIVE
  end;
