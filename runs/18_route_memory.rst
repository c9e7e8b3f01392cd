Run 18: detailed routing within the machine's memory
=====================================================

Run 18 builds the RTL of commit c321072, run 17's, on a machine with
47.2 GiB of memory and no swap. At commit 88d8aa4, ``make signoff`` from
a clean checkout stopped there before routing::

    stage route: to be built
    route: memory and swap hold 47.2 GB, and the detailed router needs 52 GB: add swap
    make: *** [flow/flow.mk:88: route] Error 1

The router would not have fitted: run 17's detailed routing peaked at
45.9 GiB (48.1 million KiB in its log), and runs 14 and 15 at 46.6 and
46.7 GiB, on machines whose memory and swap passed the check. The check
itself compared GiB, read from ``/proc/meminfo``, with a need given in
GB.

``make cts`` and ``make eco`` run in a clean clone at commit 88d8aa4,
then 6d7f32d, with ``build`` a link to a folder outside it, on eight
threads up to global routing and twelve for routing. Up to the clock
tree the results equal run 17's, stage by stage (same RTL, flow and
thread counts).

Diagnosis
---------

A trial of the stock detailed routing on this run's global route, with
resident memory sampled every 10 s, showed the router's memory growing
steadily while it routed one quarter of the die and falling back at the
quarter's end::

    [INFO DRT-0176] GCELLGRID X 0 DO 344 STEP 570 ;
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:01:19, memory = 16405.73 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:02:41, memory = 31054.23 (MB).

    14:44:37 rss_gib=34.12 hwm_gib=35.25
    14:45:07 rss_gib=8.22 hwm_gib=35.25

The router cuts the die into workers seven gcells square and routes them
in four interleaved quarters, and it keeps every worker of a quarter, with
its routing grid and halo, until the quarter ends. Its memory so follows
the area that a quarter's workers and their halos cover, not its threads.
Three more trials, each stopped during the first pass, set the gcell grid
before detailed routing:

.. list-table::
   :header-rows: 1

   * - Gcell, database units
     - Workers in a quarter
     - Memory held
   * - 285
     - about 3,660, routed in batches of about 1,024
     - 24.2 GiB in the first batch, 30.1 GiB in the second
   * - 570 (the global router's)
     - about 906
     - 35.3 GiB at the end of the first quarter
   * - 855
     - about 412
     - 26.4 GiB, the most in the first two quarters
   * - 1140
     - about 231
     - 22.1 GiB, the most in the first three quarters

Finer gcells split a quarter into batches but add halo to every worker;
coarser ones give fewer, larger workers with less halo between them.

Fix
---

Commit 6d7f32d: ``flow/route_gcells.tcl`` sets the gcell grid to 1140
units (``ROUTE_GCELL_DBU``), twice the global router's, before detailed
routing in the route stage (``PRE_DETAIL_ROUTE_TCL``) and before each
ECO round's routing. The global router's guides are kept. The memory
check now reads both sides in GiB, with the need at 40 GiB until this
run's peaks were known; the next commit sets it to 29 GiB, about a tenth
over the route stage's peak.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 6
     - 151,097 cells, as run 17
   * - floorplan
     - 2
     - as run 17
   * - placement
     - 18
     - as run 17
   * - clock tree
     - 8
     - +1.44 / +4.32 ps, as run 17
   * - global routing and its repair
     - 12
     - 0 overflow; -47.4 ps before the repair, +28.8 / +1.2 ps after it,
       as run 17
   * - detailed routing
     - 79 with pin access (peak 25.8 GiB, 27,073,300 KiB)
     - violations 52,642, 8,521, 8,103, 378, 70, 3, 3, 0 (run 17:
       54,781, 8,830, 6,962, 251, 6, 1, 1, 0 in 116 minutes on a slower
       machine, peak 45.9 GiB); 1,037,106 um of wire and 1,711,941 vias
       (run 17: 1,041,997 and 1,779,254)
   * - fill, finishing report and GDS
     - 11
     -
   * - ECO round one, repair
     - 5
     - -16.0 / -3.1 ps before (extracted; run 17: -7.1 / -0.3); 5 delay
       cells at hold misses and one taken out again for setup, at
       ``u_reorder.u_low.u_macro/wdata_in[49]``, of 181 misses; +8.7 /
       +5.0 ps after it on the changed nets' estimates; 670 cells added
       or resized; 1,179 nets to route again
   * - ECO round one, routing
     - 28 with extraction and GDS (peak 25.1 GiB, 25,704.84 MB in the
       router's report)
     - one attempt, 1,179 nets; violations 3,738, 237, 191, 1, 0; +9.3 /
       +4.1 ps after it (extracted)
   * - ECO round two, repair
     - 7
     - +9.3 / +4.1 ps before (extracted); 16 cells added or resized, no
       delay cell (the miss at ``u_reorder.u_low.u_macro/wdata_in[49]``
       left again, 16.0 ps of setup with the cell); +9.3 / +5.0 ps after
       it on the changed nets' estimates; 28 nets to route again
   * - ECO round two, routing
     - 27 with extraction and GDS (peak 25.0 GiB, 25,582.19 MB in the
       router's report)
     - one attempt; violations 134, 19, 14, 1, 1, 0; +9.4 / +5.0 ps
       after it (extracted), on the flow's timer

The route stage peaked at 25.8 GiB and the ECO rounds' routing at 25.1
and 25.0 GiB, so the check asks for 29 GiB, about a tenth
over the largest.

Sign-off parts
--------------

Each ran as a command of its own on this build, as ``make signoff``
runs them: ``make release-views`` (6 minutes; Liberty models and SDCs
renewed, LEF unchanged, commit 8315151), then ``signoff run --record``
on 12 jobs at commit 8315151, with ``make own-checks`` beside it, and
``make views-check`` on the record run's parasitics.

``signoff`` failed the electrical check, on slew at SE pins of the stub
screen's clock gates::

    FAIL  electrical   9 of 13 items passed, 1248 s
            fail slew/func/SS: 4 pins over; worst u_front.u_stub_screen.g_entry[12].u_seed_gate.u_icg/SE 0.3212 ns (at most 0.32), ...
            fail slew/func/FF: 10 pins over; worst u_front.u_stub_screen.g_entry[12].u_seed_gate.u_icg/SE 0.324 ns (at most 0.32), ...

The flow's own report after ECO round two lists the same ten pins (324.0
ps at most), and ECO round two's ``repair_design`` found 8 slew
violations elsewhere and left these. The worst pin's net, ``net8170``,
has 43 loads on one ``BUFx16f`` repair buffer. Both misses are in
``signoff/pending``. The other checks that ended passed: rebuilt, lock,
size, structure, placement, design, bench (16 of 16), crossings, equiv,
coverage, mutants (the survivors of run 17), grid, lvs, rtl, parasitics,
slack (setup +9.4 / +187.3 / +261.3 ps and hold +20.4 / +11.4 / +5.0
ps at SS / TT / FF), corners, gatesim (24 of 24), power, macros, drc,
ir, exceptions, clocks, constrained and sdc. The run was stopped in its
routing check after about an hour, so routing, faults, goals, levels and
record have no result, and ``runs/signoff.csv`` was not renewed.

The own checks passed (clock tree SS 300.8 / 55.0, TT 243.1 / 45.1, FF
213.7 / 40.4 ps; 58.0% utilization; SLVT 18.2%; 16 of 16 chains
flushed), and so did the view checks (models within 3.9 / 3.3 / 2.9 ps).

Not run, and weaknesses
-----------------------

- ``signoff`` did not finish (see above), and ``--release`` was not
  run.
- The slew misses at the clock gates' SE pins are not mended: a
  repair with them in view, and a new ``signoff`` run, are the next
  steps.

- The trials measured the first pass only; each was stopped there, and
  the routes of the 285- and 855-unit grids were not carried on.
- Whether the coarser grid makes detailed routing slower was not
  measured on one machine: run 17's 116 minutes came from a slower
  machine, and the stock grid was not routed to the end on this one.
- The router's batching and halo are read from its memory samples and
  its progress lines, not from its source.
