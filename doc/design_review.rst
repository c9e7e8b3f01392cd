Design review record
====================

The plan was reviewed before design work by reviewers who had no part in
it and had only the statement of work and the plan. Each finding below has
the case that failed, its severity, the fix or the reason for none, and
the test or run that covers it. A second reading of the plan gave the
cases S1 to S5, and the specification's own changes to the plan are D1 to
D4. The floorplan of the second outline (196.56 x 294.84 um) was read
against the statement of work and the record of flow run 13 before its
first flow run, which gave O1 to O8; the reader worked the generated
floorplan and globally placed databases and a trial of the spare-cell
step on a copy of the latter. A review of the screen's ring of 24 seeds (the fix of S3), before its
RTL was written, gave S6 to S11. S12 and S13 come from no
review: S12 is the bench miss of ``screen_worst`` that led to the stub
regions, and S13 a fault of a first version of that change, found on the
bench before it was committed. The stub regions (commit 8d69884 and the
commits after it) were then reviewed apart from their design, on the RTL
of commit f25df69, which gave S14 to S18. S14 and S15 are findings, and
S16 to S18 record the areas that were worked and held. Their runs are
those of ``tests/regions/run.sh`` (verification document, section Stub
region runs), each the top-level testbench under a monitor of the
regions. The ring review's cycle counts come from a cycle model
of the fetch, the ring, the lanes, admission, the arbiter and the bank's
three users, run on the specification of commit 8f44ea6 and not kept in
the repository. With lanes that meet at every seed, that model gives 376
cycles for the bench case ``workload`` and 641 for ``screen``, where the
RTL gave 376.2 and 651. Bench runs are named as ``+test=NAME`` of the
top-level testbench, with the ``+case`` list where a run sends several
cases, as ``design.json`` runs them. The figure of a screen case is the
mean interval that the testbench measures for that case. Unit tests are
those of the front end's unit testbench, and the Murphi models those of the
protocol models document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Homes reserved late for duplicates: two homes and one seed with
       two in-window stubs in two layers, every candidate waits for a home.
     - high
     - Candidates are fixed by the screen, and a seed is admitted only
       with homes for all of them.
     - messages model; ``homes`` (64 seeds, two in-window stubs in layer 1)
   * - R2
     - One slot per list entry: 80 seeds with two-entry lists need 640
       slots.
     - high
     - The stub screen tests every entry before admission, and only kept
       stubs take update slots.
     - ``workload`` (``event_interval_cycles`` at most 432)
   * - R3
     - A duplicate built from the updated state held both stubs of a layer.
     - high
     - The two children of a parting node are granted in consecutive
       cycles from the one pre-layer state in the issue register.
     - ``parting``; pipeline model
   * - R4
     - The fourth candidate depended on which sibling started first.
     - high
     - Candidates are numbered at the screen in stub order and the cap of
       four is applied in that order.
     - ``parting`` and ``random`` (same seeds behind load and stalls)
   * - R5
     - Three back-to-back parked grants overflowed a two-entry write
       buffer.
     - high
     - The grant order reads the store only in a cycle with no continuing
       return, so there is no write buffer.
     - pipeline model; RTL assertion of one store access a cycle
   * - R6
     - A parked grant's stub address was inside the SRAM word.
     - high
     - The parked queue holds each node's next layer and stub address in
       flops.
     - RTL assertion on the stub address at every grant
   * - R7
     - The update schedule took 24 cycles, not 22, and a stage has about
       780 ps, not 880.
     - medium
     - A slot returns exactly 24 cycles after its grant, and the worker
       runs a modulo reservation table in 20 cycles.
     - RTL assertion of the 24-cycle return; placed timing runs
   * - R8
     - A core reset alone paired the five streams with the wrong events.
     - high
     - After a core reset each intake discards up to its next delimiter,
       and an event is admitted only when its five delimiters agree.
     - ``core_reset``; messages model
   * - R9
     - Events with no seeds and seeds with no work never finished.
     - high
     - An event slot is freed once its seeds are screened and ended. A
       seed with no candidate ends at admission as a not-fitted track.
     - ``empty``
   * - R10
     - A change of the cuts could not be tied to one event.
     - high
     - Two configuration banks by event slot, loaded at admission, and
       the ``APPLIED`` register names the first event with new values.
     - ``config``
   * - R11
     - The AHB-Lite slave answered from stale registers and lost the first
       transfer after a fabric reset.
     - high
     - The address phase is registered and read data is muxed in the data
       phase. A transfer during the internal reset is held, then completed.
     - ``fabric_reset``
   * - R12
     - A block at 3% IR drop on top of the chip grid's own drop.
     - medium
     - The statement of work gives 3% per rail to this one-level macro, so
       the limit stays. The block is fed only where the chip's M8 straps
       cross its M7 straps, at the pitch in the integration notes.
     - ``signoff`` ir with those feed points (flow run 6: 1.71% on VSS)
   * - S1
     - 129 stubs in one layer, or more seeds than the queue holds, stall
       the event before admission for good.
     - high
     - At most 128 seeds and 128 stubs per layer are stored per event.
       Later ones are accepted, discarded and counted, and list entries
       beyond the stored stubs are out of window.
     - ``capacity``
   * - S2
     - After a core reset, tracks already sent of the aborted event merge
       into the next event at the track merger.
     - high
     - The first track beat after every core reset is a delimiter with the
       abort flag, and the receiver discards the tracks before it.
     - ``core_reset``
   * - S3
     - 80 seeds whose lists of eight entries fall in different layers meet
       the 224-entry bound per layer but need 640 screen cycles.
     - high
     - Independent lanes over a ring of 24 seeds. Each lane goes through
       the ring at its own pace and writes its kept stubs into the seed's
       entry, and a seed leaves in order once all four lanes have written
       it. The specification bounds the screen time by the ring's rule
       (with the fetch and refill terms of S6) and derives the depth.
       Built in the RTL of commit 9eae8c1, where the ring rule gives 303
       to 308 cycles for the events of case ``screen``.
     - case ``screen`` of ``+test=screen
       +case=screen,screen_blocks,screen_spread``, mean interval at most
       432 cycles: 431.6 at commit c8126aa (RTL of commit 9eae8c1), a
       margin within the spread that the verification document gives in
       its section Event interval
   * - S4
     - After a fabric reset, the core keeps old cuts when an even number of
       transfers had happened.
     - high
     - Transfers repeat without end, so after a reset of either side the
       next transfer carries the fabric's current values.
     - ``fabric_reset`` after odd and even transfer counts
   * - S5
     - After a core reset, one event's stubs lie in different halves of
       the four banks.
     - high
     - Each intake records the half of each stored event, and event control
       keeps the half of each layer for every admitted event.
     - ``core_reset``
   * - S6
     - 48 seeds without list entries followed by the 80 seeds of S3, with
       120 stubs stored in each layer, meet every stated bound (297 cycles
       by the ring rule, 200 entries and 320 with the stubs, 80
       candidates). The rule counts the 48 seeds as free, but the fetch
       lands one seed or delimiter a cycle, and a refilled entry is first
       read 11 cycles after the last read of the seed that left it. The
       cycle model gives 368 screen cycles and an interval of 453. S3 alone
       with 120 stubs gives 432.5, and a search within the bounds found
       nothing worse than 454.
     - high
     - The screen-time rule includes the fetch of one entry a cycle and the
       11-cycle refill of an entry, and its limit is derived again from a
       cycle model of the screen, admission and arbiter, then confirmed on
       the bench at that limit. Done in the specification as screen time
       plus stored stubs at most 342 cycles, derived from the bank's
       shares, which puts this case beyond the bounds (476). At the limit
       ``screen_spread`` meets the interval and ``screen_worst`` misses it.
     - case ``screen_fill`` (48 empty seeds, then S3 with 120 stubs per
       layer) of ``+test=screen +case=screen_fill,screen_worst,screen_layer3``,
       mean interval at most 432 cycles: 459.8 at commit c8126aa (RTL of commit
       9eae8c1), a listed miss, and 431.9 with the stub regions (S12). At
       the limit, case ``screen_worst`` of the same run gives 444.5 at
       commit c8126aa and 421.7 with the regions, and case
       ``screen_spread`` of ``+test=screen
       +case=screen,screen_blocks,screen_spread`` 426.9 and 398.9
   * - S7
     - 88 seeds in blocks of 22, each block with seven entries in one layer
       and one in the others (220 entries per layer, 80 candidates), with
       40 stubs per layer, take 329 cycles by the ring rule and are outside
       the bounds, yet the cycle model gives an interval of 403. The flat
       300-cycle bound does not trade screen reads against stub writes on
       the same bank.
     - low
     - The screen limit is stated together with the stored stubs of the
       layer, as one bound on the bank's shares, rather than as a flat
       300 cycles.
     - case ``screen_blocks`` (blocks of 22, 40 stubs per layer) of
       ``+test=screen +case=screen,screen_blocks,screen_spread``, mean
       interval at most 432 cycles: 411.0 at commit c8126aa (RTL of commit
       9eae8c1), although the case lies beyond the bound of S6's fix (380)
   * - S8
     - ``done[L]`` is only ever set, by landing or by lane L, and only the
       core reset clears it. Seed 0 keeps its one-entry list of layer 0 in
       entry 0 and is handed over. Seed 24 lands in entry 0 with a
       one-entry list of layer 0, finds ``done[0]`` still set, is stepped
       over by lane 0 and leaves with its landing word read as ``kept`` 0,
       so it gets no track.
     - medium
     - Every landing writes all four ``done`` bits (clear for a non-empty
       trimmed list), and the hand-over clears them with ``filled``.
     - unit test of 30 seeds with one in-window stub each in layer 0, every
       seed keeping its stub; ``screen``
   * - S9
     - The update read of the grant cycle stalls the lane, the stall decides
       whether the current register issues its last entry, that decides
       whether next is taken, and that decides the scan's step and the load
       of next. From ``parked_head`` through the 64:1 parked-queue
       multiplexer and ``update_read_layer`` this is about 17 gate levels,
       three more than the path to the lane registers that failed by
       79.5 ps in flow run 5 before repair.
     - medium
     - The scan loads a two-entry queue ahead of the current register,
       whose fullness is a register, so that the update read reaches only
       the current register and the bank address, as it does now.
     - flow through global placement, path from ``parked_head`` to the scan
       pointers; unit test with an update read in the cycle of a last
       entry while the next seed waits, no entry lost or read twice
   * - S10
     - Flow run 6 routed at 60.3% of the 49,773 um2 core against the bound
       of 60.0%. The ring adds about 2,750 scan flops (1,000 um2 at
       0.3645 um2 each) and 11,200 multiplexer inputs (about 670 um2), and
       with its 120 clock gates and select buffers about 1,900 um2, as
       estimated. Routed utilization rises to about 64%. Shared state read
       ports with a double-buffered state in each lane add about 860 flops
       to save about 3,500 inputs, and a ring of 16 saves about 700 um2
       but gives S3 an interval of 430 (454 at worst).
     - high
     - None within the screen was found. The area must be recovered
       elsewhere, or the outline fixed again, before the ring's RTL is
       merged. The bound stays.
     - utilization check on the first placed database with the ring
   * - S11
     - The core reset list of the ring names the pointers, ``filled``,
       ``done``, the lane and pipeline valid bits, the keep counts and the
       hand-over register, but not the fetch's slot, seed count and active
       bit. After a reset while the fetch works on slot 1, event control
       admits into slot 0, and a fetch still waiting for slot 1 never
       starts.
     - low
     - The fetch's slot, seed count and active bit, and the landing valid
       bit, are cleared by the core reset.
     - unit test ``ring_reset``, with the core reset taken while the fetch
       waits on slot 1, with the ring full, with lane 3 16 or more entries
       ahead of lane 0, with a seed in the hand-over register and with a
       delimiter in the ring; ``core_reset`` with the shortest reset in
       mid-screen
   * - S12
     - ``screen_worst`` lies within every bound (224 entries, 96 stubs and
       342 bank cycles a layer, 80 candidates), yet takes 434.2 cycles an
       event on the RTL of commit 50cf9cb. Its first 30 seeds are handed
       over one every four cycles, as fast as the back end starts them,
       so lane 3 runs out of entries while the stubs of the event after
       next wait for the layer 3 half of the event two before. That half
       is released about 70 cycles after the delimiter, after the last
       seed's chain of updates, and bank 3 is idle in 27 of those cycles.
       The third bound assumed the lane reads in every one of them.
     - high
     - Each bank becomes a ring of 256 stubs in four regions. An event's
       stubs follow the previous event's, so the event after next writes
       into the room that the two older events leave, and only the rest
       waits for the release. Space is reclaimed in order of allocation.
       The specification's third bound is derived again on that basis and
       stated as confirmed by measured cases, not proved.
     - ``screen_worst`` and ``screen_layer3`` (the block of seven-entry
       lists in layer 3 alone, 435.1 cycles before the fix) of
       ``+test=screen +case=screen_fill,screen_worst,screen_layer3``, and
       ``screen_spread`` of ``+test=screen
       +case=screen,screen_blocks,screen_spread``, mean interval at most
       432 cycles: 421.7, 424.4 and 398.9 at commit 8d69884; the
       cases of the front end document's section Stub regions, at most
       424.2 within the bounds
   * - S13
     - A stub intake with four regions could start four events while its
       event list holds two, so a third delimiter overwrote the list and
       event control discarded heads that were not older (found on a copy
       of the RTL, where ``screen_blocks`` with its 40-stub events failed
       from its second event).
     - high
     - An event starts only while the list has room for its delimiter, as
       well as a free region.
     - ``screen_blocks`` of ``+test=screen
       +case=screen,screen_blocks,screen_spread`` (four events of 40 stubs
       fit in a bank at once), tracks bit-exact; front end unit test
       ``+test=stream``, every kept stub read back; the message model's run
       ``messages_regions``, whose planted fault ``list_overflow`` breaks
       the order of the regions in three steps
   * - S14
     - The interface document lets a stub intake stop only while its bank's
       256 entries are taken or four events hold regions, and the
       specification's section Event control only while the bank has no free
       entry. The intake also holds the first beat of an event while two of
       its events wait for admission. Case ``random`` with the seed stream
       held at the first seed of event 0xfe: every stub stream delivers the
       delimiters of 0xfe and 0xff and then stops at the first beat of 0x00,
       although events 0xfe to 0x01 need at most 241 entries of a bank and
       only two events hold regions. A sender or a checker built from the
       interface document expects four events.
     - medium
     - Fixed in the documents at commit fc367fc. The interface document
       (section Stub stream ready and its row on bank regions) and the
       specification's section Event control state that an intake starts an
       event only while fewer than two of its events wait for admission,
       that this wait ends with an admission or a mismatch discard, and that
       a released region counts among the four until it is reclaimed, with
       the cycle of each step at the port. The RTL is unchanged, because
       admission needs the delimiters of all five streams.
     - run ``hold`` (``+test=basic +case=random +hold_seeds_at=4``): failed
       against the earlier text on the RTL of commit f25df69, 2 of the 4
       events that it allowed taken in every layer. From commit 27d12d5 the
       region monitor checks every stub stream against the documented rule
       in every cycle of every region run. ``hold`` passes on the RTL of
       commit 4f5a00a, every stream taking 2 events and then holding the
       next for 2020 to 2143 cycles, and fails on a copy whose intake starts
       an event only while no event waits (stub0, cycle 1159)
   * - S15
     - No case within the bounds missed 432 cycles, but the third bound is
       measured, not derived. Its derivation puts the layer 3 release of the
       event before at about 70 cycles after that event's screen, and lets
       the writes of the event after next follow the screen of the event in
       between. The release waits for every node of the event, because
       ``layer_pending`` of layer 3 covers all layers, so it trails the
       delimiter by 78 cycles in ``+test=screen
       +case=screen_fill,screen_worst,screen_layer3``, 79 in
       ``screen_mixed``, 108 for event 0x42 of case ``regions`` (49 seeds of
       four layers), where the writes of 0x44 waited for it after 0x43 had
       been screened, and by up to 154 in ``fabric_reset`` on ``regions``.
       Two kinds of event within the bounds taken in turn give a longer
       interval than either alone: ``screen_mixed`` gives 426.5 cycles,
       above the 424.4 that the documents give as the worst within the
       bounds. Of 484 event sequences within the bounds, made from rows of
       the case generator's ``table_event`` outside the repository (336 from
       a grid of one repeated event, 148 from eight kinds of event, alone or
       two or three in turn), the longest gave 426.7.
     - low
     - None in the RTL, since the margin is 5.3 cycles. The specification
       (section Capacities) states the third bound as confirmed by
       measurement, gives the measured release times instead of the premise
       that the release falls within the next screen, and names
       ``screen_mixed`` as the worst case found.
     - run ``mixed`` (``+test=screen +case=screen_mixed``, 20 events that
       alternate 128 stubs a layer with a block of 16 seven-entry seeds and
       an event of ``screen_worst``): 426.5 cycles, passes
   * - S16
     - No failing case. Worked on case ``regions``: an event with 128, 0, 1
       and 127 stubs in its layers and lists at both ends of each region and
       beyond the stored count; an event with no stubs and no seeds; 0x42
       with 128 stubs a layer; 0x43 with 100 stubs and no seeds, released
       while 0x42 holds every layer; 0x44 with 128 stubs, which in layers 1
       to 3 waits with 28 entries free until both regions are reclaimed in
       consecutive cycles; twelve later events of 64 to 128 stubs a layer,
       with 16 lists across the end of the ring whose in-window stubs lie at
       entries 255 and 1. The per-slot base is 8 bits in the slot record,
       the lane address, the hand-over sum and the arbiter's second stub
       address, and every sum wraps modulo 256 as the ring does.
     - none
     - None needed.
     - runs ``basic`` and ``gaps`` (``+test=basic`` and ``+test=random`` on
       ``regions``): pass; in ``basic`` every layer has 2 releases out of
       order, 31 to 67 lane reads and 3 to 5 second stubs past entry 255. On
       copies of the RTL, reclaiming the oldest region at any release failed
       ``basic`` (``bank_never_overfilled``) and hung ``gaps``, and a
       hand-over sum held at 255 failed both
   * - S17
     - No failing case. Worked on admission: with the seed stream held (run
       ``hold``) every intake takes two events that wait for admission and
       holds the first beat of the third, never overwriting its list, and
       layers 2 and 3 also wait at four regions, 141 and 263 cycles.
     - none
     - None needed. The documents' rule is S14.
     - runs ``basic``, ``gaps`` and ``hold``: tracks bit-exact. A copy of
       the RTL without the list test (the fault of S13) failed ``basic`` at
       event 0x4c and hung ``hold``
   * - S18
     - No failing case. Worked on resets: a core reset taken while every
       intake holds three regions, layers 1 to 3 hold 256 entries with event
       0x44 waiting in mid-event, and a released region of 0x43 waits to be
       reclaimed; the three core resets of ``core_reset``, each with regions
       held in every layer; the five fabric resets of ``fabric_reset``, each
       with regions held in layers 0, 2 and 3. One internal reset clears the
       pointers, region flags, event lists, holding flags and layer counts
       together. Region sizes, bases and slot records have no reset and are
       written before they are read.
     - none
     - None needed.
     - runs ``full_reset`` (``+test=basic +case=regions +reset_when_full``),
       ``core_reset`` (``+test=core_reset +seed=3 +case=regions``) and
       ``fabric_reset`` (``+test=fabric_reset +seed=4 +case=regions``): pass
   * - D1
     - Configuration banks chosen by event-number parity: after a mismatch
       discard, events 8 and 10 are admitted back to back into one bank.
     - high
     - The bank is the event slot, which alternates with admission.
     - ``core_reset``, ``config``
   * - D2
     - A home fixed to each candidate leaves homes idle while a group has
       not parted.
     - low
     - Homes are reservations counted at admission. A parked node takes
       the store row at the parked queue's tail, which is free because
       nodes never outnumber reservations.
     - messages and pipeline models
   * - D3
     - A sender that starts with the core has no delimiter ahead of its
       first event, which the resynchronization would discard.
     - medium
     - Senders begin with one delimiter after reset, and the intake
       discards it.
     - every bench run starts so
   * - D4
     - The reciprocal of S at or below 0 was undefined.
     - low
     - S is taken as 1, which gives the largest reciprocal.
     - worker unit test; ``random``
   * - O1
     - Spare gates and ties without supplies: the spare-cell step set
       ``dont_touch`` before ``global_connect``, which then skipped them
       (240 warnings ODB-0383), so 240 of 288 spare cells had VDD and VSS
       on no net in a trial on the globally placed database.
     - high
     - The supplies are joined before the flag is set.
     - trial of the step and a detailed placement on a copy of the
       globally placed database: 0 spare supply pins without a net;
       ``signoff`` grid and LVS on the routed result
   * - O2
     - Spare flops outside full scan: plain ``DFFHQNx1`` flops added after
       the scan swap sit on no chain, and ``check_floorplan.py`` on the
       legalized trial failed with 48 plain flops beyond the synchronizers.
     - high
     - The spare flops are ``SDFHx1`` on ``scan_enable`` with their output
       looped to their scan input, as the scan swap leaves every flop, so
       the chains take them.
     - scan flush (``tests/scan/flush.py``) on the final netlist, which
       fails on a scan flop on no chain
   * - O3
     - A spare cluster moved off a keep-out by 4 um still reached 8 of its
       12 cells into the keep-out of the seed queue or parked store, and
       legalization scattered them up to 8.7 um.
     - low
     - The whole row of the cluster is tested against the keep-outs and
       moved by its length and 1 um.
     - ``spare_cells.txt`` of the placement stage against the legalized
       cells
   * - O4
     - The plan counted 13 cells a cluster and 312 in all; the step makes
       12 and 288.
     - low
     - Corrected in the physical design notes.
     - the step's own count in the placement log
   * - O5
     - The seed queue, mirrored to face east, turned its pins away from
       both of its users: at global placement 1,978 of the 2,126 cells on
       its signal pins lay west of it, so about 266 nets crossed the SRAM,
       and the channel shares counted its pins for the wrong channel.
     - medium
     - The seed queue faces west (R0), and the shares count its pins for
       the front-end channel (1.2, 1.0 and 0.95).
     - global placement and global routing of the first flow run on this
       outline (runs record)
   * - O6
     - The column pitch of 302.4 um leaves a channel of 7.56 um above a
       294.84 um instance, which holds the 123 south-pin tracks at 45% of
       M4 and M6 but lies under no VDD row of the chip's uniform M8 grid
       (VDD at 291.6 and 313.2 um from the lower instance's south edge),
       so the cells that the integration notes place in the channel would
       have no supply.
     - medium
     - The integration notes give 345.6 um as the pitch, whose 50.76 um
       channel lies under VSS and VDD rows, and say that 302.4 um serves
       only a channel with no cells.
     - integration notes, section Column and channels; not tried in a
       chip layout
   * - O7
     - The outline change was not traced: the specification still called
       the first outline final, the notes gave the marker 139 um each way,
       and the first outline's synthesis figures were quoted without the
       scan flops.
     - medium
     - The specification's section Size and outline gives the reason for
       the new outline, and the figures are corrected.
     - the lock's die-area goal, checked by ``signoff`` goals
   * - O8
     - The register files, flush with the core edge at x 186.04 um, were
       off the 0.432 um macro grid, and the M5 VSS strap over their west
       edges lost its 88 vias (PDN-0110), leaving one VSS strap on each.
     - low
     - The east column is snapped to the grid, 0.28 um inside the core
       edge, and the text says that upper SRAM edges fall inside a row.
     - the floorplan log: no PDN-0110 at the register files
