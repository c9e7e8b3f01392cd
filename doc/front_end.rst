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
     - pin register, skid buffer, stub bank (``sram_256x64``), event list of two events
   * - event control
     - ``event_control``
     - admission, mismatch discard, two event slots with their configuration banks
   * - stub screen
     - ``stub_screen``
     - seed fetch, eight seed entries, four screen lanes, hand-over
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
     - 4

Note that ``_ready`` is cleared by the internal reset itself, so it falls
one edge after the reset takes hold. A beat that moves at that edge is
lost with the rest of the event, which the intake drops anyway.

After every core reset each intake drops beats up to and including its
next delimiter, and from then on it stores whole events only. The
capacity of an event is 128 seeds and 128 stubs in each layer. Later data
beats of the event are taken, dropped and counted, so an oversized event
never stalls a stream.

An intake holds a beat back, with ``_ready`` falling two cycles later,
only in these cases:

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
     - both halves of the bank are in use
   * - stubs
     - stub within capacity
     - an update read or a screen read uses the bank in this cycle

Stub banks and the seed queue
-----------------------------

Each stub bank holds two halves of 128 stubs. The intake takes a half at
the first beat of an event (the delimiter, for an event without stubs),
always the lower free half, and writes stub ``i`` of the event at address
``{half, i}``. With the delimiter it records the event number, the half
and the stub count. The half stays in use until event control releases
it, when the event is discarded on a mismatch or when its slot is freed.
Halves of different layers are independent.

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
* When they differ, every head that is older than another head is
  discarded and its half released, and the mismatch counter counts one.
  Number ``a`` is older than ``b`` when ``(b - a) mod 256`` lies in 1 to
  128. Two heads that differ by exactly 128 are both discarded.

At admission the slot records the event number, its seed count and place
in the seed queue, the half and stub count of every layer, and the latest
configuration received from the fabric. When the generation of that
configuration differs from the one used by the previous admitted event
(or when it is the first event since the core reset), the generation and
the event number become the ``APPLIED`` record. ``cut_slot0`` and
``cut_slot1`` give the chi-square cut of each slot.

A slot is freed, and the five halves of its event released, once its
delimiter has been handed over and ``seed_done`` has come for every one of
its seeds. An event without seeds is freed as soon as its delimiter has
been handed over.

Stub screen
-----------

The screen fetches the seeds of the admitted events, in order, into eight
seed entries, and then the event's delimiter into an entry of its own. A
fetched seed's list of each layer is cut at the stubs stored for the event
(entries at or beyond the stub count are out of window and take no
cycle). The four lanes then take the seed together. Each lane issues one
bank read for each remaining list entry, one a cycle, and waits for a
cycle in which an update read takes its bank. The seed's issue ends in
the cycle in which the last lane issues its last entry, or after one
cycle when no lane has an entry, and the next seed starts in the cycle
after. The screen therefore takes the longest trimmed list of the seed,
at least one cycle, for each seed, plus one cycle for each delimiter,
and the pipeline below overlaps successive seeds.

.. list-table:: Lane pipeline (cycle of the bank read = 0)
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - bank address
   * - 1
     - stub from the bank into a register
   * - 2
     - slope times radius, as three 18 x 4 partial products
   * - 3
     - sum of the partial products, shifted down by 12
   * - 4
     - intercept added and saturated, giving the projection
   * - 5
     - residual against the window of the slot's configuration
   * - 6
     - first two hits kept and later hits counted, and at the seed's end its path and candidates written to its entry

A seed entry is handed over on ``seed_out_*`` once its result is written,
in fetch order, and the delimiter of an event follows its last seed.
``seed_out_path`` has the layout of the node word's path field. A layer
without a kept stub has code 7. Only the last two layers that keep two
stubs are parting layers, whose code is the distance from the first kept
stub to the second (1 to 6). Every other layer with a kept stub has code
0 and its first stub. ``seed_out_candidates`` is 0 without a kept stub,
else 1, 2 or 4 for zero, one or two parting layers. The state, path and
candidates of a delimiter carry no meaning.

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
rises therefore sees two wait states. Note that a transfer presented
while ``fabric_rst_n`` is still low is held in the same way, against the
AHB-Lite rule that a master in reset drives IDLE.

The fabric side sends its whole configuration (152 bits) in a transmit
register whenever its request equals the synchronized acknowledge, so the
transfers repeat without end. The core loads the bus when the
synchronized request differs from its acknowledge. The status record
(``APPLIED`` and the four counters of ``COUNTS``) returns to the fabric in
the same way. Both crossings use ``sync_cell``, and the request,
acknowledge and received registers of each side are cleared by that
side's reset, so a reset of either side alone ends with the core holding
the fabric's current values. After a core reset the core takes a fresh
copy within 16 cycles of the end of the reset, and admits no event before
it has one.

Size
----

A synthesis of ``stream_front`` alone with Yosys, mapped to the SS LVT
library with the SRAMs as black boxes, gives the figures below. They are
estimates before placement. The eight 12 x 18 multiplications of the
screen lanes take about half of the logic.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - cells
     - 25,858
   * - flip-flops
     - 5,238
   * - clock gates
     - 27
   * - cell area
     - 3,623 um2

Verification
------------

The unit testbench (``tests/unit/front``) drives the five streams with
random gaps, takes the screened seeds with random ``seed_out_ready``, reads
every kept stub back through the update read port in competition with
random update reads, and returns ``seed_done`` for every seed. Screen
results are compared with vectors from ``model/arith.py``, written by
``tests/unit/front_vectors.py``. ``tests/unit/front/run.sh`` builds and runs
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
     - core reset with layer 0 past a delimiter and the other streams inside the event, discard up to the delimiter, one mismatch, half allocation checked by reading back kept stubs, reset-to-ready count, configuration taken after the reset
   * - ``+test=fabric``
     - register reset values, writes, reads, halfword and unmapped writes, fabric resets after zero to five writes, a write in the first cycle after each reset, the core following each reset, a core reset alone
