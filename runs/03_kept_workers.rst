Run 3: workers kept whole through synthesis
===========================================

Run 3 placed the RTL of commit fb44f35, the first worker, with two
synthesis settings that run 1 lacked. Flat synthesis had merged the four
workers' phase registers into one flop, and ABC had buffered that net as a
chain of BUFx2 cells up to 14 deep, which repair_design does not undo.
``SYNTH_KEEP_MODULES`` keeps each worker whole until mapping, so each keeps
its own phase register, and ``REMOVE_ABC_BUFFERS`` drops ABC's chains so
that placement buffers the nets again as trees.

.. list-table::
   :header-rows: 1

   * - Setup at SS, func
     - Run 1
     - Run 3
   * - WNS
     - -1337.8 ps after repair_design
     - -139.6 ps after detailed placement
   * - TNS
     - -1,468,517 ps
     - -12,720 ps
   * - Failing endpoints
     - 2,796
     - 609

Placement took 105 minutes: 11 in global placement, 48 in repair_design,
27 in setup repair and 12 in detailed placement and reporting. The
remaining misses lie in the RTL:

* the stub screen's ``g_lane[N].hit`` flops from
  ``u_front.u_stub_screen.step_slot[5]``, a register that drives a
  five-level buffer tree and then 20 levels of window logic (-139.6,
  -117.6 and -106.1 ps);
* a worker multiplier's first stage from ``datapath_phi.radius_q[1]``
  (-73.9 ps), the gain path from ``datapath_phi.exponent_q[0][11]`` to
  ``kalman0_q`` (-62.6 ps) and the normalisation into ``seed_q[7]``
  (-60.5 ps).

The worker's operand registers of commit e76fe03 address the multiplier
paths (run 2). The screen needs its step register copied for each lane and
its window compare split over two cycles. Neither fix has been placed yet.
Hold at FF before the clock tree read -6.9 ps, and every port path met its
budget, the closest being ``track_data`` with 283 ps to spare. The SRAM
views are typical only, so all these figures are estimates.
