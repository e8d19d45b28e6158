-- SIZE
-- One logical superblock with two pages that share one directory set of one
-- way, an old and a spare physical superblock, two tracker entries, two hold
-- queue entries, one relocation entry and one fill entry.
const
  PAGES: 2;
  PHYS: 2;
  TRACKERS: 2;
  HOLDS: 2;
  FLASH_SLOTS: 2;     -- commands queued inside the flash controller
  CPL_SLOTS: 1;       -- completion on its way back
  FIFO_SLOTS: 1;      -- DRAM command FIFO

-- CONFIGURATION
-- The Makefile checks the protocol in parts, because all of it together
-- does not finish in minutes.
  WITH_RELOCATION: true;
  WITH_FILL: true;
  WITH_CORE_RESET: true;
  WITH_MEM_RESET: true;
  WITH_RECYCLE: true;           -- retired superblocks return to the spare pool
  WITH_LIVENESS: true;

-- RULES
-- Every switch is true for the protocol as specified. The Makefile turns one
-- off at a time to replay each counterexample.
  PROGRAM_BOTH_RULE: true;       -- writes below the pointer and after commit also program old
  COMMIT_ACK_RULE: true;         -- old is not erased before RELOC_COMMIT is acknowledged
  MEM_BLACKOUT_RULE: true;       -- no fill and no hit from the mem reset until the directory is clean
  DRAIN_BEFORE_RUN_RULE: true;   -- firmware sets run only with the flash controller drained
  PROGRAM_ORDER_RULE: true;      -- flash keeps programs of one page in order
  HOLD_ANY_LOCATION_RULE: true;  -- a write holds behind a read of its page at any location
  ERASE_WAITS_FILL_RULE: true;   -- the erase also waits for fill entries that read old

type
  page_t: 0..PAGES-1;
  phys_t: 0..PHYS-1;
  value_t: 0..3;                 -- 0 initial data, 1 and 2 written in turn, 3 erased or lost
  tracker_t: 0..TRACKERS-1;
  pointer_t: 0..PAGES;
  hold_count_t: 0..HOLDS;
  flash_count_t: 0..FLASH_SLOTS;
  cpl_count_t: 0..CPL_SLOTS;
  fifo_count_t: 0..FIFO_SLOTS;

  id_class_t: enum { ID_TRACKER, ID_RELOC, ID_FILL };

  flash_op_t: enum { READ, PROGRAM, PROGRAM_BOTH, COPY, ERASE, FILL_READ };

  flash_command_t: record
    op: flash_op_t;
    phys: phys_t;                -- target, PROGRAM_BOTH new, COPY source
    second: phys_t;              -- PROGRAM_BOTH old, COPY destination
    page: page_t;
    value: value_t;              -- program data, or what a READ must return
    id_class: id_class_t;
    tracker: tracker_t;
  end;

  completion_t: record
    id_class: id_class_t;
    tracker: tracker_t;
    failed: boolean;
    value: value_t;              -- FILL_READ data
  end;

  dram_op_t: enum { DRAM_READ, DRAM_WRITE, DRAM_FILL };

  dram_command_t: record
    op: dram_op_t;
    page: page_t;
    value: value_t;
  end;

  tracker_entry_t: record
    valid: boolean;
    page: page_t;
    phys: phys_t;
  end;

  wait_t: enum { WAIT_TRACKER, WAIT_COPY, WAIT_AHEAD, WAIT_NONE };

  hold_entry_t: record
    write: boolean;
    page: page_t;
    wait: wait_t;
    tracker: tracker_t;
  end;

  reloc_state_t: enum { RELOC_FREE, QUEUED, COPYING, COMMITTED, RETIRING, ERASING };

  reloc_entry_t: record
    state: reloc_state_t;
    old: phys_t;
    new: phys_t;
    pointer: pointer_t;
    in_flight: boolean;
  end;

  fill_state_t: enum { FILL_FREE, FILL_QUEUED, FILL_READING, FILL_READY };

  fill_entry_t: record
    state: fill_state_t;
    page: page_t;
    phys: phys_t;
    cancelled: boolean;
    value: value_t;
  end;

  way_t: record
    valid: boolean;
    page: page_t;
  end;

  slot_t: record
    page: page_t;
    value: value_t;
  end;

var
  -- BLOCK
  run: boolean;
  remap: phys_t;
  tracker: array [tracker_t] of tracker_entry_t;
  hold: array [0..HOLDS-1] of hold_entry_t;    -- oldest first
  hold_count: hold_count_t;
  reloc: reloc_entry_t;
  fill: fill_entry_t;
  way: way_t;
  spare: array [phys_t] of boolean;
  retired: array [phys_t] of boolean;
  mem_seen: boolean;                           -- core side has seen the mem reset

  -- FLASH CONTROLLER
  flash_queue: array [0..FLASH_SLOTS-1] of flash_command_t;   -- issue order
  flash_count: flash_count_t;
  flash: array [phys_t] of array [page_t] of value_t;
  cpl: array [0..CPL_SLOTS-1] of completion_t;
  cpl_count: cpl_count_t;

  -- DRAM SIDE
  fifo: array [0..FIFO_SLOTS-1] of dram_command_t;
  fifo_count: fifo_count_t;
  mem_in_reset: boolean;
  slot: slot_t;

  -- FIRMWARE
  firmware_map: phys_t;

  -- REFERENCE
  latest: array [page_t] of value_t;           -- last write issued to each page

-- HELPERS
function next_value(v: value_t): value_t;
begin
  if v = 1 then return 2; else return 1; end;
end;

function blackout(): boolean;
begin
  return MEM_BLACKOUT_RULE & mem_seen;
end;

function tracker_free(): boolean;
begin
  return exists t: tracker_t do !tracker[t].valid end;
end;

function resources_free(): boolean;
begin
  return tracker_free() & hold_count < HOLDS & flash_count < FLASH_SLOTS
         & fifo_count < FIFO_SLOTS;
end;

function drained(): boolean;
begin
  return flash_count = 0 & cpl_count = 0;
end;

function writes_page(c: flash_command_t; phys: phys_t; page: page_t): boolean;
begin
  switch c.op
  case PROGRAM:
    return c.phys = phys & c.page = page;
  case PROGRAM_BOTH:
    return (c.phys = phys | c.second = phys) & c.page = page;
  case COPY:
    return c.second = phys & c.page = page;
  else
    return false;
  end;
end;

function touches(c: flash_command_t; phys: phys_t): boolean;
begin
  switch c.op
  case PROGRAM_BOTH, COPY:
    return c.phys = phys | c.second = phys;
  else
    return c.phys = phys;
  end;
end;

-- FLASH CONTROLLER ORDER
-- A read never passes an earlier program of its page, an erase never passes
-- any earlier command to its superblock, and with the program order rule a
-- program never passes an earlier program of its page.
function may_execute(i: 0..FLASH_SLOTS-1): boolean;
var c: flash_command_t;
begin
  c := flash_queue[i];
  for j := 0 to FLASH_SLOTS - 1 do
    if j < i then
    switch c.op
    case READ, FILL_READ:
      if writes_page(flash_queue[j], c.phys, c.page) then return false; end;
    case COPY:
      if writes_page(flash_queue[j], c.phys, c.page) then return false; end;
      if PROGRAM_ORDER_RULE & writes_page(flash_queue[j], c.second, c.page) then return false; end;
    case PROGRAM:
      if PROGRAM_ORDER_RULE & writes_page(flash_queue[j], c.phys, c.page) then return false; end;
    case PROGRAM_BOTH:
      if PROGRAM_ORDER_RULE & (writes_page(flash_queue[j], c.phys, c.page)
                               | writes_page(flash_queue[j], c.second, c.page)) then
        return false;
      end;
    case ERASE:
      if touches(flash_queue[j], c.phys) then return false; end;
    end;
    end;
  end;
  return true;
end;

procedure send_flash(c: flash_command_t);
begin
  assert flash_count < FLASH_SLOTS "flash queue overflow";
  flash_queue[flash_count] := c;
  flash_count := flash_count + 1;
end;

procedure send_dram(op: dram_op_t; page: page_t; value: value_t);
begin
  -- Commands written while the mem side is in reset are dropped and counted.
  if !mem_in_reset then
    assert fifo_count < FIFO_SLOTS "DRAM FIFO overflow";
    fifo[fifo_count].op := op;
    fifo[fifo_count].page := page;
    fifo[fifo_count].value := value;
    fifo_count := fifo_count + 1;
  end;
end;

procedure program_command(var c: flash_command_t; op: flash_op_t; phys: phys_t;
                          second: phys_t; page: page_t; value: value_t);
begin
  undefine c;
  c.op := op;
  c.phys := phys;
  if op = PROGRAM_BOTH then c.second := second; end;
  c.page := page;
  c.value := value;
end;

procedure release_waiting(class: id_class_t; t: tracker_t);
begin
  for h := 0 to HOLDS - 1 do
    if h < hold_count then
      if class = ID_TRACKER & hold[h].wait = WAIT_TRACKER & hold[h].tracker = t then
        hold[h].wait := WAIT_NONE;
        undefine hold[h].tracker;
      end;
      if class = ID_RELOC & hold[h].wait = WAIT_COPY then
        hold[h].wait := WAIT_NONE;
      end;
    end;
  end;
end;

procedure remove_hold(h: 0..HOLDS-1);
begin
  for k := 0 to HOLDS - 2 do
    if k >= h then hold[k] := hold[k + 1]; end;
  end;
  undefine hold[HOLDS - 1];
  hold_count := hold_count - 1;
end;

-- OWNERSHIP
-- Each physical superblock has exactly one owner: the remap, a relocation
-- entry, the spare pool or the retired pool.
function owners(p: phys_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if remap = p then n := n + 1; end;
  if reloc.state = COPYING & reloc.new = p then n := n + 1; end;
  if (reloc.state = COMMITTED | reloc.state = RETIRING | reloc.state = ERASING) & reloc.old = p then
    n := n + 1;
  end;
  if spare[p] then n := n + 1; end;
  if retired[p] then n := n + 1; end;
  return n;
end;

-- STEERING
-- Decides one request from the host or from the hold queue. A request that
-- meets a hazard returns the reason and issues nothing. The caller has
-- checked that every resource is free.
procedure steer(write: boolean; page: page_t; own: 0..HOLDS; queue_disturb: boolean;
                queue_fill: boolean; var wait: wait_t; var wait_tracker: tracker_t);
var location: phys_t;
var second: phys_t;
var both: boolean;
var hit: boolean;
var c: flash_command_t;
var v: value_t;
var t: tracker_t;
begin
  wait := WAIT_NONE;
  undefine wait_tracker;
  location := remap;
  both := false;
  undefine second;

  -- relocation state
  switch reloc.state
  case COPYING:
    if page < reloc.pointer then
      location := reloc.new;
      if write & PROGRAM_BOTH_RULE then
        both := true;
        second := reloc.old;
      end;
    elsif page = reloc.pointer & reloc.in_flight & write then
      wait := WAIT_COPY;
    end;
  case COMMITTED:
    if write & PROGRAM_BOTH_RULE then
      both := true;
      second := reloc.old;
    end;
  else
  end;

  -- queued requests to the same page go first
  for h := 0 to HOLDS - 1 do
    if h < hold_count & h < own then
      if hold[h].page = page then
        wait := WAIT_AHEAD;
      end;
    end;
  end;

  -- a program may pass an earlier read of its page
  if write & wait = WAIT_NONE then
    for k: tracker_t do
      if wait = WAIT_NONE & tracker[k].valid & tracker[k].page = page then
        if HOLD_ANY_LOCATION_RULE | tracker[k].phys = location then
          wait := WAIT_TRACKER;
          wait_tracker := k;
        end;
      end;
    end;
  end;

  if wait != WAIT_NONE then return; end;

  hit := way.valid & way.page = page & !blackout();

  if write then
    v := next_value(latest[page]);
    latest[page] := v;
    if hit then
      send_dram(DRAM_WRITE, page, v);
    end;
    if both then
      program_command(c, PROGRAM_BOTH, location, second, page, v);
    else
      program_command(c, PROGRAM, location, location, page, v);
    end;
    send_flash(c);
    if fill.state != FILL_FREE & fill.page = page then
      fill.cancelled := true;
    end;
  elsif hit then
    send_dram(DRAM_READ, page, latest[page]);
  else
    -- tracked flash read
    t := 0;
    for k: tracker_t do
      if !tracker[k].valid then t := k; end;
    end;
    tracker[t].valid := true;
    tracker[t].page := page;
    tracker[t].phys := location;
    undefine c;
    c.op := READ;
    c.phys := location;
    c.page := page;
    c.value := latest[page];
    c.id_class := ID_TRACKER;
    c.tracker := t;
    send_flash(c);

    -- threshold actions
    if queue_disturb & reloc.state = RELOC_FREE then
      reloc.state := QUEUED;
      reloc.old := remap;
    end;
    if queue_fill & reloc.state = RELOC_FREE & fill.state = FILL_FREE & !blackout() then
      fill.state := FILL_QUEUED;
      fill.page := page;
      fill.phys := location;
      fill.cancelled := false;
      way.valid := false;
      undefine way.page;
    end;
  end;
end;

-- START
startstate "running after init"
begin
  run := true;
  remap := 0;
  firmware_map := 0;
  undefine tracker;
  for t: tracker_t do tracker[t].valid := false; end;
  undefine hold;
  hold_count := 0;
  undefine reloc;
  reloc.state := RELOC_FREE;
  undefine fill;
  fill.state := FILL_FREE;
  undefine way;
  way.valid := false;
  for p: phys_t do
    spare[p] := p != 0;
    retired[p] := false;
  end;
  mem_seen := false;
  undefine flash_queue;
  flash_count := 0;
  for p: phys_t do
    for g: page_t do
      if p = 0 then flash[p][g] := 0; else flash[p][g] := 3; end;
    end;
  end;
  undefine cpl;
  cpl_count := 0;
  undefine fifo;
  fifo_count := 0;
  mem_in_reset := false;
  slot.value := 3;
  slot.page := 0;
  for g: page_t do latest[g] := 0; end;
end;

-- HOST
ruleset page: page_t; write: boolean; queue_disturb: boolean; queue_fill: boolean do
  rule "host request"
    run & resources_free() & !(write & (queue_disturb | queue_fill))
    & (WITH_RELOCATION | !queue_disturb) & (WITH_FILL | !queue_fill)
  ==>
  var wait: wait_t;
  var wait_tracker: tracker_t;
  begin
    steer(write, page, HOLDS, queue_disturb, queue_fill, wait, wait_tracker);
    if wait != WAIT_NONE then
      hold[hold_count].write := write;
      hold[hold_count].page := page;
      hold[hold_count].wait := wait;
      if wait = WAIT_TRACKER then
        hold[hold_count].tracker := wait_tracker;
      else
        undefine hold[hold_count].tracker;
      end;
      hold_count := hold_count + 1;
    end;
  end;
end;

-- HOLD QUEUE RELEASE
-- Oldest first among the entries whose hazard may have cleared. An entry
-- waiting only on the page order is ready once no older entry of its page
-- remains.
function hold_ready(h: 0..HOLDS-1): boolean;
begin
  if h >= hold_count then return false; end;
  if hold[h].wait = WAIT_NONE then return true; end;
  if hold[h].wait = WAIT_AHEAD then
    for k := 0 to HOLDS - 1 do
      if k < h & hold[k].page = hold[h].page then return false; end;
    end;
    return true;
  end;
  return false;
end;

ruleset h: 0..HOLDS-1 do
  rule "hold release"
    run & hold_ready(h) & !(exists k: 0..HOLDS-1 do k < h & hold_ready(k) end)
    & tracker_free() & flash_count < FLASH_SLOTS & fifo_count < FIFO_SLOTS
  ==>
  var wait: wait_t;
  var wait_tracker: tracker_t;
  begin
    steer(hold[h].write, hold[h].page, h, false, false, wait, wait_tracker);
    if wait = WAIT_NONE then
      -- order: no older request of this page is still held
      for k := 0 to HOLDS - 1 do
        if k < h then assert hold[k].page != hold[h].page "request issued ahead of an older one of its page"; end;
      end;
      remove_hold(h);
    else
      hold[h].wait := wait;
      if wait = WAIT_TRACKER then
        hold[h].tracker := wait_tracker;
      else
        undefine hold[h].tracker;
      end;
    end;
  end;
end;

-- RELOCATION ENGINE
ruleset p: phys_t do
  rule "relocation takes a spare"
    run & reloc.state = QUEUED & spare[p]
  ==>
  begin
    spare[p] := false;
    reloc.state := COPYING;
    reloc.new := p;
    reloc.pointer := 0;
    reloc.in_flight := false;
  end;
end;

rule "copy issue"
  run & reloc.state = COPYING & !reloc.in_flight & reloc.pointer < PAGES & flash_count < FLASH_SLOTS
==>
var c: flash_command_t;
begin
  undefine c;
  c.op := COPY;
  c.phys := reloc.old;
  c.second := reloc.new;
  c.page := reloc.pointer;
  c.id_class := ID_RELOC;
  send_flash(c);
  reloc.in_flight := true;
end;

rule "commit"
  run & reloc.state = COPYING & reloc.pointer = PAGES
==>
begin
  remap := reloc.new;
  if COMMIT_ACK_RULE then
    reloc.state := COMMITTED;
  else
    reloc.state := RETIRING;
  end;
  undefine reloc.pointer;
  undefine reloc.in_flight;
  undefine reloc.new;
end;

function old_in_use(): boolean;
begin
  if exists t: tracker_t do tracker[t].valid & tracker[t].phys = reloc.old end then return true; end;
  if ERASE_WAITS_FILL_RULE & fill.state != FILL_FREE & fill.phys = reloc.old then return true; end;
  return false;
end;

rule "erase issue"
  run & reloc.state = RETIRING & !old_in_use() & flash_count < FLASH_SLOTS
==>
var c: flash_command_t;
begin
  assert reloc.old != firmware_map "erase of the superblock that firmware has recorded";
  undefine c;
  c.op := ERASE;
  c.phys := reloc.old;
  c.page := 0;
  c.id_class := ID_RELOC;
  send_flash(c);
  reloc.state := ERASING;
end;

-- FILL ENGINE
rule "fill read issue"
  run & fill.state = FILL_QUEUED & flash_count < FLASH_SLOTS
==>
var c: flash_command_t;
begin
  undefine c;
  c.op := FILL_READ;
  c.phys := fill.phys;
  c.page := fill.page;
  c.id_class := ID_FILL;
  send_flash(c);
  fill.state := FILL_READING;
end;

rule "fill install"
  run & fill.state = FILL_READY & !blackout() & fifo_count < FIFO_SLOTS
==>
begin
  if !fill.cancelled then
    send_dram(DRAM_FILL, fill.page, fill.value);
    way.valid := true;
    way.page := fill.page;
  end;
  undefine fill;
  fill.state := FILL_FREE;
end;

-- COMPLETIONS
-- Delivered in any order. Before the run bit they are dropped and counted,
-- afterwards one that its entry does not expect is a protocol error.
ruleset i: 0..CPL_SLOTS-1; failed: boolean do
  rule "completion"
    i < cpl_count & !(failed & cpl[i].id_class = ID_TRACKER)
  ==>
  var x: completion_t;
  begin
    x := cpl[i];
    for k := 0 to CPL_SLOTS - 1 do
      if k >= i & k < CPL_SLOTS - 1 then cpl[k] := cpl[k + 1]; end;
    end;
    undefine cpl[CPL_SLOTS - 1];
    cpl_count := cpl_count - 1;

    if run then
      switch x.id_class
      case ID_TRACKER:
        assert tracker[x.tracker].valid "READ completion for an idle tracker entry";
        tracker[x.tracker].valid := false;
        undefine tracker[x.tracker].page;
        undefine tracker[x.tracker].phys;
        release_waiting(ID_TRACKER, x.tracker);
      case ID_RELOC:
        if reloc.state = COPYING then
          assert reloc.in_flight "COPY completion with no copy in flight";
          reloc.in_flight := false;
          if !failed then reloc.pointer := reloc.pointer + 1; end;
          release_waiting(ID_RELOC, 0);
        elsif reloc.state = ERASING then
          retired[reloc.old] := true;
          undefine reloc;
          reloc.state := RELOC_FREE;
        else
          error "relocation completion in a state that expects none";
        end;
      case ID_FILL:
        assert fill.state = FILL_READING "FILL_READ completion for an idle fill entry";
        if failed | fill.cancelled | blackout() then
          undefine fill;
          fill.state := FILL_FREE;
        else
          fill.state := FILL_READY;
          fill.value := x.value;
        end;
      end;
    end;
  end;
end;

-- FLASH EXECUTION
ruleset i: 0..FLASH_SLOTS-1 do
  rule "flash executes"
    i < flash_count & may_execute(i)
    & (cpl_count < CPL_SLOTS | flash_queue[i].op = PROGRAM | flash_queue[i].op = PROGRAM_BOTH)
  ==>
  var c: flash_command_t;
  var x: completion_t;
  begin
    c := flash_queue[i];
    for k := 0 to FLASH_SLOTS - 2 do
      if k >= i then flash_queue[k] := flash_queue[k + 1]; end;
    end;
    undefine flash_queue[FLASH_SLOTS - 1];
    flash_count := flash_count - 1;

    undefine x;
    switch c.op
    case READ:
      assert flash[c.phys][c.page] = c.value "flash READ returns other data than the last write";
      x.tracker := c.tracker;
    case PROGRAM:
      flash[c.phys][c.page] := c.value;
    case PROGRAM_BOTH:
      flash[c.phys][c.page] := c.value;
      flash[c.second][c.page] := c.value;
    case COPY:
      flash[c.second][c.page] := flash[c.phys][c.page];
    case ERASE:
      for g: page_t do flash[c.phys][g] := 3; end;
    case FILL_READ:
      x.value := flash[c.phys][c.page];
    end;

    if c.op != PROGRAM & c.op != PROGRAM_BOTH then
      x.id_class := c.id_class;
      x.failed := false;
      cpl[cpl_count] := x;
      cpl_count := cpl_count + 1;
    end;
  end;
end;

-- DRAM EXECUTION
rule "DRAM executes"
  fifo_count > 0 & !mem_in_reset
==>
var d: dram_command_t;
begin
  d := fifo[0];
  for k := 0 to FIFO_SLOTS - 1 do
    if k < FIFO_SLOTS - 1 then fifo[k] := fifo[k + 1]; end;
  end;
  undefine fifo[FIFO_SLOTS - 1];
  fifo_count := fifo_count - 1;

  switch d.op
  case DRAM_READ:
    assert slot.page = d.page & slot.value = d.value "DRAM READ returns other data than the last write";
  case DRAM_WRITE, DRAM_FILL:
    slot.page := d.page;
    slot.value := d.value;
  end;
end;

-- FIRMWARE
rule "firmware records the commit"
  run & COMMIT_ACK_RULE & reloc.state = COMMITTED & firmware_map != remap
==>
begin
  firmware_map := remap;
end;

rule "firmware acknowledges the commit"
  run & COMMIT_ACK_RULE & reloc.state = COMMITTED & firmware_map = remap
==>
begin
  reloc.state := RETIRING;
end;

-- Without the acknowledgement firmware can only poll the remap entry.
rule "firmware polls the remap"
  run & !COMMIT_ACK_RULE & firmware_map != remap
==>
begin
  firmware_map := remap;
end;

ruleset p: phys_t do
  rule "firmware recycles a retired superblock"
    run & retired[p] & WITH_RECYCLE
  ==>
  begin
    retired[p] := false;
    spare[p] := true;
  end;
end;

-- RESETS
rule "core reset"
  WITH_CORE_RESET
==>
begin
  run := false;
  undefine remap;
  for t: tracker_t do
    undefine tracker[t];
    tracker[t].valid := false;
  end;
  undefine hold;
  hold_count := 0;
  undefine reloc;
  reloc.state := RELOC_FREE;
  undefine fill;
  fill.state := FILL_FREE;
  undefine way;
  way.valid := false;
  for p: phys_t do
    spare[p] := false;
    retired[p] := false;
  end;
  mem_seen := false;
  undefine fifo;
  fifo_count := 0;
end;

-- Firmware reloads its recorded mapping and the spare pool, then sets run.
rule "firmware sets run"
  !run & (drained() | !DRAIN_BEFORE_RUN_RULE)
==>
begin
  remap := firmware_map;
  for p: phys_t do spare[p] := p != firmware_map; end;
  run := true;
end;

rule "mem reset asserted"
  WITH_MEM_RESET & !mem_in_reset & !mem_seen
==>
begin
  mem_in_reset := true;
  undefine fifo;
  fifo_count := 0;
  slot.value := 3;
end;

rule "core side sees the mem reset"
  mem_in_reset & !mem_seen
==>
begin
  mem_seen := true;
  if MEM_BLACKOUT_RULE then
    if fill.state = FILL_READY then
      undefine fill;
      fill.state := FILL_FREE;
    end;
  else
    way.valid := false;
    undefine way.page;
    if fill.state != FILL_FREE then fill.cancelled := true; end;
  end;
end;

rule "mem reset released"
  mem_in_reset & mem_seen
==>
begin
  mem_in_reset := false;
end;

-- The blackout ends with the directory invalidated.
rule "core side sees the release"
  !mem_in_reset & mem_seen
==>
begin
  mem_seen := false;
  if MEM_BLACKOUT_RULE then
    way.valid := false;
    undefine way.page;
  end;
end;

-- CHECKS
invariant "every physical superblock has exactly one owner"
  !run | forall p: phys_t do owners(p) = 1 end;

invariant "firmware map is never a spare"
  !run | !spare[firmware_map];

invariant "directory never holds a page that DRAM lacks"
  !(run & way.valid & !mem_in_reset & !mem_seen & fifo_count = 0 & fill.state = FILL_FREE)
  | (slot.page = way.page & slot.value = latest[way.page]);

-- From every state the block can still drain every table.
liveness "every table drains"
  !WITH_LIVENESS
  | hold_count = 0 & reloc.state = RELOC_FREE & fill.state = FILL_FREE
  & forall t: tracker_t do !tracker[t].valid end;
