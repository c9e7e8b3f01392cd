Run 15: the reset and crossing mends, from synthesis
====================================================

Run 15 builds the RTL of commit e6a87bf in the second outline, with the
flow of run 14 unchanged apart from the comments of the two SDCs. The RTL
mends three faults found at the ports. Each side of the configuration
crossing watches the other side's reset port through a synchronizer of
its own, so that neither loads a request or bus that the other side's
reset has not yet cleared. The stream readies are cleared from the core
reset synchronizer's second stage, so that no beat moves at edge 4 after
``core_rst_n`` falls. The datapath and worker copy assertions sample only
while their stage holds a node. ``make eco`` ran in a clean clone at
commit e6a87bf, with ``build`` a link to a folder outside it, on eight
threads up to global routing and twelve for detailed routing.

The RTL change adds two synchronizers (their first stages stay off the
scan chains), a four-bit wait counter on ``core_clk`` and one flop on
``fabric_clk``. Synthesis gave 150,670 cells against run 14's 150,852;
the difference lies within ABC's run-to-run spread on a changed netlist
and was not traced further. The chains grow by five ``core_clk`` flops and
two ``fabric_clk`` flops.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 10
     - 150,670 cells (run 14: 150,852)
   * - floorplan
     - 2
     - as in run 14
   * - placement
     - 33 (global 4, resizing 20, detailed 8)
     - SS setup -8.9 ps, FF hold -3.0 ps before the tree (run 14: +0.8
       and -6.6); the worst setup path runs from the stub screen's
       candidate count to a reorder buffer entry's ``left`` count
   * - clock tree
     - 16
     - 2,258 hold buffers in the resizer's message, which may undercount;
       setup -4.8 ps, hold +4.1 ps (run 14: 2,333, +0.1 and +4.2)
   * - pin access, global routing and its repair
     - 24
     - 0 overflow, M2 37.3%, M3 45.7% (run 14: 37.0% and 45.7%),
       1,337,901 um (run 14: 1,338,325); -70.0 ps before the repair,
       +31.0 / +4.4 ps after it, with 147 hold buffers in the message
       (run 14: -84.2, +30.4 / +4.1, 153)
   * - detailed routing
     - 131 (peak 49.0 GB, 46.7 GiB)
     - violations 55,337, 8,898, 6,325, 259, 26, 2, 2, 0 (run 14: 54,748,
       8,858, 6,492, 229, 8, 1, 1, 0, in 61 minutes)
   * - fill, finishing report and GDS
     - 16
     - 32,327 um2 with the SRAMs, 58% utilization (run 14: 32,263 um2,
       58.1%); 27,502 flops

Sign-off
--------

The run was stopped after the finishing stage, at the start of ECO round one's repair, so the
views, ``signoff`` and the own checks on the layout have not run. The
flow's own timer read +31.0 ps of setup at SS and +4.4 ps of hold after
global routing's repair; the routed design's extracted timing was not
read. Every
stage took longer than in run 14: synthesis 10 minutes against 6, and
detailed routing 131 minutes against 61 with the machine otherwise idle,
so the whole flow with the ECO rounds and ``signoff`` would have run past
the end of the working session. Placement, the clock tree and global
routing shared the machine with a CI run of 35 minutes. The stage
databases and their content stamps are kept in the build folder, so a
later ``make signoff`` in a clone at the same flow and RTL goes on from the
ECO stage.

Tests of the mends
------------------

The three faults have unit tests of their own, ``make crossing`` and
``make reset-units``, in ``make ci`` and in the own checks of ``make
signoff`` (verification document, section Reset and crossing unit tests).
On the RTL of commit b1ce4a1 the crossing test failed 463 of 896 runs::

    [8.7342 ns] ERROR config_valid 1 before the fabric reset ended, config_out 9779eb7e27d76bb573abe9d205bb26edd080c9
    [35.8471 ns] ERROR applied_out 0a3aa counts_out e3657237 were never presented by the core after its reset
    crossing: 896 runs, 463 failed, 23 s
    CROSSING FAIL

the entry test failed at edge 4 after every fall::

    entry_tb: ERROR edge 71 (4 after the fall, ...): rst high with readies 11111 (stub3..0, seed), 11111 moved a beat

and the idle test failed 15 of 32 starts on ``shift_copies_agree``. On
the RTL of this run all three pass (896 of 896 crossing runs, 32 of 32
idle starts).

Not run, and weaknesses
-----------------------

- The top-level case of the first fault (events offered from the first
  cycle with the fabric's reset held 200 to 600 core cycles) is not a test
  of its own. The unit tests cover the crossing, and the locked testbench
  passes its 16 items.
- After a core reset alone the core can take a transfer on a
  synchronized request that is up to two cycles old, in the cycle in which
  the fabric reloads ``transmit`` for its next transfer, because the
  reset clears the core's acknowledge. The copy could then mix the old and
  new words of a configuration written just before, until the next
  transfer a few cycles later. RTL simulation cannot show it. It was found
  by reasoning about the crossing test, and it was there before this run.
- The 15-cycle wait of the core after it sees ``fabric_rst_n`` rise covers
  the two ``fabric_clk`` edges of the fabric's reset at its rated period of
  4.0 ns. A fabric clock period above about 7.5 ns would need a longer wait.
