Run 8: the RTL fixes for run 7's paths, routed and repaired by ECO
==================================================================

Run 8 builds the RTL of commit 3472715, which carries the fixes for every
failing path group of run 7 (lanes by Booth digits, window test a stage
earlier, landing and admission by equality, reorder forwarding
registered, worker gain and reciprocal table). It ran in a clean clone of
commit 9433b1a, whose RTL and ``design.json`` are those of commit
3472715, on eight threads, stage by stage (``make place``, ``make cts``,
``make route``, then ``make signoff``). The synthesis and floorplan
results were taken from the CI build of commit c09e523, whose inputs to
those stages are the same file for file, so the stage stamps kept them.
Against run 7 the flow differs in the scan port buffers, which now stand
at their pins (commit 9433b1a).

The RTL on the main branch has moved on since this run started (the
stub regions, and the copies of the parked queue's and reorder buffer's
select registers), so this run measures the physical design of commit
3472715 only.

Size
----

Synthesis gave 153,293 cells and 27,482 um2 with the SRAMs (run 7:
165,963 cells, 28,376 um2). Global placement read 58% of the core
(``Design area 28951 um^2 58% utilization``), run 7 59.9%.

The electrical repair after placement again took most of the stage, 117
minutes of the 135::

    [INFO RSZ-0034] Found 1593 slew violations.
    [INFO RSZ-0036] Found 151 capacitance violations.
    [INFO RSZ-0039] Resized 1146 instances.
    [INFO RSZ-0038] Inserted 3908 buffers in 1593 nets.
    Took 7028 seconds: repair_design -verbose

The repair passed its first 100,000 driver nets in about three minutes
and spent the rest on the last few thousand. A profile of the running
process (``perf``, 20 s) showed the time in parasitic estimation and
delay reduction (``ReduceToPi::reducePiDfs``, ``reduceElmoreDfs``), and
the largest signal nets of the globally placed design are single flops:
``u_arbiter.parked_head[1]`` with 838 loads, ``u_core_reset.rst`` with
499 and ``u_reorder.merge_entry[0]`` with 389. The copies of commits
975061e and 53102e4 take the first and third below 64 loads.

Paths at placement
------------------

After detailed placement the flow's report read (placement parasitics,
ideal clocks)::

    slow  max WNS      -6.0 ps  TNS        -33.6 ps
    slow  min WNS      10.3 ps  TNS          0.0 ps
    fast  max WNS     284.1 ps  TNS          0.0 ps
    fast  min WNS      -2.6 ps  TNS       -139.8 ps

The worst paths start at the synchronized core reset and end in worker
0's ``datapath_z`` registers, through the reset's buffer tree. None of
run 7's groups (lane products, window select, seed queue landing, worker
exponent, reorder write data) fails.

.. list-table::
   :header-rows: 1

   * - Figure at detailed placement
     - Run 7
     - Run 8
   * - setup at SS, WNS / TNS
     - -29.0 / -457.1 ps
     - -6.0 / -33.6 ps
   * - hold at FF, WNS / TNS
     - -2.1 / -138.4 ps
     - -2.6 / -139.8 ps
   * - cells, taps and SRAMs (``report_design_area``)
     - 30,826 um2, 62%
     - 30,031 um2, 60%
   * - buffers from the electrical repair
     - 3,782 in 1,603 nets
     - 3,908 in 1,593 nets
   * - SLVT share of placed cells
     - 9.8%
     - 16.8%

Placed cells by kind: 97,039 logic, 26,764 sequential, 19,033
inverters, 4,428 buffers, 5,926 taps, 272 ties, 8 SRAMs. By threshold
voltage: 92,448 RVT, 30,299 LVT and 24,789 SLVT.

Clock tree
----------

The 362 clock gates were split into 3,144 copies, and the 26,396 scan
flops stitched into fifteen chains on ``core_clk`` and one of 372 flops
on ``fabric_clk``, with each scan port's buffer at its pin. After the tree
the slew repair buffered 123 nets (244 buffers); setup at SS read -57.6
ps and hold -39.5 ps before repair, and +4.3 ps and +4.8 ps after it,
with 2,235 hold buffers (run 7: -0.3 ps and +4.6 ps, 2,259). The stage
took 14 minutes.

A trial on run 7's placement, with the flow of commit 9433b1a, cut the
gates into copies of at most 20 flops instead of 10. The span limit of
20 um still binds most groups, so the copies fell only from 3,203 to
2,608. Cell area after the tree fell by 212 um2 (0.4 points of the
core), while the hold buffers rose from 2,260 to 2,412 and the hold slack
after repair fell from 4.6 to 3.8 ps. Insertion and skew were not
measured, and the flow keeps copies of ten.

Global routing
--------------

Pin access took 18 minutes. Global routing ended without overflow, at
42.4% of M2 and 51.0% of M3, with 1,330,379 um of wire. The repair on
global-route parasitics read and did::

    Route repair, before repair
    worst slack max -51.3
    tns max -2902.1
    worst slack min -12.9
    [INFO RSZ-0034] Found 102 slew violations.
    [INFO RSZ-0038] Inserted 200 buffers in 102 nets.
    [INFO RSZ-0094] Found 468 endpoints with setup violations.
    [INFO RSZ-0045] Inserted 18 buffers, 1 to split loads.
    Route repair, after setup repair
    worst slack max 30.3
    worst slack min -12.9
    [INFO RSZ-0046] Found 162 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 149 hold buffers.
    Route repair, after repair
    worst slack max 30.3
    worst slack min 4.9

Setup reached its 30 ps margin, and hold reached 4.9 ps in 149 buffers,
where run 7's hold repair had stalled at -4.8 ps on the reorder buffer's
write data pins, whose setup path from ``merge_entry`` failed at
placement. Commit 364242b registers the forwarding match a cycle ahead;
the paths into those pins were not traced in this run.

Detailed routing
----------------

The router's own pin access took about 18 minutes more. Its passes read:

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 6
     - Run 8
   * - first, at its end
     - 44,924
     - 55,389
   * - second
     - 5,339
     - 8,643
   * - third
     - 3,360
     - 6,488

With eight threads the router held 45 to 47 GB of the machine's 47 GB and
used up to 7.3 GB of swap. The first two passes took about 50 minutes
each and the third about 35 (run 6: 89 minutes for the whole routing),
and the violations fell more slowly than in run 6. The run was stopped
in its fourth pass, when this state was recorded, so run 8 has no routed
database, extraction, ECO or sign-off.

Findings
--------

- The RTL fixes for run 7's paths hold: setup at placement improved from
  -29.0 to -6.0 ps, and the repair on global-route parasitics reached
  its 30 ps margin with hold at 4.9 ps.
- The starting utilization is 59.4% (21,287 um2 of synthesized cells,
  1,925 um2 more for the scan flops and 6,331 um2 of SRAMs over 49,773
  um2 of core), so the routed bound of 60% cannot be met by repair
  alone.
- Placement time is set by the electrical repair on a few nets with
  hundreds of loads. The copies of commits 975061e to bcc139e, not in
  this run, take the largest of them below about 65 loads.
- Detailed routing swaps at eight threads on this machine; the next run
  should judge fewer threads against the time lost to swapping.
