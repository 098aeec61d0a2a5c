-- C0 to C3 pipeline of the reassembly block, one rule firing per clock
-- cycle, at one ID-table set of two ways, two segments and two-packet
-- messages

-- A read of a word that is being written without a bypass leaves the read
-- data undefined, and any decision that then uses it fails the check.
-- Generations are kept as lags, as in messages.m.

const
  WAYS : 2;
  SEGMENTS : 2;
  KEYS : 2;
  PACKETS : 2;
  GENERATIONS : 4;
  RECLAIMS : 1;

  -- 0 is the design; a broken variant sets one of the values below
  FAULT : 0;
  FAULT_NO_FORWARD_1 : 1;
  FAULT_NO_FORWARD_2 : 2;
  FAULT_NO_BYPASS : 3;
  FAULT_FORWARD_PRIORITY : 4;
  FAULT_NO_KEY_COMPARE : 5;
  FAULT_NO_STALE_TAG_CANCEL : 6;
  FAULT_NO_RECLAIM_CHECK : 7;
  FAULT_KEY_MATCH_NO_VALID : 8;
  FAULT_KEY_MATCH_NO_CANCEL : 9;
  FAULT_LINK_NO_RETRY : 10;
  FAULT_NO_FLOP_FORWARD : 11;

type
  way_t : 0..WAYS-1;
  segment_t : scalarset(SEGMENTS);
  key_t : scalarset(KEYS);
  index_t : 0..PACKETS-1;
  count_t : 0..PACKETS;
  lag_t : 0..GENERATIONS-1;
  slot_t : 0..SEGMENTS-1;
  free_count_t : 0..SEGMENTS;

  kind_t : enum { BUBBLE, PACKET, RECLAIM };

  word_r : record
    bitmap : array [index_t] of boolean;
    tail : segment_t;
  end;

  -- C0: metadata register
  stage0_r : record
    kind : kind_t;
    key : key_t;
    index : index_t;
    victim : way_t;
    lag : lag_t;
  end;

  -- C1: tag compare results and context words read at the end of C0
  stage1_r : record
    kind : kind_t;
    key : key_t;
    index : index_t;
    victim : way_t;
    lag : lag_t;
    hit : array [way_t] of boolean;
    word : array [way_t] of word_r;
  end;

  -- what C1 captures from the slot in C3 (distance 2)
  forward_r : record
    holds : boolean;
    way : way_t;
    write : boolean;
    word : word_r;
    allocated : boolean;
    other_key : boolean;
  end;

  -- C2: key compares and the distance-2 forward
  stage2_r : record
    kind : kind_t;
    key : key_t;
    index : index_t;
    victim : way_t;
    lag : lag_t;
    hit : array [way_t] of boolean;
    word : array [way_t] of word_r;
    match1 : boolean;
    match2 : boolean;
    forward : forward_r;
  end;

  -- C3: the C2 result and the write register
  stage3_r : record
    kind : kind_t;
    key : key_t;
    holds : boolean;
    way : way_t;
    allocated : boolean;
    write : boolean;
    word : word_r;
    clears : boolean;
    link : boolean;
    segment : segment_t;
    first : boolean;
    prev : segment_t;
    index : index_t;
    completes : boolean;
  end;

  link_r : record
    prev : segment_t;
    index : index_t;
  end;

  -- checker's record of the packet a segment holds
  owner_r : record
    held : boolean;
    way : way_t;
    lag : lag_t;
    key : key_t;
    index : index_t;
    position : count_t;
  end;

  truth_r : record
    live : boolean;
    complete : boolean;
    key : key_t;
    word : word_r;
  end;

var
  stage0 : stage0_r;
  stage1 : stage1_r;
  stage2 : stage2_r;
  stage3 : stage3_r;

  tag : array [way_t] of key_t;
  context_memory : array [way_t] of word_r;
  link_memory : array [segment_t] of link_r;
  valid : array [way_t] of boolean;
  complete : array [way_t] of boolean;
  free_list : array [slot_t] of segment_t;
  free_count : free_count_t;

  descriptor : array [way_t] of boolean;

  walking : boolean;
  walk_way : way_t;
  walk_lag : lag_t;
  walk_segment : segment_t;
  walk_remaining : count_t;

  reading : boolean;
  read_way : way_t;
  read_lag : lag_t;
  read_segment : segment_t;
  read_remaining : count_t;
  read_seen : array [index_t] of boolean;

  truth : array [way_t] of truth_r;
  owner : array [segment_t] of owner_r;

-- helpers

function popcount(w : word_r) : count_t;
var n : count_t;
begin
  n := 0;
  for i : index_t do
    if w.bitmap[i] then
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
    if owner[s].held then
      n := n + 1;
    end;
  end;
  return n;
end;

function same_word(a : word_r; b : word_r) : boolean;
begin
  return a.tail = b.tail & forall i : index_t do a.bitmap[i] = b.bitmap[i] end;
end;

function reclaim_in_flight() : boolean;
begin
  return stage0.kind = RECLAIM | stage1.kind = RECLAIM | stage2.kind = RECLAIM | walking;
end;

procedure age_handles(w : way_t);
begin
  for s : segment_t do
    if owner[s].held & owner[s].way = w then
      owner[s].lag := (owner[s].lag + 1) % GENERATIONS;
    end;
  end;
  if stage0.kind = RECLAIM & stage0.victim = w then
    stage0.lag := (stage0.lag + 1) % GENERATIONS;
  end;
  if stage1.kind = RECLAIM & stage1.victim = w then
    stage1.lag := (stage1.lag + 1) % GENERATIONS;
  end;
  if stage2.kind = RECLAIM & stage2.victim = w then
    stage2.lag := (stage2.lag + 1) % GENERATIONS;
  end;
  if walking & walk_way = w then
    walk_lag := (walk_lag + 1) % GENERATIONS;
  end;
  if reading & read_way = w then
    read_lag := (read_lag + 1) % GENERATIONS;
  end;
end;

-- the checker's side of a free, at the decision that makes it
procedure retire(w : way_t);
begin
  undefine truth[w];
  truth[w].live := false;
  age_handles(w);
end;

-- complete is left as it was and means nothing once valid is clear
procedure clear_flops(w : way_t);
begin
  valid[w] := false;
  undefine complete[w];
end;

-- the flops with the write of the slot in C3 applied, as C2 sees them
function valid_after(w : way_t) : boolean;
begin
  if stage3.allocated & stage3.way = w then
    return true;
  end;
  if stage3.clears & stage3.way = w then
    return false;
  end;
  return valid[w];
end;

function complete_after(w : way_t) : boolean;
begin
  if stage3.completes & stage3.way = w then
    return true;
  end;
  if stage3.allocated & stage3.way = w then
    return false;
  end;
  return complete[w];
end;

function valid_now(w : way_t) : boolean;
begin
  if FAULT = FAULT_NO_FLOP_FORWARD then
    return valid[w];
  end;
  return valid_after(w);
end;

function complete_now(w : way_t) : boolean;
begin
  if FAULT = FAULT_NO_FLOP_FORWARD then
    return complete[w];
  end;
  return complete_after(w);
end;

procedure free_segment(s : segment_t; w : way_t; lag : lag_t);
begin
  assert owner[s].held "segment freed twice";
  assert owner[s].way = w & owner[s].lag = lag "segment freed by a message that does not own it";
  undefine owner[s];
  owner[s].held := false;
  free_list[free_count] := s;
  free_count := free_count + 1;
end;

-- C2 forward priority: distance 1, distance 2, then the C0 read
function forwarded(w : way_t) : word_r;
begin
  if FAULT = FAULT_FORWARD_PRIORITY & FAULT != FAULT_NO_FORWARD_2
     & stage2.forward.write & stage2.forward.way = w then
    return stage2.forward.word;
  end;
  if FAULT != FAULT_NO_FORWARD_1 & stage3.write & stage3.way = w then
    return stage3.word;
  end;
  if FAULT != FAULT_NO_FORWARD_2 & stage2.forward.write & stage2.forward.way = w then
    return stage2.forward.word;
  end;
  return stage2.word[w];
end;

-- C0: read both ways at the set
procedure read_tables(var next : stage1_r; tags : boolean);
begin
  for w : way_t do
    if !tags then
      undefine next.hit[w];
    elsif stage3.allocated & stage3.way = w & FAULT = FAULT_NO_BYPASS then
      undefine next.hit[w];
    elsif stage3.allocated & stage3.way = w then
      next.hit[w] := stage3.key = stage0.key;
    elsif isundefined(tag[w]) then
      next.hit[w] := false;
    else
      next.hit[w] := tag[w] = stage0.key;
    end;

    if stage3.write & stage3.way = w & FAULT = FAULT_NO_BYPASS then
      undefine next.word[w];
    elsif stage3.write & stage3.way = w then
      next.word[w] := stage3.word;
    else
      next.word[w] := context_memory[w];
    end;
  end;
end;

-- C1: compare the key with the slots in C2 and C3, capture the C3 write
procedure compare_keys(var next : stage2_r);
begin
  if stage1.kind = PACKET then
    next.match1 := FAULT != FAULT_NO_KEY_COMPARE & stage2.kind = PACKET & stage2.key = stage1.key;
    next.match2 := FAULT != FAULT_NO_KEY_COMPARE & stage3.kind = PACKET & stage3.key = stage1.key;
    next.forward.other_key := stage3.allocated & stage3.key != stage1.key;
  end;
  next.forward.holds := stage3.holds;
  next.forward.write := stage3.write;
  next.forward.allocated := stage3.allocated;
  if stage3.holds then
    next.forward.way := stage3.way;
  end;
  if stage3.write then
    next.forward.word := stage3.word;
  end;
end;

-- C2 for a packet
procedure decide_packet(var next : stage3_r);
var
  found : boolean;
  w : way_t;
  word : word_r;
  stale : boolean;
  s : segment_t;
  k : key_t;
  i : index_t;
begin
  k := stage2.key;
  i := stage2.index;
  found := false;
  next.kind := PACKET;
  next.key := k;
  next.holds := false;
  next.allocated := false;
  next.clears := false;
  next.write := false;
  next.link := false;
  next.completes := false;

  -- context of an older slot with the same key
  if stage2.match1 & stage3.holds then
    found := true;
    w := stage3.way;
  elsif stage2.match2 & stage2.forward.holds then
    found := true;
    w := stage2.forward.way;
    -- a slot one ahead that allocated the way for another key wins
    if FAULT != FAULT_KEY_MATCH_NO_CANCEL & stage3.allocated & stage3.way = w then
      found := false;
    end;
  end;
  if found & FAULT != FAULT_KEY_MATCH_NO_VALID & !valid_now(w) then
    found := false;
  end;

  -- tag hit, less stale tags of ways allocated one or two slots ahead
  if !found & !(stage2.match1 & stage3.holds) & !(stage2.match2 & stage2.forward.holds) then
    for x : way_t do
      stale := (stage3.allocated & stage3.way = x & stage3.key != k)
             | (stage2.forward.allocated & stage2.forward.way = x & stage2.forward.other_key);
      if FAULT = FAULT_NO_STALE_TAG_CANCEL then
        stale := false;
      end;
      if valid_now(x) & !stale & stage2.hit[x] then
        assert !found "key hits both ways";
        found := true;
        w := x;
      end;
    end;
  end;

  if found then
    assert truth[w].live "packet joins a free context";
    assert truth[w].key = k "packet joins the context of another message";
    word := forwarded(w);
    assert same_word(word, truth[w].word) "C2 sees a stale context word";
    next.holds := true;
    next.way := w;
    if complete_now(w) | word.bitmap[i] then
      return;
    end;
    if free_count = 0 then
      return;
    end;
  else
    assert forall x : way_t do !truth[x].live | truth[x].key != k end "packet misses the context of its message";
    if valid_now(0) & valid_now(1) then
      return;
    end;
    if free_count = 0 then
      return;
    end;
    if !valid_now(0) then
      w := 0;
    else
      w := 1;
    end;
    assert !truth[w].live "allocation of a live context";
    truth[w].live := true;
    truth[w].complete := false;
    undefine word;
    for j : index_t do
      word.bitmap[j] := false;
    end;
    truth[w].key := k;
    next.holds := true;
    next.way := w;
    next.allocated := true;
  end;

  -- admit
  s := free_list[0];
  for j : slot_t do
    if j + 1 < free_count then
      free_list[j] := free_list[j + 1];
    end;
  end;
  undefine free_list[free_count - 1];
  free_count := free_count - 1;
  assert !owner[s].held "free list hands out a held segment";
  owner[s].held := true;
  owner[s].way := w;
  owner[s].lag := 0;
  owner[s].key := k;
  owner[s].index := i;
  owner[s].position := popcount(word);

  next.link := true;
  next.segment := s;
  next.index := i;
  next.first := popcount(word) = 0;
  if popcount(word) != 0 then
    next.prev := word.tail;
  end;
  word.bitmap[i] := true;
  word.tail := s;
  next.write := true;
  next.word := word;
  truth[w].word := word;
  if forall j : index_t do word.bitmap[j] end then
    truth[w].complete := true;
    next.completes := true;
  end;
end;

-- C2 for a reclaim
procedure decide_reclaim(var next : stage3_r);
var
  v : way_t;
  word : word_r;
begin
  v := stage2.victim;
  next.kind := RECLAIM;
  next.holds := false;
  next.allocated := false;
  next.clears := false;
  next.write := false;
  next.link := false;
  next.completes := false;
  if FAULT != FAULT_NO_RECLAIM_CHECK & (!valid_now(v) | complete_now(v) | stage2.lag != 0) then
    return;
  end;
  assert truth[v].live "reclaim of a free context";
  word := forwarded(v);
  assert same_word(word, truth[v].word) "reclaim sees a stale context word";
  assert !walking "second reclaim walk";
  walking := true;
  walk_way := v;
  walk_lag := 0;
  walk_segment := word.tail;
  walk_remaining := popcount(word);
  next.clears := true;
  next.way := v;
  retire(v);
end;

-- a link read collides with the C3 slot write into the same word, and the
-- bypass covers only the slot written, so the read is repeated
function link_read_ok(s : segment_t) : boolean;
begin
  return !stage3.link | FAULT = FAULT_LINK_NO_RETRY;
end;

procedure link_read(s : segment_t; var prev : segment_t);
begin
  if stage3.link & stage3.segment = s then
    error "link read of a segment being allocated";
  end;
  if stage3.link then
    undefine prev;
  else
    prev := link_memory[s].prev;
  end;
end;

-- one clock cycle; read: 0 waits, 1 streams or starts way 0, 2 starts way 1
procedure cycle(input : stage0_r; read : 0..2; walk : boolean);
var
  next1 : stage1_r;
  next2 : stage2_r;
  next3 : stage3_r;
  freed : array [0..1] of segment_t;
  freed_count : 0..2;
  freed_way : array [0..1] of way_t;
  freed_lag : array [0..1] of lag_t;
  s : segment_t;
  done_way : way_t;
  read_done : boolean;
  last : stage3_r;
begin
  freed_count := 0;
  read_done := false;

  -- readout: link read port first
  if read = 1 & reading then
    s := read_segment;
    assert owner[s].held "readout of a free segment";
    assert owner[s].way = read_way & owner[s].lag = read_lag "readout returns a segment of another message";
    assert valid[read_way] & complete[read_way] "readout of a context that is not complete";
    assert owner[s].key = truth[read_way].key "readout returns a packet of another call";
    assert !read_seen[owner[s].index] "readout returns one packet twice";
    assert owner[s].position = read_remaining - 1 "readout leaves the chain order";
    read_seen[owner[s].index] := true;
    if read_remaining > 1 then
      link_read(s, read_segment);
    else
      undefine read_segment;
    end;
    freed[freed_count] := s;
    freed_way[freed_count] := read_way;
    freed_lag[freed_count] := read_lag;
    freed_count := freed_count + 1;
    read_remaining := read_remaining - 1;
    if read_remaining = 0 then
      assert forall i : index_t do read_seen[i] end "readout misses a packet";
      read_done := true;
      done_way := read_way;
    end;
  elsif read != 0 then
    assert valid[read - 1] & complete[read - 1] "descriptor of a context that is not complete";
    reading := true;
    read_way := read - 1;
    read_lag := 0;
    read_segment := truth[read_way].word.tail;
    read_remaining := PACKETS;
    for i : index_t do
      read_seen[i] := false;
    end;
    descriptor[read_way] := false;
  end;

  -- reclaim walker
  if walk then
    s := walk_segment;
    assert owner[s].held "reclaim walker reads a free segment";
    if walk_remaining > 1 then
      link_read(s, walk_segment);
    else
      undefine walk_segment;
    end;
    freed[freed_count] := s;
    freed_way[freed_count] := walk_way;
    freed_lag[freed_count] := walk_lag;
    freed_count := freed_count + 1;
    walk_remaining := walk_remaining - 1;
    if walk_remaining = 0 then
      walking := false;
      undefine walk_way;
      undefine walk_lag;
    end;
  end;

  -- C0 and C1
  undefine next1;
  next1.kind := stage0.kind;
  if stage0.kind = PACKET then
    next1.key := stage0.key;
    next1.index := stage0.index;
    read_tables(next1, true);
  elsif stage0.kind = RECLAIM then
    next1.victim := stage0.victim;
    next1.lag := stage0.lag;
    read_tables(next1, false);
  end;

  undefine next2;
  next2.kind := stage1.kind;
  if stage1.kind = PACKET then
    next2.key := stage1.key;
    next2.index := stage1.index;
    next2.hit := stage1.hit;
    next2.word := stage1.word;
    compare_keys(next2);
  elsif stage1.kind = RECLAIM then
    next2.victim := stage1.victim;
    next2.lag := stage1.lag;
    next2.word := stage1.word;
    compare_keys(next2);
  end;

  -- C2
  undefine next3;
  next3.kind := BUBBLE;
  next3.holds := false;
  next3.allocated := false;
  next3.clears := false;
  next3.write := false;
  next3.link := false;
  next3.completes := false;
  if stage2.kind = PACKET then
    decide_packet(next3);
  elsif stage2.kind = RECLAIM then
    decide_reclaim(next3);
  end;

  -- C3 writes
  if stage3.allocated then
    tag[stage3.way] := stage3.key;
  end;
  if stage3.write then
    context_memory[stage3.way] := stage3.word;
  end;
  if stage3.link then
    if stage3.first then
      undefine link_memory[stage3.segment].prev;
    else
      link_memory[stage3.segment].prev := stage3.prev;
    end;
    link_memory[stage3.segment].index := stage3.index;
  end;
  if stage3.completes then
    descriptor[stage3.way] := true;
  end;

  last := stage3;
  stage3 := next3;
  stage2 := next2;
  stage1 := next1;
  stage0 := input;

  -- frees at the end of the cycle
  for j : 0..1 do
    if j < freed_count then
      free_segment(freed[j], freed_way[j], freed_lag[j]);
    end;
  end;
  if read_done then
    reading := false;
    undefine read_way;
    undefine read_lag;
    undefine read_segment;
    undefine read_seen;
    retire(done_way);
    clear_flops(done_way);
  end;

  -- flops written at the end of C3, after this cycle's segment frees
  if last.allocated then
    valid[last.way] := true;
    complete[last.way] := false;
  end;
  if last.completes then
    complete[last.way] := true;
  end;
  if last.clears then
    clear_flops(last.way);
  end;
end;

function read_choice_ok(read : 0..2) : boolean;
begin
  if read = 0 then
    return true;
  end;
  if reading then
    return read = 1 & link_read_ok(read_segment);
  end;
  return descriptor[read - 1];
end;

-- the readout has the link read port first
function walk_choice_ok(walk : boolean; read : 0..2) : boolean;
begin
  return !walk | (walking & link_read_ok(walk_segment) & !(reading & read = 1));
end;

-- reset

startstate "reset"
begin
  undefine stage0;
  stage0.kind := BUBBLE;
  undefine stage1;
  stage1.kind := BUBBLE;
  undefine stage2;
  stage2.kind := BUBBLE;
  undefine stage3;
  stage3.kind := BUBBLE;
  stage3.holds := false;
  stage3.allocated := false;
  stage3.clears := false;
  stage3.write := false;
  stage3.link := false;
  stage3.completes := false;

  undefine tag;
  undefine context_memory;
  undefine link_memory;
  for w : way_t do
    valid[w] := false;
    complete[w] := false;
    descriptor[w] := false;
  end;
  free_count := 0;
  for s : segment_t do
    free_list[free_count] := s;
    free_count := free_count + 1;
    undefine owner[s];
    owner[s].held := false;
  end;

  walking := false;
  undefine walk_way;
  undefine walk_lag;
  undefine walk_segment;
  walk_remaining := 0;

  reading := false;
  undefine read_way;
  undefine read_lag;
  undefine read_segment;
  read_remaining := 0;
  undefine read_seen;

  for w : way_t do
    undefine truth[w];
    truth[w].live := false;
  end;
end;

-- one rule per choice of input slot, readout and walker action

ruleset read : 0..2; walk : boolean do
  rule "cycle with a bubble"
    read_choice_ok(read) & walk_choice_ok(walk, read)
  ==>
  var slot : stage0_r;
  begin
    undefine slot;
    slot.kind := BUBBLE;
    cycle(slot, read, walk);
  end;

  ruleset k : key_t; i : index_t do
    rule "cycle with a packet"
      read_choice_ok(read) & walk_choice_ok(walk, read)
    ==>
    var slot : stage0_r;
    begin
      undefine slot;
      slot.kind := PACKET;
      slot.key := k;
      slot.index := i;
      cycle(slot, read, walk);
    end;
  end;

  ruleset v : way_t do
    rule "cycle with a reclaim"
      read_choice_ok(read) & walk_choice_ok(walk, read)
      & RECLAIMS = 1 & !reclaim_in_flight() & valid[v] & !complete[v]
    ==>
    var slot : stage0_r;
    begin
      undefine slot;
      slot.kind := RECLAIM;
      slot.victim := v;
      slot.lag := 0;
      cycle(slot, read, walk);
    end;
  end;
end;

-- properties

-- one pass over the segments: ownership, the free count and each live
-- context's bitmap against the segments it holds
function consistent() : boolean;
var
  held : free_count_t;
  live : array [way_t] of count_t;
  w : way_t;
begin
  held := 0;
  for x : way_t do
    live[x] := 0;
  end;
  for s : segment_t do
    if owner[s].held then
      held := held + 1;
      w := owner[s].way;
      if truth[w].live & owner[s].lag = 0 then
        if !truth[w].word.bitmap[owner[s].index] | truth[w].key != owner[s].key then
          return false;
        end;
        live[w] := live[w] + 1;
      elsif !(walking & w = walk_way & owner[s].lag = walk_lag) then
        return false;
      end;
    end;
  end;
  if held + free_count != SEGMENTS then
    return false;
  end;
  for x : way_t do
    if truth[x].live then
      if reading & read_way = x then
        if live[x] + (PACKETS - read_remaining) != popcount(truth[x].word) then
          return false;
        end;
      elsif live[x] != popcount(truth[x].word) then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "segments are owned by live messages and the free list, bitmaps match"
  consistent();

invariant "one context per key"
  !(truth[0].live & truth[1].live & truth[0].key = truth[1].key);

invariant "flops and the C3 write register hold the valid and complete state"
  forall w : way_t do
    valid_after(w) = truth[w].live & (!truth[w].live | complete_after(w) = truth[w].complete)
  end;

invariant "memories and the C3 write register hold every live context"
  forall w : way_t do
    !truth[w].live
    | ((stage3.allocated & stage3.way = w) ? stage3.key : tag[w]) = truth[w].key
      & same_word((stage3.write & stage3.way = w) ? stage3.word : context_memory[w], truth[w].word)
  end;

liveness "every segment can return to the free list"
  free_count = SEGMENTS;
