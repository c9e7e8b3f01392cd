Run 1: first placement of the full design
=========================================

The first synthesis of the full design (four workers, eight SRAMs) gave
137,232 cells and 24,700 um2 of cell area, with 21,836 flops. The plan had
estimated about 50,000 cells, and the difference is almost all in the
multipliers: each 18 x 18 multiplier maps to about 1,600 cells and each
12 x 18 screen multiplier to about 1,300. The outline was sized from this
synthesis at 53% utilization with the macros, to 185.76 x 278.64 um.

Global placement ran without timing drive. After repair_design, which
inserted 1,670 buffers on 846 nets with slew violations, the timer read::

    [INFO RSZ-0094] Found 2796 endpoints with setup violations.
       0* | ... | -1337.752 | -26968.2 | -1468517.5 | 2796 | g_worker\[3\].u_worker.datapath_phi.g_multiplier\[1\].multiplier_unit.sum_q\[1\]$_DFF_P_/D

The worst paths started at a worker's phase register and ended in a
multiplier's first-stage carry-save register, for example
``g_worker[0].u_worker.phase[0]`` to
``g_worker[0].u_worker.datapath_z.g_multiplier[1].multiplier_unit.sum_q[20]``.
Each phase bit fanned out to about 1,000 loads, and the operand select by
phase sat in front of the Booth rows and the carry-save tree. The buffer
tree on the phase nets alone took about 400 ps. repair_timing gained
590 ps in 170 iterations and was stopped, because sizing cannot remove a
fan-out of that depth.

Fix
---

The cause was in the RTL, so it was fixed there. Each multiplier now loads
its operands and Booth digits into its own registers in the cycle before
the product starts, which takes the operand select out of the first
stage. Every register group, operand group and enable has its own copy of
the phase, loaded a cycle ahead, so the largest control fan-out is about
90 loads. The reservation table and the 20-cycle latency are unchanged,
and the results are bit-exact in the worker's unit test and the
top-level testbench.

.. list-table::
   :header-rows: 1

   * - Worker alone, placed at SS
     - Before
     - After
   * - WNS after repair_design
     - -537 ps
     - +42 ps
   * - TNS after repair_design
     - -261,525 ps
     - 0
   * - Flops
     - 3,446
     - 3,979
   * - Cells after synthesis
     - 28,080
     - 29,942

The worker-alone figures come from a scratch run of the worker as its own
block, with 100 ps port delays and 50% utilization. The full design was
not re-measured in this run.
