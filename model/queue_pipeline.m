-- Queue manager pipeline, one rule firing per core cycle, with the lists, memories and read pipelines

-- Each SAFE_ constant is one stall or bypass rule of the design. Setting one to 0 removes that rule, and the
-- checker must then find the counterexample listed for it in the Queue manager document.
const
  BEAMS: 2;
  FREE_LISTS: 2;
  LISTS: 4;
  DESCRIPTORS: 6;
  BANKS: 2;
  CELLS_PER_BANK: 2;
  CELLS: 4;
  UPLINKS: 2;
  LIMIT: 1;
  READ_SLOTS: 2;
  FIFO_DEPTH: 2;
  STAGES: 4;
  ERRORS: 1;

  SAFE_POP_WHEN_READY: 1;
  SAFE_JOINT_UPDATE: 1;
  SAFE_SCRUB_LOCK: 1;
  SAFE_STOP_ON_ERROR: 1;
  SAFE_PUSH_PORT_CHECK: 1;

type
  beam_t: 0..BEAMS-1;
  list_t: 0..LISTS-1;
  descriptor_t: 0..DESCRIPTORS-1;
  memory_t: 0..1;
  bank_t: 0..BANKS-1;
  cell_t: 0..CELLS-1;
  uplink_t: 0..UPLINKS-1;
  length_t: 0..DESCRIPTORS;
  bank_length_t: 0..CELLS_PER_BANK;
  count_t: 0..BEAMS;
  stage_t: 0..STAGES-1;
  slot_t: 0..READ_SLOTS-1;
  fifo_length_t: 0..FIFO_DEPTH;

  list_state_t: enum { LIST_EMPTY, LIST_FETCH, LIST_WAIT, LIST_READY, LIST_RELEASE };
  fault_t: enum { WORD_CLEAN, WORD_SINGLE, WORD_DOUBLE };
  source_t: enum { FROM_LIST, FROM_RMW, FROM_SCRUB };
  engine_state_t: enum { ENGINE_IDLE, ENGINE_LIMIT, ENGINE_DECIDE, ENGINE_SET, ENGINE_COPY, ENGINE_DROP };
  uplink_state_t: enum { UPLINK_IDLE, UPLINK_WRITING, UPLINK_REQUEST };
  scrub_state_t: enum { SCRUB_IDLE, SCRUB_READ, SCRUB_WAIT, SCRUB_WRITE };
  target_t: enum { TARGET_DESCRIPTOR, TARGET_REFCOUNT };

  descriptor_word: record
    next: descriptor_t;
    cell: cell_t;
    fault: fault_t;
  end;

  refcount_word: record
    count: count_t;
    next: cell_t;
    fault: fault_t;
  end;

  list_record: record
    head: descriptor_t;
    head_next: descriptor_t;
    head_cell: cell_t;
    tail: descriptor_t;
    length: length_t;
    state: list_state_t;
  end;

  bank_record: record
    head: cell_t;
    head_next: cell_t;
    tail: cell_t;
    length: bank_length_t;
    state: list_state_t;
  end;

  stage_record: record
    valid: boolean;
    source: source_t;
    list: list_t;
    bank: bank_t;
    overwritten: boolean;
  end;

  ghost_entry: record
    cell: cell_t;
    version: boolean;
  end;

var
  descriptor_memory: array [descriptor_t] of descriptor_word;
  refcount_memory: array [cell_t] of refcount_word;
  list: array [list_t] of list_record;
  bank: array [bank_t] of bank_record;
  descriptor_pipe: array [memory_t] of array [stage_t] of stage_record;
  refcount_pipe: array [stage_t] of stage_record;

  engine_state: engine_state_t;
  engine_cell: cell_t;
  engine_mask: array [beam_t] of boolean;
  engine_count: count_t;
  engine_gap: boolean;
  accepted_valid: boolean;
  accepted_uplink: uplink_t;
  accepted_cell: cell_t;
  free_pointer: 0..FREE_LISTS-1;
  push_pointer: 0..FREE_LISTS-1;

  done_fifo: array [0..FIFO_DEPTH-1] of cell_t;
  done_length: fifo_length_t;
  rmw_state: enum { RMW_IDLE, RMW_READ, RMW_WRITE };
  rmw_cell: cell_t;
  rmw_count: count_t;

  scrub_state: scrub_state_t;
  scrub_target: target_t;
  scrub_address: 0..DESCRIPTORS-1;
  scrub_hit: boolean;
  scrub_corrected: boolean;
  scrub_descriptor: descriptor_word;
  scrub_refcount: refcount_word;

  uplink_state: array [uplink_t] of uplink_state_t;
  uplink_cell: array [uplink_t] of cell_t;
  uplink_pointer: uplink_t;
  read_valid: array [slot_t] of boolean;
  read_cell: array [slot_t] of cell_t;

  halted: boolean;
  inject_used: boolean;

  ghost_queue: array [beam_t] of array [0..DESCRIPTORS-1] of ghost_entry;
  ghost_length: array [beam_t] of length_t;
  version: array [cell_t] of boolean;
  writing: array [cell_t] of boolean;
  references: array [cell_t] of count_t;

-- Functions

function memory_of(d: descriptor_t): memory_t;
begin
  return d % 2;
end;

function bank_of(c: cell_t): bank_t;
begin
  return c / CELLS_PER_BANK;
end;

function uplink_mask(u: uplink_t; b: beam_t): boolean;
begin
  -- uplink 0 broadcasts to both beams, uplink 1 sends to beam 0 only
  return u = 0 | b = 0;
end;

function free_count(): length_t;
var n: length_t;
begin
  n := 0;
  for k := BEAMS to LISTS-1 do
    n := n + list[k].length;
  end;
  return n;
end;

procedure clear_stage(var e: stage_record);
begin
  e.valid := false;
  undefine e.source;
  undefine e.list;
  undefine e.bank;
  e.overwritten := false;
end;

procedure mark_descriptor_write(d: descriptor_t);
begin
  for s: stage_t do
    if descriptor_pipe[memory_of(d)][s].valid then
      if descriptor_pipe[memory_of(d)][s].source = FROM_LIST then
        if list[descriptor_pipe[memory_of(d)][s].list].head = d then
          descriptor_pipe[memory_of(d)][s].overwritten := true;
        end;
      end;
    end;
  end;
  if scrub_state != SCRUB_IDLE & scrub_target = TARGET_DESCRIPTOR & scrub_address = d then
    scrub_hit := true;
  end;
end;

procedure write_descriptor(d: descriptor_t; next: descriptor_t; c: cell_t; has_cell: boolean);
begin
  mark_descriptor_write(d);
  descriptor_memory[d].next := next;
  if has_cell then
    descriptor_memory[d].cell := c;
  else
    undefine descriptor_memory[d].cell;
  end;
  descriptor_memory[d].fault := WORD_CLEAN;
end;

procedure write_refcount(c: cell_t; count: count_t; next: cell_t; has_count: boolean);
begin
  for s: stage_t do
    if refcount_pipe[s].valid then
      if refcount_pipe[s].source = FROM_LIST then
        if bank[refcount_pipe[s].bank].head = c then refcount_pipe[s].overwritten := true; end;
      elsif refcount_pipe[s].source = FROM_RMW then
        if rmw_cell = c then refcount_pipe[s].overwritten := true; end;
      end;
    end;
  end;
  if scrub_state != SCRUB_IDLE & scrub_target = TARGET_REFCOUNT & scrub_address = c then
    scrub_hit := true;
  end;
  if has_count then
    refcount_memory[c].count := count;
    undefine refcount_memory[c].next;
  else
    undefine refcount_memory[c].count;
    refcount_memory[c].next := next;
  end;
  refcount_memory[c].fault := WORD_CLEAN;
end;

-- The word of an open tail, and of a cell handed to the write side, is never read before it is written,
-- so the model forgets it. A read of such a word would show up as a read of an undefined value.

procedure forget_descriptor(d: descriptor_t);
begin
  undefine descriptor_memory[d].next;
  undefine descriptor_memory[d].cell;
  descriptor_memory[d].fault := WORD_CLEAN;
end;

procedure forget_refcount(c: cell_t);
begin
  undefine refcount_memory[c].count;
  undefine refcount_memory[c].next;
  refcount_memory[c].fault := WORD_CLEAN;
end;

-- The state after the init walk

procedure initialize();
begin
  -- descriptor d links to d + 2, so each free list stays in one memory
  for d: descriptor_t do
    descriptor_memory[d].next := (d + 2) % DESCRIPTORS;
    undefine descriptor_memory[d].cell;
    descriptor_memory[d].fault := WORD_CLEAN;
  end;
  for k := BEAMS to LISTS-1 do
    forget_descriptor(DESCRIPTORS - LISTS + k);
  end;
  for b: beam_t do
    forget_descriptor(b);
    list[b].head := b;
    undefine list[b].head_next;
    undefine list[b].head_cell;
    list[b].tail := b;
    list[b].length := 0;
    list[b].state := LIST_EMPTY;
  end;
  for k := BEAMS to LISTS-1 do
    list[k].head := k;
    list[k].head_next := k + 2;
    undefine list[k].head_cell;
    list[k].tail := DESCRIPTORS - LISTS + k;
    list[k].length := (DESCRIPTORS - LISTS) / 2;
    list[k].state := LIST_READY;
  end;
  for c: cell_t do
    undefine refcount_memory[c].count;
    refcount_memory[c].next := (c + 1) % CELLS;
    refcount_memory[c].fault := WORD_CLEAN;
  end;
  for j: bank_t do
    forget_refcount(j * CELLS_PER_BANK + CELLS_PER_BANK - 1);
    bank[j].head := j * CELLS_PER_BANK;
    bank[j].head_next := j * CELLS_PER_BANK + 1;
    bank[j].tail := j * CELLS_PER_BANK + CELLS_PER_BANK - 1;
    bank[j].length := CELLS_PER_BANK - 1;
    bank[j].state := LIST_READY;
  end;
  for m: memory_t do
    for s: stage_t do clear_stage(descriptor_pipe[m][s]); end;
  end;
  for s: stage_t do clear_stage(refcount_pipe[s]); end;
  engine_state := ENGINE_IDLE;
  undefine engine_cell;
  for b: beam_t do engine_mask[b] := false; end;
  undefine engine_count;
  engine_gap := false;
  accepted_valid := false;
  undefine accepted_uplink;
  undefine accepted_cell;
  free_pointer := 0;
  push_pointer := 0;
  undefine done_fifo;
  done_length := 0;
  rmw_state := RMW_IDLE;
  undefine rmw_cell;
  undefine rmw_count;
  scrub_state := SCRUB_IDLE;
  undefine scrub_target;
  undefine scrub_address;
  scrub_hit := false;
  scrub_corrected := false;
  undefine scrub_descriptor;
  undefine scrub_refcount;
  for u: uplink_t do
    uplink_state[u] := UPLINK_IDLE;
    undefine uplink_cell[u];
  end;
  uplink_pointer := 0;
  for s: slot_t do
    read_valid[s] := false;
    undefine read_cell[s];
  end;
  halted := false;
  for b: beam_t do
    undefine ghost_queue[b];
    ghost_length[b] := 0;
  end;
  for c: cell_t do
    version[c] := false;
    writing[c] := false;
    references[c] := 0;
  end;
end;

startstate
begin
  initialize();
  inject_used := ERRORS = 0;
end;

-- One core cycle. Every decision reads the registers as they were at the start of the cycle.

procedure start_scrub(t: target_t; a: descriptor_t);
begin
  if scrub_state = SCRUB_IDLE then
    scrub_state := SCRUB_READ;
    scrub_target := t;
    scrub_address := a;
    scrub_hit := false;
  end;
end;

procedure cycle(dequeue0: boolean; dequeue1: boolean; event: 0..14);
var
  dequeue: array [beam_t] of boolean;
  take: array [list_t] of boolean;
  add: array [list_t] of boolean;
  add_value: array [list_t] of descriptor_t;
  ret: array [list_t] of boolean;
  release: array [beam_t] of boolean;
  issue: array [list_t] of boolean;
  bank_take: array [bank_t] of boolean;
  bank_add: array [bank_t] of boolean;
  bank_add_value: array [bank_t] of cell_t;
  bank_ret: array [bank_t] of boolean;
  bank_issue: array [bank_t] of boolean;
  port_busy: array [memory_t] of boolean;
  refcount_busy: boolean;
  copy: boolean;
  copy_beam: beam_t;
  copy_list: list_t;
  push: boolean;
  push_beam: beam_t;
  push_list: list_t;
  new_length: length_t;
  state_length: length_t;
  found: boolean;
  e: stage_record;
  d: descriptor_t;
  c: cell_t;
  n: count_t;
  old_engine: engine_state_t;
  rmw_return: boolean;
  rmw_issue: boolean;
  rmw_write: boolean;
  set_grant: boolean;
  drop_grant: boolean;
  scrub_return: boolean;
  scrub_issue: boolean;
  scrub_writeback: boolean;
  allocate_uplink: uplink_t;
  allocate_bank: bank_t;
  allocate_cell: cell_t;
  allocating: boolean;
  accept: boolean;
  accept_uplink: uplink_t;
  read_started: array [slot_t] of boolean;
begin
  dequeue[0] := dequeue0;
  dequeue[1] := dequeue1;
  for x: list_t do
    take[x] := false; add[x] := false; ret[x] := false; issue[x] := false;
    undefine add_value[x];
  end;
  for b: beam_t do release[b] := false; end;
  for j: bank_t do
    bank_take[j] := false; bank_add[j] := false; bank_ret[j] := false; bank_issue[j] := false;
    undefine bank_add_value[j];
  end;
  port_busy[0] := false;
  port_busy[1] := false;
  refcount_busy := false;
  rmw_return := false;
  rmw_issue := false;
  rmw_write := false;
  set_grant := false;
  drop_grant := false;
  scrub_return := false;
  scrub_issue := false;
  scrub_writeback := false;
  allocating := false;
  accept := false;
  copy := false;
  push := false;
  for s: slot_t do read_started[s] := false; end;

  -- Decoded read returns. An uncorrectable word stops everything before its data is used.

  for m: memory_t do
    e := descriptor_pipe[m][STAGES-1];
    if e.valid then
      if e.source = FROM_LIST then
        assert !e.overwritten "head read returned a word overwritten in flight";
        d := list[e.list].head;
        if descriptor_memory[d].fault = WORD_DOUBLE & SAFE_STOP_ON_ERROR = 1 then
          halted := true;
          return;
        end;
        assert descriptor_memory[d].fault != WORD_DOUBLE "a damaged pointer was followed";
        ret[e.list] := true;
      else
        if descriptor_memory[scrub_address].fault = WORD_DOUBLE then
          halted := true;
          return;
        end;
        scrub_return := true;
        if e.overwritten then scrub_hit := true; end;
      end;
    end;
  end;
  e := refcount_pipe[STAGES-1];
  if e.valid then
    if e.source = FROM_LIST then
      assert !e.overwritten "free cell read returned a word overwritten in flight";
      c := bank[e.bank].head;
      if refcount_memory[c].fault = WORD_DOUBLE & SAFE_STOP_ON_ERROR = 1 then
        halted := true;
        return;
      end;
      assert refcount_memory[c].fault != WORD_DOUBLE "a damaged pointer was followed";
      bank_ret[e.bank] := true;
    elsif e.source = FROM_RMW then
      assert !e.overwritten "count read returned a word overwritten in flight";
      if refcount_memory[rmw_cell].fault = WORD_DOUBLE then
        halted := true;
        return;
      end;
      rmw_return := true;
    else
      if refcount_memory[scrub_address].fault = WORD_DOUBLE then
        halted := true;
        return;
      end;
      scrub_return := true;
      if e.overwritten then scrub_hit := true; end;
    end;
  end;

  -- Dequeues from the matcher

  for b: beam_t do
    if dequeue[b] then
      take[b] := true;
    end;
  end;

  -- Copy engine: at most one copy every other cycle; its tail write has the first claim on its memory

  if engine_state = ENGINE_COPY & !engine_gap then
    found := false;
    for b: beam_t do
      if engine_mask[b] & !found then
        found := true;
        copy_beam := b;
      end;
    end;
    for i := 0 to FREE_LISTS-1 do
      if !copy & (list[BEAMS + (free_pointer + i) % FREE_LISTS].state = LIST_READY
                  | (SAFE_POP_WHEN_READY = 0 & list[BEAMS + (free_pointer + i) % FREE_LISTS].length > 0
                     & list[BEAMS + (free_pointer + i) % FREE_LISTS].state = LIST_WAIT)) then
        copy := true;
        copy_list := BEAMS + (free_pointer + i) % FREE_LISTS;
      end;
    end;
  end;
  if copy then
    port_busy[memory_of(list[copy_beam].tail)] := true;
    take[copy_list] := true;
    add[copy_beam] := true;
    add_value[copy_beam] := list[copy_list].head;
  end;

  -- Release of one dequeued head onto the tail of the next free list in turn

  for b: beam_t do
    if !push & list[b].state = LIST_RELEASE then
      push_beam := b;
      push_list := BEAMS + push_pointer;
      if SAFE_PUSH_PORT_CHECK = 0 | !port_busy[memory_of(list[push_list].tail)] then
        push := true;
      end;
    end;
  end;
  if push then
    assert !port_busy[memory_of(list[push_list].tail)] "two writes on one descriptor port";
    port_busy[memory_of(list[push_list].tail)] := true;
    release[push_beam] := true;
    add[push_list] := true;
    add_value[push_list] := list[push_beam].head;
  end;

  -- Head reads on each descriptor port, free lists first, then the scrubber

  for m: memory_t do
    for i := LISTS-1 to 0 by -1 do
      if !port_busy[m] & list[i].state = LIST_FETCH & memory_of(list[i].head) = m then
        port_busy[m] := true;
        issue[i] := true;
      end;
    end;
  end;
  if scrub_state != SCRUB_IDLE & scrub_state != SCRUB_WAIT & scrub_target = TARGET_DESCRIPTOR then
    if scrub_state = SCRUB_READ & !port_busy[memory_of(scrub_address)] then
      port_busy[memory_of(scrub_address)] := true;
      scrub_issue := true;
    elsif scrub_state = SCRUB_WRITE & !port_busy[memory_of(scrub_address)] then
      port_busy[memory_of(scrub_address)] := true;
      scrub_writeback := true;
    end;
  end;

  -- Reference count port: count write-back, count set, drop push, free cell reads, count read, scrubber

  if rmw_state = RMW_WRITE then
    refcount_busy := true;
    rmw_write := true;
    if rmw_count = 1 then
      bank_add[bank_of(rmw_cell)] := true;
      bank_add_value[bank_of(rmw_cell)] := rmw_cell;
    end;
  end;
  if !refcount_busy & engine_state = ENGINE_SET then
    refcount_busy := true;
    set_grant := true;
  end;
  if !refcount_busy & engine_state = ENGINE_DROP then
    refcount_busy := true;
    drop_grant := true;
    bank_add[bank_of(engine_cell)] := true;
    bank_add_value[bank_of(engine_cell)] := engine_cell;
  end;
  for j := BANKS-1 to 0 by -1 do
    if !refcount_busy & bank[j].state = LIST_FETCH then
      refcount_busy := true;
      bank_issue[j] := true;
    end;
  end;
  if !refcount_busy & done_length > 0 & rmw_state = RMW_IDLE then
    refcount_busy := true;
    rmw_issue := true;
  end;
  if !refcount_busy & scrub_state != SCRUB_IDLE & scrub_state != SCRUB_WAIT & scrub_target = TARGET_REFCOUNT then
    if scrub_state = SCRUB_READ then
      refcount_busy := true;
      scrub_issue := true;
    elsif scrub_state = SCRUB_WRITE then
      refcount_busy := true;
      scrub_writeback := true;
    end;
  end;

  -- Allocation by the write crossbar

  if event >= 1 & event <= 4 then
    allocate_uplink := (event - 1) / 2;
    allocate_bank := (event - 1) % 2;
    if uplink_state[allocate_uplink] = UPLINK_IDLE & bank[allocate_bank].state = LIST_READY then
      allocating := true;
      bank_take[allocate_bank] := true;
      allocate_cell := bank[allocate_bank].head;
    end;
  end;

  -- Cell acceptance, round robin over the uplinks

  if !accepted_valid then
    for i := 0 to UPLINKS-1 do
      if !accept & uplink_state[(uplink_pointer + i) % UPLINKS] = UPLINK_REQUEST then
        accept := true;
        accept_uplink := (uplink_pointer + i) % UPLINKS;
      end;
    end;
  end;

  ------------------------------------------------------------ the clock edge

  -- ghost checks of each dequeue, and the read burst it starts

  for b: beam_t do
    if dequeue[b] then
      assert ghost_length[b] > 0 "dequeue of an empty queue";
      c := list[b].head_cell;
      assert c = ghost_queue[b][0].cell "dequeued descriptor carries another cell";
      assert version[c] = ghost_queue[b][0].version "cell rewritten while its descriptor is queued";
      assert !writing[c] "descriptor dequeued before its cell's write ended";
      for i := 0 to DESCRIPTORS-2 do
        if i + 1 < ghost_length[b] then ghost_queue[b][i] := ghost_queue[b][i+1]; end;
      end;
      ghost_length[b] := ghost_length[b] - 1;
      undefine ghost_queue[b][ghost_length[b]];
      found := false;
      for s: slot_t do
        if !found & !read_valid[s] then
          found := true;
          read_valid[s] := true;
          read_cell[s] := c;
          read_started[s] := true;
        end;
      end;
    end;
  end;

  -- memory writes, all before the list registers move

  if copy then
    write_descriptor(list[copy_beam].tail, add_value[copy_beam], engine_cell, true);
    ghost_queue[copy_beam][ghost_length[copy_beam]].cell := engine_cell;
    ghost_queue[copy_beam][ghost_length[copy_beam]].version := version[engine_cell];
    ghost_length[copy_beam] := ghost_length[copy_beam] + 1;
    references[engine_cell] := references[engine_cell] + 1;
  end;
  if push then
    write_descriptor(list[push_list].tail, add_value[push_list], 0, false);
    push_pointer := (push_pointer + 1) % FREE_LISTS;
  end;
  if rmw_write then
    if rmw_count = 1 then
      assert references[rmw_cell] = 0 "cell freed while references remain";
      write_refcount(bank[bank_of(rmw_cell)].tail, 0, rmw_cell, false);
    else
      write_refcount(rmw_cell, rmw_count - 1, 0, true);
    end;
    rmw_state := RMW_IDLE;
    undefine rmw_cell;
    undefine rmw_count;
  end;
  if set_grant then
    write_refcount(engine_cell, engine_count, 0, true);
  end;
  if drop_grant then
    write_refcount(bank[bank_of(engine_cell)].tail, 0, engine_cell, false);
  end;
  if scrub_writeback then
    -- the write-back stores the corrected word as it was read
    if SAFE_SCRUB_LOCK = 0 | !scrub_hit then
      if scrub_target = TARGET_DESCRIPTOR then
        descriptor_memory[scrub_address] := scrub_descriptor;
        descriptor_memory[scrub_address].fault := WORD_CLEAN;
      else
        refcount_memory[scrub_address] := scrub_refcount;
        refcount_memory[scrub_address].fault := WORD_CLEAN;
      end;
    end;
    scrub_state := SCRUB_IDLE;
    undefine scrub_target;
    undefine scrub_address;
    undefine scrub_descriptor;
    undefine scrub_refcount;
    scrub_hit := false;
    scrub_corrected := false;
  end;

  -- list registers: take, add, read return, release and read issue decided together

  for x: list_t do
    new_length := list[x].length;
    if take[x] then new_length := new_length - 1; end;
    if add[x] then new_length := new_length + 1; end;
    state_length := new_length;
    if SAFE_JOINT_UPDATE = 0 & add[x] & (take[x] | (x < BEAMS & release[x])) then
      state_length := new_length - 1;
    end;
    if take[x] & x < BEAMS then
      list[x].state := LIST_RELEASE;
    elsif take[x] then
      list[x].head := list[x].head_next;
      if SAFE_POP_WHEN_READY = 1 then undefine list[x].head_next; end;
      if state_length = 0 then list[x].state := LIST_EMPTY; else list[x].state := LIST_FETCH; end;
    elsif ret[x] then
      list[x].head_next := descriptor_memory[list[x].head].next;
      if x < BEAMS then list[x].head_cell := descriptor_memory[list[x].head].cell; end;
      list[x].state := LIST_READY;
    elsif x < BEAMS & release[x] then
      list[x].head := list[x].head_next;
      undefine list[x].head_next;
      undefine list[x].head_cell;
      if state_length = 0 then list[x].state := LIST_EMPTY; else list[x].state := LIST_FETCH; end;
    elsif issue[x] then
      list[x].state := LIST_WAIT;
    elsif add[x] & list[x].state = LIST_EMPTY then
      list[x].state := LIST_FETCH;
    end;
    if add[x] then
      list[x].tail := add_value[x];
      forget_descriptor(add_value[x]);
    end;
    list[x].length := new_length;
  end;
  if copy then free_pointer := (copy_list - BEAMS + 1) % FREE_LISTS; end;

  -- bank free lists, the same rules

  for j: bank_t do
    new_length := bank[j].length;
    if bank_take[j] then new_length := new_length - 1; end;
    if bank_add[j] then new_length := new_length + 1; end;
    if bank_take[j] then
      bank[j].head := bank[j].head_next;
      undefine bank[j].head_next;
      if new_length = 0 then bank[j].state := LIST_EMPTY; else bank[j].state := LIST_FETCH; end;
    elsif bank_ret[j] then
      bank[j].head_next := refcount_memory[bank[j].head].next;
      bank[j].state := LIST_READY;
    elsif bank_issue[j] then
      bank[j].state := LIST_WAIT;
    elsif bank_add[j] & bank[j].state = LIST_EMPTY then
      bank[j].state := LIST_FETCH;
    end;
    if bank_add[j] then
      bank[j].tail := bank_add_value[j];
      forget_refcount(bank_add_value[j]);
    end;
    bank[j].length := new_length;
  end;

  -- read pipelines advance

  for m: memory_t do
    for s := STAGES-1 to 1 by -1 do
      descriptor_pipe[m][s] := descriptor_pipe[m][s-1];
    end;
    clear_stage(descriptor_pipe[m][0]);
  end;
  for i: list_t do
    if issue[i] then
      descriptor_pipe[memory_of(list[i].head)][0].valid := true;
      descriptor_pipe[memory_of(list[i].head)][0].source := FROM_LIST;
      descriptor_pipe[memory_of(list[i].head)][0].list := i;
    end;
  end;
  for s := STAGES-1 to 1 by -1 do
    refcount_pipe[s] := refcount_pipe[s-1];
  end;
  clear_stage(refcount_pipe[0]);
  for j: bank_t do
    if bank_issue[j] then
      refcount_pipe[0].valid := true;
      refcount_pipe[0].source := FROM_LIST;
      refcount_pipe[0].bank := j;
    end;
  end;

  -- count read, decrement and write back, one at a time

  if rmw_return then
    assert !isundefined(refcount_memory[rmw_cell].count) "count read before it was written";
    assert refcount_memory[rmw_cell].count = references[rmw_cell] + 1 "count differs from the references";
    rmw_count := refcount_memory[rmw_cell].count;
    rmw_state := RMW_WRITE;
  end;
  if rmw_issue then
    c := done_fifo[0];
    for i := 0 to FIFO_DEPTH-2 do
      if i + 1 < done_length then done_fifo[i] := done_fifo[i+1]; end;
    end;
    done_length := done_length - 1;
    undefine done_fifo[done_length];
    rmw_cell := c;
    rmw_state := RMW_READ;
    refcount_pipe[0].valid := true;
    refcount_pipe[0].source := FROM_RMW;
    references[c] := references[c] - 1;
  end;

  -- scrub sequence: read, and write back only a corrected word

  if scrub_issue then
    if scrub_target = TARGET_DESCRIPTOR then
      descriptor_pipe[memory_of(scrub_address)][0].valid := true;
      descriptor_pipe[memory_of(scrub_address)][0].source := FROM_SCRUB;
      if isundefined(descriptor_memory[scrub_address].next) then
        scrub_corrected := false;
      else
        scrub_corrected := descriptor_memory[scrub_address].fault = WORD_SINGLE;
        scrub_descriptor := descriptor_memory[scrub_address];
      end;
    else
      refcount_pipe[0].valid := true;
      refcount_pipe[0].source := FROM_SCRUB;
      if isundefined(refcount_memory[scrub_address].next) & isundefined(refcount_memory[scrub_address].count) then
        scrub_corrected := false;
      else
        scrub_corrected := refcount_memory[scrub_address].fault = WORD_SINGLE;
        scrub_refcount := refcount_memory[scrub_address];
      end;
    end;
    scrub_state := SCRUB_WAIT;
  end;
  if scrub_return then
    if scrub_corrected then
      scrub_state := SCRUB_WRITE;
    else
      scrub_state := SCRUB_IDLE;
      undefine scrub_target;
      undefine scrub_address;
      undefine scrub_descriptor;
      undefine scrub_refcount;
      scrub_hit := false;
    end;
  end;

  -- copy engine

  old_engine := engine_state;
  if copy then
    engine_mask[copy_beam] := false;
    if forall b: beam_t do !engine_mask[b] end then
      engine_state := ENGINE_IDLE;
      undefine engine_cell;
      undefine engine_count;
    end;
  end;
  engine_gap := copy;
  switch old_engine
  case ENGINE_IDLE:
    if accepted_valid then
      engine_state := ENGINE_LIMIT;
      engine_cell := accepted_cell;
      for b: beam_t do engine_mask[b] := uplink_mask(accepted_uplink, b); end;
      accepted_valid := false;
      undefine accepted_uplink;
      undefine accepted_cell;
    end;
  case ENGINE_LIMIT:
    n := 0;
    for b: beam_t do
      engine_mask[b] := engine_mask[b] & list[b].length < LIMIT;
      if engine_mask[b] then n := n + 1; end;
    end;
    engine_count := n;
    engine_state := ENGINE_DECIDE;
  case ENGINE_DECIDE:
    if engine_count = 0 | engine_count > free_count() then
      for b: beam_t do engine_mask[b] := false; end;
      engine_state := ENGINE_DROP;
    else
      engine_state := ENGINE_SET;
    end;
  case ENGINE_SET:
    if set_grant then engine_state := ENGINE_COPY; end;
  case ENGINE_DROP:
    if drop_grant then
      engine_state := ENGINE_IDLE;
      undefine engine_cell;
      undefine engine_count;
    end;
  else
  end;

  if accept then
    accepted_valid := true;
    accepted_uplink := accept_uplink;
    accepted_cell := uplink_cell[accept_uplink];
    uplink_state[accept_uplink] := UPLINK_IDLE;
    undefine uplink_cell[accept_uplink];
    uplink_pointer := (accept_uplink + 1) % UPLINKS;
  end;

  -- environment: allocation and write bursts, read bursts and read_done, injection with its scrub request

  if allocating then
    c := allocate_cell;
    for s: slot_t do
      assert !(read_valid[s] & read_cell[s] = c) "cell rewritten while a burst still reads it";
    end;
    uplink_state[allocate_uplink] := UPLINK_WRITING;
    uplink_cell[allocate_uplink] := c;
    forget_refcount(c);
    writing[c] := true;
    version[c] := !version[c];
  end;
  -- A write burst ends in the cycle after its allocation. One read burst ends in each cycle, into the
  -- read_done FIFO, which is sized for the read crossbar's rate.
  for u: uplink_t do
    if uplink_state[u] = UPLINK_WRITING & !(allocating & allocate_uplink = u) then
      writing[uplink_cell[u]] := false;
      uplink_state[u] := UPLINK_REQUEST;
    end;
  end;
  found := false;
  for s: slot_t do
    if !found & read_valid[s] & !read_started[s] & done_length < FIFO_DEPTH then
      found := true;
      assert !writing[read_cell[s]] "cell rewritten while a burst still reads it";
      done_fifo[done_length] := read_cell[s];
      done_length := done_length + 1;
      read_valid[s] := false;
      undefine read_cell[s];
    end;
  end;
  if event >= 9 & !inject_used then
    -- 9 and 10 single, 11 and 12 double error in the next word that free list 0 or 1 reads;
    -- 13 single, 14 double error in the next word that bank 0 reads
    if event <= 12 then
      d := list[BEAMS + (event - 9) % 2].head;
      if list[BEAMS + (event - 9) % 2].state = LIST_READY & list[BEAMS + (event - 9) % 2].length > 1 then
        d := list[BEAMS + (event - 9) % 2].head_next;
      end;
      if event <= 10 then
        descriptor_memory[d].fault := WORD_SINGLE;
        start_scrub(TARGET_DESCRIPTOR, d);
      else
        descriptor_memory[d].fault := WORD_DOUBLE;
      end;
    else
      c := bank[0].head;
      if bank[0].state = LIST_READY & bank[0].length > 1 then c := bank[0].head_next; end;
      if event = 13 then
        refcount_memory[c].fault := WORD_SINGLE;
        start_scrub(TARGET_REFCOUNT, c);
      else
        refcount_memory[c].fault := WORD_DOUBLE;
      end;
    end;
    inject_used := true;
  end;
end;

function event_possible(event: 0..14): boolean;
begin
  if event = 0 then return true;
  elsif event <= 4 then
    return uplink_state[(event - 1) / 2] = UPLINK_IDLE & bank[(event - 1) % 2].state = LIST_READY;
  elsif event <= 8 then
    return false;
  else
    return !inject_used;
  end;
end;

ruleset dequeue0: boolean; dequeue1: boolean; event: 0..14 do
  rule "cycle"
    !halted & event_possible(event)
    & (!dequeue0 | list[0].state = LIST_READY)
    & (!dequeue1 | list[1].state = LIST_READY)
    & (!dequeue0 | !dequeue1 | forall s: slot_t do !read_valid[s] end)
    & ((!dequeue0 & !dequeue1) | exists s: slot_t do !read_valid[s] end)
  ==>
  begin
    cycle(dequeue0, dequeue1, event);
  end;
end;

rule "restart"
  halted
==>
begin
  initialize();
end;

-- Ownership: walking every list through the memory finds each descriptor exactly once

function descriptors_owned_once(): boolean;
var
  seen: array [descriptor_t] of boolean;
  d: descriptor_t;
begin
  for x: descriptor_t do seen[x] := false; end;
  for x: list_t do
    if list[x].state = LIST_RELEASE then
      if seen[list[x].head] then return false; end;
      seen[list[x].head] := true;
      d := list[x].head_next;
    else
      d := list[x].head;
    end;
    for i := 0 to DESCRIPTORS-1 do
      if i < list[x].length then
        if seen[d] then return false; end;
        seen[d] := true;
        if isundefined(descriptor_memory[d].next) then return false; end;
        d := descriptor_memory[d].next;
      end;
    end;
    if d != list[x].tail | seen[d] then return false; end;
    seen[d] := true;
  end;
  return forall x: descriptor_t do seen[x] end;
end;

function queues_match_ghost(): boolean;
var d: descriptor_t;
begin
  for b: beam_t do
    if list[b].length != ghost_length[b] then return false; end;
    if list[b].state = LIST_RELEASE then d := list[b].head_next; else d := list[b].head; end;
    for i := 0 to DESCRIPTORS-1 do
      if i < list[b].length then
        if isundefined(descriptor_memory[d].cell) then return false; end;
        if descriptor_memory[d].cell != ghost_queue[b][i].cell then return false; end;
        d := descriptor_memory[d].next;
      end;
    end;
  end;
  return true;
end;

function cell_held(x: cell_t): boolean;
begin
  return (engine_state != ENGINE_IDLE & engine_cell = x) | (accepted_valid & accepted_cell = x)
    | references[x] > 0 | (rmw_state != RMW_IDLE & rmw_cell = x)
    | (exists s: slot_t do read_valid[s] & read_cell[s] = x end)
    | (exists i: 0..FIFO_DEPTH-1 do i < done_length & done_fifo[i] = x end)
    | (exists u: uplink_t do uplink_state[u] != UPLINK_IDLE & uplink_cell[u] = x end);
end;

function cells_owned_once(): boolean;
var
  seen: array [cell_t] of boolean;
  c: cell_t;
begin
  for x: cell_t do seen[x] := false; end;
  for j: bank_t do
    c := bank[j].head;
    for i := 0 to CELLS_PER_BANK-1 do
      if i <= bank[j].length then
        if seen[c] | bank_of(c) != j then return false; end;
        seen[c] := true;
        if i < bank[j].length then
          if isundefined(refcount_memory[c].next) then return false; end;
          c := refcount_memory[c].next;
        end;
      end;
    end;
    if c != bank[j].tail then return false; end;
  end;
  for x: cell_t do
    if seen[x] = cell_held(x) then return false; end;
  end;
  return true;
end;

invariant "every descriptor in exactly one list or release"
  halted | descriptors_owned_once();

invariant "every queue holds the cells enqueued to it, in order"
  halted | queues_match_ghost();

invariant "every cell free, being written, enqueued or referenced, once"
  halted | cells_owned_once();

invariant "ready heads agree with the memory"
  halted | forall x: list_t do list[x].state = LIST_READY ->
    (list[x].head_next = descriptor_memory[list[x].head].next
     & (x >= BEAMS | list[x].head_cell = descriptor_memory[list[x].head].cell)) end;

invariant "a list is empty exactly when only its open tail is left"
  forall x: list_t do
    (list[x].state = LIST_EMPTY -> list[x].length = 0)
    & (list[x].length = 0 -> (list[x].state = LIST_EMPTY | list[x].state = LIST_RELEASE)) end
  & forall j: bank_t do (bank[j].state = LIST_EMPTY) = (bank[j].length = 0) end;

invariant "queue limit kept"
  forall b: beam_t do list[b].length <= LIMIT end;
