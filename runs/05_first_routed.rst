Run 5: first routed run
=======================

Run 5 is the first run of the whole flow, from synthesis to GDS, and the
first full ``signoff`` run on its result. It was built by ``make finish``
from the committed files: the RTL of commit e76fe03 and the flow of
commit cd482cd, with the routing stage of commit 35fda00 (eight threads).

Synthesis and placement
-----------------------

Synthesis, floorplan and placement repeated run 2 exactly: 145,320 cells
after synthesis, and after detailed placement::

    slow  max WNS      -8.2 ps  TNS       -119.1 ps
    slow  min WNS      10.4 ps  TNS          0.0 ps
    fast  max WNS     353.2 ps  TNS          0.0 ps
    fast  min WNS     -11.0 ps  TNS       -118.2 ps

Scan and clock tree
-------------------

The clock tree stage sized the 247 clock gates to ICGx3, moved the five
gates behind the crossbar's issue gate to the free clock, split the gates
into 2,547 copies of at most ten flops, and stitched 15 chains of 1,564 or
1,565 flops on ``core_clk`` and one of 372 on ``fabric_clk``, as run 4
chose. The log reads::

    Clock gates moved off other gates: 5
    Clock gates split: 247 gates, 2300 copies, at most 10 loads a gate
    Scan flops: 23466 on core_clk, 372 on fabric_clk
    scan_enable tree: 34 column buffers, 1344 tile buffers
    [INFO CTS-0099]  Sinks 12866
    [INFO CTS-0100]  Leaf buffers 853
    [INFO CTS-0207]  Dummy loads inserted 823

Right after the tree, with the SRAM clock pins joined, setup at SS read
-356.5 ps and hold -54.8 ps. Setup repair, capped at the worst 20% of the
614 failing endpoints, left -87.9 ps on the stub intakes' skid registers.
Hold repair then found 4,957 endpoints, mostly scan shift inputs, and
inserted 4,773 hold buffers (1.7% of the area) to a margin of 5 ps. After
detailed placement the flow read setup WNS -19.8 ps and TNS -35.1 ps, and
hold WNS -3.4 ps.

The project's clock tree check on this database, with placement
parasitics, read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Max (ps)
     - Min (ps)
     - Mean (ps)
     - Skew (ps)
   * - SS
     - 316.9
     - 250.1
     - 278.8
     - 66.8
   * - TT
     - 256.4
     - 200.2
     - 224.2
     - 56.2
   * - FF
     - 229.9
     - 174.4
     - 196.6
     - 55.5

The scan shift flush passed on this netlist (all 16 chains, 252 s). The
sign-off groups structure, crossings, equiv, rtl and gatesim passed on it
too, once the names below were mended, which showed before routing that
the split gates and the scan chains keep the function.

Names
-----

The AND gates that join the enables of the moved gates were given the same
name as their output nets. Verilog forbids that, and sign-off's Yosys
stopped on the written netlist::

    ERROR: Cannot add cell `\_165532__enable0' because a signal with the
    same name was already created

The routing stage now renames any net that shares an instance's name
(``flow/route_prepare.tcl``), five nets in this run.

Routing
-------

Global routing reported no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1104636        417720           37.82%             0 /  0 /  0
    M3             1571328        679132           43.22%             0 /  0 /  0
    M4             1200951        184947           15.40%             0 /  0 /  0
    M5             1227012        147665           12.03%             0 /  0 /  0
    M6              840209         44884            5.34%             0 /  0 /  0
    M7              450352          5380            1.19%             0 /  0 /  0
    Total          6394488       1479728           23.14%             0 /  0 /  0

The first detailed routing ran on 12 threads and was stopped by the
kernel for lack of memory 22 minutes in, during its first pass
(``Out of memory: Killed process ... openroad.bin``, 44 GB at its peak,
while a scan flush build ran beside it). The routing stage was run again
on eight threads.
