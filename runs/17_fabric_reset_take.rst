Run 17: the core's first take after a fabric reset, from synthesis
==================================================================

Run 17 builds the RTL of commit c321072 in the second outline, with the
flow of run 16 unchanged. The RTL keeps the mends of runs 15 and 16 and
mends one more fault of the configuration crossing, found at the ports:

- When the slave loaded ``transmit`` in the cycles around the fall of
  ``fabric_rst_n`` (a write followed 0 to 5 ``fabric_clk`` cycles later by
  a fabric reset alone), the fabric's reset left ``request`` unequal to
  the core's ``acknowledge``, and the core's first take after the wait
  loaded that bus. The first event after the reset was fitted with the
  write that the reset had wiped out, while ``GENERATION`` already read
  0. The core now clears ``taken_once`` while it sees ``fabric_rst_n``
  low, so its first take after the rise only sets the acknowledge, and
  ``config_valid`` stays set, so it keeps fitting with the values it
  holds until the slave's next transfer, loaded after its reset.

``make eco`` runs in a clean clone at commit c321072, with ``build`` a
link to a folder outside it, on eight threads up to global routing and
twelve for routing.

The RTL changes the logic of one flop (``taken_once``) and of
``config_valid``. Synthesis gave 151,097 cells against run 16's 150,895;
the difference is the mapper's, not the crossing's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 12
     - 151,097 cells (run 16: 150,895)
   * - floorplan
     - 3
     - as in run 16
   * - placement
     - 39 (global 6, resizing 22, detailed 11)
     - SS setup -5.3 ps, FF hold -3.4 ps before the tree (run 16: +1.1
       and -3.8); the worst setup paths are the crossing's ``transmit``
       to ``config_out`` under its maximum delay
   * - clock tree
     - 16
     - 2,206 hold buffers in the resizer's message, which may undercount;
       setup +1.44 ps, hold +4.32 ps (run 16: 1,733, +0.04 and +4.6)
   * - pin access, global routing and its repair
     - 29
     - 0 overflow, M2 37.0%, M3 45.4% (run 16: 37.0% and 45.7%),
       1,333,952 um (run 16: 1,333,733); -47.4 ps before the repair,
       +28.8 / +1.2 ps after it, with 169 hold buffers in the message
       (run 16: -39.0, +30.0 / +5.0, 162)
   * - detailed routing
     - 116 (peak 48.1 GB)
     - violations 54,781, 8,830, 6,962, 251, 6, 1, 1, 0 (run 16: 55,974,
       8,936, 6,674, 247, 8, 2, 2, 0, in 112 minutes); 1,041,997 um of
       wire and 1,779,254 vias (run 16: 1,040,713 and 1,782,335 after its
       ECO stage)
   * - fill, finishing report and GDS
     - 14
     - 32,310 um2 with the SRAMs, 57.9% utilization (run 16: 32,332 um2,
       57.9%); 27,505 flops
   * - ECO round one, repair
     - 11
     - -7.1 / -0.3 ps before (extracted; run 16: +3.6 / -6.3); 267 slew
       misses, 462 buffers in 245 nets (run 16: 251, 432 in 229); 173
       hold endpoints under the stage's margin, 161 hold buffers in the
       resizer's message and 6 delay cells, at three stub bank write data
       pins, two reorder buffer write data pins and a scan input; at 14
       more write data pins of ``u_reorder.u_low`` the cell was taken out
       again for setup; +17.2 / +1.5 ps after it on the changed nets'
       estimates; 1,219 nets to route again
   * - ECO round one, routing
     - not finished
     - attempt 1 stopped in the first iteration on DRT-1231 at
       ``u_crossbar.return_node[99]`` (scan enable pin, net
       ``scan_enable_tile_22_16``), attempt 2 on DRT-1231 at
       ``g_worker[0].u_worker.datapath_z.state_stage[0][42]`` (net
       ``scan_enable_tile_17_43``), about 25 minutes each; the stage
       recorded both nets in ``eco_access_nets.txt``. Attempt 3 passed the
       first iteration (6,152 violations) and stopped in its second on
       DRT-1231 at ``g_worker[2].u_worker.datapath_z.chi_full_q[0]`` (net
       ``scan_enable_tile_27_50``), so the stage ended after its three
       attempts and ``make eco`` failed (exit 2), with three nets recorded
   * - ECO round two
     - not run
     -

Tests on the RTL of this run
----------------------------

The mend has a unit test in ``make crossing`` (verification document,
section Reset and crossing unit tests), in ``make ci`` and in the own
checks of ``make signoff``: scenario 9, a write, then ``fabric_rst_n``
falling 0 to 5 ``fabric_clk`` cycles after its data phase for 20 to 40
cycles, with the core running throughout. ``config_valid`` must stay
set, ``config_out`` must keep what the core held when it saw the port
low until a load after the rise, and every load after the rise must carry
the reset values. On the RTL of commit c71293f, through the script's RTL
folder argument (64 starts)::

    crossing: scenario9_phase0_seed7 failed (exit 0):
      [280.0373 ns] ERROR load 1 after fabric_rst_n rose carries 01040004000200040002000400020005800180, not the reset values
    crossing: 64 runs, 36 failed, 13 s
    CROSSING FAIL

On the RTL of this run, 1,152 of 1,152 runs pass in ``make crossing``
(scenario 9: the core held the written values in 47 starts and the reset
values in 17, and its first load came 45 to 50 core cycles after the
rise); the fresh copy after a core reset alone still comes 42 to 46 core
cycles after the internal reset ends. ``make xcheck``, ``make
reset-units``, ``make ahb-powerup``, the front-end unit bench
(``tests/unit/front/run.sh``, 7 of 7 tests, configuration back 41 cycles
after a core reset) and ``make signoff-function`` pass on it: bench 16 of
16, lines 99.8% and branches 99.8%, mutants 26 of 30 and 18 of 20 (the
survivors of commit c71293f). ``.ci/run`` passed in a clean clone with an
empty HOME at commit 7bb788e (about 35 minutes, beside the flow).

Not run, and weaknesses
-----------------------

- The run is not finished: ECO round one's routing failed and ECO round
  two has not run, so this layout has no views, no ``signoff`` run and
  no own checks on it. ``make eco`` in the same build goes on from the
  stamp of ECO round one's repair and routes the three recorded nets with
  the rest, in up to three more attempts.
- ECO round one's routing stopped three times on DRT-1231 at scan enable
  pins of flops, on nets that the repair had not changed
  (``scan_enable_tile_22_16``, ``scan_enable_tile_17_43`` and
  ``scan_enable_tile_27_50``), twice in run 15. Each attempt found a new
  net; the cause of the missing access points was not traced.
- The top-level case of the fault (events offered around a fabric reset
  alone that follows a write) is not a test of its own; the crossing test
  runs ``config_sync`` alone.
- ECO round one's repair left 14 hold misses under the stage's margin at
  write data pins of ``u_reorder.u_low`` without a delay cell, because
  the cell would leave less setup than the stage keeps for its routing;
  the worst hold was +1.5 ps on the changed nets' estimates.
