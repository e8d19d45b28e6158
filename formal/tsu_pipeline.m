-- SIZE
-- Two pages of one superblock in one directory set of one way, an old and a
-- spare physical superblock, two tracker entries, three hold queue entries,
-- one relocation entry and one fill entry. One rule firing is one core_clk
-- cycle.
const
  PAGES: 2;
  PHYS: 2;
  TRACKERS: 2;
  HOLDS: 3;
  OLDER_MAX: 7;                  -- pending requests of one page, reference only
  WAIT_LIMIT: 4;                 -- cycles a released entry may wait for its slot

-- CONFIGURATION
-- The Makefile checks the pipeline in parts, because all of it together
-- does not finish in minutes.
  WITH_RELOCATION: true;
  WITH_FILL: true;
  WITH_LIVENESS: true;

-- RULES
-- Every switch is true for the pipeline as specified. The Makefile turns one
-- off at a time to replay each counterexample.
  REENTER_AT_P0_RULE: true;      -- released requests look up again from P0
  RELEASE_BUBBLE_RULE: true;     -- each release gets a scheduled bubble
  READY_COVERS_HOLD_RULE: true;  -- ready drops unless free entries cover the requests in flight
  SAME_CYCLE_RELEASE_RULE: true; -- a hold whose completion has already arrived is ready at once
  ROUTE_AT_P3_RULE: true;        -- the copy pointer is checked at P3, not only at P2
  COMMIT_BYPASS_RULE: true;      -- requests in P1 to P3 see the same-cycle commit
  INSTALL_BYPASS_RULE: true;     -- requests in P1 to P3 see the same-cycle fill install
  INVALIDATE_BYPASS_RULE: true;  -- requests in P1 to P3 see the same-cycle victim invalidation
  RELEASE_COVERED_RULE: true;    -- a release waits until free trackers cover it like a new request

type
  page_t: 0..PAGES-1;
  phys_t: 0..PHYS-1;
  value_t: 0..3;                 -- 0 initial data, 1 and 2 written in turn, 3 erased
  tracker_t: 0..TRACKERS-1;
  hold_index_t: 0..HOLDS-1;
  hold_ref_t: 0..HOLDS;          -- HOLDS marks a request from the host
  pointer_t: 0..PAGES;
  older_t: 0..OLDER_MAX;

  host_t: enum { HOST_IDLE, HOST_READ, HOST_WRITE };
  completion_t: enum { CPL_NONE, CPL_TRACKER_0, CPL_TRACKER_1, CPL_COPY, CPL_FILL };
  plan_t: enum { PLAN_HOST, PLAN_RELEASE, PLAN_TABLE, PLAN_NONE };
  route_t: enum { ROUTE_OLD, ROUTE_NEW, ROUTE_BOTH, ROUTE_POINTER };
  wait_t: enum { WAIT_TRACKER, WAIT_COPY, WAIT_AHEAD, WAIT_NONE };

  stage_t: record
    valid: boolean;
    write: boolean;
    page: page_t;
    queue: hold_ref_t;
    older: older_t;              -- older requests of the page still pending
    hit: boolean;                -- directory result, from P1
    phys: phys_t;                -- remap result, from P1
    route: route_t;              -- relocation result, from P3
  end;

  tracker_entry_t: record
    valid: boolean;
    page: page_t;
    phys: phys_t;
    value: value_t;              -- what the READ must return
  end;

  hold_entry_t: record
    write: boolean;
    page: page_t;
    wait: wait_t;
    tracker: tracker_t;
    in_flight: boolean;          -- released and passing through the pipeline
    older: older_t;
    hit: boolean;                -- first lookup, used only without re-entry at P0
    phys: phys_t;
  end;

  reloc_state_t: enum { RELOC_FREE, COPYING, RETIRING };

  reloc_entry_t: record
    state: reloc_state_t;
    old: phys_t;
    new: phys_t;
    pointer: pointer_t;
    in_flight: boolean;
  end;

  fill_state_t: enum { FILL_FREE, FILL_ALLOCATED, FILL_QUEUED, FILL_READING, FILL_READY };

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
  -- PIPELINE
  stage: array [0..3] of stage_t;              -- P0 to P3
  plan: plan_t;                                -- use of this cycle's P0 slot
  release: hold_ref_t;                         -- entry released into this P0 slot
  stalled: boolean;

  -- TABLES
  remap: phys_t;
  tracker: array [tracker_t] of tracker_entry_t;
  hold: array [hold_index_t] of hold_entry_t;  -- oldest first
  hold_count: 0..HOLDS;
  reloc: reloc_entry_t;
  spare: phys_t;
  fill: fill_entry_t;
  way: way_t;

  -- MEMORIES
  flash: array [phys_t] of array [page_t] of value_t;
  slot: slot_t;

  -- REFERENCE
  latest: array [page_t] of value_t;
  release_wait: 0..WAIT_LIMIT;

-- HELPERS
function next_value(v: value_t): value_t;
begin
  if v = 1 then return 2; else return 1; end;
end;

function free_trackers(): 0..TRACKERS;
var n: 0..TRACKERS;
begin
  n := 0;
  for t: tracker_t do
    if !tracker[t].valid then n := n + 1; end;
  end;
  return n;
end;

function hold_ready(h: hold_index_t): boolean;
begin
  if h >= hold_count then return false; end;
  if hold[h].in_flight then return false; end;
  if hold[h].wait = WAIT_NONE then return true; end;
  if hold[h].wait = WAIT_AHEAD then
    for k: hold_index_t do
      if k < h & hold[k].page = hold[h].page then return false; end;
    end;
    return true;
  end;
  return false;
end;

function oldest_ready(): hold_ref_t;
begin
  for h: hold_index_t do
    if hold_ready(h) then return h; end;
  end;
  return HOLDS;
end;

function table_write_pending(): boolean;
begin
  return (reloc.state = COPYING & reloc.pointer = PAGES & !reloc.in_flight)
         | fill.state = FILL_READY | fill.state = FILL_ALLOCATED;
end;

-- Route of a request against the relocation entry, from the remap result.
function route_of(write: boolean; page: page_t): route_t;
begin
  if reloc.state = COPYING then
    if page < reloc.pointer then
      if write then return ROUTE_BOTH; else return ROUTE_NEW; end;
    elsif page = reloc.pointer & reloc.in_flight & write then
      return ROUTE_POINTER;
    end;
  end;
  return ROUTE_OLD;
end;

procedure remove_hold(h: hold_index_t);
begin
  for k: hold_index_t do
    if k >= h & k < HOLDS - 1 then hold[k] := hold[k + 1]; end;
  end;
  undefine hold[HOLDS - 1];
  hold_count := hold_count - 1;
  for s := 0 to 3 do
    if stage[s].valid & stage[s].queue != HOLDS & stage[s].queue > h then
      stage[s].queue := stage[s].queue - 1;
    end;
  end;
  if release != HOLDS & release > h then release := release - 1; end;
end;

-- Every pending request of the page behind the issued one moves up.
procedure retire_order(page: page_t);
begin
  for s := 0 to 2 do
    if stage[s].valid & stage[s].queue = HOLDS & stage[s].page = page then
      assert stage[s].older > 0 "older count underflow";
      stage[s].older := stage[s].older - 1;
    end;
  end;
  for h: hold_index_t do
    if h < hold_count & hold[h].page = page then
      if hold[h].older > 0 then hold[h].older := hold[h].older - 1; end;
    end;
  end;
end;

function pending_of(page: page_t): older_t;
var n: older_t;
begin
  n := 0;
  for s := 0 to 3 do
    if stage[s].valid & stage[s].queue = HOLDS & stage[s].page = page then n := n + 1; end;
  end;
  for h: hold_index_t do
    if h < hold_count & hold[h].page = page then n := n + 1; end;
  end;
  return n;
end;

-- START
startstate "running after init"
begin
  for s := 0 to 3 do
    undefine stage[s];
    stage[s].valid := false;
  end;
  plan := PLAN_HOST;
  release := HOLDS;
  stalled := false;
  remap := 0;
  for t: tracker_t do
    undefine tracker[t];
    tracker[t].valid := false;
  end;
  undefine hold;
  hold_count := 0;
  undefine reloc;
  reloc.state := RELOC_FREE;
  spare := 1;
  undefine fill;
  fill.state := FILL_FREE;
  undefine way;
  way.valid := false;
  for p: phys_t do
    for g: page_t do
      if p = 0 then flash[p][g] := 0; else flash[p][g] := 3; end;
    end;
  end;
  slot.page := 0;
  slot.value := 3;
  for g: page_t do latest[g] := 0; end;
  release_wait := 0;
end;

-- CYCLE
ruleset host: host_t; host_page: page_t; completion: completion_t;
        disturb: boolean; promote: boolean do
rule "core_clk cycle"
  (host != HOST_IDLE | host_page = 0)
  & ((!disturb & !promote) | (stage[3].valid & !stage[3].write))
  & (WITH_RELOCATION | !disturb) & (WITH_FILL | !promote)
  & (completion != CPL_TRACKER_0 | tracker[0].valid)
  & (completion != CPL_TRACKER_1 | tracker[1].valid)
  & (completion != CPL_COPY | (reloc.state = COPYING & reloc.in_flight))
  & (completion != CPL_FILL | fill.state = FILL_READING)
==>
var before: array [tracker_t] of tracker_entry_t;
var p2_route: route_t;
var done_tracker: tracker_t;
var tracker_done: boolean;
var copy_done: boolean;
var request: stage_t;
var route: route_t;
var location: phys_t;
var wait: wait_t;
var wait_tracker: tracker_t;
var own: hold_ref_t;
var slot_used: boolean;
var held: boolean;
var v: value_t;
var t: tracker_t;
var free_holds: 0..HOLDS;
var reads: 0..4;
var news: 0..4;
var released: boolean;
begin
  -- TABLE WRITE IN A SCHEDULED BUBBLE
  if plan = PLAN_TABLE then
    if reloc.state = COPYING & reloc.pointer = PAGES & !reloc.in_flight then
      remap := reloc.new;
      reloc.state := RETIRING;
      undefine reloc.pointer;
      undefine reloc.in_flight;
      if COMMIT_BYPASS_RULE then
        for s := 1 to 3 do
          if stage[s].valid then stage[s].phys := remap; end;
        end;
      end;
    elsif fill.state = FILL_READY then
      if !fill.cancelled then
        way.valid := true;
        way.page := fill.page;
        slot.page := fill.page;
        slot.value := fill.value;
        if INSTALL_BYPASS_RULE then
          for s := 1 to 3 do
            if stage[s].valid & stage[s].page = fill.page then stage[s].hit := true; end;
          end;
        end;
      end;
      undefine fill;
      fill.state := FILL_FREE;
    elsif fill.state = FILL_ALLOCATED then
      way.valid := false;
      undefine way.page;
      fill.state := FILL_QUEUED;
      if INVALIDATE_BYPASS_RULE then
        for s := 1 to 3 do
          if stage[s].valid then stage[s].hit := false; end;
        end;
      end;
    end;
  end;

  -- RELOCATION RESULTS BEFORE THE EDGE
  if stage[3].valid then
    if ROUTE_AT_P3_RULE then
      route := route_of(stage[3].write, stage[3].page);
    else
      route := stage[3].route;
    end;
  end;
  if stage[2].valid then
    p2_route := route_of(stage[2].write, stage[2].page);
  end;

  -- COMPLETION
  before := tracker;
  tracker_done := false;
  copy_done := false;
  undefine done_tracker;
  switch completion
  case CPL_TRACKER_0, CPL_TRACKER_1:
    if completion = CPL_TRACKER_0 then done_tracker := 0; else done_tracker := 1; end;
    tracker_done := true;
    alias e: tracker[done_tracker] do
      assert flash[e.phys][e.page] = e.value "flash READ returns other data than the last write";
      undefine e;
      e.valid := false;
    end;
    for h: hold_index_t do
      if h < hold_count & hold[h].wait = WAIT_TRACKER & hold[h].tracker = done_tracker then
        hold[h].wait := WAIT_NONE;
        undefine hold[h].tracker;
      end;
    end;
  case CPL_COPY:
    copy_done := true;
    reloc.in_flight := false;
    reloc.pointer := reloc.pointer + 1;
    for h: hold_index_t do
      if h < hold_count & hold[h].wait = WAIT_COPY then hold[h].wait := WAIT_NONE; end;
    end;
  case CPL_FILL:
    if fill.cancelled then
      undefine fill;
      fill.state := FILL_FREE;
    else
      fill.value := flash[fill.phys][fill.page];
      fill.state := FILL_READY;
    end;
  else
  end;

  -- P3 DECIDE
  slot_used := false;
  held := false;
  if stage[3].valid then
    request := stage[3];
    own := request.queue;
    wait := WAIT_NONE;
    undefine wait_tracker;

    if request.write & route = ROUTE_POINTER then wait := WAIT_COPY; end;

    for h: hold_index_t do
      if h < hold_count & h < own & hold[h].page = request.page then wait := WAIT_AHEAD; end;
    end;

    if request.write & wait = WAIT_NONE then
      for k: tracker_t do
        if wait = WAIT_NONE & before[k].valid & before[k].page = request.page then
          wait := WAIT_TRACKER;
          wait_tracker := k;
        end;
      end;
    end;

    held := wait != WAIT_NONE;

    -- The completion that the hold waits for may arrive in this very cycle,
    -- or may have arrived since P2, and would then never release it.
    if SAME_CYCLE_RELEASE_RULE then
      if wait = WAIT_TRACKER then
        if tracker_done & done_tracker = wait_tracker then wait := WAIT_NONE; undefine wait_tracker; end;
      end;
      if wait = WAIT_COPY & (copy_done | !(reloc.state = COPYING & reloc.in_flight)) then
        wait := WAIT_NONE;
      end;
    end;

    if held then
      if own = HOLDS then
        if hold_count = HOLDS then
          assert !READY_COVERS_HOLD_RULE "hold queue full at P3";
          stalled := true;
        else
          hold[hold_count].write := request.write;
          hold[hold_count].page := request.page;
          hold[hold_count].wait := wait;
          if wait = WAIT_TRACKER then hold[hold_count].tracker := wait_tracker; end;
          hold[hold_count].in_flight := false;
          hold[hold_count].older := request.older;
          if !REENTER_AT_P0_RULE then
            hold[hold_count].hit := request.hit;
            hold[hold_count].phys := request.phys;
          end;
          hold_count := hold_count + 1;
        end;
      else
        hold[own].wait := wait;
        if wait = WAIT_TRACKER then hold[own].tracker := wait_tracker; else undefine hold[own].tracker; end;
        hold[own].in_flight := false;
      end;
    else
      -- issue
      if own = HOLDS then
        assert request.older = 0 "request issued ahead of an older one of its page";
      else
        assert hold[own].older = 0 "request issued ahead of an older one of its page";
      end;

      location := request.phys;
      if route = ROUTE_NEW | route = ROUTE_BOTH then location := reloc.new; end;

      if request.write then
        v := next_value(latest[request.page]);
        latest[request.page] := v;
        if request.hit then
          slot.page := request.page;
          slot.value := v;
        end;
        flash[location][request.page] := v;
        if route = ROUTE_BOTH then flash[reloc.old][request.page] := v; end;
        slot_used := true;
        if fill.state != FILL_FREE & fill.page = request.page then fill.cancelled := true; end;
      elsif request.hit then
        assert slot.page = request.page & slot.value = latest[request.page]
          "DRAM READ returns other data than the last write";
      else
        slot_used := true;
        t := 0;
        for k: tracker_t do
          if !before[k].valid & !tracker[k].valid then t := k; end;
        end;
        assert !before[t].valid & !tracker[t].valid "no free tracker entry at P3";
        tracker[t].valid := true;
        tracker[t].page := request.page;
        tracker[t].phys := location;
        tracker[t].value := latest[request.page];
        if disturb & reloc.state = RELOC_FREE then
          reloc.state := COPYING;
          reloc.old := remap;
          reloc.new := spare;
          undefine spare;
          reloc.pointer := 0;
          reloc.in_flight := false;
        end;
        if promote & reloc.state = RELOC_FREE & fill.state = FILL_FREE then
          fill.state := FILL_ALLOCATED;
          fill.page := request.page;
          fill.phys := location;
          fill.cancelled := false;
        end;
      end;

      retire_order(request.page);
      if own != HOLDS then remove_hold(own); end;
    end;
  end;

  -- ENGINE SLOT
  if !slot_used & !stalled then
    if reloc.state = COPYING & !reloc.in_flight & reloc.pointer < PAGES then
      -- The copy is taken as executed at issue, the earliest the flash may.
      flash[reloc.new][reloc.pointer] := flash[reloc.old][reloc.pointer];
      reloc.in_flight := true;
    elsif fill.state = FILL_QUEUED then
      fill.state := FILL_READING;
    elsif reloc.state = RETIRING
          & !(exists k: tracker_t do tracker[k].valid & tracker[k].phys = reloc.old end)
          & !(fill.state != FILL_FREE & fill.phys = reloc.old) then
      assert reloc.old != remap "erase of the mapped superblock";
      for g: page_t do flash[reloc.old][g] := 3; end;
      spare := reloc.old;
      undefine reloc;
      reloc.state := RELOC_FREE;
    end;
  end;

  -- SHIFT
  released := false;
  if !stalled then
    stage[3] := stage[2];
    if stage[3].valid & !ROUTE_AT_P3_RULE then
      stage[3].route := p2_route;
    end;
    stage[2] := stage[1];
    stage[1] := stage[0];
    if stage[1].valid then
      stage[1].hit := way.valid & way.page = stage[1].page;
      stage[1].phys := remap;
    end;
    undefine stage[0];
    stage[0].valid := false;

    if plan = PLAN_RELEASE & release != HOLDS then
      stage[0].valid := true;
      stage[0].write := hold[release].write;
      stage[0].page := hold[release].page;
      stage[0].queue := release;
      stage[0].older := 0;
      hold[release].in_flight := true;
      released := true;
    elsif plan = PLAN_HOST & host != HOST_IDLE then
      stage[0].older := pending_of(host_page);
      stage[0].valid := true;
      stage[0].write := host = HOST_WRITE;
      stage[0].page := host_page;
      stage[0].queue := HOLDS;
    elsif !RELEASE_BUBBLE_RULE & REENTER_AT_P0_RULE & plan = PLAN_HOST & oldest_ready() != HOLDS then
      -- without a scheduled bubble only an idle host cycle takes a release
      release := oldest_ready();
      stage[0].valid := true;
      stage[0].write := hold[release].write;
      stage[0].page := hold[release].page;
      stage[0].queue := release;
      stage[0].older := 0;
      hold[release].in_flight := true;
      released := true;
    end;

    -- without re-entry at P0 a release fills a free P3 slot with its old lookup
    if !REENTER_AT_P0_RULE & !stage[3].valid & oldest_ready() != HOLDS then
      release := oldest_ready();
      stage[3].valid := true;
      stage[3].write := hold[release].write;
      stage[3].page := hold[release].page;
      stage[3].queue := release;
      stage[3].older := 0;
      stage[3].hit := hold[release].hit;
      stage[3].phys := hold[release].phys;
      stage[3].route := route_of(stage[3].write, stage[3].page);
      hold[release].in_flight := true;
      released := true;
    end;
  else
    -- the stalled request retries when the queue has room
    if hold_count < HOLDS then stalled := false; end;
  end;

  -- SCHEDULE THE NEXT P0 SLOT
  release := HOLDS;
  free_holds := HOLDS - hold_count;
  reads := 0;
  news := 0;
  for s := 0 to 3 do
    if stage[s].valid then
      if !stage[s].write then reads := reads + 1; end;
      if stage[s].queue = HOLDS then news := news + 1; end;
    end;
  end;
  if stalled then
    plan := PLAN_NONE;
  elsif RELEASE_BUBBLE_RULE & REENTER_AT_P0_RULE & oldest_ready() != HOLDS
        & (!RELEASE_COVERED_RULE | free_trackers() >= reads + 1) then
    plan := PLAN_RELEASE;
    release := oldest_ready();
  elsif table_write_pending() then
    plan := PLAN_TABLE;
  elsif free_trackers() < reads + 1 then
    plan := PLAN_NONE;
  elsif READY_COVERS_HOLD_RULE & free_holds < news + 1 then
    plan := PLAN_NONE;
  else
    plan := PLAN_HOST;
  end;

  -- a ready entry must not lose its slot to the host without bound
  if oldest_ready() != HOLDS & !released & plan = PLAN_HOST then
    if release_wait < WAIT_LIMIT then release_wait := release_wait + 1; end;
  else
    release_wait := 0;
  end;
end;
end;

-- CHECKS
invariant "a released hold entry gets its slot"
  release_wait < WAIT_LIMIT;

invariant "directory never holds a page that DRAM lacks"
  !way.valid | (slot.page = way.page & slot.value = latest[way.page])
  | (fill.state != FILL_FREE) | exists s: 0..3 do stage[s].valid end;

invariant "the relocation target is never the mapped superblock"
  reloc.state != COPYING | reloc.new != remap;

liveness "every table drains"
  !WITH_LIVENESS
  | hold_count = 0 & reloc.state = RELOC_FREE & fill.state = FILL_FREE
  & forall t: tracker_t do !tracker[t].valid end;
