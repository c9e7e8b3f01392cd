Flow runs
=========

Each row is one run of the flow on the full design. WNS and TNS are setup
figures at SS in mode ``func`` from the flow's own timer, with the
parasitics of the last stage reached (placement estimates up to the clock
tree). A dash marks a stage that the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - f4ae440 and the first worker
     - global placement, repair_design, repair_timing stopped
     - -1337.8
     - -1,468,517
     - -
     - 2.84% of tiles in the placer's estimate
     - -
     - 21,975
     - 01_first_placement.rst
   * - 2
     - e76fe03
     - detailed placement
     - -8.2
     - -119.1
     - -11.0 at FF, before the tree
     - 0.71% of tiles in the placer's estimate
     - -
     - 28,084 with the SRAMs
     - 02_registered_operands.rst
   * - 3
     - fb44f35
     - detailed placement (setup repair capped at the worst 20% of endpoints)
     - -139.6
     - -12,720
     - -6.9 at FF, before the tree
     - not measured
     - -
     - 26,858 with the SRAMs
     - 03_kept_workers.rst
   * - 4
     - e76fe03
     - clock tree trials on one legalized global placement, no repair
     - -
     - -
     - -
     - -
     - -
     - -
     - 04_clock_tree.rst
   * - 5
     - e76fe03
     - GDS and sign-off
     - -105.8 (sign-off, extracted)
     - -23,450 (sign-off, extracted)
     - -7.6 at FF (sign-off, extracted)
     - 0 at global route
     - 0 in the router, 0 in the kit's deck (107 of 532 windows)
     - 23,349 of cells and 6,331 of SRAMs
     - 05_first_routed.rst
   * - 6
     - e76fe03
     - GDS and sign-off, built by ``make signoff`` in a clean clone
     - +8.1 (sign-off, extracted)
     - 0 (sign-off, extracted)
     - -6.1 at FF (sign-off, extracted)
     - 0 at global route
     - 0 in the router, 0 in the kit's deck (107 of 532 windows)
     - 23,509 of cells and 6,331 of SRAMs
     - 06_route_repair.rst
   * - 7
     - 9eae8c1
     - global routing with its repair; detailed routing stopped at 80% of its first pass
     - +0.4 (global route, after repair); -29.0 after detailed placement
     - 0.0 (global route, after repair)
     - +5.0 (global route, after repair)
     - 0 at global route
     - -
     - 30,826 with the SRAMs, after placement
     - 07_ring_screen.rst
   * - 8
     - 3472715
     - detailed routing, stopped in its fourth pass
     - +30.3 (global route, after repair); -6.0 after detailed placement
     - 0.0 (global route, after repair)
     - +4.9 (global route, after repair)
     - 0 at global route
     - 6,488 in the router after its third pass
     - 30,031 with the SRAMs, after placement
     - 08_routed_fixes.rst
   * - 9
     - 03c5380
     - GDS and sign-off before the ECO stage; ECO repair
     - +10.7 (sign-off, extracted)
     - 0 (sign-off, extracted)
     - -5.7 at FF (sign-off, extracted); +5.0 after the ECO repair
     - 0 at global route
     - 1 in the router
     - 32,265 with the SRAMs, routed (64.8%)
     - 09_scan_enable_tree.rst
   * - 10
     - 03c5380
     - GDS, ECO stage, sign-off and views, built by ``make signoff`` in a clean clone
     - +10.9 (sign-off, extracted)
     - 0 (sign-off, extracted)
     - -0.3 at FF on 1 endpoint (sign-off, extracted)
     - 0 at global route
     - 0 in the router, 0 in the kit's deck
     - 32,188 with the SRAMs, routed (65.0%)
     - 10_eco_signoff.rst
   * - 11
     - 03c5380
     - ECO stage in two rounds, by ``make signoff`` in a clean clone; stopped in round two's repair (RSZ-0074)
     - +10.9 after round one (flow's report, extracted)
     - 0 after round one (flow's report, extracted)
     - -0.3 at FF after round one (flow's report, extracted), as run 10
     - 0 at global route
     - 0 in the router after round one
     - not read
     - 11_eco_rounds.rst
   * - 12
     - 03c5380
     - both ECO rounds, sign-off, views, by ``make signoff`` on run 11's build folder; SIGNOFF FAIL (gate-level runs from random starts, hold)
     - +10.1 (sign-off, extracted)
     - 0 (sign-off, extracted)
     - -0.3 at FF on 1 endpoint (sign-off, extracted), the same path as run 10
     - 0 at global route
     - 0 in the router, 0 in the kit's deck
     - 32,191 with the SRAMs, routed (65.0%)
     - 12_eco_round_two.rst
   * - 13
     - 917fc0b
     - sign-off, by ``make signoff`` in a clean clone (flow of commits f8cd417 to 1e26f55), both ECO rounds, own checks and views; every check of ``signoff`` passes and the two old pending rows are removed after it, then SIGNOFF PASS with ``--record`` and ``--release``; the project's utilization bound stays open
     - +5.8 (sign-off, extracted)
     - 0 (sign-off, extracted)
     - +5.0 at FF (sign-off, extracted)
     - 0 at global route
     - 0 in the router, 0 in the kit's deck
     - 32,206 with the SRAMs, routed (65.1%)
     - 13_power_up_clear.rst
   * - 14
     - 917fc0b
     - sign-off in the second outline (196.56 x 294.84 um), by ``make signoff`` in a clean clone (flow of commits 8c898b8 to ef1d283), both ECO rounds, own checks and views; every check of ``signoff`` but ``record`` passes, which compared the new outline with run 13's areas; with the area figures renewed, ``make signoff`` again at 45d6239 gives SIGNOFF PASS, then SIGNOFF PASS with ``--record`` and ``--release``
     - +15.5 (sign-off, extracted)
     - 0 (sign-off, extracted)
     - +5.0 at FF (sign-off, extracted)
     - 0 at global route
     - 0 in the router, 0 in the kit's deck
     - 32,263 with the SRAMs, routed (58.1%)
     - 14_outline_53.rst
   * - 15
     - e6a87bf
     - sign-off of the reset and crossing mends in the second outline, by ``make eco`` in a clean clone (stopped after finishing, then both ECO rounds), views, and ``make signoff`` at 42c57bf with the own checks; every check of ``signoff`` but ``record`` passes, which fails on the endpoints under the exceptions (844, 828 recorded); every own check passes
     - +11.6 (sign-off, extracted)
     - 0 (sign-off, extracted)
     - +5.0 at FF (sign-off, extracted)
     - 0 at global route
     - 0 in the router, 0 in the kit's deck
     - 32,234 with the SRAMs, routed (58.0%)
     - 15_reset_crossing.rst
   * - 16
     - c71293f
     - sign-off of the crossings' first transfer after a side's reset, by ``make eco`` in a clean clone through both ECO rounds, ``make release-views`` (6b9975b), ``signoff run --record`` (SIGNOFF PASS, record renewed, 4d68936), ``signoff run --release`` (SIGNOFF PASS, 31 checks), ``make own-checks`` and ``make views-check``, all passing
     - +17.5 (sign-off, extracted)
     - 0 (sign-off, extracted)
     - +3.7 at FF (sign-off, extracted)
     - 0 at global route
     - 0 in the router, 0 in the kit's deck
     - 32,230 with the SRAMs, routed (58.0%)
     - 16_first_take.rst
   * - 17
     - c321072
     - ``make eco`` in a clean clone, through ECO round one's repair; ECO round one's routing stopped in each of its three attempts on DRT-1231, so ``make eco`` failed
     - +17.2 after ECO round one's repair (changed nets estimated)
     - 0
     - +1.5 at FF after ECO round one's repair
     - 0 at global route
     - 0 in the router after detailed routing
     - 32,310 with the SRAMs, finished (57.9%)
     - 17_fabric_reset_take.rst
   * - 18
     - c321072
     - ``make cts`` and ``make eco`` in a clean clone at commits 88d8aa4 and 6d7f32d, the detailed router on gcells of 1140 units, through ECO round two
     - +9.4 after ECO round two (extracted, flow's timer)
     - 0
     - +5.0 at FF after ECO round two (extracted, flow's timer)
     - 0 at global route
     - 0 in the router after each routing
     - 32,310 with the SRAMs, finished (58%)
     - 18_route_memory.rst
   * - 19
     - c321072
     - ``make eco`` in a clean clone at commit d5c178f on a copy of run 18's build, both ECO rounds run again, round two cutting one test enable net for slew
     - +9.4 after ECO round two (extracted, flow's timer)
     - 0
     - +5.0 at FF after ECO round two (extracted, flow's timer)
     - 0 at global route (run 18's)
     - 0 in the router after each routing
     - 32,310 with the SRAMs, finished (58%), before the ECO
     - 19_slew_cut.rst
