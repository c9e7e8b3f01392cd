Run 16: the crossings' first transfer after a reset, from synthesis
===================================================================

Run 16 builds the RTL of commit c71293f in the second outline, with the
flow of runs 14 and 15 unchanged. The RTL keeps the mends of run 15
(commit e6a87bf) and mends two more faults of the configuration and
status crossings, found at the ports:

- After a core reset, or after power-up with the fabric released first
  and then written, the core's first take after its reset copied a
  transmit bus that the fabric had loaded at the start of that reset or
  when its own reset ended, and set ``config_valid``, so the first events
  were fitted with the configuration from before the writes. The core's
  first take after its reset now only sets the acknowledge; the fabric
  then loads the bus afresh, and the core takes the next transfer.
- After a fabric reset alone, the fabric's first accept showed the status
  record that the core had loaded when the fabric's reset began, so
  ``COUNTS`` read a record about 100 cycles old. The fabric's first accept
  after its reset now only sets the acknowledge.
- The core's wait after it sees ``fabric_rst_n`` rise grows from 15 to 31
  cycles and now also follows the core's own reset, so that every
  request toggled for an acknowledge from before that reset reaches the
  core before its first take.

``make eco`` ran in a clean clone at commit c71293f, to its end, with ``build`` a link
to a folder outside it, on eight threads up to global routing and twelve
for routing.

The RTL adds three flops: the wait counter's fifth bit and ``taken_once``
on ``core_clk``, and ``accepted_once`` on ``fabric_clk``. Synthesis gave
150,895 cells against run 15's 150,670. The chains hold 27,497 flops:
chain 0 1,807, chains 1 to 14 1,808 each, chain 15 (``fabric_clk``) 378.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 12
     - 150,895 cells (run 15: 150,670)
   * - floorplan
     - 3
     - as in run 15
   * - placement
     - 32 (global 5, resizing 21, detailed 6)
     - SS setup +1.1 ps, FF hold -3.8 ps before the tree (run 15: -8.9
       and -3.0); the worst setup paths are the crossing's
       ``transmit`` to ``config_out`` under its maximum delay
   * - clock tree
     - 12
     - 1,733 hold buffers in the resizer's message, which may undercount;
       setup +0.04 ps, hold +4.6 ps (run 15: 2,258, -4.8 and +4.1)
   * - pin access, global routing and its repair
     - 19
     - 0 overflow, M2 37.0%, M3 45.7% (run 15: 37.3% and 45.7%),
       1,333,733 um (run 15: 1,337,901); -39.0 ps before the repair,
       +30.0 / +5.0 ps after it, with 162 hold buffers in the message
       (run 15: -70.0, +31.0 / +4.4, 147)
   * - detailed routing
     - 112 (peak 48.4 GB)
     - violations 55,974, 8,936, 6,674, 247, 8, 2, 2, 0 (run 15: 55,337,
       8,898, 6,325, 259, 26, 2, 2, 0, in 131 minutes)
   * - fill, finishing report and GDS
     - 13
     - 32,332 um2 with the SRAMs, 57.9% utilization (run 15: 32,327 um2,
       58%); 27,505 flops
   * - ECO round one, repair
     - 9
     - +3.6 / -6.3 ps before (extracted; run 15: -22.6 / -2.3); no
       setup miss; 251 slew misses, 432 buffers in 229 nets and 40 cells
       resized (run 15: 262, 444 in 240); 109 hold endpoints, 2 hold
       buffers in the resizer's message and 6 delay cells, at five SRAM
       write data pins and a scan input; at two more pins the cell was
       taken out again for setup;
       +14.5 / -2.4 ps after it on the changed nets' estimates; 1,029
       nets to route again
   * - ECO round one, routing
     - 58 in one attempt
     - 1,029 nets; violations 5,908, 243, 141, 2, 1, 1, 0; no stop on a
       pin without access point; +17.3 / +3.6 ps on the flow's timer,
       extracted
   * - ECO round two, repair
     - 7
     - 9 slew misses, 12 buffers in 9 nets; no setup miss; 6 hold
       endpoints, 5 hold buffers in the resizer's message; the hold miss
       at ``u_reorder.u_high.u_macro/wdata_in[4]`` gets no delay cell
       (setup 71.5 ps, 27.6 ps with the last one); +17.3 / +5.0 ps; 32
       nets to route again
   * - ECO round two, routing
     - 66
     - 32 nets; violations 180, 15, 17, 1, 1, 0; +17.5 / +3.7 ps on the
       flow's timer, extracted

Round one's repair read the hold misses on the extracted parasitics and
put delay cells at five SRAM write data pins and one scan input. At
``u_reorder.u_low.u_macro/wdata_in[10]`` and
``u_reorder.u_high.u_macro/wdata_in[4]`` even the shortest delay cell
left less than the 41 ps of setup that the stage keeps for the cell's
routing, so the cell was taken out again. After that the flow's timer
read -2.4 ps of hold on the changed nets' estimates. Round one's routed
and extracted result read +3.6 ps, and round two's hold repair brought
the worst hold to +5.0 ps.

Views and sign-off
------------------

In the same clone, at commit 881cb45 and then pulled to each commit
named below (no flow input changed, so the content stamps kept every
stage through ECO round two):

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - ``make release-views``
     - 9
     - new Liberty models at SS, TT and FF and both SDCs, committed as
       6b9975b; the LEF abstract is unchanged
   * - ``make own-checks``, beside ``signoff``
     - 17
     - every own check passes (below)
   * - ``signoff run --record`` at 6b9975b, eight jobs
     - 100
     - SIGNOFF PASS, 30 checks passed; frozen, antenna, levels and record
       not applicable; ``runs/signoff.csv`` written, committed as 4d68936
   * - ``make views-check``, on the ``--record`` run's parasitics
     - 10
     - the LEF and model checks pass (below)
   * - ``signoff run --release`` at 4d68936, eight jobs
     - 102
     - SIGNOFF PASS, 31 checks passed, the record among them (16 of 16
       figures within their bounds); frozen, antenna and levels not
       applicable

``make signoff`` runs the own checks, ``signoff`` and the view checks in
that order on the same build; on this run they ran as the separate
commands above. The ``--record`` run, in its own folder::

    PASS  crossings    7 of 7 items passed, 398 s
    PASS  slack        36 of 36 items passed, 1668 s
    PASS  drc          3 of 3 items passed, 2658 s
    PASS  exceptions   3 of 3 items passed, 3485 s
    PASS  routing      6 of 6 items passed, 5387 s
    PASS  faults       3 of 3 items passed, 610 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS snowdrop_kfs: 30 passed; not applicable: frozen, antenna, levels, record

The ``--release`` run, in its own folder, at commit 4d68936 with the
renewed record::

    PASS  slack        36 of 36 items passed, 1842 s
    PASS  routing      6 of 6 items passed, 5268 s
    PASS  faults       3 of 3 items passed, 422 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS snowdrop_kfs: 31 passed; not applicable: frozen, antenna, levels

In both runs the other checks passed as well: rebuilt, lock, size,
placement, structure, design, bench, grid, coverage, equiv, lvs, gatesim,
power, parasitics, electrical, corners, rtl, macros, ir, mutants,
constrained, clocks, sdc and goals. The 14 exceptions reach 844
endpoints, as on run 15, so run 15's failure of the record check came
from the RTL of commit e6a87bf against run 14's figures; which of the
new endpoints came under the exceptions was not traced.

The own checks (``make own-checks`` at commit 881cb45)::

    XCHECK PASS
    AHB POWERUP PASS       (1,024 runs, 0 failed)
    CROSSING PASS          (1,088 runs, 0 failed)
    RESET UNIT PASS        (entry test; idle test, 32 seeds)
    SCAN PASS              (16 of 16 chains, 27,497 scan flops, the 48 spare flops among them)
    corner      pins    max ps    min ps   mean ps   skew ps  result
    SS         27133     297.6     243.5     270.6      54.0  PASS
    TT         27133     241.0     195.7     216.8      45.3  PASS
    FF         27133     212.6     170.8     189.1      41.8  PASS
    PASS  utilization: 58.0% (outline sized at 53%, accepted 51.8 to 60.0% after the outline's rounding,
          taps, port buffers and repair)
    PASS  starting utilization: 53.3% against 53% within 1.21 points
    PASS  SLVT share: 17.8% of 156607 cells (at most 32%)
    PASS  M7 bands free of wiring: 64 bands, 4686 M7 shapes, 0 in a band
    All layout checks passed.

The view checks (``make views-check MODEL_PARASITICS=build/signoff/record/parasitics``)::

    All LEF checks passed.
    PASS  SS: 559 ports, worst difference 3.9 ps on stub1_data[24] (hold core_clk rise model 104.5, routed 108.5)
    PASS  TT: 559 ports, worst difference 3.4 ps on stub1_data[24] (hold core_clk rise model 102.2, routed 105.6)
    PASS  FF: 559 ports, worst difference 3.0 ps on stub1_data[24] (hold core_clk rise model 102.7, routed 105.7)
    MODELS PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 15
   * - setup at SS / TT / FF (``signoff``)
     - +17.5 / +183.0 / +260.4 ps
     - +11.6 / +235.6 / +329.2 ps
   * - hold at SS / TT / FF (``signoff``, both modes)
     - +15.0 / +10.7 / +3.7 ps
     - +23.6 / +11.5 / +5.0 ps
   * - worst setup path at SS
     - stub screen lane 1, ``stage1_select[0][19]`` to ``tanl[2]``
     - stub screen lane 2, ``stage1_select[0][20]`` to ``tanl[5]``
   * - worst setup path at TT and FF
     - a reorder buffer register file's read data to the other's write
       data (``u_reorder.u_high.u_macro/wdata_in[28]``)
     - not recorded
   * - worst hold at FF
     - ``u_reorder.merge_state[68]`` to
       ``u_reorder.u_high.u_macro/wdata_in[4]``
     - not recorded
   * - shift-mode setup at SS
     - +661.4 ps
     - +674.7 ps
   * - clock slew at TT, port skew at SS
     - 29.4 ps; 24.3 ps
     - 28.6 ps; 24.1 ps
   * - ``core_clk`` mean arrival at the port registers, SS / TT / FF
     - 263.1 / 211.3 / 184.6 ps
     - 264.5 / 212.5 / 185.6 ps
   * - cells after synthesis (``signoff``), logic cells, placed cells
     - 150,887; 141,086; 156,607
     - 150,662; 140,928; 156,500
   * - cell area, SRAM area, utilization
     - 25,899 and 6,331 um2; 58.0%
     - 25,902 and 6,331 um2; 58.0%
   * - wire length, vias
     - 1,040,713 um; 1,782,335
     - 1,046,150 um; 1,783,490
   * - power at TT on the workload
     - 125.2 mW (macros 40.6 mW)
     - 125.4 mW (macros 40.6 mW)
   * - IR drop, VSS / VDD
     - 1.36% (9.5 mV) / 1.02% (7.2 mV)
     - 1.36% (9.5 mV) / 1.02% (7.2 mV)
   * - DRC in the deck's windows, router violations
     - 0 (120 of 600 windows), 0
     - 0 (120 of 600 windows), 0
   * - bench interval, coverage, mutants
     - 355 cycles; lines 99.8%, branches 99.8%; 26 of 30, 18 of 20
     - 355 cycles; lines 99.8%, branches 99.8%; 26 of 30, 18 of 20
   * - timed endpoints, endpoints under exceptions
     - 118,748; 844
     - 118,886; 844

The hold at FF, +3.7 ps, is at the write data pin where round two's
repair added no delay cell, because the shortest one would have left
27.6 ps of setup against the 41 ps that the stage keeps for the cell's
routing. It meets the target (hold slack of 0 or more), below the ECO
stage's own margin of +5.0 ps.

Buffers by stage, counted in the databases by ``scripts/buffer_area.py``:

.. list-table::
   :header-rows: 1

   * - Database
     - Repair (cells, um2)
     - Hold (cells, um2)
     - Clock tree (cells, um2)
   * - finishing (``6_final``)
     - 4,526, 1,102.5
     - 2,495, 254.6
     - 2,169, 535.9
   * - ECO round one (``eco/6_final``)
     - 4,958, 1,170.8
     - 2,605, 265.9
     - 2,169, 535.9
   * - ECO round two (``eco2/6_final``)
     - 4,970, 1,172.7
     - 2,610, 266.4
     - 2,169, 535.9

Round one's database gained 110 hold cells (104 buffers and 6 delay
cells) where the resizer's closing message says 2 buffers, as the
undercount of runs 14 and 15.

Column and marker figures on run 16's views (``make marker-legs`` and
``make column-timing`` in the same clone): clock to ``event_*_out``
354.1 ps and pin to register 218.6 ps at SS, room 435.9 ps; earliest
change at FF 127.6 ps. Nine instances flat: +17.52 ps setup at SS and
+3.67 ps hold at FF inside each instance, the block's own figures;
+454.35 ps setup at SS and +147.77 ps hold at FF across each marker
joint. The routed picture ``runs/routed.png`` is run 16's (``make
routed-image``).

Tests of the mends
------------------

The faults have unit tests in ``make crossing`` (verification document,
section Reset and crossing unit tests), in ``make ci`` and in the own
checks of ``make signoff``. Three scenarios are new: the fabric released
first and written before ``core_rst_n`` rises, a core reset alone with a
write in it, and a fabric reset alone with mismatches counted in it. On
the RTL of commit 7b0be82, 16 starts of each::

    crossing: scenario 6, 16 runs, 16 failed, power-up request set in 10, status_request set in 7
    crossing: scenario 7, 16 runs, 13 failed, power-up request set in 10, status_request set in 7
    crossing: scenario 8, 16 runs, 16 failed, power-up request set in 10, status_request set in 7
    CROSSING FAIL

On the RTL of this run, 1,088 of 1,088 runs pass in ``make crossing``,
the fresh copy after a core reset alone comes 42 to 46 core cycles after
the internal reset ends, and the front-end unit bench's reset and fabric
tests measure 41 and 43 cycles against their bound of 52. ``make
xcheck``, ``make reset-units``, ``make ahb-powerup`` and ``make
signoff-function`` pass on it: bench 16 of 16, lines 99.8% and
branches 99.8%, mutants 26 of 30 and 18 of 20.

Not run, and weaknesses
-----------------------

- ``make signoff`` did not run as one command on this layout; its three
  parts ran as separate commands on the same build (section Views and
  sign-off).
- That the core's 31-cycle wait after its own reset lets every request
  toggled for an acknowledge from before that reset reach the core, so
  that no take meets the fabric reloading ``transmit``, rests on
  reasoning about the synchronizers at the rated periods. RTL simulation
  cannot show a torn copy.
- The top-level cases of the crossing faults are not tests of their own;
  the crossing test runs ``config_sync`` alone.
- Hold at FF is +3.7 ps at ``u_reorder.u_high.u_macro/wdata_in[4]``,
  below the ECO stage's own margin of +5.0 ps (section Views and
  sign-off).
- Which of the endpoints came under the timing exceptions between runs
  14 and 15 (828 to 844) was not traced.
