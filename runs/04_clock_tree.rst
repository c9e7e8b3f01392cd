Run 4: clock tree trials
========================

The clock tree must reach every flop and SRAM clock pin of ``core_clk``
within 350 ps of the port at every corner, with the arrivals spread by at
most 80 ps. The first trees missed both by far, so the tree was built
several times on one placement and read before any routing.

Setup
-----

Each trial ran the flow's clock tree step (``do-cts``) at four threads on
one placement: the global placement of this run's synthesis (RTL of commit
e76fe03, 145,320 cells), legalized by ``detailed_placement`` alone, without
timing repair. The data paths of that placement are not repaired, so only
the clock figures of these trials are meaningful. The trials' post-tree
script joined the SRAM clock pins as the flow does and skipped repair.
Insertion and skew were read at SS with placement parasitics and no
derate, by tracing the tree from the port to all 23,469 flop and 10 SRAM
clock pins (the method of ``scripts/clock_tree_report.py``).

The earlier trees, on run 2's placement, had already shown two causes. The
tree builder delays every other branch to match the slowest one, and with
ICGx1 clock gates the gated branches were slowest, with the latest flop at
640 ps. Sizing the gates to ICGx3 in SLVT brought that to 475 ps, which is
the flow's starting point here (trial t0).

Diagnosis
---------

The full clock path of the latest and earliest flops of t0 and t1 showed
three things:

- The tree builder builds one tree to the clock gates and a second one to
  the free flops, and puts a chain of six delay buffers (136 ps) at the
  root of the second to match the first, whose own paths also hold chains
  of four to six delay buffers.
- Below each gate it builds a subtree of two levels even for 25 flops, and
  a gate served up to 320 flops spread over a whole worker.
- Five gates sit behind the crossbar's issue gate, so 242 flops see two
  gates and two subtrees, about 90 ps more than their neighbours.

A typical line of t1's worst path::

    delaybuf_107_core_clk/Y (BUFx16f_ASAP7_75t_SL)   31.0   82.0
    ...
    delaybuf_112_core_clk/Y (BUFx16f_ASAP7_75t_SL)   18.3  186.7
    clkbuf_regs_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)  17.5  206.4

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the trial before
     - Gate copies
     - Max (ps)
     - Min (ps)
     - Skew (ps)
   * - t0
     - flow as committed in 9b56b6f (ICGx3)
     - 0
     - 455.1
     - 354.8
     - 100.3
   * - t1
     - gates split to 32 flops by halving their flops' box
     - 450
     - 418.2
     - 341.7
     - 76.5
   * - t2
     - split to 16 flops
     - 1,066
     - 446.8
     - 374.3
     - 72.5
   * - t5
     - t2, gated nets left out of the tree, ``-no_insertion_delay``
     - 1,066
     - 426.0
     - 262.5
     - 163.5
   * - t7
     - t5, split to 10 flops
     - 1,856
     - 381.5
     - 263.3
     - 118.2
   * - t8
     - t7, gates behind the issue gate moved to the free clock
     - 1,848
     - 358.6
     - 262.8
     - 95.8
   * - t11
     - t8, each group also within 20 um (width plus height)
     - 2,302
     - 328.6
     - 264.1
     - 64.6
   * - t12
     - t11 with 16 flops a gate
     - 1,806
     - 334.8
     - 264.1
     - 70.7
   * - t11, port buffer
     - t11 with a BUFx16f at the clock pin after the tree
     - 2,302
     - 312.9
     - 248.3
     - 64.6

Splitting alone (t1, t2) cut the skew but not the insertion, because the
tree builder still delayed the free flops to the gates' latency. Leaving
the gated nets out of the tree and turning that balancing off (t5) brought
the free flops down to 263 ps and left the gated flops late by the gate and
its wires, which the finer and tighter groups of t7, t8 and t11 then
removed. In t8 the latest flops were the crossbar's ``issue_stub``, behind
a gate copy that drove 22.5 fF over a wide group (86 ps slew), which the
20 um bound of t11 fixed.

A buffer at the pin (t9, inserted before the tree) left the tree unbuilt
below it and was dropped. The same buffer inserted after the tree takes
the trunk wire off the port and moved every sink 16 ps earlier.

Result
------

The flow now takes t11 with the port buffer (commit 82a703b): 10 flops and
20 um a gate copy, gated nets skipped by the tree builder,
``-no_insertion_delay``, the gates behind the issue gate moved to the free
clock with their enables joined by an AND gate, and a BUFx16f at the pin.
On the trial placement:

.. list-table::
   :header-rows: 1

   * - Corner
     - Max (ps)
     - Min (ps)
     - Skew (ps)
   * - SS
     - 312.9
     - 248.3
     - 64.6
   * - TT
     - 254.9
     - 198.8
     - 56.2
   * - FF
     - 228.2
     - 173.3
     - 54.9

The 2,302 gate copies add about 2,300 ICGx3 cells. Not yet known from
these trials: the figures after timing repair, routing and extraction, and
the hold repair that the earlier arrival of the free flops will need.
