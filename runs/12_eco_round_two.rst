Run 12: the ECO's second round to sign-off
==========================================

Run 12 goes on from run 11's build folder: the RTL of commit 03c5380, and
synthesis to the finishing stage exactly as in runs 10 and 11. The clone
was pulled to commit 1b33997, and ``make signoff`` ran in it once. Since
``flow/eco_repair.tcl`` and ``flow/settings/eco.mk`` had changed after
run 11 (commit f0fbc11: round two estimates the changed nets from
placement), the stamps of both ECO rounds no longer matched, and both ran
again, then ``signoff``, the own checks and the views. The machine is run
11's, about 2.2 times slower than run 10's. Every stage ran on eight
threads, the routing on twelve.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - ECO round one, repair
     - 11
     - +10.8 / -2.9 ps before, +10.8 / +5.0 ps after (extracted, changed
       nets estimated); 267 slew misses, 479 buffers in 250 nets, 143 hold
       buffers, 1,168 nets to route: the same as runs 10 and 11
   * - ECO round one, routing, first attempt
     - 26, stopped
     - DRT-1231 on the scan enable pin of
       ``u_front.u_stub_screen.seed_out_state[23]`` at 20% of the first
       pass; the stage recorded ``scan_enable_tile_16_13`` and started its
       second attempt by itself
   * - ECO round one, routing, second attempt, extraction and GDS
     - 53 (router 43, peak 46.3 GB)
     - violations 6,134, 301, 177, 4, 0; +10.9 / -0.3 ps (extracted): the
       same as runs 10 and 11
   * - ECO round two, repair
     - 9
     - +10.9 / -0.3 ps before; 9 slew misses, 15 buffers in 9 nets; 10
       hold endpoints, 8 hold buffers; +10.9 / +5.0 ps after (extracted,
       changed nets estimated); 24 cells, 42 nets to route: the same as
       run 11's trial
   * - ECO round two, routing, extraction and GDS
     - 58 (router 38, peak 46.4 GB)
     - violations 164, 17, 12, 4, 4, 0; +10.1 / -0.3 ps (extracted)
   * - ``signoff``, eight jobs
     - 82
     - SIGNOFF FAIL (below)
   * - own checks, the views and their checks
     - beside ``signoff``, and 12 after it
     - every item passes but the utilization

The stage's retry on DRT-1231 (commit b59bcde) was exercised here for the
first time: run 11 had written the net into ``eco_access_nets.txt`` by
hand. Round two's routing of 42 nets took 38 minutes, because every pass
of the router walks the whole die.

Hold at FF, and its cause
-------------------------

Round two left the hold miss as it was: -0.3 ps on the same path,
``u_front.u_stub_screen.g_lane[3].stage_last[6]`` (QN) into the scan input
of ``u_arbiter.g_parked[23].entry[7]``, with no cell between them. The
repair read that endpoint at -0.3 ps before it started, and at +5.0 ps
or better after its hold repair, yet it added no cell on the path. The
net between the two flops (``_000584_``, seven pins, 28 um tall) is on
round two's list of nets to route although its pins and cells did not
change: the hold repair had taken its wire off, and the repair then timed
the net from its placement estimate (the script lists every net that has
lost its wire, for this reason). A session on the routed database that
gave that one pin a delay cell (``insert_buffer -load_pins``) and timed
the net from its estimate read 8.5 fF on the flop's output and 46.6 ps of
delay, against 6.1 fF and 41.8 ps extracted. So the estimate reads the
path about 5 ps slower than extraction, the repair counts the endpoint met,
and the routed result misses again; round one did the same in runs 10 and
11, from global routes.

The fix gives each such endpoint a delay cell by itself (commit
f8cd417): the repair lists the endpoints below its hold margin on the
extracted parasitics before the hold repair, and after it, each of them
whose worst hold path passes no cell that the hold repair added gets an
``HB4xp67_ASAP7_75t_R`` at its pin, where its setup slack is at least
60 ps. A trial of round two's repair with this step, on run 12's
database, outside ``make`` (variant ``eco2trial``, four threads,
12 minutes)::

    ECO repair, before repair (extracted)            setup +10.9, hold -0.3 ps
    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0038] Inserted 15 buffers in 9 nets.
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    ECO repair, after hold repair                    setup +10.9, hold +5.0 ps
    ECO: delay cell eco_hold_0 at u_arbiter.g_parked[23].entry[7]$_DFF_P_/SI, hold slack 5.5 ps
      read with no new cell on its path, setup slack 873.983948 ps
    ECO: 1 delay cells at hold misses without a new cell on their path, of 10 misses
    ECO: 25 cells added or resized, 156091 locked
    ECO: 43 nets to route again, listed in eco_rerouted_nets.txt, of 43 changed

The other nine endpoints each have a new cell on their path. The probe
session gave the delay cell 55.3 ps at FF and read the endpoint at
+58.5 ps from the estimate. The trial's repaired database was then routed
by ``flow/eco_route.tcl`` through the ORFS ``run`` target, also outside
``make`` (eight threads, about 80 minutes beside a CI run): violations
184, 18, 12, 4, 4, 0, and the flow's own extracted report, both corners in
one session as for round two above::

    ECO result (extracted)
    worst slack max 10.2
    worst slack min 4.4

Round two's same report read +10.1 / -0.3 ps, as ``signoff`` did. The
trial has not been signed off, and the step also changes round one, so
``make signoff`` will run both rounds again.

Sign-off
--------

``signoff`` (``make signoff``, ``-D work=build/flow -D variant=eco2``)::

    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.000336 ns (at least 0), u_front.u_stub_screen.g_lane[3].stage_last[6]$_SDFF_PP0_/QN
              to u_arbiter.g_parked[23].entry[7]$_DFF_P_/SI; 1 of 59118 endpoints miss [open: ...]
            fail hold/shift/FF: the same
    FAIL  gatesim      12 of 24 items passed
            fail final/test=basic,case=basic,bounds: fails from seed2, seed3: BENCH FAIL, after:
              [18.5 ns] ERROR ahb: hreadyout is 0 with no transfer in its data phase
            (the same for each of the 12 runs on the final netlist)
    SIGNOFF FAIL snowdrop_kfs (not signed off): 27 passed; failed: gatesim; open: slack;
      not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed against run 10's ``runs/signoff.csv``.

The gate-level runs fail on the final netlist from two of the three random
starts, and pass on the synthesized netlist and from all ones. In each
failing run ``ahb_hreadyout`` is low from fabric edge 5 to edge 9 (18.5 to
34.5 ns), through the fabric reset and the two edges after it, and then
high. This is the power-up case of the specification's section Registers
without reset: the address-phase register ``data_valid`` has no reset and
loads only when ``ahb_hready`` is high, ``ahb_hreadyout`` is low while
``data_valid`` and the internal reset are both set, and the testbench ties
``ahb_hready`` to ``ahb_hreadyout``. When a random start sets
``data_valid`` and the reset synchronizer's flops hold the reset, nothing
clears ``data_valid`` until the internal reset ends. The verification
plan lists this case as not simulated; ``signoff``'s random starts now
reach it. The random values fall differently on run 12's netlist, which
has 24 cells more than run 10's, so run 10's final netlist passed by the
draw and not by design. The case breaks the interface description's row
for a fabric reset alone (``ahb_hreadyout`` high while ``fabric_rst_n`` is
low) whenever ``ahb_hready`` comes from ``ahb_hreadyout`` alone, which is
the usual connection of a single AHB-Lite slave. It is listed in
``signoff/pending`` and needs an RTL change, not yet made: the address
phase must be cleared while the port reset is seen low, without losing a
transfer whose address phase comes after ``fabric_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff``, run 12)
     - Value
   * - setup slack, func, SS / TT / FF
     - +10.1 / +226.8 / +319.3 ps
   * - hold slack, func, SS / TT / FF
     - +21.1 / +9.5 / -0.3 ps
   * - cells after synthesis, placed cells
     - 150,546; 156,115
   * - cell area, SRAM area
     - 25,860 and 6,331 um2
   * - wire length, vias
     - 1,058,770 um; 1,790,541
   * - power at TT on the workload
     - 125.4 mW (macros 40.6 mW, the specification's figures)
   * - IR drop
     - 1.71% (12.0 mV)
   * - DRC in the deck's windows, router violations
     - 0, 0

The project's own checks in ``make signoff``::

    XCHECK PASS
    SCAN PASS              (16 of 16 chains)
    corner      pins    max ps    min ps   mean ps   skew ps  result
    SS         27077     297.0     242.1     269.5      54.8  PASS
    TT         27077     237.6     193.4     214.8      44.2  PASS
    FF         27077     207.3     167.9     186.4      39.4  PASS
    FAIL  utilization: 65.0% (outline sized at 53%, accepted 51.5 to 60.0% after taps, port buffers and repair)
    INFO  starting utilization: 59.7% (21378 um2 of synthesized cells, 2001 um2 more for scan flops,
          6331 um2 of SRAMs, over 49773 um2 of core)
    PASS  SLVT share: 16.8% of 156115 cells (at most 32%)
    PASS  M7 bands free of wiring: 61 bands, 4329 M7 shapes, 0 in a band
    All LEF checks passed.
    PASS  SS: 559 ports, worst difference 3.3 ps on stub1_data[20] (hold core_clk rise model 118.2, routed 121.5)
    PASS  TT: 559 ports, worst difference 2.8 ps on stub1_data[20] (hold core_clk rise model 113.5, routed 116.3)
    PASS  FF: 559 ports, worst difference 3.0 ps on track_data[72] (clock_to_out core_clk fall model 253.9, routed 256.9)
    MODELS PASS

``make signoff`` ended with exit status 2, for ``signoff``'s verdict and
the utilization check.

The routed picture (``runs/routed.png``) is this run's database after
round two.

Marker legs
-----------

``make marker-legs`` ran for the first time on a full design's views
here. Its first attempt stopped on its own guard, ``the SDC does not give
the setup uncertainty of core_clk that this script assumes``: OpenSTA's
``write_sdc`` names the clock bare (``set_clock_uncertainty -setup 31.0000
core_clk``), and the script's pattern had expected ``[get_clocks
core_clk]``, the form of the stand-in's SDC. The pattern now takes either
form and still rejects an uncertainty of 32 ps and a clock of another
name (tried on SDC lines in ``tclsh``). Its output on run 12's views::

    marker legs, corner SS
      output setup slack 318.6 ps at event_number_out[3]; clock to pin 310.0 ps
      input setup slack 406.7 ps at event_number_in[5]; pin to register with setup 221.9 ps
      room for the channel and the skew between two instances: 476.6 ps
    marker legs, corner FF
      output hold slack 115.3 ps at event_number_out[0]; earliest change at the pin 125.3 ps
