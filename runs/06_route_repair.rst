Run 6: repair on global-route parasitics, rebuilt by make signoff
=================================================================

Run 6 is the first build of the whole design by ``make signoff`` in a clean
clone of the repository with an empty build folder. It adds a timing repair
on global-route parasitics before detailed routing (commit 9a4da8f), after
trials of a repair on run 5's routed database.

Why the routed design missed setup
----------------------------------

Run 5 met setup after the clock tree with placement parasitics (-19.8 ps at
SS, after repair) and missed it by 105.8 ps once routed and extracted. An
OpenSTA session on run 5's routed database with sign-off's SS parasitics
(the same extraction rules as the flow's final report, whose SPEF it equals)
read the same WNS and listed the 799 failing endpoints by start and end:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
   * - ``u_front.u_stub_screen.head_pointer``
     - ``u_reorder.pending``
     - 337
     - -49.2
   * - ``u_arbiter.second_pending``
     - ``u_crossbar.granted_node``
     - 40
     - -99.2
   * - ``u_front.u_stub_screen.curv``
     - ``u_stub_screen.g_lane[N].phi_part``
     - 35
     - -79.5
   * - ``u_arbiter.parked_head``
     - the stub intakes' counters and banks, the screen's lane registers
     - 124
     - -79.5
   * - ``u_front.u_stub_screen.tanl``
     - ``u_stub_screen.g_lane[N].z_part``
     - 27
     - -57.6
   * - ``u_front.u_stub_screen.head_pointer``
     - ``u_reorder.u_low`` write data
     - 9
     - -105.8

455 of the 799 paths pass through three or more of the buffers that the
electrical repair after placement inserted (``load_slew``), on average
149 ps of them. That repair buffers a wide net as a chain along its wire:
the stub screen's head pointer reaches its 300 loads through nine
``BUFx16f`` in series (550 ps), and ``second_pending`` reaches the
crossbar's grant registers through thirteen ``BUFx6f`` after a
``NAND2x1``::

    head_pointer[1]/QN  -> load_slew2962 -> load_slew2957 -> ... -> load_slew2941   851.1 ps
    _147079_ (NAND2x1) ... _147088_ (OA21x2) -> u_reorder.u_low.u_macro/wdata_in[5] 1318.0 ps
    required 1212.2 ps, slack -105.8 ps

The flow's placement parasitics saw these wires as shorter than the router
made them, so no repair after the tree touched these paths.

Trials on run 5's routed database
---------------------------------

A repair script (kept outside the repository) read run 5's routed
database, removed the fill, ran global routing and repaired on its
parasitics, on six threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Parasitics
     - Margins (setup, hold)
     - Result
   * - 1
     - global route
     - 10 ps, 5 ps
     - setup -90.7 to +10.3 ps (276 cells resized, 227 buffers, 30
       clones, 47 pin swaps, 2 buffers removed); hold 400 endpoints,
       387 buffers, to +5.0 ps; 1,314 cells changed, 2,410 nets to route
       again; all in about 6 minutes
   * - 2
     - global route
     - 30 ps, 15 ps
     - setup to +30.0 ps; hold found 11,429 endpoints under its margin
       and had inserted 2,455 buffers (0.8% of the area) when stopped
   * - 3
     - extraction for unchanged nets, global route for changed ones
     - 10 ps, 5 ps
     - before repair the session read -105.8 ps in setup (as sign-off)
       and -9.2 ps in hold; setup repair stood at -23.7 ps after 700
       passes and then stopped on ``[ERROR GRT-0013] Net net1549 is not
       present in FastRouteCore structures when trying to merge with net
       net1548``, when a buffer was removed
   * - 4
     - as trial 3, without buffer removal
     - 10 ps, 5 ps
     - setup to +10.1 ps, hold 800 endpoints to +5.0 ps, 1,630 cells
       changed, 3,030 nets to route again; the incremental global route
       ended with congestion (GRT-0115); detailed routing spent 11.6
       minutes on pin access and then rerouted every net: its first pass
       held 44 GB at 20%, so it was stopped before it ran the machine out
       of memory

So global-route parasitics read the routed design 15.1 ps better in setup
and about 9 ps better in hold at FF than extraction, and a repair on them
is quick. A repair on the routed database costs a whole detailed route
(about 90 minutes and 48 GB here), which is no cheaper than routing again.
The repair therefore moved in front of detailed routing: the routing stage
runs ``flow/route_repair.tcl`` after global routing (``POST_GLOBAL_ROUTE_TCL``)
with margins of 30 ps in setup and 10 ps in hold, without buffer removal,
and with the delay cells freed for hold as in the clock tree stage.

The build
---------

The clean clone started at commit d204c79 with an empty build folder.
Synthesis, floorplan, placement and the clock tree ran there; the routing
stage then ran at commit 9a4da8f with a hold margin of 10 ps and was
stopped after 35 minutes of hold repair (2,529 delay cells for 4,146
endpoints, the worst still at +7.3 ps against its margin, with one
global-route update for each cell). The clone was then brought to commit
974055b, which sets the hold margin to 5 ps, and ``make signoff`` was
started again. Those commits change only the routing stage's files, so
the stages before it kept their results: their stamps hash the content
of their inputs, which had not changed.

Synthesis and placement repeated run 5 exactly (145,320 cells; after
detailed placement setup -8.2 ps and hold +10.4 ps at SS, hold -11.0 ps
at FF). The clock tree stage now repairs slew and load after joining the
SRAM clock pins (commit 8b994cf)::

    [INFO RSZ-0034] Found 97 slew violations.
    [INFO RSZ-0036] Found 8 capacitance violations.
    [INFO RSZ-0038] Inserted 213 buffers in 97 nets.
    worst slack max -87.87
    worst slack min -54.84

and setup repair then left -3.1 ps (run 5: -19.8 ps), and hold repair
inserted 2,355 delay cells (run 5: 4,773), both on placement parasitics.

The repair after global routing (``flow/route_repair.tcl``) read and did::

    Route repair, before repair
    worst slack max -90.0
    tns max -21401.9
    worst slack min -2.5
    [INFO RSZ-0038] Inserted 190 buffers in 96 nets.
    [INFO RSZ-0094] Found 1232 endpoints with setup violations.
    [INFO RSZ-0045] Inserted 365 buffers, 20 to split loads.
    [INFO RSZ-0051] Resized 647 instances: 135 up, 0 up match, 0 down, 512 VT
    [INFO RSZ-0043] Swapped pins on 80 instances.
    [INFO RSZ-0049] Cloned 52 instances.
    Route repair, after setup repair
    worst slack max 29.9
    worst slack min -18.9
    [INFO RSZ-0046] Found 391 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 390 hold buffers.
    Route repair, after repair
    worst slack max 25.4
    worst slack min 4.7

in 15.4 minutes, after 8.7 minutes of pin access and global routing
without overflow. Legalising the new cells moved none by more than
14.2 um.

Detailed routing took 89 minutes on eight threads, 48.7 GB at its peak
(the whole routing stage 117 minutes). The violations fell from 44,924
after the first pass (run 5: 28,131) to 5,339, 3,360, 115, 3 and none::

    [INFO DRT-0199]   Number of violations = 0.

The finishing stage took 9 minutes.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/snowdrop_kfs.toml -D
work=build/flow`` on the routed database and GDS (41 minutes on eight
jobs), then the project's own checks. The lock check was not applicable in
the clean clone, which has no copy of the locked limits beside it; run
alone in the working checkout of the same commit (``--only lock``) it
passed 2 of 2 items.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - fail
     - setup met at every corner, +8.1 ps at SS
       (``u_arbiter.second_pending`` to ``u_crossbar.granted_node[253]``);
       hold -6.1 ps at FF, 5 of 50,802 endpoints, -18.5 ps in all, in
       modes func and shift; the pending row for setup no longer had a
       miss under it
   * - electrical
     - fail
     - slew over on 155 pins at SS, worst 0.373 ns against 0.32 ns on
       ``_197574_/C1``; none at TT and FF; no load over, so the pending
       row for load no longer had a miss under it
   * - clocks
     - fail
     - only because the pending row for clock slew no longer had a miss
       under it: 58.7 ps at worst at TT against 60 ps
   * - record
     - fail
     - 10 figures of the full run were not in ``runs/signoff.csv``, which
       run 5 wrote from the size and placement checks alone; the four
       recorded figures lay within 2% (cell area 23,509 um2 against
       23,349)
   * - lock, rebuilt, frozen, antenna, levels, faults
     - not applicable
     - see above for lock; the kit has no antenna rules
   * - design, bench, coverage, mutants, goals
     - pass
     - 377 cycles per worst-case event, 100% of lines and branches, 26 of
       30 and 18 of 20 control mutants caught
   * - size, placement, structure, crossings, equiv, rtl, gatesim
     - pass
     - 145,312 synthesized cells (sign-off's count)
   * - macros, grid, routing, power, ir
     - pass
     - 0 opens, shorts and rule violations in the routing; IR drop 1.71%
       (12.0 mV) on VSS and 1.18% on VDD at 120.5 mW
   * - drc
     - pass
     - 0 violations in the 107 of the die's 532 windows that the deck ran
       on; 51,437 markers in 16 rules that stock blocks break too are not
       judged
   * - lvs
     - pass
     - the kit has no LVS deck, so the GDS's metal and vias were traced to
       the cells' pins
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - clock tree (own)
     - pass
     - SS 293.8 / 69.6 ps, TT 233.5 / 53.9 ps, FF 205.3 / 49.2 ps (max
       insertion / skew, extracted)
   * - layout (own)
     - fail
     - utilization 60.3% against the bound of 60.0%; SLVT 12.6% of
       151,717 cells, aspect 1.5000, 559 pins on their sides, M7 bands
       free of wiring
   * - scan flush (own)
     - pass
     - 16 of 16 chains
   * - four-state reset check (own)
     - pass
     - 0 unknown samples

To record the figures, ``signoff run --only
bench,slack,constrained,exceptions,power,routing,size,placement --record``
then ran on the same database (31 minutes) and wrote all fourteen of
them to ``runs/signoff.csv``; its own figures equalled the full run's.

Timing by corner, from the slack check:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - SS
     - +8.1 ps
     - +17.4 ps
   * - TT
     - +196.0 ps
     - +7.7 ps
   * - FF
     - +271.9 ps
     - -6.1 ps

The hold misses at FF::

    u_front.g_layer[1].u_stub_intake.pin_valid   to pin_data[32] (scan input)   -0.0061
    u_crossbar.return_node[152]                  to u_store.u_sram.u_macro      -0.0048
    u_crossbar.return_node[173]                  to u_store.u_sram.u_macro      -0.0043
    u_crossbar.return_node[161]                  to u_store.u_sram.u_macro      -0.0018
    u_crossbar.return_node[50]                   to u_store.u_sram.u_macro      -0.0015

The repair after global routing saw these endpoints at +4.7 ps or better.
The worst setup paths at SS are the arbiter's ``second_pending`` into the
crossbar's grant registers (+8.1 ps), a worker's normalisation into its
multiplier (+14.6 ps) and the stub screen's head pointer into the reorder
buffer (+19.2 ps), the paths that missed in run 5.

Not done in this run: an ECO on the routed database for the hold misses
(a detailed route of its own, about 90 minutes), and the hand-off views.

Registers with wide loads
-------------------------

The worst paths of runs 5 and 6 start at registers with hundreds of loads,
which the electrical repair after placement reaches through chains of
buffers. To choose the next changes from data, ``scripts/register_fanout.tcl``
lists every flop output of run 6's placed database (``3_place.odb``) with
more than 64 loads, counted through the repair's buffers and inverters::

    FANOUT_ODB=.../3_place.odb FANOUT_LIMIT=64 \
        openroad -no_splash -threads 4 -exit scripts/register_fanout.tcl

It found 205 nets. No flop output has more than 44 direct sinks after the
repair. The table groups the nets by register, widest first. Flops that
synthesis left unnamed are given with the unit whose registers they feed.

.. list-table::
   :header-rows: 1

   * - Register
     - Nets
     - Loads
   * - ``u_front.u_stub_screen.head_pointer``
     - 3
     - 970 to 283
   * - ``u_arbiter.parked_head``
     - 6
     - 627 to 87
   * - ``u_core_reset.rst``
     - 1
     - 403
   * - ``u_crossbar.from_store``
     - 1
     - 401
   * - ``u_reorder.merge_entry``
     - 3
     - 368 to 104
   * - ``u_front.u_stub_screen.issue_pointer``
     - 3
     - 341 to 88
   * - ``u_front.u_stub_screen.step_pointer``
     - 6
     - 290 to 74
   * - ``u_front.u_stub_screen.step_slot``
     - 1
     - 288
   * - ``g_worker[N].u_worker.result_valid``
     - 4
     - 259 each
   * - unnamed flop of ``u_front.u_seed_intake`` (``_165550_``)
     - 1
     - 227
   * - ``u_crossbar.slot_layer``
     - 2
     - 207 to 111
   * - ``g_worker[N].u_worker.datapath_phi.normal_q``
     - 16
     - 206 to 153
   * - ``u_reorder.skid_valid``
     - 1
     - 198
   * - ``g_worker[N].u_worker.datapath_z.exponent_q``
     - 20
     - 194 to 102
   * - ``g_worker[N].u_worker.datapath_phi.exponent_q``
     - 20
     - 192 to 108
   * - ``u_reorder.merge_valid``
     - 1
     - 191
   * - ``g_worker[N].u_worker.datapath_z.normal_q``
     - 16
     - 178 to 146
   * - ``g_worker[N].u_worker.failed_q``
     - 8
     - 167 to 135
   * - ``u_arbiter.second_pending``
     - 1
     - 161
   * - ``u_crossbar.return_continue``
     - 1
     - 161
   * - unnamed flop of ``u_reorder`` (``_165542_``)
     - 1
     - 161
   * - ``u_crossbar.from_issue``
     - 1
     - 159
   * - ``u_front.u_config_regs.data_address``
     - 2
     - 153 to 81
   * - ``u_front.u_stub_screen.g_lane[N].stub``
     - 28
     - 150 to 70
   * - unnamed flop of ``u_reorder`` (``_165543_``)
     - 1
     - 143
   * - ``u_front.u_stub_screen.tanl``
     - 18
     - 132 to 81
   * - ``u_front.u_stub_screen.curv``
     - 18
     - 130 to 78
   * - ``u_front.u_fabric_reset.rst``
     - 1
     - 103
   * - ``u_reorder.abort_pending``
     - 1
     - 100
   * - unnamed flops of the four stub intakes (``_165537_``, ``_165539_``,
       ``_165540_``, ``_165551_``)
     - 4
     - 99 each
   * - ``u_front.u_stub_screen.land_slot``
     - 1
     - 89
   * - ``u_crossbar.return_node``
     - 2
     - 68 each
   * - ``u_crossbar.return_next_address``
     - 8
     - 66 each
   * - ``u_crossbar.return_next_code``
     - 3
     - 66 each
   * - unnamed flop feeding ``u_front.u_event_control`` and the seed intake
       (``_165552_``)
     - 1
     - 65

``second_pending`` and ``parked_head`` were split at commit 914863e (the
specification, section Size and outline). That change has been synthesized
(commit e05af2c) but not placed, so the table above is still run 6's.

