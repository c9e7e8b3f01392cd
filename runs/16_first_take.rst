Run 16: the crossings' first transfer after a reset, from synthesis
===================================================================

Run 16 builds the RTL of commit c71293f in the second outline, with the
flow of runs 14 and 15 unchanged. The RTL keeps the mends of run 15
(commit e6a87bf) and mends two more faults of the configuration and
status crossings, found at the ports:

- After a core reset, or after power-up with the fabric released first
  and then written, the core's first take after its reset copied a
  transmit bus that the fabric had loaded at the start of that reset or
  when its own reset ended, and set ``config_valid``, so the first events
  were fitted with the configuration from before the writes. The core's
  first take after its reset now only sets the acknowledge; the fabric
  then loads the bus afresh, and the core takes the next transfer.
- After a fabric reset alone, the fabric's first accept showed the status
  record that the core had loaded when the fabric's reset began, so
  ``COUNTS`` read a record about 100 cycles old. The fabric's first accept
  after its reset now only sets the acknowledge.
- The core's wait after it sees ``fabric_rst_n`` rise grows from 15 to 31
  cycles and now also follows the core's own reset, so that every
  request toggled for an acknowledge from before that reset reaches the
  core before its first take.

``make eco`` ran in a clean clone at commit c71293f, to its end, with ``build`` a link
to a folder outside it, on eight threads up to global routing and twelve
for routing.

The RTL adds three flops: the wait counter's fifth bit and ``taken_once``
on ``core_clk``, and ``accepted_once`` on ``fabric_clk``. Synthesis gave
150,895 cells against run 15's 150,670. The chains hold 27,497 flops:
chain 0 1,807, chains 1 to 14 1,808 each, chain 15 (``fabric_clk``) 378.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 12
     - 150,895 cells (run 15: 150,670)
   * - floorplan
     - 3
     - as in run 15
   * - placement
     - 32 (global 5, resizing 21, detailed 6)
     - SS setup +1.1 ps, FF hold -3.8 ps before the tree (run 15: -8.9
       and -3.0); the worst setup paths are the crossing's
       ``transmit`` to ``config_out`` under its maximum delay
   * - clock tree
     - 12
     - 1,733 hold buffers in the resizer's message, which may undercount;
       setup +0.04 ps, hold +4.6 ps (run 15: 2,258, -4.8 and +4.1)
   * - pin access, global routing and its repair
     - 19
     - 0 overflow, M2 37.0%, M3 45.7% (run 15: 37.3% and 45.7%),
       1,333,733 um (run 15: 1,337,901); -39.0 ps before the repair,
       +30.0 / +5.0 ps after it, with 162 hold buffers in the message
       (run 15: -70.0, +31.0 / +4.4, 147)
   * - detailed routing
     - 112 (peak 48.4 GB)
     - violations 55,974, 8,936, 6,674, 247, 8, 2, 2, 0 (run 15: 55,337,
       8,898, 6,325, 259, 26, 2, 2, 0, in 131 minutes)
   * - fill, finishing report and GDS
     - 13
     - 32,332 um2 with the SRAMs, 57.9% utilization (run 15: 32,327 um2,
       58%); 27,505 flops
   * - ECO round one, repair
     - 9
     - +3.6 / -6.3 ps before (extracted; run 15: -22.6 / -2.3); no
       setup miss; 251 slew misses, 432 buffers in 229 nets and 40 cells
       resized (run 15: 262, 444 in 240); 109 hold endpoints, 2 hold
       buffers in the resizer's message and 6 delay cells, at five SRAM
       write data pins and a scan input; at two more pins the cell was
       taken out again for setup;
       +14.5 / -2.4 ps after it on the changed nets' estimates; 1,029
       nets to route again
   * - ECO round one, routing
     - 58 in one attempt
     - 1,029 nets; violations 5,908, 243, 141, 2, 1, 1, 0; no stop on a
       pin without access point; +17.3 / +3.6 ps on the flow's timer,
       extracted
   * - ECO round two, repair
     - 7
     - 9 slew misses, 12 buffers in 9 nets; no setup miss; 6 hold
       endpoints, 5 hold buffers in the resizer's message; the hold miss
       at ``u_reorder.u_high.u_macro/wdata_in[4]`` gets no delay cell
       (setup 71.5 ps, 27.6 ps with the last one); +17.3 / +5.0 ps; 32
       nets to route again
   * - ECO round two, routing
     - 66
     - 32 nets; violations 180, 15, 17, 1, 1, 0; +17.5 / +3.7 ps on the
       flow's timer, extracted

Round one's repair read the hold misses on the extracted parasitics and
put delay cells at five SRAM write data pins and one scan input. At
``u_reorder.u_low.u_macro/wdata_in[10]`` and
``u_reorder.u_high.u_macro/wdata_in[4]`` even the shortest delay cell
left less than the 41 ps of setup that the stage keeps for the cell's
routing, so the cell was taken out again. After that the flow's timer
read -2.4 ps of hold on the changed nets' estimates. Round one's routed
and extracted result read +3.6 ps, and round two's hold repair brought
the worst hold to +5.0 ps.

Tests of the mends
------------------

The faults have unit tests in ``make crossing`` (verification document,
section Reset and crossing unit tests), in ``make ci`` and in the own
checks of ``make signoff``. Three scenarios are new: the fabric released
first and written before ``core_rst_n`` rises, a core reset alone with a
write in it, and a fabric reset alone with mismatches counted in it. On
the RTL of commit 7b0be82, 16 starts of each::

    crossing: scenario 6, 16 runs, 16 failed, power-up request set in 10, status_request set in 7
    crossing: scenario 7, 16 runs, 13 failed, power-up request set in 10, status_request set in 7
    crossing: scenario 8, 16 runs, 16 failed, power-up request set in 10, status_request set in 7
    CROSSING FAIL

On the RTL of this run, 1,088 of 1,088 runs pass in ``make crossing``,
the fresh copy after a core reset alone comes 42 to 46 core cycles after
the internal reset ends, and the front-end unit bench's reset and fabric
tests measure 41 and 43 cycles against their bound of 52. ``make
xcheck``, ``make reset-units``, ``make ahb-powerup`` and ``make
signoff-function`` pass on it: bench 16 of 16, lines 99.8% and
branches 99.8%, mutants 26 of 30 and 18 of 20.

Not run, and weaknesses
-----------------------

- The views, ``signoff``, the own checks of ``make signoff`` and the
  view checks have not run on this layout.
- That the core's 31-cycle wait after its own reset lets every request
  toggled for an acknowledge from before that reset reach the core, so
  that no take meets the fabric reloading ``transmit``, rests on
  reasoning about the synchronizers at the rated periods. RTL simulation
  cannot show a torn copy.
- The top-level cases of the crossing faults are not tests of their own;
  the crossing test runs ``config_sync`` alone.
