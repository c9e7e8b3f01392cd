Run 9: the present RTL, with the scan enable tree built before placement repair
===============================================================================

Run 9 builds the RTL of the main branch at commit 03c5380: the stub
regions, the copies of the wide select registers and every fix of run 8.
It ran in a clean clone, stage by stage. The synthesis and floorplan
results were taken from the CI build of commit 4f5a00a, whose inputs to
those stages are the same file for file. Placement and the stages after it
ran with the flow of commit e4bc539, which differs from run 8's in three
ways: ``scan_enable`` is buffered before the placement repair instead of
at the clock tree stage, and the routing stages run on 12 threads with
jemalloc as the allocator.

Placement
---------

The first placement of this run used run 8's flow. Its electrical repair
passed 97,000 of its 142,703 driver nets in four minutes, then slowed to
about a thousand nets in ten to fifteen minutes, and was stopped after 80
minutes at 136,000. Two stack samples of the running process showed the
time in ``EstimateParasitics::updateParasitics`` called from
``RepairDesign::repairNet``, in the RC reduction of a very deep tree. The
largest net of the globally placed design was ``scan_enable``, with
27,822 loads, held constant by the placement SDC but still estimated
again each time one of its flops was resized::

    27822 scan_enable port
    623 _011015_ u_core_reset.rst$_DFF_P_
    282 _000000_ u_front.u_stub_screen.g_lane\[2\].scan_pointer\[1\]$_SDFFE_PP0P_

A trial on the same global placement with that net first split by the
clock tree stage's tile tree ended its repair in 1,000 s. Commit e4bc539
moved the tree into ``flow/scan_enable_tree.tcl``, run before the repair
(34 column buffers and 1,447 tile buffers), and the stage ran again::

    [INFO RSZ-0034] Found 1700 slew violations.
    [INFO RSZ-0038] Inserted 3949 buffers in 1700 nets.
    Took 876 seconds: repair_design -verbose

The whole placement stage took 27 minutes (run 8: 135).

.. list-table::
   :header-rows: 1

   * - Figure at detailed placement
     - Run 8
     - Run 9
   * - setup at SS, WNS / TNS
     - -6.0 / -33.6 ps
     - +1.1 / 0 ps
   * - hold at FF, WNS / TNS
     - -2.6 / -139.8 ps
     - -5.7 / -136.3 ps
   * - cells, taps and SRAMs (``report_design_area``)
     - 30,031 um2, 60%
     - 30,387 um2, 61%
   * - buffers from the electrical repair
     - 3,908 in 1,593 nets
     - 3,949 in 1,700 nets
   * - SLVT share of placed cells
     - 16.8%
     - 14.2%

Placed cells by kind: 94,270 logic, 27,828 sequential, 18,659
inverters, 5,978 buffers (1,482 of them the scan enable tree), 5,926
taps, 264 ties, 8 SRAMs. By threshold voltage: 95,222 RVT, 30,881 LVT
and 20,896 SLVT.

The worst path starts at the synchronized core reset
(``u_core_reset.rst``, 623 loads) and runs through nine ``BUFx16f`` of
its buffer tree, about 440 ps, into a reorder buffer entry. The reset's
distribution is the largest single delay left at placement.

Clock tree
----------

The 386 clock gates were split into 3,273 copies, and the scan flops
stitched into sixteen chains. Setup at SS read -53.7 ps and hold -36.6
ps before repair, and +0.2 ps and +4.3 ps after it, with 357 slew
buffers and 2,233 hold buffers. The stage took 13 minutes.

Global routing
--------------

Pin access took 6.6 minutes on 12 threads with jemalloc (run 8: 18
minutes on 8). Global routing ended without overflow, at 43.1% of M2
and 51.4% of M3, with 1,349,133 um of wire. The repair on global-route
parasitics read and did::

    Route repair, before repair
    worst slack max -31.0
    tns max -183.4
    worst slack min -2.2
    [INFO RSZ-0038] Inserted 276 buffers in 138 nets.
    Route repair, after setup repair
    worst slack max 30.1
    [INFO RSZ-0032] Inserted 140 hold buffers.
    Route repair, after repair
    worst slack max 30.1
    worst slack min 4.1

The stage took 18 minutes (run 8: 36).

Detailed routing
----------------

Detailed routing took 106 minutes on 12 threads with jemalloc, pin
access included (run 6: 89 minutes on eight; run 8 was stopped in its
fourth pass after about three hours). Its memory rose to 46.1 GB within
each pass and fell back between the parts of a pass, with at most 1.9 GB
of swap in use. The violations fell as follows:

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 6
     - Run 8
     - Run 9
     - Run 9, minutes
   * - first
     - 44,924
     - 55,389
     - 54,522
     - 27.9
   * - second
     - 5,339
     - 8,643
     - 8,685
     - 30.5
   * - third
     - 3,360
     - 6,488
     - 6,402
     - 19.5
   * - fourth
     - 115
     - -
     - 248
     - 8.5
   * - fifth
     - 3
     - -
     - 14
     - 0.9
   * - last
     - 0
     - -
     - 1
     - -

From the sixth pass on, 41 further passes of under a minute each left one
violation::

    violation type: Metal Spacing
        srcs: net:return_node\[253\] inst:u_store.u_sram.u_macro
        bbox = (106.6360, 153.5520) - (106.7040, 153.5760) on Layer M4

It lies at a write data pin of the parked store's SRAM, whose pins are all
on M4 at its west edge. From commit e58335c the ECO stage routes again
every net that the router's report names, with the nets that the repair
changes.
