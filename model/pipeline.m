-- SIZE
const
  PORT_COUNT: 2;                         -- port 0 on the west side, 1 east
  LINE_COUNT: 3;                         -- all in the one set
  WAY_COUNT: 2;
  TRACKER_COUNT: 2;
  REPLAY_COUNT: 2;
  COMPLETION_COUNT: 2;
  AHEAD_LIMIT: 3;
  REQUEST_LIMIT: 4;                      -- requests before the bank drains

-- CHECK SWITCHES
-- Each switch is true in the checked model. Setting one false gives a known
-- broken variant that must fail.
  FORWARD_SAME_CYCLE: true;              -- S5 sees the write issued at S3 now
  FORWARD_CLEAR: true;                   -- S5 sees clear-busy writes
  RECHECK_ON_INSERT: true;               -- replay entry checks its wait again
  RESERVE_IN_FLIGHT: true;               -- slot counts include S4 to S6

type
  port_t: 0..PORT_COUNT-1;
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAY_COUNT-1;
  way_choice_t: 0..WAY_COUNT;            -- WAY_COUNT means none
  tracker_t: 0..TRACKER_COUNT-1;
  tracker_choice_t: 0..TRACKER_COUNT;    -- TRACKER_COUNT means none
  replay_t: 0..REPLAY_COUNT-1;
  replay_choice_t: 0..REPLAY_COUNT;      -- REPLAY_COUNT means none
  ahead_t: 0..AHEAD_LIMIT;

  opcode_t: enum { RD_SHARED, WR_OWN, EVICT };
  access_t: enum { A_NONE, A_LOOKUP, A_UPDATE, A_CLEAR };
  action_t: enum { ACT_NONE, ACT_COMPLETE, ACT_WAIT };
  reason_t: enum { R_TRACKER, R_ANY_TRACKER, R_WAY, R_ORDER };
  tracker_state_t: enum { T_IDLE, T_ACTIVE, T_DONE };
  kind_t: enum { K_WRITE, K_EVICT };
  replay_state_t: enum { E_FREE, E_WAITING, E_READY, E_FLIGHT };

  entry_t: record
    valid: boolean;
    line: line_t;
    sharers: array[port_t] of boolean;
    busy: boolean;
  end;

  set_t: array[way_t] of entry_t;

  -- ahead counts this port's older requests to the same line not yet applied
  request_t: record
    port: port_t;
    line: line_t;
    opcode: opcode_t;
    ahead: ahead_t;
    replayed: boolean;
    slot: replay_t;                      -- its replay entry when replayed
  end;

  stage_t: record
    access: access_t;
    request: request_t;                  -- lookup
    read: set_t;                         -- lookup, data at S4 and S5
    way: way_t;                          -- update or clear
    data: entry_t;
  end;

  decision_t: record
    action: action_t;
    request: request_t;
    reason: reason_t;
    tracker: tracker_t;
    update: boolean;
    way: way_t;
    data: entry_t;
  end;

  tracker_record_t: record
    state: tracker_state_t;
    kind: kind_t;
    way: way_t;
    line: line_t;
    requester: port_t;
  end;

  replay_entry_t: record
    state: replay_state_t;
    request: request_t;
    reason: reason_t;
    tracker: tracker_t;
    rank: replay_t;                      -- 0 is the oldest
  end;

  input_t: record
    valid: boolean;
    request: request_t;
  end;

var
  table: set_t;                          -- the SRAM ways
  expected: set_t;                       -- the table as decided so far
  s4: stage_t;
  s5: stage_t;
  s6: decision_t;
  tracker: array[tracker_t] of tracker_record_t;
  replay: array[replay_t] of replay_entry_t;
  completions: 0..COMPLETION_COUNT;
  input: array[port_t] of input_t;
  turn: port_t;
  offered: 0..REQUEST_LIMIT;

-- ENTRIES
procedure make_invalid(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.line = b.line & a.busy = b.busy &
         forall p: port_t do a.sharers[p] = b.sharers[p] end;
end;

function sharer_count(e: entry_t): 0..PORT_COUNT;
var count: 0..PORT_COUNT;
begin
  count := 0;
  for p: port_t do
    if e.sharers[p] then
      count := count + 1;
    end;
  end;
  return count;
end;

function empty_stage(): stage_t;
var s: stage_t;
begin
  undefine s;
  s.access := A_NONE;
  return s;
end;

-- REQUEST ORDER
function replay_used(): 0..REPLAY_COUNT;
var count: 0..REPLAY_COUNT;
begin
  count := 0;
  for e: replay_t do
    if replay[e].state != E_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function outstanding(p: port_t; l: line_t): 0..8;
var count: 0..8;
begin
  count := 0;
  for e: replay_t do
    if replay[e].state != E_FREE then
      if replay[e].request.port = p & replay[e].request.line = l &
         !((s6.action = ACT_COMPLETE | (s6.action = ACT_NONE & s6.update)) &
           s6.request.replayed & s6.request.slot = e) then
        count := count + 1;
      end;
    end;
  end;
  if s4.access = A_LOOKUP then
    if !s4.request.replayed & s4.request.port = p & s4.request.line = l then
      count := count + 1;
    end;
  end;
  if s5.access = A_LOOKUP then
    if !s5.request.replayed & s5.request.port = p & s5.request.line = l then
      count := count + 1;
    end;
  end;
  if s6.action = ACT_WAIT then
    if !s6.request.replayed & s6.request.port = p & s6.request.line = l then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure older_applied(var r: request_t; p: port_t; l: line_t);
begin
  if r.port = p & r.line = l & r.ahead > 0 then
    r.ahead := r.ahead - 1;
  end;
end;

-- The decided request must be the oldest of its port to its line.
procedure applied(r: request_t);
begin
  assert r.ahead = 0 "one port's requests to one line applied out of order";
  for e: replay_t do
    if replay[e].state != E_FREE then
      older_applied(replay[e].request, r.port, r.line);
    end;
  end;
  if s4.access = A_LOOKUP then
    older_applied(s4.request, r.port, r.line);
  end;
  if s6.action = ACT_WAIT then
    older_applied(s6.request, r.port, r.line);
  end;
  for p: port_t do
    if input[p].valid then
      older_applied(input[p].request, r.port, r.line);
    end;
  end;
end;

-- REPLAY BUFFER
procedure replay_free(e: replay_t);
begin
  for o: replay_t do
    if replay[o].state != E_FREE & replay[o].rank > replay[e].rank then
      replay[o].rank := replay[o].rank - 1;
    end;
  end;
  undefine replay[e];
  replay[e].state := E_FREE;
end;

function line_waits(l: line_t): boolean;
begin
  return exists e: replay_t do replay[e].state != E_FREE & replay[e].request.line = l end;
end;

function eligible(e: replay_t): boolean;
begin
  return replay[e].state = E_READY &
         forall o: replay_t do
           replay[o].state = E_FREE | o = e |
           replay[o].request.line != replay[e].request.line |
           replay[o].rank > replay[e].rank
         end;
end;

-- A wait is over when the awaited event has happened already or happens in
-- this cycle's clear-busy write.
function wait_over(e: replay_t; cleared: tracker_choice_t): boolean;
begin
  switch replay[e].reason
  case R_ORDER:
    return true;
  case R_TRACKER:
    return cleared = replay[e].tracker | tracker[replay[e].tracker].state = T_IDLE;
  case R_ANY_TRACKER:
    return cleared != TRACKER_COUNT | exists o: tracker_t do tracker[o].state = T_IDLE end;
  case R_WAY:
    return cleared != TRACKER_COUNT;
  endswitch;
  return false;
end;

procedure wake(cleared: tracker_t);
begin
  for e: replay_t do
    if replay[e].state = E_WAITING then
      if replay[e].reason != R_TRACKER | replay[e].tracker = cleared then
        replay[e].state := E_READY;
        undefine replay[e].tracker;
      end;
    end;
  end;
end;

-- TRACKERS
function free_tracker(): tracker_choice_t;
begin
  for t: tracker_t do
    if tracker[t].state = T_IDLE then
      return t;
    end;
  end;
  return TRACKER_COUNT;
end;

function way_owner(w: way_t): tracker_choice_t;
begin
  for t: tracker_t do
    if tracker[t].state != T_IDLE & tracker[t].way = w then
      return t;
    end;
  end;
  return TRACKER_COUNT;
end;

-- S5 DECISION
procedure decide(r: request_t; view: set_t; var d: decision_t);
var hit: way_choice_t;
var w: way_choice_t;
var t: tracker_choice_t;
var e: entry_t;
begin
  undefine d;
  d.action := ACT_NONE;
  d.request := r;
  d.update := false;

  -- ORDER BEHIND WAITING REQUESTS
  if !r.replayed & line_waits(r.line) then
    d.action := ACT_WAIT;
    d.reason := R_ORDER;
    return;
  end;

  -- HIT
  hit := WAY_COUNT;
  for x: way_t do
    if view[x].valid then
      if view[x].line = r.line then
        hit := x;
      end;
    end;
  end;
  if hit != WAY_COUNT then
    if view[hit].busy then
      t := way_owner(hit);
      assert t != TRACKER_COUNT "busy way without a tracker";
      d.action := ACT_WAIT;
      d.reason := R_TRACKER;
      d.tracker := t;
      return;
    end;
    e := view[hit];
    switch r.opcode
    case EVICT:
      e.sharers[r.port] := false;
      if sharer_count(e) = 0 then
        make_invalid(e);
      end;
    case RD_SHARED:
      e.sharers[r.port] := true;
    case WR_OWN:
      e.sharers[r.port] := false;
      if sharer_count(e) = 0 then
        e.sharers[r.port] := true;
      else
        t := free_tracker();
        if t = TRACKER_COUNT then
          d.action := ACT_WAIT;
          d.reason := R_ANY_TRACKER;
          return;
        end;
        e.sharers[r.port] := true;
        e.busy := true;
        tracker[t].state := T_ACTIVE;
        tracker[t].kind := K_WRITE;
        tracker[t].way := hit;
        tracker[t].line := r.line;
        tracker[t].requester := r.port;
      end;
    endswitch;
    applied(r);
    d.update := true;
    d.way := hit;
    d.data := e;
    if !(r.opcode = WR_OWN & e.busy) then
      d.action := ACT_COMPLETE;
    end;
    return;
  end;

  -- MISS
  if r.opcode = EVICT then
    applied(r);
    d.action := ACT_COMPLETE;
    return;
  end;
  w := WAY_COUNT;
  for x: way_t do
    if w = WAY_COUNT & !view[x].valid then
      w := x;
    end;
  end;
  if w = WAY_COUNT then
    for x: way_t do
      if !view[x].busy then
        if w = WAY_COUNT then
          w := x;
        elsif sharer_count(view[x]) < sharer_count(view[w]) then
          w := x;
        end;
      end;
    end;
    if w = WAY_COUNT then
      d.action := ACT_WAIT;
      d.reason := R_WAY;
      return;
    end;
    if sharer_count(view[w]) > 0 then
      t := free_tracker();
      if t = TRACKER_COUNT then
        d.action := ACT_WAIT;
        d.reason := R_ANY_TRACKER;
        return;
      end;
      tracker[t].state := T_ACTIVE;
      tracker[t].kind := K_EVICT;
      tracker[t].way := w;
      tracker[t].line := view[w].line;
      undefine tracker[t].requester;
      d.update := true;
      d.way := w;
      d.data := view[w];
      d.data.busy := true;
      d.action := ACT_WAIT;
      d.reason := R_TRACKER;
      d.tracker := t;
      return;
    end;
  end;
  applied(r);
  undefine e;
  e.valid := true;
  e.line := r.line;
  for p: port_t do
    e.sharers[p] := p = r.port;
  end;
  e.busy := false;
  d.update := true;
  d.way := w;
  d.data := e;
  d.action := ACT_COMPLETE;
end;

-- START
startstate "reset"
begin
  undefine table;
  for w: way_t do
    make_invalid(table[w]);
  end;
  expected := table;
  s4 := empty_stage();
  s5 := empty_stage();
  undefine s6;
  s6.action := ACT_NONE;
  s6.update := false;
  undefine tracker;
  for t: tracker_t do
    tracker[t].state := T_IDLE;
  end;
  undefine replay;
  for e: replay_t do
    replay[e].state := E_FREE;
  end;
  completions := 0;
  undefine input;
  for p: port_t do
    input[p].valid := false;
  end;
  turn := 0;
  offered := 0;
end;

-- ENVIRONMENT
ruleset p: port_t; l: line_t; opcode: opcode_t do
rule "request reaches side FIFO"
  !input[p].valid & outstanding(p, l) <= AHEAD_LIMIT & offered < REQUEST_LIMIT
==>
begin
  offered := offered + 1;
  input[p].valid := true;
  input[p].request.port := p;
  input[p].request.line := l;
  input[p].request.opcode := opcode;
  input[p].request.ahead := outstanding(p, l);
  input[p].request.replayed := false;
  undefine input[p].request.slot;
end;
end;

ruleset t: tracker_t do
rule "tracker collects its acknowledgments"
  tracker[t].state = T_ACTIVE
==>
begin
  tracker[t].state := T_DONE;
end;
end;

rule "port takes completion"
  completions > 0
==>
begin
  completions := completions - 1;
end;

function quiet(): boolean;
begin
  return !input[0].valid & !input[1].valid &
         s4.access = A_NONE & s5.access = A_NONE & s6.action = ACT_NONE & !s6.update &
         forall e: replay_t do replay[e].state = E_FREE end;
end;

-- The workload starts again once the bank has drained, so that a bank that
-- stops shows up as a deadlock.
rule "next workload"
  offered = REQUEST_LIMIT & quiet() & completions = 0 &
  forall t: tracker_t do tracker[t].state = T_IDLE end
==>
begin
  offered := 0;
end;

-- CLOCK
rule "clock"
  true
==>
var s3: stage_t;
var view: set_t;
var next: decision_t;
var cleared: tracker_choice_t;
var t: tracker_choice_t;
var pick: replay_choice_t;
var replay_needed: 0..REPLAY_COUNT + 4;
var completion_needed: 0..COMPLETION_COUNT + 4;
var p: port_t;
begin
  s3 := empty_stage();
  cleared := TRACKER_COUNT;

  -- S3 WRITE
  if s6.update then
    s3.access := A_UPDATE;
    s3.way := s6.way;
    s3.data := s6.data;
  else
    t := TRACKER_COUNT;
    for o: tracker_t do
      if t = TRACKER_COUNT & tracker[o].state = T_DONE then
        t := o;
      end;
    end;
    if t != TRACKER_COUNT then
      s3.access := A_CLEAR;
      s3.way := tracker[t].way;
      if tracker[t].kind = K_WRITE then
        s3.data.valid := true;
        s3.data.line := tracker[t].line;
        for o: port_t do
          s3.data.sharers[o] := o = tracker[t].requester;
        end;
        s3.data.busy := false;
      else
        make_invalid(s3.data);
      end;
      expected[s3.way] := s3.data;
      undefine tracker[t];
      tracker[t].state := T_IDLE;
      cleared := t;
      wake(t);
    end;
  end;

  -- S6 RESULT
  switch s6.action
  case ACT_COMPLETE:
    assert completions < COMPLETION_COUNT "completion FIFO overflow";
    completions := completions + 1;
    if s6.request.replayed then
      replay_free(s6.request.slot);
    end;
  case ACT_WAIT:
    if s6.request.replayed then
      pick := s6.request.slot;
    else
      pick := REPLAY_COUNT;
      for e: replay_t do
        if pick = REPLAY_COUNT & replay[e].state = E_FREE then
          pick := e;
        end;
      end;
      assert pick != REPLAY_COUNT "replay buffer overflow";
      replay[pick].rank := replay_used();
    end;
    replay[pick].request := s6.request;
    replay[pick].request.replayed := true;
    replay[pick].request.slot := pick;
    replay[pick].reason := s6.reason;
    if s6.reason = R_TRACKER then
      replay[pick].tracker := s6.tracker;
    else
      undefine replay[pick].tracker;
    end;
    replay[pick].state := E_WAITING;
    if RECHECK_ON_INSERT | s6.reason = R_ORDER then
      if wait_over(pick, cleared) then
        replay[pick].state := E_READY;
        undefine replay[pick].tracker;
      end;
    end;
  case ACT_NONE:
    if s6.update then
      if s6.request.replayed then
        replay_free(s6.request.slot);
      end;
    end;
  endswitch;

  -- S5 COMPARE
  undefine next;
  next.action := ACT_NONE;
  next.update := false;
  if s5.access = A_LOOKUP then
    view := s5.read;
    if s4.access = A_UPDATE | (s4.access = A_CLEAR & FORWARD_CLEAR) then
      view[s4.way] := s4.data;
    end;
    if FORWARD_SAME_CYCLE then
      if s3.access = A_UPDATE | (s3.access = A_CLEAR & FORWARD_CLEAR) then
        view[s3.way] := s3.data;
      end;
    end;
    for w: way_t do
      assert same_entry(view[w], expected[w]) "S5 sees a stale table entry";
    end;
    decide(s5.request, view, next);
    if next.update then
      expected[next.way] := next.data;
    end;
  end;

  -- S3 LOOKUP
  -- A new lookup needs a replay entry and a completion slot that no
  -- request in S4 to S6 has claimed. A replay already owns its entry.
  if s3.access = A_NONE then
    completion_needed := completions;
    replay_needed := replay_used();
    if RESERVE_IN_FLIGHT then
      if s4.access = A_LOOKUP then
        completion_needed := completion_needed + 1;
        if !s4.request.replayed then
          replay_needed := replay_needed + 1;
        end;
      end;
      if next.action = ACT_COMPLETE then
        completion_needed := completion_needed + 1;
      end;
      if next.action = ACT_WAIT & !next.request.replayed then
        replay_needed := replay_needed + 1;
      end;
    end;
    if completion_needed < COMPLETION_COUNT then
      pick := REPLAY_COUNT;
      for e: replay_t do
        if pick = REPLAY_COUNT & eligible(e) then
          pick := e;
        end;
      end;
      if pick != REPLAY_COUNT then
        s3.access := A_LOOKUP;
        s3.request := replay[pick].request;
        s3.read := table;
        replay[pick].state := E_FLIGHT;
      elsif replay_needed < REPLAY_COUNT then
        p := turn;
        if !input[p].valid then
          p := 1 - p;
        end;
        if input[p].valid then
          s3.access := A_LOOKUP;
          s3.request := input[p].request;
          s3.read := table;
          undefine input[p];
          input[p].valid := false;
          turn := 1 - p;
        end;
      end;
    end;
  end;

  -- TABLE WRITE AND SHIFT
  if s3.access = A_UPDATE | s3.access = A_CLEAR then
    table[s3.way] := s3.data;
  end;
  s6 := next;
  s5 := s4;
  s4 := s3;
end;

-- CHECKS
invariant "table holds every decided entry"
  forall w: way_t do
    (s6.update & s6.way = w) | same_entry(table[w], expected[w])
  end;

invariant "every waiting request has a wakeup coming"
  forall e: replay_t do
    replay[e].state = E_WAITING ->
    ((replay[e].reason = R_TRACKER -> tracker[replay[e].tracker].state != T_IDLE) &
     (replay[e].reason = R_ANY_TRACKER -> exists t: tracker_t do tracker[t].state != T_IDLE end) &
     (replay[e].reason = R_WAY -> exists t: tracker_t do tracker[t].state != T_IDLE end))
  end;

invariant "busy way has its tracker"
  forall w: way_t do
    (expected[w].valid & expected[w].busy) ->
    exists t: tracker_t do tracker[t].state != T_IDLE & tracker[t].way = w end
  end;
