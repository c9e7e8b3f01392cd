Run 10: the SRAM clock buffers, the ECO stage and sign-off from a clean clone
=============================================================================

Run 10 builds the RTL of commit 03c5380, the same as run 9, by ``make
signoff`` in a clean clone on a new machine. The clone was made at commit
5a561fe, and commit cd8a266 was pulled into it during placement, before the
clock tree stage started; the inputs of synthesis, the floorplan and
placement are the same file for file in both commits. The flow differs from
run 9's in one way: the clock tree stage gives the SRAM clock pins of each
leaf a buffer of their own (``flow/sram_clock_join.tcl``), in place of the
ECO stage's edit of commit a3d087a, which the repair could not estimate
(EST-0104 when made after the parasitics were read, EST-0005 when made
before they were estimated). Every stage ran on eight threads, the routing
stages on twelve.

Stages
------

Placement repeated run 9 exactly: setup +1.1 ps and hold -5.7 ps at
detailed placement, 3,949 buffers in 1,700 nets from the electrical
repair, 30,387 um2 (61%). The clock tree stage joined the ten SRAM clock
pins to eight leaves and gave each leaf's SRAM pins a BUFx12f of their own::

    u_reorder.u_low.u_macro/wclk, u_reorder.u_low.u_macro/rclk joined to sram_clkbuf_6 (BUFx12f_ASAP7_75t_SL)
      on clknet_7_110__leaf_core_clk, beside clkbuf_leaf_566_core_clk of clknet_leaf_566_core_clk
    SRAM clock buffers: 8

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup / hold at its end (ps)
   * - synthesis, floorplan
     - 5, 2
     - -
   * - placement
     - 18
     - +1.1 / -5.7 (placement estimates)
   * - clock tree
     - 7
     - +0.2 / +3.5 (placement estimates)
   * - pin access, global route and its repair
     - 12
     - +30.1 / +4.6 (global routes)
   * - detailed routing, 12 threads
     - 52 (router 48, peak 46.9 GB)
     - violations 55,131, 8,684, 6,096, 273, 3, 0
   * - finishing
     - 7
     - -
   * - ECO repair
     - 6
     - +10.8 / -2.9 before, +10.8 / +5.0 after (extracted, changed nets
       estimated)
   * - ECO routing, first attempt
     - 7, stopped
     - DRT-1231 on the scan enable pin of
       ``u_front.u_stub_screen.seed_out_state[23]`` at 20% of the first
       pass; the stage recorded ``scan_enable_tile_16_13`` in
       ``eco_access_nets.txt`` and stopped, as it is written to
   * - ECO routing, second attempt (``make signoff`` again)
     - 28 (router 23, peak 46.3 GB)
     - violations 4, then 0; +10.9 / -0.3 (extracted)
   * - ``signoff``, eight jobs
     - 50
     - +10.9 at SS / -0.3 at FF
   * - own checks and the views with their checks
     - 18
     - -

The ECO repair found 267 slew misses on the extracted parasitics with its
10% margin and buffered them (479 buffers in 250 nets), then added 143
hold buffers; 674 cells were new or resized and 1,168 nets were routed
again. The second routing attempt also routed the recorded scan enable
net.

ECO stage, before and after
---------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run 9, sign-off before the ECO
     - Run 10, sign-off after the ECO
   * - setup at SS
     - +10.7 ps
     - +10.9 ps
   * - hold at FF
     - -5.7 ps, 6 endpoints (SRAM write data pins of the parked store)
     - -0.3 ps, 1 endpoint (scan input of ``u_arbiter.g_parked[23].entry[7]``
       from ``u_front.u_stub_screen.g_lane[3].stage_last[6]``)
   * - slew at SS, TT, FF
     - 337, 6 and 12 pins over
     - none over
   * - clock slew at TT
     - 63.86 ps on 2 pins
     - within 60 ps (no item fails)
   * - routed utilization
     - 64.8%
     - 65.0%
   * - router violations
     - 1
     - 0

The hold miss is on a path that the ECO repair read at +5.0 ps or better
with its 5 ps margin; the routed and extracted result lost 5.3 ps on it.

Sign-off
--------

``signoff`` (``make signoff``, ``-D work=build/flow -D variant=eco``)::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row snowdrop_kfs:electrical:slew/*: remove the row
            fail hold/func/FF: -0.000288 ns (at least 0), ... 1 of 59118 endpoints miss
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*/TT: nothing fails under the pending row snowdrop_kfs:clocks:slew/*/TT: remove the row
    FAIL  record       10 of 16 items passed
    SIGNOFF FAIL snowdrop_kfs (not signed off): 25 passed; failed: clocks, electrical, record; open: slack;
      not applicable: frozen, antenna, rebuilt, levels, faults

The two pending rows that nothing fails under were removed, and
``runs/signoff.csv`` was written again from this run's database by
``signoff run --record``. The other groups passed: lock, size,
placement, structure, design, bench, grid, crossings, equiv, coverage,
lvs, power, parasitics, corners, macros, gatesim, rtl, ir, mutants, drc,
exceptions, constrained, sdc, routing and goals.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff``, run 10)
     - Value
   * - setup slack, func, SS / TT / FF
     - +10.9 / +227.1 / +319.6 ps
   * - hold slack, func, SS / TT / FF
     - +21.3 / +9.6 / -0.3 ps
   * - cells after synthesis, placed cells
     - 150,546; 156,091
   * - cell area, SRAM area
     - 25,857 and 6,331 um2
   * - wire length, vias
     - 1,058,742 um; 1,790,397
   * - power at TT on the workload
     - 125.4 mW (macros 40.6 mW, the specification's figures)
   * - IR drop
     - 1.71% (12.0 mV)
   * - DRC in the deck's windows, router violations
     - 0, 0

The project's own checks in ``make signoff``::

    XCHECK PASS            (0 unknown samples on 14 outputs)
    SCAN PASS              (16 of 16 chains)
    corner      pins    max ps    min ps   mean ps   skew ps  result
    SS         27077     297.1     242.0     269.6      55.1  PASS
    TT         27077     237.7     193.1     214.9      44.5  PASS
    FF         27077     207.4     167.7     186.4      39.8  PASS
    FAIL  utilization: 65.0% (outline sized at 53%, accepted 51.5 to 60.0% after taps, port buffers and repair)
    PASS  SLVT share: 16.8% of 156091 cells (at most 32%)
    PASS  M7 bands free of wiring: 61 bands, ... 0 in a band
    All LEF checks passed.
    PASS  SS: 559 ports, worst difference 3.3 ps on stub1_data[20] (hold core_clk rise model 118.1, routed 121.4)
    PASS  TT: 559 ports, worst difference 2.8 ps on stub1_data[20] (hold core_clk rise model 113.2, routed 116.0)
    PASS  FF: 559 ports, worst difference 2.9 ps on track_data[72] (clock_to_out core_clk fall model 253.7, routed 256.6)
    MODELS PASS

The SRAM clock pins arrive at 261.0 to 274.4 ps at SS, inside the flops'
range of 242.0 to 297.1 ps. The routed picture (``runs/routed.png``) is
this run's ECO database.
