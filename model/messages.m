-- Snowdrop-KFS message model

const
  -- Sizes of the run of the back end. model/run_models.sh checks the stub banks in a second run, with five
  -- events, two stubs an event, a ring of two entries, one layer, seeds without candidates and no core reset.
  EVENTS: 3;
  LAYERS: 2;
  SEEDS: 1;
  SHAPES: 5;
  QUEUE: 2;
  LIST: 2;
  WAITING: 2;
  REGIONS: 4;
  RING: 1;
  STUBS: 0;
  HOMES: 4;
  ROWS: 4;
  ENTRIES: 3;
  NODES: 4;
  RESETS: 1;

  -- Set by the fault patch: one home at admission and one more at each parting.
  LATE_HOMES: false;

type
  EventNumber: 0..EVENTS - 1;
  EventCount: 0..EVENTS;
  LastEvent: -1..EVENTS - 1;
  Layer: 0..LAYERS - 1;
  LayerCount: 0..LAYERS;
  Region: 0..REGIONS - 1;
  RegionCount: 0..REGIONS;
  BankIndex: 0..RING - 1;
  BankCount: 0..RING;
  StubCount: 0..STUBS;
  WaitIndex: 0..WAITING - 1;
  WaitCount: 0..WAITING;
  Slot: 0..1;
  SlotCount: 0..2;
  SeedIndex: 0..SEEDS - 1;
  SeedCount: 0..SEEDS;
  QueueIndex: 0..QUEUE - 1;
  QueueCount: 0..QUEUE;
  ListIndex: 0..LIST - 1;
  ListCount: 0..LIST;
  HomeCount: 0..HOMES;
  Row: scalarset(ROWS);
  NodeIndex: scalarset(NODES);
  Entry: 0..ENTRIES - 1;
  EntryCount: 0..ENTRIES;
  Candidates: 0..4;
  Mask: 0..3;
  Shape: 0..SHAPES - 1;

  RegionState: enum { RegionFree, RegionFilling, RegionWaiting, RegionAdmitted, RegionReleased };
  RegionRecord: record
    state: RegionState;
    event: EventNumber;
    slot: Slot;
    base: BankIndex;
    size: StubCount;
  end;

  -- The model alone keeps owner, the region whose stub each entry of the bank holds.
  StubIntake: record
    discard: boolean;
    filling: boolean;
    fillRegion: Region;
    fillCount: StubCount;
    list: array [WaitIndex] of Region;
    listCount: WaitCount;
    regions: array [Region] of RegionRecord;
    next: Region;
    tail: Region;
    total: RegionCount;
    writePointer: BankIndex;
    freePointer: BankIndex;
    used: BankCount;
    owner: array [BankIndex] of Region;
  end;

  SeedWord: record
    candidates: Candidates;
    mask: Mask;
    event: EventNumber;
    index: SeedIndex;
  end;

  ListEntry: record
    event: EventNumber;
    count: SeedCount;
  end;

  SlotRecord: record
    active: boolean;
    event: EventNumber;
    seedsLeft: SeedCount;
    delimiterDone: boolean;
    outstanding: SeedCount;
    regions: array [Layer] of Region;
    holding: array [Layer] of boolean;
  end;

  Node: record
    entry: Entry;
    slot: Slot;
    event: EventNumber;
    layer: Layer;
    mask: Mask;
    span: Candidates;
  end;

  NodeState: enum { NodeFree, NodeFlight, NodeParked };
  NodeRecord: record
    state: NodeState;
    node: Node;
    row: Row;
  end;

  RowRecord: record
    busy: boolean;
    owner: NodeIndex;
  end;

  EntryKind: enum { EntryFree, EntrySeed, EntryDelimiter };
  EntryRecord: record
    kind: EntryKind;
    pending: Candidates;
    event: EventNumber;
    index: SeedIndex;
    slot: Slot;
  end;

var
  -- senders, outside the block
  seedSend: EventCount;
  seedSent: SeedCount;
  stubSend: array [Layer] of EventCount;
  stubSent: array [Layer] of StubCount;
  seedTotal: array [EventNumber] of SeedCount;
  resets: 0..RESETS;

  -- intakes
  seedDiscard: boolean;
  queue: array [QueueIndex] of SeedWord;
  queueCount: QueueCount;
  partial: SeedCount;
  list: array [ListIndex] of ListEntry;
  listCount: ListCount;
  stub: array [Layer] of StubIntake;

  -- event control
  slots: array [Slot] of SlotRecord;
  admitted: array [0..1] of Slot;
  admittedCount: SlotCount;

  -- dispatch
  seedHead: record
    valid: boolean;
    node: Node;
  end;
  homes: HomeCount;
  nodes: array [NodeIndex] of NodeRecord;
  rows: array [Row] of RowRecord;

  -- reorder buffer
  rob: array [Entry] of EntryRecord;
  robHead: Entry;
  robCount: EntryCount;

  -- track stream as the receiver sees it
  abortDue: boolean;
  lastEvent: LastEvent;
  outEvent: EventNumber;
  outCount: SeedCount;

-- Shapes, homes and intake heads

function ShapeCandidates(shape: Shape): Candidates;
begin
  switch shape
  case 0: return 0;
  case 1: return 1;
  case 2: return 2;
  case 3: return 2;
  else return 4;
  endswitch;
end;

function ShapeMask(shape: Shape): Mask;
begin
  switch shape
  case 2: return 1;
  case 3: return 2;
  case 4: return 3;
  else return 0;
  endswitch;
end;

function Parts(mask: Mask; layer: Layer): boolean;
begin
  if layer = 0 then
    return mask = 1 | mask = 3;
  else
    return mask = 2 | mask = 3;
  endif;
end;

function HomesNeeded(candidates: Candidates): HomeCount;
begin
  if LATE_HOMES & candidates > 0 then
    return 1;
  else
    return candidates;
  endif;
end;

function HomesHeld(node: Node): HomeCount;
begin
  if LATE_HOMES then
    return 1;
  else
    return node.span;
  endif;
end;

function FreeNodes(): 0..NODES;
var n: 0..NODES;
begin
  n := 0;
  for i: NodeIndex do
    if nodes[i].state = NodeFree then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function AllHeads(): boolean;
begin
  if listCount = 0 then
    return false;
  endif;
  for l: Layer do
    if stub[l].listCount = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function StubHead(l: Layer): EventNumber;
begin
  return stub[l].regions[stub[l].list[0]].event;
end;

function HeadsAgree(): boolean;
begin
  for l: Layer do
    if StubHead(l) != list[0].event then
      return false;
    endif;
  endfor;
  return true;
end;

function NewestHead(): EventNumber;
var newest: EventNumber;
begin
  newest := list[0].event;
  for l: Layer do
    if StubHead(l) > newest then
      newest := StubHead(l);
    endif;
  endfor;
  return newest;
end;

-- Seed queue and intake lists

procedure PopQueue();
begin
  for i: QueueIndex do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[QUEUE - 1];
  queueCount := queueCount - 1;
end;

procedure PopList();
begin
  for i: ListIndex do
    if i < LIST - 1 then
      list[i] := list[i + 1];
    endif;
  endfor;
  undefine list[LIST - 1];
  listCount := listCount - 1;
end;

procedure PopStub(l: Layer);
begin
  for i: WaitIndex do
    if i + 1 < stub[l].listCount then
      stub[l].list[i] := stub[l].list[i + 1];
    else
      undefine stub[l].list[i];
    endif;
  endfor;
  stub[l].listCount := stub[l].listCount - 1;
end;

procedure DropSeedHead();
begin
  for i: SeedIndex do
    if i < list[0].count then
      if queueCount = 0 | queue[0].event != list[0].event then
        error "discarded event does not stand at the front of the seed queue";
      endif;
      PopQueue();
    endif;
  endfor;
  PopList();
end;

-- Reclaim the oldest regions while they are released. The RTL reclaims one a cycle, and the model does it in the
-- step of the release, because a later reclaim only holds the intake longer.
procedure Reclaim(l: Layer);
var r: Region;
begin
  while stub[l].total > 0 & stub[l].regions[stub[l].tail].state = RegionReleased do
    r := stub[l].tail;
    for i: BankIndex do
      if i < stub[l].regions[r].size then
        undefine stub[l].owner[(stub[l].freePointer + i) % RING];
      endif;
    endfor;
    stub[l].freePointer := (stub[l].freePointer + stub[l].regions[r].size) % RING;
    stub[l].used := stub[l].used - stub[l].regions[r].size;
    undefine stub[l].regions[r];
    stub[l].regions[r].state := RegionFree;
    stub[l].tail := (r + 1) % REGIONS;
    stub[l].total := stub[l].total - 1;
  end;
end;

procedure DropStubHead(l: Layer);
var r: Region;
begin
  r := stub[l].list[0];
  if stub[l].regions[r].state != RegionWaiting then
    error "discard of a region that holds no waiting event";
  endif;
  stub[l].regions[r].state := RegionReleased;
  PopStub(l);
  Reclaim(l);
end;

-- Stub regions

function StubMayStart(l: Layer): boolean;
begin
  return stub[l].listCount < WAITING & stub[l].total < REGIONS;
end;

function StubMayStore(l: Layer): boolean;
begin
  return stub[l].used < RING;
end;

procedure StartEvent(l: Layer);
var r: Region;
begin
  r := stub[l].next;
  if stub[l].regions[r].state != RegionFree then
    error "region taken while in use";
  endif;
  stub[l].regions[r].state := RegionFilling;
  stub[l].regions[r].event := stubSend[l];
  stub[l].regions[r].base := stub[l].writePointer;
  stub[l].regions[r].size := 0;
  stub[l].fillRegion := r;
  stub[l].filling := true;
  stub[l].next := (r + 1) % REGIONS;
  stub[l].total := stub[l].total + 1;
end;

procedure WriteStub(l: Layer);
begin
  stub[l].owner[stub[l].writePointer] := stub[l].fillRegion;
  stub[l].writePointer := (stub[l].writePointer + 1) % RING;
  stub[l].used := stub[l].used + 1;
  stub[l].fillCount := stub[l].fillCount + 1;
end;

procedure EndEvent(l: Layer);
var r: Region;
begin
  r := stub[l].fillRegion;
  stub[l].regions[r].state := RegionWaiting;
  stub[l].regions[r].size := stub[l].fillCount;
  stub[l].list[stub[l].listCount] := r;
  stub[l].listCount := stub[l].listCount + 1;
  stub[l].filling := false;
  undefine stub[l].fillRegion;
  stub[l].fillCount := 0;
end;

procedure ReleaseRegion(l: Layer; r: Region; s: Slot);
begin
  if stub[l].regions[r].state != RegionAdmitted | stub[l].regions[r].slot != s then
    error "slot releases a region that it does not own";
  endif;
  stub[l].regions[r].state := RegionReleased;
  undefine stub[l].regions[r].slot;
  slots[s].holding[l] := false;
  Reclaim(l);
end;

-- Track stream checker

procedure SendTrack(event: EventNumber; index: SeedIndex);
begin
  if abortDue then
    error "track before the abort delimiter";
  endif;
  if outCount > 0 then
    if event != outEvent then
      error "track of a new event before the delimiter of the last one";
    endif;
  elsif event <= lastEvent then
    error "track of an event that was already closed";
  endif;
  if index != outCount then
    error "track out of seed order";
  endif;
  outEvent := event;
  outCount := outCount + 1;
end;

procedure SendDelimiter(event: EventNumber);
begin
  if abortDue then
    error "delimiter before the abort delimiter";
  endif;
  if outCount > 0 then
    if event != outEvent then
      error "delimiter of the wrong event";
    endif;
  elsif event <= lastEvent then
    error "delimiter of an event that was already closed";
  endif;
  if outCount != seedTotal[event] then
    error "delimiter before every seed of its event has left";
  endif;
  lastEvent := event;
  outCount := 0;
  undefine outEvent;
end;

-- Reorder buffer and event control messages

procedure SeedDone(slot: Slot; event: EventNumber);
begin
  if !slots[slot].active | slots[slot].event != event then
    error "seed done for a slot that does not hold its event";
  endif;
  if slots[slot].outstanding = 0 then
    error "seed done with no seed outstanding";
  endif;
  slots[slot].outstanding := slots[slot].outstanding - 1;
end;

procedure Result(node: Node);
var entry: Entry;
begin
  entry := node.entry;
  if rob[entry].kind != EntrySeed then
    error "result for a reorder entry that holds no seed";
  endif;
  if rob[entry].event != node.event | rob[entry].slot != node.slot then
    error "result for a reorder entry of another seed";
  endif;
  if rob[entry].pending < node.span then
    error "result for more candidates than the entry has pending";
  endif;
  rob[entry].pending := rob[entry].pending - node.span;
  homes := homes + HomesHeld(node);
  if rob[entry].pending = 0 then
    SeedDone(node.slot, node.event);
  endif;
end;

procedure Allocate(kind: EntryKind; pending: Candidates; event: EventNumber; index: SeedIndex; slot: Slot; var entry: Entry);
begin
  entry := (robHead + robCount) % ENTRIES;
  if rob[entry].kind != EntryFree then
    error "reorder entry allocated twice";
  endif;
  rob[entry].kind := kind;
  rob[entry].pending := pending;
  rob[entry].event := event;
  rob[entry].index := index;
  rob[entry].slot := slot;
  robCount := robCount + 1;
end;

procedure FreeEntry();
begin
  undefine rob[robHead];
  rob[robHead].kind := EntryFree;
  robHead := (robHead + 1) % ENTRIES;
  robCount := robCount - 1;
end;

-- Dispatch

procedure StubRead(node: Node);
var r: Region;
begin
  if !slots[node.slot].active | slots[node.slot].event != node.event then
    error "update granted for a slot that no longer holds its event";
  endif;
  r := slots[node.slot].regions[node.layer];
  if stub[node.layer].regions[r].state != RegionAdmitted | stub[node.layer].regions[r].event != node.event then
    error "update reads a region that was released or holds another event";
  endif;
end;

procedure Place(node: Node);
var placed: boolean;
begin
  placed := false;
  for i: NodeIndex do
    if !placed & nodes[i].state = NodeFree then
      nodes[i].state := NodeFlight;
      nodes[i].node := node;
      placed := true;
    endif;
  endfor;
  if !placed then
    error "more live nodes than homes";
  endif;
end;

function CanGrant(node: Node): boolean;
begin
  return !LATE_HOMES | !Parts(node.mask, node.layer) | homes > 0;
end;

function CanBypass(node: Node): boolean;
begin
  return !LATE_HOMES | !Parts(node.mask, node.layer + 1) | homes > 0;
end;

procedure Grant(node: Node);
var child: Node;
begin
  StubRead(node);
  if Parts(node.mask, node.layer) then
    if LATE_HOMES then
      homes := homes - 1;
    endif;
    child := node;
    if node.layer = 0 then
      child.mask := node.mask - 1;
    else
      child.mask := node.mask - 2;
    endif;
    child.span := node.span / 2;
    Place(child);
    Place(child);
  else
    Place(node);
  endif;
end;

procedure CutRead(node: Node);
begin
  if !slots[node.slot].active | slots[node.slot].event != node.event then
    error "update returns after its slot was given to another event";
  endif;
end;

procedure EndNode(i: NodeIndex);
begin
  CutRead(nodes[i].node);
  Result(nodes[i].node);
  nodes[i].state := NodeFree;
  undefine nodes[i].node;
  undefine nodes[i].row;
end;

-- Core reset

procedure CoreReset();
begin
  seedDiscard := true;
  undefine queue;
  queueCount := 0;
  partial := 0;
  undefine list;
  listCount := 0;
  for l: Layer do
    undefine stub[l];
    stub[l].discard := true;
    stub[l].filling := false;
    stub[l].fillCount := 0;
    stub[l].listCount := 0;
    for r: Region do
      stub[l].regions[r].state := RegionFree;
    endfor;
    stub[l].next := 0;
    stub[l].tail := 0;
    stub[l].total := 0;
    stub[l].writePointer := 0;
    stub[l].freePointer := 0;
    stub[l].used := 0;
  endfor;
  for s: Slot do
    undefine slots[s];
    slots[s].active := false;
  endfor;
  undefine admitted;
  admittedCount := 0;
  seedHead.valid := false;
  undefine seedHead.node;
  homes := HOMES;
  for i: NodeIndex do
    nodes[i].state := NodeFree;
    undefine nodes[i].node;
    undefine nodes[i].row;
  endfor;
  for r: Row do
    rows[r].busy := false;
    undefine rows[r].owner;
  endfor;
  for e: Entry do
    undefine rob[e];
    rob[e].kind := EntryFree;
  endfor;
  robHead := 0;
  robCount := 0;
  abortDue := true;
  outCount := 0;
  undefine outEvent;
end;

startstate "power-up"
begin
  seedSend := 0;
  seedSent := 0;
  for l: Layer do
    stubSend[l] := 0;
    stubSent[l] := 0;
  endfor;
  for e: EventNumber do
    seedTotal[e] := 0;
  endfor;
  resets := 0;
  lastEvent := -1;
  CoreReset();

  -- Start with every intake aligned, so the first event is whole.
  seedDiscard := false;
  for l: Layer do
    stub[l].discard := false;
  endfor;
  abortDue := false;
end;

-- Senders and intakes

ruleset shape: Shape do
  rule "seed beat"
    seedSend < EVENTS & seedSent < SEEDS & (seedDiscard | queueCount < QUEUE)
  ==>
  begin
    if !seedDiscard then
      queue[queueCount].candidates := ShapeCandidates(shape);
      queue[queueCount].mask := ShapeMask(shape);
      queue[queueCount].event := seedSend;
      queue[queueCount].index := seedSent;
      queueCount := queueCount + 1;
      partial := partial + 1;
    endif;
    seedSent := seedSent + 1;
  end;
end;

rule "seed delimiter"
  seedSend < EVENTS & (seedDiscard | listCount < LIST)
==>
begin
  if seedDiscard then
    seedDiscard := false;
  else
    list[listCount].event := seedSend;
    list[listCount].count := partial;
    listCount := listCount + 1;
  endif;
  partial := 0;
  seedTotal[seedSend] := seedSent;
  seedSend := seedSend + 1;
  seedSent := 0;
end;

-- The intake takes the next region in turn at an event's first beat, a stub or the delimiter, and starts an
-- event only while fewer than two of its events wait for admission and fewer than four regions are in use.
ruleset l: Layer do
  rule "stub beat"
    stubSend[l] < EVENTS & stubSent[l] < STUBS
    & (stub[l].discard | ((stub[l].filling | StubMayStart(l)) & StubMayStore(l)))
  ==>
  begin
    if !stub[l].discard then
      if !stub[l].filling then
        StartEvent(l);
      endif;
      WriteStub(l);
    endif;
    stubSent[l] := stubSent[l] + 1;
  end;

  rule "stub delimiter"
    stubSend[l] < EVENTS & (stub[l].discard | stub[l].filling | StubMayStart(l))
  ==>
  begin
    if stub[l].discard then
      stub[l].discard := false;
    else
      if !stub[l].filling then
        StartEvent(l);
      endif;
      EndEvent(l);
    endif;
    stubSend[l] := stubSend[l] + 1;
    stubSent[l] := 0;
  end;

end;

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  CoreReset();
end;

-- Event control

ruleset s: Slot do
  rule "admit event"
    AllHeads() & HeadsAgree() & !slots[s].active
  ==>
  var r: Region;
  begin
    slots[s].active := true;
    slots[s].event := list[0].event;
    slots[s].seedsLeft := list[0].count;
    slots[s].delimiterDone := false;
    slots[s].outstanding := 0;
    for l: Layer do
      r := stub[l].list[0];
      if stub[l].regions[r].state != RegionWaiting then
        error "admitted region holds no waiting event";
      endif;
      stub[l].regions[r].state := RegionAdmitted;
      stub[l].regions[r].slot := s;
      slots[s].regions[l] := r;
      slots[s].holding[l] := true;
      PopStub(l);
    endfor;
    PopList();
    admitted[admittedCount] := s;
    admittedCount := admittedCount + 1;
  end;
end;

rule "discard older heads"
  AllHeads() & !HeadsAgree()
==>
var newest: EventNumber;
begin
  -- Heads can differ only between a core reset and the first admission after
  -- it, so no admitted seed stands ahead of the discarded ones.
  for s: Slot do
    if slots[s].active then
      error "intake heads disagree while an event is admitted";
    endif;
  endfor;
  newest := NewestHead();
  if list[0].event < newest then
    DropSeedHead();
  endif;
  for l: Layer do
    if StubHead(l) < newest then
      DropStubHead(l);
    endif;
  endfor;
end;

ruleset s: Slot do
  -- The slot's last regions are released in the cycle that frees it.
  rule "free slot"
    slots[s].active & slots[s].delimiterDone & slots[s].outstanding = 0
  ==>
  begin
    for l: Layer do
      if slots[s].holding[l] then
        ReleaseRegion(l, slots[s].regions[l], s);
      endif;
    endfor;
    undefine slots[s];
    slots[s].active := false;
  end;
end;

-- A live node of a slot may still read layer l or one below it: a seed head reads layer 0, a parked node its
-- layer, and a node in flight the layer after the one it read.
function LayerPending(s: Slot; l: Layer): boolean;
begin
  if seedHead.valid then
    if seedHead.node.slot = s then
      return true;
    endif;
  endif;
  for i: NodeIndex do
    if nodes[i].state = NodeParked then
      if nodes[i].node.slot = s & nodes[i].node.layer <= l then
        return true;
      endif;
    elsif nodes[i].state = NodeFlight then
      if nodes[i].node.slot = s & nodes[i].node.layer < l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

ruleset s: Slot; l: Layer do
  rule "release layer"
    slots[s].active & slots[s].holding[l] & slots[s].delimiterDone & !LayerPending(s, l)
  ==>
  begin
    ReleaseRegion(l, slots[s].regions[l], s);
  end;
end;

-- Screen and seed admission

rule "admit seed"
  admittedCount > 0 & slots[admitted[0]].seedsLeft > 0 & queueCount > 0
  & robCount < ENTRIES & homes >= HomesNeeded(queue[0].candidates)
  & (queue[0].candidates = 0 | !seedHead.valid)
==>
var s: Slot;
    seed: SeedWord;
    entry: Entry;
begin
  s := admitted[0];
  seed := queue[0];
  if seed.event != slots[s].event then
    error "screen takes a seed of another event";
  endif;
  for l: Layer do
    if !slots[s].holding[l] then
      error "screen reads a region that was released";
    endif;
  endfor;
  PopQueue();
  slots[s].seedsLeft := slots[s].seedsLeft - 1;
  slots[s].outstanding := slots[s].outstanding + 1;
  Allocate(EntrySeed, seed.candidates, seed.event, seed.index, s, entry);
  if seed.candidates = 0 then
    SeedDone(s, seed.event);
  else
    homes := homes - HomesNeeded(seed.candidates);
    seedHead.valid := true;
    seedHead.node.entry := entry;
    seedHead.node.slot := s;
    seedHead.node.event := seed.event;
    seedHead.node.layer := 0;
    seedHead.node.mask := seed.mask;
    seedHead.node.span := seed.candidates;
  endif;
end;

rule "admit delimiter"
  admittedCount > 0 & slots[admitted[0]].seedsLeft = 0 & robCount < ENTRIES
==>
var s: Slot;
    entry: Entry;
begin
  s := admitted[0];
  Allocate(EntryDelimiter, 0, slots[s].event, 0, s, entry);
  slots[s].delimiterDone := true;
  if admittedCount = 2 then
    admitted[0] := admitted[1];
  else
    undefine admitted[0];
  endif;
  undefine admitted[1];
  admittedCount := admittedCount - 1;
end;

-- Dispatch and updates

rule "grant seed head"
  seedHead.valid & CanGrant(seedHead.node)
==>
begin
  Grant(seedHead.node);
  seedHead.valid := false;
  undefine seedHead.node;
end;

ruleset i: NodeIndex do
  rule "return fails the cut"
    nodes[i].state = NodeFlight & nodes[i].node.layer < LAYERS - 1
  ==>
  begin
    EndNode(i);
  end;

  rule "return after the last layer"
    nodes[i].state = NodeFlight & nodes[i].node.layer = LAYERS - 1
  ==>
  begin
    EndNode(i);
  end;

  rule "return and bypass"
    nodes[i].state = NodeFlight & nodes[i].node.layer < LAYERS - 1
    & CanBypass(nodes[i].node)
  ==>
  var node: Node;
  begin
    CutRead(nodes[i].node);
    node := nodes[i].node;
    node.layer := node.layer + 1;
    nodes[i].state := NodeFree;
    undefine nodes[i].node;
    Grant(node);
  end;

  rule "return and park"
    nodes[i].state = NodeFlight & nodes[i].node.layer < LAYERS - 1
  ==>
  var placed: boolean;
  begin
    CutRead(nodes[i].node);
    nodes[i].node.layer := nodes[i].node.layer + 1;
    placed := false;
    for r: Row do
      if !placed & !rows[r].busy then
        rows[r].busy := true;
        rows[r].owner := i;
        nodes[i].state := NodeParked;
        nodes[i].row := r;
        placed := true;
      endif;
    endfor;
    if !placed then
      error "no free row for a parked node";
    endif;
  end;

  rule "parked grant"
    nodes[i].state = NodeParked & CanGrant(nodes[i].node)
  ==>
  var node: Node;
      r: Row;
  begin
    r := nodes[i].row;
    if !rows[r].busy | rows[r].owner != i then
      error "parked node reads a row that it does not own";
    endif;
    rows[r].busy := false;
    undefine rows[r].owner;
    node := nodes[i].node;
    nodes[i].state := NodeFree;
    undefine nodes[i].node;
    undefine nodes[i].row;
    Grant(node);
  end;
end;

-- Track stream

rule "abort delimiter"
  abortDue
==>
begin
  abortDue := false;
end;

rule "track leaves"
  !abortDue & robCount > 0 & rob[robHead].kind = EntrySeed & rob[robHead].pending = 0
==>
begin
  SendTrack(rob[robHead].event, rob[robHead].index);
  FreeEntry();
end;

rule "delimiter leaves"
  !abortDue & robCount > 0 & rob[robHead].kind = EntryDelimiter
==>
begin
  SendDelimiter(rob[robHead].event);
  FreeEntry();
end;

-- Quiet end state

function Quiet(): boolean;
begin
  if seedSend < EVENTS | AllHeads() | seedHead.valid | robCount > 0 | abortDue then
    return false;
  endif;
  -- An intake may end with events that the other streams never delivered, waiting for good.
  for l: Layer do
    if stubSend[l] < EVENTS then
      return false;
    endif;
    for r: Region do
      if stub[l].regions[r].state != RegionFree & stub[l].regions[r].state != RegionWaiting then
        return false;
      endif;
    endfor;
  endfor;
  for s: Slot do
    if slots[s].active then
      return false;
    endif;
  endfor;
  return FreeNodes() = NODES;
end;

rule "quiet"
  Quiet()
==>
begin
end;

-- Ownership

function HomesInUse(): 0..2 * HOMES;
var n: 0..2 * HOMES;
begin
  n := 0;
  if seedHead.valid then
    n := HomesHeld(seedHead.node);
  endif;
  for i: NodeIndex do
    if nodes[i].state != NodeFree then
      n := n + HomesHeld(nodes[i].node);
    endif;
  endfor;
  return n;
end;

function LiveCandidates(e: Entry): 0..2 * HOMES;
var n: 0..2 * HOMES;
begin
  n := 0;
  if seedHead.valid then
    if seedHead.node.entry = e then
      n := seedHead.node.span;
    endif;
  endif;
  for i: NodeIndex do
    if nodes[i].state != NodeFree then
      if nodes[i].node.entry = e then
        n := n + nodes[i].node.span;
      endif;
    endif;
  endfor;
  return n;
end;

function SeedsPending(s: Slot): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if rob[e].kind = EntrySeed then
      if rob[e].slot = s & rob[e].pending > 0 then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "homes are conserved"
  homes + HomesInUse() = HOMES;

invariant "a row has one owner"
  forall r: Row do
    rows[r].busy
    -> (nodes[rows[r].owner].state = NodeParked & nodes[rows[r].owner].row = r)
  endforall
  & forall i: NodeIndex do
    nodes[i].state = NodeParked -> (rows[nodes[i].row].busy & rows[nodes[i].row].owner = i)
  endforall;

invariant "pending count matches live candidates"
  forall e: Entry do
    rob[e].kind = EntrySeed -> rob[e].pending = LiveCandidates(e)
  endforall;

invariant "an admitted region belongs to one active slot"
  forall l: Layer do
    forall r: Region do
      stub[l].regions[r].state = RegionAdmitted ->
        (slots[stub[l].regions[r].slot].active
         & slots[stub[l].regions[r].slot].holding[l]
         & slots[stub[l].regions[r].slot].regions[l] = r
         & slots[stub[l].regions[r].slot].event = stub[l].regions[r].event)
    endforall
  endforall;

invariant "an active slot owns the regions that it holds"
  forall s: Slot do
    slots[s].active ->
      forall l: Layer do
        slots[s].holding[l] ->
          (stub[l].regions[slots[s].regions[l]].state = RegionAdmitted
           & stub[l].regions[slots[s].regions[l]].slot = s)
      endforall
  endforall;

invariant "outstanding seeds match the reorder buffer"
  forall s: Slot do
    (slots[s].active -> slots[s].outstanding = SeedsPending(s))
    & (!slots[s].active -> SeedsPending(s) = 0)
  endforall;

-- Progress

liveness "every admitted seed ends, the streams drain and every region is reclaimed"
  Quiet();

-- Regions

function Written(l: Layer; r: Region): StubCount;
begin
  if stub[l].regions[r].state = RegionFilling then
    return stub[l].fillCount;
  endif;
  return stub[l].regions[r].size;
end;

function Live(l: Layer; r: Region): boolean;
begin
  return stub[l].regions[r].state = RegionFilling | stub[l].regions[r].state = RegionWaiting
         | stub[l].regions[r].state = RegionAdmitted;
end;

-- The regions in use are the total from the tail in the order of allocation, each starting where the one before
-- it ends, with increasing event numbers. The event list names the waiting regions in that order.
function RegionsInOrder(l: Layer): boolean;
var r: Region;
    before: Region;
    place: BankIndex;
    stubs: 0..REGIONS * STUBS;
    waiting: WaitCount;
begin
  place := stub[l].freePointer;
  stubs := 0;
  waiting := 0;
  for i: Region do
    r := (stub[l].tail + i) % REGIONS;
    if i < stub[l].total then
      if stub[l].regions[r].state = RegionFree | stub[l].regions[r].base != place then
        return false;
      endif;
      if i > 0 then
        before := (r + REGIONS - 1) % REGIONS;
        if stub[l].regions[before].event >= stub[l].regions[r].event then
          return false;
        endif;
      endif;
      if stub[l].regions[r].state = RegionFilling then
        if i != stub[l].total - 1 | !stub[l].filling | stub[l].fillRegion != r then
          return false;
        endif;
      endif;
      if stub[l].regions[r].state = RegionWaiting then
        if waiting >= stub[l].listCount then
          return false;
        endif;
        if stub[l].list[waiting] != r then
          return false;
        endif;
        waiting := waiting + 1;
      endif;
      place := (place + Written(l, r)) % RING;
      stubs := stubs + Written(l, r);
    elsif stub[l].regions[r].state != RegionFree then
      return false;
    endif;
  endfor;
  return place = stub[l].writePointer & stubs = stub[l].used & waiting = stub[l].listCount
         & stub[l].next = (stub[l].tail + stub[l].total) % REGIONS;
end;

invariant "no two live events share an entry"
  forall l: Layer do
    forall r: Region do
      Live(l, r) ->
        forall i: BankIndex do
          i < Written(l, r) ->
            (!isundefined(stub[l].owner[(stub[l].regions[r].base + i) % RING])
             & stub[l].owner[(stub[l].regions[r].base + i) % RING] = r)
        endforall
    endforall
  endforall;

invariant "regions stand in the order of allocation"
  forall l: Layer do
    RegionsInOrder(l)
  endforall;
