Run 15: the reset and crossing mends, from synthesis
====================================================

Run 15 builds the RTL of commit e6a87bf in the second outline, with the
flow of run 14 unchanged apart from the comments of the two SDCs. The RTL
mends three faults found at the ports. Each side of the configuration
crossing watches the other side's reset port through a synchronizer of
its own, so that neither loads a request or bus that the other side's
reset has not yet cleared. The stream readies are cleared from the core
reset synchronizer's second stage, so that no beat moves at edge 4 after
``core_rst_n`` falls. The datapath and worker copy assertions sample only
while their stage holds a node. ``make eco`` ran in a clean clone at
commit e6a87bf, with ``build`` a link to a folder outside it, on eight
threads up to global routing and twelve for detailed routing. It was
stopped after the finishing stage and run again, in the same clone pulled
to commit 0740172 (no flow input changed), from the ECO stage on, which
the content stamps found still to build. ``make release-views`` then
copied the views into commit 42c57bf, and ``make signoff`` ran in the
clone at that commit.

The RTL change adds two synchronizers (their first stages stay off the
scan chains), a four-bit wait counter on ``core_clk`` and one flop on
``fabric_clk``. Synthesis gave 150,670 cells against run 14's 150,852;
the difference lies within ABC's run-to-run spread on a changed netlist
and was not traced further. The chains grow by five ``core_clk`` flops and
two ``fabric_clk`` flops.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 10
     - 150,670 cells (run 14: 150,852)
   * - floorplan
     - 2
     - as in run 14
   * - placement
     - 33 (global 4, resizing 20, detailed 8)
     - SS setup -8.9 ps, FF hold -3.0 ps before the tree (run 14: +0.8
       and -6.6); the worst setup path runs from the stub screen's
       candidate count to a reorder buffer entry's ``left`` count
   * - clock tree
     - 16
     - 2,258 hold buffers in the resizer's message, which may undercount;
       setup -4.8 ps, hold +4.1 ps (run 14: 2,333, +0.1 and +4.2)
   * - pin access, global routing and its repair
     - 24
     - 0 overflow, M2 37.3%, M3 45.7% (run 14: 37.0% and 45.7%),
       1,337,901 um (run 14: 1,338,325); -70.0 ps before the repair,
       +31.0 / +4.4 ps after it, with 147 hold buffers in the message
       (run 14: -84.2, +30.4 / +4.1, 153)
   * - detailed routing
     - 131 (peak 49.0 GB, 46.7 GiB)
     - violations 55,337, 8,898, 6,325, 259, 26, 2, 2, 0 (run 14: 54,748,
       8,858, 6,492, 229, 8, 1, 1, 0, in 61 minutes)
   * - fill, finishing report and GDS
     - 16
     - 32,327 um2 with the SRAMs, 58% utilization (run 14: 32,263 um2,
       58.1%); 27,502 flops
   * - ECO round one, repair
     - 9
     - -22.6 / -2.3 ps before (extracted; run 14: +15.7 / -0.8), the
       setup misses at four ``tanl`` registers of the stub screen's
       lanes; 262 slew misses, 444 buffers in 240 nets and 46 cells
       resized (run 14: 232, 415 in 221); 4 setup endpoints, mended by
       resizing 3 cells;
       155 hold endpoints, 154 hold buffers and 7 delay cells counted in
       the databases (the resizer's message says 93); +18.6 / +5.0 ps
       after it
   * - ECO round one, routing
     - 137 in three attempts
     - 1,160 nets; the first attempt stopped two minutes into the router's
       first iteration and the second after 40 minutes, each on a pin
       without access point (DRT-1231), whose net the stage then adds to
       the nets to route; the third routed 1,162 nets in 46 minutes:
       violations 5,561, 270, 173, 2, 0; +11.6 / +4.4 ps on the flow's
       timer
   * - ECO round two, repair
     - 8
     - 3 slew misses, 4 buffers in 3 nets; no setup miss; 3 hold
       endpoints, 3 hold buffers; +11.6 / +5.0 ps
   * - ECO round two, routing
     - 61
     - 12 nets; violations 48, 15, 15, 3, 3, 0; +11.6 / +4.5 ps on the
       flow's timer
   * - views
     - 8
     - the LEF abstract equals run 14's; the Liberty models and SDCs are
       new

Sign-off
--------

``make release-views`` copied the new views into commit 42c57bf, and
``make signoff`` ran in the clone at that commit. It found every flow
stage and view up to date by their content stamps, ran ``signoff`` on
eight jobs (about 93 minutes) with the own checks beside it, then
the view checks::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  crossings    7 of 7 items passed, 314 s
    PASS  slack        36 of 36 items passed, 1509 s
    PASS  drc          3 of 3 items passed, 2446 s
    PASS  exceptions   3 of 3 items passed, 3517 s
    PASS  routing      6 of 6 items passed, 5116 s
    PASS  faults       3 of 3 items passed, 467 s
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 844, recorded as 828 (within 0.02)
    SIGNOFF FAIL snowdrop_kfs (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Every other check passed: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, placement, macros, grid, power, ir,
lvs, corners, parasitics, clocks, electrical, sdc, constrained and goals.
The record check compares the run's main figures with
``runs/signoff.csv``, which holds run 14's; for this count its bound is
0.02, as printed, so any change fails it. The 14 exceptions now
cover 844 endpoints where run 14's covered 828. The mended RTL adds two
synchronizers, a four-bit wait counter and one flop at the crossing;
which of the new endpoints came under the exceptions was not traced.

The own checks in ``make signoff``::

    XCHECK PASS
    AHB POWERUP PASS       (1,024 runs, 0 failed)
    CROSSING PASS          (896 runs, 0 failed)
    RESET UNIT PASS        (entry test; idle test, 32 seeds)
    SCAN PASS              (16 of 16 chains, 27,494 scan flops, the 48 spare flops among them)
    corner      pins    max ps    min ps   mean ps   skew ps  result
    SS         27131     297.9     246.8     272.0      51.1  PASS
    TT         27131     237.5     198.6     218.0      38.9  PASS
    FF         27131     207.1     173.1     190.1      34.0  PASS
    PASS  utilization: 58.0% (outline sized at 53%, accepted 51.8 to 60.0% after the outline's rounding,
          taps, port buffers and repair)
    PASS  starting utilization: 53.3% against 53% within 1.21 points
    PASS  SLVT share: 17.5% of 156500 cells (at most 32%)
    PASS  M7 bands free of wiring: 64 bands, 4762 M7 shapes, 0 in a band
    All LEF checks passed.
    PASS  SS: 559 ports, worst difference 3.5 ps on stub1_data[29] (hold core_clk rise model 130.1, routed 133.6)
    PASS  TT: 559 ports, worst difference 3.0 ps on stub1_data[29] (hold core_clk rise model 122.7, routed 125.8)
    PASS  FF: 559 ports, worst difference 2.6 ps on stub1_data[29] (hold core_clk rise model 120.3, routed 122.9)
    MODELS PASS

``make signoff`` exited with status 2, for ``signoff``'s verdict on the
record check alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 14
   * - setup at SS / TT / FF (``signoff``)
     - +11.6 / +235.6 / +329.2 ps
     - +15.5 / +211.8 / +308.0 ps
   * - hold at SS / TT / FF (``signoff``, both modes)
     - +23.6 / +11.5 / +5.0 ps
     - +22.6 / +11.0 / +5.0 ps
   * - worst setup path at SS
     - stub screen lane 2, ``stage1_select[0][20]`` to ``tanl[5]``
     - a stub screen clock gate's enable
   * - shift-mode setup at SS
     - +674.7 ps
     - +720.2 ps
   * - clock slew at TT, port skew at SS
     - 28.6 ps; 24.1 ps
     - 29.3 ps; 26.0 ps
   * - ``core_clk`` mean arrival at the port registers, SS / TT / FF
     - 264.5 / 212.5 / 185.6 ps
     - 264.2 / 212.5 / 185.8 ps
   * - cells after synthesis (``signoff``), logic cells, placed cells
     - 150,662; 140,928; 156,500
     - 150,844; 141,077; 156,734
   * - cell area, SRAM area, utilization
     - 25,902 and 6,331 um2; 58.0%
     - 25,932 and 6,331 um2; 58.1%
   * - wire length, vias
     - 1,046,150 um; 1,783,490
     - 1,045,694 um; 1,784,700
   * - power at TT on the workload
     - 125.4 mW (macros 40.6 mW)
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
     - 118,886; 844
     - 118,792; 828

Buffers by stage, counted in the databases by ``scripts/buffer_area.py``:

.. list-table::
   :header-rows: 1

   * - Database
     - Repair (cells, um2)
     - Hold (cells, um2)
     - Clock tree (cells, um2)
   * - finishing (``6_final``)
     - 4,543, 1,100.8
     - 2,405, 245.5
     - 2,164, 531.0
   * - ECO round one (``eco/6_final``)
     - 4,987, 1,173.9
     - 2,566, 261.9
     - 2,164, 531.0
   * - ECO round two (``eco2/6_final``)
     - 4,991, 1,174.3
     - 2,569, 262.2
     - 2,164, 531.0

Round one's database gained 161 hold cells (154 buffers and 7 delay
cells) where the resizer's closing message says 93, as in run 14.

Column and marker figures on run 15's views (``make marker-legs`` and
``make column-timing`` in the same clone, after the views were built):
clock to ``event_*_out`` 338.0 ps and pin to register 224.4 ps at SS,
room 446.3 ps; earliest change at FF 126.7 ps. Nine instances flat:
+11.65 ps setup at SS and +5.03 ps hold at FF inside each instance,
+459.02 ps setup at SS and +150.02 ps hold at FF across each marker
joint. The column was not timed with one instance on run 15's views.

Tests of the mends
------------------

The three faults have unit tests of their own, ``make crossing`` and
``make reset-units``, in ``make ci`` and in the own checks of ``make
signoff`` (verification document, section Reset and crossing unit tests).
On the RTL of commit b1ce4a1 the crossing test failed 463 of 896 runs::

    [8.7342 ns] ERROR config_valid 1 before the fabric reset ended, config_out 9779eb7e27d76bb573abe9d205bb26edd080c9
    [35.8471 ns] ERROR applied_out 0a3aa counts_out e3657237 were never presented by the core after its reset
    crossing: 896 runs, 463 failed, 23 s
    CROSSING FAIL

the entry test failed at edge 4 after every fall::

    entry_tb: ERROR edge 71 (4 after the fall, ...): rst high with readies 11111 (stub3..0, seed), 11111 moved a beat

and the idle test failed 15 of 32 starts on ``shift_copies_agree``. On
the RTL of this run all three pass (896 of 896 crossing runs, 32 of 32
idle starts).

Not run, and weaknesses
-----------------------

- The top-level case of the first fault (events offered from the first
  cycle with the fabric's reset held 200 to 600 core cycles) is not a test
  of its own. The unit tests cover the crossing, and the locked testbench
  passes its 16 items.
- After a core reset alone the core can take a transfer on a
  synchronized request that is up to two cycles old, in the cycle in which
  the fabric reloads ``transmit`` for its next transfer, because the
  reset clears the core's acknowledge. The copy could then mix the old and
  new words of a configuration written just before, until the next
  transfer a few cycles later. RTL simulation cannot show it. It was found
  by reasoning about the crossing test, and it was there before this run.
- The 15-cycle wait of the core after it sees ``fabric_rst_n`` rise covers
  the two ``fabric_clk`` edges of the fabric's reset at its rated period of
  4.0 ns. A fabric clock period above about 7.5 ns would need a longer wait.
- ECO round one's routing stopped twice on DRT-1231, a pin without an
  access point on a net that the round had not changed
  (``u_front.u_seed_intake.queue_read[49]`` at a stub screen register's
  data pin, then ``scan_enable_tile_4_33`` at a stub intake register's scan
  enable, the second 40 minutes into the run). The stage adds each such
  net to the nets to route and starts again, so the round took 137
  minutes where run 14's took 29. The cause of the lost access points was
  not traced.
- ``signoff run --release`` has not run on this layout.
