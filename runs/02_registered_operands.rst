Run 2: the worker with registered operands
==========================================

Run 2 is the first full-design run after the worker's multiplier operands
were registered and its phase was copied for every register group (run 1
has the cause). Synthesis gave 145,320 cells, 23,844 flops and 247 clock
gates, with 14.6% of the cells SLVT. Global placement reported 0.71% of
its tiles overflowed (1.5% of cells were inflated for routability).

repair_design took 71 minutes and inserted 2,844 buffers on 1,285 nets.
Its progress log shows the last 12,000 of its 139,000 nets taking most of
that time. Which nets those were was not read out in this run, and CI
therefore stops after global placement. The timer then read::

    [INFO RSZ-0094] Found 1047 endpoints with setup violations.
       0* | ... | -648.563 | -54279.2 | -353476.9 | 1047 | u_reorder.u_low.u_macro/wdata_in[48]

.. list-table::
   :header-rows: 1

   * - After repair_design, SS, func
     - Run 1
     - Run 2
   * - WNS
     - -1337.8 ps
     - -648.6 ps
   * - TNS
     - -1,468,517 ps
     - -353,477 ps
   * - Failing endpoints
     - 2,796
     - 1,047
   * - Worst endpoint
     - worker multiplier first stage
     - reorder buffer write data

The worker no longer led the list. Setup repair, capped at the worst 20%
of the failing endpoints, took 31 minutes and ended with no failing
endpoint. Detailed placement then moved the slack back a little. The
flow's own report after detailed placement read::

    slow  max WNS      -8.2 ps  TNS       -119.1 ps
    slow  min WNS      10.4 ps  TNS          0.0 ps
    fast  max WNS     353.2 ps  TNS          0.0 ps
    fast  min WNS     -11.0 ps  TNS       -118.2 ps

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - Run 3 (first worker)
     - Run 2
   * - Setup WNS at SS
     - -139.6 ps
     - -8.2 ps
   * - Setup TNS at SS
     - -12,720 ps
     - -119.1 ps
   * - Hold WNS at FF, before the tree
     - -6.9 ps
     - -11.0 ps
   * - Utilization (floorplan check)
     - 54.0%
     - 56.4%
   * - SLVT cells
     - 23.4%
     - 10.6% (14,797 of 140,223)

The worst setup path runs from ``u_front.u_stub_screen.head_pointer[2]``
to ``u_reorder.pending[28][0]``, through the back end's admission, whose
ready depends on the screen's outputs in the same cycle. The -52 ps bound
of the trial netlist is met. The hold misses at FF are left to the repair
after the clock tree, which will see the tree's own latencies. The
floorplan check passed on this database, with no cell in any SRAM
keep-out. The SRAM views are typical only, so these figures are
estimates.

A change that registers the reorder buffer's read data before the compare
passed the unit and top-level benches but let a new mutant through
(a constant bit of worker 2's r-z reciprocal table, which the cases do
not reach), so it was not taken into this run or the repository yet.
