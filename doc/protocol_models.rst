Protocol models
===============

The ordering and resource protocol of Snowdrop-KFS is checked by two small
Murphi models before the RTL of the back end is written. The message model
follows events, seeds and candidates from the five intakes to the track
stream, with the bank halves, homes, parked rows, reorder buffer entries and
a core reset. The pipeline model follows the dispatch arbiter, the parked
store and the reorder buffer merge cycle by cycle, with the stalls and
bypasses that the specification states (the specification, Dispatch,
Update pipeline and Reorder buffer). Both are checked at the smallest size at
which requests collide.

Running the models
------------------

Run ``model/run_models.sh`` from the repository. It needs ``rumur`` and a C
compiler and fails when either is missing. For each model it generates the
checker with ``rumur --threads 2 --deadlock-detection stuck``, compiles it with
``cc -O2 -mcx16``, and runs it under ``timeout 300``. It then plants each
patch of ``model/faults/`` in a copy of the models and requires a
counterexample. It prints ``MODELS PASS`` as its last line and exits 0 only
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
     - Model
     - Design
   * - events sent on every stream
     - 3
     - unbounded
   * - stub layers, each with its intake and two halves
     - 2
     - 4
   * - seeds per event
     - 0 or 1
     - up to 128
   * - seed queue, event list
     - 2 seeds, 2 events
     - 256 seeds
   * - event slots
     - 2
     - 2
   * - homes, parked rows
     - 4, 4
     - 64, 64
   * - reorder buffer entries
     - 3
     - 128
   * - layers on a candidate path
     - 2
     - up to 4
   * - candidates per seed
     - 0, 1, 2 (parting at either layer) or 4
     - 0, 1, 2 or 4
   * - core resets
     - 1, after any action
     - any

The model contains the senders (the tracklet engines, which are not reset),
the seed intake with its queue and event list, the stub intakes with their
halves, event control with the slots and the head comparison, the screen and
seed admission, the seed head register, the grant of a node and its parting,
the parked rows, the reorder buffer and the track stream receiver.

Every message is checked against the state of the unit that receives it. The
checker stops on any of these:

* a result for a reorder entry that holds no seed, holds another seed, or
  has fewer candidates pending than the result ends;
* a seed done for a slot that does not hold the seed's event, or that has no
  seed outstanding;
* a half admitted, discarded or freed by a unit that does not own it;
* a reorder entry allocated twice, a parked read of a row that the node does
  not own, or a displaced node that finds no free row;
* an update that is granted or returns after its slot was given to another
  event, or that reads a half holding another event;
* a screened seed of another event than the one the screen works on;
* intake heads that disagree while an event is admitted, or a discarded
  event that does not stand at the front of the seed queue.

Invariants hold in every state: homes in use plus free homes equal the
total, each busy row has exactly one parked owner, the pending count of every
seed entry equals its live candidates, an admitted half belongs to exactly
one active slot, and each slot's outstanding seeds match the reorder buffer.
The receiver checks the track stream: the abort delimiter comes first after
a reset, the tracks of an event leave in seed order, an event is never
continued after its delimiter, a delimiter follows every seed of its event,
and events leave in increasing order. A state with no enabled rule is an
error, and from every state the model must be able to reach a quiet state in
which all streams are sent, no slot is active, no node is live and the
reorder buffer is empty.

The model leaves out stub data beats (a layer's event takes its half at its
delimiter), seeds and stubs beyond capacity, the screen's timing, the
configuration crossing and the fabric reset. It frees an event's halves
together with its slot. The RTL releases each layer's half earlier, once
no candidate of the event can read that layer (front end document, section
Event admission). That rule was not modelled. It is checked by assertions
in ``state_crossbar`` and ``event_control`` and by the unit testbenches. The
RTL has also replaced the two halves of a bank by four regions of a ring
of 256 stubs (front end document, section Stub regions). The model keeps
the two halves, so the allocation of regions, their release out of order
and the reclaim in order were not model-checked. They are checked by the
assertions ``region_released_once`` and ``bank_never_overfilled`` in
``stub_intake`` and by the bench and unit testbenches. Event numbers run from 0 to 2
and are compared in plain order, because at most three events are stored at
once and the modulo 256 comparison never wraps among them. Layers 2 and 3
are left out because every stub layer has the same intake and the same part
in the head comparison. One seed per event keeps the run within five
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

Both runs used two threads. The state counts of the passing runs are
complete and repeat from run to run. The counts of the planted faults depend
on the order in which the two threads meet the error.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - message model
     - 675,741
     - 3,752,745
     - 81 s
     - no error, progress holds
   * - pipeline model
     - 1,180,931
     - 3,481,372
     - 88 s
     - no error, progress holds
   * - ``messages_late_homes``
     - 489,469
     - 2,470,679
     - 26 s
     - deadlock, trace of 24 steps
   * - ``pipeline_parked_first``
     - 1,029
     - 1,456
     - below 1 s
     - parked store read and written in one cycle, trace of 7 cycles
   * - ``pipeline_no_forwarding``
     - 2,943
     - 4,307
     - below 1 s
     - stale read of the merge, trace of 8 cycles

Neither model found a counterexample in the design as specified.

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
#. A stub intake takes a free half when an event starts and stalls while
   both halves are taken. While it discards after a core reset it takes no
   half. The event list needs two entries, because a stub intake never
   holds more than two events.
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
rebuild the three planted-fault traces and the rarest collisions that the
models reach, so that the testbench drives the same collisions into the
RTL. Each compares the tracks bit-exactly with the model and runs with the
assertions of at most one parked-store access per cycle and of one issue per
cycle.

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
       the halves of different layers differ, the third event reuses the
       first event's halves, and its tracks match
