-- SIZE
const
  HOST_COUNT: 2;
  LINE_COUNT: 2;                         -- both lines map to the one set
  WAY_COUNT: 1;
  TRACKER_COUNT: 2;
  SLOT_COUNT: 2;                         -- outstanding requests per host
  REPLAY_COUNT: 2;
  SNOOP_DEPTH: 2;

-- CHECK SWITCHES
-- Flipping one of these gives a known broken variant that must fail. With
-- SILENT_COPIES_FRESH true, broadcast mode is held to the full data check,
-- which it cannot meet.
  HOST_RULE: true;                       -- snooped request grants nothing
  EVICT_RULE: true;                      -- so does one overtaken by EVICT
  GROUP_WIDENING: true;                  -- broadcast mode snoops the group
  POISON_CLEAR_RULE: true;               -- software clears only a flushed way
  POISONED_SET_FAILS: true;              -- no way left: NOT_TRACKED at once
  SILENT_COPIES_FRESH: false;            -- also hold silent copies fresh

type
  host_t: scalarset(HOST_COUNT);
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAY_COUNT-1;
  way_choice_t: 0..WAY_COUNT;            -- WAY_COUNT means none
  tracker_t: 0..TRACKER_COUNT-1;
  tracker_choice_t: 0..TRACKER_COUNT;    -- TRACKER_COUNT means none
  slot_t: scalarset(SLOT_COUNT);
  position_t: 0..SLOT_COUNT-1;
  replay_index_t: 0..REPLAY_COUNT-1;
  hosts_t: array[host_t] of boolean;

  opcode_t: enum { RD_SHARED, WR_OWN, EVICT };
  status_t: enum { DONE, NOT_TRACKED, TIMEOUT };
  copy_state_t: enum { INVALID, SHARED, MODIFIED };
  way_state_t: enum { W_INVALID, W_VALID, W_POISONED };
  tracker_state_t: enum { T_IDLE, T_READY, T_LAUNCHED, T_WITHHELD };
  kind_t: enum { K_WRITE, K_READ, K_EVICT };
  outcome_t: enum { APPLIED, WAITING, EVICTING };

-- MESSAGES
  request_t: record
    host: host_t;
    slot: slot_t;
    line: line_t;
    opcode: opcode_t;
  end;

  snoop_t: record
    line: line_t;
    tracker: tracker_t;
  end;

-- HOST
  host_slot_t: record
    busy: boolean;
    line: line_t;
    opcode: opcode_t;
    snooped: boolean;
    replied: boolean;                    -- completion on its way
    status: status_t;
  end;

  -- stale stands for a version older than the line's newest write
  copy_t: record
    state: copy_state_t;
    stale: boolean;
    silent: boolean;                     -- taken without RD_SHARED
  end;

  host_record_t: record
    slot: array[slot_t] of host_slot_t;
    copy: array[line_t] of copy_t;
    request_count: 0..SLOT_COUNT;
    request: array[position_t] of request_t;     -- in order
    snoop_count: 0..SNOOP_DEPTH;
    snoop: array[0..SNOOP_DEPTH-1] of snoop_t;   -- in order
    ack: array[tracker_t] of boolean;            -- any order
  end;

-- SLICE
  entry_t: record
    state: way_state_t;
    line: line_t;
    sharers: hosts_t;
    owned: boolean;
    busy: boolean;
    lost_line: line_t;                   -- what a poisoned way held
  end;

  tracker_record_t: record
    state: tracker_state_t;
    kind: kind_t;
    line: line_t;
    way: way_t;
    requester: host_t;
    slot: slot_t;
    targets: hosts_t;
    group: boolean;
    pending: hosts_t;
    holders: hosts_t;                    -- copies held at launch
  end;

  replay_entry_t: record
    request: request_t;
    evicting: boolean;
    evict_tracker: tracker_t;
  end;

var
  host: array[host_t] of host_record_t;
  table: array[way_t] of entry_t;
  tracker: array[tracker_t] of tracker_record_t;
  replay_count: 0..REPLAY_COUNT;
  replay: array[replay_index_t] of replay_entry_t;
  broadcast: boolean;
  faulty: boolean;                       -- a run with fault events
  faults: 0..1;                          -- fault events left in this run
  memory_stale: array[line_t] of boolean;
  faulted: array[line_t] of boolean;     -- a grant went out on a timeout

-- TABLE HELPERS
function find_way(line: line_t): way_choice_t;
begin
  for w: way_t do
    if table[w].state = W_VALID then
      if table[w].line = line then
        return w;
      end;
    end;
  end;
  return WAY_COUNT;
end;

function free_way(): way_choice_t;
begin
  for w: way_t do
    if table[w].state = W_INVALID then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function sharer_count(sharers: hosts_t): 0..HOST_COUNT;
var count: 0..HOST_COUNT;
begin
  count := 0;
  for h: host_t do
    if sharers[h] then
      count := count + 1;
    end;
  end;
  return count;
end;

function victim_way(): way_choice_t;
var best: way_choice_t;
begin
  best := WAY_COUNT;
  for w: way_t do
    if table[w].state = W_VALID & !table[w].busy then
      if best = WAY_COUNT then
        best := w;
      elsif sharer_count(table[w].sharers) < sharer_count(table[best].sharers) then
        best := w;
      end;
    end;
  end;
  return best;
end;

function set_poisoned(): boolean;
begin
  return exists w: way_t do table[w].state = W_POISONED end;
end;

function free_tracker(): tracker_choice_t;
begin
  for t: tracker_t do
    if tracker[t].state = T_IDLE then
      return t;
    end;
  end;
  return TRACKER_COUNT;
end;

procedure clear_way(w: way_t);
begin
  table[w].state := W_INVALID;
  undefine table[w].line;
  undefine table[w].sharers;
  undefine table[w].owned;
  undefine table[w].busy;
  undefine table[w].lost_line;
end;

procedure write_way(w: way_t; line: line_t; requester: host_t; owned: boolean);
begin
  table[w].state := W_VALID;
  table[w].line := line;
  for h: host_t do
    table[w].sharers[h] := false;
  end;
  table[w].sharers[requester] := true;
  table[w].owned := owned;
  table[w].busy := false;
  undefine table[w].lost_line;
end;

-- CHANNEL HELPERS
procedure send_completion(h: host_t; slot: slot_t; status: status_t);
begin
  assert host[h].slot[slot].busy & !host[h].slot[slot].replied "completion for no request";
  host[h].slot[slot].replied := true;
  host[h].slot[slot].status := status;
end;

procedure replay_remove(i: replay_index_t);
begin
  for j: replay_index_t do
    if j >= i & j < replay_count - 1 then
      replay[j] := replay[j + 1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

function line_in_replay(line: line_t): boolean;
begin
  return exists i: replay_index_t do i < replay_count & replay[i].request.line = line end;
end;

function oldest_for_line(i: replay_index_t): boolean;
begin
  return forall j: replay_index_t do
    j >= i | replay[j].request.line != replay[i].request.line
  end;
end;

-- TRACKERS
procedure allocate(t: tracker_t; kind: kind_t; line: line_t; w: way_t; targets: hosts_t; group: boolean);
begin
  tracker[t].state := T_READY;
  tracker[t].kind := kind;
  tracker[t].line := line;
  tracker[t].way := w;
  tracker[t].targets := targets;
  tracker[t].group := group;
  undefine tracker[t].pending;
  undefine tracker[t].holders;
  table[w].busy := true;
end;

procedure retire(t: tracker_t; withheld: boolean);
var pending: hosts_t;
begin
  pending := tracker[t].pending;
  undefine tracker[t];
  if withheld then
    tracker[t].state := T_WITHHELD;
    tracker[t].pending := pending;
  else
    tracker[t].state := T_IDLE;
  end;
end;

procedure finish(t: tracker_t; timed_out: boolean);
var unacked: hosts_t;
var launched: boolean;
var any_unacked: boolean;
var w: way_t;
var status: status_t;
begin
  launched := tracker[t].state = T_LAUNCHED;
  if launched then
    unacked := tracker[t].pending;
  else
    unacked := tracker[t].targets;
  end;
  any_unacked := exists h: host_t do unacked[h] end;
  w := tracker[t].way;
  if timed_out then
    status := TIMEOUT;
  else
    status := DONE;
  end;

  switch tracker[t].kind
  case K_WRITE, K_READ:
    table[w].sharers := unacked;
    table[w].sharers[tracker[t].requester] := true;
    table[w].owned := tracker[t].kind = K_WRITE;
    table[w].busy := false;
    send_completion(tracker[t].requester, tracker[t].slot, status);
    if timed_out then
      faulted[tracker[t].line] := true;
    elsif tracker[t].kind = K_WRITE then
      assert !(exists h: host_t do tracker[t].holders[h] end) "copy survived a WR_OWN";
    end;
  case K_EVICT:
    for i: replay_index_t do
      if i < replay_count then
        if replay[i].evicting then
          if replay[i].evict_tracker = t then
            if timed_out then
              send_completion(replay[i].request.host, replay[i].request.slot, NOT_TRACKED);
              replay_remove(i);
            else
              replay[i].evicting := false;
              undefine replay[i].evict_tracker;
            end;
          end;
        end;
      end;
    end;
    if timed_out & any_unacked then
      table[w].sharers := unacked;
      table[w].busy := false;
    else
      clear_way(w);
    end;
  endswitch;

  retire(t, launched & timed_out & any_unacked);
end;

-- A WR_OWN that needs no snoop must find no other copy of its line.
procedure check_no_copy(r: request_t);
begin
  if r.opcode = WR_OWN & !faulted[r.line] then
    assert forall h: host_t do
             h = r.host | host[h].copy[r.line].state = INVALID
           end "copy survived a WR_OWN";
  end;
end;

-- REQUEST DECISION
-- A miss in a full set evicts first: the request is then left waiting on
-- the eviction tracker, which wakes it or fails it.
procedure decide(r: request_t; var outcome: outcome_t; var evict_tracker: tracker_t);
var w: way_choice_t;
var v: way_choice_t;
var t: tracker_choice_t;
var others: hosts_t;
var widen: boolean;
begin
  outcome := WAITING;
  undefine evict_tracker;
  w := find_way(r.line);
  if w != WAY_COUNT then
    if table[w].busy then
      return;
    end;
  end;

  -- EVICT
  if r.opcode = EVICT then
    if w != WAY_COUNT then
      table[w].sharers[r.host] := false;
      if sharer_count(table[w].sharers) = 0 then
        clear_way(w);
      end;
    end;
    send_completion(r.host, r.slot, DONE);
    outcome := APPLIED;
    return;
  end;

  -- HIT
  widen := r.opcode = WR_OWN & ((broadcast & GROUP_WIDENING) | set_poisoned());
  if w != WAY_COUNT then
    others := table[w].sharers;
    others[r.host] := false;
    if sharer_count(others) = 0 & !widen then
      check_no_copy(r);
      table[w].sharers[r.host] := true;
      if r.opcode = WR_OWN then
        table[w].owned := true;
      end;
      send_completion(r.host, r.slot, DONE);
      outcome := APPLIED;
      return;
    end;
    if r.opcode = RD_SHARED & !table[w].owned then
      table[w].sharers[r.host] := true;
      send_completion(r.host, r.slot, DONE);
      outcome := APPLIED;
      return;
    end;
    t := free_tracker();
    if t = TRACKER_COUNT then
      return;
    end;
    if r.opcode = WR_OWN then
      allocate(t, K_WRITE, r.line, w, others, widen);
    else
      allocate(t, K_READ, r.line, w, others, false);
    end;
    tracker[t].requester := r.host;
    tracker[t].slot := r.slot;
    outcome := APPLIED;
    return;
  end;

  -- MISS
  w := free_way();
  if w = WAY_COUNT then
    v := victim_way();
    if v = WAY_COUNT then
      if POISONED_SET_FAILS & forall x: way_t do table[x].state = W_POISONED end then
        send_completion(r.host, r.slot, NOT_TRACKED);
        outcome := APPLIED;
      end;
      return;
    end;
    if sharer_count(table[v].sharers) = 0 then
      w := v;
    else
      t := free_tracker();
      if t = TRACKER_COUNT then
        return;
      end;
      allocate(t, K_EVICT, table[v].line, v, table[v].sharers, false);
      outcome := EVICTING;
      evict_tracker := t;
      return;
    end;
  end;

  if !widen then
    check_no_copy(r);
    write_way(w, r.line, r.host, r.opcode = WR_OWN);
    send_completion(r.host, r.slot, DONE);
    outcome := APPLIED;
    return;
  end;
  t := free_tracker();
  if t = TRACKER_COUNT then
    return;
  end;
  write_way(w, r.line, r.host, true);
  table[w].sharers[r.host] := false;
  for h: host_t do
    others[h] := false;
  end;
  allocate(t, K_WRITE, r.line, w, others, true);
  tracker[t].requester := r.host;
  tracker[t].slot := r.slot;
  outcome := APPLIED;
end;

-- HOST HELPERS
function line_requested(h: host_t; line: line_t): boolean;
begin
  return exists s: slot_t do
    host[h].slot[s].busy & host[h].slot[s].line = line & host[h].slot[s].opcode != EVICT
  end;
end;

function evict_requested(h: host_t; line: line_t): boolean;
begin
  return exists s: slot_t do
    host[h].slot[s].busy & host[h].slot[s].line = line & host[h].slot[s].opcode = EVICT
  end;
end;

procedure drop_copy(h: host_t; line: line_t);
begin
  host[h].copy[line].state := INVALID;
  memory_stale[line] := exists o: host_t do host[o].copy[line].state = MODIFIED end;
  undefine host[h].copy[line].stale;
  undefine host[h].copy[line].silent;
  for t: tracker_t do
    if tracker[t].state = T_LAUNCHED then
      if tracker[t].kind = K_WRITE & tracker[t].line = line then
        tracker[t].holders[h] := false;
      end;
    end;
  end;
end;

-- A line leaves the timed-out state once nobody holds or awaits a copy of
-- it, which keeps the unchecked states from multiplying.
procedure settle(line: line_t);
begin
  if faulted[line] then
    if forall h: host_t do
         host[h].copy[line].state = INVALID &
         !line_requested(h, line)
       end then
      faulted[line] := false;
    end;
  end;
end;

-- START
-- Fault events are checked in normal mode only, because broadcast mode with
-- faults exceeds the run time.
ruleset mode_broadcast: boolean; mode_faults: boolean do
startstate "reset"
begin
  assume !(mode_broadcast & mode_faults);
  undefine host;
  for h: host_t do
    for s: slot_t do
      host[h].slot[s].busy := false;
    end;
    for l: line_t do
      host[h].copy[l].state := INVALID;
    end;
    host[h].request_count := 0;
    host[h].snoop_count := 0;
    for t: tracker_t do
      host[h].ack[t] := false;
    end;
  end;
  undefine table;
  for w: way_t do
    table[w].state := W_INVALID;
  end;
  undefine tracker;
  for t: tracker_t do
    tracker[t].state := T_IDLE;
  end;
  replay_count := 0;
  undefine replay;
  broadcast := mode_broadcast;
  faulty := mode_faults;
  if mode_faults then
    faults := 1;
  else
    faults := 0;
  end;
  for l: line_t do
    memory_stale[l] := false;
    faulted[l] := false;
  end;
end;
end;

-- HOST RULES
ruleset h: host_t; s: slot_t; l: line_t; opcode: opcode_t do
rule "host sends request"
  !host[h].slot[s].busy &
  (opcode = RD_SHARED -> !broadcast & host[h].copy[l].state = INVALID & !line_requested(h, l)) &
  (opcode = WR_OWN -> host[h].copy[l].state != MODIFIED & !line_requested(h, l)) &
  (opcode = EVICT -> host[h].copy[l].state != INVALID & !evict_requested(h, l) &
                     !host[h].copy[l].silent) &
  (exists o: slot_t do host[h].slot[o].busy & (host[h].slot[o].opcode = EVICT) = (opcode = EVICT) end) = false
==>
begin
  if opcode = EVICT then
    drop_copy(h, l);
    if EVICT_RULE then
      for o: slot_t do
        if host[h].slot[o].busy then
          if host[h].slot[o].line = l & host[h].slot[o].opcode != EVICT then
            host[h].slot[o].snooped := true;
          end;
        end;
      end;
    end;
  end;
  host[h].slot[s].busy := true;
  host[h].slot[s].line := l;
  host[h].slot[s].opcode := opcode;
  host[h].slot[s].snooped := false;
  host[h].slot[s].replied := false;
  host[h].request[host[h].request_count].host := h;
  host[h].request[host[h].request_count].slot := s;
  host[h].request[host[h].request_count].line := l;
  host[h].request[host[h].request_count].opcode := opcode;
  host[h].request_count := host[h].request_count + 1;
  settle(l);
end;
end;

ruleset h: host_t; l: line_t do
rule "host caches silently in broadcast mode"
  broadcast & host[h].copy[l].state = INVALID & !line_requested(h, l)
==>
begin
  host[h].copy[l].state := SHARED;
  host[h].copy[l].stale := memory_stale[l];
  host[h].copy[l].silent := true;
end;
end;

ruleset h: host_t do
rule "host takes snoop"
  host[h].snoop_count > 0
==>
var snoop: snoop_t;
begin
  snoop := host[h].snoop[0];
  for i: 0..SNOOP_DEPTH-1 do
    if i < SNOOP_DEPTH - 1 then
      host[h].snoop[i] := host[h].snoop[i + 1];
    end;
  end;
  host[h].snoop_count := host[h].snoop_count - 1;
  undefine host[h].snoop[host[h].snoop_count];

  drop_copy(h, snoop.line);
  if HOST_RULE then
    for s: slot_t do
      if host[h].slot[s].busy then
        if host[h].slot[s].line = snoop.line & host[h].slot[s].opcode != EVICT then
          host[h].slot[s].snooped := true;
        end;
      end;
    end;
  end;

  assert !host[h].ack[snoop.tracker] "second snoop from one tracker use";
  host[h].ack[snoop.tracker] := true;
  settle(snoop.line);
end;
end;

ruleset h: host_t; s: slot_t do
rule "host takes completion"
  host[h].slot[s].busy & host[h].slot[s].replied
==>
var l: line_t;
var granted: boolean;
begin
  alias slot: host[h].slot[s] do
    l := slot.line;
    granted := (slot.status = DONE | slot.status = TIMEOUT) & !slot.snooped;
    if slot.opcode = RD_SHARED & granted then
      assert host[h].copy[l].state = INVALID "read grant to a caching host";
      host[h].copy[l].state := SHARED;
      host[h].copy[l].stale := memory_stale[l];
      host[h].copy[l].silent := false;
    end;
    if slot.opcode = WR_OWN & granted then
      for other: host_t do
        if other != h & host[other].copy[l].state != INVALID then
          host[other].copy[l].stale := true;
        end;
      end;
      host[h].copy[l].state := MODIFIED;
      host[h].copy[l].stale := false;
      host[h].copy[l].silent := false;
      memory_stale[l] := true;
    end;
    undefine slot;
    slot.busy := false;
  end;
  settle(l);
end;
end;

-- SLICE RULES
-- The slice takes a request only with a replay entry free, as the bank
-- reserves one before the lookup.
ruleset h: host_t do
rule "slice takes request"
  host[h].request_count > 0 & replay_count < REPLAY_COUNT
==>
var r: request_t;
var outcome: outcome_t;
var evict_tracker: tracker_t;
begin
  r := host[h].request[0];
  for i: position_t do
    if i < SLOT_COUNT - 1 then
      host[h].request[i] := host[h].request[i + 1];
    end;
  end;
  host[h].request_count := host[h].request_count - 1;
  undefine host[h].request[host[h].request_count];

  if line_in_replay(r.line) then
    outcome := WAITING;
  else
    decide(r, outcome, evict_tracker);
  end;
  if outcome != APPLIED then
    replay[replay_count].request := r;
    replay[replay_count].evicting := outcome = EVICTING;
    if outcome = EVICTING then
      replay[replay_count].evict_tracker := evict_tracker;
    else
      undefine replay[replay_count].evict_tracker;
    end;
    replay_count := replay_count + 1;
  end;
end;
end;

ruleset i: replay_index_t do
rule "slice replays request"
  i < replay_count & !replay[i].evicting & oldest_for_line(i)
==>
var outcome: outcome_t;
var evict_tracker: tracker_t;
begin
  decide(replay[i].request, outcome, evict_tracker);
  if outcome = APPLIED then
    replay_remove(i);
  elsif outcome = EVICTING then
    replay[i].evicting := true;
    replay[i].evict_tracker := evict_tracker;
  end;
end;
end;

-- Launch needs a snoop queue entry at every final target, as the egress
-- bounces a multicast that lacks a credit.
ruleset t: tracker_t do
rule "slice launches snoops"
  tracker[t].state = T_READY
==>
var final: hosts_t;
var room: boolean;
begin
  final := tracker[t].targets;
  if tracker[t].group then
    for h: host_t do
      if h != tracker[t].requester then
        final[h] := true;
      end;
    end;
  end;
  room := forall h: host_t do !final[h] | host[h].snoop_count < SNOOP_DEPTH end;
  if room then
    for h: host_t do
      if final[h] then
        host[h].snoop[host[h].snoop_count].line := tracker[t].line;
        host[h].snoop[host[h].snoop_count].tracker := t;
        host[h].snoop_count := host[h].snoop_count + 1;
      end;
      if tracker[t].kind = K_WRITE then
        tracker[t].holders[h] := h != tracker[t].requester & host[h].copy[tracker[t].line].state != INVALID;
      end;
    end;
    tracker[t].state := T_LAUNCHED;
    tracker[t].pending := final;
    if !(exists h: host_t do final[h] end) then
      finish(t, false);
    end;
  end;
end;
end;

ruleset h: host_t; t: tracker_t do
rule "slice takes acknowledgment"
  host[h].ack[t]
==>
begin
  host[h].ack[t] := false;
  alias k: tracker[t] do
    if (k.state = T_LAUNCHED | k.state = T_WITHHELD) then
      assert k.pending[h] "stray acknowledgment";
      k.pending[h] := false;
      if !(exists o: host_t do k.pending[o] end) then
        if k.state = T_LAUNCHED then
          finish(t, false);
        else
          retire(t, false);
        end;
      end;
    else
      error "stray acknowledgment";
    end;
  end;
end;
end;

ruleset t: tracker_t do
rule "tracker times out"
  faults > 0 & (tracker[t].state = T_READY | tracker[t].state = T_LAUNCHED)
==>
begin
  faults := faults - 1;
  finish(t, true);
end;
end;

-- ECC FAULTS
ruleset w: way_t do
rule "way is poisoned"
  faults > 0 & table[w].state = W_VALID & !table[w].busy
==>
var lost: line_t;
begin
  faults := faults - 1;
  lost := table[w].line;
  clear_way(w);
  table[w].state := W_POISONED;
  table[w].lost_line := lost;
end;

-- Software clears a poisoned way only once no host holds, or is about to be
-- granted, the line that the way lost. The slice no longer knows that line.
rule "software clears poison"
  table[w].state = W_POISONED &
  (POISON_CLEAR_RULE ->
    forall h: host_t do
      host[h].copy[table[w].lost_line].state = INVALID &
      forall s: slot_t do
        !host[h].slot[s].busy | !host[h].slot[s].replied |
        host[h].slot[s].line != table[w].lost_line |
        host[h].slot[s].opcode = EVICT
      end
    end)
==>
begin
  clear_way(w);
end;
end;

-- COHERENCE
invariant "single writer"
  forall l: line_t do
    forall h: host_t do
      (!faulted[l] & host[h].copy[l].state = MODIFIED) ->
      forall o: host_t do
        o = h |
        host[o].copy[l].state = INVALID |
        (host[o].copy[l].silent & !SILENT_COPIES_FRESH)
      end
    end
  end;

invariant "no stale copy"
  forall l: line_t do
    forall h: host_t do
      (!faulted[l] & host[h].copy[l].state != INVALID &
       (!host[h].copy[l].silent | SILENT_COPIES_FRESH)) ->
      !host[h].copy[l].stale
    end
  end;

-- TABLE CONSISTENCY
invariant "busy way has one tracker"
  forall w: way_t do
    (table[w].state = W_VALID & table[w].busy) ->
    exists t: tracker_t do
      (tracker[t].state = T_READY | tracker[t].state = T_LAUNCHED) & tracker[t].way = w
    end
  end;

invariant "live tracker holds a busy way"
  forall t: tracker_t do
    (tracker[t].state = T_READY | tracker[t].state = T_LAUNCHED) ->
    (table[tracker[t].way].state = W_VALID & table[tracker[t].way].busy)
  end;

invariant "owned line has a sharer"
  forall w: way_t do
    (table[w].state = W_VALID & !table[w].busy & table[w].owned) ->
    sharer_count(table[w].sharers) >= 1
  end;

-- PROGRESS
-- Runs with faults are held to the deadlock check only, because the
-- liveness search over them exceeds the run time.
liveness "every request completes"
  faulty |
  forall h: host_t do
    forall s: slot_t do
      !host[h].slot[s].busy
    end
  end;
