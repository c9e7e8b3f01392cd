Run 13: the power-up clear of the AHB-Lite slave, from synthesis
=================================================================

Run 13 builds the RTL of commit 917fc0b, which clears a power-up address
phase of the AHB-Lite slave in the reset, with the flow of commit f8cd417
(the ECO stage's delay cell at each hold miss that its hold repair leaves
without a new cell on its path). ``make signoff`` ran in a clean clone of
commit 917fc0b, with ``build`` a link to a folder outside the clone, up to
the ECO stage, whose repair was then changed twice (commits d3eeb44 and
1e26f55) and run again from the finished design; the clone was pulled to
each. The machine is run 12's, about 2.2 times slower than run 10's, so
the run could not reach sign-off in one session: the stages that ended
are stamped, and a later ``make signoff`` in the same build folder went
on from ``signoff`` (section Sign-off). Every stage ran on eight threads,
the detailed routing on twelve.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 12
     - 150,852 cells, 27,618.9 um2 with the SRAMs (runs 10 to 12: 150,554 and
       27,573.2); the three flops and their gates of the change, and a
       different mapping by ABC elsewhere
   * - floorplan
     - 4
     -
   * - placement
     - 45 (global 8, resizing 29, detailed 8)
     - 30,439 um2, 61%; SS setup -1.0 ps, FF hold -4.0 ps before the
       tree (run 9: +1.1 and -5.7); 27,831 flops, 22,925 SLVT cells
   * - clock tree
     - 20
     - 2,240 hold buffers; setup -0.1 ps, hold +4.1 ps (run 9: +0.2 and
       +4.3)
   * - pin access, global routing and its repair
     - 25
     - 0 overflow, M2 42.7%, M3 51.9%, 1,347,727 um; repair to setup
       +30.2 ps, hold +4.0 ps, 172 hold buffers (run 9: +30.1 and +4.1,
       140)
   * - detailed routing
     - 111 (peak 47.0 GB)
     - violations 54,218, 8,763, 6,774, 220, 24, 1, 0
   * - fill, finishing report and GDS
     - 19
     -
   * - ECO round one, repair (commit f8cd417)
     - 10
     - -7.7 / -0.2 ps before (extracted); 286 slew misses, 485 buffers in
       255 nets; 145 hold endpoints, 8 hold buffers; +7.4 / +5.0 ps after
       the hold repair; 11 delay cells, then -64.2 / +5.0 ps. Stopped
       before its routing (below)
   * - ECO round one, repair (commit d3eeb44)
     - 1
     - stopped on STA-2204: ``insert_buffer`` had named the cell
       ``eco_hold_08428``, not ``eco_hold_0``
   * - ECO round one, repair (commit 1e26f55)
     - 10
     - the same up to the hold repair; 12 delay cells (9 ``HB4xp67``, 3
       ``HB2xp67``), none taken out; +5.1 / +5.0 ps after (extracted,
       changed nets estimated); 691 cells added or resized, 1,222 nets to
       route

Detailed routing left no violation, where run 9's left one. Setup at SS
after routing and extraction is 18.6 ps worse than in run 10 (-7.7
against +10.8 ps, as the ECO repair reads it before repairing), and
hold at FF 2.7 ps better (-0.2 against -2.9 ps). The synthesis is not the
same as that of runs 10 to 12: ABC mapped the design to 298 cells more
(150,852 against 150,554 in the synthesis statistics), so every later
stage differs. The ECO's setup repair brings SS back to +7.4 ps on the
changed nets' estimates.

The delay-cell step, and its setup room
---------------------------------------

In its first form (commit f8cd417) the step gave each hold miss that the
hold repair left without a new cell on its path an ``HB4xp67_ASAP7_75t_R``
at its pin wherever the endpoint's setup slack was at least 60 ps
(``ECO_HOLD_SETUP_ROOM``). In this run it found 11 such endpoints of 145
(register file and SRAM data inputs, three workers' residual registers,
a screen word's scan input), and the worst setup slack at SS went from
+7.4 to -64.2 ps::

    ECO: delay cell eco_hold_1 at u_reorder.u_low.u_macro/wdata_in[43], hold slack 32.7 ps read with no new cell
      on its path, setup slack 75.589424 ps
    ECO: delay cell eco_hold_6 at u_reorder.u_low.u_macro/wdata_in[41], hold slack 27.9 ps read with no new cell
      on its path, setup slack 61.561867 ps
    ECO: hold miss at u_reorder.u_low.u_macro/wdata_in[45] left as it is: setup slack 57.811646 ps
    ECO repair, after repair
    worst slack max -64.2

The cell's delay at SS is about 140 ps at these pins (634.7 to 491.6 ps of
setup slack on a stub bank's write data below), far above the 60 ps of
room, which had been set from its 55 ps at FF. The run was stopped before
its routing. Commit d3eeb44 tries the cells of ``ECO_HOLD_CELLS``
(``HB4xp67`` to ``HB1xp67``) in place with ``replace_cell``, longest delay
first, keeps the first that leaves the endpoint's setup slack at
``ECO_SETUP_MARGIN`` (5 ps), and takes the cell out again where none does;
commit 1e26f55 finds the new cell as the pin's driver, because
``insert_buffer`` appends a number to the name that it is given. The
undo path (``disconnect_pin``, ``connect_pin``, ``delete_instance``,
``delete_net``) was tried on a three-cell netlist in ``openroad``, not in
this run, where no cell had to be taken out::

    ECO: delay cell eco_hold_08428 (HB4xp67_ASAP7_75t_R) at u_front.g_layer[3].u_stub_intake.u_bank.u_macro/wd_in[7],
      hold slack 12.9 ps read with no new cell on its path, setup slack 634.7 ps before the cell and 491.6 ps after it
    ECO: delay cell eco_hold_18429 (HB2xp67_ASAP7_75t_R) at u_reorder.u_low.u_macro/wdata_in[43], hold slack 32.7 ps
      read with no new cell on its path, setup slack 75.6 ps before the cell and 21.9 ps after it
    ECO: delay cell eco_hold_68434 (HB2xp67_ASAP7_75t_R) at u_reorder.u_low.u_macro/wdata_in[41], hold slack 27.9 ps
      read with no new cell on its path, setup slack 61.6 ps before the cell and 10.1 ps after it
    ECO: delay cell eco_hold_108438 (HB2xp67_ASAP7_75t_R) at u_reorder.u_low.u_macro/wdata_in[45], hold slack 23.8 ps
      read with no new cell on its path, setup slack 57.8 ps before the cell and 5.1 ps after it
    ECO: 12 delay cells at hold misses without a new cell on their path, 0 taken out again for setup, of 145 misses
    ECO repair, after repair
    worst slack max 5.1
    worst slack min 5.0

The hold slack that these endpoints read after the hold repair (6.3 to
36.0 ps, from the estimates of the nets that the repair changed) is not
what the routed result will read: each of them missed the hold margin on
the extracted parasitics before the repair, and no cell was added on its
path. Whether the delay cells hold at FF after routing, and whether the
register file inputs keep their setup slack of 5.1 to 21.9 ps, is for the
routed and extracted result to show.

ECO routing, both rounds
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - ECO round one, routing, extraction and GDS
     - 53
     - violations 6,486, 315, 150, 6, 0; -25.8 / +4.8 ps (flow's report,
       extracted)
   * - ECO round two, repair
     - 8
     - -25.8 / +3.7 ps before; 9 slew misses, 10 buffers; 10 hold
       endpoints, 10 hold buffers, no delay cell; +5.7 / +5.0 ps after; 23
       cells, 43 nets to route
   * - ECO round two, routing, extraction and GDS
     - 46
     - violations 194, 13, 12, 1, 1, 0; +5.8 / +5.0 ps (flow's report,
       extracted, both corners in one session)

Round one's routing lost 30.9 ps of setup against its repair's estimate
(+5.1 to -25.8 ps), far more than in runs 10 to 12 (+10.8 to +10.9). The
three endpoints that failed after it are the three register file write
data pins that took an ``HB2xp67`` delay cell in round one (round two's
repair log)::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ... | Worst
            0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -25.827 | ... | u_reorder.u_low.u_macro/wdata_in[45]
            2* |       0 |       1 |        0 |      0 |     0 |    +0.0% |  -17.060 | ... | u_reorder.u_low.u_macro/wdata_in[41]
            4* |       0 |       2 |        0 |      0 |     0 |    +0.0% |   -8.552 | ... | u_reorder.u_low.u_macro/wdata_in[43]
         final |       0 |       3 |        0 |      0 |     0 |    +0.0% |    5.704 | ... | u_front.u_stub_screen.g_lane\[3\].window_hit$_DFF_P_/D
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT

So the delay cells' setup check read these pins 31 to 36 ps better than
the routed result did: the cells' own wires were estimated, and the check
left them 5.1 to 21.9 ps against its 5 ps margin. Round two's repair
swapped the threshold voltage of three cells on those paths and brought
setup back to +5.7 ps without a new cell; its hold repair added 10 hold
buffers on other endpoints. The delay cells themselves held hold at FF
after routing (below). A wider margin for the delay cells' setup check
(``ECO_SETUP_MARGIN``) would have left round two less to do; it was not
changed in this run.

Sign-off
--------

``make signoff`` ran once more in the same build folder, with the clone at
commit 4e1c431 (documents only since 1e26f55): every stage's stamp matched,
so it ran ``signoff`` (eight jobs, 58 minutes) with the own checks beside
it, then the views and their checks (101 minutes in all)::

    FAIL  slack        36 of 37 items passed, 1757 s
            fail pending/hold/*/FF: nothing fails under the pending row snowdrop_kfs:slack:hold/*/FF: remove the row
    FAIL  gatesim      24 of 25 items passed, 1774 s
            fail pending/final/*: nothing fails under the pending row snowdrop_kfs:gatesim:final/*: remove the row
    SIGNOFF FAIL snowdrop_kfs (not signed off): 27 passed; failed: gatesim, slack; not applicable: frozen,
      antenna, rebuilt, levels, faults

Every check passed in full, and the two failures are the pending rows of
run 12's misses, under which nothing fails now: hold at FF is +5.0 ps in
both modes, and the 24 gate-level runs pass on the synthesized and the
final netlist from the three random starts and from all ones. The rows
were removed from ``signoff/pending`` (commit 37cf7c5).

.. list-table::
   :header-rows: 1

   * - Figure (``signoff``, run 13)
     - Value
   * - setup slack, func, SS / TT / FF
     - +5.8 / +204.6 / +294.0 ps; worst at SS a screen lane's
       ``stage_slot[4]`` to its ``window_hit``
   * - hold slack, func, SS / TT / FF
     - +20.8 / +10.5 / +5.0 ps; worst at FF a worker's ``carry_stage`` into
       its ``result_node[214]``
   * - shift mode, setup at SS, hold at FF
     - +727.2 ps, +5.0 ps
   * - slew and capacitance, every corner and mode
     - 0 pins over; worst slew 308.6 ps of 320 at SS (a scan enable tile
       buffer's input)
   * - clock slew at TT, port skew of ``core_clk`` and ``fabric_clk`` at SS
     - 30.6 ps of 60; 24.4 ps of 52.0 and 22.9 ps of 200
   * - ``core_clk`` mean arrival at the port registers, SS / TT / FF
     - 258.2 / 205.8 / 178.6 ps
   * - cells after synthesis (``signoff`` size), placed cells
     - 150,844; 156,346
   * - cell area, SRAM area
     - 25,875 and 6,331 um2
   * - wire length, vias
     - 1,057,675 um; 1,789,315
   * - power at TT on the workload
     - 125.2 mW (macros 40.6 mW, the specification's figures)
   * - IR drop
     - VSS 1.71% (12.0 mV) at ``u_reorder.u_low.u_macro``, VDD 1.18%
       (8.3 mV) at ``u_reorder.u_high.u_macro``
   * - DRC in the deck's windows, router violations
     - 0 (107 of 532 windows), 0
   * - bench interval, coverage, mutants
     - 355 cycles; lines 99.8%, branches 99.8%; 26 of 30, 18 of 20

The project's own checks in ``make signoff``::

    XCHECK PASS
    AHB POWERUP PASS
    SCAN PASS              (16 of 16 chains)
    corner      pins    max ps    min ps   mean ps   skew ps  result
    SS         27077     291.1     236.8     265.5      54.4  PASS
    TT         27077     230.9     188.8     211.1      42.2  PASS
    FF         27077     201.5     163.8     182.9      37.7  PASS
    FAIL  utilization: 65.1% (outline sized at 53%, accepted 51.5 to 60.0% after taps, port buffers and repair)
    INFO  starting utilization: 59.8% (21423 um2 of synthesized cells, 2001 um2 more for scan flops,
          6331 um2 of SRAMs, over 49773 um2 of core)
    PASS  SLVT share: 17.9% of 156346 cells (at most 32%)
    PASS  M7 bands free of wiring: 61 bands, 4578 M7 shapes, 0 in a band
    All LEF checks passed.
    PASS  SS: 559 ports, worst difference 3.8 ps on stub1_data[20] (hold core_clk rise model 83.4, routed 87.2)
    PASS  TT: 559 ports, worst difference 3.3 ps on stub1_data[20] (hold core_clk rise model 87.5, routed 90.8)
    PASS  FF: 559 ports, worst difference 2.9 ps on stub1_data[20] (hold core_clk rise model 91.7, routed 94.5)
    MODELS PASS

``make signoff`` ended with exit status 2, for ``signoff``'s verdict (the
two rows) and the utilization check, which stays in ``signoff/pending``.

With the two rows removed (commit 37cf7c5), ``signoff`` ran twice more
on the same database beside each other, on eight and six jobs, each with
its own ``--out``: ``--record`` (83 minutes), which wrote the figures to
``runs/signoff.csv`` (commit 422c2d4), and ``--release``::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS snowdrop_kfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS snowdrop_kfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's record check compared the figures with run 10's CSV,
the one committed at 37cf7c5. ``--release`` ran once more at commit
422c2d4, with run 13's figures of record, on eight jobs beside a CI
run (93 minutes)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS snowdrop_kfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit 422c2d4 is release 1.1.

The utilization row, a row of the project's own, stays in
``signoff/pending``; ``signoff`` does not judge it.

The routed picture (``runs/routed.png``) is this run's database after
round two (``make routed-image``, which now draws the ECO's database).

Marker legs
-----------

``make marker-legs`` on run 13's views::

    marker legs, corner SS
      output setup slack 323.7 ps at event_number_out[2]; clock to pin 304.9 ps
      input setup slack 400.7 ps at event_number_in[4]; pin to register with setup 227.9 ps
      room for the channel and the skew between two instances: 475.8 ps
    marker legs, corner FF
      output hold slack 120.9 ps at event_number_out[7]; earliest change at the pin 130.9 ps

Before and after, by class
--------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run 12 (RTL 03c5380)
     - Run 13 (RTL 917fc0b)
   * - setup at SS (``signoff``)
     - +10.1 ps
     - +5.8 ps
   * - hold at FF (``signoff``)
     - -0.3 ps on 1 endpoint
     - +5.0 ps
   * - gate-level runs
     - 12 of 24 (every final-netlist run fails from two random starts)
     - 24 of 24
   * - slew and capacitance misses
     - 0
     - 0
   * - routed utilization
     - 65.0%
     - 65.1%
   * - SLVT share
     - 16.8%
     - 17.9%
   * - ``core_clk`` insertion / skew at SS
     - 297.0 / 54.8 ps
     - 291.1 / 54.4 ps
