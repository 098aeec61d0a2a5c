-- message rules of the reassembly block: one ID-table set of two ways, two
-- segments, two-packet messages, three call keys that share the set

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
  generation_t : 0..GENERATIONS-1;
  epoch_t : 0..EPOCHS-1;
  slot_t : 0..SEGMENTS-1;
  free_count_t : 0..SEGMENTS;

  context_r : record
    valid : boolean;
    complete : boolean;
    generation : generation_t;
    epoch : epoch_t;
    key : key_t;
    bitmap : array [index_t] of boolean;
    tail : segment_t;
  end;

  -- owner, owner_generation, key and index are the checker's record of the
  -- packet held; the design keeps only prev (link slot) and landed
  segment_r : record
    held : boolean;
    owner : context_t;
    owner_generation : generation_t;
    key : key_t;
    index : index_t;
    prev : segment_t;
    landed : boolean;
    payload_due : boolean;
  end;

  handle_r : record
    present : boolean;
    context : context_t;
    generation : generation_t;
    tail : segment_t;
  end;

  call_state_t : enum { CALL_IDLE, CALL_ACTIVE, CALL_DELIVERED };

  reclaim_phase_t : enum { RECLAIM_IDLE, RECLAIM_SLOT, RECLAIM_WALK };

var
  context : array [context_t] of context_r;
  segment : array [segment_t] of segment_r;
  free_list : array [slot_t] of segment_t;
  free_count : free_count_t;
  threshold : 0..SEGMENTS;

  current_epoch : epoch_t;
  epoch_count : array [epoch_t] of 0..CONTEXTS;

  refused_for_segment : boolean;
  reclaim_phase : reclaim_phase_t;
  victim : context_t;
  victim_generation : generation_t;
  walk_segment : segment_t;
  walk_remaining : count_t;

  reading : boolean;
  read_context : context_t;
  read_generation : generation_t;
  read_segment : segment_t;
  read_remaining : count_t;
  read_seen : array [index_t] of boolean;

  descriptor : array [context_t] of handle_r;
  repeat : handle_r;

  call : array [key_t] of call_state_t;
  in_flight : array [key_t] of array [index_t] of boolean;

-- helpers

function admit_level() : free_count_t;
begin
  if FAULT = FAULT_ADMIT_EMPTY then
    return threshold;
  end;
  if threshold < 1 then
    return 1;
  end;
  return threshold;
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

function incomplete(c : context_t) : boolean;
begin
  return context[c].valid & !context[c].complete;
end;

function age(e : epoch_t) : epoch_t;
begin
  return (current_epoch + EPOCHS - e) % EPOCHS;
end;

function oldest_epoch() : epoch_t;
var e : epoch_t;
begin
  for step : 1..EPOCHS do
    e := (current_epoch + step) % EPOCHS;
    if epoch_count[e] > 0 then
      return e;
    end;
  end;
  return current_epoch;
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

function any_incomplete() : boolean;
begin
  return exists c : context_t do incomplete(c) end;
end;

function pick_victim() : context_t;
var e : epoch_t;
begin
  e := oldest_epoch();
  for c : context_t do
    if incomplete(c) & context[c].epoch = e then
      return c;
    end;
  end;
  error "no victim in the oldest epoch";
end;

procedure clear_context(c : context_t);
begin
  context[c].valid := false;
  context[c].complete := false;
  context[c].generation := (context[c].generation + 1) % GENERATIONS;
  undefine context[c].epoch;
  undefine context[c].key;
  undefine context[c].bitmap;
  undefine context[c].tail;

  -- the DMA engine stops repeating a request before its context is reused
  -- a fourth time, because the 2-bit generation would match again
  if FAULT != FAULT_REPEAT_UNLIMITED & repeat.present & repeat.context = c
     & context[c].generation = repeat.generation then
    undefine repeat;
    repeat.present := false;
  end;
end;

procedure free_segment(s : segment_t; c : context_t; g : generation_t);
begin
  assert segment[s].held "segment freed twice";
  assert segment[s].owner = c & segment[s].owner_generation = g "segment freed by a message that does not own it";
  assert !segment[s].payload_due "segment freed before its payload landed";
  assert free_count < SEGMENTS "free list overflow";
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
  assert free_count > 0 "admitted with no segment to hand out";
  s := free_list[0];
  if free_count = 2 then
    free_list[0] := free_list[1];
    undefine free_list[1];
  else
    undefine free_list[0];
  end;
  free_count := free_count - 1;

  assert !segment[s].held "free list handed out a held segment";
  segment[s].held := true;
  segment[s].owner := c;
  segment[s].owner_generation := context[c].generation;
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

procedure allocate(c : context_t; k : key_t);
var next : epoch_t;
begin
  context[c].valid := true;
  context[c].complete := false;
  context[c].epoch := current_epoch;
  context[c].key := k;
  for i : index_t do
    context[c].bitmap[i] := false;
  end;
  undefine context[c].tail;
  epoch_count[current_epoch] := epoch_count[current_epoch] + 1;

  -- one allocation per epoch step at this size (64 in the design)
  next := (current_epoch + 1) % EPOCHS;
  if epoch_count[next] = 0 then
    current_epoch := next;
  end;
end;

procedure complete_if_full(c : context_t);
begin
  if forall i : index_t do context[c].bitmap[i] end then
    context[c].complete := true;
    epoch_count[context[c].epoch] := epoch_count[context[c].epoch] - 1;
    assert !descriptor[c].present "second descriptor for one context";
    descriptor[c].present := true;
    descriptor[c].context := c;
    descriptor[c].generation := context[c].generation;
    descriptor[c].tail := context[c].tail;
  end;
end;

procedure start_reclaim(c : context_t);
begin
  reclaim_phase := RECLAIM_SLOT;
  victim := c;
  victim_generation := context[c].generation;
  refused_for_segment := false;
end;

function find_context(k : key_t) : boolean;
begin
  return exists c : context_t do context[c].valid & context[c].key = k end;
end;

-- environment start

startstate "reset"
begin
  for c : context_t do
    undefine context[c];
    context[c].valid := false;
    context[c].complete := false;
    context[c].generation := 0;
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

  if FAULT = FAULT_THRESHOLD_TOO_HIGH then
    threshold := 2;
  else
    threshold := 1;
  end;

  current_epoch := 0;
  for e : epoch_t do
    epoch_count[e] := 0;
  end;

  refused_for_segment := false;
  reclaim_phase := RECLAIM_IDLE;
  undefine victim;
  undefine victim_generation;
  undefine walk_segment;
  walk_remaining := 0;

  reading := false;
  undefine read_context;
  undefine read_generation;
  undefine read_segment;
  read_remaining := 0;
  undefine read_seen;

  undefine repeat;
  repeat.present := false;

  for k : key_t do
    call[k] := CALL_IDLE;
    for i : index_t do
      in_flight[k][i] := false;
    end;
  end;
end;

-- threshold 0 differs from 1 only in the reclaim start
rule "software lowers the threshold to 0"
  threshold = 1 & FAULT != FAULT_THRESHOLD_TOO_HIGH
==>
begin
  threshold := 0;
end;

-- transport

ruleset k : key_t do
  rule "transport starts a call"
    call[k] = CALL_IDLE
  ==>
  begin
    call[k] := CALL_ACTIVE;
  end;

  -- a call key is used again only when no copy of the old call is in
  -- flight and no context holds it
  rule "transport retires a delivered call key"
    call[k] = CALL_DELIVERED
    & forall i : index_t do !in_flight[k][i] end
    & !find_context(k)
  ==>
  begin
    call[k] := CALL_IDLE;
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
  rule "packet arrives"
    in_flight[k][i]
  ==>
  var
    found : boolean;
    c : context_t;
    older : context_t;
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

    elsif context[0].valid & context[1].valid then
      -- full set, reclaim the older way when it is stale
      if age(context[1].epoch) > age(context[0].epoch) then
        older := 1;
      else
        older := 0;
      end;
      if incomplete(older) & context[older].epoch != current_epoch
         & reclaim_phase = RECLAIM_IDLE then
        start_reclaim(older);
      end;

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

rule "reclaim starts"
  reclaim_phase = RECLAIM_IDLE
  & (free_count < threshold | refused_for_segment)
  & any_incomplete()
==>
begin
  start_reclaim(pick_victim());
end;

rule "reclaim slot reaches C2"
  reclaim_phase = RECLAIM_SLOT
==>
var
  c : context_t;
begin
  c := victim;
  if FAULT != FAULT_RECLAIM_NO_CHECK
     & (!context[c].valid | context[c].complete | context[c].generation != victim_generation) then
    reclaim_phase := RECLAIM_IDLE;
    undefine victim;
    undefine victim_generation;
  else
    assert context[c].valid "reclaim of a free context";
    if !context[c].complete then
      epoch_count[context[c].epoch] := epoch_count[context[c].epoch] - 1;
    end;
    walk_remaining := popcount(c);
    walk_segment := context[c].tail;
    victim_generation := context[c].generation;
    clear_context(c);
    reclaim_phase := RECLAIM_WALK;
  end;
end;

rule "reclaim walker frees a segment"
  reclaim_phase = RECLAIM_WALK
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
  free_segment(s, victim, victim_generation);
  walk_remaining := walk_remaining - 1;
  if walk_remaining = 0 then
    reclaim_phase := RECLAIM_IDLE;
    undefine victim;
    undefine victim_generation;
  end;
end;

-- readout

procedure request(h : handle_r);
var
  c : context_t;
begin
  c := h.context;
  if context[c].valid & context[c].complete
     & (context[c].generation = h.generation | FAULT = FAULT_READOUT_NO_GENERATION) then
    reading := true;
    read_context := c;
    read_generation := h.generation;
    read_segment := h.tail;
    read_remaining := PACKETS;
    for i : index_t do
      read_seen[i] := false;
    end;
  else
    -- error beat
  end;
end;

ruleset c : context_t do
  rule "DMA requests a message"
    !reading & descriptor[c].present
  ==>
  begin
    request(descriptor[c]);
    undefine descriptor[c];
    descriptor[c].present := false;
  end;

  rule "DMA requests a message and keeps the handle to repeat"
    !reading & descriptor[c].present
  ==>
  begin
    request(descriptor[c]);
    repeat := descriptor[c];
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

rule "DMA forgets the old handle"
  repeat.present
==>
begin
  undefine repeat;
  repeat.present := false;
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
  assert context[c].valid & context[c].complete & context[c].generation = read_generation "readout of a context that is not complete";
  assert segment[s].owner = c & segment[s].owner_generation = read_generation "readout returns a segment of another message";
  assert segment[s].key = context[c].key "readout returns a packet of another call";
  assert !read_seen[segment[s].index] "readout returns one packet twice";
  read_seen[segment[s].index] := true;

  if read_remaining > 1 then
    read_segment := segment[s].prev;
  else
    undefine read_segment;
  end;
  free_segment(s, c, read_generation);
  read_remaining := read_remaining - 1;

  if read_remaining = 0 then
    assert forall i : index_t do read_seen[i] end "readout misses a packet";
    k := context[c].key;
    if call[k] = CALL_ACTIVE then
      call[k] := CALL_DELIVERED;
    end;
    clear_context(c);
    reading := false;
    undefine read_context;
    undefine read_generation;
    undefine read_seen;
  end;
end;

-- properties

invariant "free count matches the free segments"
  free_count + held_count() = SEGMENTS;

invariant "every held segment belongs to a live context or a walk"
  forall s : segment_t do
    !segment[s].held
    | (context[segment[s].owner].valid & context[segment[s].owner].generation = segment[s].owner_generation)
    | (reclaim_phase = RECLAIM_WALK & segment[s].owner = victim & segment[s].owner_generation = victim_generation)
  end;

invariant "a context holds exactly its bitmap's segments"
  forall c : context_t do
    !context[c].valid
    | forall i : index_t do
        context[c].bitmap[i] =
          exists s : segment_t do
            segment[s].held & segment[s].owner = c
            & segment[s].owner_generation = context[c].generation
            & segment[s].index = i
          end
          | (reading & read_context = c & read_seen[i])
      end
  end;

invariant "segments hold packets of their context's call"
  forall s : segment_t do
    !segment[s].held
    | !context[segment[s].owner].valid
    | context[segment[s].owner].generation != segment[s].owner_generation
    | context[segment[s].owner].key = segment[s].key
  end;

invariant "epoch counts match the incomplete contexts"
  forall e : epoch_t do
    epoch_count[e] = (incomplete(0) & context[0].epoch = e ? 1 : 0)
                   + (incomplete(1) & context[1].epoch = e ? 1 : 0)
  end;

liveness "every call can be delivered and every segment returned"
  free_count = SEGMENTS & forall k : key_t do call[k] != CALL_ACTIVE end;
