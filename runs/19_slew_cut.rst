Run 19: the ECO repair cuts a test enable net over the slew limit
==================================================================

Run 19 builds the RTL of commit c321072, runs 17 and 18's, with the
flow of commit d5c178f. In run 18's ``signoff run --record`` the
electrical check failed on slew at SE pins of the stub screen's seed
clock gates: 4 pins over the 0.32 ns limit at SS (worst 0.3212 ns) and
10 at FF (worst 0.3240 ns), in both modes. The flow's own report after
ECO round two read the same ten pins over (324.0 ps at most).

The build folder of run 19 is a copy of run 18's. Every stage is stamped
by the content of its inputs, and only the ECO repair's script and
settings changed, so ``make eco`` in a clean clone at commit d5c178f
(eight threads, twelve for routing, no swap) kept run 18's stages up to
the finished design and ran both ECO rounds again.

Diagnosis
---------

Read in a session on run 18's ECO round two database, with its
extracted parasitics at the slow and the fast corner:

- All ten pins over the limit, and 27 of the 28 pins over 288 ps (the
  limit less the repair's 10% margin), lie on one net, ``net8170``. The
  28th, ``u_front.u_stub_screen.g_lane[0].tanl[6]$_DFF_P_/D``, read
  289.75 ps.
- ``net8170`` carries the 43 SE pins of the five seed clock gates of
  entries 8, 10, 12, 13 and 14 and of their copies from the clock gate
  split. The copies share their gate's test enable net, and they spread
  over 21.6 by 57.8 um (x 37.9 to 59.5, y 61.0 to 118.8 um).
- Its driver, the repair buffer ``wire8171`` (``BUFx16f``), stands at
  (41, 119), at the north end. Wire capacitance is 35.3 fF, pin
  capacitance 15.3 to 18.4 fF. The slew reads 22.5 ps at the driver's
  output and 324.0 ps at the far SE pins, 55 um south. The slew is the
  routed wires' own, not the driver's.
- In the finished design before the ECO, the same pins hung on
  ``net4792``, driven by ``load_slew4793`` (``BUFx16f``) at (42, 118).
  ECO round one's ``repair_design`` put ``wire8171`` beside that driver,
  so the net kept its shape. Round two's ``repair_design`` found 8 slew
  violations and buffered other nets, and left this one.

``repair_design`` places its buffers from its own estimate of a net's
wires. How that estimate read this net was not printed, so why the
repair left it is inferred from the figures above, not read from the
repair.

Fix
---

Commit d5c178f: after ``repair_design``, the ECO repair reads the slew
check's worst 2,000 pins and takes every signal net with a load pin over
its limit less ``ECO_SLEW_MARGIN``. It cuts the net's load pins in
halves along the longer side of their bounding box, as the clock gate
split cuts a gate's flops, until each group has at most 12 pins
(``ECO_SLEW_SPLIT_LOADS``) and a width and height that add up to at most
40 um (``ECO_SLEW_SPLIT_SPAN_UM``). Each group gets a
``BUFx4_ASAP7_75t_R`` (``ECO_SLEW_SPLIT_BUFFER``) at its centre, by
``insert_buffer -load_pins``. A net whose pins make one group is left as
it is. The step stops with an error on a line of the slew check that it
cannot read, and when the 2,000 pins all lie over the margin.

A trial of the step alone on run 18's round two database, without the
rest of the repair, cut ``net8170`` into four groups of 10, 11, 11 and
11 pins and left the ``tanl[6]`` net, whose one load pin makes one
group.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis to the finished design
     - 0
     - run 18's, kept by the stamps
   * - ECO round one, repair
     - 7
     - as run 18: -16.0 / -3.1 ps before (extracted); 448 buffers in 235
       nets by ``repair_design``, after which no pin lies over the margin,
       so the new step cut no net; 670 cells added or resized; 1,179
       nets to route again
   * - ECO round one, routing
     - 27 with extraction and GDS (peak 25.0 GiB, 25,615.32 MB in the
       router's report)
     - as run 18: one attempt; +9.3 / +4.1 ps after it (extracted)
   * - ECO round two, repair
     - 7
     - +9.3 / +4.1 ps before (extracted); ``repair_design`` found 8 slew
       violations and put 12 buffers on 8 nets, as in run 18; the new
       step read 27 pins over 288 ps, all on ``net8170``, and cut it into
       four groups (cells ``eco_slew_0`` to ``eco_slew_3``); the hold
       miss at ``u_reorder.u_low.u_macro/wdata_in[49]`` left again (16.0
       ps of setup with the last delay cell); +9.3 / +5.0 ps after it on
       the changed nets' estimates; 20 cells added or resized; 33 nets to
       route again
   * - ECO round two, routing
     - 27 with extraction and GDS (peak 24.9 GiB, 25,532.42 MB in the
       router's report)
     - one attempt; violations 188, 25, 14, 1, 1, 0; 1,037,699 um of wire
       and 1,716,281 vias; +9.4 / +5.0 ps after it (extracted), on the
       flow's timer, and no pin over its slew limit

Read in a session on round two's routed database with its extracted
parasitics:

- ``net8170`` now carries the four buffers' inputs: wire capacitance
  11.4 fF, pin capacitance 1.5 to 2.1 fF. The slew at the buffers'
  inputs is 25.5 to 36.2 ps, and at the SE pins behind them 55.5 to 64.4
  ps.
- The worst slew of the design is 292.9 ps, at ``_157775_/B``; the
  ``tanl[6]`` pin reads 288.2 ps.

Sign-off parts
--------------

Each ran as a command of its own on this build, as ``make signoff``
runs them.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - ``make release-views``
     - 7
     - new Liberty models at SS, TT and FF, committed as 9afc2bd; the
       SDCs and the LEF abstract are unchanged
   * - ``make own-checks``, beside ``signoff``
     - 13
     - every own check passes: xcheck, AHB-Lite power-up (1,024 runs),
       crossing (1,152 of 1,152 runs), reset units, scan flush (16 of 16
       chains, 27,497 flops), clock tree (insertion / skew SS 300.8 /
       55.0, TT 243.1 / 45.1, FF 213.7 / 40.4 ps over 27,133 pins),
       layout (58.0% utilization, SLVT 18.2% of 156,799 cells, 64 M7
       bands clear)
   * - ``signoff run --record`` at d08f0a5, 12 jobs
     - 64
     - SIGNOFF PASS, 30 checks passed; frozen, antenna, levels and record
       not applicable; ``runs/signoff.csv`` written, committed as 437091a
   * - ``make views-check``, on the ``--record`` run's parasitics
     - 7
     - the LEF check passes, and the models agree with the routed design
       within 3.9, 3.3 and 2.9 ps at SS, TT and FF over 559 ports (worst
       ``stub1_data[29]`` hold)
   * - ``signoff run --release`` at 437091a, 12 jobs
     - 69
     - SIGNOFF PASS, 31 checks passed, the record among them (16 of 16
       figures within their bounds); frozen, antenna and levels not
       applicable

A ``signoff run --record`` begun at commit 9afc2bd, with the two slew rows
still in ``signoff/pending``, was stopped after a minute, because a
pending row under which nothing fails must be removed and round two's
extracted result read no pin over the limit; commit d08f0a5 empties the
list.

From the ``--record`` run:

- electrical: no pin over its slew or load limit in either mode at SS,
  TT or FF; worst slew 0.2929 ns at ``_157775_/B`` at SS and 0.2799 ns at
  ``scan_enable_tile_buffer_24_0/A`` at FF, against 0.32 ns;
- slack: setup +9.4 ps at SS (the enable of
  ``u_front.u_stub_screen.g_entry[16].u_seed_gate.u_icg_split4``), +187.3
  ps at TT and +261.3 ps at FF; hold +5.0 ps at FF, +20.4 ps at SS and
  +11.4 ps at TT; shift mode +693.7 ps of setup at SS;
- clocks: clock slew 29.9 ps at TT, port skew 23.4 ps at SS;
- ir: 1.36% (9.5 mV) on VSS and 1.02% on VDD, at 125.0 mW;
- routing: 0 violations, 0 opens, 1,037,700 um of wire and 1,716,281
  vias; drc 0 in 120 of the 600 windows; lvs passes;
- bench 16 of 16, gatesim 24 of 24, coverage 99.8% of lines and
  branches, mutants 26 of 30 and 18 of 20.

From the views, ``make marker-legs`` and ``make column-timing`` (nine
instances) read, at SS and FF:

- marker legs: clock to ``event_*_out`` 362.9 ps at SS (output setup
  slack 265.7 ps), pin to register with setup 221.1 ps, 424.7 ps left for
  the channel and the skew; earliest change at the pins 141.9 ps at FF;
- column: +9.37 / +261.31 ps of setup and +20.37 / +5.00 ps of hold
  inside each instance, and +444.04 / +682.39 ps of setup and +305.55 /
  +164.51 ps of hold across each marker joint.

Not run, and weaknesses
-----------------------

- Run 19's stages up to the finished design are run 18's, kept by the
  content stamps in a copy of run 18's build folder. ``make signoff`` at
  commit ccc61f4 ran on that build in 89 minutes and exited 0 (every
  stage kept; views; own checks beside ``signoff``, SIGNOFF PASS with 31
  checks passed; view checks), but it was not run as one command from an
  empty build folder.
- The clock gate split still gives each copy its gate's test enable net,
  so the copies of one gate share one net however far apart they stand.
  The ECO cuts such a net only where the extracted slew comes within the
  margin of the limit. Giving each copy the test enable leaf of its own
  tile, in the clock tree stage, would change every stage after it and
  was not tried.
- The step judges nets on the slew check's worst 2,000 pins, which in
  both rounds reached well below the margin; it stops with an error
  otherwise. Both errors fired in a trial session on round two's routed
  database, which sourced the step's reading of the slew check: with a
  list of 3 pins ("the slew check's 3 worst pins all lie within the
  margin; the list is incomplete") and with a report that held the line
  ``_2_/A three hundred`` ("unparsed line of the slew check"). With 2,000
  pins the same session read 3 pins over 288 ps on that database, the
  worst 292.9 ps, all below the 320 ps limit.
