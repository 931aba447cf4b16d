-- Lookup messages between partitions, overflow arbiter and collector

const
  PARTS: 2;
  MACROS: 2;
  ROB_SLOTS: 2;
  WALKS: 2;
  REQUEST_DEPTH: 2;
  COLLECT_DEPTH: 2;
  IN_FLIGHT: 6;
  KEYS: 3;
  FIRST_KEY: 1;
  KEY_CHOICES: 2;
  KEY_SETS: 4;
  HOMES: 2;
  OVF_ENTRIES: 3;
  HOP_LIMIT: 2;
  RESULTS: 7;
  DRAIN_CYCLES: 48;
  OUTPUT_STALLS: false;

  -- The drain check takes about 14 minutes, so normal runs rely on rumur's stuttering deadlock check
  DRAIN_CHECK: false;

  -- Fault switch, 0 in normal runs. The make fragment sets it to show that each check can fail: 1 freezes the
  -- round-robin pointer, 2 lets a request pass the head of its queue, 3 takes a group when partition 0 has a result, 4 never
  -- issues a last hop.
  FAULT: 0;

type
  Part: 0..PARTS-1;
  Macro: 0..MACROS-1;
  Slot: 0..ROB_SLOTS-1;
  Key: 0..KEYS-1;
  Home: 0..HOMES-1;
  Ptr: 0..OVF_ENTRIES-1;
  Hops: 1..HOP_LIMIT;

  -- 0 absent, 1 hop-limited, 2 + n found at entry n
  Result: 0..RESULTS-1;

  Entry: record
    valid: boolean;
    key: Key;
    chain: boolean;
    ptr: Ptr;
  end;

  WindowState: enum { HOME, WALK, DONE };

  Window: record
    state: WindowState;
    key: Key;
    result: Result;
  end;

  Walk: record
    slot: Slot;
    ptr: Ptr;
    hops: Hops;
  end;

  Answer: record
    key: Key;
    result: Result;
  end;

  Partition: record
    rob: array [Slot] of Window;
    rob_used: array [Slot] of boolean;
    rob_head: Slot;
    rob_count: 0..ROB_SLOTS;
    walk_queue: array [0..ROB_SLOTS-1] of Walk;
    walk_count: 0..ROB_SLOTS;
    request: boolean;
    outstanding: array [0..WALKS-1] of Walk;
    outstanding_count: 0..WALKS;
    result_valid: boolean;
    result: Answer;
  end;

  Read: record
    valid: boolean;
    part: Part;
    ptr: Ptr;
  end;

  Response: record
    valid: boolean;
    entry: Entry;
    ptr: Ptr;
  end;

  System: record
    part: array [Part] of Partition;
    req_ready: array [Part] of boolean;
    req_queue: array [Part] of array [0..REQUEST_DEPTH-1] of Ptr;
    req_count: array [Part] of 0..REQUEST_DEPTH;
    priority: array [Macro] of Part;
    read: array [Macro] of Read;
    response: array [Part] of Response;
    res_ready: array [Part] of boolean;
    collect: array [Part] of array [0..COLLECT_DEPTH-1] of Answer;
    collect_count: array [Part] of 0..COLLECT_DEPTH;
    head_wait: array [Part] of 0..PARTS-1;
    expect: array [0..IN_FLIGHT-1] of array [Part] of Key;
    expect_count: 0..IN_FLIGHT;
  end;

var
  sys: System;

-- Table contents

function make_entry(valid: boolean; k: Key; chain: boolean; p: Ptr): Entry;
var e: Entry;
begin
  e.valid := valid;
  e.key := k;
  e.chain := chain;
  e.ptr := p;
  return e;
end;

function home_of(k: Key): Home;
begin
  if k = 2 then return 1; endif;
  return 0;
end;

function class_entry(h: Home): Entry;
begin
  if h = 0 then return make_entry(true, 0, true, 0); endif;
  return make_entry(false, 0, true, 1);
end;

-- Overflow entries 0 and 2 sit in macro 0, entry 1 in macro 1
function ovf_entry(p: Ptr): Entry;
begin
  if p = 0 then return make_entry(true, 1, false, 0); endif;
  if p = 1 then return make_entry(true, 0, true, 2); endif;
  return make_entry(true, 2, false, 0);
end;

function macro_of(p: Ptr): Macro;
begin
  return p % MACROS;
end;

-- Reference lookup
function lookup(k: Key): Result;
var
  e: Entry;
  p: Ptr;
begin
  e := class_entry(home_of(k));
  if e.valid & e.key = k then return 2 + home_of(k); endif;
  if !e.chain then return 0; endif;
  p := e.ptr;
  for hop: 1..HOP_LIMIT do
    e := ovf_entry(p);
    if e.valid & e.key = k then return 2 + HOMES + p; endif;
    if !e.chain then return 0; endif;
    p := e.ptr;
  endfor;
  return 1;
end;

function key_of(keyset: 0..KEY_SETS-1; p: Part): Key;
var k: 0..KEY_SETS-1;
begin
  k := keyset;
  for i: Part do
    if i = p then return FIRST_KEY + k % KEY_CHOICES; endif;
    k := k / KEY_CHOICES;
  endfor;
  return 0;
end;

function drained(x: System): boolean;
begin
  return x.expect_count = 0
    & (forall p: Part do
         x.part[p].rob_count = 0 & !x.part[p].result_valid & x.part[p].walk_count = 0
         & x.part[p].outstanding_count = 0 & !x.part[p].request & x.req_count[p] = 0
         & !x.response[p].valid & x.collect_count[p] = 0
       endforall)
    & (forall m: Macro do !x.read[m].valid endforall);
end;

function sent(x: Partition): 0..WALKS;
begin
  if x.request then return x.outstanding_count - 1; endif;
  return x.outstanding_count;
end;

procedure push_walk(var x: Partition; w: Walk);
begin
  assert x.walk_count < ROB_SLOTS "walk queue overflow";
  x.walk_queue[x.walk_count] := w;
  x.walk_count := x.walk_count + 1;
end;

procedure finish(var x: Partition; slot: Slot; r: Result);
begin
  x.rob[slot].state := DONE;
  x.rob[slot].result := r;
end;

startstate
begin
  undefine sys;
  for p: Part do
    for slot: Slot do
      sys.part[p].rob_used[slot] := false;
    endfor;
    sys.part[p].rob_head := 0;
    sys.part[p].rob_count := 0;
    sys.part[p].walk_count := 0;
    sys.part[p].request := false;
    sys.part[p].outstanding_count := 0;
    sys.part[p].result_valid := false;
    sys.req_ready[p] := true;
    sys.req_count[p] := 0;
    sys.response[p].valid := false;
    sys.res_ready[p] := true;
    sys.collect_count[p] := 0;
    sys.head_wait[p] := 0;
  endfor;
  for m: Macro do
    sys.priority[m] := 0;
    sys.read[m].valid := false;
  endfor;
  sys.expect_count := 0;
end;

-- One clock cycle. The inputs of the cycle are a group issued to all partitions with its keys, the window whose
-- home read completes in each partition (ROB_SLOTS for none), and whether the collector's output moves.
procedure clock(var s: System; issue: boolean; keyset: 0..KEY_SETS-1; home0: 0..ROB_SLOTS; home1: 0..ROB_SLOTS;
                out_ready: boolean);
var
  n: System;
  home: 0..ROB_SLOTS;
  w: Walk;
  e: Entry;
  k: Key;
  slot: Slot;
  granted: array [Part] of boolean;
  granted_index: array [Part] of 0..REQUEST_DEPTH-1;
  issued: array [Part] of boolean;
  index: 0..REQUEST_DEPTH-1;
  answered: array [Part] of boolean;
  candidate: Part;
  found: boolean;
  all_ready: boolean;
  moves: boolean;
begin
  n := s;

  -- Collector: take one group when every partition has a result
  moves := out_ready;
  for p: Part do
    if s.collect_count[p] = 0 & !(FAULT = 3 & p > 0) then moves := false; endif;
  endfor;
  if moves then
    assert s.expect_count > 0 "collector output without an issued group";
    for p: Part do
      assert s.collect_count[p] > 0 "collector took a group with a result missing";
      assert s.collect[p][0].key = s.expect[0][p] "result out of window order";
      assert s.collect[p][0].result = lookup(s.expect[0][p]) "wrong result";
      for i: 0..COLLECT_DEPTH-1 do
        if i + 1 < s.collect_count[p] then n.collect[p][i] := s.collect[p][i + 1]; endif;
      endfor;
      undefine n.collect[p][COLLECT_DEPTH - 1];
      n.collect_count[p] := s.collect_count[p] - 1;
    endfor;
    for i: 0..IN_FLIGHT-2 do
      n.expect[i] := s.expect[i + 1];
    endfor;
    undefine n.expect[IN_FLIGHT - 1];
    n.expect_count := s.expect_count - 1;
  endif;

  -- Collector: input registers behind res_ready
  for p: Part do
    if s.part[p].result_valid & s.res_ready[p] then
      assert n.collect_count[p] < COLLECT_DEPTH "collector input overflow";
      n.collect[p][n.collect_count[p]] := s.part[p].result;
      n.collect_count[p] := n.collect_count[p] + 1;
      n.part[p].result_valid := false;
      undefine n.part[p].result;
    endif;
    n.res_ready[p] := n.collect_count[p] < COLLECT_DEPTH;
  endfor;

  -- Partition: take one hop a cycle from the walk queue
  for p: Part do
    issued[p] := s.part[p].walk_count > 0 & s.part[p].outstanding_count < WALKS & (!s.part[p].request | s.req_ready[p]);
    if FAULT = 4 & issued[p] then
      if s.part[p].walk_queue[0].hops = HOP_LIMIT then issued[p] := false; endif;
    endif;
    if issued[p] then
      w := s.part[p].walk_queue[0];
      for i: 0..ROB_SLOTS-1 do
        if i + 1 < s.part[p].walk_count then n.part[p].walk_queue[i] := s.part[p].walk_queue[i + 1]; endif;
      endfor;
      undefine n.part[p].walk_queue[s.part[p].walk_count - 1];
      n.part[p].walk_count := s.part[p].walk_count - 1;
      n.part[p].outstanding[s.part[p].outstanding_count] := w;
      n.part[p].outstanding_count := s.part[p].outstanding_count + 1;
    endif;
  endfor;

  -- Partition: retire the oldest window to the output register
  for p: Part do
    if s.part[p].rob_count > 0 & (!s.part[p].result_valid | s.res_ready[p]) then
      slot := s.part[p].rob_head;
      if s.part[p].rob[slot].state = DONE then
        n.part[p].result_valid := true;
        n.part[p].result.key := s.part[p].rob[slot].key;
        n.part[p].result.result := s.part[p].rob[slot].result;
        undefine n.part[p].rob[slot];
        n.part[p].rob_used[slot] := false;
        n.part[p].rob_head := (slot + 1) % ROB_SLOTS;
        n.part[p].rob_count := n.part[p].rob_count - 1;
      endif;
    endif;
  endfor;

  -- Partition: home reads, in any order between windows
  for p: Part do
    if p = 0 then home := home0; else home := home1; endif;
    if home < ROB_SLOTS then
      slot := home;
      assert s.part[p].rob_used[slot] & s.part[p].rob[slot].state = HOME "home read for a window that does not wait";
      k := s.part[p].rob[slot].key;
      e := class_entry(home_of(k));
      if e.valid & e.key = k then
        finish(n.part[p], slot, 2 + home_of(k));
      elsif !e.chain then
        finish(n.part[p], slot, 0);
      else
        n.part[p].rob[slot].state := WALK;
        w.slot := slot;
        w.ptr := e.ptr;
        w.hops := 1;
        push_walk(n.part[p], w);
      endif;
    endif;
  endfor;

  -- Partition: compare a hop response with the oldest outstanding hop
  for p: Part do
    if s.response[p].valid then
      assert sent(s.part[p]) > 0 "hop response without an outstanding request";
      w := s.part[p].outstanding[0];
      assert s.response[p].ptr = w.ptr "hop response out of request order";
      assert s.part[p].rob_used[w.slot] & s.part[p].rob[w.slot].state = WALK "hop response for a window that does not walk";
      for i: 0..WALKS-2 do
        if i + 1 < n.part[p].outstanding_count then
          n.part[p].outstanding[i] := n.part[p].outstanding[i + 1];
        endif;
      endfor;
      undefine n.part[p].outstanding[n.part[p].outstanding_count - 1];
      n.part[p].outstanding_count := n.part[p].outstanding_count - 1;
      k := s.part[p].rob[w.slot].key;
      e := s.response[p].entry;
      if e.valid & e.key = k then
        finish(n.part[p], w.slot, 2 + HOMES + w.ptr);
      elsif !e.chain then
        finish(n.part[p], w.slot, 0);
      elsif w.hops = HOP_LIMIT then
        finish(n.part[p], w.slot, 1);
      else
        w.ptr := e.ptr;
        w.hops := w.hops + 1;
        push_walk(n.part[p], w);
      endif;
    endif;
  endfor;

  -- Top: response registers from the macro reads
  for p: Part do
    answered[p] := false;
    undefine n.response[p];
    n.response[p].valid := false;
  endfor;
  for m: Macro do
    if s.read[m].valid then
      assert !answered[s.read[m].part] "two responses to one partition in a cycle";
      answered[s.read[m].part] := true;
      n.response[s.read[m].part].valid := true;
      n.response[s.read[m].part].ptr := s.read[m].ptr;
      n.response[s.read[m].part].entry := ovf_entry(s.read[m].ptr);
    endif;
  endfor;

  -- Top: grant one request per macro, round robin over the partitions
  for p: Part do
    granted[p] := false;
  endfor;
  for m: Macro do
    undefine n.read[m];
    n.read[m].valid := false;
    found := false;
    for i: 0..PARTS-1 do
      candidate := (s.priority[m] + i) % PARTS;
      if !found & !granted[candidate] & s.req_count[candidate] > 0 then
        index := 0;
        if FAULT = 2 & s.req_count[candidate] > 1 & macro_of(s.req_queue[candidate][0]) != m then
          index := 1;
        endif;
        if macro_of(s.req_queue[candidate][index]) = m then
          found := true;
          granted[candidate] := true;
          granted_index[candidate] := index;
          n.read[m].valid := true;
          n.read[m].part := candidate;
          n.read[m].ptr := s.req_queue[candidate][index];
          if FAULT != 1 then
            n.priority[m] := (candidate + 1) % PARTS;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- Top: request queues behind ovf_req_ready
  for p: Part do
    if granted[p] then
      for i: 0..REQUEST_DEPTH-1 do
        if i >= granted_index[p] & i + 1 < s.req_count[p] then n.req_queue[p][i] := s.req_queue[p][i + 1]; endif;
      endfor;
      undefine n.req_queue[p][REQUEST_DEPTH - 1];
      n.req_count[p] := s.req_count[p] - 1;
    endif;
    if s.part[p].request & s.req_ready[p] then
      assert n.req_count[p] < REQUEST_DEPTH "request queue overflow";
      n.req_queue[p][n.req_count[p]] := s.part[p].outstanding[s.part[p].outstanding_count - 1].ptr;
      n.req_count[p] := n.req_count[p] + 1;
      n.part[p].request := false;
    endif;
    n.req_ready[p] := n.req_count[p] < REQUEST_DEPTH;

    -- Round robin over two partitions lets a head lose at most once
    if s.req_count[p] > 0 & !granted[p] then
      assert s.head_wait[p] < PARTS - 1 "request starved by the arbiter";
      n.head_wait[p] := s.head_wait[p] + 1;
    else
      n.head_wait[p] := 0;
    endif;
  endfor;

  -- Partition: the issued hop enters the request register
  for p: Part do
    if issued[p] then
      n.part[p].request := true;
    endif;
  endfor;

  -- Window former: issue a group to every partition at once
  all_ready := issue;
  for p: Part do
    if s.part[p].rob_count = ROB_SLOTS then all_ready := false; endif;
  endfor;
  if all_ready then
    assert n.expect_count < IN_FLIGHT "too many groups in flight";
    for p: Part do
      slot := (s.part[p].rob_head + s.part[p].rob_count) % ROB_SLOTS;
      assert !s.part[p].rob_used[slot] "slot taken twice";
      n.part[p].rob_used[slot] := true;
      n.part[p].rob[slot].state := HOME;
      n.part[p].rob[slot].key := key_of(keyset, p);
      n.part[p].rob_count := n.part[p].rob_count + 1;
      n.expect[n.expect_count][p] := key_of(keyset, p);
    endfor;
    n.expect_count := n.expect_count + 1;
  endif;

  s := n;
end;

-- Drain with no new groups, home reads oldest first, and the collector output never waiting
function oldest_home(x: Partition): 0..ROB_SLOTS;
var slot: Slot;
begin
  for i: 0..ROB_SLOTS-1 do
    slot := (x.rob_head + i) % ROB_SLOTS;
    if i < x.rob_count then
      if x.rob[slot].state = HOME then return slot; endif;
    endif;
  endfor;
  return ROB_SLOTS;
end;

function drains(x: System): boolean;
var y: System;
begin
  y := x;
  for cycle: 1..DRAIN_CYCLES do
    if drained(y) then return true; endif;
    clock(y, false, 0, oldest_home(y.part[0]), oldest_home(y.part[1]), true);
  endfor;
  return drained(y);
end;

ruleset issue: boolean; keyset: 0..KEY_SETS-1; home0: 0..ROB_SLOTS; home1: 0..ROB_SLOTS; out_ready: boolean do
rule "cycle"
  (keyset = 0 | issue) & (out_ready | OUTPUT_STALLS)
  & (home0 = ROB_SLOTS | (sys.part[0].rob_used[home0] & sys.part[0].rob[home0].state = HOME))
  & (home1 = ROB_SLOTS | (sys.part[1].rob_used[home1] & sys.part[1].rob[home1].state = HOME))
==>
begin
  clock(sys, issue, keyset, home0, home1, out_ready);
end;
end;

invariant "drains"
  !DRAIN_CHECK | drains(sys);

cover "both partitions request one macro"
  sys.req_count[0] > 0 & sys.req_count[1] > 0
  & macro_of(sys.req_queue[0][0]) = macro_of(sys.req_queue[1][0]);

cover "both macros read"
  sys.read[0].valid & sys.read[1].valid;

cover "two hops outstanding"
  exists p: Part do sys.part[p].outstanding_count = WALKS endexists;

cover "request queue full"
  exists p: Part do sys.req_count[p] = REQUEST_DEPTH endexists;

cover "collector waits for one partition"
  (sys.collect_count[0] = 0) != (sys.collect_count[1] = 0);

cover "second hop"
  exists p: Part do sys.part[p].outstanding_count > 0 & sys.part[p].outstanding[0].hops = 2 endexists;
