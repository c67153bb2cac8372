-- SIZES
const
  PORT_COUNT: 2;
  SLICE_COUNT: 2;
  PAGE_COUNT: 2;
  TX_TAGS: 2;                   -- requests outstanding on tx
  RX_TAGS: 1;                   -- and on rx
  MISSQ_DEPTH: 2;
  SLOT_COUNT: 3;
  GENERATION_MAX: 1;            -- every second invalidation wraps
  INVALIDATION_COUNT: 3;

-- VARIANTS
-- The run script rewrites these lines to build the variants that must fail.
const
  MERGE_ON_GENERATION: true;
  SCRUB_ON_WRAP: true;
  DRAIN_BEFORE_SCRUB: true;

type
  Port: 0..PORT_COUNT-1;
  SliceId: 0..SLICE_COUNT-1;
  Page: 0..PAGE_COUNT-1;
  Tag: 0..TX_TAGS-1;
  Entry: scalarset(MISSQ_DEPTH);
  Slot: scalarset(SLOT_COUNT);
  Generation: 0..GENERATION_MAX;
  Epoch: 0..1;
  Version: 0..INVALIDATION_COUNT;   -- page table version, one per invalidation
  Count: 0..TX_TAGS;

  RequestState: enum { REQ_IDLE, REQ_CROSSBAR, REQ_WAITING, REQ_RESPONSE };
  Request: record
    state: RequestState;
    page: Page;
    generation: Generation;
    epoch: Epoch;
    need: Version;              -- oldest page table version it may be given
    frame: Version;
  end;

  EntryState: enum { FREE, WAIT, FILLING, ANSWER };
  WalkEntry: record
    state: EntryState;
    page: Page;
    generation: Generation;
    no_install: boolean;
    walk: boolean;              -- walk sent and not yet filled
    walk_frame: Version;        -- what the walker read when it took the walk
    frame: Version;
  end;

  RequestSlot: record
    used: boolean;
    port: Port;
    tag: Tag;
    entry: Entry;
  end;

  Way: record
    valid: boolean;
    generation: Generation;
    frame: Version;
  end;

  InvalidationState: enum { INV_IDLE, INV_REQUEST, INV_WAIT, INV_HOLD, INV_SCRUB };

  SliceState: record
    way: array [Page] of Way;   -- the way holding each page, for pages of this slice
    entry: array [Entry] of WalkEntry;
    slot: array [Slot] of RequestSlot;
    bump: boolean;              -- broadcast not yet seen
    scrub: boolean;
  end;

var
  request: array [Port] of array [Tag] of Request;
  outstanding: array [Port] of array [Epoch] of Count;
  slice: array [SliceId] of SliceState;
  generation: Generation;
  epoch: Epoch;
  invalidation: InvalidationState;
  page_table: Version;          -- remaps so far
  bumps: Version;               -- generation changes so far

-- FUNCTIONS
function SliceOf(page: Page): SliceId;
begin
  return page % SLICE_COUNT;
end;

function FreeEntry(s: SliceId): boolean;
begin
  return exists e: Entry do slice[s].entry[e].state = FREE end;
end;

function FreeSlot(s: SliceId): boolean;
begin
  return exists k: Slot do !slice[s].slot[k].used end;
end;

function Merges(e: WalkEntry; r: Request): boolean;
begin
  return (e.state = WAIT | e.state = FILLING)
       & e.page = r.page
       & (e.generation = r.generation | !MERGE_ON_GENERATION);
end;

function InFlight(p: Port; e: Epoch): Count;
var
  n: Count;
begin
  n := 0;
  for t: Tag do
    if request[p][t].state != REQ_IDLE & request[p][t].epoch = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function SlotsNaming(s: SliceId; p: Port; t: Tag): 0..SLOT_COUNT;
var
  n: 0..SLOT_COUNT;
begin
  n := 0;
  for k: Slot do
    if slice[s].slot[k].used & slice[s].slot[k].port = p & slice[s].slot[k].tag = t then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure ClearRequest(var r: Request);
begin
  r.state := REQ_IDLE;
  undefine r.page;
  undefine r.generation;
  undefine r.epoch;
  undefine r.need;
  undefine r.frame;
end;

procedure ClearEntry(var e: WalkEntry);
begin
  e.state := FREE;
  undefine e.page;
  undefine e.generation;
  undefine e.no_install;
  e.walk := false;
  undefine e.walk_frame;
  undefine e.frame;
end;

procedure ClearSlot(var k: RequestSlot);
begin
  k.used := false;
  undefine k.port;
  undefine k.tag;
  undefine k.entry;
end;

procedure ClearWay(var w: Way);
begin
  w.valid := false;
  undefine w.generation;
  undefine w.frame;
end;

procedure TakeSlot(s: SliceId; p: Port; t: Tag; e: Entry);
var
  done: boolean;
begin
  done := false;
  for k: Slot do
    if !done & !slice[s].slot[k].used then
      slice[s].slot[k].used := true;
      slice[s].slot[k].port := p;
      slice[s].slot[k].tag := t;
      slice[s].slot[k].entry := e;
      done := true;
    end;
  end;
  assert done "no free request slot";
end;

-- Lookups that read the region table before the latest generation change
-- must all have answered once that invalidation completes.
procedure CheckOlderDone();
begin
  for p: Port do
    for t: Tag do
      if request[p][t].state != REQ_IDLE then
        assert request[p][t].need >= bumps "invalidation completed before an older lookup answered";
      end;
    end;
  end;
end;

-- RESET
startstate "reset"
begin
  for p: Port do
    for t: Tag do
      ClearRequest(request[p][t]);
    end;
    for e: Epoch do
      outstanding[p][e] := 0;
    end;
  end;
  for s: SliceId do
    for g: Page do
      ClearWay(slice[s].way[g]);
    end;
    for e: Entry do
      ClearEntry(slice[s].entry[e]);
    end;
    for k: Slot do
      ClearSlot(slice[s].slot[k]);
    end;
    slice[s].bump := false;
    slice[s].scrub := false;
  end;
  generation := 0;
  epoch := 0;
  invalidation := INV_IDLE;
  page_table := 0;
  bumps := 0;
end;

-- INGRESS
ruleset p: Port; t: Tag do

  ruleset g: Page do
    rule "region read"
      request[p][t].state = REQ_IDLE
      & t < (p = 0 ? TX_TAGS : RX_TAGS)
      & invalidation != INV_HOLD & invalidation != INV_SCRUB
    ==>
    begin
      request[p][t].state := REQ_CROSSBAR;
      request[p][t].page := g;
      request[p][t].generation := generation;
      request[p][t].epoch := epoch;
      request[p][t].need := bumps;
      outstanding[p][epoch] := outstanding[p][epoch] + 1;
    end;
  end;

  -- The slice takes a lookup only while it has a free entry and a free slot,
  -- which stands for the stall rule.
  rule "slice lookup"
    request[p][t].state = REQ_CROSSBAR
    & FreeEntry(SliceOf(request[p][t].page))
    & FreeSlot(SliceOf(request[p][t].page))
  ==>
  var
    s: SliceId;
    merged: boolean;
    allocated: boolean;
  begin
    alias r: request[p][t] do
    s := SliceOf(r.page);
    alias w: slice[s].way[r.page] do

    if w.valid & w.generation = r.generation then
      r.state := REQ_RESPONSE;
      r.frame := w.frame;
    else
      merged := false;
      for e: Entry do
        if !merged & Merges(slice[s].entry[e], r) then
          TakeSlot(s, p, t, e);
          merged := true;
        end;
      end;
      if !merged then
        allocated := false;
        for e: Entry do
          if !allocated & slice[s].entry[e].state = FREE then
            slice[s].entry[e].state := WAIT;
            slice[s].entry[e].page := r.page;
            slice[s].entry[e].generation := r.generation;
            slice[s].entry[e].no_install := false;
            slice[s].entry[e].walk := true;
            slice[s].entry[e].walk_frame := page_table;
            TakeSlot(s, p, t, e);
            allocated := true;
          end;
        end;
        assert allocated "no free walk entry";
      end;
      r.state := REQ_WAITING;
    end;

    end;
    end;
  end;

  rule "response"
    request[p][t].state = REQ_RESPONSE
  ==>
  begin
    alias r: request[p][t] do
    assert r.frame >= r.need "response carries a frame from before an invalidation that preceded the lookup";
    assert outstanding[p][r.epoch] > 0 "older-lookup counter underflow";
    outstanding[p][r.epoch] := outstanding[p][r.epoch] - 1;
    ClearRequest(r);
    end;
  end;

end;

-- SLICES
ruleset s: SliceId do

  rule "bump seen"
    slice[s].bump
  ==>
  begin
    for e: Entry do
      if slice[s].entry[e].state = WAIT then
        slice[s].entry[e].no_install := true;
      end;
    end;
    slice[s].bump := false;
  end;

  ruleset e: Entry do
    rule "fill"
      slice[s].entry[e].walk
    ==>
    begin
      alias n: slice[s].entry[e] do
      assert n.state = WAIT "fill for an entry that is not waiting";
      n.walk := false;
      if n.no_install then
        n.state := ANSWER;
        n.frame := n.walk_frame;
      else
        n.state := FILLING;
        n.frame := n.walk_frame;
      end;
      undefine n.walk_frame;
      end;
    end;
  end;

  -- Stands for the write slot and the end of merging at W+1.
  ruleset e: Entry do
    rule "install"
      slice[s].entry[e].state = FILLING
    ==>
    begin
      alias n: slice[s].entry[e] do
      slice[s].way[n.page].valid := true;
      slice[s].way[n.page].generation := n.generation;
      slice[s].way[n.page].frame := n.frame;
      n.state := ANSWER;
      end;
    end;
  end;

  ruleset k: Slot do
    rule "answer"
      slice[s].slot[k].used
      & slice[s].entry[slice[s].slot[k].entry].state = ANSWER
    ==>
    var
      last: boolean;
    begin
      alias q: slice[s].slot[k] do
      alias n: slice[s].entry[q.entry] do
      alias r: request[q.port][q.tag] do
      assert r.state = REQ_WAITING "answer for a request that is not waiting";
      r.state := REQ_RESPONSE;
      r.frame := n.frame;
      last := true;
      for j: Slot do
        if j != k & slice[s].slot[j].used & slice[s].slot[j].entry = q.entry then
          last := false;
        end;
      end;
      if last then
        ClearEntry(n);
      end;
      ClearSlot(q);
      end;
      end;
      end;
    end;
  end;

  rule "scrub"
    slice[s].scrub
  ==>
  begin
    for g: Page do
      ClearWay(slice[s].way[g]);
    end;
    slice[s].scrub := false;
  end;

end;

-- INVALIDATION
-- Software changes the page table and then writes INV_CMD.
rule "remap and invalidate"
  invalidation = INV_IDLE & page_table < INVALIDATION_COUNT
==>
begin
  page_table := page_table + 1;
  invalidation := INV_REQUEST;
end;

rule "bump"
  invalidation = INV_REQUEST
==>
begin
  if generation < GENERATION_MAX then
    generation := generation + 1;
    epoch := 1 - epoch;
    bumps := bumps + 1;
    for s: SliceId do
      slice[s].bump := true;
    end;
    invalidation := INV_WAIT;
  else
    invalidation := INV_HOLD;
  end;
end;

rule "complete"
  invalidation = INV_WAIT
  & forall p: Port do outstanding[p][1 - epoch] = 0 end
==>
begin
  CheckOlderDone();
  invalidation := INV_IDLE;
end;

rule "wrap drained"
  invalidation = INV_HOLD
  & (forall p: Port do outstanding[p][epoch] = 0 end | !DRAIN_BEFORE_SCRUB)
==>
begin
  if SCRUB_ON_WRAP then
    for s: SliceId do
      slice[s].scrub := true;
    end;
  end;
  invalidation := INV_SCRUB;
end;

rule "wrap release"
  invalidation = INV_SCRUB
  & forall s: SliceId do !slice[s].scrub end
==>
begin
  generation := 0;
  epoch := 1 - epoch;
  bumps := bumps + 1;
  CheckOlderDone();
  invalidation := INV_IDLE;
end;

-- OWNERSHIP
invariant "a used slot names a live entry and a waiting request"
  forall s: SliceId do forall k: Slot do
    slice[s].slot[k].used ->
      (slice[s].entry[slice[s].slot[k].entry].state != FREE
       & request[slice[s].slot[k].port][slice[s].slot[k].tag].state = REQ_WAITING)
  end end;

invariant "a waiting request owns exactly one slot"
  forall p: Port do forall t: Tag do forall s: SliceId do
    SlotsNaming(s, p, t) =
      (request[p][t].state = REQ_WAITING & s = SliceOf(request[p][t].page) ? 1 : 0)
  end end end;

invariant "a live entry has a slot"
  forall s: SliceId do forall e: Entry do
    slice[s].entry[e].state != FREE ->
      exists k: Slot do slice[s].slot[k].used & slice[s].slot[k].entry = e end
  end end;

invariant "a walk is outstanding exactly while its entry waits"
  forall s: SliceId do forall e: Entry do
    slice[s].entry[e].walk = (slice[s].entry[e].state = WAIT)
  end end;

invariant "one pending walk per page and generation"
  forall s: SliceId do forall e: Entry do forall f: Entry do
    (e != f
     & (slice[s].entry[e].state = WAIT | slice[s].entry[e].state = FILLING)
     & (slice[s].entry[f].state = WAIT | slice[s].entry[f].state = FILLING))
    -> !(slice[s].entry[e].page = slice[s].entry[f].page
         & slice[s].entry[e].generation = slice[s].entry[f].generation)
  end end end;

invariant "older-lookup counters match the lookups in flight"
  forall p: Port do forall e: Epoch do
    outstanding[p][e] = InFlight(p, e)
  end end;

-- DEADLOCK
liveness "every request is answered and the invalidation completes"
  invalidation = INV_IDLE
  & forall p: Port do forall t: Tag do request[p][t].state = REQ_IDLE end end;
