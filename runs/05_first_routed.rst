Run 5: first routed run
=======================

Run 5 is the first run of the whole flow, from synthesis to GDS, and the
first ``signoff`` run of every check on its result. It was built by
``make finish`` from the committed files: the RTL of commit e76fe03 and
the flow of commit cd482cd, with the routing stage of commit 35fda00
(eight threads). The routed design has no routing violation and no
global-route overflow, but it misses setup, hold, slew and load, so it is
not signed off.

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
on eight threads, with 32 GB of swap added to the machine.

On eight threads global routing with its pin access took 13 minutes and
detailed routing 92 minutes, 48.7 GB at its peak. The violations fell
from 28,131 after the first pass to 4,595, 2,909, 77 and none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire (um)
   * - M2
     - 199,110
   * - M3
     - 403,475
   * - M4
     - 147,817
   * - M5
     - 84,721
   * - M6
     - 25,088
   * - M7
     - 3,072
   * - all
     - 863,285, with 1,567,624 vias

The finishing stage (fill, final report and GDS merge) took 8 minutes.
Its own IR-drop report, with the flow's default feed points rather than
the chip's M8 crossings, read 5.06% on VDD and 4.53% on VSS.

Sign-off
--------

``signoff run signoff/snowdrop_kfs.toml -D work=build/flow`` was run on the
routed database and GDS in five groups side by side, each with ``--only``
and an out folder of its own, so that the whole set ended within an hour:
timing (corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions), layout (placement, macros, grid, routing, antenna, power,
ir), decks (drc, lvs), logic (size, structure, crossings, equiv, rtl,
gatesim) and the project checks (lock, design, bench, coverage, mutants,
frozen, rebuilt, levels, goals, faults, record). The project's own checks
ran on the same database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - fail
     - setup -105.8 ps at SS (799 endpoints, TNS -23.45 ns), hold -7.6 ps
       at FF (35 endpoints); every other mode and corner met
   * - electrical
     - fail
     - slew over on 3,050 pins at SS, worst 1.729 ns against 0.32 ns;
       load over on 11 pins, worst 122.6 fF against 46.08 fF
   * - clocks
     - fail
     - clock slew 67.6 ps against 60 ps at TT on 3 pins of
       ``u_reorder.pending``
   * - sdc
     - fail, then pass
     - the scan ports had no functional-mode budget in the configuration;
       with the budgets of commit 84c3b95 (30% of each chain's period, as
       the SDC has them) a rerun of sdc alone passed 23 of 23 items
   * - lock, design, bench, coverage, mutants, goals
     - pass
     - 26 of 30 and 18 of 20 control mutants caught
   * - frozen, rebuilt, levels, faults
     - not applicable
     - nothing listed
   * - record
     - error, then pass
     - ``runs/signoff.csv`` did not exist; ``--record`` with size and
       placement wrote its first four figures (cell area 23,349 um2,
       145,312 synthesized cells), and a rerun passed
   * - corners, parasitics, constrained, exceptions
     - pass
     -
   * - placement, macros, grid, routing, power, ir
     - pass
     - IR drop 1.71% (12.0 mV) at 120.9 mW, utilization 60.0%,
       23,349 um2 of cells
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - drc
     - pass
     - 0 violations in the 107 of the die's 532 windows that the deck ran
       on; 51,389 markers in 16 rules that stock blocks break too are not
       judged
   * - lvs
     - pass
     - the kit has no LVS deck, so the GDS's metal and vias were traced
       to the cells' pins
   * - size, structure, crossings, equiv, rtl, gatesim
     - pass
     -
   * - clock tree (own)
     - pass
     - SS 296.4 / 73.1 ps, TT 238.0 / 59.1 ps, FF 209.4 / 53.4 ps
       (max insertion / skew, extracted parasitics)
   * - layout (own)
     - pass
     - SLVT 12.6% of 150,507 cells, utilization 60.0%, aspect 1.5000,
       559 pins on their sides, M7 bands free of wiring
   * - scan flush (own)
     - pass
     - 16 of 16 chains
   * - four-state reset check (own)
     - pass
     - 0 unknown samples

Timing by corner, from the slack check:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - SS
     - -105.8 ps
     - -23.45 ns
     - +7.4 ps
     - 0
   * - TT
     - +139.6 ps
     - 0
     - +2.1 ps
     - 0
   * - FF
     - +232.1 ps
     - 0
     - -7.6 ps
     - -74.5 ps

The worst setup paths at SS::

    u_front.u_stub_screen.head_pointer[1]  to u_reorder.u_low.u_macro     -0.1058
    u_arbiter.second_pending               to u_crossbar.granted_node[253] -0.0992
    u_arbiter.parked_head[0]               to _165509__split2 (gate check) -0.0975

The slew and load misses have one cause. Splitting the clock gates gave
each enable net up to 33 gate loads, and the flow ran no design repair
after the split, so those nets kept the drivers that synthesis chose for
one gate. The same nets reach the gate copies late, which the third path
shows as a clock-gating check. ``repair_design`` run on this run's tree
database took 44 s, found 96 slew and 7 load violations with placement
parasitics and buffered 96 nets (200 buffers, 0.1% of the area). The
clock tree stage now runs it before timing repair (commit 8b994cf); no
full run has used it yet.

Not done in this run: the hand-off views, and an ECO on the routed
database for the hold misses.
