const
  LIMIT: 2;
  CREDIT_MAX: 2;
  WAIT_FORCE: 7;
  PARKED_SLOTS: 2;

type
  qp_t: scalarset(3);
  way_t: 0..1;
  credit_t: 0..CREDIT_MAX;
  inflight_t: 0..LIMIT;
  wait_t: 0..WAIT_FORCE+2;
  input_t: enum { IDLE, DOORBELL, ACK };
  side_kind_t: enum { CREDIT, EVENT, VICTIM, FILL };

  hot_t: record
    credits: credit_t;
    inflight: inflight_t;
  end;

  tag_t: record
    valid: boolean;
    qp: qp_t;
  end;

  lookup_t: record
    valid: boolean;
    kind: input_t;
    qp: qp_t;
    stale: boolean;
    word: array [way_t] of tag_t;
  end;

  side_t: record
    valid: boolean;
    kind: side_kind_t;
    qp: qp_t;
    line: way_t;
    final: boolean;
    wait: wait_t;
  end;

  grant_t: record
    valid: boolean;
    qp: qp_t;
    line: way_t;
    last: boolean;
  end;

  stage_t: record
    valid: boolean;
    line: way_t;
    issue: boolean;
    issue_qp: qp_t;
    side: boolean;
    kind: side_kind_t;
    qp: qp_t;
    final: boolean;
    data: hot_t;
  end;

  result_t: record
    valid: boolean;
    line: way_t;
    hot: hot_t;
    window_op: boolean;
    kind: side_kind_t;
    qp: qp_t;
    final: boolean;
    credits_true: credit_t;
    room_true: inflight_t;
  end;

  entry_t: record
    present: boolean;
    resident: boolean;
    line: way_t;
    allowance: inflight_t;
  end;

  flags_t: record
    windowed: boolean;
    credits: boolean;
    inflight: boolean;
    filling: boolean;
  end;

  line_report_t: record
    valid: boolean;
    line: way_t;
  end;

var
  -- tags
  tag: array [way_t] of tag_t;
  lookup: lookup_t;

  -- line state flops
  flags: array [way_t] of flags_t;
  insert_out: line_report_t;
  leave_out: line_report_t;

  -- fetch entry
  fetch_valid: boolean;
  fetch_qp: qp_t;
  fetch_line: way_t;
  fetch_parked: 0..PARKED_SLOTS;
  fetch_arrived: boolean;
  fetch_filled: boolean;

  -- bank pipe
  side: side_t;
  grant: grant_t;
  p1: stage_t;
  result: result_t;
  hot: array [way_t] of hot_t;

  window: array [qp_t] of entry_t;

  -- reference state
  owner: array [way_t] of tag_t;
  pending: array [qp_t] of 0..PARKED_SLOTS+3;

function min2(a: credit_t; b: credit_t): credit_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function room(h: hot_t): inflight_t;
begin
  return LIMIT - h.inflight;
end;

-- valid bits are flops, tag words come from the macro read
function hit_way(q: qp_t): 0..2;
begin
  for w: way_t do
    if tag[w].valid & !isundefined(lookup.word[w].qp) & lookup.word[w].qp = q then
      return w;
    end;
  end;
  return 2;
end;

-- victim exclusion as the miss handler sees it
function pinned(w: way_t): boolean;
begin
  return flags[w].windowed | flags[w].credits | flags[w].inflight | flags[w].filling |
         (side.valid & side.line = w) |
         (grant.valid & grant.line = w) |
         (p1.valid & p1.line = w) |
         (result.valid & result.line = w);
end;

function issues_pending(w: way_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if grant.valid & grant.line = w then
    n := n + 1;
  end;
  if p1.valid & p1.issue & p1.line = w then
    n := n + 1;
  end;
  return n;
end;

function queued(q: qp_t): 0..PARKED_SLOTS+3;
var n: 0..PARKED_SLOTS+3;
begin
  n := 0;
  if lookup.valid & lookup.kind = DOORBELL & lookup.qp = q then
    n := n + 1;
  end;
  if side.valid & side.kind = CREDIT & side.qp = q then
    n := n + 1;
  end;
  if p1.valid & p1.side & p1.kind = CREDIT & p1.qp = q then
    n := n + 1;
  end;
  if fetch_valid & fetch_qp = q then
    n := n + fetch_parked;
  end;
  return n;
end;

procedure leave(q: qp_t);
begin
  undefine window[q];
  window[q].present := false;
end;

-- one core clock; inputs are the lookup request, the pick and the fill return
procedure cycle(input: input_t; input_qp: qp_t; pick: boolean; pick_qp: qp_t; fill_return: boolean);
var
  block: boolean;
  data: hot_t;
  next_hot: hot_t;
  next_p1: stage_t;
  next_result: result_t;
  next_grant: grant_t;
  next_insert: line_report_t;
  next_leave: line_report_t;
  tag_write: boolean;
  take_side: boolean;
  side_free: boolean;
  q: qp_t;
  w: 0..2;
  k: 0..1;
  add: inflight_t;
  grantable: credit_t;
  victim: 0..2;
  pin: array [way_t] of boolean;
  read_word: array [way_t] of tag_t;
  fill_tag: boolean;
  credits_true: credit_t;
  room_true: inflight_t;
begin
  for v: way_t do
    pin[v] := pinned(v);
  end;
  read_word := tag;
  undefine next_p1;
  undefine next_result;
  undefine next_grant;
  undefine next_insert;
  undefine next_leave;
  next_p1.valid := false;
  next_result.valid := false;
  next_grant.valid := false;
  next_insert.valid := false;
  next_leave.valid := false;
  tag_write := false;
  fill_tag := false;

  -- line state from last cycle's window reports
  if insert_out.valid then
    flags[insert_out.line].windowed := true;
  end;
  if leave_out.valid then
    flags[leave_out.line].windowed := false;
  end;
  if grant.valid & grant.last then
    flags[grant.line].windowed := false;
  end;

  -- bank arbitration: the issue goes, a side op of another line waits
  block := side.valid & side.wait >= WAIT_FORCE;
  take_side := false;
  if grant.valid then
    next_p1.valid := true;
    next_p1.line := grant.line;
    next_p1.issue := true;
    next_p1.issue_qp := grant.qp;
    next_p1.side := false;
    if side.valid & side.line = grant.line then
      assert side.kind = CREDIT | side.kind = EVENT "issue meets a victim or fill op";
      take_side := true;
    end;
  elsif side.valid then
    next_p1.valid := true;
    next_p1.line := side.line;
    next_p1.issue := false;
    take_side := true;
  end;
  if take_side then
    next_p1.side := true;
    next_p1.kind := side.kind;
    next_p1.qp := side.qp;
    next_p1.final := side.final;
    if side.kind = FILL then
      fill_tag := true;
    end;
  end;
  -- macro read returns the word before this edge's write
  if next_p1.valid then
    next_p1.data := hot[next_p1.line];
  end;

  -- p1: forward, compute, write
  if p1.valid then
    if result.valid & result.line = p1.line then
      data := result.hot;
    else
      data := p1.data;
    end;
    assert data = hot[p1.line] "p1 read a stale hot word";
    next_hot := data;
    next_result.valid := true;
    next_result.line := p1.line;
    next_result.window_op := false;

    if p1.issue then
      assert owner[p1.line].valid & owner[p1.line].qp = p1.issue_qp "issue on another qp's context";
      assert next_hot.credits > 0 "issue of a packet never posted";
      assert next_hot.inflight < LIMIT "in-flight limit passed";
      next_hot.credits := next_hot.credits - 1;
      next_hot.inflight := next_hot.inflight + 1;
    end;

    if p1.side then
      switch p1.kind
      case CREDIT:
        assert owner[p1.line].valid & owner[p1.line].qp = p1.qp "credit add on another qp's context";
        pending[p1.qp] := pending[p1.qp] - 1;
        if next_hot.credits + next_hot.inflight + 1 <= CREDIT_MAX then
          next_hot.credits := next_hot.credits + 1;
          next_result.window_op := true;
        end;
      case EVENT:
        assert owner[p1.line].valid & owner[p1.line].qp = p1.qp "ack on another qp's context";
        if next_hot.inflight > 0 then
          next_hot.inflight := next_hot.inflight - 1;
        end;
      case VICTIM:
        assert next_hot.credits = 0 & next_hot.inflight = 0 "victim still has work";
        undefine owner[p1.line];
        owner[p1.line].valid := false;
        next_result.window_op := true;
      case FILL:
        next_hot.credits := 0;
        next_hot.inflight := 0;
        owner[p1.line].valid := true;
        owner[p1.line].qp := p1.qp;
        next_result.window_op := true;
      end;
      next_result.kind := p1.kind;
      next_result.qp := p1.qp;
      next_result.final := p1.final;

      -- k correction for issues of this line picked but not yet computed
      k := 0;
      if grant.valid & grant.line = p1.line then
        k := 1;
      end;
      if next_hot.credits >= k then
        next_result.credits_true := next_hot.credits - k;
      else
        next_result.credits_true := 0;
      end;
      if next_hot.inflight + k <= LIMIT then
        next_result.room_true := LIMIT - (next_hot.inflight + k);
      else
        next_result.room_true := 0;
      end;
    end;

    hot[p1.line] := next_hot;
    next_result.hot := next_hot;
    flags[p1.line].credits := next_hot.credits != 0;
    flags[p1.line].inflight := next_hot.inflight != 0;
  end;

  -- window: result port and pick in one cycle
  if result.valid & result.window_op then
    q := result.qp;
    credits_true := result.credits_true;
    room_true := result.room_true;

    -- a pick of this line in the cycle of p1 is in the grant register now and not in k
    if grant.valid & grant.line = result.line then
      if credits_true > 0 then
        credits_true := credits_true - 1;
      end;
      if room_true > 0 then
        room_true := room_true - 1;
      end;
    end;

    if result.kind = CREDIT then
      if window[q].present then
        assert window[q].resident "credit merge into a non-resident entry";
        add := 0;
        if room_true > window[q].allowance then
          add := room_true - window[q].allowance;
          if add > 1 then
            add := 1;
          end;
        end;
        window[q].allowance := window[q].allowance + add;
        if result.final & window[q].allowance = 0 & !(pick & pick_qp = q) then
          leave(q);
          next_leave.valid := true;
          next_leave.line := result.line;
        end;
      else
        grantable := min2(credits_true, room_true);
        if grantable > 0 then
          window[q].present := true;
          window[q].resident := true;
          window[q].line := result.line;
          window[q].allowance := grantable;
          next_insert.valid := true;
          next_insert.line := result.line;
        end;
      end;
    -- fill match from the result stage keeps it behind the victim insert
    elsif result.kind = FILL then
      if window[q].present then
        window[q].resident := true;
      end;
    elsif result.kind = VICTIM then
      if !window[q].present then
        window[q].present := true;
        window[q].resident := false;
        window[q].line := result.line;
        window[q].allowance := 0;
        next_insert.valid := true;
        next_insert.line := result.line;
      end;
    end;
  end;

  if pick then
    assert !block "pick while the bank is blocked";
    next_grant.valid := true;
    next_grant.qp := pick_qp;
    next_grant.line := window[pick_qp].line;
    window[pick_qp].allowance := window[pick_qp].allowance - 1;
    next_grant.last := window[pick_qp].allowance = 0;
    if next_grant.last then
      leave(pick_qp);
    end;
  end;

  -- side register drains or ages
  if take_side then
    undefine side;
    side.valid := false;
  elsif side.valid then
    side.wait := side.wait + 1;
  end;
  side_free := !side.valid;

  -- fill return and the fill op
  if fill_return then
    fetch_arrived := true;
  end;
  if side_free & fetch_valid & fetch_arrived & !fetch_filled then
    side.valid := true;
    side.kind := FILL;
    side.qp := fetch_qp;
    side.line := fetch_line;
    side.final := false;
    side.wait := 0;
    fetch_filled := true;
    side_free := false;
  end;

  -- tag compare of the lookup read last cycle
  if lookup.valid & !lookup.stale & side_free then
    q := lookup.qp;
    w := hit_way(q);
    if lookup.kind = ACK then
      if w != 2 & !flags[w].filling then
        side.valid := true;
        side.kind := EVENT;
        side.qp := q;
        side.line := w;
        side.final := false;
        side.wait := 0;
        side_free := false;
      end;
      undefine lookup;
      lookup.valid := false;
    elsif (w != 2 & flags[w].filling) | (fetch_valid & fetch_qp = q) then
      -- park behind the fill and its replays, or retry when full
      if fetch_parked < PARKED_SLOTS then
        assert fetch_valid & fetch_qp = q "park without a fetch entry";
        fetch_parked := fetch_parked + 1;
        undefine lookup;
        lookup.valid := false;
      else
        lookup.stale := true;
      end;
    elsif w != 2 then
      side.valid := true;
      side.kind := CREDIT;
      side.qp := q;
      side.line := w;
      side.final := true;
      side.wait := 0;
      side_free := false;
      undefine lookup;
      lookup.valid := false;
    else
      victim := 2;
      if !fetch_valid then
        for v: way_t do
          if victim = 2 & !pin[v] then
            victim := v;
          end;
        end;
      end;
      if victim = 2 then
        lookup.stale := true;
      else
        fetch_valid := true;
        fetch_qp := q;
        fetch_line := victim;
        fetch_parked := 1;
        fetch_arrived := false;
        fetch_filled := false;
        flags[victim].filling := true;
        tag[victim].valid := false;
        tag_write := true;
        side.valid := true;
        side.kind := VICTIM;
        side.qp := q;
        side.line := victim;
        side.final := false;
        side.wait := 0;
        side_free := false;
        undefine lookup;
        lookup.valid := false;
      end;
    end;
  elsif lookup.valid & !lookup.stale then
    lookup.stale := true;
  end;

  -- fill tag write lands after this cycle's compare
  if fill_tag then
    tag[next_p1.line].valid := true;
    tag[next_p1.line].qp := next_p1.qp;
    tag_write := true;
  end;

  -- replays of parked doorbells after the fill op
  if side_free & fetch_valid & fetch_filled & fetch_parked > 0 then
    side.valid := true;
    side.kind := CREDIT;
    side.qp := fetch_qp;
    side.line := fetch_line;
    side.wait := 0;
    fetch_parked := fetch_parked - 1;
    side.final := fetch_parked = 0;
    if side.final then
      flags[fetch_line].filling := false;
      fetch_valid := false;
      undefine fetch_qp;
      undefine fetch_line;
      fetch_arrived := false;
      fetch_filled := false;
    end;
  end;

  -- tag read for a replay or a new request
  if lookup.valid & lookup.stale then
    lookup.stale := tag_write;
    lookup.word := read_word;
  elsif !lookup.valid & input != IDLE then
    lookup.valid := true;
    lookup.kind := input;
    lookup.qp := input_qp;
    lookup.stale := tag_write;
    lookup.word := read_word;
    if input = DOORBELL then
      pending[input_qp] := pending[input_qp] + 1;
    end;
  elsif lookup.valid & tag_write then
    lookup.stale := true;
  end;

  p1 := next_p1;
  result := next_result;
  grant := next_grant;
  insert_out := next_insert;
  leave_out := next_leave;
end;

startstate
begin
  for w: way_t do
    undefine tag[w];
    tag[w].valid := false;
    undefine owner[w];
    owner[w].valid := false;
    flags[w].windowed := false;
    flags[w].credits := false;
    flags[w].inflight := false;
    flags[w].filling := false;
    hot[w].credits := 0;
    hot[w].inflight := 0;
  end;
  undefine lookup;
  lookup.valid := false;
  undefine insert_out;
  insert_out.valid := false;
  undefine leave_out;
  leave_out.valid := false;
  fetch_valid := false;
  undefine fetch_qp;
  undefine fetch_line;
  fetch_parked := 0;
  fetch_arrived := false;
  fetch_filled := false;
  undefine side;
  side.valid := false;
  undefine grant;
  grant.valid := false;
  undefine p1;
  p1.valid := false;
  undefine result;
  result.valid := false;
  for q: qp_t do
    undefine window[q];
    window[q].present := false;
    pending[q] := 0;
  end;
end;

ruleset input: input_t; input_qp: qp_t; pick_qp: qp_t; fill_return: boolean do
  rule "cycle with pick"
    window[pick_qp].present & window[pick_qp].resident & window[pick_qp].allowance > 0 &
    !(side.valid & side.wait >= WAIT_FORCE) &
    (input != IDLE | input_qp = pick_qp) &
    (fill_return -> fetch_valid & !fetch_arrived)
  ==>
    cycle(input, input_qp, true, pick_qp, fill_return);
  end;

  rule "cycle without pick"
    input_qp = pick_qp &
    (fill_return -> fetch_valid & !fetch_arrived)
  ==>
    cycle(input, input_qp, false, pick_qp, fill_return);
  end;
end;

-- ownership
invariant "one line per qp"
  forall v: way_t do
    forall w: way_t do
      v != w & tag[v].valid & tag[w].valid -> tag[v].qp != tag[w].qp
    end
  end;

invariant "resident entry on its qp's line"
  forall q: qp_t do
    window[q].present & window[q].resident ->
      tag[window[q].line].valid & tag[window[q].line].qp = q
  end;

invariant "non-resident entry only while its fetch is open"
  forall q: qp_t do
    window[q].present & !window[q].resident ->
      (fetch_valid & fetch_qp = q) |
      (p1.valid & p1.side & p1.kind = FILL & p1.qp = q) |
      (result.valid & result.kind = FILL & result.qp = q)
  end;

-- window bounds against the hot word, picks counted as issued
invariant "allowance within credits and limit"
  forall q: qp_t do
    window[q].present & window[q].resident ->
      window[q].allowance + issues_pending(window[q].line) <= hot[window[q].line].credits &
      window[q].allowance + issues_pending(window[q].line) + hot[window[q].line].inflight <= LIMIT
  end;

-- side op bound
invariant "side op served within eight cycles"
  side.valid -> side.wait <= WAIT_FORCE + 1;

-- doorbells
invariant "doorbells neither lost nor doubled"
  forall q: qp_t do
    pending[q] = queued(q)
  end;
