Stream front end
================

The stream front end (``stream_front``) takes the seed stream and the four
stub streams, stores whole events in the seed queue and the stub banks,
admits events to the two event slots, screens every seed against its stub
lists and hands the screened seeds to the dispatch arbiter. It also holds
the AHB-Lite configuration slave, the crossing of the configuration into
the core and the status counters. Everything except the slave and its
side of the crossing runs on ``core_clk`` under the core internal reset
``rst``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - seed intake
     - ``seed_intake``
     - pin register, skid buffer, seed queue (``sram_256x128``), event list of four events
   * - stub intake (4)
     - ``stub_intake``
     - pin register, skid buffer, stub bank (``sram_256x64``) in four regions, event list of two events
   * - event control
     - ``event_control``
     - admission, mismatch discard, two event slots with their configuration banks
   * - stub screen
     - ``stub_screen``
     - seed fetch, ring of 24 seed entries, four independent lanes, hand-over register
   * - configuration
     - ``config_regs``, ``config_sync``
     - AHB-Lite slave, configuration and status crossings, status counters

Stream intakes
--------------

Every stream pin goes straight into a register that loads on every
cycle. A beat that moved at an edge is taken from that register in the
next cycle and is either used at once or written into a skid buffer of
two beats. ``_ready`` is a register, set for the next cycle when the skid
buffer will hold at most one beat after this cycle and ``_ready`` is low
now, or will be empty. So the stream runs at one beat a cycle while the
intake keeps up, and no beat is lost when it stops.

.. list-table:: Reset timing at a stream port (edges of ``core_clk``)
   :header-rows: 1

   * - Event
     - Edge
   * - internal reset ends, counted from the first edge after ``core_rst_n`` rises
     - 3
   * - ``_ready`` rises
     - 4
   * - first beat moves
     - 5
   * - ``_ready`` falls, counted from the first edge after ``core_rst_n`` falls
     - 3
   * - internal reset starts
     - 3

Note that ``_ready`` is cleared from the reset synchronizer's second stage
(``released`` of ``reset_sync``), one edge ahead of the internal reset, so
that no beat moves while the reset is in force. A beat that moves at edge
3 is taken before the reset and dropped with the rest of the event.

After every core reset each intake drops beats up to and including its
next delimiter, and from then on it stores whole events only. The
capacity of an event is 128 seeds and 128 stubs in each layer. Later data
beats of the event are taken, dropped and counted, so an oversized event
never stalls a stream.

An intake holds a beat back only in these cases. For the stub streams, the
interface document gives the cycle at which each count changes and how
``_ready`` follows the beats held (section Stub stream ready).

.. list-table::
   :header-rows: 1

   * - Intake
     - Beat
     - Held while
   * - seeds
     - seed within capacity
     - the seed queue is full, or the screen reads the seed queue in this cycle
   * - seeds
     - delimiter
     - the event list holds four events
   * - stubs
     - first beat of an event (stub or delimiter)
     - four regions of the bank are in use, or the event list holds two events
   * - stubs
     - stub within capacity
     - an update read or a screen read uses the bank in this cycle, or the bank is full

Stub banks and the seed queue
-----------------------------

Each stub bank is a ring of 256 stubs. The intake takes the next of four
regions, in turn, at the first beat of an event (the delimiter, for an
event without stubs), and writes the event's stubs at its write pointer,
which runs on from the previous event's last stub, so stub ``i`` lies at
``base + i`` modulo 256. With the delimiter it records the event number,
the region, the base and the stub count. The region stays in use until
event control releases it, when the event is discarded on a mismatch or
when the event will not read that layer again (section Event admission).
Regions are released in any order, but their entries are reclaimed in the
order of allocation: while the oldest region is released, its stub count
is added to the free pointer and the region returns to the pool, one a
cycle. A stub is written only while the write pointer has not run a
whole lap ahead of the free pointer (section Stub regions). Regions of
different layers are independent.

A bank serves one access in each cycle, in this order:

1. an update read (``update_read_valid`` with ``update_read_layer`` equal
   to the bank's layer), with the address presented in the grant cycle;
2. a screen read;
3. an intake write.

``update_read_data`` is valid in the cycle after the grant. It comes from
the bank's read port through a 4:1 multiplexer that is selected by the
registered ``update_read_layer``.

The seed queue is a ring of 256 seeds. A screen read wins over an intake
write. A seed's place in the ring is free once the screen has read it, and
the seeds of an event that is discarded on a mismatch are freed when the
screen passes them.

Event admission
---------------

Event control looks at the heads of the five event lists. When all five
hold an event, it decides in one cycle and acts in the next, and it then
waits one cycle for the new heads, so it makes a decision at most every
other cycle.

* When the five event numbers agree, a slot is free and a configuration
  has arrived since the last core reset, the event is admitted. The slots
  are used alternately, so events are screened in the order of admission.
* When they differ, the heads are discarded by the mismatch rule of the
  specification (section Core reset alone), each with its region
  released, and the mismatch counter counts one.

At admission the slot records the event number, its seed count and place
in the seed queue, the region, base and stub count of every layer, and the latest
configuration received from the fabric. When the generation of that
configuration differs from the one used by the previous admitted event
(or when it is the first event since the core reset), the generation and
the event number become the ``APPLIED`` record. ``cut_slot0`` and
``cut_slot1`` give the chi-square cut of each slot.

A slot is freed once its delimiter has been handed over and ``seed_done``
has come for every one of its seeds. An event without seeds is freed as
soon as its delimiter has been handed over.

The stub regions of an admitted event are released layer by layer, each as
soon as the event cannot read that layer again. The back end counts each
slot's live nodes by the next layer that they may read and drives
``layer_pending`` (bit ``4 * slot + layer``), which is high while any node
of the slot counts at that layer or below (dispatch document, section
Layer counts). Event control keeps a ``holding`` flag for each slot and
layer, sets the slot's four flags at admission, and releases a layer's
region in the first cycle in which the flag is set, the slot's delimiter has
been handed over and ``layer_pending`` is low. The flag is then cleared,
so a region is released exactly once, which the intake's assertion
``region_released_once`` checks.

.. list-table:: Release of the region of slot ``s``, layer ``L``
   :header-rows: 1

   * - Condition
     - Why it is needed
   * - ``holding[4s + L]``
     - the region has not been released since the admission
   * - the slot's delimiter has been handed over
     - every seed of the event has been screened, so no screen read of the
       event follows, and every seed with candidates has been counted
   * - ``layer_pending[4s + L]`` low
     - no node of the event can still read the layer

Note that ``layer_pending`` of a layer includes every layer below it, so
the regions of an event are released in layer order, layer 0 first. A
layer at or below which no node of the event counts, for example every
layer of an event without seeds, is released with the delimiter. Stubs of
the event after next that did not fit into the free part of the bank are
written from the second cycle after the release, when the region has been
reclaimed. The last update read of a layer comes 2 cycles before the node
reaches the issue register, where it is counted out, and the count is
seen a cycle later, so such a write follows the last read by 5 cycles. By the time the slot
is freed every region has been released, which the assertion
``regions_released_by_free`` checks. A core reset clears the flags and the
counts together.

Stub screen
-----------

The screen copies the seeds of the admitted events, in order, from the
seed queue into a ring of 24 seed entries, followed by each event's
delimiter in an entry of its own. Four lanes, one for each layer, go
through the ring in order, each at its own pace. A lane reads its layer's
list one entry a cycle and writes its kept stubs into the seed's entry. A
seed leaves the ring, in order, once all four lanes have written it, and
its place is then free for the next fetch. The lanes therefore never wait
for each other. They are held together only by the ring, because the
fetch stops while all 24 entries are in use.

Ring entries
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written
   * - ``state`` (``phi0``, ``curv``, ``z0``, ``tanl`` as in the seed word)
     - 72
     - at landing
   * - ``slot``
     - 1
     - at landing
   * - ``delimiter``
     - 1
     - at landing
   * - ``layer_word[L]``, L = 0 to 3
     - 12 each
     - at landing the trimmed list (``length`` 3 bits, ``first`` 7 bits, upper 2 bits zero), then by lane L the result (``kept`` 2 bits, ``distance`` 3 bits, ``first`` 7 bits)
   * - ``done[L]``
     - 1 each
     - set at landing when the trimmed length is 0 or the entry is a delimiter, else by lane L with its result
   * - ``filled``
     - 1
     - set at landing, cleared at hand-over

``distance`` is the index of the second kept stub less that of the first
(1 to 6, 0 when fewer than two are kept). The event number is not stored,
because the slot record holds it until the delimiter has been handed over.
An entry has 127 flops. The state, ``slot`` and ``delimiter`` sit behind
one clock gate enabled at landing, and each ``layer_word[L]`` behind a
gate enabled at landing or by lane L.

Pointers
~~~~~~~~

Every pointer counts 0 to 23 and carries a lap bit that toggles when it
wraps, so full and empty are told apart by the lap bits.

.. list-table::
   :header-rows: 1

   * - Pointer
     - Advances
     - Stalls while
   * - ``fetch_pointer``
     - when a seed or delimiter is read from the seed queue
     - the ring is full (``fetch_pointer`` equals ``head_pointer`` with the other lap bit), or no admitted event is left to fetch
   * - ``land_pointer``
     - one cycle after ``fetch_pointer``, when the read data is written
     - never
   * - ``scan_pointer[L]`` (one for each lane)
     - by one entry a cycle while it is behind ``land_pointer`` and the lane's next register is empty or is being taken
     - it equals ``land_pointer`` (nothing landed), or the next register is full and not taken
   * - ``head_pointer`` and its one-hot copies
     - when the head entry moves into the hand-over register
     - the head entry is not complete, or the hand-over register is full and not taken

A lane's scan may pass the entries of the other lanes freely. It can
never pass ``land_pointer``, and ``fetch_pointer`` can never overtake
``head_pointer``, so no lane reads a free entry and no entry is refilled
while a lane still works on it.

Lanes
~~~~~

Each lane has three registers ahead of its pipeline:

.. list-table::
   :header-rows: 1

   * - Register
     - Contents
   * - scan
     - ``scan_pointer[L]``
   * - next
     - valid, entry number (5 bits), ``length`` and ``first`` of the lane's list, ``slot``
   * - current
     - valid, entry number, entries left (3 bits), stub index (7 bits), ``slot``

In each cycle the scan looks at the entry at ``scan_pointer[L]``. When
``done[L]`` of that entry is already set (an empty list or a delimiter),
it steps over it. Otherwise it loads the next register from the entry and
steps on. The entry's ``layer_word[L]`` and ``done[L]`` are read through a
24:1 multiplexer selected by ``scan_pointer[L]``. Empty lists are
therefore stepped over while the lane issues, and cost no issue cycle.

The current register takes the next register when it is empty or when
it issues its last entry in this cycle, so a lane issues the lists of
successive seeds without a gap. While the current register holds entries,
the lane presents its bank address to its bank. The address is loaded
with the current register as the base of its slot's region plus the
list's first index, and counts up beside the stub index, so no adder lies
between the register and the bank. The lane stalls only in a cycle in which an update read takes the
bank, and then presents the same address again. With every issue it
decrements the entries left and increments the index. The issue of the
last entry carries a last bit down the pipeline.

The lane pipeline keeps the six stages of the stage table below, and
carries the entry number, ``slot`` and the last bit through every stage.
Each lane has its own slope and intercept registers (``curv``, ``phi0``,
``tanl``, ``z0``), all loaded in stage 1 from the entry named by stage 1.
The current register's entry number is decoded as it moves into stage 1,
into a one-hot group of eight (3 bits) and a one-hot place in the group (8
bits), so the ring's multiplexers need one AND gate for each entry and no
decoder of their own. Each lane keeps this pair in two copies, one for the
r-phi fields and one for the r-z fields. The stub's radius is registered
in stage 1 as the Booth radix-4 digits of an unsigned 12-bit value (six
digits of three bits and a seventh that is 0 or 1), in one copy for each
of the lane's two multipliers. The window in stage 4 is selected by the
lane's own stage 4 ``slot``.

.. list-table:: Lane pipeline (cycle of the bank read = 0)
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - bank address
   * - 1
     - stub from the bank into a register, with the radius as Booth digits,
       slopes and intercepts from the ring
   * - 2
     - slope times radius plus intercept times 2^12, reduced to a
       carry-save pair (``multiplier_18x18``)
   * - 3
     - final add of the pair, shifted down by 12 and saturated, giving the
       projection
   * - 4
     - residual against the window of the lane's slot
   * - 5
     - result of the window test carried to the hit register
   * - 6
     - first two hits kept and later hits counted, and with the last bit the entry's ``layer_word[L]`` and ``done[L]`` written and the keep count cleared

Folding the intercept into the product gives exactly the projection of
the specification, because the slope times the radius, shifted down by 12,
never leaves the 18-bit range (worker document, section Arithmetic
identities). The window test in stage 4 forms neither the residual nor
the negated window. It takes both bounds as the signs of three-term sums,
``window - measured + projection`` and ``window + measured - projection``,
each reduced to two terms and given its carry into the sign by a prefix
tree. Stage 5 only carries the result, so that the lane keeps the six
stages on which the specification counts the screen time (section
Capacities).

An entry whose trimmed list is not empty but holds no in-window stub is
written with ``kept`` 0.

Completion and hand-over
~~~~~~~~~~~~~~~~~~~~~~~~

The head entry is complete when it is filled and its four ``done`` bits
are set. It then moves into the hand-over register, which drives
``seed_out_*``, and its place is freed in the same cycle. On the way the
path and the candidate count are derived from the four layer words:
``kept`` 0 gives code 7, the last two layers (highest first) with ``kept``
2 are the parting layers with code ``distance``, every other layer with a
kept stub has code 0, and ``seed_out_candidates`` is 0, 1, 2 or 4 as
before. The stub address of each layer is the base of the slot's region
plus the kept stub's index, modulo 256, and the event number comes from
``event_of[slot]``. ``seed_out_path`` keeps the layout of the
node word's path field. The ``seed_out_*`` outputs are therefore
registers, and the admission logic of the arbiter sees none of the ring.

The hand-over register loads when it is empty or is taken in the same
cycle. The head multiplexer selects by a one-hot copy of ``head_pointer``,
held in four registers of 24 bits: one for ``phi0`` and ``curv``, one for
``z0`` and ``tanl``, one for the four layer words, and one for ``done``,
``filled``, ``slot`` and ``delimiter``. The binary ``head_pointer`` serves
only the full test of the fetch.

A delimiter is handed over in its turn like a seed, which raises
``delimiter_done`` as before. Its state, path and candidates carry no
meaning.

Example
~~~~~~~

The table shows a seed fetched into entry 5 with trimmed lists of 3, 1, 0
and 2 entries, while every lane is idle, and an update read on bank 0 in
cycle 4.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Fetch and ring
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - seed queue read, ``fetch_pointer`` to 6
     - idle
     - idle
     - idle
     - idle
   * - 1
     - entry 5 written, ``done[2]`` set, ``land_pointer`` to 6
     - idle
     - idle
     - idle
     - idle
   * - 2
     -
     - scan loads next (entry 5)
     - scan loads next
     - scan steps over entry 5
     - scan loads next
   * - 3
     -
     - current takes next
     - current takes next
     - idle
     - current takes next
   * - 4
     -
     - bank taken by the update read, stalls
     - reads ``first``, last
     - idle
     - reads ``first``
   * - 5
     -
     - reads ``first``
     - idle
     - idle
     - reads ``first`` + 1, last
   * - 6
     -
     - reads ``first`` + 1
     -
     -
     -
   * - 7
     -
     - reads ``first`` + 2, last
     -
     -
     -
   * - 10
     -
     -
     - stage 6 writes ``layer_word[1]``, ``done[1]``
     -
     -
   * - 11
     -
     -
     -
     -
     - stage 6 writes ``layer_word[3]``, ``done[3]``
   * - 13
     -
     - stage 6 writes ``layer_word[0]``, ``done[0]``
     -
     -
     -
   * - 14
     - entry 5 complete, moves into the hand-over register, freed
     -
     -
     -
     -
   * - 15
     - ``seed_out_valid`` high
     -
     -
     -
     -

Had lane 1 held another seed in entry 6 with a list in layer 1, its scan
would have loaded it into the next register in cycle 3 and its first read
would have followed in cycle 5, while lane 0 still worked on entry 5.

Admission, events and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fetch works through the admitted events as before: it starts at the
slot record's place in the seed queue, reads the event's seeds, then
fetches its delimiter and moves to the other slot. The list of each layer
is trimmed at landing to the stubs stored for the event, so entries at or
beyond the stub count take no cycle. The landing decodes each ``done`` bit
from the list fields (a delimiter, a length of 0, or a first index at or
beyond the stored count) rather than from the trimmed length, because the
seed queue's read data arrive late in the landing cycle and the bit goes
to every entry. Both comparisons with the stored count are prefix trees.
``oldest``, which frees the seed queue, is unchanged, because a seed's
place in the queue is free once its state is in the ring. The ring can
hold seeds of both slots at once, and each lane takes the base and the
window from the entry's own ``slot``.

A slot's record and regions stay valid while any entry of the slot is in
the ring, because event control frees a slot and releases a region only
after the slot's delimiter has been handed over, and the delimiter leaves
the ring after every seed of the event.

The core reset clears ``filled``, every ``done`` bit, every pointer and
lap bit, the valid bits of the next and current registers and of the
lane pipelines, the keep counts and the hand-over register's valid bit.
The entries' data and the pipeline data need no reset. Reads that a bank
answers after the reset find their valid bits cleared and are dropped,
and the fetch waits for the first event admitted after the reset.

Ring size
~~~~~~~~~

The specification derives the depth of 24 entries and the screen-time
rule that goes with it (section Capacities). The rule's column below
counts the fetch and the refill, as the specification now does. The two
columns after it are estimates from a cycle model of the ring alone,
with the fetch latency and the six-stage pipeline, and with update reads
taking each bank at random at 87 reads an event, the rate of the bench
case ``screen``. On the RTL, with 24 entries, the bench case ``screen``
measured a mean interval of 431.6 cycles over 20 events (verification
document, section Event interval).

.. list-table:: Bench case ``screen``, one event of 80 seeds
   :header-rows: 1

   * - Ring entries
     - Screen time by the rule
     - Screen alone (cycles)
     - With update reads, 20 patterns (cycles)
   * - 8 (lanes meeting at every seed)
     - 560
     - 651 measured on the RTL, interval
     -
   * - 16
     - 342
     - 347
     - up to 444
   * - 20
     - 312
     - 319
     - 384 to 430
   * - 24
     - 308
     - 315
     - 369 to 412
   * - 32
     - 300
     - 307
     - 346 to 402

Against the ring of eight entries, the 24-entry ring adds about 2,750
flops (16 entries of 127 bits, the lanes' own slopes and intercepts, the
lane registers, the hand-over register and the one-hot head copies) and
about 10,000 multiplexer bits, most of them the lanes' four 72-bit
24:1 state multiplexers.

Measured interval
~~~~~~~~~~~~~~~~~

At commit 9eae8c1 the bench case ``screen`` reports 499 cycles
(``signoff run signoff/snowdrop_kfs.toml --only bench``). The case has three
events, so the figure is the one interval from the second track delimiter
to the third. The table follows the three events in core cycles of that
run, read from the RTL's own signals.

.. list-table::
   :header-rows: 1

   * - Step
     - Event 0x50
     - Event 0x51
     - Event 0x52
   * - last stub delimiter taken
     - 826
     - 1171
     - 1681
   * - admitted
     - 828
     - 1173
     - 1683
   * - first and last read of the lanes
     - 834 to 1237
     - 1179 to 1617
     - 1689 to 2107
   * - delimiter handed over
     - 1255
     - 1626
     - 2117
   * - slot freed
     - 1362
     - 1728
     - 2216
   * - track delimiter
     - 1373
     - 1731
     - 2230

Event 0x51 writes its stubs into the free halves while 0x50 is screened,
and is admitted early. Event 0x52 gets no half until 0x50 frees its slot,
and its writes then wait behind the screen reads of 0x51 and the update
reads. From cycle 1362, when the halves are released, to 1682, bank 3 is
busy in 319 of the 321 cycles (81 update reads, 158 screen reads of 0x51
and 80 writes of 0x52), and bank 2 in 317. Event 0x52 is therefore
admitted 66 cycles after the last read of 0x51, and its own screen adds
418 cycles.

The interval is thus set by a loop over two events, through the two
halves of each bank. An event's admission follows that of the event two
before it by the sum of:

* that event's screen, from admission to its last read (409 cycles for
  0x50);
* the hand-over of its last seeds (18 cycles);
* the four chained updates of its last seed, until its slot is freed
  (107 cycles);
* the work of the bank that is screened last, from the release of the
  halves to the admission (321 cycles, with bank 3 busy in 319).

From 0x50 to 0x52 this is 855 cycles, or 427.5 for each event. The loop
alternates a short and a long interval, and the bench sees a long one.
Twelve events of the same distribution, made with the case generator's
functions but kept outside the repository and run on the same testbench
with ``+cases``, give intervals of 374, 477, 383, 475, 399, 459, 386, 481,
388, 463 and 396 cycles, 430.7 on average, with each bank busy 85 to 87%
of the time.

The back end is not the limit. In the reference model the three events
have 92 candidates and 346, 347 and 354 updates, and in the twelve-event
run the arbiter grants in 82% of the cycles and finds no seed to start in
78 grant slots of each event. Note that 92 candidates and 354 updates
exceed the 80 candidates of four updates that the specification bounds,
so the bench case lies outside that bound.

Some events within the entry and joint bounds of the specification, but
beyond its third bound, miss the interval on the RTL as built. The table
gives the mean of twelve events (eight for S6), run outside the repository as above. S3 is the review case, 80
seeds in four blocks of 20, each block with seven-entry lists in one
layer and one-entry lists in the others, so that every layer has 200
entries, the ring rule gives 297 cycles and there are 80 candidates. Out-of-window stubs after the listed ones bring each layer
to the stored count. S6 puts 48 seeds with empty lists ahead of S3.

.. list-table::
   :header-rows: 1

   * - Stubs in each layer
     - S3 (cycles)
     - S6 (cycles)
   * - 80
     - 411.0
     - 434.0
   * - 100
     - 422.5
     - 448.3
   * - 110
     - 429.5
     -
   * - 120 (the joint bound of 320)
     - 435.3
     - 463.5

The review record's cycle model gave 432.5 for S3 with 120 stubs and 453
for S6. The specification derives the interval from each bank's three
shares as if one event's shares filled one interval, and lets the screens
of successive events follow without a gap. It leaves out the release of
the halves after the last seed's updates, and the fact that the next
event's writes then fall into the window in which the same bank serves
the screen's last layer. Until the screen limit is derived again, as
review cases S6 and S7 ask, the bounds of section Capacities do not
ensure 432 cycles.

Changes to the bank order and the ring were tried on a copy of the RTL,
with the results below. None was kept. A different bank order moves the
writes within the same busy window, so it shortens some cases and
lengthens others, and none brings S3 with 120 stubs or S6 within 432
cycles. A ring of 32 entries gains 5 to 14 cycles for eight more entries
of 127 flops.

.. list-table:: Interval in cycles on a copy of the RTL
   :header-rows: 1

   * - Variant
     - ``screen``
     - ``workload``
     - ``homes``
     - Twelve events as ``screen``
     - S3, 120 stubs
     - S6, 120 stubs
   * - as built (commit 9eae8c1)
     - 499.0
     - 364.0
     - 382.2
     - 430.7
     - 435.3
     - 463.5
   * - writes ahead of screen reads
     - 404.0
     - 352.0
     - 420.4
     - 441.6
     - 455.2
     - 548.5
   * - writes and screen reads in turn
     - 384.0
     - 351.2
     - 382.2
     - 437.1
     - 458.5
     - 505.7
   * - writes ahead while the fetch waits for an admission
     - 405.0
     - 349.5
     - 382.3
     - 431.5
     - 447.6
     - 446.3
   * - writes ahead of lanes that do not hold the head entry
     - 394.0
     - 350.4
     - 394.9
     - 433.8
     - 457.5
     - 506.2
   * - ring of 32 entries
     - 485.0
     - 364.0
     - 382.2
     - 421.4
     - 426.2
     - 458.5
   * - admission not held by result merges
     - 515.0
     - 363.9
     - 381.0
     - 432.8
     - 435.0
     - 461.5

Release by layer
~~~~~~~~~~~~~~~~

The figures above are for the RTL before commit 50cf9cb, which released
an event's four halves together when its slot was freed. From that commit
each layer's half is released on its own (section Event admission). In a
run of ``screen_worst`` alone on that commit the halves of an event are
released about 1, 22, 46 and 70 cycles after its delimiter has been
handed over, for layers 0 to 3, and the slot is freed 94 to 100 cycles after it. The
stubs of the event after next are written from the cycle after each
release.

The table gives the mean interval of every screen case before (commit
a483571) and after (commit 50cf9cb). The bench figures are from
``signoff run signoff/snowdrop_kfs.toml --only design,bench``. The others
were made with the case generator's functions, kept outside the
repository and run on the same testbench with ``+cases``, twelve events
each (eight for S6). The last seven are within every bound of the
specification and have 80 candidates, 224 entries in their heavy layers
and 96 stubs a layer. Their seven-entry lists stand in one block of 24
seeds after 30 seeds with one entry a layer and 22 without lists, as in
``screen_worst``, but in one layer alone, or with the block four seeds
earlier or later, or without the 22 seeds.

.. list-table:: Mean interval in cycles
   :header-rows: 1

   * - Case
     - Before
     - After
   * - bench ``screen``
     - 431.6
     - 416.9
   * - bench ``screen_blocks``
     - 411.0
     - 400.6
   * - bench ``screen_spread``
     - 426.9
     - 411.4
   * - bench ``screen_fill`` (S6)
     - 459.8
     - 441.9
   * - bench ``screen_worst``
     - 444.5
     - 434.2
   * - bench ``workload``
     - 364.0
     - 362.2
   * - bench ``homes``
     - 382.2
     - 388.8
   * - twelve events as ``screen``, two draws
     - 430.7, 427.8
     - 416.1, 412.9
   * - S3 with 80, 100, 110, 120 stubs
     - 411.0, 422.5, 429.5, 435.3
     - 393.8, 408.3, 412.4, 420.2
   * - S6 with 80, 100, 120 stubs
     - 434.0, 448.3, 463.5
     - 431.8, 431.8, 442.7
   * - block in layer 0, 1, 2 alone
     - 435.0, 439.1, 440.3
     - 415.5, 419.7, 422.2
   * - block in layer 3 alone
     - 446.8
     - 435.2
   * - block four seeds earlier, later
     - 443.5, 440.7
     - 433.6, 430.1
   * - block without the seeds that have no lists
     - 408.0
     - 407.5

Within the bounds, ``screen_worst`` and the cases with the block in layer
3 alone or four seeds earlier still miss 432 cycles. In each, layer 3
carries the block and its half is released last, about 70 cycles after
the hand-over, because the event's last seed reads layer 3 three updates
after layer 0. The trace of ``screen_worst`` at commit 50cf9cb shows the
loop. Event 0xa7 hands over its delimiter in cycle 4314 and releases its
layer 3 half in 4385. Bank 3 is idle in 27 of those 71 cycles while the
stubs of event 0xa9 wait for the half, because the ring holds the first
seeds of event 0xa8, which have one entry each and wait for the back end.
From 4386 to 4746 bank 3 is busy in all but 2 cycles with 194 screen reads
of 0xa8 (its block included), 69 update reads and the 96 writes of 0xa9.
Event 0xa9 is admitted in 4747, only 4 cycles before 0xa8 hands over its
delimiter, and its first seed is handed over in 4765, while the back end
has no seed to start. Over eight events every bank serves 224 screen
reads, about 80 update reads and 96 writes, and is idle about 33 cycles an
event, almost all of it while a half is awaited. The screen itself is
paced by the back end at the ends of the event: its first 30 seeds and its
last 26 are handed over every 3.7 to 3.9 cycles, one grant in four, and
the block every 7 cycles. A release earlier than the last seed's chain of
updates allows would be needed, or a deeper ring, so the specification's
bounds do not ensure 432 cycles for such events.

The variants below were tried on copies of the RTL of commit 50cf9cb and
not kept. Releasing all four halves together once no node of the slot is
left gives the same ``screen_worst``, but loses the events whose block is
not in the last layer. With one count of live nodes a slot, synthesized
but not simulated, it would add 13.5 um2 to ``state_crossbar`` instead of
the 43.7 um2 of the counts by layer (Yosys, the module alone, SS LVT).
Every order of the bank's users that lets writes pass screen reads
lengthens ``screen_worst``.

.. list-table:: Interval in cycles on copies of commit 50cf9cb
   :header-rows: 1

   * - Variant
     - ``screen``
     - ``screen_worst``
     - ``screen_fill``
     - S3, 120 stubs
     - S6, 120 stubs
     - block in layer 2
     - block in layer 3
   * - as committed
     - 416.9
     - 434.2
     - 441.9
     - 420.2
     - 442.7
     - 422.2
     - 435.2
   * - all halves when no node of the slot is left
     - 420.6
     - 434.1
     - 455.4
     - 424.4
     - 456.3
     - 434.2
     - 435.2
   * - layer 0 by its count, the others when no node is left
     - 420.6
     - 434.3
     - 446.9
     - 423.4
     - 448.8
     - 434.2
     - 435.2
   * - layers 0 and 1 by their counts, the others when no node is left
     - 420.6
     - 434.2
     - 445.5
     - 424.3
     - 446.5
     - 434.2
     - 435.2
   * - writes ahead of screen reads
     - 437.4
     - 487.8
     - 522.7
     - 452.4
     - 508.3
     - 465.8
     - 489.4
   * - writes ahead while the fetch waits for an admission
     - 419.4
     - 448.6
     - 440.0
     - 429.2
     - 437.3
     - 430.1
     - 444.4
   * - writes ahead while the hand-over register waits for the back end
     - 423.8
     - 440.5
     - 455.6
     - 432.7
     - 455.8
     - 431.6
     - 442.5

Stub regions
~~~~~~~~~~~~

From commit 8d69884 each bank is a ring of 256 stubs in four
regions instead of two halves of 128, so the stubs of the event after
next need not wait for a whole half. They are written into whatever the
two older events leave free, and only the rest waits for the release of
the oldest event's region. In ``screen_worst`` each event stores 96 stubs
a layer, so 64 of the 96 are written before the layer 3 release, in the
cycles in which bank 3 stood idle before.

.. list-table:: Intake registers of the regions
   :header-rows: 1

   * - Register
     - Bits
     - Contents
   * - ``write_pointer``
     - 9
     - entry of the next stub write, with a lap bit
   * - ``free_pointer``
     - 9
     - first entry of the oldest region not yet reclaimed, with a lap bit
   * - ``region_held``
     - 4
     - region claimed and not released
   * - ``region_size``
     - 4 x 8
     - stub count of each region, written with its delimiter
   * - ``region_next``, ``region_tail``, ``region_total``
     - 2, 2, 3
     - next region to claim, oldest region not yet reclaimed, regions in use
   * - ``fill_region``, ``fill_base``
     - 2, 8
     - region and base of the event being written

The bank is full when the two pointers name the same entry on different
laps. A region is reclaimed once it is the oldest and is no longer held,
even if it was released before an older one. The write's late condition,
an update read on the bank in the same cycle, reaches only the increment
of ``write_pointer``, and the free test uses registers alone. Yosys on the
intake alone (SS LVT, the flow's ABC script, inputs at the clock edge,
no wires) still maps the path from ``update_read`` to ``write_pointer``
in 332 ps, against 243 ps from ``update_read`` to the skid buffer before,
and the arbiter alone drives ``update_read_layer`` at 316 ps. The whole
path, about 680 ps without wires against about 590, has not been timed
in a synthesis or placement of the whole design. The
assertions ``region_released_once`` and ``bank_never_overfilled`` check
that no region is released twice and that the write pointer never runs
more than a lap ahead of the free pointer. The event list still holds
two events, so an event starts only while the list has room for its
delimiter.

The table gives the mean interval on the bench at commit 8d69884
(``signoff run signoff/snowdrop_kfs.toml --only design,bench``) and for
the cases of the previous sections, made with the case generator's
functions outside the repository and run on the same testbench with
``+cases``, twelve events each (eight for S6). The cases with 128 stubs
keep 30 seeds with one entry a layer first, then 16 or 18 seeds with
seven entries in every layer, with or without 22 seeds without lists
before them, and 80 candidates, and lie within every bound. The last row
puts the block of ``screen_worst`` in layer 3 alone with 128 stubs, which
lies beyond the third bound (374 cycles).

.. list-table:: Mean interval in cycles
   :header-rows: 1

   * - Case
     - Commit 50cf9cb
     - Commit 8d69884
   * - bench ``screen``
     - 416.9
     - 371.2
   * - bench ``screen_blocks``
     - 400.6
     - 400.5
   * - bench ``screen_spread``
     - 411.4
     - 398.9
   * - bench ``screen_fill`` (S6)
     - 441.9
     - 431.9
   * - bench ``screen_worst``
     - 434.2
     - 421.7
   * - bench ``screen_layer3`` (block in layer 3 alone, 20 events)
     - 435.1
     - 424.4
   * - bench ``workload``
     - 362.2
     - 355.0
   * - bench ``homes``
     - 388.8
     - 379.7
   * - S3 with 80, 100, 110, 120 stubs
     - 393.8, 408.3, 412.4, 420.2
     - 361.1, 380.5, 392.4, 409.9
   * - S6 with 80, 100, 120 stubs
     - 431.8, 431.8, 442.7
     - 431.8, 431.8, 431.8
   * - block in layer 0, 1, 2 alone
     - 415.5, 419.7, 422.2
     - 415.5, 419.7, 418.6
   * - block in layer 3 alone
     - 435.2
     - 424.2
   * - block four seeds earlier, later
     - 433.6, 430.1
     - 421.7, 421.5
   * - block without the seeds that have no lists
     - 407.5
     - 401.2
   * - twelve events as ``screen_worst``
     - 435.0
     - 421.0
   * - 128 stubs, 16 or 18 seeds with seven entries
     - 389.7, 402.3
     - 389.7, 400.6
   * - 128 stubs, 22 seeds without lists, then 18 with seven entries
     - 419.2
     - 418.9
   * - 128 stubs, block in layer 3 alone (beyond the bounds)
     - 455.0
     - 454.6

Every case of one repeated event within the bounds now meets 432 cycles,
the worst at 424.4 (``screen_layer3``), which the bench keeps as a case of
its own. Two kinds of event in turn give up to 426.5 in the bench
(``screen_mixed``, review case S15).
With 128 stubs in a layer nothing of the event after next fits before the
release, so those cases gain little, but the screen bound leaves them
more room. ``screen_fill`` lies beyond the bounds and meets the interval
by 0.1 cycles. S6 stays at 431.8 for every stub count, because its 48
seeds without lists hold the fetch at the start of each event.

Two other changes at the cause were tried on copies of the RTL of commit
50cf9cb and not kept. A ring of 32 seed entries instead of 24 gives 415.4
cycles for ``screen_worst``, 414.4 with the block in layer 3 alone and
419.1 with it four seeds earlier, but 445.1 for ``screen_fill`` and
439.8 for the last row above. It adds eight entries of 127 flops (1,016
flops) and widens the lanes' state multiplexers from 24 to 32 inputs, and
was not synthesized. A ring of 28 entries gives 424.1 for
``screen_worst``, 425.0 with the block in layer 3 and 445.8 for
``screen_fill``. The regions cost 444 flops and about 356 um2 in all
(specification, section Size and outline).

Configuration
-------------

The slave follows the register map of the interface document. The address
phase is registered and the read data of the data phase is decoded from
that register, so reads and writes take no wait state. A write takes
effect at the end of its data phase, and a read that follows it returns
the new value. Only word transfers (``ahb_hsize`` = 2) write.

The address-phase register has no reset. While ``fabric_rst_n`` is low,
the master drives IDLE, which clears it, and ``ahb_hreadyout`` stays high.
A transfer whose address phase is taken while the internal reset is still
in force holds ``ahb_hreadyout`` low until the reset ends, and then
completes. A transfer presented in the first cycle after ``fabric_rst_n``
rises therefore sees two wait states.

If ``data_valid`` powers up set, ``ahb_hreadyout`` is low while the
internal reset is in force, and with ``ahb_hready`` taken from
``ahb_hreadyout`` the register would never load the master's IDLE. Three
flops without reset (``ready_history``) keep ``ahb_hready`` of the last three
edges, and ``data_valid`` is cleared at an edge at which ``ahb_hready`` is low
for the fourth time in a row with the internal reset in force. A transfer
taken after ``fabric_rst_n`` rises waits at most two such edges (three if
the synchronizer resolves the rise one edge late), so the clear never
reaches it. A transfer that a master presents while ``fabric_rst_n`` is
still low, against the AHB-Lite rule that a master in reset drives IDLE,
is held in the same way, and dropped at the fourth edge of its wait if
the internal reset is still in force then. ``tests/unit/ahb/run.sh`` (``make
ahb-powerup``) runs the slave and its reset synchronizer from 64 random
starts for each of two reset lengths, four address-phase edges and two
sources of ``ahb_hready``; the RTL before this change fails 20 of the 1,024
runs.

The fabric side sends its whole configuration (152 bits) in a transmit
register whenever its request equals the synchronized acknowledge, so the
transfers repeat without end. The core loads the bus when the
synchronized request differs from its acknowledge. The status record
(``APPLIED`` and the four counters of ``COUNTS``) returns to the fabric in
the same way. Both crossings use ``sync_cell``, and the request,
acknowledge and received registers of each side are cleared by that
side's reset, so a reset of either side alone ends with the core holding
the fabric's current values. Each side also synchronizes the other side's
reset port and takes nothing while it sees that port low, nor for 31 core
cycles (one fabric cycle on the status side) after it sees it rise, so
neither side loads a request or bus that the other side's reset has not
yet cleared. The core also waits 31 cycles after its own reset. The first
transfer that a side receives after its own reset (the core's take, the
fabric's accept), and the core's first take after it has seen
``fabric_rst_n`` low, only set the acknowledge, since the bus can be one
that the other side loaded before that reset; the bus of the next transfer
is loaded. ``config_valid`` stays set across a fabric reset alone, so the
core keeps fitting with the values it holds until then. After a core reset the core takes a fresh copy within 52 cycles of
the end of the reset (42 to 46 in the crossing test), and admits no event
before it has one.

Size
----

A synthesis of ``stream_front`` alone by ``tests/unit/front/synth.sh``
(Yosys mapped to the SS LVT library, SRAMs as black boxes) gives the
figures below. They are estimates before placement, and the area leaves
out the clock gates, whose cell that script does not load. The first
column is the RTL before the changes to the lanes, the landing and the
admission decision (commits 5afbd08, f0f3907 and da0136d), synthesized by
the script of commit bb3c2b6, because the earlier script stopped at the
assertions.

.. list-table::
   :header-rows: 1

   * - Item
     - Commit bc9ab54
     - Commit bb3c2b6
   * - cells
     - 42,304
     - 34,624
   * - flip-flops
     - 8,040
     - 7,732
   * - clock gates
     - 132
     - 132
   * - cell area
     - 5,679 um2
     - 5,078 um2

Verification
------------

The unit testbench (``tests/unit/front``) drives the five streams with
random gaps, takes the screened seeds with random ``seed_out_ready``, reads
every kept stub back through the update read port in competition with
random update reads, and returns ``seed_done`` for every seed. It drives
``layer_pending`` from its own queue of seeds whose stubs it has still to
read, one cycle after the read, so the halves are released as the back
end would release them. On a copy of commit 50cf9cb whose event control
released a half at the delimiter whatever ``layer_pending`` showed,
``+test=stream`` failed from cycle 2576 (``update read gave bb9ec21ce01c,
expected 47ed417bf9e6``). Screen
results are compared with vectors from ``model/arith.py``, written by
``tests/unit/front_vectors.py``. Kept stub addresses are compared as
indexes within the event, the path's address less the base of the slot's
region, and every read back takes the stub at that index. ``tests/unit/front/run.sh`` builds and runs
it, and ``tests/unit/front/synth.sh`` synthesizes the unit alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=stream``
     - 40 events with back-pressure, an empty event, an event of 131 seeds and a layer of 141 stubs, a change of windows between events, ``APPLIED`` and ``COUNTS``
   * - ``+test=screen``
     - screen rate of the 128-seed event against one trimmed list entry a cycle
   * - ``+test=reset``
     - core reset with layer 0 past a delimiter and the other streams inside the event, discard up to the delimiter, one mismatch, region allocation checked by reading back kept stubs, reset-to-ready count, configuration taken after the reset
   * - ``+test=fabric``
     - register reset values, writes, reads, halfword and unmapped writes, fabric resets after zero to five writes, a write in the first cycle after each reset, the core following each reset, a core reset alone
