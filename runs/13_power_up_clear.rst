Run 13: the power-up clear of the AHB-Lite slave, from synthesis
=================================================================

Run 13 builds the RTL of commit 917fc0b, which clears a power-up address
phase of the AHB-Lite slave in the reset, with the flow of commit f8cd417
(the ECO stage's delay cell at each hold miss that its hold repair leaves
without a new cell on its path). ``make signoff`` ran in a clean clone of
commit 917fc0b, with ``build`` a link to a folder outside the clone, up to
the ECO stage, whose repair was then changed twice (commits d3eeb44 and
1e26f55) and run again from the finished design; the clone was pulled to
each. The machine is
run 12's, about 2.2 times slower than run 10's, so the run cannot reach
sign-off in one session: the stages that ended are stamped, and a later
``make signoff`` goes on from the first stage that did not. Every stage
ran on eight threads, the detailed routing on twelve. This record holds
the stages up to ECO round two's routing; ``signoff`` was running when it
was written, and its verdict is not recorded here.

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
(+5.1 to -25.8 ps), far more than in runs 10 to 12 (+10.8 to +10.9), and
round two's repair on the extracted result took it back to +5.7 ps by
resizing. Neither figure is ``signoff``'s; the worst setup path of round
one was not read.

What stays to be run
--------------------

``signoff``, the own checks and the views, on round two's database. The gate-level runs of ``signoff`` on this RTL's netlists, which
the pending row for ``gatesim`` waits on, come with that ``signoff``.
