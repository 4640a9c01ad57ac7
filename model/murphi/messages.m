const
  PSN_MOD: 4;
  CREDIT_MAX: 3;
  LIMIT: 2;
  COUNT_MAX: 2;
  INTAKE_SLOTS: 2;
  PARKED_SLOTS: 2;
  LINK_SLOTS: 2;
  WINDOW_ENTRIES: 1;

type
  qp_t: scalarset(2);
  psn_t: 0..PSN_MOD-1;
  credit_t: 0..CREDIT_MAX;
  count_t: 1..COUNT_MAX;
  seq_t: 0..INTAKE_SLOTS+PARKED_SLOTS-1;
  allowance_t: 0..LIMIT;

  hot_t: record
    next: psn_t;
    oldest: psn_t;
    credits: credit_t;
  end;

  doorbell_t: record
    qp: qp_t;
    count: count_t;
    seq: seq_t;
  end;

  line_state_t: enum { INVALID, RESIDENT, WAITING, REPLAYING };
  request_kind_t: enum { WRITE_BACK, FETCH };

  request_t: record
    kind: request_kind_t;
    qp: qp_t;
    psn: psn_t;
    ready: boolean;
  end;

  entry_t: record
    present: boolean;
    resident: boolean;
    allowance: allowance_t;
  end;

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

  host: array [qp_t] of hot_t;
  window: array [qp_t] of entry_t;
  bitmap: array [qp_t] of boolean;

  -- reference state
  spec: array [qp_t] of hot_t;
  posted: array [qp_t] of psn_t;

function inflight(h: hot_t): psn_t;
begin
  return (h.next - h.oldest + PSN_MOD) % PSN_MOD;
end;

function room(h: hot_t): allowance_t;
begin
  if inflight(h) >= LIMIT then
    return 0;
  end;
  return LIMIT - inflight(h);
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

function ranked(q: qp_t; k: seq_t): 0..INTAKE_SLOTS+PARKED_SLOTS;
var n: 0..INTAKE_SLOTS+PARKED_SLOTS;
begin
  n := 0;
  for i := 0 to INTAKE_SLOTS-1 do
    if i < intake_count & intake[i].qp = q & intake[i].seq = k then
      n := n + 1;
    end;
  end;
  for i := 0 to PARKED_SLOTS-1 do
    if i < parked_count & parked[i].qp = q & parked[i].seq = k then
      n := n + 1;
    end;
  end;
  return n;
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
  for q: qp_t do
    host[q].next := 0;
    host[q].oldest := 0;
    host[q].credits := 0;
    spec[q] := host[q];
    undefine window[q];
    window[q].present := false;
    bitmap[q] := false;
    posted[q] := 0;
  end;
end;

-- host
ruleset q: qp_t; c: count_t do
  rule "host posts doorbell"
    intake_count < INTAKE_SLOTS
  ==>
    intake[intake_count].qp := q;
    intake[intake_count].count := c;
    intake[intake_count].seq := queued(q);
    intake_count := intake_count + 1;
  end;
end;

-- doorbell lookup at the intake head
rule "doorbell lookup"
  intake_count > 0 &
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
    assert link_count = 0 "request link busy at a new miss";
    if line_state = RESIDENT then
      link[link_count].kind := WRITE_BACK;
      link[link_count].qp := line_qp;
      link[link_count].ready := false;
      link_count := link_count + 1;
    end;
    link[link_count].kind := FETCH;
    link[link_count].qp := d.qp;
    link[link_count].ready := true;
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
  if link_count > 0 & link[0].kind = WRITE_BACK then
    assert !link[0].ready "second victim read";
    assert hot.credits = 0 & hot.next = hot.oldest "evicted line still has work";
    assert hot = spec[link[0].qp] "victim hot word is not the qp's state";
    link[0].psn := hot.next;
    link[0].ready := true;
  end;
  undefine hot;
  victim_pending := false;
  if !window[line_qp].present & window_used() < WINDOW_ENTRIES then
    insert(line_qp, false, 0);
  end;
end;

-- context dma, in link order
rule "context dma"
  link_count > 0 & link[0].ready
==>
var r: request_t;
begin
  r := link[0];
  for i := 0 to LINK_SLOTS-2 do
    link[i] := link[i+1];
  end;
  undefine link[LINK_SLOTS-1];
  link_count := link_count - 1;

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
  assert fetch_valid & fetch_qp = q "fill without a fetch entry";
  assert line_state = WAITING & line_qp = q "fill of a line that is not waiting";
  assert fill_hot = spec[q] "fill returned stale context";
  hot := fill_hot;
  line_state := REPLAYING;
  if window[q].present then
    window[q].resident := true;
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
    window[q].allowance := window[q].allowance - 1;
    if window[q].allowance = 0 then
      leave(q);
      if hot.credits > 0 & room(hot) > 0 then
        bitmap[q] := true;
      end;
    end;
  end;
end;

-- receive engine events, any psn
ruleset q: qp_t; p: psn_t do
  rule "ack"
    true
  ==>
  begin
    if line_holds(q) then
      if (p - hot.oldest + PSN_MOD) % PSN_MOD < inflight(hot) then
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

  rule "nak"
    true
  ==>
  begin
    if line_holds(q) then
      if (p - hot.oldest + PSN_MOD) % PSN_MOD < inflight(hot) then
        rewind(q, p);
      end;
    else
      assert inflight(spec[q]) = 0 "event miss with packets in flight";
    end;
  end;
end;

ruleset q: qp_t do
  rule "timeout"
    true
  ==>
  begin
    if line_holds(q) then
      if inflight(hot) > 0 then
        rewind(q, hot.oldest);
      end;
    else
      assert inflight(spec[q]) = 0 "event miss with packets in flight";
    end;
  end;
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

-- window bounds
invariant "allowance within credits and limit"
  forall q: qp_t do
    window[q].present & window[q].resident ->
      window[q].allowance <= hot.credits & window[q].allowance + inflight(hot) <= LIMIT
  end;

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
    !line_holds(q) & !write_back_queued(q) -> host[q] = spec[q]
  end;

invariant "doorbells neither lost nor doubled"
  forall q: qp_t do
    forall k: seq_t do
      ranked(q, k) = (k < queued(q) ? 1 : 0)
    end
  end;

-- progress
liveness "all posted work drains"
  intake_count = 0 & !fetch_valid &
  forall q: qp_t do
    spec[q].credits = 0 & inflight(spec[q]) = 0
  end;
