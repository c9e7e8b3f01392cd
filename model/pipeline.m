-- Snowdrop-KFS dispatch pipeline model

const
  LATENCY: 4;
  LAYERS: 3;
  HOMES: 6;
  ROWS: 6;
  ENTRIES: 3;
  ITEMS: 4;

  -- Set by the fault patch: the parked head is granted ahead of a continuing return.
  PARKED_FIRST: false;

type
  Stage: 0..LATENCY - 1;
  Layer: 0..LAYERS - 1;
  LayerCount: 0..LAYERS;
  Mask: 0..7;
  Candidate: 0..3;
  Span: 0..4;
  HomeCount: 0..HOMES;
  Row: 0..ROWS - 1;
  RowCount: 0..ROWS;
  Entry: 0..ENTRIES - 1;
  EntryCount: 0..ENTRIES;
  ItemCount: 0..ITEMS;
  Sequence: 0..3;
  Shape: 0..6;

  -- Abstract node word: the state is the number of updates applied (done),
  -- so a stale or wrong state shows up as done != layer at a grant.
  Node: record
    entry: Entry;
    lo: Candidate;
    layer: Layer;
    done: LayerCount;
    mask: Mask;
  end;

  Slot: record
    valid: boolean;
    node: Node;
  end;

  QueueEntry: record
    row: Row;
    layer: Layer;
    entry: Entry;
    lo: Candidate;
  end;

  -- Best result so far: most layers hit, then lowest candidate number.
  Best: record
    some: boolean;
    hits: LayerCount;
    lo: Candidate;
  end;

  EntryKind: enum { EntryFree, EntrySeed, EntryDelimiter };
  EntryRecord: record
    kind: EntryKind;
    pending: Span;
    written: boolean;
    sequence: Sequence;
    expectPending: Span;
    expectBest: Best;
  end;

  Arrival: record
    valid: boolean;
    entry: Entry;
    span: Span;
    result: Best;
  end;

  Write: record
    valid: boolean;
    entry: Entry;
    value: Best;
  end;

  Source: enum { FromNone, FromSecond, FromReturn, FromParked, FromSeed };

var
  -- arbiter and issue
  pipe: array [Stage] of Slot;
  second: Slot;
  seedHead: Slot;
  homes: HomeCount;

  -- parked store and its queue
  store: array [Row] of Slot;
  queue: array [0..ROWS - 1] of QueueEntry;
  queueCount: RowCount;

  -- reorder buffer: kind and pending count in flops, best result in the register file
  rob: array [Entry] of EntryRecord;
  bestFile: array [Entry] of Best;
  robHead: Entry;
  robCount: EntryCount;
  arrival: Arrival;
  readData: Best;
  lastWrite: Write;

  -- screened items still to come, and order checks
  itemsLeft: ItemCount;
  nextSequence: Sequence;
  outSequence: Sequence;

-- Node fields and results

function PartsAt(mask: Mask; layer: Layer): boolean;
begin
  switch layer
  case 0: return mask % 2 = 1;
  case 1: return (mask / 2) % 2 = 1;
  else return mask / 4 = 1;
  endswitch;
end;

function ClearAt(mask: Mask; layer: Layer): Mask;
begin
  switch layer
  case 0: return mask - 1;
  case 1: return mask - 2;
  else return mask - 4;
  endswitch;
end;

function SpanOf(mask: Mask): Span;
var n: Span;
begin
  n := 1;
  for l: Layer do
    if PartsAt(mask, l) then
      n := n * 2;
    endif;
  endfor;
  return n;
end;

function ShapeCandidates(shape: Shape): Span;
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
  -- shape 2 parts at layer 0, 3 at layer 1, 4 at 0 and 1, 5 at 1 and 2, 6 at 0 and 2
  switch shape
  case 2: return 1;
  case 3: return 2;
  case 4: return 3;
  case 5: return 6;
  case 6: return 5;
  else return 0;
  endswitch;
end;

function Better(a: Best; b: Best): Best;
begin
  if !a.some then
    return b;
  elsif !b.some then
    return a;
  elsif b.hits > a.hits | (b.hits = a.hits & b.lo < a.lo) then
    return b;
  else
    return a;
  endif;
end;

function LiveNodes(): 0..2 * HOMES;
var n: 0..2 * HOMES;
begin
  n := 0;
  for s: Stage do
    if pipe[s].valid then
      n := n + SpanOf(pipe[s].node.mask);
    endif;
  endfor;
  if second.valid then
    n := n + SpanOf(second.node.mask);
  endif;
  if seedHead.valid then
    n := n + SpanOf(seedHead.node.mask);
  endif;
  for r: Row do
    if store[r].valid then
      n := n + SpanOf(store[r].node.mask);
    endif;
  endfor;
  return n;
end;

function Quiet(): boolean;
begin
  if itemsLeft > 0 | second.valid | seedHead.valid | queueCount > 0 | robCount > 0 | arrival.valid then
    return false;
  endif;
  for s: Stage do
    if pipe[s].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- Grant data checks

procedure CheckIssue(node: Node; span: Span);
begin
  if node.done != node.layer then
    error "granted node does not carry its pre-layer state";
  endif;
  if rob[node.entry].kind != EntrySeed | rob[node.entry].expectPending < span then
    error "granted node belongs to no live seed";
  endif;
end;

-- Parked store

procedure Park(node: Node; var accesses: 0..2);
var placed: boolean;
begin
  placed := false;
  for r: Row do
    if !placed & !store[r].valid then
      store[r].valid := true;
      store[r].node := node;
      queue[queueCount].row := r;
      queue[queueCount].layer := node.layer;
      queue[queueCount].entry := node.entry;
      queue[queueCount].lo := node.lo;
      queueCount := queueCount + 1;
      placed := true;
    endif;
  endfor;
  if !placed then
    error "no free row for a displaced return";
  endif;
  accesses := accesses + 1;
end;

procedure Unpark(var node: Node; var accesses: 0..2);
var r: Row;
begin
  r := queue[0].row;
  if !store[r].valid then
    error "parked grant reads a free row";
  endif;
  node := store[r].node;
  if node.layer != queue[0].layer | node.entry != queue[0].entry | node.lo != queue[0].lo then
    error "parked row holds another node than its queue entry";
  endif;
  store[r].valid := false;
  undefine store[r].node;
  for i: 0..ROWS - 1 do
    if i < ROWS - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[ROWS - 1];
  queueCount := queueCount - 1;
  accesses := accesses + 1;
end;

-- Reorder buffer

procedure Allocate(kind: EntryKind; pending: Span);
var e: Entry;
begin
  e := (robHead + robCount) % ENTRIES;
  if rob[e].kind != EntryFree then
    error "reorder entry allocated twice";
  endif;
  rob[e].kind := kind;
  rob[e].pending := pending;
  rob[e].written := false;
  rob[e].sequence := nextSequence;
  rob[e].expectPending := pending;
  rob[e].expectBest.some := false;
  undefine rob[e].expectBest.hits;
  undefine rob[e].expectBest.lo;
  nextSequence := (nextSequence + 1) % 4;
  robCount := robCount + 1;
end;

startstate "reset"
begin
  for s: Stage do
    pipe[s].valid := false;
    undefine pipe[s].node;
  endfor;
  second.valid := false;
  undefine second.node;
  seedHead.valid := false;
  undefine seedHead.node;
  homes := HOMES;
  for r: Row do
    store[r].valid := false;
    undefine store[r].node;
  endfor;
  undefine queue;
  queueCount := 0;
  for e: Entry do
    undefine rob[e];
    rob[e].kind := EntryFree;
    undefine bestFile[e];
  endfor;
  robHead := 0;
  robCount := 0;
  arrival.valid := false;
  undefine arrival.entry;
  undefine arrival.span;
  undefine arrival.result;
  undefine readData;
  lastWrite.valid := false;
  undefine lastWrite.entry;
  undefine lastWrite.value;
  itemsLeft := ITEMS;
  nextSequence := 0;
  outSequence := 0;
end;

-- One core cycle. The choices are the update outcome of the return, the
-- track receiver's ready, and the next screened item (0 to 6 a seed of that
-- shape, 7 a delimiter, 8 none).
ruleset pass: boolean; ready: boolean; item: 0..8 do
  rule "cycle"
    (pass -> pipe[LATENCY - 1].valid)
    & (ready -> (robCount > 0 & (rob[robHead].kind = EntryDelimiter
                                 | rob[robHead].kind = EntrySeed & rob[robHead].pending = 0)))
    & (item != 8 -> itemsLeft > 0)
    & (item < 7 -> robCount < ENTRIES & homes >= ShapeCandidates(item)
                   & (ShapeCandidates(item) = 0 | !seedHead.valid)
                   & (ShapeCandidates(item) = 0 -> !arrival.valid))
    & (item = 7 -> robCount < ENTRIES)
  ==>
  var returning: Slot;
      continuing: boolean;
      ended: boolean;
      source: Source;
      grant: Node;
      issue: Slot;
      span: Span;
      accesses: 0..2;
      result: Best;
      base: Best;
      merged: Best;
      write: Write;
      newArrival: Arrival;
      newRead: Best;
      readPortBusy: boolean;
      e: Entry;
  begin
    accesses := 0;
    write.valid := false;
    issue.valid := false;
    newArrival.valid := false;
    readPortBusy := false;

    -- take the worker result
    returning := pipe[LATENCY - 1];
    continuing := false;
    ended := false;
    if returning.valid then
      if pass then
        returning.node.done := returning.node.done + 1;
        if returning.node.layer = LAYERS - 1 then
          ended := true;
        else
          returning.node.layer := returning.node.layer + 1;
          continuing := true;
        endif;
      else
        ended := true;
      endif;
    endif;

    -- grant in the specified order
    source := FromNone;
    if second.valid then
      source := FromSecond;
      issue := second;
      second.valid := false;
      undefine second.node;
    elsif PARKED_FIRST & queueCount > 0 then
      source := FromParked;
      Unpark(grant, accesses);
    elsif continuing then
      source := FromReturn;
      grant := returning.node;
    elsif queueCount > 0 then
      source := FromParked;
      Unpark(grant, accesses);
    elsif seedHead.valid then
      source := FromSeed;
      grant := seedHead.node;
      seedHead.valid := false;
      undefine seedHead.node;
    endif;

    -- split a node at its parting layer
    if source = FromSecond then
      CheckIssue(issue.node, SpanOf(issue.node.mask));
    elsif source != FromNone then
      span := SpanOf(grant.mask);
      CheckIssue(grant, span);
      if PartsAt(grant.mask, grant.layer) then
        grant.mask := ClearAt(grant.mask, grant.layer);
        second.valid := true;
        second.node := grant;
        second.node.lo := grant.lo + span / 2;
      endif;
      issue.valid := true;
      issue.node := grant;
    endif;

    -- park a continuing return that lost the grant
    if continuing & source != FromReturn then
      Park(returning.node, accesses);
    endif;
    if accesses > 1 then
      error "parked store read and written in one cycle";
    endif;

    -- send an ended node to the reorder buffer
    if ended then
      e := returning.node.entry;
      span := SpanOf(returning.node.mask);
      if rob[e].kind != EntrySeed | rob[e].expectPending < span then
        error "result for a reorder entry without that many pending candidates";
      endif;
      result.some := true;
      result.hits := returning.node.done;
      result.lo := returning.node.lo;
      rob[e].expectPending := rob[e].expectPending - span;
      rob[e].expectBest := Better(rob[e].expectBest, result);
      homes := homes + span;
      newArrival.valid := true;
      newArrival.entry := e;
      newArrival.span := span;
      newArrival.result := result;
      newRead := bestFile[e];
      readPortBusy := true;
    endif;

    -- merge the result that arrived last cycle
    if arrival.valid then
      e := arrival.entry;
      if lastWrite.valid & lastWrite.entry = e then
        base := lastWrite.value;
      elsif rob[e].written then
        base := readData;
      else
        base.some := false;
        undefine base.hits;
        undefine base.lo;
      endif;
      merged := Better(base, arrival.result);
      write.valid := true;
      write.entry := e;
      write.value := merged;
    endif;

    -- drain the head entry through the read port when it is free
    if ready & !readPortBusy then
      e := robHead;
      if rob[e].kind = EntryDelimiter then
        if rob[e].sequence != outSequence then
          error "delimiter leaves out of order";
        endif;
        outSequence := (outSequence + 1) % 4;
        undefine rob[e];
        rob[e].kind := EntryFree;
        robHead := (robHead + 1) % ENTRIES;
        robCount := robCount - 1;
      elsif rob[e].kind = EntrySeed & rob[e].pending = 0 then
        if rob[e].expectPending != 0 then
          error "track leaves before every candidate has ended";
        endif;
        if rob[e].sequence != outSequence then
          error "track leaves out of seed order";
        endif;
        if !rob[e].written | bestFile[e] != rob[e].expectBest then
          error "track carries another result than the best of its candidates";
        endif;
        outSequence := (outSequence + 1) % 4;
        undefine rob[e];
        rob[e].kind := EntryFree;
        undefine bestFile[e];
        robHead := (robHead + 1) % ENTRIES;
        robCount := robCount - 1;
      endif;
    endif;

    -- write the register file at the end of the cycle
    if write.valid then
      e := write.entry;
      if rob[e].kind != EntrySeed | rob[e].pending < arrival.span then
        error "merge writes an entry without that many pending candidates";
      endif;
      bestFile[e] := write.value;
      rob[e].written := true;
      rob[e].pending := rob[e].pending - arrival.span;
    endif;
    lastWrite := write;
    arrival := newArrival;
    if newArrival.valid then
      readData := newRead;
    else
      undefine readData;
    endif;
    if !write.valid then
      undefine lastWrite.entry;
      undefine lastWrite.value;
    endif;
    if !newArrival.valid then
      undefine arrival.entry;
      undefine arrival.span;
      undefine arrival.result;
    endif;

    -- admit the next screened item
    if item < 7 then
      Allocate(EntrySeed, ShapeCandidates(item));
      e := (robHead + robCount - 1) % ENTRIES;

      -- A seed without candidates writes its seed state through the one write
      -- port, so it waits for a cycle with no merge.
      if ShapeCandidates(item) = 0 then
        if write.valid then
          error "register file written twice in one cycle";
        endif;
        bestFile[e].some := true;
        bestFile[e].hits := 0;
        bestFile[e].lo := 0;
        rob[e].written := true;
        rob[e].expectBest := bestFile[e];
      else
        homes := homes - ShapeCandidates(item);
        seedHead.valid := true;
        seedHead.node.entry := e;
        seedHead.node.lo := 0;
        seedHead.node.layer := 0;
        seedHead.node.done := 0;
        seedHead.node.mask := ShapeMask(item);
      endif;
      itemsLeft := itemsLeft - 1;
    elsif item = 7 then
      Allocate(EntryDelimiter, 0);
      itemsLeft := itemsLeft - 1;
    endif;

    -- advance the pipeline
    for s := LATENCY - 1 to 1 by -1 do
      pipe[s] := pipe[s - 1];
    endfor;
    pipe[0] := issue;
    if !issue.valid then
      undefine pipe[0].node;
    endif;
  end;
end;

rule "quiet"
  Quiet()
==>
begin
end;

-- Ownership

invariant "homes are conserved"
  homes + LiveNodes() = HOMES;

invariant "a row has one queue entry"
  forall r: Row do
    store[r].valid
    = exists i: 0..ROWS - 1 do i < queueCount & queue[i].row = r endexists
  endforall
  & forall i: 0..ROWS - 1 do
    forall j: 0..ROWS - 1 do
      (i < j & j < queueCount) -> queue[i].row != queue[j].row
    endforall
  endforall;

-- Progress

liveness "every admitted seed ends and the reorder buffer drains"
  Quiet();
