-- Queue manager messages: allocate, enqueue, dequeue, free and scrub, with every internal step in any order

-- Each SAFE_ constant is one rule of the design. Setting one to 0 removes that rule, and the checker must
-- then find the counterexample listed for it in the Queue manager document.
const
  BEAMS: 2;
  CELLS: 3;
  DESCRIPTORS: 3;
  LIMIT: 2;
  FIFO_DEPTH: 4;
  RMW_SLOTS: 2;

  SAFE_SET_FIRST: 1;
  SAFE_ENQUEUE_AFTER_WRITE: 1;
  SAFE_DECREMENT_AT_DONE: 1;
  SAFE_SERIAL_RMW: 1;
  SAFE_SCRUB_LOCK: 1;
  SAFE_STOP_ON_ERROR: 1;

type
  beam_t: 0..BEAMS-1;
  cell_t: scalarset(CELLS);
  descriptor_t: scalarset(DESCRIPTORS);
  count_t: 0..BEAMS;
  length_t: 0..DESCRIPTORS;
  fifo_length_t: 0..FIFO_DEPTH;
  reads_t: 0..BEAMS;
  slot_t: 0..RMW_SLOTS-1;
  mask_t: 1..3;

  cell_owner_t: enum { CELL_FREE, CELL_PUSHING, CELL_ASSEMBLER, CELL_ENGINE, CELL_REFERENCED };
  descriptor_owner_t: enum { DESC_POOL, DESC_LIST, DESC_RELEASE };
  word_t: enum { WORD_REFCOUNT, WORD_DESCRIPTOR };

  descriptor_record: record
    owner: descriptor_owner_t;
    cell: cell_t;
    stale: boolean;
  end;

  list_record: record
    entry: array [0..DESCRIPTORS-1] of descriptor_t;
    length: length_t;
    head_known: boolean;
    head_damaged: boolean;
  end;

  rmw_record: record
    busy: boolean;
    cell: cell_t;
    value: count_t;
    damaged: boolean;
  end;

var
  cell_owner: array [cell_t] of cell_owner_t;
  writing: array [cell_t] of boolean;
  reads: array [cell_t] of reads_t;
  refcount: array [cell_t] of count_t;
  refcount_written: array [cell_t] of count_t;
  refcount_damaged: array [cell_t] of boolean;

  descriptor: array [descriptor_t] of descriptor_record;
  descriptor_damaged: array [descriptor_t] of boolean;
  beam_list: array [beam_t] of list_record;

  engine_busy: boolean;
  engine_cell: cell_t;
  engine_mask: array [beam_t] of boolean;
  engine_count: count_t;
  engine_set: boolean;

  done_fifo: array [0..FIFO_DEPTH-1] of cell_t;
  done_length: fifo_length_t;
  rmw: array [slot_t] of rmw_record;

  scrub_busy: boolean;
  scrub_cell: cell_t;
  scrub_value: count_t;
  scrub_hit: boolean;

  inject_used: boolean;
  halted: boolean;

-- Functions

function pool_count(): length_t;
var n: length_t;
begin
  n := 0;
  for d: descriptor_t do
    if descriptor[d].owner = DESC_POOL then n := n + 1; end;
  end;
  return n;
end;

function beam_in_mask(m: mask_t; b: beam_t): boolean;
begin
  return ((m >> b) & 1) = 1;
end;

function references(c: cell_t): count_t;
var n: count_t;
begin
  n := reads[c];
  for i := 0 to FIFO_DEPTH-1 do
    if i < done_length then
      if done_fifo[i] = c then n := n + 1; end;
    end;
  end;
  for b: beam_t do
    for i := 0 to DESCRIPTORS-1 do
      if i < beam_list[b].length then
        if descriptor[beam_list[b].entry[i]].cell = c then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

procedure write_refcount(c: cell_t; value: count_t);
begin
  refcount[c] := value;
  refcount_written[c] := value;
  refcount_damaged[c] := false;
  if scrub_busy & scrub_cell = c then scrub_hit := true; end;
end;

procedure push_bank(c: cell_t);
begin
  cell_owner[c] := CELL_FREE;
  undefine refcount[c];
  undefine refcount_written[c];
end;

procedure push_done(c: cell_t);
begin
  assert done_length < FIFO_DEPTH "read_done FIFO overflow";
  done_fifo[done_length] := c;
  done_length := done_length + 1;
end;

procedure engine_finish();
begin
  if engine_set & forall b: beam_t do !engine_mask[b] end then
    cell_owner[engine_cell] := CELL_REFERENCED;
    engine_busy := false;
    undefine engine_cell;
    undefine engine_count;
  end;
end;

procedure initialize();
begin
  for c: cell_t do
    cell_owner[c] := CELL_FREE;
    writing[c] := false;
    reads[c] := 0;
    undefine refcount[c];
    undefine refcount_written[c];
    refcount_damaged[c] := false;
  end;
  for d: descriptor_t do
    descriptor[d].owner := DESC_POOL;
    undefine descriptor[d].cell;
    descriptor[d].stale := false;
    descriptor_damaged[d] := false;
  end;
  for b: beam_t do
    undefine beam_list[b].entry;
    beam_list[b].length := 0;
    beam_list[b].head_known := false;
    beam_list[b].head_damaged := false;
  end;
  engine_busy := false;
  undefine engine_cell;
  for b: beam_t do engine_mask[b] := false; end;
  undefine engine_count;
  engine_set := false;
  undefine done_fifo;
  done_length := 0;
  for s: slot_t do
    rmw[s].busy := false;
    undefine rmw[s].cell;
    undefine rmw[s].value;
    rmw[s].damaged := false;
  end;
  scrub_busy := false;
  undefine scrub_cell;
  undefine scrub_value;
  scrub_hit := false;
  halted := false;
end;

startstate
begin
  initialize();
  inject_used := false;
end;

-- Write side

ruleset c: cell_t do
  rule "allocate"
    !halted & cell_owner[c] = CELL_FREE
  ==>
  begin
    assert reads[c] = 0 "cell rewritten while a burst still reads it";
    cell_owner[c] := CELL_ASSEMBLER;
    writing[c] := true;
    for d: descriptor_t do
      if descriptor[d].owner = DESC_LIST then
        if descriptor[d].cell = c then descriptor[d].stale := true; end;
      end;
    end;
  end;
end;

ruleset c: cell_t do
  rule "write_done"
    writing[c]
  ==>
  begin
    writing[c] := false;
  end;
end;

-- Enqueue: the limit and pool checks, the count write, then one copy per beam

ruleset c: cell_t; m: mask_t do
  rule "enqueue"
    !halted & !engine_busy & cell_owner[c] = CELL_ASSEMBLER
    & (SAFE_ENQUEUE_AFTER_WRITE = 0 | !writing[c])
  ==>
  var n: count_t;
  begin
    n := 0;
    for b: beam_t do
      engine_mask[b] := beam_in_mask(m, b) & beam_list[b].length < LIMIT;
      if engine_mask[b] then n := n + 1; end;
    end;
    if n = 0 | n > pool_count() then
      for b: beam_t do engine_mask[b] := false; end;
      cell_owner[c] := CELL_PUSHING;
    else
      cell_owner[c] := CELL_ENGINE;
      engine_busy := true;
      engine_cell := c;
      engine_count := n;
      engine_set := false;
    end;
  end;
end;

rule "count_set"
  !halted & engine_busy & !engine_set
==>
begin
  write_refcount(engine_cell, engine_count);
  engine_set := true;
  engine_finish();
end;

ruleset b: beam_t; d: descriptor_t do
  rule "copy"
    !halted & engine_busy & engine_mask[b] & descriptor[d].owner = DESC_POOL
    & (SAFE_SET_FIRST = 0 | engine_set)
  ==>
  begin
    descriptor[d].owner := DESC_LIST;
    descriptor[d].cell := engine_cell;
    descriptor[d].stale := false;
    descriptor_damaged[d] := false;
    beam_list[b].entry[beam_list[b].length] := d;
    beam_list[b].length := beam_list[b].length + 1;
    engine_mask[b] := false;
    engine_finish();
  end;
end;

-- Dequeue side

ruleset b: beam_t do
  rule "head_fetch"
    !halted & beam_list[b].length > 0 & !beam_list[b].head_known
  ==>
  begin
    if descriptor_damaged[beam_list[b].entry[0]] & SAFE_STOP_ON_ERROR = 1 then
      halted := true;
    else
      beam_list[b].head_known := true;
      beam_list[b].head_damaged := descriptor_damaged[beam_list[b].entry[0]];
    end;
  end;

  rule "dequeue"
    !halted & beam_list[b].head_known & done_length < FIFO_DEPTH
  ==>
  var d: descriptor_t;
  var c: cell_t;
  begin
    d := beam_list[b].entry[0];
    assert !beam_list[b].head_damaged "a damaged descriptor was followed";
    c := descriptor[d].cell;
    for i := 0 to DESCRIPTORS-2 do
      if i + 1 < beam_list[b].length then
        beam_list[b].entry[i] := beam_list[b].entry[i+1];
      end;
    end;
    beam_list[b].length := beam_list[b].length - 1;
    undefine beam_list[b].entry[beam_list[b].length];
    beam_list[b].head_known := false;
    beam_list[b].head_damaged := false;
    assert !writing[c] "burst reads a cell whose write has not ended";
    assert !descriptor[d].stale "descriptor carries another cell's data";
    descriptor[d].owner := DESC_RELEASE;
    undefine descriptor[d].cell;
    descriptor[d].stale := false;
    reads[c] := reads[c] + 1;
    if SAFE_DECREMENT_AT_DONE = 0 then push_done(c); end;
  end;
end;

ruleset d: descriptor_t do
  rule "release"
    !halted & descriptor[d].owner = DESC_RELEASE
  ==>
  begin
    descriptor[d].owner := DESC_POOL;
  end;
end;

ruleset c: cell_t do
  rule "burst_end"
    reads[c] > 0 & done_length < FIFO_DEPTH
  ==>
  begin
    assert !writing[c] "cell rewritten while a burst still reads it";
    reads[c] := reads[c] - 1;
    if SAFE_DECREMENT_AT_DONE = 1 then push_done(c); end;
  end;
end;

-- Reference count read, decrement and write back

ruleset s: slot_t do
  rule "decrement_read"
    !halted & done_length > 0 & !rmw[s].busy
    & (SAFE_SERIAL_RMW = 0 | forall t: slot_t do !rmw[t].busy end)
  ==>
  var c: cell_t;
  begin
    c := done_fifo[0];
    for i := 0 to FIFO_DEPTH-2 do
      if i + 1 < done_length then
        done_fifo[i] := done_fifo[i+1];
      end;
    end;
    done_length := done_length - 1;
    undefine done_fifo[done_length];
    if refcount_damaged[c] & SAFE_STOP_ON_ERROR = 1 then
      halted := true;
    else
      rmw[s].busy := true;
      rmw[s].cell := c;
      rmw[s].value := refcount[c];
      rmw[s].damaged := refcount_damaged[c];
    end;
  end;

  rule "decrement_write"
    !halted & rmw[s].busy
  ==>
  var c: cell_t;
  var n: count_t;
  begin
    c := rmw[s].cell;
    assert !rmw[s].damaged "a damaged count was used";
    assert rmw[s].value > 0 "reference count decremented below zero";
    n := references(c);
    if engine_busy & engine_cell = c then
      for b: beam_t do
        if engine_mask[b] then n := n + 1; end;
      end;
    end;
    for t: slot_t do
      if t != s & rmw[t].busy then
        if rmw[t].cell = c then n := n + 1; end;
      end;
    end;
    assert rmw[s].value - 1 = n "count written back differs from the references left";
    if rmw[s].value = 1 then
      assert references(c) = 0 "cell freed while references remain";
      assert cell_owner[c] = CELL_REFERENCED "cell freed before its enqueue ended";
      cell_owner[c] := CELL_PUSHING;
    else
      write_refcount(c, rmw[s].value - 1);
    end;
    rmw[s].busy := false;
    undefine rmw[s].cell;
    undefine rmw[s].value;
    rmw[s].damaged := false;
  end;
end;

ruleset c: cell_t do
  rule "push"
    !halted & cell_owner[c] = CELL_PUSHING & !writing[c]
  ==>
  begin
    push_bank(c);
  end;
end;

-- Scrub of a count word, and error injection

ruleset c: cell_t do
  rule "scrub_read"
    !halted & !scrub_busy & cell_owner[c] = CELL_REFERENCED
  ==>
  begin
    if refcount_damaged[c] then
      halted := true;
    else
      scrub_busy := true;
      scrub_cell := c;
      scrub_value := refcount[c];
      scrub_hit := false;
    end;
  end;

  rule "inject_refcount"
    !halted & !inject_used & cell_owner[c] = CELL_REFERENCED
  ==>
  begin
    refcount_damaged[c] := true;
    inject_used := true;
  end;
end;

rule "scrub_write"
  !halted & scrub_busy
==>
begin
  if SAFE_SCRUB_LOCK = 0 | !scrub_hit then
    refcount[scrub_cell] := scrub_value;
  end;
  if !isundefined(refcount_written[scrub_cell]) then
    assert refcount[scrub_cell] = refcount_written[scrub_cell] "functional write lost to a scrub write-back";
  end;
  scrub_busy := false;
  undefine scrub_cell;
  undefine scrub_value;
  scrub_hit := false;
end;

ruleset d: descriptor_t do
  rule "inject_descriptor"
    !halted & !inject_used & descriptor[d].owner = DESC_LIST
  ==>
  begin
    descriptor_damaged[d] := true;
    inject_used := true;
  end;
end;

-- A stop is followed by the datapath reset, which rebuilds everything

rule "restart"
  halted
==>
begin
  initialize();
end;

-- Properties

invariant "each listed descriptor in exactly one list position"
  forall d: descriptor_t do
    (descriptor[d].owner = DESC_LIST) =
    (exists b: beam_t do exists i: 0..DESCRIPTORS-1 do
       i < beam_list[b].length & beam_list[b].entry[i] = d end end)
  end;

invariant "no descriptor twice in the lists"
  forall b: beam_t do forall i: 0..DESCRIPTORS-1 do forall a: beam_t do forall j: 0..DESCRIPTORS-1 do
    (i < beam_list[b].length & j < beam_list[a].length & (a != b | i != j))
    -> beam_list[b].entry[i] != beam_list[a].entry[j]
  end end end end;

invariant "referenced cells hold a reference"
  halted | forall c: cell_t do cell_owner[c] = CELL_REFERENCED -> refcount[c] > 0 end;

invariant "queue limit kept"
  forall b: beam_t do beam_list[b].length <= LIMIT end;

liveness "everything drains"
  forall c: cell_t do cell_owner[c] = CELL_FREE end & forall d: descriptor_t do descriptor[d].owner = DESC_POOL end;
