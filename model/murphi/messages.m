-- message rules of the reassembly block: one ID-table set of two ways, two
-- segments, two-packet messages, three call keys that share the set

-- Only equality of generations matters, so every handle on a context keeps
-- its lag (context generation minus handle generation, mod 4) instead of
-- the generation itself, and freeing a context ages its handles by one.
-- Epochs are kept as ages from the current epoch for the same reason.

const
  CONTEXTS : 2;
  SEGMENTS : 2;
  KEYS : 3;
  PACKETS : 2;
  GENERATIONS : 4;
  EPOCHS : 4;

  -- 0 is the design; a broken variant sets one of the values below
  FAULT : 0;
  FAULT_RECLAIM_NO_CHECK : 1;
  FAULT_READOUT_NO_GENERATION : 2;
  FAULT_FREE_BEFORE_LANDED : 3;
  FAULT_ADMIT_EMPTY : 4;
  FAULT_REPEAT_UNLIMITED : 5;
  FAULT_THRESHOLD_TOO_HIGH : 6;

type
  context_t : 0..CONTEXTS-1;
  segment_t : scalarset(SEGMENTS);
  key_t : scalarset(KEYS);
  index_t : 0..PACKETS-1;
  count_t : 0..PACKETS;
  lag_t : 0..GENERATIONS-1;
  age_t : 0..EPOCHS-1;
  slot_t : 0..SEGMENTS-1;
  free_count_t : 0..SEGMENTS;

  context_r : record
    valid : boolean;
    complete : boolean;
    age : age_t;
    key : key_t;
    bitmap : array [index_t] of boolean;
    tail : segment_t;
  end;

  -- owner, owner_lag, key and index are the checker's record of the packet
  -- held; the design keeps only prev (the link slot) and landed
  segment_r : record
    held : boolean;
    owner : context_t;
    owner_lag : lag_t;
    key : key_t;
    index : index_t;
    prev : segment_t;
    landed : boolean;
    payload_due : boolean;
  end;

  handle_r : record
    present : boolean;
    context : context_t;
    lag : lag_t;
    tail : segment_t;
  end;

  call_t : enum { CALL_ACTIVE, CALL_DELIVERED };

  reclaim_t : enum { RECLAIM_IDLE, RECLAIM_SLOT, RECLAIM_WALK };

var
  context : array [context_t] of context_r;
  segment : array [segment_t] of segment_r;
  free_list : array [slot_t] of segment_t;
  free_count : free_count_t;
  threshold : free_count_t;

  refused_for_segment : boolean;
  set_refused : boolean;
  set_full_request : boolean;
  set_full_repeat : boolean;
  reclaim : reclaim_t;
  victim : context_t;
  victim_lag : lag_t;
  walk_segment : segment_t;
  walk_remaining : count_t;

  reading : boolean;
  read_context : context_t;
  read_lag : lag_t;
  read_segment : segment_t;
  read_remaining : count_t;
  read_seen : array [index_t] of boolean;

  descriptor : array [context_t] of handle_r;
  repeat : handle_r;

  call : array [key_t] of call_t;
  in_flight : array [key_t] of array [index_t] of boolean;

-- helpers

function admit_level() : free_count_t;
begin
  if FAULT = FAULT_ADMIT_EMPTY | threshold >= 1 then
    return threshold;
  end;
  return 1;
end;

function incomplete(c : context_t) : boolean;
begin
  return context[c].valid & !context[c].complete;
end;

function popcount(c : context_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : index_t do
    if context[c].bitmap[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_count() : free_count_t;
var n : free_count_t;
begin
  n := 0;
  for s : segment_t do
    if segment[s].held then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds_key(k : key_t) : boolean;
begin
  return exists c : context_t do context[c].valid & context[c].key = k end;
end;

-- oldest non-empty epoch, lowest context number first
function pick_victim() : context_t;
var
  oldest : age_t;
begin
  oldest := 0;
  for c : context_t do
    if incomplete(c) & context[c].age > oldest then
      oldest := context[c].age;
    end;
  end;
  for c : context_t do
    if incomplete(c) & context[c].age = oldest then
      return c;
    end;
  end;
  error "reclaim with no incomplete context";
end;

procedure age_handles(c : context_t);
begin
  for s : segment_t do
    if segment[s].held & segment[s].owner = c then
      segment[s].owner_lag := (segment[s].owner_lag + 1) % GENERATIONS;
    end;
  end;
  if descriptor[c].present then
    descriptor[c].lag := (descriptor[c].lag + 1) % GENERATIONS;
  end;
  if reclaim != RECLAIM_IDLE & victim = c then
    victim_lag := (victim_lag + 1) % GENERATIONS;
  end;
  if reading & read_context = c then
    read_lag := (read_lag + 1) % GENERATIONS;
  end;
  if repeat.present & repeat.context = c then
    repeat.lag := (repeat.lag + 1) % GENERATIONS;

    -- the DMA engine stops repeating a request before the context is freed
    -- a fourth time, because the 2-bit generation would match again
    if repeat.lag = 0 & FAULT != FAULT_REPEAT_UNLIMITED then
      undefine repeat;
      repeat.present := false;
    end;
  end;
end;

-- the refused flag is read only while both ways are valid, so after a free
-- it is dead until the next allocation clears it
procedure free_context(c : context_t);
begin
  context[c].valid := false;
  undefine set_refused;
  undefine context[c].complete;
  undefine context[c].age;
  undefine context[c].key;
  undefine context[c].bitmap;
  undefine context[c].tail;
  age_handles(c);
end;

procedure free_segment(s : segment_t; c : context_t; lag : lag_t);
begin
  assert segment[s].held "segment freed twice";
  assert segment[s].owner = c & segment[s].owner_lag = lag "segment freed by a message that does not own it";
  assert !segment[s].payload_due "segment freed before its payload landed";
  undefine segment[s];
  segment[s].held := false;
  segment[s].landed := false;
  segment[s].payload_due := false;
  free_list[free_count] := s;
  free_count := free_count + 1;
end;

procedure take_segment(c : context_t; k : key_t; i : index_t);
var s : segment_t;
begin
  assert free_count > 0 "packet admitted with no segment to hand out";
  s := free_list[0];
  if free_count = 2 then
    free_list[0] := free_list[1];
    undefine free_list[1];
  else
    undefine free_list[0];
  end;
  free_count := free_count - 1;

  assert !segment[s].held "free list hands out a held segment";
  segment[s].held := true;
  segment[s].owner := c;
  segment[s].owner_lag := 0;
  segment[s].key := k;
  segment[s].index := i;
  if isundefined(context[c].tail) then
    undefine segment[s].prev;
  else
    segment[s].prev := context[c].tail;
  end;
  segment[s].landed := false;
  segment[s].payload_due := true;

  context[c].bitmap[i] := true;
  context[c].tail := s;
end;

-- one allocation per epoch step at this size (64 in the design); the
-- oldest epoch takes in the one before it, so ages stop at EPOCHS-1
procedure allocate(c : context_t; k : key_t);
begin
  context[c].valid := true;
  context[c].complete := false;
  context[c].age := 0;
  context[c].key := k;
  for i : index_t do
    context[c].bitmap[i] := false;
  end;
  undefine context[c].tail;
  set_refused := false;

  for x : context_t do
    if context[x].valid & context[x].age < EPOCHS-1 then
      context[x].age := context[x].age + 1;
    end;
  end;
end;

procedure complete_if_full(c : context_t);
begin
  if forall i : index_t do context[c].bitmap[i] end then
    context[c].complete := true;
    assert !descriptor[c].present "second descriptor for one context";
    descriptor[c].present := true;
    descriptor[c].context := c;
    descriptor[c].lag := 0;
    descriptor[c].tail := context[c].tail;
  end;
end;

procedure start_reclaim(c : context_t);
begin
  reclaim := RECLAIM_SLOT;
  victim := c;
  victim_lag := 0;
end;

-- An idle reclaim unit takes a waiting set-full request at once, and
-- forgets a refusal while every message is complete. Both happen within a
-- cycle in the design, so the model applies them at the end of each rule.
procedure settle();
var
  older : context_t;
begin
  if reclaim = RECLAIM_IDLE & set_full_request then
    -- the older way, way 0 on a tie
    if context[1].valid & (!context[0].valid | context[1].age > context[0].age) then
      older := 1;
    else
      older := 0;
    end;
    if incomplete(older) & (context[older].age != 0 | set_full_repeat) then
      start_reclaim(older);
    end;
    set_full_request := false;
    undefine set_full_repeat;
  end;
  if reclaim = RECLAIM_IDLE & refused_for_segment
     & !exists c : context_t do incomplete(c) end then
    refused_for_segment := false;
  end;
end;

procedure end_reclaim();
begin
  reclaim := RECLAIM_IDLE;
  undefine victim;
  undefine victim_lag;
  refused_for_segment := false;
end;

-- reset

startstate "reset"
begin
  for c : context_t do
    undefine context[c];
    context[c].valid := false;
    context[c].complete := false;
    undefine descriptor[c];
    descriptor[c].present := false;
  end;

  free_count := 0;
  for s : segment_t do
    undefine segment[s];
    segment[s].held := false;
    segment[s].landed := false;
    segment[s].payload_due := false;
    free_list[free_count] := s;
    free_count := free_count + 1;
  end;

  -- threshold 1 lets a reclaim start in every state that threshold 0 does
  -- and more, so it covers 0 as well
  if FAULT = FAULT_THRESHOLD_TOO_HIGH then
    threshold := 2;
  elsif FAULT = FAULT_ADMIT_EMPTY then
    threshold := 0;
  else
    threshold := 1;
  end;

  refused_for_segment := false;
  undefine set_refused;
  set_full_request := false;
  undefine set_full_repeat;
  reclaim := RECLAIM_IDLE;
  undefine victim;
  undefine victim_lag;
  undefine walk_segment;
  walk_remaining := 0;

  reading := false;
  undefine read_context;
  undefine read_lag;
  undefine read_segment;
  read_remaining := 0;
  undefine read_seen;

  undefine repeat;
  repeat.present := false;

  for k : key_t do
    call[k] := CALL_ACTIVE;
    for i : index_t do
      in_flight[k][i] := false;
    end;
  end;
end;

-- transport

ruleset k : key_t do
  -- a call key is used again only when no copy of the old call is in
  -- flight and no context holds the key
  rule "transport starts a new call on a delivered key"
    call[k] = CALL_DELIVERED
    & forall i : index_t do !in_flight[k][i] end
    & !holds_key(k)
  ==>
  begin
    call[k] := CALL_ACTIVE;
  end;

  ruleset i : index_t do
    rule "transport sends or resends a packet"
      call[k] = CALL_ACTIVE & !in_flight[k][i]
    ==>
    begin
      in_flight[k][i] := true;
    end;
  end;
end;

-- packet decision

ruleset k : key_t; i : index_t do
  rule "packet reaches the decision"
    in_flight[k][i]
  ==>
  var
    found : boolean;
    c : context_t;
  begin
    in_flight[k][i] := false;

    found := false;
    for x : context_t do
      if context[x].valid & context[x].key = k then
        assert !found "two contexts hold one key";
        found := true;
        c := x;
      end;
    end;

    if found then
      if context[c].complete | context[c].bitmap[i] then
        -- duplicate
      elsif free_count >= admit_level() then
        take_segment(c, k, i);
        complete_if_full(c);
      else
        refused_for_segment := true;
      end;

    -- a request records the flag as it was before its own refusal, and
    -- one that finds a request waiting is dropped
    elsif context[0].valid & context[1].valid then
      if !set_full_request then
        set_full_request := true;
        set_full_repeat := set_refused;
      end;
      set_refused := true;

    elsif free_count >= admit_level() then
      if !context[0].valid then
        c := 0;
      else
        c := 1;
      end;
      allocate(c, k);
      take_segment(c, k, i);
      complete_if_full(c);

    else
      refused_for_segment := true;
    end;
    settle();
  end;
end;

-- write path

ruleset s : segment_t do
  rule "payload lands"
    segment[s].payload_due
  ==>
  begin
    assert segment[s].held & !segment[s].landed "payload for a segment that does not expect it";
    segment[s].payload_due := false;
    segment[s].landed := true;
  end;
end;

-- reclaim

rule "reclaim starts for pressure"
  reclaim = RECLAIM_IDLE
  & (free_count < threshold | refused_for_segment)
  & exists c : context_t do incomplete(c) end
==>
begin
  start_reclaim(pick_victim());
end;

rule "reclaim slot reaches C2"
  reclaim = RECLAIM_SLOT
==>
var
  c : context_t;
begin
  c := victim;
  if FAULT != FAULT_RECLAIM_NO_CHECK
     & (!context[c].valid | context[c].complete | victim_lag != 0) then
    end_reclaim();
  else
    assert context[c].valid "reclaim of a free context";
    walk_remaining := popcount(c);
    walk_segment := context[c].tail;
    victim_lag := 0;
    free_context(c);
    reclaim := RECLAIM_WALK;
  end;
  settle();
end;

rule "reclaim walker frees a segment"
  reclaim = RECLAIM_WALK
  & (segment[walk_segment].landed | FAULT = FAULT_FREE_BEFORE_LANDED)
==>
var
  s : segment_t;
begin
  s := walk_segment;
  assert segment[s].held "reclaim walker reads a free segment";
  if walk_remaining > 1 then
    walk_segment := segment[s].prev;
  else
    undefine walk_segment;
  end;
  free_segment(s, victim, victim_lag);
  walk_remaining := walk_remaining - 1;
  if walk_remaining = 0 then
    end_reclaim();
    settle();
  end;
end;

-- readout

procedure request(h : handle_r);
var
  c : context_t;
begin
  c := h.context;
  if context[c].valid & context[c].complete
     & (h.lag = 0 | FAULT = FAULT_READOUT_NO_GENERATION) then
    reading := true;
    read_context := c;
    read_lag := h.lag;
    read_segment := h.tail;
    read_remaining := PACKETS;
    for i : index_t do
      read_seen[i] := false;
    end;
  end;
end;

-- the DMA engine keeps the handle of its last request and may repeat it
ruleset c : context_t do
  rule "DMA requests a message"
    !reading & descriptor[c].present
  ==>
  begin
    request(descriptor[c]);
    repeat := descriptor[c];

    -- the design never streams from a repeated handle, so its tail is
    -- dropped unless a broken variant needs it
    if FAULT != FAULT_READOUT_NO_GENERATION & FAULT != FAULT_REPEAT_UNLIMITED then
      undefine repeat.tail;
    end;
    undefine descriptor[c];
    descriptor[c].present := false;
  end;
end;

rule "DMA repeats an old request"
  !reading & repeat.present
==>
begin
  request(repeat);
end;

rule "readout streams a segment"
  reading & (segment[read_segment].landed | FAULT = FAULT_FREE_BEFORE_LANDED)
==>
var
  s : segment_t;
  c : context_t;
  k : key_t;
begin
  s := read_segment;
  c := read_context;
  assert segment[s].held "readout of a free segment";
  assert segment[s].owner = c & segment[s].owner_lag = read_lag "readout returns a segment of another message";
  assert context[c].valid & context[c].complete "readout of a context that is not complete";
  assert segment[s].key = context[c].key "readout returns a packet of another call";
  assert !read_seen[segment[s].index] "readout returns one packet twice";
  read_seen[segment[s].index] := true;

  if read_remaining > 1 then
    read_segment := segment[s].prev;
  else
    undefine read_segment;
  end;
  free_segment(s, c, read_lag);
  read_remaining := read_remaining - 1;

  if read_remaining = 0 then
    assert forall i : index_t do read_seen[i] end "readout misses a packet";
    k := context[c].key;
    if call[k] = CALL_ACTIVE then
      call[k] := CALL_DELIVERED;
    end;
    reading := false;
    undefine read_context;
    undefine read_lag;
    undefine read_seen;
    free_context(c);
    settle();
  end;
end;

-- properties

-- one pass over the segments: ownership, the free count and each live
-- context's bitmap against the segments it holds
function consistent() : boolean;
var
  held : free_count_t;
  live : array [context_t] of count_t;
  c : context_t;
begin
  held := 0;
  for x : context_t do
    live[x] := 0;
  end;
  for s : segment_t do
    if segment[s].held then
      held := held + 1;
      c := segment[s].owner;
      if context[c].valid & segment[s].owner_lag = 0 then
        if !context[c].bitmap[segment[s].index] | context[c].key != segment[s].key then
          return false;
        end;
        live[c] := live[c] + 1;
      elsif !(reclaim = RECLAIM_WALK & c = victim & segment[s].owner_lag = victim_lag) then
        return false;
      end;
    end;
  end;
  if held + free_count != SEGMENTS then
    return false;
  end;
  for x : context_t do
    if context[x].valid then
      if reading & read_context = x then
        if live[x] + (PACKETS - read_remaining) != popcount(x) then
          return false;
        end;
      elsif live[x] != popcount(x) then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "segments are owned by live messages and the free list, bitmaps match"
  consistent();

liveness "every call can be delivered and every segment returned"
  free_count = SEGMENTS & forall k : key_t do call[k] != CALL_ACTIVE end;
