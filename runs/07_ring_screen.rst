Run 7: the ring screen and the split registers, to global routing
==================================================================

Run 7 is the first build of the RTL changes after freeze: the stub
screen as a ring of 24 seeds with four independent lanes, and the copies
of the arbiter's ``second_pending`` and the prefetched ``parked_first``
that replace the wide registers of run 6's failing paths. It ran in a
clean clone of commit 9eae8c1 with an empty build folder, stage by stage
(``make cts``, then ``make route``), on eight threads. The flow files
are those of run 6 except the scan stitching, which keeps each clock
gate copy's flops together in a chain (commit 9bddc85). The later RTL
change that releases each layer's stub half on its own (commit 50cf9cb)
is not in this run.

Detailed routing was stopped at 80% of its first pass, after 40 minutes
with 44.4 GB of memory and 29,001 violations open, because the RTL had
meanwhile changed on every failing path group of this run (see
Findings), so the run has no extracted timing and no sign-off. Its
figures are judged at placement, after the clock tree and at global
routing, against run 6 at the same points.

Size
----

Synthesis gave 165,963 cells and 28,376 um2 with the SRAMs (run 6:
145,320 cells, 25,887 um2). The flops went from 23,844 to 26,655, and
the cell area from 19,556 to 22,045 um2, 2,489 um2 more, of which the
review of the ring had estimated about 1,900. The utilization after
global placement was 59.9% (``scripts/check_floorplan.py``), against
the check's upper bound of 60.0%; with the release by layer, the CI
placement of commit 9c48401 read 60.1%, which is now a pending row
(``placed_utilization``).

After placement the design held 30,826 um2 of cells, taps and SRAMs,
62% of the core (``report_design_area``). The electrical repair after
placement found 1,602 slew and 69 capacitance violations and inserted
3,782 buffers in 1,603 nets. It took 113 minutes, against 71 in run 2::

    [INFO RSZ-0034] Found 1602 slew violations.
    [INFO RSZ-0036] Found 69 capacitance violations.
    [INFO RSZ-0039] Resized 1179 instances.
    [INFO RSZ-0038] Inserted 3782 buffers in 1603 nets.
    Took 6782 seconds: repair_design -verbose

Placed cells by kind: 106,932 logic, 27,017 sequential, 20,405
inverters, 4,397 buffers, 5,926 taps, 272 ties, 8 SRAMs. By threshold
voltage: 113,597 RVT, 29,914 LVT and 15,512 SLVT (9.8%).

Paths at placement
------------------

The setup repair after placement read -707.3 ps on 1,252 endpoints
before repair and left -23.6 ps. After detailed placement the flow's
report read (placement parasitics, ideal clocks)::

    slow  max WNS     -29.0 ps  TNS       -457.1 ps
    slow  min WNS      10.3 ps  TNS          0.0 ps
    fast  max WNS     278.0 ps  TNS          0.0 ps
    fast  min WNS      -2.1 ps  TNS       -138.4 ps

An OpenSTA session on ``3_place.odb`` (SS Liberty, placement
parasitics) listed the 89 failing endpoints by start and end:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
   * - ``u_stub_screen.g_lane[N].stub``
     - ``g_lane[N].z_part``, ``g_lane[N].phi_part``
     - 12
     - -29.0
   * - ``u_stub_screen.g_lane[N].curv``, ``tanl``
     - ``g_lane[N].phi_part``, ``z_part``
     - 5
     - -24.3
   * - ``u_stub_screen.g_lane[N].stage_slot``
     - ``g_lane[N].hit``
     - 1
     - -21.7
   * - ``u_seed_intake.u_queue.u_macro`` read data
     - ``u_stub_screen.g_entry[N].g_layer[N].done``
     - 25
     - -21.6
   * - worker ``exponent_q``, ``normal_q``
     - worker ``kalman0_q``, ``multiplicand_q``
     - 7
     - -16.9
   * - ``u_reorder.merge_entry``
     - ``u_reorder.u_low``, ``u_high`` write data
     - 32
     - -6.4
   * - others (event control's admission, the lanes' entry selects)
     -
     - 7
     - -7.2

None of run 6's wide registers is among them: the stub screen's
``head_pointer`` into the reorder buffer, ``second_pending`` into the
crossbar and ``parked_head`` into the intakes and lanes no longer end a
failing path. The new worst paths are in the ring's lanes. The worst
starts at a lane's stub register, which drives 15 pins and a
``BUFx16f`` with 37 more, and reaches the partial product through about
20 gates::

    g_lane[1].stub[37]/QN (SDFHx4)            105.6 ps
    load_slew3959/Y (BUFx16f, fanout 37)      209.4 ps
    ... 20 gates of the 18 x 4 partial product
    g_lane[1].z_part[0][20]/D                1009.7 ps   required 980.7   slack -29.0

Clock tree
----------

The clock gates were split into 3,203 copies of at most ten loads (362
gates), and the 26,649 scan flops were stitched into fifteen chains of
1,751 or 1,752 flops on ``core_clk`` and one of 372 on ``fabric_clk``.
After the tree the repair read and did:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - setup at SS before repair
     - -87.9 ps
     - -57.2 ps
   * - hold before repair
     - -54.8 ps
     - -35.1 ps
   * - slew and load repair
     - 213 buffers in 97 nets
     - 259 buffers in 129 nets
   * - setup at SS after repair
     - -3.1 ps
     - -0.3 ps
   * - hold buffers to a 5 ps margin
     - 2,355
     - 2,259

Global routing
--------------

Pin access took 17 minutes (run 6: under 9 with global routing).
Global routing ended without overflow, at 44.4% of M2 and 51.2% of M3,
with 1,339,692 um of wire. The repair on global-route parasitics
(``flow/route_repair.tcl``) read and did::

    Route repair, before repair
    worst slack max -112.2
    tns max -22303.9
    worst slack min -12.4
    [INFO RSZ-0038] Inserted 252 buffers in 127 nets.
    [INFO RSZ-0094] Found 1393 endpoints with setup violations.
    [INFO RSZ-0045] Inserted 188 buffers, 12 to split loads.
    [INFO RSZ-0051] Resized 846 instances: 192 up, 0 up match, 0 down, 654 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Route repair, after setup repair
    worst slack max 0.4
    worst slack min -26.4
    [INFO RSZ-0046] Found 230 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 224 hold buffers.

Setup reached +0.4 ps against the 30 ps margin that the step aims at
(run 6: +29.9 ps), so the extracted design is expected to miss setup at
SS by about the 15 ps by which global-route parasitics read run 6 too
well. The setup repair left hold at -26.4 ps on the reorder buffer's
write data pins (``u_reorder.u_low.u_macro/wdata_in``), which the hold
repair held at -4.8 ps for 200 passes before it reached its 5 ps
margin. Those pins have a setup path from ``merge_entry`` that failed at
placement and a short path to the same pin, so delay added for hold
costs setup there.

Findings
--------

- The split registers removed run 6's failing classes (1b).
- The ring's lanes are now the worst paths: the lane's stub and slope
  registers drive every partial product, and the stage 5 window and the
  landing of the seed queue's read data are decoded in the same cycle
  as their use. These are RTL fixes for the next run.
- The reorder buffer's write data pins need their setup and hold paths
  apart, for example a register next to the macro.
- The ring added 2,489 um2, about 600 more than estimated, and the
  placed utilization is now at the check's bound.

The RTL fixes that followed (commit 3472715 and those before it, each
listed in the specification's freeze section) were timed only on the
synthesized netlist, without wires: the groups above went from 207 to
346 ps of slack there to 360 to 667 ps, and synthesis gave 153,293 cells
and 27,482 um2 with the SRAMs. A flow run of that RTL is the next step.
