-- Lookup messages between partitions, overflow arbiter and collector

const
  PARTS: 2;
  MACROS: 2;
  ROB_SLOTS: 2;
  WALKS: 2;
  REQUEST_DEPTH: 2;
  BUFFER_DEPTH: 2;
  RECORD_GROUPS: 2;
  IN_FLIGHT: 8;
  RECORDS: 8;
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
  HOME_IN_ORDER: false;
  DRAIN_CHECK: false;

  -- Fault switch, 0 in normal runs. The make fragment sets it to show that each check can fail: 1 freezes the
  -- round-robin pointer, 2 shares a read between requests for one macro rather than one entry, 3 takes a group when
  -- partition 0 has a result, 4 never issues a last hop, 5 raises res_ready without counting a result that may
  -- arrive in this cycle, 6 sends a record while the skid register is full.
  FAULT: 0;

type
  Part: 0..PARTS-1;
  Macro: 0..MACROS-1;
  Slot: 0..ROB_SLOTS-1;
  Key: 0..KEYS-1;
  Home: 0..HOMES-1;
  Ptr: 0..OVF_ENTRIES-1;
  HopCount: 0..HOP_LIMIT-1;
  PartSet: array [Part] of boolean;

  -- 0 absent, 1 hop-limited, 2 + n found at entry n
  Result: 0..RESULTS-1;

  Entry: record
    valid: boolean;
    key: Key;
    chain: boolean;
    ptr: Ptr;
    sensitive: boolean;
  end;

  WindowState: enum { HOME, WAIT, HOP, DONE };

  Window: record
    live: boolean;
    state: WindowState;
    key: Key;
    result: Result;
    walk_ptr: Ptr;
    walk_hops: HopCount;
  end;

  Hop: record
    slot: Slot;
    ptr: Ptr;
    hops: HopCount;
  end;

  Answer: record
    valid: boolean;
    key: Key;
    result: Result;
  end;

  Partition: record
    win_ready: boolean;
    used: 0..ROB_SLOTS;
    rob: array [Slot] of Window;
    head: Slot;
    request: boolean;
    fifo: array [0..WALKS-1] of Hop;
    fifo_count: 0..WALKS;
    response_valid: boolean;
    response_ptr: Ptr;
    output: Answer;
  end;

  Read: record
    valid: boolean;
    parts: PartSet;
    ptr: Ptr;
  end;

  Response: record
    valid: boolean;
    ptr: Ptr;
  end;

  OutputRecord: record
    part: Part;
    key: Key;
    result: Result;
  end;

  RecordGroup: record
    pending: PartSet;
    fields: array [Part] of Answer;
  end;

  System: record
    part: array [Part] of Partition;

    -- Overflow arbiter
    req_ready: array [Part] of boolean;
    req_queue: array [Part] of array [0..REQUEST_DEPTH-1] of Ptr;
    req_count: array [Part] of 0..REQUEST_DEPTH;
    turn: array [Macro] of Part;
    read: array [Macro] of Read;
    response: array [Part] of Response;

    -- Collector
    res_ready: array [Part] of boolean;
    input: array [Part] of Answer;
    buffer: array [Part] of array [0..BUFFER_DEPTH-1] of Answer;
    buffer_count: array [Part] of 0..BUFFER_DEPTH;
    record_queue: array [0..RECORD_GROUPS-1] of RecordGroup;
    record_count: 0..RECORD_GROUPS;
    out_valid: boolean;
    out_data: OutputRecord;
    skid_valid: boolean;
    skid_data: OutputRecord;

    -- Checks
    head_wait: array [Part] of 0..PARTS-1;
    expect: array [0..IN_FLIGHT-1] of array [Part] of Key;
    expect_count: 0..IN_FLIGHT;
    records: array [0..RECORDS-1] of OutputRecord;
    record_total: 0..RECORDS;
  end;

var
  sys: System;

-- Table contents

function make_entry(valid: boolean; k: Key; chain: boolean; p: Ptr; sensitive: boolean): Entry;
var e: Entry;
begin
  e.valid := valid;
  e.key := k;
  e.chain := chain;
  e.ptr := p;
  e.sensitive := sensitive;
  return e;
end;

function home_of(k: Key): Home;
begin
  if k = 2 then return 1; endif;
  return 0;
end;

-- Key 1 is found after one hop and key 2, which is sensitive, after two
function class_entry(h: Home): Entry;
begin
  if h = 0 then return make_entry(true, 0, true, 0, false); endif;
  return make_entry(false, 0, true, 1, false);
end;

-- Overflow entries 0 and 2 sit in macro 0, entry 1 in macro 1
function ovf_entry(p: Ptr): Entry;
begin
  if p = 0 then return make_entry(true, 1, false, 0, false); endif;
  if p = 1 then return make_entry(true, 0, true, 2, false); endif;
  return make_entry(true, 2, false, 0, true);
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

function sensitive(r: Result): boolean;
var e: Entry;
begin
  if r < 2 then return false; endif;
  if r < 2 + HOMES then
    e := class_entry(r - 2);
  else
    e := ovf_entry(r - 2 - HOMES);
  endif;
  return e.sensitive;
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

-- Hops of a partition handed to the top and not yet answered
function at_top(var x: Partition): 0..WALKS;
var n: 0..WALKS;
begin
  n := x.fifo_count;
  if x.request then n := n - 1; endif;
  if x.response_valid then n := n - 1; endif;
  return n;
end;

function drained(var x: System): boolean;
begin
  return x.expect_count = 0 & x.record_total = 0
    & (forall p: Part do
         x.part[p].used = 0 & !x.part[p].output.valid & x.part[p].fifo_count = 0 & !x.part[p].request
         & x.req_count[p] = 0 & !x.response[p].valid & !x.input[p].valid & x.buffer_count[p] = 0
       endforall)
    & (forall m: Macro do !x.read[m].valid endforall)
    & x.record_count = 0 & !x.out_valid & !x.skid_valid;
end;

procedure finish(var x: Partition; slot: Slot; r: Result);
begin
  x.rob[slot].state := DONE;
  x.rob[slot].result := r;
  undefine x.rob[slot].walk_ptr;
  undefine x.rob[slot].walk_hops;
end;

procedure wait_walk(var x: Partition; slot: Slot; p: Ptr; h: HopCount);
begin
  x.rob[slot].state := WAIT;
  x.rob[slot].walk_ptr := p;
  x.rob[slot].walk_hops := h;
end;

startstate
begin
  undefine sys;
  for p: Part do
    sys.part[p].win_ready := false;
    sys.part[p].used := 0;
    for slot: Slot do
      sys.part[p].rob[slot].live := false;
    endfor;
    sys.part[p].head := 0;
    sys.part[p].request := false;
    sys.part[p].fifo_count := 0;
    sys.part[p].response_valid := false;
    sys.part[p].output.valid := false;
    sys.req_ready[p] := false;
    sys.req_count[p] := 0;
    sys.response[p].valid := false;
    sys.res_ready[p] := false;
    sys.input[p].valid := false;
    sys.buffer_count[p] := 0;
    sys.head_wait[p] := 0;
  endfor;
  for m: Macro do
    sys.turn[m] := 0;
    sys.read[m].valid := false;
  endfor;
  sys.record_count := 0;
  sys.out_valid := false;
  sys.skid_valid := false;
  sys.expect_count := 0;
  sys.record_total := 0;
end;

-- One clock cycle. The inputs of the cycle are a group offered by the window former with its keys, the window whose
-- home read completes in each partition (ROB_SLOTS for none), and m_axis_tready.
procedure clock(var s: System; issue: boolean; keyset: 0..KEY_SETS-1; home0: 0..ROB_SLOTS; home1: 0..ROB_SLOTS;
                out_ready: boolean);
var
  n: System;
  home: 0..ROB_SLOTS;
  slot: Slot;
  hop: Hop;
  e: Entry;
  k: Key;
  pick_valid: boolean;
  pick: Hop;
  pick_room: boolean;
  request_free: boolean;
  leave: boolean;
  retire: boolean;
  want: array [Macro] of PartSet;
  won: array [Macro] of boolean;
  winner: array [Macro] of Part;
  share: array [Macro] of PartSet;
  grant: PartSet;
  arrive: PartSet;
  candidate: Part;
  count_next: 0..REQUEST_DEPTH + 1;
  worst: 0..REQUEST_DEPTH + 1;
  answered: boolean;
  head_valid: boolean;
  heads: array [Part] of Answer;
  take: boolean;
  marks: PartSet;
  any_mark: boolean;
  from_input: boolean;
  pop: boolean;
  push: boolean;
  buffer_next: 0..BUFFER_DEPTH + 1;
  send: boolean;
  chosen: Part;
  left: PartSet;
  head_done: boolean;
  queue_left: 0..RECORD_GROUPS;
  next_record: OutputRecord;
  out_pop: boolean;
  out_next: boolean;
  skid_next: boolean;
  all_ready: boolean;
begin
  n := s;

  ----------------------------------------------------------------------------------------------------------------
  -- Partitions

  for p: Part do
    -- Compare the registered response with the oldest hop
    if s.part[p].response_valid then
      assert s.part[p].fifo_count > 0 "hop response without an outstanding hop";
      hop := s.part[p].fifo[0];
      assert s.part[p].response_ptr = hop.ptr "hop response out of request order";
      assert s.part[p].rob[hop.slot].live & s.part[p].rob[hop.slot].state = HOP "hop response for a window that does not walk";
      k := s.part[p].rob[hop.slot].key;
      e := ovf_entry(s.part[p].response_ptr);
      if e.valid & e.key = k then
        finish(n.part[p], hop.slot, 2 + HOMES + hop.ptr);
      elsif !e.chain then
        finish(n.part[p], hop.slot, 0);
      elsif hop.hops = HOP_LIMIT - 1 then
        finish(n.part[p], hop.slot, 1);
      else
        wait_walk(n.part[p], hop.slot, e.ptr, hop.hops + 1);
      endif;
      for i: 0..WALKS-1 do
        if i + 1 < WALKS then n.part[p].fifo[i] := s.part[p].fifo[i + 1]; endif;
      endfor;
      undefine n.part[p].fifo[WALKS - 1];
      n.part[p].fifo_count := s.part[p].fifo_count - 1;
    endif;

    -- Complete a home read, in any cycle and any order between windows, for the bank queues
    if p = 0 then home := home0; else home := home1; endif;
    if home < ROB_SLOTS then
      slot := home;
      assert s.part[p].rob[slot].live & s.part[p].rob[slot].state = HOME "home read for a window that does not wait";
      k := s.part[p].rob[slot].key;
      e := class_entry(home_of(k));
      if e.valid & e.key = k then
        finish(n.part[p], slot, 2 + home_of(k));
      elsif !e.chain then
        finish(n.part[p], slot, 0);
      else
        wait_walk(n.part[p], slot, e.ptr, 0);
      endif;
    endif;

    -- Pick the waiting walk of the oldest window and issue its hop while fewer than WALKS are outstanding
    pick_valid := false;
    for i: 0..ROB_SLOTS-1 do
      slot := (s.part[p].head + i) % ROB_SLOTS;
      if !pick_valid & s.part[p].rob[slot].live then
        if s.part[p].rob[slot].state = WAIT then
          pick_valid := true;
          pick.slot := slot;
          pick.ptr := s.part[p].rob[slot].walk_ptr;
          pick.hops := s.part[p].rob[slot].walk_hops;
        endif;
      endif;
    endfor;
    if FAULT = 4 & pick_valid then
      if pick.hops = HOP_LIMIT - 1 then pick_valid := false; endif;
    endif;
    pick_room := pick_valid & s.part[p].fifo_count < WALKS;
    request_free := !s.part[p].request | s.req_ready[p];
    if pick_room & request_free then
      n.part[p].rob[pick.slot].state := HOP;
      undefine n.part[p].rob[pick.slot].walk_ptr;
      undefine n.part[p].rob[pick.slot].walk_hops;
      n.part[p].fifo[n.part[p].fifo_count] := pick;
      n.part[p].fifo_count := n.part[p].fifo_count + 1;
    endif;
    if request_free then
      n.part[p].request := pick_room;
    endif;

    -- Register the top's response
    n.part[p].response_valid := s.response[p].valid;
    if s.response[p].valid then
      assert at_top(s.part[p]) > 0 "response without a request at the top";
      n.part[p].response_ptr := s.response[p].ptr;
    else
      undefine n.part[p].response_ptr;
    endif;

    -- Retire the oldest window into the output register
    leave := s.part[p].output.valid & s.res_ready[p];
    slot := s.part[p].head;
    retire := false;
    if s.part[p].rob[slot].live then
      retire := s.part[p].rob[slot].state = DONE & (!s.part[p].output.valid | s.res_ready[p]);
    endif;
    if retire then
      n.part[p].output.valid := true;
      n.part[p].output.key := s.part[p].rob[slot].key;
      n.part[p].output.result := s.part[p].rob[slot].result;
      undefine n.part[p].rob[slot];
      n.part[p].rob[slot].live := false;
      n.part[p].head := (slot + 1) % ROB_SLOTS;
    elsif s.res_ready[p] then
      undefine n.part[p].output;
      n.part[p].output.valid := false;
    endif;
    n.part[p].used := s.part[p].used - (leave ? 1 : 0);
    n.part[p].win_ready := s.part[p].used <= ROB_SLOTS - 2;
  endfor;

  ----------------------------------------------------------------------------------------------------------------
  -- Overflow arbiter

  -- Offer each queue head to its macro
  for m: Macro do
    for p: Part do
      want[m][p] := s.req_count[p] > 0;
      if want[m][p] then want[m][p] := macro_of(s.req_queue[p][0]) = m; endif;
    endfor;
  endfor;

  -- Grant one partition a macro, round robin from the turn pointer, and serve every partition that asks for the
  -- same entry with that read
  for p: Part do
    grant[p] := false;
  endfor;
  for m: Macro do
    won[m] := false;
    for i: 0..PARTS-1 do
      candidate := (s.turn[m] + i) % PARTS;
      if !won[m] & want[m][candidate] then
        won[m] := true;
        winner[m] := candidate;
      endif;
    endfor;
    for p: Part do
      share[m][p] := false;
      if won[m] & want[m][p] then
        share[m][p] := s.req_queue[p][0] = s.req_queue[winner[m]][0] | FAULT = 2;
      endif;
      if share[m][p] then grant[p] := true; endif;
    endfor;
    if won[m] & FAULT != 1 then
      n.turn[m] := (winner[m] + 1) % PARTS;
    endif;
  endfor;

  -- Update the request queues behind the registered ovf_req_ready
  for p: Part do
    arrive[p] := s.part[p].request & s.req_ready[p];
    count_next := s.req_count[p] + (arrive[p] ? 1 : 0) - (grant[p] ? 1 : 0);
    assert count_next <= REQUEST_DEPTH "request queue overflow";
    if grant[p] then
      for i: 0..REQUEST_DEPTH-1 do
        if i + 1 < s.req_count[p] then n.req_queue[p][i] := s.req_queue[p][i + 1]; endif;
      endfor;
      undefine n.req_queue[p][REQUEST_DEPTH - 1];
    endif;
    if arrive[p] then
      n.req_queue[p][s.req_count[p] - (grant[p] ? 1 : 0)] := s.part[p].fifo[s.part[p].fifo_count - 1].ptr;
    endif;
    n.req_count[p] := count_next;
    worst := s.req_count[p] - (grant[p] ? 1 : 0) + (s.req_ready[p] ? 1 : 0);
    n.req_ready[p] := worst <= 1;

    -- Check that a head loses at most PARTS - 1 times in a row, as round robin allows
    if s.req_count[p] > 0 & !grant[p] then
      assert s.head_wait[p] < PARTS - 1 "request starved by the arbiter";
      n.head_wait[p] := s.head_wait[p] + 1;
    else
      n.head_wait[p] := 0;
    endif;
  endfor;

  -- Read the macros, and load the response registers two cycles after the grant
  for p: Part do
    answered := false;
    undefine n.response[p];
    n.response[p].valid := false;
    for m: Macro do
      if s.read[m].valid then
        if s.read[m].parts[p] then
          assert !answered "two responses to one partition in a cycle";
          answered := true;
          n.response[p].valid := true;
          n.response[p].ptr := s.read[m].ptr;
        endif;
      endif;
    endfor;
  endfor;
  for m: Macro do
    undefine n.read[m];
    n.read[m].valid := won[m];
    if won[m] then
      n.read[m].parts := share[m];
      n.read[m].ptr := s.req_queue[winner[m]][0];
    endif;
  endfor;

  ----------------------------------------------------------------------------------------------------------------
  -- Collector

  -- Offer the oldest result of each partition, from the buffer or else the input register
  head_valid := true;
  for p: Part do
    if s.buffer_count[p] > 0 then
      heads[p] := s.buffer[p][0];
    else
      heads[p] := s.input[p];
    endif;
    if !heads[p].valid & !(FAULT = 3 & p > 0) then head_valid := false; endif;
  endfor;

  -- Sort the group's results
  any_mark := false;
  for p: Part do
    marks[p] := false;
    if heads[p].valid then
      marks[p] := sensitive(heads[p].result);
      if marks[p] then any_mark := true; endif;
    endif;
  endfor;

  -- Send the first waiting record of the oldest group with records
  send := s.record_count > 0 & !s.skid_valid;
  if FAULT = 6 then send := s.record_count > 0; endif;
  head_done := false;
  if send then
    chosen := 0;
    for j: 0..PARTS-1 do
      if s.record_queue[0].pending[PARTS - 1 - j] then chosen := PARTS - 1 - j; endif;
    endfor;
    next_record.part := chosen;
    next_record.key := s.record_queue[0].fields[chosen].key;
    next_record.result := s.record_queue[0].fields[chosen].result;
    left := s.record_queue[0].pending;
    left[chosen] := false;
    head_done := forall p: Part do !left[p] endforall;
  endif;
  queue_left := s.record_count - (head_done ? 1 : 0);

  -- Take a group when every partition has one; a group with records also needs room in the record queue
  take := head_valid & (!any_mark | queue_left != RECORD_GROUPS);
  if take then
    assert s.expect_count > 0 "collector took a group that was not issued";
    for p: Part do
      assert heads[p].valid "collector took a group with a result missing";
      assert heads[p].key = s.expect[0][p] "result out of window order";
      assert heads[p].result = lookup(s.expect[0][p]) "wrong result";
    endfor;
    for i: 0..IN_FLIGHT-1 do
      if i + 1 < IN_FLIGHT then n.expect[i] := s.expect[i + 1]; endif;
    endfor;
    undefine n.expect[IN_FLIGHT - 1];
    n.expect_count := s.expect_count - 1;

    -- Note every record that the group must give, in window order
    for p: Part do
      if marks[p] then
        assert n.record_total < RECORDS "too many records in flight";
        n.records[n.record_total].part := p;
        n.records[n.record_total].key := heads[p].key;
        n.records[n.record_total].result := heads[p].result;
        n.record_total := n.record_total + 1;
      endif;
    endfor;
  endif;

  -- Update the record queue
  if send then
    n.record_queue[0].pending := left;
  endif;
  if head_done then
    n.record_queue[0] := s.record_queue[1];
    undefine n.record_queue[RECORD_GROUPS - 1];
  endif;
  if take & any_mark then
    assert queue_left < RECORD_GROUPS "record queue overflow";
    n.record_queue[queue_left].pending := marks;
    for p: Part do
      if marks[p] then
        n.record_queue[queue_left].fields[p] := heads[p];
      else
        undefine n.record_queue[queue_left].fields[p];
      endif;
    endfor;
  endif;
  n.record_count := queue_left + ((take & any_mark) ? 1 : 0);

  -- Update the input registers and buffers behind res_ready
  for p: Part do
    from_input := take & s.buffer_count[p] = 0;
    pop := take & s.buffer_count[p] > 0;
    push := s.input[p].valid & !from_input;
    buffer_next := s.buffer_count[p] - (pop ? 1 : 0) + (push ? 1 : 0);
    assert buffer_next <= BUFFER_DEPTH "collector buffer overflow";
    if pop then
      for i: 0..BUFFER_DEPTH-1 do
        if i + 1 < BUFFER_DEPTH then n.buffer[p][i] := s.buffer[p][i + 1]; endif;
      endfor;
      undefine n.buffer[p][BUFFER_DEPTH - 1];
    endif;
    if push then
      n.buffer[p][s.buffer_count[p] - (pop ? 1 : 0)] := s.input[p];
    endif;
    n.buffer_count[p] := buffer_next;
    n.res_ready[p] := buffer_next + ((s.res_ready[p] & FAULT != 5) ? 1 : 0) <= 1;

    if s.part[p].output.valid & s.res_ready[p] then
      n.input[p] := s.part[p].output;
    else
      undefine n.input[p];
      n.input[p].valid := false;
    endif;
  endfor;

  -- Load the output register and its skid register
  out_pop := s.out_valid & out_ready;
  if out_pop then
    assert s.record_total > 0 "record without a sensitive window";
    assert s.out_data.part = s.records[0].part & s.out_data.key = s.records[0].key
           & s.out_data.result = s.records[0].result "record out of order";
    for i: 0..RECORDS-1 do
      if i + 1 < RECORDS then n.records[i] := n.records[i + 1]; endif;
    endfor;
    undefine n.records[RECORDS - 1];
    n.record_total := n.record_total - 1;
  endif;
  if !s.out_valid | out_pop then
    out_next := s.skid_valid | send;
    skid_next := s.skid_valid & send;
  else
    out_next := true;
    skid_next := s.skid_valid | send;
  endif;
  assert !(send & s.skid_valid & s.out_valid & !out_pop) "record lost at the output";
  if (!s.out_valid | out_pop) & out_next then
    if s.skid_valid then n.out_data := s.skid_data; else n.out_data := next_record; endif;
  elsif !out_next then
    undefine n.out_data;
  endif;
  if send & !((!s.out_valid | out_pop) & !s.skid_valid) then
    n.skid_data := next_record;
  elsif !skid_next then
    undefine n.skid_data;
  endif;
  n.out_valid := out_next;
  n.skid_valid := skid_next;

  ----------------------------------------------------------------------------------------------------------------
  -- Deal a group to every partition at once, only while every win_ready is high

  all_ready := issue;
  for p: Part do
    if !s.part[p].win_ready then all_ready := false; endif;
  endfor;
  if all_ready then
    assert s.expect_count < IN_FLIGHT "too many groups in flight";
    for p: Part do
      assert s.part[p].used < ROB_SLOTS "win_ready high with the reorder buffer full";
      slot := (s.part[p].head + s.part[p].used - (s.part[p].output.valid ? 1 : 0)) % ROB_SLOTS;
      assert !s.part[p].rob[slot].live "slot taken twice";
      n.part[p].rob[slot].live := true;
      n.part[p].rob[slot].state := HOME;
      n.part[p].rob[slot].key := key_of(keyset, p);
      undefine n.part[p].rob[slot].result;
      n.part[p].used := n.part[p].used + 1;
      n.expect[n.expect_count][p] := key_of(keyset, p);
    endfor;
    n.expect_count := n.expect_count + 1;
  endif;

  s := n;
end;

-- Drain with no new groups, home reads oldest first, and m_axis_tready high
function oldest_home(var x: Partition): 0..ROB_SLOTS;
var slot: Slot;
begin
  for i: 0..ROB_SLOTS-1 do
    slot := (x.head + i) % ROB_SLOTS;
    if x.rob[slot].live then
      if x.rob[slot].state = HOME then return slot; endif;
    endif;
  endfor;
  return ROB_SLOTS;
end;

function drains(var x: System): boolean;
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
  (keyset = 0 | issue) & (!out_ready | (OUTPUT_STALLS & sys.out_valid))
  & (home0 = ROB_SLOTS | (sys.part[0].rob[home0].live & sys.part[0].rob[home0].state = HOME))
  & (home1 = ROB_SLOTS | (sys.part[1].rob[home1].live & sys.part[1].rob[home1].state = HOME))
  & (!HOME_IN_ORDER | ((home0 = ROB_SLOTS | home0 = oldest_home(sys.part[0]))
                       & (home1 = ROB_SLOTS | home1 = oldest_home(sys.part[1]))))
==>
begin
  clock(sys, issue, keyset, home0, home1, out_ready | !OUTPUT_STALLS);
end;
end;

invariant "drains"
  !DRAIN_CHECK | drains(sys);

cover "both partitions request one macro"
  sys.req_count[0] > 0 & sys.req_count[1] > 0
  & macro_of(sys.req_queue[0][0]) = macro_of(sys.req_queue[1][0]);

cover "one read serves both partitions"
  exists m: Macro do sys.read[m].valid & forall p: Part do sys.read[m].parts[p] endforall endexists;

cover "both macros read"
  sys.read[0].valid & sys.read[1].valid;

cover "two hops outstanding"
  exists p: Part do sys.part[p].fifo_count = WALKS endexists;

cover "request queue full"
  KEY_CHOICES < 2 | exists p: Part do sys.req_count[p] = REQUEST_DEPTH endexists;

cover "collector buffer full"
  exists p: Part do sys.buffer_count[p] = BUFFER_DEPTH endexists;

cover "collector waits for one partition"
  (sys.buffer_count[0] = 0 & !sys.input[0].valid) != (sys.buffer_count[1] = 0 & !sys.input[1].valid);

cover "record queue full"
  sys.record_count = RECORD_GROUPS;

cover "skid register used"
  !OUTPUT_STALLS | sys.skid_valid;

cover "second hop"
  exists p: Part do sys.part[p].fifo_count > 0 & sys.part[p].fifo[0].hops = 1 endexists;
