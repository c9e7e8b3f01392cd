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

The worker no longer leads the list. The worst path is now the reorder
buffer's merge, which reads the register file, compares the stored result
with the arriving one and writes the better one back in the same cycle.
The register file's typical-only view carries a 10% derate on top of its
read time, so that path is the next RTL fix, by registering the read data
before the compare. The slack after repair_timing and detailed placement
of this run was not available when this record was written.
