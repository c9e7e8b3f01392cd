Snowdrop-KFS verification
=========================

The top-level testbench (``tb/snowdrop_kfs_tb.sv``, module
``snowdrop_kfs_tb``) drives Snowdrop-KFS through its ports only. It reads
the vectors that ``tests/gen_cases.py`` writes with the reference model
under ``tests/cases/CASE/``, sends the seed stream and the four stub
streams, and compares every beat of the track stream bit for bit with the
model's tracks, in seed order, delimiters included. It configures the
block over AHB-Lite, checks the register map and the event marker, and
checks the handshake and reset rules of the interface document at every
edge. The AHB-Lite protocol checker is ``tb/ahb_lite_checker.sv``.

Running the testbench
---------------------

``signoff`` builds the testbench with Verilator (``--binary --timing``)
and runs it from the project root once for each entry of the bench's
plusargs in ``design.json``, with ``+period_ns`` of ``core_clk`` added
last. A run passes when its last line is ``BENCH PASS``. Every run prints
a line for each event that leaves, each reset, each configuration switch
and each new ``APPLIED`` record, so you can follow it in the log.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
     - Default
   * - ``+test=NAME``
     - run to perform, from the table of runs below
     - ``basic``
   * - ``+seed=N``
     - seed of the testbench's own random streams (gaps, stalls, times)
     - 1
   * - ``+period_ns=T``
     - ``core_clk`` period; ``fabric_clk`` is always 4.0 ns, started at a
       phase that depends on the seed
     - 1.0396
   * - ``+case=NAME``
     - case folder, to run a test on other vectors; several names
       separated by commas are sent one after another in one pass, each
       as a group of events with its own interval
     - set by the test
   * - ``+cases=DIR``
     - folder that holds the cases
     - ``tests/cases``
   * - ``+repeat=N``
     - number of passes through the case's events
     - set by the test
   * - ``+short_reset=N``
     - rising edges that ``core_rst_n`` spans in the second reset of
       ``core_reset``
     - 1

Streams
~~~~~~~

Each sender starts with one delimiter numbered one below the case's first
event, because every intake drops beats up to and including its first
delimiter after a core reset. A sender holds ``_valid``, ``_last`` and
``_data`` until its beat moves, and drives random data while ``_valid`` is
low. Delimiters carry the case's junk in their upper bits. A test can pass
through the case more than once, and events are then counted over the
passes. The senders do not start until the configuration has been written
and given 100 ``fabric_clk`` cycles to cross.

Tracks
~~~~~~

After every core reset the first track beat must be the abort delimiter
(``track_data`` = 0x100, ``track_last`` high). The testbench then finds
the event at which the track stream resumes by replaying the admission
rule of the specification on the first whole event that each intake
stored after the reset, and expects every later event in order. An event
that a test makes the block discard on mismatch is skipped in the
expected stream.

With two configuration sets (``config.hex`` with ``tracks.hex``, and
``config_b.hex`` with ``tracks_b.hex``), the testbench keeps a copy of the
registers and the set behind each generation number. It reads ``APPLIED``
continuously, ahead of any queued write, and compares the tracks of each
event at the end of the run under the set of the generation that
``APPLIED`` named for the events from that one on. A generation written
halfway through a switch between sets (for example new windows with the
old cut) has no expected tracks, so events that took one are not
compared, and the run says how many tracks that left out. After a fabric
reset the testbench rewrites ``CHI2_CUT`` with its own value until
``GENERATION`` has passed the number in use before the reset, so that one
generation number never names two sets at the same time.

Checks
------

Every run applies these checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - tracks
     - every beat equal to the expected beat, no beat after the last
       event, every event out by the end of the run, every sender done
   * - track handshake
     - ``track_valid``, ``track_last`` and ``track_data`` held while
       ``track_valid`` is high and ``track_ready`` low
   * - reset
     - every ``_ready`` output and ``track_valid`` low when sampled from
       edge 4 after ``core_rst_n`` falls until the internal reset ends;
       every ``_ready`` low at edge 4 and high at edge 5 after
       ``core_rst_n`` rises
   * - event marker
     - ``event_sync_out`` and ``event_number_out`` equal to the inputs one
       ``core_clk`` cycle earlier, in reset too; ``core_reset`` also fails
       unless the marker was checked during a core reset alone and in the
       three cycles after each core reset, and ``fabric_reset`` unless it
       was checked during a fabric reset alone and right after it
   * - AHB-Lite
     - ``ahb_hresp`` low at every edge; ``ahb_hreadyout`` high except in
       the data phase of a transfer whose address phase came at edge 1
       or 2 after ``fabric_rst_n`` rose, and then high again by edge 4;
       read data equal to the register copy
   * - registers
     - reset values, ``GENERATION`` counting only 32-bit writes to
       ``WINDOW0`` to ``WINDOW3`` and ``CHI2_CUT``, ``APPLIED`` zero before
       the first event and naming the right generation and event after
       it, ``COUNTS`` at the end of the run
   * - ``COUNTS``
     - seeds and stubs over capacity and in-window stubs dropped beyond
       two, computed from the vectors with the screen rule of the
       specification and compared with ``counts.hex`` when the case is
       loaded; the mismatch count between the number of discard decisions
       and the number of discarded heads
   * - event interval
     - in ``screen`` and ``workload``, the mean interval of every case at
       most 432 ``core_clk`` cycles (see Event interval)
   * - watchdog
     - no beat moved for 20,000 ``core_clk`` cycles, or 2 ms of simulated
       time, fails the run; a run stops after 20 errors

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 14 18

   * - Run
     - Case
     - Stimulus and what it checks
     - Review findings
     - Other cases
   * - ``+test=basic +case=basic,bounds``
     - ``basic``, ``bounds``
     - Register map: a write and a read of every register, writes to
       read-only and unlisted offsets, byte and halfword writes, an idle
       transfer and one to another slave, a read in the cycle after a
       write. Streams without gaps. The last event ends with a seed of
       steep slope whose layer 1 list holds, after its own stub, stubs
       8 units inside both edges of the phi window, at a radius whose
       second Booth digit is +1, so that an error in a partial product of
       lane 1 moves one of them across the edge. Then, in case ``bounds``, stubs on every window bound and
       one unit beyond it, each ahead of a true stub in its list, so that
       each window decision on a bound changes the track's candidate
       number (see Mutants).
     - R11
     - register map
   * - ``+test=parting``
     - ``parting``, two passes
     - Parting layers and tie-breaks, 30% ``track_ready`` stalls and
       stalls of 20 to 300 cycles.
     - R3, R4
     -
   * - ``+test=empty``
     - ``empty``
     - Events with no seeds and with no stubs, seeds with empty lists.
       The seed stream stops for 500 cycles in the middle of an event.
     - R9
     -
   * - ``+test=homes``
     - ``homes``
     - 64 seeds with two in-window stubs in layer 1, then mixed events,
       so that parked grants run back to back, then a sweep of every
       reciprocal-table index in every worker (see Coverage).
     - R1 (and traffic for the RTL assertions of R5 and R6)
     -
   * - ``+test=capacity``
     - ``capacity``
     - Events over 128 seeds, over 128 stubs in layer 0, and over 128
       stubs in every layer at once, where the only hit of one seed is
       stub 0 of each layer and the stubs beyond 127 lie in the window of
       another seed whose lists reach past index 127. 10% ``track_ready``
       stalls. ``COUNTS`` capacity fields.
     -
     - S1
   * - ``+test=random +seed=1``
     - ``random``
     - Random gaps of 30% on all five inputs, 30% ``track_ready`` stalls
       and long stalls, ``APPLIED`` read continuously. Event numbers wrap
       from 255 to 0, delimiters carry junk, states saturate. Two seeds of
       every event that has seeds take their state and radii from the
       whole range, so the worker multipliers see operands with every bit
       free. In the last event, 36 seeds have seven-entry lists in layer 1
       that start with two in-window stubs (for the shortest reset of
       ``core_reset``), and the event ends with a layer-1 list of three
       in-window stubs and then a list of one, so that lane 1 is idle with
       both lists behind it while the updates of these seeds read bank 1
       (see Mutants).
     - R4
     -
   * - ``+test=screen +case=screen,screen_blocks,screen_spread``
     - ``screen``, ``screen_blocks``, ``screen_spread``
     - The screen cases that meet the interval, 20 events each, sent one
       case after another with ``track_ready`` always high and no gaps
       (see Event interval).
     -
     - S3, S7
   * - ``+test=screen +case=screen_fill,screen_worst,screen_layer3``
     - ``screen_fill``, ``screen_worst``, ``screen_layer3``
     - The screen cases at and beyond the third bound, in a run of their
       own. All three missed the interval until the stub regions of
       commit 8d69884.
     -
     - S6, S12
   * - ``+test=config +seed=1``
     - ``config``, three passes
     - One stub layer leaves out an event, so that its heads are discarded
       on mismatch and the next two admitted events share a slot parity;
       the configuration switches while the first of them is in flight.
       Then switches between the two sets and fabric resets at random
       times. Gaps and stalls of 10%.
     - R10
     - D1
   * - ``+test=core_reset +seed=3``
     - ``random``, three passes
     - Four core resets. Before the first, the streams stop at different
       places: seeds and layer 0 inside event k, layer 1 just past its
       delimiter, layer 2 just before it, layer 3 inside event k + 1. The
       senders drop ``_valid`` in reset and offer their next beat in the
       first cycle after the internal reset ends, and it must move at
       edge 5. The second is the shortest reset that the specification
       allows, ``core_rst_n`` low across one rising edge, in mid-screen,
       with the same check of the first beats. The senders stop before the
       last event of the first pass until every earlier event has left,
       and the reset comes 30 to 200 cycles after the last of that event's
       delimiters, while lane 1 reads its seven-entry lists and holds kept
       stubs. The third comes once an event has left after the second,
       with layer 0 a whole event behind: seeds, layers 1 and 2 inside
       event j, layer 3 just before its delimiter and layer 0 just before
       the delimiter of event j - 1. Only layer 0's head is discarded, and
       event j + 1 must follow the abort delimiter. The fourth comes at a
       random time with the senders running, once an event has left after
       the third. When each reset starts, the ``ID``, ``WINDOW``,
       ``CHI2_CUT`` and ``GENERATION`` registers are read, each with no
       wait state. Abort delimiter, resumed events bit-exact, event marker
       in and right after each reset, ``APPLIED`` and ``COUNTS`` after the
       last reset.
     - R8
     - S2, S5
   * - ``+test=fabric_reset +seed=4``
     - ``config``, two passes
     - The senders hold the delimiters of the next event while one event
       is in flight, and the fabric is reset or the set switched. The
       first transfer after each reset has its address phase at edge 1,
       2, 3 or 4 after ``fabric_rst_n`` rises, a write then a read or a
       read then a write, and every one must complete with the right
       data, by edge 4 for an address phase at edge 1 or 2 and with no
       wait state later. The event marker is checked during each reset
       and right after it. The write carries a value that differs from the reset value
       in every stored bit, is read back, and is then undone by a write of
       the reset value. One reset follows another within a few cycles. After some
       resets the set in force before is restored and after others the
       reset values stay, and ``APPLIED`` must name the released event
       with the final generation each time. Tracks keep flowing.
     - R11
     - S4
   * - ``+test=workload``
     - ``workload``
     - Twelve worst-case events (80 seeds, four updates each, lists of
       two or three entries, screen time 191 to 202 cycles by the rule of
       the specification, 80 stubs a layer) with ``track_ready`` always
       high and no gaps. Prints
       ``FIGURE event_interval_cycles N``, the mean interval in
       ``core_clk`` cycles between the delimiters of successive events
       with the first interval left out, rounded up. It is also the power
       workload.
     - R2
     -

R5, R6 and R7 are internal to the pipeline and are checked by the RTL's
own assertions while these runs give them traffic. R12 is an IR-drop
matter and has no run here.

Results
-------

.. list-table:: Runs at commit c8126aa (RTL of commit 9eae8c1), from ``signoff run signoff/snowdrop_kfs.toml --only design,bench --out build/signoff/bench -j 4``
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - ``basic``
     - pass
     - 0.09 s
   * - ``parting``
     - pass
     - 0.19 s
   * - ``empty``
     - pass
     - 0.14 s
   * - ``homes``
     - pass
     - 1.28 s
   * - ``capacity``
     - pass
     - 0.21 s
   * - ``random``
     - pass
     - 0.25 s
   * - ``screen``, cases ``screen``, ``screen_blocks``, ``screen_spread``
     - pass, mean intervals 431.6, 411.0 and 426.9 cycles
     - 1.31 s
   * - ``screen``, cases ``screen_fill``, ``screen_worst``
     - fail, mean intervals 459.8 and 444.5 cycles, listed in
       ``signoff/pending``
     - 1.60 s
   * - ``config``
     - pass
     - 0.55 s
   * - ``core_reset``
     - pass
     - 0.62 s
   * - ``fabric_reset``
     - pass
     - 0.37 s
   * - ``workload``
     - pass, ``event_interval_cycles`` 364 (mean 364.0)
     - 0.29 s

The twelve runs take about 6.9 s together, and the bench check with its
Verilator build 46 s. ``signoff`` gives the bench OPEN, 15 of 16 items,
with the one failing run on the pending list. With that run in
``design.json``, ``signoff`` runs neither coverage nor mutants (see
Coverage and Mutants).

At commit 60ad80a, with the case ``bounds`` and the lagging layer's
reset, ``signoff run signoff/snowdrop_kfs.toml --only design,bench -j 2
--out build/bench`` gave the design PASS and the bench OPEN again, 15 of
16 items, with every run but the listed one passing and
``event_interval_cycles`` 363. While a flow run shared the machine, the
twelve runs took 15.6 s together, ``basic`` 0.48 s and ``core_reset``
1.91 s of it, and the check 98 s.
At commit 8d69884, with the stub regions and the case
``screen_layer3``, the same command with ``-j 3`` passes all 16 items of
the bench in 53 s. The twelve runs take 11.5 s together, the two screen
runs 2.6 and 2.7 s of it, and every mean interval is in the table of
section Event interval, with ``homes`` at 379.7 cycles and ``workload``
at 355.0 (``event_interval_cycles`` 355).

In ``core_reset`` the three resets held ``core_rst_n`` low for 6, 1 and 11
cycles. The shortest came 150 cycles after the last delimiter of event
24 (0x12) had moved, with four of its tracks out. After each of them the
ready outputs and ``track_valid`` were low from edge 4, the beats offered
in the first cycle after the reset moved at edge 5, and the abort
delimiter and the resumed events matched. The marker was checked in 32
cycles of core reset alone and in 12 cycles right after a reset, and the
56 AHB-Lite transfers, the reads made while the core was in reset among
them, had no wait state. Since commit 60ad80a the run has a third reset
with layer 0 a whole event behind, and three passes (see Mutants). In the
bench run of that commit its four resets held ``core_rst_n`` low for 6, 1, 11 and 8 cycles, the
marker was checked in 43 cycles of core reset alone and 15 right after,
and the 63 transfers had no wait state. In ``fabric_reset``
the first transfers after the five resets waited 2, 1, 2, 0 and 0 cycles,
and the marker was checked in 101 cycles of fabric reset alone. Before
commit 8a157a7 the senders that a reset holds were released one cycle
after the hold was set, by the rise of the previous reset, so the check
that the first beat after a reset moves at edge 5 was not made. The
shortest reset showed the fault. A copy of the testbench that left layer
3 paused before the last event of the first pass failed ``core_reset``
with ``the delimiters of event 24 were not all sent in 20000 cycles``,
so the shortest reset is never skipped without a failure.

Each check above was seen to fail once. A wrapper that forced one fault
at the ports of the design for each run gave a failing run for a flipped
track bit, a wrong delimiter number, a late event marker, ``ahb_hresp``
high, ``ahb_hreadyout`` low outside the reset case, wrong read data of
``GENERATION``, ``APPLIED`` and ``COUNTS`` (at reset and at the end), a
ready that rose one edge late, ``track_valid`` dropped and ``track_data``
changed before the beat was taken, a missing abort delimiter, a stalled
track stream, a lost write bit and an extra track beat. A changed
``counts.hex`` failed the check of the vectors. The wrapper is not kept.
A copy of the configuration registers that held ``ahb_hreadyout`` low one
cycle longer after a fabric reset failed ``fabric_reset`` with ``hreadyout
still low at edge 4 after fabric_rst_n rose`` (4 errors), and a copy of the
event marker with a synchronous core reset failed ``core_reset`` on the
marker from edge 5 on. Both copies were built in the build folder and are
not kept. A copy of the configuration registers that wrote the reset value for a
transfer held through the fabric reset failed ``fabric_reset`` on the read
back, and a stub intake that stored stubs beyond 127 over the start of its
half failed ``capacity`` on the first track of the event that overflows
every layer.

Event interval
--------------

The testbench measures the event interval at the track port. It records
the ``core_clk`` cycle at which each event's track delimiter leaves, and
for every case of a run it prints the mean interval between successive
delimiters of that case, with the case's first interval left out, because
that one holds the filling of the pipeline or the change from the case
before. In ``screen`` and ``workload`` a case whose mean is above 432
cycles fails the run with ``ERROR ... mean interval N cycles is above
432``. Successive events alternate between the two event slots, and a
mean over an odd number of intervals would lean towards one of them, so
every screen case has 20 events and the mean takes 18 intervals.

``tests/gen_cases.py`` prints each event's screen time by the rule of the
specification's section Capacities, the same with the largest stored stub
count of a layer, and whether the event lies within the bounds of that
section.

.. list-table:: Screen cases, runs at commit e09ec73 (RTL of commit 9eae8c1), the same at commit c8126aa, at commit 50cf9cb and at commit 8d69884
   :header-rows: 1
   :widths: 14 34 12 8 10 10 12

   * - Case
     - Events of the case
     - Screen time, with stubs
     - Within the bounds
     - Mean interval
     - At 50cf9cb
     - At 8d69884
   * - ``screen``
     - review case S3: 80 seeds in four blocks of 20, each block with
       seven entries in one layer and one in the others, 12 seeds with a
       second in-window stub (92 candidates), 83 or 84 stubs a layer
     - 303 to 308, 388 to 393
     - no
     - 431.6, pass
     - 416.9, pass
     - 371.2, pass
   * - ``screen_fill``
     - review case S6: 48 seeds without lists, then S3 with one
       candidate a seed, 120 stubs a layer
     - 356, 476
     - no
     - 459.8, fail
     - 441.9, fail
     - 431.9, pass
   * - ``screen_blocks``
     - review case S7: 88 seeds in four blocks of 22 with seven entries in
       one layer, two seeds of each block without an in-window stub, two
       seeds on every track, 40 stubs a layer, 80 candidates
     - 340, 380
     - no
     - 411.0, pass
     - 400.6, pass
     - 400.5, pass
   * - ``screen_spread``
     - 22 seeds without lists, then 80 seeds with two or three entries in
       every layer, 224 entries and 96 stubs a layer, 80 candidates
     - 246, 342
     - yes
     - 426.9, pass
     - 411.4, pass
     - 398.9, pass
   * - ``screen_worst``
     - 30 seeds with one entry a layer, 22 without lists, 24 with seven
       entries in every layer and 26 with one, 224 entries and 96 stubs a
       layer, 80 candidates
     - 246, 342
     - yes
     - 444.5, fail
     - 434.2, fail
     - 421.7, pass
   * - ``screen_layer3``
     - as ``screen_worst``, but the seven-entry lists in layer 3 alone, 224
       entries in layer 3 and 80 in the others, 96 stubs a layer, 80
       candidates
     - 246, 342
     - yes
     -
     - 435.1, fail (run on that RTL when the case was added)
     - 424.4, pass
   * - ``workload``
     - 80 seeds with two or three entries a layer, 80 stubs a layer
     - 191 to 202, 271 to 282
     - yes
     - 364.0, pass
     - 362.2, pass
     - 355.0, pass

``screen_worst`` was built from the specification's count for the third
bound. An event on the bound keeps every bank as busy as the entry and
bank bounds allow (224 reads, 96 stub writes and 80 update reads a layer),
spends the 22 cycles that are left on seeds without lists, and reads its
longest lists when the stubs of the event after next could start to be
written, about 100 cycles after the screen of the event before has
ended. ``screen_spread`` spreads its lists evenly and meets the interval.
``screen_worst`` reads 168 entries of every bank in one block that starts
about 52 cycles into the screen. Cases that moved this block by whole
seeds (20 to 36 seeds with one entry ahead of the seeds without lists,
written outside ``tests/cases`` and not kept) gave mean intervals from
429.8 to 447.0 cycles over 10 events on the RTL of commit 9eae8c1. The
longest came with 30 seeds ahead, which is the case kept.

The two cases that miss were each sent alone to a copy of the testbench,
not kept, that printed the cycle of every stub delimiter and of the
fourth stub beat of each event.

* In ``screen_worst`` the fourth stub beat of each event moves within 2
  cycles before to 6 cycles after the track delimiter of the event two
  before it, so the stub intakes wait for that event to release its
  halves. The remaining stubs then take 349 to 357 cycles, because the
  block of seven-entry lists (seeds 52 to 75) holds all four banks, and
  the event is admitted only after its last stub. The intervals alternate
  between 432 to 443 and 449 to 456 cycles. The count behind the third bound gives
  246 + 96 + 80 + 10 = 432 cycles for this case, so the design spends
  about 13 cycles an event more than that count, and the latencies that
  the count uses (the release of a half 28 cycles after the last update
  read, 10 cycles from the last stub written to the next event's first
  read, the 11-cycle refill) should be compared with the RTL.
* In ``screen_fill`` the fourth stub beat of each event moves 178 to 180
  cycles after the track delimiter of the event two before, and the
  remaining stubs take 173 to 177 cycles. The 48 seeds without lists
  cost 48 fetch cycles an event, and the 120 stubs a layer wait for
  cycles that the lanes' seven-entry blocks leave free. Each bank carries
  200 reads, 80 update reads and 120 writes in an interval of about 460
  cycles. The case lies beyond the third bound (476).

From commit 50cf9cb each layer's stub half is released as soon as the
event cannot read that layer again, instead of with the slot. The stubs
of the event after next then start 1 to 70 cycles after the hand-over of
the delimiter instead of 107, depending on the layer, and every screen
case gains 10 to 18 cycles (last column). ``screen_worst`` still misses
by 2.2 cycles, because its last layer is released last and is loaded as
heavily as the others. The front end document, section Release by layer,
gives the trace and cases with the block in one layer.

At commit 9eae8c1, ``screen`` met the interval by 0.4 cycles. Over 10 events it gave 432.4
and over 40 events (the case sent four times) 429.0, on the RTL of commit
9eae8c1, so the margin is within the spread of the measurement.

The check was seen to fail on ``screen_fill`` and ``screen_worst``, which
is the run listed in ``signoff/pending``. Its log ends with::

    [20238.5 ns] case screen_fill: 20 events, delimiters at core cycles 1426 to 10131, mean interval 459.8 cycles
    [20238.5 ns] ERROR screen: case screen_fill: mean interval 459.8 cycles is above 432
    [20238.5 ns] case screen_worst: 20 events, delimiters at core cycles 10564 to 19025, mean interval 444.5 cycles
    [20238.5 ns] ERROR screen: case screen_worst: mean interval 444.5 cycles is above 432
    BENCH FAIL

The checks of a run with several cases were each seen to fail on the
bench of commit e09ec73 with ``+test=screen`` and these case lists:
``screen_worst,random`` (another configuration), ``screen_worst,config``
(two configuration sets), a missing folder, an empty name after a comma,
two cases with ``+repeat=2``, ``parting,screen_worst`` (a case of two
events), ``parting`` alone (no interval measured), and ``screen_blocks``
with ``screen_worst`` from a copy of the cases in which ``counts.hex`` of
``screen_worst`` was changed.

Coverage
--------

``signoff run signoff/snowdrop_kfs.toml --only coverage -j 4`` builds the
testbench with Verilator line coverage, runs every bench run and counts
every line and branch of the RTL, with all instances of a module counted
as one. It needs 90% of each. ``signoff`` judges toggles only in RTL
without procedures, and every module here has them, so it gives no toggle
figure. No exclusion is needed.

At commit 8d69884 every bench run passes, and ``signoff run
signoff/snowdrop_kfs.toml --only coverage,mutants -j 3`` gives 100% of
lines and 100% of branches with all twelve runs, with no exclusion. Six
points in constant functions or in code that constants switch off are
not counted.

At commit 917fc0b, ``signoff run signoff/snowdrop_kfs.toml --only
design,bench,coverage,mutants --out build/signoff/function -j 4`` gives
1238 of 1240 lines (99.8%) and 476 of 477 branches (99.8%), with no
exclusion. The two lines and the branch not reached are the power-up
clear of the AHB-Lite address phase (``config_regs.sv`` lines 56 and 57),
which the bench cannot reach: its runs start from zeros and tie
``ahb_hready`` to ``ahb_hreadyout``, so ``ahb_hready`` is never low at four
edges in a row in the reset. ``make ahb-powerup`` (section Limits,
the bullet on the AHB-Lite power-up case) reaches it from random starts; its
figures are not counted here.

``signoff`` counts coverage only when every run passes. From commit
84d8cce to the stub regions the run of ``screen_fill`` and ``screen_worst`` failed, so with
``design.json`` as committed the check stopped with ``error run: run
test=screen,case=screen_fill,screen_worst of snowdrop_kfs_tb does not
pass`` and stands in ``signoff/pending``. To measure the ring screen
anyway, coverage and mutants were run at commit c8126aa on a working copy
of ``design.json`` without that one run, which was not committed::

    signoff run signoff/snowdrop_kfs.toml --only design,bench,coverage,mutants \
        --out build/signoff/trial_c8126aa -j 4

The other eleven runs reached 1061 of 1061 lines and 427 of 427 branches
(100%) of the RTL of commit 9eae8c1, with no exclusion. The same command
on an export of commit 53102e4, after the copies of the arbiter's and the
reorder buffer's selects, reached 1178 of 1178 lines and 453 of 453
branches, and on an export of commit ed7b77c, after the decoded registers
and copies of the workers and the crossbar, 1215 of 1215 lines and 464 of
464 branches (1217 of 1217 and 466 of 466 at commit bcc139e). The table
below
is the last run with every bench run in, at commit 8a157a7 on the RTL
before the ring screen.

.. list-table:: Coverage on the RTL of the freeze, last run at commit 8a157a7
   :header-rows: 1

   * - Figure
     - Before the table sweep
     - With the table sweep
   * - lines
     - 1007 of 1007 (100%)
     - 1007 of 1007 (100%)
   * - branches
     - 395 of 395 (100%)
     - 395 of 395 (100%)
   * - toggles
     - not judged
     - not judged

Reciprocal table
~~~~~~~~~~~~~~~~

Line coverage counts the decode of ``recip_table`` as one line, so it
cannot tell you which of the 256 entries a run reads. Every worker has its
own table in each projection, and a wrong entry changes only the slots
that the schedule gives that worker. The ``homes`` case therefore ends
with a table sweep of 34 events (3,357 seeds, 13,428 updates). The
innovation variance of an update depends only on the radii of the layers
before it, so ``tests/gen_cases.py`` picks radius sequences that reach
every table index in at least 32 updates of each projection. It places
each stub so that the increment of each projection is about 150 to 450
(units of 1/16), which lets a wrong entry show in the track.

The indexes were counted in a separate build of the testbench, which is
not kept, that recorded the index loaded into multiplier 1 in cycle 6 of
every valid slot of each datapath. For every case that runs under one
configuration, the model gives the same set of indexes.

.. list-table:: Table indexes reached in each worker, of 256
   :header-rows: 1

   * - Stimulus
     - r-phi
     - r-z
   * - eleven runs, before the sweep
     - 147 to 165
     - 214 to 224
   * - ``homes`` alone, with the sweep
     - 256
     - 256

Bits 0 to 7 of an entry are mostly absorbed by the Newton step, because
the error of ``y1`` is about the square of that of ``y0``, so a change
there often leaves every track as it was. In the model, inverting bit 11
or above of any entry changes at least 4 tracks of ``homes`` in each
projection. On the vectors before the sweep, inverting bit 11 left every
track of ``homes``, ``random``, ``workload`` and ``config`` unchanged for
most entries, in each of those cases.

Mutants
-------

``signoff run signoff/snowdrop_kfs.toml --only mutants -j 4`` draws 30
mutants over all modules and 20 in control logic, and needs 26 and 14 of
them caught. Like coverage, it runs only when every bench run passes, so
from commit 84d8cce to the stub regions it stopped with ``error run: with no mutant on, run
test=screen,case=screen_fill,screen_worst of snowdrop_kfs_tb does not
pass`` and stands in ``signoff/pending``. The figures of commit c8126aa
and later below come from runs with the working copy of ``design.json``
given under Coverage, which leaves that one run out. The last one ran in
a clone of commit 60ad80a with that copy::

    signoff run signoff/snowdrop_kfs.toml --only mutants -j 2 --out build/mut

It caught 26 of 30 (86.7%) and 18 of 20 (90%), both over the bars, with
the same draw as at commit c09e523. Its only failing item was the pending
row, which the working copy leaves with nothing to fail.

.. list-table::
   :header-rows: 1

   * - Commit
     - Caught, all modules
     - Caught, control
     - Survivors
     - Run
   * - 8a157a7 (RTL of the freeze)
     - 26 of 30
     - 18 of 20
     - six, in the table below
     - ``--only mutants``, every bench run in, 416 s
   * - 9eae8c1 (ring screen)
     - 26 of 30
     - 16 of 20
     - 3, 8, 15, 19 (all), 91, 94, 95, 105 (control)
     - ``--only lock,design,bench,coverage,mutants``, before the screen
       cases were added
   * - c8126aa (RTL of commit 9eae8c1)
     - 26 of 30
     - 18 of 20
     - 3, 8, 15, 19 (all), 91, 94 (control)
     - working copy without the failing run, 476 s
   * - c09e523 (RTL fixes for flow run 7's paths)
     - 24 of 30
     - 18 of 20
     - 4, 6, 9, 15, 19, 26 (all), 91, 94 (control)
     - working copy without the failing run, 540 s
   * - 60ad80a (RTL of commit c09e523, cases ``bounds`` and the lagging
       layer's reset)
     - 26 of 30
     - 18 of 20
     - 4, 9, 15, 19 (all), 91, 94 (control)
     - ``--only mutants -j 2``, working copy without the failing run, 835 s
   * - 53102e4 (copies of the arbiter's and reorder buffer's selects)
     - 24 of 30
     - 18 of 20
     - the eight of commit c09e523 (``signoff/pending``), numbered 4, 6,
       9, 15, 19, 26 (all), 91, 94 (control) in this draw; the one mutant
       drawn in the changed code, ``half_open[1]`` stuck at 0 in
       ``reorder_buffer.sv``, is caught by ``capacity``
     - working copy without the failing run, 710 s
   * - 8d69884 (stub regions)
     - 25 of 30
     - 18 of 20
     - 4, 9, 15, 19, 26 (all), 91, 94 (control)
     - ``--only coverage,mutants -j 3``, every bench run in, 622 s
   * - 499a043 (edge seed of ``basic``)
     - 26 of 30
     - 18 of 20
     - 4, 9, 15, 19 (all), 91, 94 (control)
     - ``--only design,bench,coverage,mutants -j 3``, 676 s for the
       mutants
   * - ed7b77c (decoded registers and copies of the workers and the
       crossbar)
     - 26 of 30
     - 18 of 20
     - 4, 9, 15, 19 (all), 91, 94 (control), those of commit 60ad80a; the
       four mutants drawn in the changed code (a table entry's select
       stuck at 1, a bit of the index decode stuck at 0, ``!from_issue``
       stuck at 0 in the parting mark, and ``merged_valid &&
       !merged_failed`` stuck at 1 in ``return_continue``) are caught by
       ``basic``, ``random``, ``parting`` and ``empty``
     - working copy without the failing run, 702 s
   * - bcc139e (the slot's layer loaded on a grant)
     - 26 of 30
     - 18 of 20
     - the same draw and survivors as at commit ed7b77c
     - working copy without the failing run, 703 s
   * - 917fc0b (power-up clear of the AHB-Lite address phase)
     - 26 of 30
     - 18 of 20
     - 4, 9, 15, 19 (all), 91, 94 (control), those of commit ed7b77c;
       survivor 9 is now at ``config_regs.sv:71``, and no mutant was drawn
       in the new lines
     - ``--only design,bench,coverage,mutants -j 4`` (bench 16 of 16,
       coverage 3 of 3), 607 s for the mutants
   * - c71293f (the configuration and status crossings after one side's
       reset)
     - 26 of 30
     - 18 of 20
     - 4, 9, 16, 19 (all), 91, 94 (control): those of commit 917fc0b,
       with the clock gate's test enable numbered 16 where it was 15; the
       one mutant drawn in the crossing's reset logic
       (``u_fabric_reset_sync.q`` stuck at 0, number 14) is caught by
       ``parting``
     - ``make signoff-function`` (``--only
       lock,design,bench,coverage,mutants -j 4``; bench 16 of 16,
       coverage 3 of 3), 544 s for the mutants
   * - c321072 (the core's first take after it has seen
       ``fabric_rst_n`` low)
     - 26 of 30
     - 18 of 20
     - 4, 9, 16, 19 (all), 91, 94 (control): those of commit c71293f;
       the crossing's mutants 8 (``status_acknowledge`` stuck at 0) and
       14 (``u_fabric_reset_sync.q`` stuck at 0) are caught
     - ``make signoff-function`` (bench 16 of 16, coverage 3 of 3, lines
       99.8%, branches 99.8%), 563 s for the mutants

At commit 8d69884 the draw of all modules holds the same
mutants as before under new numbers: survivor 4 is the adder term of
survivor 3 (``propagate_bits[90]`` is level 4, bit 18, of the 36-bit
adder) and survivor 9 the ``config_regs.sv:55`` term of survivor 8 (line
71 from commit 917fc0b), both
argued in the table below. Survivor 26, a Booth digit of lane 1's phi
multiplier (``multiplier_digits[5]`` stuck at 1, ``stub_screen.sv:488``),
came with the lane changes of commit 5afbd08. It turns a digit of +1 or
+2 into -1 or -2 and leaves zero digits alone, and the layer 1 radius of
the screen cases (1600) has a zero second digit. At commit 499a043 the
case ``basic`` ends with a seed that catches it (section Runs): on the
mutant testbench of that run with ``+signoff_mutant=26``, ``basic`` fails
with ``COUNTS dropped in-window stubs is 0, expected 1``, and the draw
reaches 26 of 30. The event
control mutant ``ahead != 8'd0`` inverted, which survived at commit
c09e523, is now caught by ``core_reset``. Every mutant drawn in the
changed intake was caught.

At commit 8a157a7 an inverted bit 11 of a table entry in worker 2's r-z
datapath was among the caught mutants, and failed ``homes`` with 14 track
errors and ``core_reset`` with 2. The ring screen drew three new control
mutants that survived at commit 9eae8c1. Each was repeated on a build of
the mutant testbench that ``signoff`` wrote (the command in
``mutants/bench0/build.log.cmd``) with the present testbench, selecting
the mutant with ``+signoff_mutant=N``. Two of them are now caught.

* Survivor 105, ``stub_screen.sv:364``: ``queue_valid[queue_out]`` stuck
  at 1 where lane 1's current register stalls. It differs only in a cycle
  in which an update read takes bank 1 while the lane's current register
  and its queue are empty. The current register then loads the stale
  queue slot, which holds the list taken two lists before, and reads that
  list again. The result goes to that list's ring entry, and in-window
  stubs beyond two are counted again. While the list's seed has not left,
  the result is the one already written, so only the drop count shows the
  repeat, and no run showed it there before. The last event of case
  ``random`` now ends with a list that drops a stub and a list of one
  entry after it, and its seeds' updates read bank 1 after the lane has
  finished. ``random`` fails with ``COUNTS dropped in-window stubs is 254,
  expected 249``, and ``core_reset`` with 67 against 62.
* Survivor 95, ``stub_screen.sv:547``: lane 1's ``keep_count`` without
  its core reset. A reset while the lane holds one or two kept stubs
  leaves them to the first layer-1 list after the reset, which then keeps
  stubs at the old indexes, and no reset of ``core_reset`` showed it
  before. The shortest reset of ``core_reset`` now comes while lane 1
  reads the seven-entry lists of the last event of case ``random``, which
  start with two in-window stubs, and the run fails on the first track of
  event 31 (0x00). Over seeds 1 to 24 of ``core_reset``, 22 catch the
  mutant. In the other two the first edge of the internal reset found the
  last entry of a list in stage 6, which clears the count (seen in a copy
  of the testbench that printed the lane's registers). The lists start
  behind 40 stubs that no list reads. In a first version without them,
  6 of seeds 1 to 16 missed the mutant. Five of them reset the core while
  lane 1 read the first group, whose kept stubs (index 0 and 1) are also
  those of the first list after the reset, and the sixth in a cycle with
  the count clear.
* Survivor 91 cannot change an output, and its argument is in the table
  below with the five older ones. The older arguments stand as written;
  the one for ``fakeram_256x64.sv:18`` is for a mutant of the draw at
  commit 8a157a7 that the present draw does not hold.

The RTL fixes for flow run 7's paths drew two more survivors at commit
c09e523 (survivors 4, 9, 15, 19, 91 and 94 of that draw are the ones
argued below). Each was repeated on the mutant testbench as above with
the eleven runs of the working copy, and every run passed on it. Both are
caught since commits 516f511 (survivor 26) and 60ad80a (survivor 6), and
the run at commit 60ad80a gives the same failing lines as below.

* Survivor 26, ``stub_screen.sv:482``: bit 5 of ``multiplier_digits`` of
  lane 1's r-phi multiplier stuck at 1. The bit is the negate bit of Booth
  digit 1 of the radius, which is formed from radius bits 3 to 1. With bit
  3 low and bits 2 and 1 not both low, the mutant negates a digit of 1 or
  2, so the r-phi projection of a layer-1 stub is computed for a radius 8
  or 16 smaller. That moves the projection by 8 or 16 times the slope over
  4096, so only a stub that close to a bound can change its decision. A
  count over every case folder, in a script that is not kept, found no
  layer-1 decision that the mutant changes. The nearest moved residual
  lies 33 units from its bound (case ``config``). The case ``bounds`` now
  puts a stub on each window bound of both projections, and one unit
  beyond it, in every layer, ahead of a true stub in its list. A kept
  bound stub makes candidate 0, so the best track's candidate number tells
  whether it was kept. Bits 3 to 1 of the radius take all eight values and
  the slopes are 3000 or more. The run ``+test=basic +case=basic,bounds``
  fails on the mutant with six track errors, all in the layer-1 event
  (0x06) and in the groups whose radius bits 3 to 1 are 001, 010 and 011,
  which are the six decisions that the count predicts::

      [2016.1 ns] ERROR basic: event 5 (0x06) beat 8 of 65: expected last=0 data=2c000509ae00ed20552b9c49, got last=0 data=24000509ae00ed20552b9c49

  It passes on the unchanged RTL.
* Survivor 6, ``event_control.sv:69``: ``ahead != 8'd0`` inverted in the
  older test of event control, in the term that compares the seed head
  (``i`` = 4) with layer 3's head (``j`` = 3). In that term the mutant
  marks the seed head older exactly when the two numbers are equal, and
  never when layer 3 is ahead. The other three layers' terms are
  unchanged, so the seed head's flag differs only in a mismatch decision
  in which the seed head is not behind layers 0 to 2, and either equals
  layer 3's head while another head is older, or is behind layer 3's head
  alone. In the first case the mutant discards the seed head of the event
  that should be admitted next, which loses that event's tracks. In the
  second case it discards the seed head one decision later, which changes
  only the mismatch count. No run of ``design.json`` made either case.
  After every core reset of ``core_reset`` and in the mismatch of
  ``config``, the seed head was behind one of layers 0 to 2, or newer than
  every stub head. The third reset of ``core_reset`` now leaves the heads
  at j + 1 for the seeds and layers 1 to 3 and at j for layer 0, the first
  case. The run fails on the mutant on the first event after that reset,
  which it drops::

      [5566.7 ns] tracks resume at event 39 after the abort delimiter, 1 heads discarded on mismatch
      [5566.7 ns] ERROR core_reset: event 39 (0x08) beat 0 of 5: expected last=0 data=2c00baf1f7c066bfb73796db, got last=0 data=240031f88d0071a03cbf13f0

  It passes on the unchanged RTL. With seeds 1 to 24 every run passed on
  the unchanged RTL and failed on the mutant. The second case still
  changes only ``COUNTS``, whose mismatch field the testbench accepts
  anywhere between the number of decisions and the number of discarded
  heads, so a run of it would not catch the mutant.

Each mutant in the table was tried by hand on a copy of the RTL in the
build folder, with the mutation limited to the instance that ``signoff``
names, or on the mutant testbench as above, and each argument follows
every path from the mutated term to a port. No legal input changes an
output for any of them, so no run can catch them. The two arguments that
rested on what the testbench does rather than on what the interface
allows were rewritten, and the one for the final adder was replaced by an
exhaustive count.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no output changes
   * - ``prefix_adder.sv:23``, the level-4 term ``propagate_bits[4][18] &
       generate_bits[4][2]`` stuck at 0 in multiplier 1 of worker 2's
       r-phi datapath (survivor 3)
     - The term only feeds the carry into sum bit 19, and it is 1 only
       when bits 0 to 2 of the carry-save pair carry out while bits 3 to 18
       all propagate. Bits 0 to 2 of the pair come from the first three
       Booth rows alone, and without an offset they never carry out, for
       any pattern of the low multiplicand and multiplier bits that feed
       them. Multiplier 1 of a datapath takes an offset only for the
       Newton step, whose operands depend on ``Sn`` alone, and none of the
       65,536 values of ``Sn`` sets the term. ``tests/unit/adder_term.py``
       counts both cases (``python3 tests/unit/adder_term.py``, 5 s) and
       prints ``ADDER TERM UNREACHED``. With ``--level 2`` it prints
       ``ADDER TERM REACHED``, 1,479 values of ``Sn`` and 307 of 32,768
       plain products, and exits with status 1.
   * - ``config_regs.sv:55``, ``!fabric_rst`` stuck at 1 in ``write``
       (survivor 8)
     - ``write`` differs only while ``fabric_rst`` is high. It reaches a
       port through three paths: the enables of the four ``WINDOW`` gates
       and the ``CHI2_CUT`` gate, each ORed with ``fabric_rst``; the data of
       those registers, which is the reset value while ``fabric_rst`` is
       high; and ``write_setting``, which feeds only ``GENERATION``, whose
       reset branch comes first. ``ahb_hreadyout`` and ``ahb_hrdata`` do
       not use it.
   * - ``clock_gate.sv:12``, test enable of the ``WINDOW2`` gate stuck
       at 0 (survivor 15)
     - The gated clock drives only the ``WINDOW2`` register, and the test
       enable opens the gate only while ``scan_enable`` is high. The
       interface keeps ``scan_enable`` low in functional operation and
       requires both resets after a scan test, with ``scan_enable`` low
       from three cycles before the ports rise. The fabric reset opens the
       gate through its enable and loads the reset value, so the register
       holds the same value with and without the mutant before any
       functional access. A rise of ``scan_enable`` during a reset changes
       nothing either, because the reset enables the gate.
   * - ``fakeregfile_128x64.sv:25``, read bit 47 of the reorder buffer's
       high register file stuck at 1 (survivor 19)
     - The bit drives only ``read_word[111]``, and the reorder buffer reads
       ``read_word`` only in its bits 96 to 0, for the merge and for the
       drain.
   * - ``update_datapath.sv:146``, reset of ``phase`` lost in worker 1's
       r-phi datapath (survivor 94)
     - The capture turn is reset to worker 2, so worker 1 captures nothing
       in reset and its first capture after the reset comes in the fourth
       cycle. Every bit that ``phase`` held before the reset leaves the
       four-bit shift register within 4 cycles, after which ``phase`` and
       its copies equal those of the real RTL. Until then only the
       datapath's own registers can differ, and every register that a
       slot reads is written earlier in the same slot, by the reservation
       table of the specification's section Update pipeline. The worker's valid bits are
       reset, so no result leaves for a slot captured before the reset,
       and the first valid slot after a reset is granted only after every
       intake has taken a delimiter and an event has been admitted and
       screened, far more than 4 cycles later. ``core_reset`` with the
       shortest reset in mid-traffic passed on the mutated copy with seeds
       1 to 24, and at commit c8126aa, with that reset in mid-screen, on the
       mutant testbench with seeds 1 to 24 (survivor 94).
   * - ``stub_screen.sv:606``, ``filled`` of ring entry 21 stuck at 1 in
       the completion term of the head (survivor 91)
     - The term differs only in a cycle in which the head select names
       entry 21, the entry is not filled and its four ``done`` bits are
       set. No reachable state has an entry that is not filled with a
       ``done`` bit set. The core reset clears ``filled`` and every
       ``done`` bit. ``filled`` is set only at landing, which writes all
       four ``done`` bits in the same edge. Any other ``done`` bit is set
       only by its lane's result, which comes with the last entry of a list
       that the lane's scan took from the entry while it was filled and
       that bit was clear. The scan takes an entry's list once for each
       landing, because it cannot pass ``land_pointer``, and the entry
       cannot be handed over before that result, because the hand-over
       needs all four bits. The core reset clears the lanes' last bits,
       queues and current registers with the entries, so no result from
       before a reset arrives after it. ``filled`` is cleared only at the
       hand-over, which clears the four bits in the same edge, and no
       landing or result meets a hand-over on one entry: the fetch reads
       only into an entry that the head has left, and a complete entry has
       had every result. So the head is complete at entry 21 only when the
       entry is filled, with or without the mutant, and ``filled`` has no
       other use in this term. The RTL assertions ``land_on_free_entry`` and
       ``result_to_waiting_entry`` check the two steps in every bench run.
       Every run passed on the mutant, and ``core_reset`` passed on it with
       seeds 1 to 24.
   * - ``fakeram_256x64.sv:18``, ``we_in`` stuck at 0 in ``!we_in`` of layer
       3's stub bank (read data reloaded on write cycles), drawn at commit
       8a157a7 only
     - The bank is written only in a cycle without a read, and both of its
       readers sample ``rd_out`` exactly one cycle after their read: the
       screen lane's ``stub`` register, used only with its valid bit, and
       the crossbar's ``issue_stub``, which is loaded one cycle after a
       grant and every grant reads a stub. A value reloaded by a write
       appears one cycle later still, so it is never sampled. Bits 63 to
       48 are not read.

Four-state reset check
----------------------

``tests/xcheck/run.sh`` simulates the RTL of ``design.json`` in Icarus
Verilog 13 with four-state logic and checks that no control output is
unknown once reset has acted. Every register and every SRAM word starts
unknown, because no RTL file or SRAM model has an initial block or a
two-state or initialized variable. The script refuses a source that has
one. Its testbench, ``tests/xcheck/xcheck_tb.sv``, drives the ports only,
and its initial blocks set only its own stimulus.

Icarus cannot parse the RTL's concurrent assertions, so the script
compiles copies without them (``tests/xcheck/strip_assertions.py``), with
the line numbers kept. The clock gates use the kit's own model of
``ICGx1_ASAP7_75t_R``, which the script takes from the ASAP7 platform's
Verilog into the build folder on every run. Icarus 12 leaves that model's
delayed timing-check nets undriven, so the script stops on any version
before 13.

Both clocks run from time zero at the periods in ``design.json``, and
the resets follow the specification's section Clocks and resets:

.. list-table::
   :header-rows: 1

   * - Time
     - Stimulus
   * - 0 ns
     - both reset ports low, every stream at rest
   * - 40.21 ns, 45.41 ns
     - ``core_rst_n`` released, then ``fabric_rst_n``
   * - from 47.32 ns
     - case ``basic`` on the five input streams with a gap every seven
       cycles, ``track_ready`` low every fifth cycle, an event marker
       pulse every 24 cycles, and a read of every register
   * - 398.87 ns
     - ``fabric_rst_n`` low for five cycles, then every register read
       again, the first read arriving while the internal reset is still
       in force (one wait state)
   * - 556.18 ns
     - ``core_rst_n`` low for six cycles in mid-traffic, then ``APPLIED``
       and ``COUNTS`` read and the case sent once more

Inputs that the protocols leave free are driven unknown: ``_last`` and
``_data`` while ``_valid`` is low, the bits above the event number in a
delimiter, and the AHB-Lite address, control and write data outside their
phases. An output that depends on one of them shows as unknown.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Output
     - Sampled
     - Reason
   * - ``seed_ready``, ``stub0_ready`` to ``stub3_ready``, ``track_valid``
     - every falling edge of ``core_clk`` from edge 4 after time zero
     - handshake, low from edge 4 after ``core_rst_n`` falls
   * - ``event_sync_out``, ``event_number_out``
     - as above
     - the marker has no reset and repeats its inputs one cycle later,
       in reset too
   * - ``scan_out``
     - as above
     - tied low in the RTL
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - every falling edge of ``fabric_clk`` from edge 4 after time zero
     - AHB-Lite handshake, high in reset, response always OKAY
   * - ``track_last``, ``track_data``
     - falling edges of ``core_clk`` with ``track_valid`` high
     - fields of a beat
   * - ``ahb_hrdata``
     - the last cycle of every read data phase
     - read data is defined only there

``track_last`` and ``track_data`` are not checked while ``track_valid``
is low, nor ``ahb_hrdata`` outside a read's data phase, because the
specification gives them no value there. The RTL does leave them
unknown. After the abort delimiter has left, the track output register
loads a register-file word that has not yet been read, so ``track_last``
is unknown until the first track and a receiver must qualify it with
``track_valid``.

A run also fails when an output was never sampled, when the tracks of the
case do not all leave within 1,500 cycles, when the abort delimiter does
not leave within 200 cycles of the core reset, when ``ahb_hreadyout``
stays low for 20 cycles, when the case cannot be read, or when 40 us of
simulated time pass.

Running the check
~~~~~~~~~~~~~~~~~

Run it from the project root::

    bash tests/xcheck/run.sh build/sim/xcheck

The first argument is the build folder (``build/sim/xcheck`` by default).
A second, optional argument is a file list, one path a line, which
replaces the RTL files of ``design.json``. ``XCHECK_TIME_LIMIT`` bounds the
compilation and the run, 300 s each by default. The last line is
``XCHECK PASS`` or ``XCHECK FAIL``, and the exit status is 0 only for a
pass. A missing tool, kit model or source, a compilation error, a
time-out and a run that ends without a verdict all give ``XCHECK FAIL``.
The build folder keeps ``compile.log`` and ``run.log``.

.. list-table:: Four-state run on the current RTL
   :header-rows: 1

   * - Stimulus
     - Samples
     - Unknown
     - Wall time
   * - case ``basic``, both resets, each reset alone
     - 880 ``core_clk`` cycles, 226 ``fabric_clk`` cycles, 40 track
       beats, 21 reads
     - 0
     - 37 s, compilation 1 s

The check was seen to fail on a copy of the RTL in which ``seed_ready``
lost its reset (the line ``seed_ready <= 1'b0;`` deleted from the reset
branch of ``seed_intake``). The copy was run through a file list::

    bash tests/xcheck/run.sh build/xcheck_demo/sim build/xcheck_demo/files.txt

It printed, in 53 s::

    [  4.160 ns] core outputs checked from here on (edge 4 after core_rst_n fell)
    [  4.160 ns] ERROR seed_ready is unknown (X)
    [1738.360 ns] ERROR after both resets: 1 of 23 track beats after 1500 cycles
    output            sampled              samples  unknown  first unknown
    seed_ready        every core cycle        1668     1668  4.160 ns
    stub0_ready       every core cycle        1668        0
    ...
    1668 unknown samples, 1 other errors
    XCHECK FAIL
    xcheck: unknown or failed outputs, see build/xcheck_demo/sim/run.log
    XCHECK FAIL

The register computes its next value from itself, so it stays unknown
after the reset and the seed stream never moves. ``XCHECK FAIL`` with exit
status 1 was also seen without ``iverilog`` on the path, with Icarus 12
first on the path, with a file list naming a missing file, with an
initial block added to a copy of ``event_marker``, with a syntax error in
that copy, and with ``XCHECK_TIME_LIMIT=10``.

In RTL simulation an ``if`` with an unknown condition takes its ``else``
branch, and a ``case`` with an unknown selector its ``default``, so an
unknown that passes such a condition on its way to an output can be lost
here although it would reach the output of the netlist. The check runs
one case and one order of reset releases, samples once a cycle, and says
nothing about whether a known value is right, which is the testbench's
job.

Reset and crossing unit tests
-----------------------------

Two Verilator tests drive single units from random power-up states
(``--x-initial unique`` with a random seed for each start). ``make
crossing`` and ``make reset-units`` run them, and both are part of ``make
ci`` and of the own checks of ``make signoff``. Each script takes the
build folder as its first argument and, as an option, a folder of RTL in
place of ``rtl/``, and ends with a PASS or FAIL line. A missing tool, kit
model or source file, a failed build, a time-out and a run without a
verdict all fail.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Test
     - Stimulus and checks
     - Result on the current RTL
   * - ``tests/unit/crossing`` (``CROSSING PASS``)
     - ``config_sync`` between its two reset synchronizers, 64 starts of
       each scenario and 10 release phases in the third: the core leaves
       reset 200 to 600 cycles before the fabric, the fabric clock starts
       late with its reset held 2 to 5 cycles, both ports low for two
       ``fabric_clk`` cycles and released together, the core clock idle
       with ``core_rst_n`` low, a core reset alone, the fabric released
       first and written 10 to 50 ``fabric_clk`` cycles before
       ``core_rst_n`` rises, a core reset alone with a write 2 to 21 core
       cycles after the fall and the rise 10 to 50 ``fabric_clk`` cycles
       after the write, a fabric reset alone of 80 to 120 cycles with
       five mismatches counted in it, and a write followed 0 to 5
       ``fabric_clk`` cycles after its data phase by a fabric reset alone
       of 20 to 40 cycles. ``config_valid`` stays low until the
       fabric's reset has ended, ``config_out`` holds only values that the
       fabric held, and only the written one once a core reset has ended
       ten or more ``fabric_clk`` cycles after the write; ``APPLIED`` and
       ``COUNTS`` show only records that the core presented after its
       reset, keep their values while ``core_rst_n`` is low, are cleared
       within ten ``fabric_clk`` cycles after it rises, and after a fabric
       reset alone show 0 or the core's count; a core reset alone gets a
       fresh copy within 52 cycles; after the write and fabric reset,
       ``config_valid`` stays set, ``config_out`` keeps what the core held
       when it saw ``fabric_rst_n`` low until a load after the rise, and
       every load after the rise (``load`` of ``config_sync``, sampled
       between edges) carries the reset values
     - 1,152 of 1,152 runs; fresh copy 42 to 46 core cycles after the
       reset, ``APPLIED`` and ``COUNTS`` cleared at fabric edge 2 to 7
       after the rise; after the write and fabric reset the core held the
       written values in 47 starts and the reset values in 17, and the
       first load came 45 to 50 core cycles after ``fabric_rst_n`` rose;
       about 40 s
   * - ``tests/unit/reset``, entry (``RESET ENTRY PASS``)
     - ``reset_sync`` with the seed intake and four stub intakes, a beat
       offered on every stream in every cycle, ``core_rst_n`` dropped six
       times at six phases of the cycle for ten cycles: every ready is low
       in every cycle with the internal reset in force, and the readies
       rise at edge 4 after the rise
     - pass
   * - ``tests/unit/reset``, idle (``RESET UNIT PASS``)
     - ``kalman_worker`` from 32 random starts, with the capture turn of
       the crossbar, no node issued and random data on the issue bus, its
       assertions on from edge 4 after ``core_rst_n`` rises for 200 cycles,
       then 64 turns with 39 nodes compared with the model; every
       qualified assertion must have been armed
     - 32 of 32 starts, each arming ``index_one_hot`` 78 times,
       ``shift_copies_agree`` 78 and ``failed_copies_agree`` 39; about 26 s
       for both reset tests

Each test was seen to fail on the RTL of commit b1ce4a1, run through the
RTL folder argument. The crossing test failed 463 of 896 runs: the core
set ``config_valid`` with the fabric's power-up ``transmit`` before the
fabric's reset had ended (scenarios 1 to 3), and ``APPLIED`` read valid
with a random record while the core clock was idle (4 and 5). The entry
test failed at edge 4 after every fall, with every ready high while the
internal reset was in force, and the idle test failed 15 of 32 starts on
``shift_copies_agree``, 5 to 9 edges after the assertions were switched
on. The idle test does not fail in every start on that RTL, because in
the other starts the power-up values that reach the shift steps happen
to agree and decode to one-hot steps.
The three scenarios with writes and a fabric reset alone were seen to
fail on the RTL of commit 7b0be82, whose core took the first transfer
after its reset and whose fabric showed the first status record after its
reset: the written configuration missed in 16 of 16 starts of the fabric
released first and 13 of 16 of the core reset alone, and ``COUNTS`` showed
the record from before the fabric reset in 16 of 16 starts.
The scenario of the write and fabric reset was seen to fail on the RTL of
commit c71293f, whose core cleared ``taken_once`` only with its own reset:
in 36 of 64 starts the first load after ``fabric_rst_n`` rose carried the
written values, which the fabric had loaded into ``transmit`` before its
reset acted.
These are unit tests. The top-level case of the faults, events offered
from the first cycle with the fabric's reset held 200 to 600 cycles, is
not run as a test of its own.

Scan shift flush
----------------

``tests/scan/flush.py`` shifts a pattern through every scan chain of a
stitched netlist and checks what leaves each chain. It reads the netlist
and the chain report that ``flow/scan_stitch.tcl`` writes to the flow's
reports folder (``scan_chains.txt``, one line for each chain with its
clock, its length and its first and last flop). Run it on the final
netlist from the project root::

    python3 tests/scan/flush.py build/flow/results/asap7/snowdrop_kfs/base/6_final.v \
        build/flow/reports/asap7/snowdrop_kfs/base/scan_chains.txt build/scan

The third argument is the build folder, which keeps the cell models, the
testbench, ``build.log`` and ``simulation.log``. ``--seed`` changes the
random part of the pattern and ``--jobs`` the number of compile jobs
(4 by default).

The script first traces each chain in the netlist, from ``scan_out[k]``
back through buffers, inverters and scan flops to ``scan_in[k]``, and
compares the flop count, the end flops and the clock with the report.
Every scan flop must lie on one chain. It then builds the netlist with
Verilator. Yosys writes the cell models from the kit's TT Liberty files.
Liberty gives the clock gates no function, so the script models them as a
latch and an AND gate, and the SRAMs take their models in ``rtl/models``.

With ``scan_enable`` high and every other input low, each clock in turn
shifts its own chains at a 10 ns period while the other clock stays low,
so a chain on the wrong clock does not shift. Every scan input gets
``0011`` repeated for 64 cycles and then random bits, for the longest
chain's length plus 256 cycles. The scan flop has only an inverted
output, so after cycle t a chain of length L shows the bit sent before
cycle t - L + 1, inverted when L is odd. Every bit from cycle L on is
compared. The repeated ``0011`` shows a length that is one to three
flops off, and the random bits any other length and a chain fed from
another input. When a chain fails, the script looks for the scan input
and the delay that its output repeats, so you can tell a short chain
from one that runs into another.

The last line is ``SCAN PASS`` or ``SCAN FAIL``, and the exit status is
0 only for a pass. A missing tool or file, a report line that does not
parse, a failed build and a simulation that runs past 30 minutes all
give ``SCAN FAIL``. Verilator rejects a netlist in which an instance and
a net have the same name, which Verilog does not allow, so such a
netlist fails too.

Both netlists below were made from a copy of the globally placed
database of the present RTL. The chains are 15 of 1,564 or 1,565 flops
on ``core_clk`` and one of 372 on ``fabric_clk``, 23,838 flops in all.
The second netlist went through the flow's clock tree preparation, the
tree with the flow's arguments, the SRAM clock join and hold repair at
both corners, but not setup repair. Its chains pass through 3,885 hold
delay cells and its flops sit behind 2,549 clock gates.

.. list-table:: Flush runs, 4 compile jobs
   :header-rows: 1

   * - Netlist
     - Instances
     - Result
     - Wall time
   * - stitched after detailed placement
     - 144,652
     - pass
     - 255 s
   * - with the clock tree and hold repair
     - 153,374
     - pass
     - 228 s

The Verilator build takes nearly all of the time and about 2.7 GB, and
the simulation takes 3 s.

The flush was seen to fail on a copy of the stitched netlist in which
the scan input of flop 801 of chain 7 was moved to the output of flop
401 of chain 3::

    sed 's/\.SI(_085783_)/.SI(_107914_)/' build/scanflush/stitched.v > build/scanflush/broken.v
    python3 tests/scan/flush.py build/scanflush/broken.v \
        build/scanflush/reports/scan_chains.txt build/scanflush/run_broken

Besides the lines of the chains that pass, it printed::

    flush: chain  7 traced:  1166 flops on core_clk, reaches input port scan_in[3], 1166 flops back from scan_out
    flush: 23038 of 23838 scan flops traced on the chains
    flush: chain  7 flushed: FAIL, 126 of 257 bits wrong, scan_out[7] repeats scan_in[3] after 1166 cycles, not inverted
    FAIL chain 7: reaches input port scan_in[3], 1166 flops back from scan_out
    FAIL 800 scan flops on no chain, for example g_worker[0].u_worker.datapath_phi.addend_q[0][36]$_DFF_P_, ...
    FAIL chain 7: 126 of 257 bits wrong, first at cycle 1571, scan_out[7] repeats scan_in[3] after 1166 cycles, not inverted
    SCAN FAIL

and exited with status 1. On a small netlist written for the purpose,
which is not kept, it also failed for a flop with its scan enable tied
low and for a clock gate with its test enable tied low, which only the
simulation can see, and for an extra inverter in a chain, a report
length one too long, a flop on the other clock, a report line that did
not parse, a pin that the cell lacks, a cell without a model and a
simulation stopped at its time limit.

The flush checks shift only. It never captures, so the functional input
of each flop and the switching of ``scan_enable`` are not exercised, and
it gives no fault coverage. It runs without delays, so shift setup and
hold are left to the shift mode of sign-off's timing. The two clocks
shift one at a time, never together, and the clock gate is the script's
own model rather than the kit's. The synchronizers' first stages are on
no chain and are not checked.

Stub region runs
----------------

``tests/regions/run.sh`` makes seven directed runs of the stub regions
outside ``design.json``. It builds the top-level testbench under
``tests/regions/region_monitor.sv``, which reads the intakes, event
control and the screen lanes by hierarchical name and prints, for each
layer, the region events that the run reached: events of 0 and 128
stubs, writes, lane reads and second stubs past entry 255, releases out
of order, reclaims in consecutive cycles, the cycles that beats waited
for a full bank, for four regions and for the event list, resets taken
while regions were held, and how long after its event's delimiter a
region was released. Set ``RUNS`` to make some of them. The script ends
with ``REGIONS PASS`` or ``REGIONS FAIL``.

In every run the monitor also checks each stub stream against the stop
rule of the interface document (section Stub stream ready). It keeps its
own copy of the untaken beats, the waiting events, the regions and the
entries in use, fed by the moves at the port, the internal reset, and
the admissions, mismatch discards, region releases and bank reads that
the rule names. In every cycle it predicts whether the intake takes its
oldest beat and what ``stubN_ready`` shows, and the run fails on the
first cycle in which the intake's take or the ready pin differs, so a
stream that stops a cycle early or late fails as well as one that does
not stop. Each layer's line ``stop rule matched in N cycles`` gives the
cycles checked and how many of them held a beat for each reason.

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Covers
   * - ``basic``
     - ``+test=basic +case=regions``
     - case ``regions`` (events of 0, 1, 127 and 128 stubs a layer, an
       empty event, a release out of order, a wait with 28 entries free,
       lists across the end of the ring)
   * - ``gaps``
     - ``+test=random +case=regions``
     - the same with gaps and track stalls
   * - ``full_reset``
     - ``+test=basic +case=regions +reset_when_full``
     - a core reset taken as soon as an intake waits for a full bank
       behind a region released out of order
   * - ``core_reset``
     - ``+test=core_reset +seed=3 +case=regions``
     - the three core resets of ``core_reset`` on ``regions``
   * - ``fabric_reset``
     - ``+test=fabric_reset +seed=4 +case=regions``
     - fabric resets while regions are held
   * - ``hold``
     - ``+test=basic +case=random +hold_seeds_at=4``
     - the seed stream held at the first seed of event 0xfe for 2000
       cycles after the tracks before it have left, so that every stub
       stream waits with two events (review case S14); fails unless every
       stream held a beat for that reason
   * - ``mixed``
     - ``+test=screen +case=screen_mixed``
     - two kinds of event within the bounds in turn, mean interval at most
       432 cycles (review case S15)

On the RTL of commit f25df69 every run passed except ``hold``, which
counted whole events against the interface document's earlier text (four
events while the bank had room) and failed, every stub stream stopping
after 2 of them (review case S14). The documents now state the wait for
admission, and the check became the stop rule above. On the RTL of commit
4f5a00a, whose intakes and event control are those of commit f25df69,
every run passes at commit 27d12d5, with the rule matched in every cycle
of every layer.

.. list-table:: Stop rule in the region runs, RTL of commit 4f5a00a (cycles with a beat held, summed over the four layers)
   :header-rows: 1

   * - Run
     - Cycles checked a layer
     - Two events waiting
     - Four regions
     - Full bank
     - Bank reads
     - Admissions, discards a layer
   * - ``basic``
     - 4,074
     - 487
     - 0
     - 297
     - 1,451
     - 18, 0
   * - ``gaps``
     - 4,574
     - 719
     - 0
     - 60
     - 1,357
     - 18, 0
   * - ``full_reset``
     - 3,934
     - 490
     - 0
     - 168
     - 976
     - 12, 5
   * - ``core_reset``
     - 9,485
     - 2,468
     - 0
     - 781
     - 4,023
     - 39, 7 to 10
   * - ``fabric_reset``
     - 7,382
     - 494
     - 0
     - 273
     - 3,236
     - 36, 0
   * - ``hold``
     - 6,724
     - 10,236
     - 404
     - 0
     - 4,925
     - 25, 0
   * - ``mixed``
     - 9,890
     - 0
     - 0
     - 4,076
     - 20,976
     - 20, 0

In ``hold`` every stub stream took the 2 events 0xfe and 0xff while the
seeds were held and then held the first beat of event 0x00 for 2020 to
2143 cycles. Layers 2 and 3 also held a first beat for four regions, 141
and 263 cycles, each of them while two events waited as well. ``mixed``
gives 426.5 cycles. The Verilator build takes about 1.5 minutes on three
threads, and the seven runs 8 s together. With the documents' fix the bench
runs of ``design.json`` were made again on the same RTL, ``signoff run
signoff/snowdrop_kfs.toml --only design,bench -j 3``: all twelve pass (16
of 16 items, 61 s), with the mean intervals of section Event interval and
``event_interval_cycles`` 355.

The stop rule's check was seen to fail on three copies, built in the
build folder and not kept, each with ``RUNS=hold``:

* an RTL copy whose intake starts an event only while no event waits
  (``list_count == 2'd0`` for ``list_count != 2'd2``) failed with
  ``stub0: the intake held its oldest beat in cycle 1159, the stop rule
  takes it (1 beats untaken, 1 events waiting, ...)``, and every layer
  within five cycles;
* a monitor copy without the wait for admission, the earlier text, failed
  on the RTL as it is with ``stub2: the intake held its oldest beat in
  cycle 1674, the stop rule takes it (1 beats untaken, 2 events
  waiting, ...)``;
* a monitor copy that ends the wait one cycle after the admission failed
  with ``stub0: the intake took its oldest beat in cycle 3850, the stop
  rule holds it (2 beats untaken, 2 events waiting, ...)``, the first
  cycle after an admission in which an intake held with two events
  started an event.

Limits
------

* The event interval is a mean over 18 intervals of one case. The case
  before it in the run and the start of the pipeline still move it by a
  few cycles. On the RTL of commit 9eae8c1, ``screen`` gave 432.4 over 10
  events and 429.0 over 40, and ``screen_fill`` 459.8 when sent first and
  458.0 after ``screen``. A case within about 3 cycles of 432 can pass or
  fail with the order of the cases and the number of events.
* The screen cases cover the bounds at the points described in Event
  interval. They do not prove that every event within the bounds meets
  the interval, and ``screen_worst`` shows that one does not.
* In ``config``, an event that took a generation from the middle of a
  switch is not compared. The run reports how many tracks that left out.
  With seed 1 there were none on the RTL of the results above, and other
  seeds left out up to 46 of 657, so the number moves with the timing of
  the design.
* ``APPLIED`` holds only the latest record. If two events with different
  generations are admitted within one status transfer, the first record
  is not seen and its event is compared under the previous set.
* The number of configuration transfers before a fabric reset cannot be
  seen at the ports. ``fabric_reset`` varies it only through the time of
  each reset and by resetting twice within a few cycles.
* The overlap that D1 needs in ``config`` depends on timing. The run
  prints whether the second event was admitted while the first was in
  flight.
* The mismatch count is checked within a range, because the number of
  discard decisions was taken to depend on when the heads arrive. A
  reading of event control's RTL suggests that it depends only on the
  order of the streams' events, in which case the count could be checked
  exactly and the second case of survivor 6 would be caught. This has not
  been tried.
* Case ``bounds`` puts stubs on the window bounds for every value of
  radius bits 3 to 1 only. The higher Booth digits of the lanes' radius
  products stay near the layer radii in every case, so a stuck bit in
  those digits may go unseen.
* The testbench ties ``ahb_hready`` to ``ahb_hreadyout`` and its runs start
  from known register values, so the power-up case of the specification's
  section Registers without reset, in which the address-phase registers
  start with a transfer, is not simulated by the bench on the RTL.
  ``signoff``'s gate-level runs from random starts reached it on the final
  netlist of flow run 12, where every run failed from two of the three
  starts with ``hreadyout is 0 with no transfer in its data phase``
  (record of run 12). The RTL of commit 917fc0b clears such a register in
  the reset. ``make ahb-powerup`` (``tests/unit/ahb/run.sh``, in ``make ci``
  and in the own checks of ``make signoff``) simulates the slave with its
  reset synchronizer in Verilator from 64 random starts (every variable
  random) for each of two reset lengths (2 and 6 edges), four edges of the
  first address phase after the rise (1, 2, 3 and 5) and two sources of
  ``ahb_hready`` (tied to ``ahb_hreadyout``, and a bus that holds it high in
  reset). Each run checks that ``ahb_hreadyout`` is high after the fourth
  edge while ``fabric_rst_n`` is low, that ``ahb_hresp`` stays low, the edges
  at which the write is taken and completes, and that a read returns it.
  All 1,024 runs pass at commit 917fc0b; with the previous
  ``config_regs`` (``CONFIG_REGS=`` the file at commit 81be784) 20 fail: the
  runs with the 6-edge reset and ``ahb_hready`` tied, from seeds 14, 22, 41,
  50 and 59, in which ``data_valid`` and the internal reset start set. The
  runs with the 2-edge reset do not fail on it, because the port is low
  for too few edges for the check of ``ahb_hreadyout`` in reset.
  The late resolution of the synchronizer that the clear allows for is
  argued in the specification, not simulated. In flow run 13, the first
  to build this RTL, ``signoff``'s 24 gate-level runs pass on the
  synthesized and the final netlist from the three random starts and from
  all ones (record of run 13). The bench itself still does not reach the
  clear (section Coverage).
* The core reset run places its first, third and fourth resets away from
  the boundaries between the three passes through the case. There the
  event numbers of one pass repeat those of the pass before, and the
  testbench's replay of the admission rule cannot tell the passes apart.
  The shortest reset comes in the last event of the first pass, but only
  after every intake has taken that event's delimiter, so every head after
  it lies in the second pass.
* The shortest reset of ``core_reset`` finds lane 1 holding a kept stub
  in about six cycles of seven of the window in which it falls, because
  the count is cleared with the last entry of every list. With seeds 1
  to 24 at commit c8126aa, 2 resets fell in such a cycle, so a change of
  the design's timing can move the reset of seed 3 there. Only lane 1 is
  loaded in this way, and a lost keep-count reset in lanes 0, 2 and 3 is
  seen only where a reset happens to fall in one of their lists.
* The watchdog counts a finished AHB-Lite transfer as progress, so in the
  runs that poll the registers (``random``, ``config``, ``fabric_reset``)
  a core that stops is caught only by the time limit of 2 ms. On a copy
  of the RTL that reclaims a region while an older one is held,
  ``+test=random +case=regions`` ran 379 s of wall time before it failed
  there.
* The third core reset of ``core_reset`` assumes that the seed stream
  still has events to send after it. With a case whose seed stream ends
  before that reset, no event can be admitted afterwards and the run
  stops at the watchdog. A first version of case ``regions``, with 12
  events of few seeds, did so with every seed sent, so the case has 18
  events.
* ``scan_enable`` stays low in every run. What the interface requires after
  a scan test is not simulated, since the RTL has no chains.
* The limit of four regions never holds a stub intake on its own in the
  RTL, because events are admitted into the two slots in turn and an event
  releases all its regions before its slot is freed, so four regions are in
  use only while two events wait. A copy of the RTL without that limit
  passes all seven region runs, and a mutant that removes it would survive.
  The message model, which lets either free slot take the next event, needs
  the limit (protocol models document, section Cases for the testbench).
* The stop rule's check takes the admissions, mismatch discards, region
  releases and bank reads from the RTL, because the rule is stated in
  terms of them. A wrong time of one of those events is caught by the
  track and interval checks and the RTL assertions, not by this check. It
  runs in the region runs only, not in the bench runs of ``design.json``,
  which may not reach inside the design.
