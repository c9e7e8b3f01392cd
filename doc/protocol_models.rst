Protocol models
===============

The ordering and resource protocol of Snowdrop-KFS is checked by two small
Murphi models before the RTL of the back end is written. The message model
follows events, seeds and candidates from the five intakes to the track
stream, with the regions and entries of the stub banks, homes, parked rows,
reorder buffer entries and a core reset. The pipeline model follows the dispatch arbiter, the parked
store and the reorder buffer merge cycle by cycle, with the stalls and
bypasses that the specification states (the specification, Dispatch,
Update pipeline and Reorder buffer). Both are checked at the smallest size at
which requests collide.

Running the models
------------------

Run ``model/run_models.sh`` from the repository. It needs ``rumur`` and a C
compiler and fails when either is missing. It checks the message model
twice, as ``messages`` at the sizes written in ``model/messages.m`` and as
``messages_regions`` at the sizes of the stub banks below, which the script
sets in a copy of the model and fails if a constant is missing, and then the
pipeline model. For each run it generates the checker with ``rumur
--threads 2 --deadlock-detection stuck``, compiles it with ``cc -O2
-mcx16``, and runs it under ``timeout 300``. It then plants each patch of
``model/faults/`` in a copy of the models and requires a counterexample. A
patch whose name starts with ``messages_regions_`` is checked at the sizes
of ``messages_regions``. It prints ``MODELS PASS`` as its last line and exits 0 only
when both models pass and every planted fault is caught. A time-out, a
missing tool or an uncaught fault makes it exit 1. Use ``--no-faults`` to
skip the planted faults.

The generated C, the checkers and their logs are written to
``build/murphi/``, and each planted fault has its own folder under
``build/murphi/faults/``. A log that ends with an error holds the full trace.

Message model
-------------

``model/messages.m`` is an asynchronous model. Each unit is a set of rules,
and any enabled rule can fire next, so every order of the units' actions is
explored. A node (a group of candidates that have not parted) is granted,
returns, parks and ends in any order and after any delay.

.. list-table::
   :header-rows: 1

   * - Item
     - ``messages``
     - ``messages_regions``
     - Design
   * - events sent on every stream
     - 3
     - 5
     - unbounded
   * - stub layers, each with its intake and bank
     - 2
     - 1
     - 4
   * - stubs per event in each layer
     - 0
     - 0 to 2
     - up to 128 stored
   * - entries of a stub bank's ring
     - none used
     - 2
     - 256
   * - regions of a bank, events waiting in a stub intake's list
     - 4, 2
     - 4, 2
     - 4, 2
   * - seeds per event
     - 0 or 1
     - 0 or 1
     - up to 128
   * - seed queue, seed event list
     - 2 seeds, 2 events
     - 1 seed, 2 events
     - 256 seeds, 4 events
   * - event slots
     - 2
     - 2
     - 2
   * - homes, parked rows
     - 4, 4
     - 4, 4 (never used)
     - 64, 64
   * - reorder buffer entries
     - 3
     - 2
     - 128
   * - layers on a candidate path
     - 2
     - 1
     - up to 4
   * - candidates per seed
     - 0, 1, 2 (parting at either layer) or 4
     - 0
     - 0, 1, 2 or 4
   * - core resets
     - 1, after any action
     - none
     - any

The model contains the senders (the tracklet engines, which are not reset),
the seed intake with its queue and event list, the stub intakes with their
regions, entries and event lists, event control with the slots, the head
comparison and the release of each layer's region, the screen and seed
admission, the seed head register, the grant of a node and its parting,
the parked rows, the reorder buffer and the track stream receiver.

A stub intake takes the next of its four regions, in turn, at the first
beat of an event, which is the delimiter for an event without stubs. It
starts an event only while fewer than two of its events wait for admission
and fewer than four regions are in use, and it writes a stub only while the
ring has a free entry. Event control releases a region when it discards the
event on a mismatch, or once the slot's delimiter has been handed over and
no live node of the slot can read that layer or one below it (a seed in the
seed head register counts at layer 0, a parked node at its next layer and a
node in flight at the layer after the one it read). Released regions are
reclaimed oldest first, and the entries of a reclaimed region are free
again. The model records, for each entry of a ring, the region whose stub
it holds, which the RTL has no need of.

Every message is checked against the state of the unit that receives it. The
checker stops on any of these:

* a result for a reorder entry that holds no seed, holds another seed, or
  has fewer candidates pending than the result ends;
* a seed done for a slot that does not hold the seed's event, or that has no
  seed outstanding;
* a region taken while in use, a region admitted or discarded that holds no
  waiting event, or a region released by a slot that does not own it;
* a reorder entry allocated twice, a parked read of a row that the node does
  not own, or a displaced node that finds no free row;
* an update that is granted or returns after its slot was given to another
  event, or that reads a region that was released or holds another event;
* a screened seed of another event than the one the screen works on, or a
  seed screened after a region of its event was released;
* intake heads that disagree while an event is admitted, or a discarded
  event that does not stand at the front of the seed queue.

Invariants hold in every state: homes in use plus free homes equal the
total, each busy row has exactly one parked owner, the pending count of every
seed entry equals its live candidates, an admitted region belongs to exactly
one active slot and every region that a slot holds is admitted to it, and
each slot's outstanding seeds match the reorder buffer. Two invariants
cover the banks:

* ownership: no two live events share an entry. Every entry within the
  stubs written of a region that is filling, waiting or admitted holds a
  stub of that region;
* order: the regions in use are the oldest region and those taken after
  it, as many as are counted in use, each starting at the entry where the
  one before it ends, with increasing event numbers. The free pointer is the
  first entry of the oldest region, the write pointer follows the last, the
  entries in use are the stubs of these regions, and the event list names
  the waiting regions in the same order.

The receiver checks the track stream: the abort delimiter comes first after
a reset, the tracks of an event leave in seed order, an event is never
continued after its delimiter, a delimiter follows every seed of its event,
and events leave in increasing order. A state with no enabled rule is an
error (deadlock), and from every state the model must be able to reach a
quiet state in which all streams are sent, no slot is active, no node is
live, the reorder buffer is empty and every region is free or holds an event
that waits for good because another stream ended before its delimiter.

The two runs divide the work, because neither size fits in five minutes
with the other's parts. ``messages`` keeps the back end, the core reset and
two layers whose regions can differ for one event, with events that carry
no stubs, so the regions are taken, released in any order, reclaimed and
waited for, but no entry of a ring is used. ``messages_regions`` keeps the
entries: five events, so that a fifth event can find four regions in use
while fewer than two events wait, two stubs an event, so that an event can
wait for an entry between its stubs, and a ring of two entries, so that the
ring fills and wraps. Its seeds have no candidates, because a release can
already come at any time after the delimiter has been handed over, which
gives every order of releases. It leaves out the core reset and the second
layer, which ``messages`` covers. Larger sizes were tried and stopped:
``messages`` with one stub an event and a ring of one entry had explored 2.8
million states after 290 s, and ``messages_regions`` with a ring of three
entries had explored 2.8 million states after 187 s with two layers and a
core reset, and 4.5 million after 193 s with one layer and seeds of one
candidate.

The model leaves out stubs and seeds beyond capacity, the screen's timing,
the bank's read and write arbitration, the configuration crossing and the
fabric reset. It reclaims released regions in the step of the release that
frees the oldest of them, where the RTL reclaims one a cycle, because a
later reclaim can only hold the intake longer. Event numbers are compared in
plain order, because every comparison in ``messages`` is among at most three
events and the modulo 256 comparison never wraps among them, and
``messages_regions`` has no reset, so its heads always agree. Layers 2 and
3 are left out because every stub layer has the same intake and the same
part in the head comparison. One seed per event keeps the runs within five
minutes. Seed order within an event is covered by the pipeline model, and
homes still collide because the seeds of two admitted events are live
together.

Pipeline model
--------------

``model/pipeline.m`` is a synchronous model. One rule fires per core cycle
and computes every register for the next cycle. The rule chooses the outcome
of the returning update (passes or fails the cut), the track receiver's
ready, and the next screened item. Everything else in the cycle follows from
registered state.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - return latency, grant to return
     - 4 cycles
     - 24 cycles
   * - layers on a path
     - 3, none skipped
     - up to 4
   * - homes, parked rows, parked queue
     - 6, 6, 6
     - 64, 64, 64
   * - reorder buffer entries
     - 3
     - 128
   * - screened items
     - 4 seeds or delimiters
     - unbounded
   * - seed shapes
     - no candidate, one, two (parting at layer 0 or 1), four (parting at 0 and 1, 1 and 2, or 0 and 2)
     - all

Each cycle takes the return of the slot granted four cycles earlier. Then it
grants in the order of the specification: the second child of a node that
parted in the previous cycle, the continuing return (bypass), the head of
the parked queue, and the seed head register. A granted node whose layer is
a parting layer is issued as its first child, and the issue register holds
the same pre-layer word for the second child in the next cycle. A continuing
return that is not granted is written to the lowest free row and joins the
parked queue, which holds its row, next layer, reorder entry and lowest
candidate number in flops. An ended node goes to the reorder buffer, whose
merge reads the register file in the arrival cycle and writes it in the
next, with the previous cycle's write forwarded. The head entry leaves
through the read port. The tables are the pipeline stages, the issue
register, the seed head register, the home count, the parked rows, the
parked queue, the reorder entries in flops, the register file, and the merge
registers.

The node word is reduced to its reorder entry, lowest candidate number,
layer, parting layers still ahead and the number of updates applied. Because
a node that fails the cut ends, every granted node must carry exactly as
many updates as its layer number, so a stale or updated word at a bypass, a
parked read or a second child shows at the grant. The best result is the
most layers hit, then the lowest candidate number, because the chi-square
values do not change the protocol.

The checker stops when the parked store is read and written in one cycle,
the register file is written twice in one cycle, a parked row holds another
node than its queue entry, a displaced return finds no free row, a result
reaches an entry without that many pending candidates, a track leaves before
its candidates have ended or carries another result than the best of them,
or an entry leaves out of order. Homes are conserved and every busy row has
exactly one queue entry. From every state the model must be able to reach a
state with no item left, the pipeline empty and the reorder buffer drained.

Six homes is the smallest size with two nodes waiting in the parked queue
while a second child displaces a return. At four homes the parked queue
never holds more than one node. The model leaves out event control and the
event slots, the worker turn (with a fixed latency the worker that takes a
slot does not change the order of returns), stub bank timing, the core
reset, and the track skid buffer (a track leaves in the cycle its entry is
read).

Results
-------

Every run used two threads, ``bash model/run_models.sh`` at commit
bbc9a87, which took 7 minutes 45 s in all. The state counts of the
passing runs are complete and repeat from run to run. The counts of the
planted faults depend on the order in which the two threads meet the error.
Before the regions, the message model gave 675,741 states in 81 s.
``make model`` at commit 0d11fbe gave the same counts for the three passing
runs in 98, 131 and 62 s, caught every planted fault, and took 8 minutes
11 s.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - 644,605
     - 4,443,369
     - 105 s
     - no error, progress holds
   * - ``messages_regions``
     - 988,199
     - 4,401,664
     - 128 s
     - no error, progress holds
   * - ``pipeline``
     - 1,180,931
     - 3,481,372
     - 70 s
     - no error, progress holds
   * - ``messages_late_homes``
     - 171,373
     - 749,757
     - 11 s
     - deadlock, trace of 25 rules
   * - ``messages_regions_space_at_start``
     - 40
     - 54
     - below 1 s
     - invariant ``no two live events share an entry``, trace of 4 rules
   * - ``messages_regions_reclaim_any``
     - 1,341
     - 2,879
     - below 1 s
     - invariant ``regions stand in the order of allocation``, trace of 9
       rules
   * - ``messages_regions_allocate_lowest``
     - 563
     - 977
     - below 1 s
     - invariant ``regions stand in the order of allocation``, trace of 8
       rules
   * - ``messages_regions_list_overflow``
     - 41
     - 59
     - below 1 s
     - invariant ``regions stand in the order of allocation``, trace of 3
       rules
   * - ``messages_regions_no_region_limit``
     - 24,785
     - 77,808
     - 1 s
     - region taken while in use, trace of 15 rules
   * - ``messages_regions_reclaim_at_start``
     - 513,011
     - 1,861,301
     - 25 s
     - deadlock, trace of 27 rules
   * - ``pipeline_parked_first``
     - 1,416
     - 1,933
     - below 1 s
     - parked store read and written in one cycle, trace of 9 cycles
   * - ``pipeline_no_forwarding``
     - 3,614
     - 6,662
     - below 1 s
     - read of the merge's undefined entry, trace of 11 cycles

The pipeline model is unchanged, and the traces of its two faults described
below are those of its first recorded run (1,029 and 2,943 states, 7 and 8
cycles).

Neither model found a counterexample in the design as specified. Each new
property was seen to fail on a planted fault: ownership on
``space_at_start``, order on ``reclaim_any``, ``allocate_lowest`` and
``list_overflow``, and deadlock, with the quiet state that now needs every
region reclaimed, on ``reclaim_at_start``.

The collisions of the banks were seen to be reached: a copy of
``messages_regions`` with an invariant that forbids each of them stopped
on it within 1 s. They are an intake held by four regions alone, an intake
held by two waiting events, an event that waits for an entry between its
stubs, a full bank behind a released region, a released region behind an
admitted one, and a region that wraps past the last entry. In
``messages``, copies found one event admitted with different regions in
its two layers, and a released region behind a held one, within 3 s.

Planted faults
~~~~~~~~~~~~~~

Each patch in ``model/faults/`` plants one bug in a copy of a model. None is
part of the models. The traces below are those of the recorded run. Another
run can find a different trace of the same fault.

``messages_late_homes.patch`` reserves one home at seed admission and one
more at each parting. In its trace a core reset comes first, so every intake
discards event 0. Events 1 and 2 each carry one seed with four candidates.
Each root node parts at layer 0 and takes its second home, and the four
children park. Every child must part again at layer 1 and needs a home, but
all four homes are held, so no rule can fire.

The patches named ``messages_regions_`` run at the sizes of
``messages_regions``, on its single layer.

``messages_regions_space_at_start.patch`` tests the bank for a free entry
only at the first beat of an event. Event 0 writes one stub and its
delimiter, and event 1 writes its first stub into the other entry of the
ring and its second over event 0's stub, so the ownership invariant fails.

``messages_regions_reclaim_any.patch`` reclaims the oldest region whenever
any region is released, as a copy of the RTL did in review case S16. Events
0 and 1 carry no stubs and are admitted into the two slots. Event 1's slot
is freed first and releases its region out of order, and the reclaim also
takes region 0, which event 0 still holds, so the regions in use no longer
begin with the oldest held region and the order invariant fails.

``messages_regions_allocate_lowest.patch`` gives an event the lowest free
region instead of the next in turn. Event 0, without stubs, takes region
0, and event 1 region 1 for its one stub. Event 0 is admitted and freed,
and its region is reclaimed. Event 2 then takes region 0 instead of region
2, which breaks the order of allocation.

``messages_regions_list_overflow.patch`` lets an intake start an event while
two events wait, with the RTL's two-entry list whose write pointer wraps
(review case S13). Three events without stubs arrive before any seed
delimiter, and the third delimiter overwrites the list's oldest entry, so
the list no longer names the waiting regions in order.

``messages_regions_no_region_limit.patch`` drops the limit of four regions.
Events 0 to 3 take the four regions. Event 0 stays admitted in slot 0 while
event 1, in slot 1, is freed and its region released behind region 0, event
2 is admitted into slot 1 and event 3 waits, so only one event waits. The
first stub of event 4 then takes region 0, which event 0 still holds
(``region taken while in use``).

``messages_regions_reclaim_at_start.patch`` reclaims released regions only
when the intake takes a new region. Four events take the four regions and
all four are released, but with four regions in use the intake cannot start
the fifth event, so nothing is reclaimed and no rule can fire (deadlock).

``pipeline_parked_first.patch`` grants the parked head ahead of a
continuing return. Two seeds with two candidates that part at layer 0 are
admitted three cycles apart, with a seed without candidates between them.
The second child of the later seed displaces the return of the earlier
seed's first child, which parks. In the next cycle the parked node is read
while the return of the earlier seed's second child must be written, so the
single port is used twice.

``pipeline_no_forwarding.patch`` removes the forwarding of the merge. The
two children of a seed that parts at layer 0 both fail the cut and return
in consecutive cycles. The second merge reads the entry in the cycle that
the first writes it, so it gets the contents from before the first result.
The checker stops on that read because the register file entry has not been
written since allocation.

Decisions the specification does not state
------------------------------------------

The models had to fix the following points. Each was checked in the runs
above and should be written into the specification.

#. Homes are credits. A seed takes as many as it has candidates at
   admission, and a node gives back as many as its candidates when its
   result reaches the reorder buffer. A parked row is not tied to a home.
   It is taken from a free list when a continuing return is displaced and
   given back in the grant cycle of its parked read. With as many rows as
   homes a free row always exists, and the parked queue needs one entry per
   row.
#. A parked row may be written by a displaced return in the cycle after its
   parked read, because the read is done at the end of the grant cycle. The
   choice among free rows is free.
#. The five intake heads are compared only when all five intakes hold a
   whole event. A discard does not wait for a free slot, and either free
   slot may take the next event.
#. Intake heads can disagree only between a core reset and the first
   admission after it. Once an event is admitted, every intake has taken its
   delimiter and the streams carry the same sequence. So the seeds of a
   discarded event always stand at the front of the seed queue, and the
   discard moves the read pointer past them.
#. A stub intake takes the next of four regions, in turn, at the first beat
   of an event, the delimiter for an event without stubs, and takes none
   while it discards after a core reset. It starts an event only while fewer
   than two of its events wait for admission, so its event list needs two
   entries, and only while fewer than four regions are in use, which a
   fifth event needs when a released region waits behind a held one.
   Released regions are reclaimed oldest first, as soon as the oldest is
   released, and not when the next region is taken.
#. The delimiter of an event takes its reorder entry when the screen hands
   it over, after the entry of the event's last seed. It does not wait for
   the seed head register to empty.
#. The seed head register takes a seed with candidates only when it is
   empty at the start of a cycle, and admission uses the home count
   registered at the start of the cycle. A seed with no candidate does not
   use the seed head register.
#. The reorder buffer keeps each entry's kind, pending count and a written
   bit in flops, and the best result in the register files. The pending
   count drops with the merge write, one cycle after the result arrives, so
   the head is read no earlier than the cycle after the last write to it.
   The head is read for the track only in a cycle with no arriving result,
   because the merge read takes the single read port. The first merge of an
   entry ignores the register file, so allocation writes nothing.
#. A seed with no candidate writes its seed state to its entry through the
   single write port, so its admission waits one cycle when a merge write is
   due in that cycle.

Cases for the testbench
-----------------------

The models found no fault in the design as specified. The cases below
rebuild the planted-fault traces and the rarest collisions that the
models reach, so that the testbench drives the same collisions into the
RTL. Each compares the tracks bit-exactly with the model and runs with the
assertions of at most one parked-store access per cycle and of one issue per
cycle. The collisions of the stub regions are driven by the region runs of
``tests/regions/run.sh`` (verification document, section Stub region
runs), under the monitor's check of the stop rule in every cycle and the
intake's assertions ``region_released_once`` and
``bank_never_overfilled``.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - home reservation
     - 32 consecutive events with one seed each, every seed with two
       in-window stubs in layers 0 and 1, then a burst of 64 such seeds in
       one event
     - every seed ends and gives one track, and the track stream carries
       every event
   * - parked read against a displaced return
     - a seed with two in-window stubs in layer 0, a seed with no in-window
       stub and another seed like the first, back to back with all updates
       passing
     - the later seed's second child parks the earlier seed's first child,
       the earlier seed's second child is bypassed in the next cycle while
       the parked node waits, and the tracks match
   * - back-to-back results of one seed
     - a seed with two in-window stubs in layer 0 whose two candidates both
       fail the cut at their first update, and again with only the first
       failing and with only the second failing
     - the two results arrive in consecutive cycles and the track is the
       better candidate in every run
   * - seed without candidates during a merge
     - a seed with no in-window stub screened in the cycle after a
       candidate of the previous seed ends
     - the entry of the empty seed carries the seed state and 0 layers hit,
       and the earlier seed's result is not lost
   * - core reset with the streams apart
     - a core reset while the seed stream and layer 0 are inside an event
       and layers 1 to 3 have passed its delimiter, followed by three whole
       events
     - the abort delimiter leaves first, the partial events are discarded,
       the regions of different layers differ, and the tracks of the whole
       events match
   * - a stub written into a full bank (``space_at_start``)
     - run ``basic`` of ``tests/regions/run.sh``: events of up to 128 stubs
       a layer that wait between their stubs for a full bank, 297 cycles in
       all layers
     - the intake holds every stub while the bank is full. A copy of the RTL
       that tests for room only at an event's first beat failed ``basic``
       in cycle 1631 (``stub2: the intake took its oldest beat ... 256
       entries in use``), then on ``bank_never_overfilled``
   * - a region released behind a held one and reclaimed in order
       (``reclaim_any``, ``allocate_lowest``)
     - runs ``basic`` and ``gaps``: two releases out of order in every
       layer, reclaims in consecutive cycles, a wait with 28 entries free
       until both regions are reclaimed
     - every release names a region that the monitor's own allocation in
       turn holds. A copy of the RTL that reclaimed the oldest region at any
       release failed ``basic`` and hung ``gaps`` (review case S16)
   * - a third event on a stub stream before an admission
       (``list_overflow``)
     - run ``hold``: the seed stream held for 2000 cycles, every stub
       stream waiting with two events
     - every stream holds the first beat of its third event until an
       admission. A copy of the RTL without the list test hung ``hold``
       (review case S17)
   * - four regions in use and all released (``reclaim_at_start``)
     - run ``hold``: layers 2 and 3 wait 141 and 263 cycles at four regions
     - the regions are reclaimed as they are released. A copy of the RTL
       that reclaims only when it takes a region held a beat of layer 2 in
       cycle 4116 against the rule and stopped every stream (``no beat
       moved for 20000 core cycles``)
   * - a fifth event with four regions in use and one event waiting
       (``no_region_limit``)
     - none in the RTL
     - not reachable in the RTL. Its trace admits event 2 into slot 1
       while event 0 holds slot 0, but the RTL admits events into the two
       slots in turn, and an event releases every region before its slot
       is freed, so at most one released region waits behind a held one
       and four regions are in use only while two events wait. A copy of
       ``messages_regions`` that admits into the slots in turn reached four
       regions in use but never held an intake for them alone (281,417
       states, 40 s), and a copy of the RTL without the limit of four
       regions passes all seven region runs. The model lets either free
       slot take the next event (third decision of the section before), so
       it needs the limit
