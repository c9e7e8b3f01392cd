Snowdrop-KFS interface
======================

Snowdrop-KFS takes seeds and stubs from the west edge, returns one track
per seed on the east edge, passes the event marker from south to north and
holds its cuts in an AHB-Lite slave on the south edge. This document gives
what you see at the ports and registers. The behaviour behind them is in
the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1039.6 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     - configuration clock, 4.0 ns
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - south
     - configuration reset, active low
   * - ``seed_valid``, ``seed_last``
     - in
     - 1
     - core
     - west
     - seed beat valid, delimiter
   * - ``seed_data``
     - in
     - 112
     - core
     - west
     - seed word or event number
   * - ``seed_ready``
     - out
     - 1
     - core
     - west
     - seed beat accepted when high with ``seed_valid``
   * - ``stubN_valid``, ``stubN_last`` (N = 0 to 3)
     - in
     - 1
     - core
     - west
     - stub beat valid, delimiter, one stream for each search layer
   * - ``stubN_data``
     - in
     - 48
     - core
     - west
     - stub word or event number
   * - ``stubN_ready``
     - out
     - 1
     - core
     - west
     - stub beat accepted
   * - ``track_valid``, ``track_last``
     - out
     - 1
     - core
     - east
     - track beat valid, delimiter
   * - ``track_data``
     - out
     - 96
     - core
     - east
     - track word or delimiter
   * - ``track_ready``
     - in
     - 1
     - core
     - east
     - track beat taken when high with ``track_valid``
   * - ``event_sync_in``, ``event_number_in``
     - in
     - 1, 8
     - core
     - south
     - event marker from the instance to the south
   * - ``event_sync_out``, ``event_number_out``
     - out
     - 1, 8
     - core
     - north
     - event marker, one cycle later, at the same x offsets
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``
     - in
     - 1, 2, 1, 3, 1
     - fabric
     - south
     - AHB-Lite address phase
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - south
     - byte address
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - south
     - write data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1, 1
     - fabric
     - south
     - transfer done, response (always OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - south
     - read data
   * - ``scan_enable``
     - in
     - 1
     - both
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - south
     - scan chains, 0 to 14 on ``core_clk``, 15 on ``fabric_clk``

The word formats of ``seed_data``, ``stubN_data`` and ``track_data`` are in
the specification, section Streams and framing.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the block's registers. The
chip may use up to the budget outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, input and output
   * - ``seed_*``, ``stubN_*``
     - ``core_clk``
     - 470 ps
   * - ``track_*``
     - ``core_clk``
     - 520 ps
   * - ``event_*``
     - ``core_clk``
     - 380 ps
   * - ``ahb_*``
     - ``fabric_clk``
     - 2100 ps

Each port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

Stream handshake
~~~~~~~~~~~~~~~~

A beat moves at a rising edge of ``core_clk`` where ``_valid`` and ``_ready``
are both high. A sender must hold ``_valid``, ``_last`` and ``_data`` until
the beat moves. The block holds ``track_valid``, ``track_last`` and
``track_data`` the same way. Ready may fall at any edge, and no beat is
lost when it does.

Stub stream ready
~~~~~~~~~~~~~~~~~

Cycle ``c`` is the cycle that starts at edge ``c``. A stub intake keeps
the beats that have moved and that it has not yet taken, at most three. In
each cycle it takes at most one beat, the oldest, and a beat that moves at
edge ``c`` can be taken in cycle ``c``. ``stubN_ready`` is a register. At
the edge that ends a cycle it is set high when no beat is left untaken
after that cycle, or when one beat is left and ``stubN_ready`` was low in
that cycle, and it is cleared otherwise. So a stream that is taken in
every cycle runs at one beat a cycle. With a beat offered at every edge
and taken in every cycle before cycle ``c``, an intake that holds its
oldest beat from cycle ``c`` on still lets one beat move at edge ``c + 1``
and none from edge ``c + 2``, and once it takes a beat again in cycle
``d``, the next beat moves at edge ``d + 2``.

The intake holds its oldest beat in a cycle only in the cases below, and
takes it otherwise. A beat to which both rows apply is held while either
condition is true.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Beat
     - Held while
   * - first beat of an event (its first stub, or the delimiter of an
       event without stubs)
     - two events of the stream wait for admission, or four regions of the
       bank are in use
   * - stub 0 to 127 of an event
     - the 256 entries of the bank are in use, or an update read or a
       screen read uses the bank in that cycle (specification, section
       Dispatch)

The counts in these conditions are taken at the start of the cycle:

* An event waits for admission from the cycle after the intake takes its
  delimiter up to the cycle in which event control admits the event or
  discards it on a mismatch (specification, section Core reset alone).
  In the cycle after that the intake can start another event.
* The intake takes the next of the bank's four regions, in turn, when it
  takes the first beat of an event, and the region is in use from the
  next cycle. Event control releases the region when it discards the
  event, or once the event has been screened and no candidate can read the
  layer (specification, section Event control). A released region stays in
  use until it is reclaimed. Regions are reclaimed in the order in which
  they were taken, one a cycle: a region is reclaimed in the first cycle
  after its release in which every region taken before it has been
  reclaimed in an earlier cycle, and it is free from the cycle after the
  reclaim.
* A stored stub uses an entry from the cycle after it is taken, and the
  entries of a region are free from the cycle after its reclaim. Stubs
  beyond 127 of an event use no entry and are never held. A delimiter uses
  no entry either, and is held only as the first beat of an event.

A core reset ends every wait. The intake drops its untaken beats, its
waiting events and its regions, ``stubN_ready`` is low as given under
Reset, and after the reset the intake takes every beat up to and
including its next delimiter, which it discards. A fabric reset alone
changes nothing here, because admission uses the configuration that the
core already holds.

Because an event is admitted only when all five streams have delivered
its delimiter, a stub stream that is two whole events ahead of the others
holds the first beat of its next event, whatever room its bank has. So
never hold one stream back until another has run more than two events
ahead of it, because the two would then wait for each other. With the
seed stream stopped inside event ``k`` and every earlier event admitted,
for example, each stub stream delivers events ``k`` and ``k + 1``, as far
as its bank has room, and then holds the first beat of event ``k + 2``.

Reset
~~~~~

Counting the first rising edge after a reset port rises as edge 1, the
domain's internal reset ends at edge 3, the stream ready outputs rise at
edge 4 and the first beat can move at edge 5. Every ready and valid output
of the domain is low until edge 4 after the reset port rises. The stream
ready outputs fall at edge 3 after the port falls, so no beat moves while
the internal reset is in force, and ``track_valid`` falls at edge 4. The first track beat after a core reset is a delimiter with
the abort flag. Hold each reset port low for at least two cycles of its
clock.

``fabric_rst_n`` is the reset of the AHB-Lite bus, so the master drives
IDLE while it is low, as AHB-Lite requires. ``ahb_hready`` is the bus's
HREADY, which on a bus with this slave alone may be ``ahb_hreadyout``
itself. At power-up, with ``fabric_rst_n`` low, ``ahb_hreadyout`` is high
after the fourth rising edge of ``fabric_clk`` whatever the registers start
at (see the specification, section Registers without reset).

Each reset can be asserted alone. The ports then behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - Core reset alone
     - Fabric reset alone
   * - ``seed_ready``, ``stubN_ready``, ``track_valid``
     - low from edge 3 (the readies) or edge 4 (``track_valid``) after
       ``core_rst_n`` falls until edge 4 after it rises
     - unaffected
   * - ``track_last``, ``track_data``
     - no value while ``track_valid`` is low
     - unaffected
   * - ``event_sync_out``, ``event_number_out``
     - the inputs of one ``core_clk`` cycle earlier, in reset too, so the
       chain through the array is never broken
     - the inputs of one ``core_clk`` cycle earlier
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - every transfer completes with no wait state; ``ID``, ``WINDOW0`` to
       ``WINDOW3``, ``CHI2_CUT`` and ``GENERATION`` keep their values, and
       ``APPLIED`` and ``COUNTS`` keep theirs while ``core_rst_n`` is low
       and are cleared within ten ``fabric_clk`` cycles after it rises
     - ``ahb_hreadyout`` high and ``ahb_hresp`` low while ``fabric_rst_n`` is
       low (at power-up, after the fourth edge); the registers return to
       their reset values

A transfer whose address phase comes at edge 1 or 2 after ``fabric_rst_n``
rises is accepted. ``ahb_hreadyout`` is low in its data phase until the
internal reset ends, and the transfer completes at edge 4 with the
registers already at their reset values: a write takes effect and a read
returns the value after the reset. A transfer whose address phase comes at
edge 3 or later has no wait state.

At power-up, and after a scan test, hold both reset ports low together,
each for at least two cycles of its running clock, before either rises.
They may rise in any order. Until both domains have been reset, the
configuration crossing loads nothing in either direction, so ``APPLIED``
stays invalid and no event is admitted.

``scan_enable`` must be low in functional operation. After a scan test,
lower it and then reset both domains, with ``scan_enable`` low from at
least three cycles of each clock before the reset ports rise.

Registers
---------

The registers are 32-bit words on the AHB-Lite slave. ``ahb_haddr[1:0]`` is
ignored. Only 32-bit transfers (``ahb_hsize`` = 2) write, and a write of
another size is ignored. Unlisted offsets read as 0 and ignore writes.
Bits outside the listed fields read as 0 and ignore writes. Every response
is OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B465301
     - constant
   * - 0x010 + 4L
     - ``WINDOW0`` to ``WINDOW3``
     - RW
     - 0x04000200
     - [15:0] r-phi window of layer L, [31:16] r-z window, both unsigned
   * - 0x020
     - ``CHI2_CUT``
     - RW
     - 0x00000400
     - [15:0] chi-square cut, units of 1/16
   * - 0x024
     - ``GENERATION``
     - RO
     - 0
     - [7:0] count of writes to ``WINDOW0`` to ``WINDOW3`` and ``CHI2_CUT``
   * - 0x028
     - ``APPLIED``
     - RO
     - 0
     - [7:0] generation in use, [15:8] first event that used it, [16] valid
   * - 0x02C
     - ``COUNTS``
     - RO
     - 0
     - [7:0] mismatch decisions, [15:8] stubs discarded over capacity,
       [23:16] seeds discarded over capacity, [31:24] in-window stubs
       dropped beyond two, counted for each seed

``APPLIED`` is valid once a record has reached the fabric domain since the
last reset of either domain. The counters saturate at 255 and start again
from 0 after a core reset. Beats that an intake discards after a core reset, up to
and including its first delimiter, are not counted. ``APPLIED`` and
``COUNTS`` lag the core by at most ten ``fabric_clk`` cycles. They keep
their values while ``core_rst_n`` is low and are cleared within ten
``fabric_clk`` cycles after it rises.

Reads have no wait state. The address phase is registered, and the data
phase drives ``ahb_hrdata`` from that registered address. A read in the
cycle after a write to the same register returns the new value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - configuration
     - an AHB-Lite write while events are in flight
     - Each event uses one set of values, the one received when it was
       admitted. The first event with a new generation is reported in
       ``APPLIED``. Writes between two transfers are merged. An event whose
       five delimiters all move ten or more ``fabric_clk`` cycles after the
       data phase of a write uses that write or a later one, unless
       ``fabric_rst_n`` falls less than ten ``fabric_clk`` cycles after that
       data phase.
   * - stub bank of a layer
     - an update read, a screen read and an intake write in one cycle
     - The update read is served, then the screen read, then the write.
       The intake waits, and its ready falls when its buffer fills.
   * - bank regions
     - an event arriving while two events of the stream wait for
       admission, while four regions are in use, or while the bank's 256
       entries are taken
     - The intake holds the beat, as section Stub stream ready gives, until
       an event is admitted or discarded, or until the oldest region is
       released and reclaimed, which happens once its event has been
       screened and can no longer read that layer. An event's stubs follow
       the previous event's in the bank, so a third event is written as far
       as the two before it leave room.
   * - seed queue
     - a screen read and an intake write in one cycle
     - The screen read is served and the write waits.
   * - parked store
     - a parked read and a parked write
     - Never in one cycle, by the grant order.
   * - issue bus
     - several nodes ready to be granted
     - Second child, then returning node, then parked head, then new
       seed. The order changes no result.
   * - reorder buffer entry
     - results of two candidates of one seed in successive cycles
     - The second is merged with the first's result, which is forwarded.
       The order of candidates' results changes no track.
   * - reorder buffer read port
     - a result merge and the in-order drain
     - The merge is served and the drain waits.
