Run 11: the ECO stage in two rounds, on a slower machine (stopped in round two)
==============================================================================

Run 11 builds the RTL of commit 03c5380, the same as runs 9 and 10, by
``make signoff`` in a clean clone on another new machine, about 2.2 times
slower than run 10's in every stage. The clone was made at commit 3695a8a,
and commits b59bcde, de08867 and 7bc93d1 were pulled into it before its
finishing stage ended; they change only the ECO stage, the ``signoff``
target and documents, so synthesis to the finishing stage ran on the same
inputs as run 10. The flow differs from run 10's in the ECO stage alone:
a second round repairs the first round's routed result on its extracted
parasitics and routes the nets that it changes (section ECO stage of the
physical design notes). Every stage ran on eight threads, the routing
stages on twelve.

The run stopped in the second round's repair with RSZ-0074 (below), so it
gives no sign-off figure. Its build folder keeps the stamps of every
stage up to the first ECO round, so ``make signoff`` on it goes on from
the second round.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes (run 10)
     - Result
   * - synthesis, floorplan
     - 11, 3 (5, 2)
     - -
   * - placement
     - 40 (18)
     - +1.1 / -5.7 ps setup / hold (placement estimates), 30,387 um2
       (61%): the same as runs 9 and 10
   * - clock tree
     - 16 (7)
     - -
   * - pin access, global route and its repair
     - 23 (12)
     - -
   * - detailed routing, 12 threads
     - 115, peak 48.0 GB (52, 46.9 GB)
     - violations 55,131, 8,684, 6,096, 273, 3, 0: the same as run 10
   * - finishing
     - 17 (7)
     - -
   * - ECO round one, repair
     - 12 (6)
     - +10.8 / -2.9 ps before, +10.8 / +5.0 ps after (extracted,
       changed nets estimated); 674 cells new or resized, 1,168 nets to
       route: the same as run 10
   * - ECO round one, routing, extraction and GDS
     - 68 (28)
     - violations 6,134, 301, 177, 4, 0; +10.9 / -0.3 ps (extracted):
       the same as run 10
   * - ECO round two, repair
     - 14, stopped
     - +10.9 / -0.3 ps before repair (extracted), the same as round
       one's end; then RSZ-0074

In run 10, the first ECO routing attempt stopped on DRT-1231 on the scan
enable pin of ``u_front.u_stub_screen.seed_out_state[23]``, recorded
``scan_enable_tile_16_13`` in ``eco_access_nets.txt``, and the second
attempt routed it. Since every stage before had repeated run 10, that
net was written into ``eco_access_nets.txt`` by hand in run 11, after the
repair step had cleared the file and before the routing step started, so
that the first attempt did what run 10's second attempt did and the
stopped attempt was saved. The stage's own retry (commit b59bcde), which
would have done the same after the stop, was therefore not exercised.

Round two's stop
----------------

Round two read round one's routed database and SPEF and read the same
+10.9 / -0.3 ps as the first round's own extracted report. Its slew and
load repair then stopped (``eco2/7_1_eco_repair.log``)::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_front.u_stub_screen.g_entry\[20\].g_layer\[1\].word\[5\]$_DFF_P_/QN'
      and net '_008916_' at grid (35055, 180975): found route to 2 pins, expected 3

``_008916_`` is one of the 1,168 nets that round one routed again
(``eco/eco_rerouted_nets.txt``). The repair estimates the nets that it
touches from the global routes that ``global_route -start_incremental``
loads from the database, and for this net, whose guides round one's
incremental global route wrote, those routes reach two of its three pins.
Round one never met this, because it started from the guides of the
flow's full global route. A repair step for round two that estimates
the changed nets from placement (``estimate_parasitics -placement``)
instead of global routes builds no such tree. It was run on run 11's
database as a trial outside ``make``: ``flow/eco_repair.tcl`` of commit
b0e1faf with that one line changed, through the ORFS ``run`` target with
the round's settings, into the variant ``eco2test`` (11 minutes on eight
threads)::

    ECO repair, before repair (extracted)                    setup +10.9, hold -0.3 ps
    [INFO RSZ-0034] Found 9 slew violations.
    [INFO RSZ-0038] Inserted 15 buffers in 9 nets.
    ECO repair, after slew and load repair                   setup +10.9, hold -0.7 ps
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    ECO repair, after placement (extracted, changed nets estimated)   setup +10.9, hold +5.0 ps
    ECO: 24 cells added or resized, 156091 locked
    ECO: 42 nets to route again, listed in eco_rerouted_nets.txt, of 41 changed

The slew misses are those within the repair's 10% margin on round one's
extracted parasitics. Round two of the ECO stage now estimates from
placement (commit f0fbc11). The trial's routing was not run, so
the hold miss of -0.3 ps stays open until round two is routed and
signed off.
