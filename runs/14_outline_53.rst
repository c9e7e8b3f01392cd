Run 14: the outline at 53%, from synthesis
==========================================

Run 14 builds the RTL of commit 917fc0b, unchanged since run 13, in the
second outline: a die of 196.56 x 294.84 um and a core of 192.24 x
290.52 um from ``make outline``, where the synthesized cells with scan
flops and the SRAMs start at 53.3% against 59.8% in the first outline.
The floorplan was designed again for it (physical design notes, sections
Floorplan and Spare cells) and read against the statement of work and
run 13's record before the run, which gave review cases O1 to O8 (design
review record). ``make`` ran in a clean clone of the repository, with
``build`` a link to a folder outside it, first ``make cts``, then ``make
route`` once placement and the clock tree had been read, then the later
stages. Every stage ran on eight threads, the detailed routing on twelve.
The machine is about three times faster than that of runs 12 and 13.

First attempt: unclocked spare flops
------------------------------------

The first ``make cts`` (commit 8c898b8) stopped at the end of placement,
in the flow's own check of the constraints::

    Warning: There are 48 unclocked register/latch pins.
      spare_00_flop_0/CLK
    Warning: There are 48 unconstrained endpoints.
      spare_00_flop_0/SI
    [ERROR FLW-0910] The constraints leave paths untimed.

The spare-cell step joined every input pin of the type SIGNAL, and a
flop's clock pin is of the type CLOCK, so the 48 spare flops had no
clock. Commit ef1d283 joins CLOCK pins too, and the stage ran again from
placement, since its inputs had changed.

Placement, clock tree and global routing
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 6
     - 150,852 cells, as in run 13
   * - floorplan
     - 1
     - 64 M7 bands, 31 VDD and 31 VSS straps; no PDN-0110 at the
       register files
   * - placement
     - 19 (global 3, resizing 11, detailed 5)
     - 30,488 um2 with the SRAMs, 55% (run 13: 30,439 um2, 61%); SS setup
       +0.8 ps, FF hold -6.6 ps before the tree (run 13: -1.0 and -4.0);
       288 spare cells; 3,937 buffers in 1,706 nets for slew and load;
       338 endpoints below zero before the setup repair
   * - clock tree
     - 9
     - 2,333 hold buffers; setup +0.1 ps, hold +4.2 ps (run 13: 2,240,
       -0.1 and +4.1)
   * - pin access, global routing and its repair
     - 12
     - 0 overflow, M2 37.0%, M3 45.7% (run 13: 42.7% and 51.9%),
       1,338,325 um (run 13: 1,347,727); -84.2 ps before the repair, at
       ``u_arbiter.second_pending_copy[1]``; +30.4 / +4.1 ps after it,
       with 153 hold buffers (run 13: +30.2 / +4.0, 172)
   * - detailed routing
     - 61 (peak 48.8 GB, 46.6 GiB)
     - violations 54,748, 8,858, 6,492, 229, 8, 1, 1, 0 (run 13: 54,218,
       8,763, 6,774, 220, 24, 1, 0, in 111 minutes on the slower
       machine)
   * - fill, finishing report and GDS
     - 8
     -

Placement and the clock tree came out much as in run 13: the lower
density did not give back cell area at placement (30,488 against 30,439
um2, now with 288 spare cells), since the placer keeps its target density
of 0.60 and leaves the corners of the larger core sparse (picture of
global placement below), and the clock tree stage added 93 hold buffers
more. Global routing used 5.7 and 6.2 points less of M2 and M3, and the
routed wire was 0.7% shorter. The gain shows after routing: ECO round
one read +15.7 ps of setup at SS on the extracted parasitics, against
-7.7 ps in run 13 (next section).

The congestion map of the finished design (``runs/14_congestion.png``,
the flow's own final picture) is densest in the front-end channel south
of the seed queue, where the stub screen's lanes lie, and along the
parked store's west edge, where the crossbar meets its 256-bit ports.
Neither reached overflow in global routing.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - ECO round one, repair
     - 5
     - +15.7 / -0.8 ps before (extracted; run 13: -7.7 / -0.2); 232 slew
       misses, 415 buffers in 221 nets (run 13: 286, 485 in 255); 179
       hold endpoints, 175 hold buffers (the resizer's message says 36,
       see below; run 13: 145 endpoints, 8 in the message); 11 delay cells
       (three ``HB3xp67`` or ``HB2xp67`` at register file write data
       pins, eight ``HB4xp67``), none taken out; +15.7 / +5.0 ps after;
       636 cells added or resized, 1,118 nets to route
   * - ECO round one, routing, extraction and GDS
     - 29
     - violations 5,269, 232, 158, 0; +15.3 / +4.5 ps (flow's report,
       extracted)
   * - ECO round two, repair
     - 5
     - +15.3 / +4.5 ps before; 8 slew misses, 8 buffers; 7 hold
       endpoints, 7 hold buffers, no delay cell; +15.3 / +5.0 ps after;
       16 cells, 32 nets to route
   * - ECO round two, routing, extraction and GDS
     - 34
     - violations 176, 20, 19, 1, 1, 0; +15.5 / +5.0 ps (flow's report,
       extracted)

The delay cells' setup check now keeps 41 ps (``ECO_HOLD_CELL_SETUP_MARGIN``)
where it kept 5 ps. Round one gave delay cells to three register file
write data pins, each left with 50.9 to 52.2 ps of setup slack on
estimated wires::

    ECO: delay cell eco_hold_08417 (HB3xp67_ASAP7_75t_R) at u_reorder.u_low.u_macro/wdata_in[55], hold slack
      18.3 ps read with no new cell on its path, setup slack 130.1 ps before the cell and 50.9 ps after it
    ECO: delay cell eco_hold_28419 (HB2xp67_ASAP7_75t_R) at u_reorder.u_low.u_macro/wdata_in[53], hold slack
      8.4 ps read with no new cell on its path, setup slack 114.4 ps before the cell and 52.2 ps after it
    ECO: 11 delay cells at hold misses without a new cell on their path, 0 taken out again for setup, of 179 misses

Round one's routing kept setup at SS positive: the extracted result read
+15.3 ps against the repair's +15.7 ps, so the whole design, the three
pins included, kept at least 15.3 ps after the cells' wires were routed
(run 13: -25.8 ps after round one's routing).

Buffers by stage
----------------

``scripts/buffer_area.py`` counts the buffers of each class in each
stage's database by the names that the steps give them (repair:
``load_slew``, ``wire`` and ``rebuffer`` buffers; hold: ``hold`` buffers
and the ECO's ``eco_hold_`` delay cells; clock tree: ``clkbuf``,
``clkload`` and ``sram_clkbuf_`` cells).

.. list-table::
   :header-rows: 1

   * - Database
     - Repair (cells, um2)
     - Hold (cells, um2)
     - Clock tree (cells, um2)
   * - placement (``3_place``)
     - 3,938, 991.6
     - 0
     - 0
   * - clock tree (``4_cts``)
     - 4,276, 1,079.9
     - 2,333, 238.1
     - 2,178, 540.9
   * - routing (``5_route``) and finishing (``6_final``)
     - 4,552, 1,122.1
     - 2,486, 253.7
     - 2,178, 540.9
   * - ECO round one (``eco/6_final``)
     - 4,967, 1,189.8
     - 2,672, 272.6
     - 2,178, 540.9
   * - ECO round two (``eco2/6_final``)
     - 4,975, 1,191.1
     - 2,679, 273.4
     - 2,178, 540.9

In round one the database gained 415 repair buffers, as the resizer's
message says, and 175 hold buffers with 11 delay cells, where its closing
message (RSZ-0032) says 36 hold buffers: the buffer column of its table
of passes drops back to 0 at pass 70 and to 6 at pass 150, so the message
counts only the buffers since the last restart. Run 13's ECO figures of 8
and 10 hold buffers come from the same message and may be low as well;
its databases are not kept, so they cannot be counted again.

Sign-off
--------

``make signoff`` went on from the ECO stage in the same clone: it built
the views (6 minutes), then ran ``signoff`` on eight jobs (58 minutes)
with the own checks beside it, then the view checks. Before the own
checks ran, the clone was pulled to commit 1399e49, which empties
``signoff/pending``: the routed utilization, read on round one's
database, was 58.1%, within the project's bound, and a row under which
nothing fails makes the layout check fail::

    PASS  faults       3 of 3 items passed, 301 s
    FAIL  record       14 of 16 items passed, 0 s
            fail core_area_um2: 55850, recorded as 49773 (within 995)
            fail die_area_um2: 57954, recorded as 51760 (within 1.04e+03)
    SIGNOFF FAIL snowdrop_kfs (not signed off): 29 passed; failed: record; not applicable: frozen, antenna,
      rebuilt, levels

Every other check passed. The record check compares the run with the
figures of run 13, whose outline was 12% smaller, as the change of
outline must. ``signoff run --only placement,record --record`` on the
same database (its own ``--out``) renewed the three area figures::

    figures: die_area_um2=57954 core_area_um2=55850 cell_area_um2=25932

The views were built before this run's ``[[rebuilt]]`` entries were
committed, so ``rebuilt`` was not applicable here; ``signoff run --only
rebuilt`` with the entries, on run 14's views, passed 6 of 6 items.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff``, run 14)
     - Value
   * - setup slack, func, SS / TT / FF
     - +15.5 / +211.8 / +308.0 ps; worst at SS a stub screen clock gate's
       enable (``g_entry[14].u_seed_gate.u_icg_split10/ENA``)
   * - hold slack, func, SS / TT / FF
     - +22.6 / +11.0 / +5.0 ps, the same in shift mode; worst at FF a
       worker's ``datapath_z.state_stage[0][380]``
   * - shift mode, setup at SS
     - +720.2 ps
   * - clock slew at TT, port skew at SS, clock skew
     - 29.3 ps of 60; 26.0 ps; 51.9 ps
   * - ``core_clk`` mean arrival at the port registers, SS / TT / FF
     - 264.2 / 212.5 / 185.8 ps
   * - cells after synthesis, logic cells, placed cells
     - 150,844; 141,077; 156,734
   * - cell area, SRAM area, utilization
     - 25,932 and 6,331 um2; 58.1%
   * - wire length, vias
     - 1,045,694 um; 1,784,700
   * - power at TT on the workload
     - 125.4 mW (macros 40.6 mW, the specification's figures)
   * - IR drop, worst rail
     - 1.36% (9.5 mV)
   * - DRC in the deck's windows, router violations
     - 0 (120 of 600 windows), 0
   * - bench interval, coverage, mutants
     - 355 cycles; lines 99.8%, branches 99.8%; 26 of 30, 18 of 20

The project's own checks in ``make signoff``::

    XCHECK PASS
    AHB POWERUP PASS
    SCAN PASS              (16 of 16 chains, 27,487 scan flops, the 48 spare flops among them)
    corner      pins    max ps    min ps   mean ps   skew ps  result
    SS         27125     295.8     242.3     271.8      53.4  PASS
    TT         27125     238.0     195.2     218.0      42.8  PASS
    FF         27125     209.9     171.0     190.3      38.9  PASS
    PASS  utilization: 58.1% (outline sized at 53%, accepted 51.8 to 60.0% after the outline's rounding,
          taps, port buffers and repair)
    PASS  starting utilization: 53.3% against 53% within 1.21 points
    PASS  SLVT share: 17.9% of 156734 cells (at most 32%)
    PASS  M7 bands free of wiring: 64 bands, 4694 M7 shapes, 0 in a band
    All LEF checks passed.
    PASS  SS: 559 ports, worst difference 3.9 ps on stub1_data[27] (hold core_clk rise model 102.4, routed 106.3)
    PASS  TT: 559 ports, worst difference 3.4 ps on stub1_data[27] (hold core_clk rise model 100.8, routed 104.2)
    PASS  FF: 559 ports, worst difference 2.9 ps on stub1_data[27] (hold core_clk rise model 102.0, routed 104.9)
    MODELS PASS

``make signoff`` exited with status 2, for ``signoff``'s verdict on the
record check alone.

Before and after, by class
--------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run 13 (first outline)
     - Run 14 (second outline)
   * - starting / placed / routed utilization
     - 59.8% / 61% / 65.1%
     - 53.3% / 55% / 58.1%
   * - setup at SS / TT / FF (``signoff``)
     - +5.8 / +204.6 / +294.0 ps
     - +15.5 / +211.8 / +308.0 ps
   * - hold at SS / TT / FF (``signoff``)
     - +20.8 / +10.5 / +5.0 ps
     - +22.6 / +11.0 / +5.0 ps
   * - setup at SS, routed, before the ECO
     - -7.7 ps
     - +15.7 ps
   * - setup at SS after ECO round one's routing
     - -25.8 ps
     - +15.3 ps
   * - placement repair, cell area after placement
     - 30,439 um2
     - 30,488 um2 (3,937 buffers in 1,706 nets; run 13's count was not
       recorded)
   * - hold buffers: clock tree, global route, ECO rounds
     - 2,240, 172, 8 and 10 (the ECO figures from the resizer's message,
       which undercounts)
     - 2,333, 153, 175 and 7 (counted in the databases)
   * - buffers in the routed design (``scripts/buffer_area.py``): repair,
       hold with the delay cells, clock tree
     - not recorded (the database is not kept)
     - 4,975 cells, 1,191.1 um2; 2,679 cells, 273.4 um2; 2,178 cells,
       540.9 um2
   * - ECO slew buffers, round one
     - 485 in 255 nets
     - 415 in 221 nets
   * - cells after synthesis, routed cells
     - 150,844; 156,346
     - 150,844; 156,734 (288 spare cells)
   * - ``core_clk`` insertion / skew, SS / TT / FF
     - 291.1 / 54.4, 230.9 / 42.2, 201.5 / 37.7 ps
     - 295.8 / 53.4, 238.0 / 42.8, 209.9 / 38.9 ps
   * - IR drop, worst rail
     - 1.71% (VSS, 12.0 mV)
     - 1.36% (9.5 mV)
   * - wire length
     - 1,057,675 um
     - 1,045,694 um
   * - detailed routing, minutes and peak memory
     - 111 and 47.0 GB (slower machine)
     - 61 and 48.8 GB
   * - SLVT share
     - 17.9%
     - 17.9%

Sign-off with the renewed figures
---------------------------------

``make signoff`` ran again in the same clone, pulled to commit 45d6239,
with every stage up to date by its content stamps and the views up to
date, so it ran ``signoff`` on eight jobs (53 minutes) with the own checks
beside it, then the view checks::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 328 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS snowdrop_kfs: 31 passed; not applicable: frozen, antenna, levels

The ``rebuilt`` check now passed 6 of 6 items, and every figure and own
check repeated the first run's, the model check's clock pins included
(``core_clk`` 2.508, 2.703 and 3.001 fF, ``fabric_clk`` 9.989, 10.184
and 10.482 fF at SS, TT and FF, the same in the model and routed).
``make`` exited 0.

``signoff run --record`` on the same database (``--out
build/signoff/record``) then gave SIGNOFF PASS (30 checks passed;
``record`` not applicable, as it writes) and renewed the remaining
figures of record from run 13's to run 14's, committed in 32f37e8::

    figures: bench_event_interval_cycles=355 synth_cells=1.5084e+05 die_area_um2=57954 core_area_um2=55850
      cell_area_um2=25932 wire_length_um=1.0457e+06 power_mw=125.44 period_ns=1.0396 setup_slack_ns=0.015468
      hold_slack_ns=0.004985 timed_endpoints=1.1879e+05 exceptions=14 excepted_endpoints=828 max_delays_ns=1.0396

``signoff run --release`` on the same database at commit c22e08d (its own
``--out``) gave the release verdict::

    PASS  faults       3 of 3 items passed, 338 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS snowdrop_kfs: 31 passed; not applicable: frozen, antenna, levels

This is release 2.0.

Other figures from the sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure (``signoff``, run 14)
     - SS
     - TT
     - FF
   * - ``core_clk`` largest departure of a port register from the mean
     - 21.2 ps
     - 16.3 ps
     - 14.0 ps
   * - ``fabric_clk`` mean arrival at the port registers, largest
       departure
     - 106.5, 26.0 ps
     - 79.8, 19.8 ps
     - 66.0, 16.5 ps

IR drop: VSS 1.36% (9.52 mV) at ``u_reorder.u_high.u_macro`` (189.94,
128.88 um), VDD 1.02% (7.17 mV) at ``u_reorder.u_low.u_macro`` (189.94,
165.98 um).

``make marker-legs`` on run 14's views gave::

    marker legs, corner SS
      output setup slack 308.3 ps at event_number_out[2]; clock to pin 320.3 ps
      input setup slack 409.1 ps at event_number_in[4]; pin to register with setup 219.5 ps
      room for the channel and the skew between two instances: 468.8 ps
    marker legs, corner FF
      output hold slack 126.3 ps at event_number_out[6]; earliest change at the pin 136.3 ps

The scan chains of run 14 hold 1,807 flops (chains 0, 1, 3, 5, 7, 9, 11
and 13), 1,808 (chains 2, 4, 6, 8, 10, 12 and 14) and 375 (chain 15, on
``fabric_clk``), 27,487 in all.

Flat column
-----------

``make column-timing`` (commit after c22e08d; nine instances of run 14's
views, each corner in a session of its own on four threads, about seven
minutes a corner) read, for every one of the nine instances::

    column timing, corner SS, 9 instance(s)
      u_0 setup slack 15.47 ps at u_0/u_front.u_stub_screen.g_entry[14].u_seed_gate.u_icg_split10/ENA
      u_0 hold slack 22.61 ps at u_0/g_worker[2].u_worker.carry_stage[0][50]$_DFFE_PP_/SI
      joint u_0 to u_1 setup slack 488.80 ps at u_1/u_event_marker.number_out[2]$_DFF_P_/D
      joint u_0 to u_1 hold slack 290.05 ps at u_1/u_event_marker.number_out[6]$_DFF_P_/D
    column timing, corner FF, 9 instance(s)
      u_0 setup slack 310.36 ps at u_0/u_reorder.u_low.u_macro/wdata_in[62]
      u_0 hold slack 4.98 ps at u_0/g_worker[0].u_worker.datapath_z.state_stage[0][380]$_DFFE_PP_/D
      joint u_0 to u_1 setup slack 709.12 ps at u_1/u_event_marker.number_out[3]$_DFF_P_/D
      joint u_0 to u_1 hold slack 156.71 ps at u_1/u_event_marker.number_out[6]$_DFF_P_/D

The other eight instances and joints read the same figures. One instance
alone (``COLUMN_INSTANCES=1``) read +310.36 and +4.98 ps at FF, and two
read the same at SS and FF, so the column costs no margin inside an
instance when the clocks at its pins are ideal and equal. The script
stopped with an error on a views folder without the corner's SPEF and on
``COLUMN_INSTANCES=0``, and, before its report was read from the right
scope, on a report that it could not read ("no endpoint read"), rather
than printing nothing.
