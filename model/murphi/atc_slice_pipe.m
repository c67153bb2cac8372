-- SIZES
const
  PORT_COUNT: 2;
  TX_TAGS: 2;                   -- lookups outstanding on tx
  RX_TAGS: 1;                   -- and on rx
  PAGE_COUNT: 2;                -- pages looked up, all in the modelled set
  WAY_COUNT: 4;
  MISSQ_DEPTH: 2;
  SLOT_COUNT: 3;
  OUTQ_DEPTH: 1;                -- per port, below TX_TAGS so that it can fill
  GENERATION_MAX: 1;            -- one invalidation, no wrap

-- VARIANTS
-- The run script rewrites these lines to build the variants that must fail.
const
  MERGE_ON_GENERATION: true;
  WRITE_BACK_PARTNER: true;
  FRAME_WRITE_AT_W2: true;
  MERGE_UNTIL_W1: true;

type
  Port: 0..PORT_COUNT-1;
  Tag: 0..TX_TAGS-1;
  Page: 0..PAGE_COUNT-1;
  AnyPage: 0..PAGE_COUNT;       -- PAGE_COUNT stands for pages of other regions
  Way: 0..WAY_COUNT-1;
  Entry: 0..MISSQ_DEPTH-1;
  Slot: 0..SLOT_COUNT-1;
  Generation: 0..GENERATION_MAX;
  Version: 0..GENERATION_MAX;   -- page table version, one per invalidation
  Occupancy: 0..OUTQ_DEPTH;

  -- A frame is named by the page and page table version it came from.
  FramePage: 0..PAGE_COUNT+1;   -- PAGE_COUNT+1 is a frame of unknown bits
  Frame: record
    page: FramePage;
    version: Version;
  end;

  TagWay: record
    valid: boolean;
    page: AnyPage;
    generation: Generation;
    installed: Frame;           -- frame written with this tag, not stored in the macro
  end;

  RequestState: enum { REQ_IDLE, REQ_PIPE, REQ_SLOT, REQ_QUEUE };
  Request: record
    state: RequestState;
    page: Page;
    generation: Generation;
  end;

  SlotKind: enum { EMPTY, LOOKUP, FILL_READ, FILL_WRITE };
  Stage: record
    kind: SlotKind;
    port: Port;
    tag: Tag;
    hit: boolean;
    way: Way;
    expect: Frame;
  end;

  EntryState: enum { FREE, WAIT, FILLING, ANSWER };
  WalkEntry: record
    state: EntryState;
    page: Page;
    generation: Generation;
    no_install: boolean;
    walk: boolean;              -- walk sent, fill not yet presented
    frame: Frame;
  end;

  RequestSlot: record
    used: boolean;
    port: Port;
    tag: Tag;
    entry: Entry;
  end;

  FillState: enum { FILL_IDLE, FILL_LOADED, FILL_READING, FILL_WRITING };
  FillRegister: record
    state: FillState;
    entry: Entry;
    frame: Frame;
    victim: Way;
    partner_tag: TagWay;        -- from the read at R
    partner_frame: Frame;       -- from the read at R+2
  end;

  FillInput: record
    valid: boolean;
    entry: Entry;
  end;

var
  tag_ram: array [Way] of TagWay;
  frame_ram: array [Way] of Frame;
  request: array [Port] of array [Tag] of Request;
  e5: Stage;
  e6: Stage;
  e7: Stage;
  e8: Stage;
  entry: array [Entry] of WalkEntry;
  slot: array [Slot] of RequestSlot;
  fill: FillRegister;
  fill_in: FillInput;
  round_robin: Way;
  lkp_ready: array [Port] of boolean;
  generation: Generation;
  page_table: Version;

-- FUNCTIONS
function Partner(w: Way): Way;
begin
  return (w % 2 = 0) ? w + 1 : w - 1;
end;

function Junk(): Frame;
var
  f: Frame;
begin
  f.page := PAGE_COUNT + 1;
  f.version := 0;
  return f;
end;

function TagUsed(p: Port; t: Tag): boolean;
begin
  return t < (p = 0 ? TX_TAGS : RX_TAGS);
end;

function IsLookup(s: Stage): boolean;
begin
  return s.kind = LOOKUP;
end;

function LookupsOf(s: Stage; p: Port): 0..1;
begin
  return (s.kind = LOOKUP & s.port = p) ? 1 : 0;
end;

-- Lookups that have not passed their miss decision (e5 to e7).
function CouldMiss(): 0..3;
begin
  return (IsLookup(e5) ? 1 : 0) + (IsLookup(e6) ? 1 : 0) + (IsLookup(e7) ? 1 : 0);
end;

function FreeEntries(): 0..MISSQ_DEPTH;
var
  n: 0..MISSQ_DEPTH;
begin
  n := 0;
  for e: Entry do
    if entry[e].state = FREE then n := n + 1; end;
  end;
  return n;
end;

function FreeSlots(): 0..SLOT_COUNT;
var
  n: 0..SLOT_COUNT;
begin
  n := 0;
  for k: Slot do
    if !slot[k].used then n := n + 1; end;
  end;
  return n;
end;

function Queued(p: Port): 0..TX_TAGS;
var
  n: 0..TX_TAGS;
begin
  n := 0;
  for t: Tag do
    if request[p][t].state = REQ_QUEUE then n := n + 1; end;
  end;
  return n;
end;

-- Lookups of the port that will need room in its output queue.
function Inside(p: Port): 0..4;
begin
  return LookupsOf(e5, p) + LookupsOf(e6, p) + LookupsOf(e7, p) + LookupsOf(e8, p);
end;

function SlotsNaming(e: Entry): 0..SLOT_COUNT;
var
  n: 0..SLOT_COUNT;
begin
  n := 0;
  for k: Slot do
    if slot[k].used & slot[k].entry = e then n := n + 1; end;
  end;
  return n;
end;

function SlotsOf(p: Port; t: Tag): 0..SLOT_COUNT;
var
  n: 0..SLOT_COUNT;
begin
  n := 0;
  for k: Slot do
    if slot[k].used & slot[k].port = p & slot[k].tag = t then n := n + 1; end;
  end;
  return n;
end;

procedure ClearStage(var s: Stage);
begin
  s.kind := EMPTY;
  undefine s.port;
  undefine s.tag;
  undefine s.hit;
  undefine s.way;
  undefine s.expect;
end;

procedure ClearEntry(var n: WalkEntry);
begin
  n.state := FREE;
  undefine n.page;
  undefine n.generation;
  undefine n.no_install;
  n.walk := false;
  undefine n.frame;
end;

procedure ClearSlot(var k: RequestSlot);
begin
  k.used := false;
  undefine k.port;
  undefine k.tag;
  undefine k.entry;
end;

procedure ClearFill();
begin
  fill.state := FILL_IDLE;
  undefine fill.entry;
  undefine fill.frame;
  undefine fill.victim;
  undefine fill.partner_tag;
  undefine fill.partner_frame;
end;

procedure ClearTag(var w: TagWay);
begin
  w.valid := false;
  undefine w.page;
  undefine w.generation;
  undefine w.installed;
end;

procedure CheckFrame(f: Frame; r: Request);
begin
  assert f.page = r.page "response frame belongs to another page";
  assert f.version >= r.generation "response frame from before an invalidation that preceded the lookup";
end;

-- Ways 1 to 3 may start out holding pages of other regions, so that the
-- round-robin victim is reached early.
ruleset preload: boolean do
startstate "after init"
begin
  for w: Way do
    if preload & w > 0 then
      tag_ram[w].valid := true;
      tag_ram[w].page := PAGE_COUNT;
      tag_ram[w].generation := 0;
      tag_ram[w].installed.page := PAGE_COUNT;
      tag_ram[w].installed.version := 0;
      frame_ram[w] := tag_ram[w].installed;
    else
      ClearTag(tag_ram[w]);
      frame_ram[w] := Junk();
    end;
  end;
  for p: Port do
    for t: Tag do
      request[p][t].state := REQ_IDLE;
      undefine request[p][t].page;
      undefine request[p][t].generation;
    end;
    lkp_ready[p] := true;
  end;
  ClearStage(e5);
  ClearStage(e6);
  ClearStage(e7);
  ClearStage(e8);
  for e: Entry do
    ClearEntry(entry[e]);
  end;
  for k: Slot do
    ClearSlot(slot[k]);
  end;
  ClearFill();
  fill_in.valid := false;
  undefine fill_in.entry;
  round_robin := 0;
  generation := 0;
  page_table := 0;
end;
end;

-- CLOCK EDGE
-- One rule is one rising edge. The choice says what the crossbar presents:
-- nothing (offer = 0) or a lookup of port p, page g, of the current
-- generation (offer = 1) or of the one before it (offer = 2).
procedure Edge(offer: 0..2; p: Port; g: Page);
var
  old_e5: Stage;
  old_e6: Stage;
  old_e7: Stage;
  old_e8: Stage;
  old_entry: array [Entry] of WalkEntry;
  old_slot: array [Slot] of RequestSlot;
  old_fill_state: FillState;
  new_e5: Stage;
  new_e6: Stage;
  new_e7: Stage;
  new_e8: Stage;
  t: Tag;
  found: boolean;
  merged: boolean;
  e_pick: Entry;
  answered: boolean;
  entering: array [Port] of 0..1;
  queued: array [Port] of 0..TX_TAGS;
  f: Frame;
begin
  old_e5 := e5;
  old_e6 := e6;
  old_e7 := e7;
  old_e8 := e8;
  old_entry := entry;
  old_slot := slot;
  old_fill_state := fill.state;
  ClearStage(new_e5);
  for q: Port do
    entering[q] := 0;
    queued[q] := Queued(q);
  end;

  -- slice input register
  if fill.state = FILL_LOADED then
    assert offer = 0 | !lkp_ready[p] "lookup presented while a read slot enters";
    new_e5.kind := FILL_READ;
    fill.state := FILL_READING;
  elsif old_e7.kind = FILL_READ then
    assert offer = 0 | !lkp_ready[p] "lookup presented while a write slot enters";
    new_e5.kind := FILL_WRITE;
    fill.state := FILL_WRITING;
  elsif offer != 0 then
    found := false;
    for u: Tag do
      if !found & request[p][u].state = REQ_IDLE & TagUsed(p, u) then
        t := u;
        found := true;
      end;
    end;
    assert found "offer without a free tag";
    request[p][t].state := REQ_PIPE;
    request[p][t].page := g;
    request[p][t].generation := (offer = 1) ? generation : generation - 1;
    new_e5.kind := LOOKUP;
    new_e5.port := p;
    new_e5.tag := t;
    entering[p] := 1;
  end;

  -- e6 tag macros
  new_e6 := old_e5;
  switch old_e5.kind
  case LOOKUP:
    alias r: request[old_e5.port][old_e5.tag] do
    new_e6.hit := false;
    for w: Way do
      if tag_ram[w].valid & tag_ram[w].page = r.page & tag_ram[w].generation = r.generation then
        assert !new_e6.hit "two ways hit";
        new_e6.hit := true;
        new_e6.way := w;
        new_e6.expect := tag_ram[w].installed;
      end;
    end;
    end;
  case FILL_READ:
    alias n: entry[fill.entry] do
    found := false;
    for w: Way do
      if !found & tag_ram[w].valid & tag_ram[w].page = n.page & tag_ram[w].generation = n.generation then
        fill.victim := w;
        found := true;
      end;
    end;
    for w: Way do
      if !found & !tag_ram[w].valid then
        fill.victim := w;
        found := true;
      end;
    end;
    if !found then
      fill.victim := round_robin;
      round_robin := (round_robin + 1) % WAY_COUNT;
    end;
    fill.partner_tag := tag_ram[Partner(fill.victim)];
    end;
  case FILL_WRITE:
    alias n: entry[fill.entry] do
    if !MERGE_UNTIL_W1 then
      n.state := ANSWER;
    end;
    tag_ram[fill.victim].valid := true;
    tag_ram[fill.victim].page := n.page;
    tag_ram[fill.victim].generation := n.generation;
    tag_ram[fill.victim].installed := fill.frame;
    tag_ram[Partner(fill.victim)] := fill.partner_tag;
    if !FRAME_WRITE_AT_W2 then
      frame_ram[fill.victim] := fill.frame;
    end;
    end;
  else
  end;

  -- e7 compare, end of merging at W+1
  new_e7 := old_e6;
  if old_e6.kind = FILL_WRITE & MERGE_UNTIL_W1 then
    entry[fill.entry].state := ANSWER;
  end;

  -- e8 frame macro, miss or merge
  ClearStage(new_e8);
  switch old_e7.kind
  case LOOKUP:
    alias r: request[old_e7.port][old_e7.tag] do
    if old_e7.hit then
      f := frame_ram[old_e7.way];
      assert f = old_e7.expect "hit returns a frame that was not installed with its tag";
      CheckFrame(f, r);
      new_e8 := old_e7;
    else
      merged := false;
      for e: Entry do
        if !merged
           & (old_entry[e].state = WAIT | old_entry[e].state = FILLING)
           & old_entry[e].page = r.page
           & (old_entry[e].generation = r.generation | !MERGE_ON_GENERATION) then
          e_pick := e;
          merged := true;
        end;
      end;
      if !merged then
        found := false;
        for e: Entry do
          if !found & old_entry[e].state = FREE then
            e_pick := e;
            found := true;
          end;
        end;
        assert found "miss with no free walk entry";
        for w: Way do
          assert !(tag_ram[w].valid & tag_ram[w].page = r.page & tag_ram[w].generation = r.generation)
            "walk sent for a page and generation that the set already holds";
        end;
        entry[e_pick].state := WAIT;
        entry[e_pick].page := r.page;
        entry[e_pick].generation := r.generation;
        entry[e_pick].no_install := false;
        entry[e_pick].walk := true;
        entry[e_pick].frame.page := r.page;
        entry[e_pick].frame.version := page_table;
      end;
      found := false;
      for k: Slot do
        if !found & !old_slot[k].used then
          slot[k].used := true;
          slot[k].port := old_e7.port;
          slot[k].tag := old_e7.tag;
          slot[k].entry := e_pick;
          found := true;
        end;
      end;
      assert found "miss with no free request slot";
      r.state := REQ_SLOT;
    end;
    end;
  case FILL_READ:
    fill.partner_frame := frame_ram[Partner(fill.victim)];
  case FILL_WRITE:
    if FRAME_WRITE_AT_W2 then
      frame_ram[fill.victim] := fill.frame;
    end;
    if WRITE_BACK_PARTNER then
      frame_ram[Partner(fill.victim)] := fill.partner_frame;
    else
      frame_ram[Partner(fill.victim)] := Junk();
    end;
    ClearFill();
  else
  end;

  -- e9 output queue
  if old_e8.kind = LOOKUP then
    assert Queued(old_e8.port) < OUTQ_DEPTH "output queue overflow";
    request[old_e8.port][old_e8.tag].state := REQ_QUEUE;
  end;

  -- fill answers into unreserved room
  answered := false;
  for k: Slot do
    if !answered & old_slot[k].used & old_entry[old_slot[k].entry].state = ANSWER then
      alias q: old_slot[k] do
      if queued[q.port] + Inside(q.port) + entering[q.port] < OUTQ_DEPTH then
        alias r: request[q.port][q.tag] do
        assert r.state = REQ_SLOT "answer for a lookup that is not waiting";
        CheckFrame(old_entry[q.entry].frame, r);
        r.state := REQ_QUEUE;
        end;
        if SlotsNaming(q.entry) = 1 then
          ClearEntry(entry[q.entry]);
        end;
        ClearSlot(slot[k]);
        answered := true;
      end;
      end;
    end;
  end;

  -- fill input
  if fill_in.valid & old_fill_state = FILL_IDLE then
    alias n: entry[fill_in.entry] do
    assert n.state = WAIT "fill for an entry that is not waiting";
    if n.no_install then
      n.state := ANSWER;
    else
      n.state := FILLING;
      fill.state := FILL_LOADED;
      fill.entry := fill_in.entry;
      fill.frame := n.frame;
    end;
    end;
    fill_in.valid := false;
    undefine fill_in.entry;
  end;

  e5 := new_e5;
  e6 := new_e6;
  e7 := new_e7;
  e8 := new_e8;

  -- registered ready for the next edge
  for q: Port do
    lkp_ready[q] := fill.state != FILL_LOADED
                    & e7.kind != FILL_READ
                    & FreeEntries() > CouldMiss()
                    & FreeSlots() > CouldMiss()
                    & Queued(q) + Inside(q) < OUTQ_DEPTH;
  end;
end;

rule "edge, nothing presented"
  true
==>
begin
  Edge(0, 0, 0);
end;

ruleset p: Port; g: Page; offer: 1..2 do
  rule "edge with a lookup"
    lkp_ready[p]
    & (exists t: Tag do request[p][t].state = REQ_IDLE & TagUsed(p, t) end)
    & (offer = 1 | generation > 0)
  ==>
  begin
    Edge(offer, p, g);
  end;
end;

-- ENVIRONMENT
-- These act between edges: the walker presents a fill, the return arbiter
-- takes a response, software invalidates the region.
ruleset e: Entry do
  rule "walker presents a fill"
    entry[e].walk & !fill_in.valid
  ==>
  begin
    fill_in.valid := true;
    fill_in.entry := e;
    entry[e].walk := false;
  end;
end;

ruleset p: Port; t: Tag do
  rule "return arbiter takes a response"
    request[p][t].state = REQ_QUEUE
  ==>
  begin
    request[p][t].state := REQ_IDLE;
    undefine request[p][t].page;
    undefine request[p][t].generation;
  end;
end;

rule "remap"
  page_table = generation & generation < GENERATION_MAX
==>
begin
  page_table := page_table + 1;
end;

rule "bump"
  page_table = generation + 1
==>
begin
  generation := generation + 1;
  for e: Entry do
    if entry[e].state = WAIT then
      entry[e].no_install := true;
    end;
  end;
end;

-- OWNERSHIP
invariant "a used slot names a live entry and a waiting lookup"
  forall k: Slot do
    slot[k].used ->
      (entry[slot[k].entry].state != FREE
       & request[slot[k].port][slot[k].tag].state = REQ_SLOT)
  end;

invariant "a lookup is in one place"
  forall p: Port do forall t: Tag do
    (request[p][t].state = REQ_PIPE ? 1 : 0)
      = (e5.kind = LOOKUP & e5.port = p & e5.tag = t ? 1 : 0)
      + (e6.kind = LOOKUP & e6.port = p & e6.tag = t ? 1 : 0)
      + (e7.kind = LOOKUP & e7.port = p & e7.tag = t ? 1 : 0)
      + (e8.kind = LOOKUP & e8.port = p & e8.tag = t ? 1 : 0)
    & (request[p][t].state = REQ_SLOT ? 1 : 0) = SlotsOf(p, t)
  end end;

invariant "a live entry has a slot"
  forall e: Entry do
    entry[e].state != FREE -> SlotsNaming(e) > 0
  end;

invariant "a fill is presented only for a waiting entry"
  fill_in.valid -> entry[fill_in.entry].state = WAIT;

invariant "a set holds a page and generation in one way at most"
  forall v: Way do forall w: Way do
    (v != w & tag_ram[v].valid & tag_ram[w].valid
     & tag_ram[v].page = tag_ram[w].page & tag_ram[v].generation = tag_ram[w].generation)
    -> tag_ram[v].page = PAGE_COUNT
  end end;

invariant "a valid tag has its frame in the frame macro outside a fill"
  fill.state = FILL_IDLE ->
    forall w: Way do tag_ram[w].valid -> frame_ram[w] = tag_ram[w].installed end;

-- DEADLOCK
liveness "every lookup is answered"
  forall p: Port do forall t: Tag do request[p][t].state = REQ_IDLE end end;
