-- Lookup partition pipeline

const
  LANES: 2;
  KEY_SETS: 9;
  BANKS: 2;
  ROB_GROUPS: 3;
  BANK_QUEUE_DEPTH: 3;
  INPUT_DEPTH: 2;
  WALKS: 2;
  WALK_QUEUE_DEPTH: 6;
  CACHE_ENTRIES: 2;
  KEYS: 3;
  HOMES: 2;
  OVF_ENTRIES: 2;
  HOP_LIMIT: 2;
  DRAIN_CYCLES: 64;
  TABLE_WRITES: true;
  FIRST_TABLE: 0;
  RESULTS: 6;

  -- Fault switch, 0 in normal runs. The make fragment sets it to show that each check can fail: 1 keeps the cache
  -- over a table write, 2 retires a group before its last lane is done, 3 drops the followers of a hop-limited lane.
  FAULT: 0;

type
  Slot: 0..ROB_GROUPS-1;
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Key: 0..KEYS-1;
  Home: 0..HOMES-1;
  Ptr: 0..OVF_ENTRIES-1;
  Hops: 1..HOP_LIMIT;
  Version: 0..1;

  -- 0 absent, 1 hop-limited, 2 + n found at entry n
  Result: 0..RESULTS-1;

  Entry: record
    valid: boolean;
    key: Key;
    chain: boolean;
    ptr: Ptr;
  end;

  KeySet: array [Lane] of Key;
  LaneFlags: array [Lane] of boolean;

  LaneState: enum { PIPE, BANK, FOLLOW, WALK, DONE };

  RobLane: record
    state: LaneState;
    key: Key;
    leader: Lane;
    result: Result;
  end;

  RobGroup: record
    used: boolean;
    lanes: array [Lane] of RobLane;
  end;

  Stage: record
    valid: boolean;
    slot: Slot;
  end;

  KeyStage: record
    valid: boolean;
    slot: Slot;
    keys: KeySet;
  end;

  GrantStage: record
    valid: boolean;
    slot: Slot;
    to_bank: array [Lane] of boolean;
  end;

  Lookup: record
    valid: boolean;
    slot: Slot;
    lane: Lane;
  end;

  Walk: record
    slot: Slot;
    lane: Lane;
    ptr: Ptr;
    hops: Hops;
  end;

  CacheEntry: record
    valid: boolean;
    key: Key;
    result: Result;
  end;

  Partition: record
    version: Version;
    win_ready: boolean;
    input: array [0..INPUT_DEPTH-1] of Slot;
    input_count: 0..INPUT_DEPTH;
    p0: Stage;
    p1: Stage;
    p2: Stage;
    p3: KeyStage;
    p4: GrantStage;
    p5: array [Bank] of Lookup;
    p6: array [Bank] of Lookup;
    queue: array [Bank] of array [0..BANK_QUEUE_DEPTH-1] of Lookup;
    queue_count: array [Bank] of 0..BANK_QUEUE_DEPTH;
    rob: array [Slot] of RobGroup;
    rob_head: Slot;
    rob_used: 0..ROB_GROUPS;
    output: boolean;
    walk_queue: array [0..WALK_QUEUE_DEPTH-1] of Walk;
    walk_count: 0..WALK_QUEUE_DEPTH;
    request: boolean;
    outstanding: array [0..WALKS-1] of Walk;
    outstanding_count: 0..WALKS;
    cache: array [0..CACHE_ENTRIES-1] of CacheEntry;
    cache_next: 0..CACHE_ENTRIES-1;
    expect: array [0..ROB_GROUPS-1] of KeySet;
    expect_count: 0..ROB_GROUPS;
  end;

var
  part: Partition;

-- Table contents

function home_of(k: Key): Home;
begin
  if k = 2 then return 1; endif;
  return 0;
end;

function bank_of(k: Key): Bank;
begin
  return home_of(k) % BANKS;
end;

function make_entry(valid: boolean; k: Key; chain: boolean; p: Ptr): Entry;
var e: Entry;
begin
  e.valid := valid;
  e.key := k;
  e.chain := chain;
  e.ptr := p;
  return e;
end;

-- Two table images: a write switches between them, so a stale cache entry shows up as wrong data.
function class_entry(v: Version; h: Home): Entry;
begin
  if v = 0 then
    if h = 0 then return make_entry(true, 0, true, 0); endif;
    return make_entry(false, 0, false, 0);
  endif;
  if h = 0 then return make_entry(true, 1, true, 0); endif;
  return make_entry(false, 0, true, 1);
end;

function ovf_entry(v: Version; p: Ptr): Entry;
begin
  if v = 0 then
    if p = 0 then return make_entry(true, 1, true, 1); endif;
    return make_entry(false, 0, true, 1);
  endif;
  if p = 0 then return make_entry(true, 0, false, 0); endif;
  return make_entry(true, 0, true, 1);
end;

-- Reference lookup
function lookup(v: Version; k: Key): Result;
var
  e: Entry;
  p: Ptr;
begin
  e := class_entry(v, home_of(k));
  if e.valid & e.key = k then return 2 + home_of(k); endif;
  if !e.chain then return 0; endif;
  p := e.ptr;
  for hop: 1..HOP_LIMIT do
    e := ovf_entry(v, p);
    if e.valid & e.key = k then return 2 + HOMES + p; endif;
    if !e.chain then return 0; endif;
    p := e.ptr;
  endfor;
  return 1;
end;

-- Helpers

procedure clear_lookup(var x: Lookup);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_stage(var x: Stage);
begin
  undefine x;
  x.valid := false;
end;

function key_of(keyset: 0..KEY_SETS-1; l: Lane): Key;
var k: 0..KEY_SETS-1;
begin
  k := keyset;
  for i: 0..LANES-1 do
    if i = l then return k % KEYS; endif;
    k := k / KEYS;
  endfor;
  return 0;
end;

function drained(x: Partition): boolean;
begin
  return x.rob_used = 0 & x.input_count = 0 & !x.p0.valid & !x.p1.valid & !x.p2.valid & !x.p3.valid
    & !x.p4.valid & x.walk_count = 0 & x.outstanding_count = 0 & !x.request & !x.output
    & (forall b: Bank do !x.p5[b].valid & !x.p6[b].valid & x.queue_count[b] = 0 endforall);
end;

-- Complete one lane and every lane that follows it
procedure complete(var n: Partition; slot: Slot; l: Lane; r: Result; var done: LaneFlags);
begin
  n.rob[slot].lanes[l].state := DONE;
  n.rob[slot].lanes[l].result := r;
  done[l] := true;
  for f: Lane do
    if n.rob[slot].lanes[f].state = FOLLOW & !(FAULT = 3 & n.rob[slot].lanes[l].result = 1) then
      if n.rob[slot].lanes[f].leader = l then
        n.rob[slot].lanes[f].state := DONE;
        n.rob[slot].lanes[f].result := r;
        undefine n.rob[slot].lanes[f].leader;
        done[f] := true;
      endif;
    endif;
  endfor;
end;

procedure push_walk(var n: Partition; w: Walk);
begin
  assert n.walk_count < WALK_QUEUE_DEPTH "walk queue overflow";
  n.walk_queue[n.walk_count] := w;
  n.walk_count := n.walk_count + 1;
end;

procedure cache_write(var n: Partition; k: Key; r: Result);
var present: boolean;
begin
  present := false;
  for c: 0..CACHE_ENTRIES-1 do
    if n.cache[c].valid then
      if n.cache[c].key = k then present := true; endif;
    endif;
  endfor;
  if !present then
    n.cache[n.cache_next].valid := true;
    n.cache[n.cache_next].key := k;
    n.cache[n.cache_next].result := r;
    n.cache_next := (n.cache_next + 1) % CACHE_ENTRIES;
  endif;
end;

procedure cache_clear(var n: Partition);
begin
  for c: 0..CACHE_ENTRIES-1 do
    undefine n.cache[c];
    n.cache[c].valid := false;
  endfor;
  n.cache_next := 0;
end;

-- P0 to P3 hold while a bank queue is nearly full at the start of the cycle
function held(x: Partition): boolean;
begin
  for b: Bank do
    if x.queue_count[b] > BANK_QUEUE_DEPTH - LANES then return true; endif;
  endfor;
  return false;
end;

startstate
begin
  undefine part;
  part.version := FIRST_TABLE;
  part.win_ready := true;
  part.input_count := 0;
  clear_stage(part.p0);
  clear_stage(part.p1);
  clear_stage(part.p2);
  part.p3.valid := false;
  part.p4.valid := false;
  for b: Bank do
    clear_lookup(part.p5[b]);
    clear_lookup(part.p6[b]);
    part.queue_count[b] := 0;
  endfor;
  for slot: Slot do
    part.rob[slot].used := false;
  endfor;
  part.rob_head := 0;
  part.rob_used := 0;
  part.output := false;
  part.walk_count := 0;
  part.request := false;
  part.outstanding_count := 0;
  cache_clear(part);
  part.expect_count := 0;
end;

-- One clock cycle. The inputs of the cycle are a group offered on win_*, the keys of the group that enters P3,
-- res_ready, ovf_req_ready, and whether the top returns the oldest outstanding hop.
procedure clock(var s: Partition; offer: boolean; keyset: 0..KEY_SETS-1; res_ready: boolean; req_ready: boolean;
                respond: boolean);
var
  n: Partition;
  hold: boolean;
  from_p6: array [Slot] of array [Lane] of boolean;
  done: LaneFlags;
  w: Walk;
  e: Entry;
  k: Key;
  r: Result;
  slot: Slot;
  candidate: 0..ROB_GROUPS;
  ready: boolean;
  leaving: boolean;
  sent: 0..WALKS;
  granted: boolean;
  hit: boolean;
  any: boolean;
  walk_done: boolean;
  walk_key: Key;
  walk_result: Result;
  bank_done: array [Bank] of boolean;
  bank_key: array [Bank] of Key;
  bank_result: array [Bank] of Result;
  accepted: boolean;
  new_slot: Slot;
begin
  n := s;
  for sl: Slot do
    for l: Lane do
      from_p6[sl][l] := false;
    endfor;
  endfor;
  walk_done := false;

  hold := held(s);

  -- P6: write bank results or start walks
  for b: Bank do
    bank_done[b] := false;
    if s.p6[b].valid then
      slot := s.p6[b].slot;
      assert s.rob[slot].used & s.rob[slot].lanes[s.p6[b].lane].state = BANK "bank result for a lane that does not wait";
      k := s.rob[slot].lanes[s.p6[b].lane].key;
      e := class_entry(s.version, home_of(k));
      for l: Lane do done[l] := false; endfor;
      if e.valid & e.key = k then
        r := 2 + home_of(k);
        complete(n, slot, s.p6[b].lane, r, done);
        bank_done[b] := true;
      elsif !e.chain then
        r := 0;
        complete(n, slot, s.p6[b].lane, r, done);
        bank_done[b] := true;
      else
        n.rob[slot].lanes[s.p6[b].lane].state := WALK;
      endif;
      if bank_done[b] then
        bank_key[b] := k;
        bank_result[b] := r;
        for l: Lane do
          if done[l] then from_p6[slot][l] := true; endif;
        endfor;
      endif;
    endif;
  endfor;

  -- Walker: pop the issued walk from the walk queue
  sent := s.outstanding_count;
  if s.request then sent := sent - 1; endif;
  leaving := false;
  if s.request & req_ready then
    n.request := false;
  endif;
  if s.walk_count > 0 & s.outstanding_count < WALKS & (!s.request | req_ready) then
    w := s.walk_queue[0];
    for i: 0..WALK_QUEUE_DEPTH-2 do
      if i + 1 < s.walk_count then n.walk_queue[i] := s.walk_queue[i + 1]; endif;
    endfor;
    undefine n.walk_queue[s.walk_count - 1];
    n.walk_count := s.walk_count - 1;
    n.request := true;
    n.outstanding[s.outstanding_count] := w;
    n.outstanding_count := s.outstanding_count + 1;
  endif;

  -- Walker: compare the oldest response
  if respond & sent > 0 then
    w := s.outstanding[0];
    for i: 0..WALKS-2 do
      n.outstanding[i] := n.outstanding[i + 1];
    endfor;
    undefine n.outstanding[n.outstanding_count - 1];
    n.outstanding_count := n.outstanding_count - 1;
    assert s.rob[w.slot].used & s.rob[w.slot].lanes[w.lane].state = WALK "hop response for a lane that does not walk";
    k := s.rob[w.slot].lanes[w.lane].key;
    e := ovf_entry(s.version, w.ptr);
    for l: Lane do done[l] := false; endfor;
    if e.valid & e.key = k then
      walk_done := true;
      walk_result := 2 + HOMES + w.ptr;
    elsif !e.chain then
      walk_done := true;
      walk_result := 0;
    elsif w.hops = HOP_LIMIT then
      walk_done := true;
      walk_result := 1;
    else
      w.ptr := e.ptr;
      w.hops := w.hops + 1;
      push_walk(n, w);
    endif;
    if walk_done then
      walk_key := k;
      complete(n, w.slot, w.lane, walk_result, done);
    endif;
  endif;

  -- P6: new walks join the walk queue after the rejoining one
  for b: Bank do
    if s.p6[b].valid & !bank_done[b] then
      w.slot := s.p6[b].slot;
      w.lane := s.p6[b].lane;
      e := class_entry(s.version, home_of(s.rob[w.slot].lanes[w.lane].key));
      w.ptr := e.ptr;
      w.hops := 1;
      push_walk(n, w);
    endif;
  endfor;

  -- P7: hand the output group to the collector
  leaving := s.output & res_ready;
  if leaving then
    slot := s.rob_head;
    assert s.expect_count > 0 "output without an accepted group";
    for l: Lane do
      assert s.rob[slot].lanes[l].state = DONE "output lane not done";
      assert s.rob[slot].lanes[l].key = s.expect[0][l] "group out of order";
      assert s.rob[slot].lanes[l].result = lookup(s.version, s.expect[0][l]) "wrong result";
    endfor;
    for i: 0..ROB_GROUPS-2 do
      n.expect[i] := s.expect[i + 1];
    endfor;
    undefine n.expect[ROB_GROUPS - 1];
    n.expect_count := s.expect_count - 1;
    undefine n.rob[slot];
    n.rob[slot].used := false;
    n.rob_head := (s.rob_head + 1) % ROB_GROUPS;
    n.rob_used := n.rob_used - 1;
    n.output := false;
  endif;

  -- Retire the oldest group, with the bypass from P6
  candidate := 0;
  if s.output then candidate := 1; endif;
  if s.rob_used > candidate & (!s.output | leaving) then
    slot := (s.rob_head + candidate) % ROB_GROUPS;
    ready := true;
    for l: Lane do
      if s.rob[slot].lanes[l].state != DONE & !from_p6[slot][l] then
        if !(FAULT = 2 & l = LANES - 1) then
          ready := false;
        endif;
      endif;
    endfor;
    if ready then n.output := true; endif;
  endif;

  -- P5 to P6
  for b: Bank do
    n.p6[b] := s.p5[b];
  endfor;

  -- P4: grant one lookup a bank, queue the rest
  for b: Bank do
    granted := false;
    if s.queue_count[b] > 0 then
      n.p5[b] := s.queue[b][0];
      for i: 0..BANK_QUEUE_DEPTH-2 do
        n.queue[b][i] := s.queue[b][i + 1];
      endfor;
      undefine n.queue[b][BANK_QUEUE_DEPTH - 1];
      n.queue_count[b] := s.queue_count[b] - 1;
      granted := true;
    else
      clear_lookup(n.p5[b]);
    endif;
    if s.p4.valid then
      for l: Lane do
        if s.p4.to_bank[l] then
          if bank_of(s.rob[s.p4.slot].lanes[l].key) = b then
            if !granted then
              n.p5[b].valid := true;
              n.p5[b].slot := s.p4.slot;
              n.p5[b].lane := l;
              granted := true;
            else
              assert n.queue_count[b] < BANK_QUEUE_DEPTH "bank queue overflow";
              n.queue[b][n.queue_count[b]].valid := true;
              n.queue[b][n.queue_count[b]].slot := s.p4.slot;
              n.queue[b][n.queue_count[b]].lane := l;
              n.queue_count[b] := n.queue_count[b] + 1;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- P3: cache lookup, equal-key merge, key store
  undefine n.p4;
  n.p4.valid := false;
  if !hold then
    if s.p3.valid then
      slot := s.p3.slot;
      any := false;
      for l: Lane do
        k := s.p3.keys[l];
        n.rob[slot].lanes[l].key := k;
        hit := false;
        for c: 0..CACHE_ENTRIES-1 do
          if s.cache[c].valid then
            if s.cache[c].key = k then
              hit := true;
              n.rob[slot].lanes[l].state := DONE;
              n.rob[slot].lanes[l].result := s.cache[c].result;
            endif;
          endif;
        endfor;
        if !hit then
          for j: Lane do
            if j < l & n.rob[slot].lanes[l].state = PIPE then
              if s.p3.keys[j] = k then
                n.rob[slot].lanes[l].state := FOLLOW;
                n.rob[slot].lanes[l].leader := j;
              endif;
            endif;
          endfor;
        endif;
        if n.rob[slot].lanes[l].state = PIPE then
          n.rob[slot].lanes[l].state := BANK;
          n.p4.to_bank[l] := true;
          any := true;
        else
          n.p4.to_bank[l] := false;
        endif;
      endfor;
      if any then
        n.p4.valid := true;
        n.p4.slot := slot;
      else
        undefine n.p4;
        n.p4.valid := false;
      endif;
    endif;
  endif;

  -- P0 to P3 advance unless held
  if !hold then
    if s.p2.valid then
      n.p3.valid := true;
      n.p3.slot := s.p2.slot;
      for l: Lane do
        n.p3.keys[l] := key_of(keyset, l);
      endfor;
      assert n.expect_count < ROB_GROUPS "expect overflow";
      n.expect[n.expect_count] := n.p3.keys;
      n.expect_count := n.expect_count + 1;
    else
      undefine n.p3;
      n.p3.valid := false;
    endif;
    n.p2 := s.p1;
    n.p1 := s.p0;
  endif;

  -- Input: take a group into P0 or the input buffer
  accepted := offer & s.win_ready;
  if accepted then
    assert s.rob_used < ROB_GROUPS "win_ready high with the reorder buffer full";
    new_slot := (s.rob_head + s.rob_used) % ROB_GROUPS;
    n.rob[new_slot].used := true;
    for l: Lane do
      n.rob[new_slot].lanes[l].state := PIPE;
    endfor;
    n.rob_used := n.rob_used + 1;
  endif;
  if !hold then
    if s.input_count > 0 then
      n.p0.valid := true;
      n.p0.slot := s.input[0];
      for i: 0..INPUT_DEPTH-2 do
        if i + 1 < s.input_count then n.input[i] := s.input[i + 1]; endif;
      endfor;
      undefine n.input[INPUT_DEPTH - 1];
      n.input_count := s.input_count - 1;
      if accepted then
        n.input[n.input_count] := new_slot;
        n.input_count := n.input_count + 1;
      endif;
    elsif accepted then
      n.p0.valid := true;
      n.p0.slot := new_slot;
    else
      clear_stage(n.p0);
    endif;
  elsif accepted then
    assert s.input_count < INPUT_DEPTH "input buffer overflow";
    n.input[s.input_count] := new_slot;
    n.input_count := s.input_count + 1;
  endif;

  -- Register win_ready from the state at the start of the cycle
  n.win_ready := ROB_GROUPS - s.rob_used >= 2 & s.input_count = 0;

  -- Write completed lookups into the recent-key cache
  if walk_done then
    cache_write(n, walk_key, walk_result);
  endif;
  for b: Bank do
    if bank_done[b] then
      cache_write(n, bank_key[b], bank_result[b]);
    endif;
  endfor;

  s := n;
end;

-- Drain with no new groups and an environment that never waits
function drains(x: Partition): boolean;
var y: Partition;
begin
  y := x;
  for cycle: 1..DRAIN_CYCLES do
    if drained(y) then return true; endif;
    clock(y, false, 0, y.output, y.request, y.outstanding_count > (y.request ? 1 : 0));
  endfor;
  return drained(y);
end;

ruleset offer: boolean; keyset: 0..KEY_SETS-1; res_ready: boolean; req_ready: boolean; respond: boolean do
rule "cycle"
  -- Skip inputs that the cycle ignores, so every successor is generated once
  (!offer | part.win_ready) & (!res_ready | part.output) & (!req_ready | part.request)
  & (!respond | part.outstanding_count > (part.request ? 1 : 0))
  & (keyset = 0 | (part.p2.valid & !held(part)))
==>
begin
  clock(part, offer, keyset, res_ready, req_ready, respond);
end;
end;

-- Table write, taken only while the partition is drained
rule "table write"
  TABLE_WRITES & drained(part)
==>
begin
  part.version := 1 - part.version;
  if FAULT != 1 then
    cache_clear(part);
  endif;
end;

invariant "walk owns its slot"
  forall i: 0..WALK_QUEUE_DEPTH-1 do
    i < part.walk_count -> (part.rob[part.walk_queue[i].slot].used & part.rob[part.walk_queue[i].slot].lanes[part.walk_queue[i].lane].state = WALK)
  endforall;

invariant "walks outstanding"
  part.outstanding_count <= WALKS;

invariant "drains"
  drains(part);

cover "bank queue full"
  exists b: Bank do part.queue_count[b] = BANK_QUEUE_DEPTH endexists;

-- A hold meets a new group only at BANK_QUEUE_DEPTH = 2 at this size, so the deeper run does not cover this
cover "input buffer used"
  BANK_QUEUE_DEPTH > 2 | part.input_count > 0;

cover "reorder buffer full"
  part.rob_used = ROB_GROUPS;

cover "walks outstanding"
  part.outstanding_count = WALKS;

cover "hold"
  exists b: Bank do part.queue_count[b] > BANK_QUEUE_DEPTH - LANES endexists;

cover "follow"
  exists sl: Slot do exists l: Lane do part.rob[sl].used & part.rob[sl].lanes[l].state = FOLLOW endexists endexists;

cover "hop-limited"
  exists sl: Slot do exists l: Lane do
    part.rob[sl].used & part.rob[sl].lanes[l].state = DONE & part.rob[sl].lanes[l].result = 1
  endexists endexists;
