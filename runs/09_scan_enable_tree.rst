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

Sign-off before the ECO stage
-----------------------------

The finishing stage took 11 minutes. ``signoff run
signoff/snowdrop_kfs.toml -D work=build/flow -D variant=base`` then ran
on the finished database in five groups side by side, each with
``--only`` and an out folder of its own: timing, layout, decks, logic,
and the project's checks without the function group, whose RTL figures
are those of commit 4f5a00a (the same RTL). The slack check read, in
mode ``func`` (``shift`` is the same for hold and easier for setup):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - +10.7
     - +19.6
   * - TT
     - +187.7
     - +9.7
   * - FF
     - +268.9
     - -5.7, 6 of 59,118 endpoints, -9.3 in all

The six hold misses are all crossbar ``return_node`` flops into the
parked store's SRAM write data pins::

    u_crossbar.return_node[116]$_DFF_P_/CLK     0.1594
    u_store.u_sram.u_macro/wd_in[116]           0.2451 data arrival
    u_store.u_sram.u_macro/clk                  0.1984
    library hold time                           0.0500
    slack (VIOLATED)                           -0.0057

The SRAM's clock arrives 39 ps after the flop's, and its 50 ps hold time
leaves 86 ps of data path too short by 5.7 ps. The repair after global
routing had read hold +4.1 ps on its own parasitics. Slew missed on 337
pins at SS (worst 0.363 ns against 0.32 ns) and on 6 at TT and 12 at FF,
the latter at the scan enable tree's column buffers, whose nets run the
height of the core. The tree is held constant through placement and the
clock tree's repairs, so only the ECO stage repairs it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - hold at FF misses, above; every other item passes
   * - electrical
     - slew misses, above; capacitance passes
   * - clocks
     - clock slew at TT 63.86 ps against 60 ps on 2 of 27,442 clock pins
       (``u_reorder.g_pending[5].g_entry[8].left[0]`` and one more); skew
       and port skew pass
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - macros, power, ir
     - pass (power and IR drop are estimates, since the SRAMs' power is
       what their views and the configuration state)
   * - routing, drc
     - had not ended when this record was written
   * - placement, grid, lvs
     - pass (LVS traces metal to the cells' pins, the kit having no deck)
   * - size, structure, crossings, equiv, rtl, gatesim
     - pass (gatesim 24 of 24 items)
   * - lock
     - pass
   * - goals, record
     - error in a run without the groups that give their figures

The project's checks on the same database: ``scripts/check_clock_tree.py``
passes (insertion and skew of ``core_clk``: SS 303.6 / 62.3 ps, TT 239.9
/ 47.5 ps, FF 206.8 / 39.8 ps), ``tests/scan/flush.py`` flushes 16 of 16
chains (27,436 flops), and ``scripts/check_layout.py`` passes every item
but utilization::

    FAIL  utilization: 64.8% (outline sized at 53%, accepted 51.5 to 60.0% after taps, port buffers and repair)
    INFO  starting utilization: 59.7% (21378 um2 of synthesized cells, 2001 um2 more for scan flops, 6331 um2 of SRAMs, over 49773 um2 of core)
    PASS  SLVT share: 16.8% of 155465 cells (at most 32%)
    PASS  M7 bands free of wiring: 61 bands, 4330 M7 shapes, 0 in a band

By kind, the routed cells fill the core as follows (cell area over the
core's 49,773 um2, from the finished database):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share of the core
   * - logic, with synthesis buffers and resized cells
     - 114,143
     - 12,786
     - 25.7%
   * - flops
     - 27,442
     - 10,017
     - 20.1%
   * - SRAMs
     - 8
     - 6,331
     - 12.7%
   * - repair buffers
     - 5,134
     - 1,160
     - 2.3%
   * - clock gate copies (ICGx3)
     - 3,659
     - 1,067
     - 2.1%
   * - clock buffers
     - 1,232
     - 331
     - 0.7%
   * - hold buffers
     - 2,373
     - 242
     - 0.5%
   * - taps
     - 5,926
     - 173
     - 0.3%
   * - scan enable tree
     - 1,482
     - 158
     - 0.3%

ECO stage
---------

``make eco-repair`` read the finished database with its extracted
parasitics::

    ECO repair, before repair (extracted)
    worst slack max 10.7
    worst slack min -5.7
    [INFO RSZ-0034] Found 275 slew violations.
    [INFO RSZ-0036] Found 3 capacitance violations.
    [INFO RSZ-0038] Inserted 496 buffers in 261 nets.
    ECO repair, after slew and load repair
    worst slack min -8.2
    [INFO RSZ-0046] Found 172 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 170 hold buffers.
    ECO repair, after repair
    worst slack max 10.7
    worst slack min 5.0
    ECO: 700 cells added or resized, 155431 locked
    ECO: 1 nets of the router's violations to route again: return_node\[253\]
    ECO: 1220 nets to route again, listed in eco_rerouted_nets.txt, of 1219 changed

Its routing (``make eco``) ran on six threads beside the sign-off
groups, instead of the flow's twelve.

Not done
--------

The ECO stage's routed result was not signed off in this run, and the
hand-off views and their checks were not built from it.
