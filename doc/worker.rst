Kalman worker
=============

The Kalman worker (``kalman_worker``) runs one stub update every four
cycles. It holds two copies of the projection datapath (``update_datapath``),
one for r-phi and one for r-z, and each copy time-shares four two-stage
18 x 18 multipliers over the four cycles of a slot period. Five slots are in
flight at once. The two chi-square increments meet in the worker, which
applies the cut and loads the result register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high
   * - ``issue_capture``
     - in
     - 1
     - high one cycle in every four, and the slot is captured at the end of it
   * - ``issue_valid``
     - in
     - 1
     - the captured slot holds an update
   * - ``issue_node``
     - in
     - 256
     - node word before the update
   * - ``issue_stub``
     - in
     - 48
     - stub word (``phi``, ``z``, ``r``)
   * - ``issue_cut``
     - in
     - 16
     - chi-square cut of the slot's event
   * - ``result_valid``
     - out
     - 1
     - high for the one cycle after the result register is loaded
   * - ``result_valid_copy``
     - out
     - 4
     - four copies of ``result_valid``, one for each quarter of
       ``result_node`` in the crossbar's merge
   * - ``result_node``
     - out
     - 256
     - node word after the update
   * - ``result_failed``
     - out
     - 1
     - the increment was above the cut

Timing
------

Cycles are counted from the capture edge: cycle 1 is the first cycle after
the edge that ends a cycle with ``issue_capture`` high, and the result
register is loaded at the end of cycle 20. With the grant in cycle ``g``,
cycle 1 is ``g + 3`` and cycle 20 is ``g + 22``.

The phase of a cycle is ``(cycle - 1) mod 4``. Because slots are captured
every four cycles, all slots in flight share the phase of each clock cycle,
so a multiplier can start at most one product of the schedule in each
phase. The worker and each datapath derive the phase from
``issue_capture`` through their own four-flop delay line that is cleared by
reset. Phase 3 coincides with the next capture and loads every stage
register.

No register enable or operand select is driven from the delay line
directly. Every group of registers (one stage of the carried state, the
gains, the residuals, the result fields) and every operand group of each
multiplier takes its own copy of the phase, loaded one cycle ahead, so no
control net drives more than about a hundred loads. The copies are equal
flops, and their blocks carry the ``keep`` attribute, because synthesis
would otherwise merge them back into one flop. The only loads of
``issue_capture`` are the capture registers and the head of each delay
line.

A value that is read only in the cycle after it is formed sits in a
register that loads every cycle. Any other register is written once per
slot, in its phase, and holds its value for the four cycles up to the next
slot's write. A value that is read later than that is
copied forward in the same phase, so the covariance gains ``g0`` and ``g1``
pass through four registers, the residual through four, the exponent through
two and then its decoded form (section Fan-out), and the squared residual
through two. The incoming state, chi-square,
hits, cut and the other node fields pass through the capture register and
four stage registers.

Reservation table
-----------------

Each entry gives the cycle in which the product starts on that multiplier.
The final add follows in the next cycle. Phase 0 holds the three products of
the first step and the second Newton product, phase 1 four of the state and
covariance products, phase 2 the innovation variance, the first Newton
product and the fifth covariance product, and phase 3 the residual square
and the three gain and chi-square products. Fifteen of the sixteen start
slots of a datapath are used, and multiplier 3 is idle in phase 2.

.. list-table::
   :header-rows: 1

   * - Phase
     - Multiplier 0
     - Multiplier 1
     - Multiplier 2
     - Multiplier 3
   * - 0
     - 1: ``x1*r + x0*2^12``
     - 1: ``p01*r + p00*2^12``
     - 1: ``p11*r + p01*2^12``
     - 9: ``d*y0``
   * - 1
     - 18: ``k0*res``
     - 18: ``k1*res``
     - 18: ``k0*g0``
     - 18: ``k0*g1``
   * - 2
     - 3: ``g1*r + (g0 + V)*2^12``
     - 7: ``-Sn*y0 + 2^33 + 2^16 - 1``
     - 15: ``k1*g1``
     - idle
   * - 3
     - 4: ``res*res``
     - 12: ``g0*y1``
     - 12: ``g1*y1``
     - 12: ``rr*y1``

The multipliers take an 18-bit addend, scaled by ``2^12``, and a constant
offset as two more rows of the partial-product tree, which is how the sums
of the first step and of the innovation variance cost no extra cycle.

Each multiplier has operand registers (multiplicand, nine Booth radix-4
digits of the multiplier, addend), which are loaded in the cycle before the
product starts. The operand select therefore sits behind the producing
step of the previous cycle (a final add, the residual, the table or the
gain shift), and the first stage starts straight from registers. Every
source is recoded into Booth digits before the select. Multipliers 0 to 2
load the issue bus whenever no other product is due, so the first step of
a slot starts from the capture edge, also for the first slot after reset.
The first stage forms the nine partial-product rows, adds the two extra
rows and reduces everything to a carry-save pair, which is registered. The
second stage is the final carry-propagate add, followed in the same cycle
by the saturation or bit selection of that product.

Stage contents
--------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work of one projection
   * - 1
     - first step products start
   * - 2
     - final adds of ``proj``, ``g0`` and ``g1``, each saturated, and ``g0``
       and ``g1`` loaded into the operands of multiplier 0
   * - 3
     - ``res = sat(m - proj)``, loaded into the operands of multiplier 0,
       innovation variance starts
   * - 4
     - final add of the innovation variance, ``res*res`` starts, large
       residual flag
   * - 5
     - clamp ``S`` to 1 .. 131071 and normalise it to ``Sn`` and ``e``,
       final add of ``rr``
   * - 6
     - table lookup ``y0 = T[idx]``, an OR of the 256 entries, each under
       the AND of one bit of each one-hot nibble of ``idx``, loaded into
       multiplier 1 with the negated Booth digits of ``Sn``
   * - 7, 8
     - first Newton product and its final add, which gives ``d`` and loads
       it into multiplier 3
   * - 9, 10
     - second Newton product and its final add, which gives ``y1``
   * - 11
     - gain and chi-square operands loaded
   * - 12, 13
     - gain and chi-square products and their final adds
   * - 14
     - shift by ``e`` (``e + 12`` for chi-square) and saturate, giving
       ``k0``, ``k1`` and ``chi``, and ``k1`` loaded into multiplier 2
   * - 15, 16
     - ``k1*g1`` and its saturated update term, and the worker sums the two
       chi-square increments
   * - 17
     - the worker compares the increment with the cut and forms the new
       chi-square
   * - 18, 19
     - the other four update products and their saturated update terms
   * - 20
     - new state (saturated sums), or the input state for a failed slot,
       loaded into the result register

Latency
-------

The longest dependence chain runs through the innovation variance and the
reciprocal: ``p11*r``, ``g1*r``, ``Sn*y0``, ``d*y0``, ``g0*y1`` and one
of the update products. These six dependent products take two cycles each,
and the chain adds four single cycles (normalise, table, shift and the
final state sum), so with free multipliers the result would be ready after
16 cycles. The reservation table costs the other four cycles of the 20:

* The first step, the innovation variance and the two Newton products
  start as soon as their operands exist (cycles 1, 3, 7 and 9). This fills
  phase 0 and leaves two free slots in phase 2.
* An update term must last until the final sum in cycle 20, and a register
  holds a value for four cycles, so every update product starts in cycles
  15 to 18. The gains are read in the first and the last of these cycles,
  so they are formed in cycle 14, and their products start in cycle 12
  (phase 3) together with ``rr*y1``, one cycle after ``y1`` is ready.
* Phases 3 and 0 are full in cycles 15 to 18, so ``k1*g1`` takes a free
  phase 2 slot (cycle 15) and the other four update products start in
  cycle 18 (phase 1), whose slots are otherwise unused.

The chi-square path (``x1*r``, ``res*res``, ``rr*y1``) is shorter and ends
in cycle 14, which leaves cycles 16 and 17 for the merge and the cut.

Arithmetic identities
---------------------

The datapath computes the steps of the specification with a few exact
rearrangements, which the unit testbench confirms bit for bit against the
reference model:

* ``sat(x0 + mul(x1, r, 12))`` equals ``sat(floor((x0*2^12 + x1*r) / 2^12))``
  because ``x1*r / 2^12`` never leaves the 18-bit range. The same holds for
  ``g0`` and ``g1``.
* ``S`` equals ``g0 + V + floor(g1*r / 2^12)`` clamped to 1 .. 131071,
  because ``V`` is positive and far below the saturation limits.
* ``d = 2^17 - floor(Sn*y0 / 2^16)`` equals
  ``floor((2^33 + 2^16 - 1 - Sn*y0) / 2^16)``, which the multiplier forms
  from ``y0``, the Booth digits of ``Sn`` with every sign flipped, and a
  constant offset. A digit of zero with its sign flipped still adds zero,
  because the row's complement is corrected by the one added above it.
* ``res*res`` is above 131071 exactly when ``|res|`` is above 362, so the
  residual square is clamped from a flag set in cycle 4.
* A gain product shifted right by ``e`` fits 18 bits exactly when bits
  ``17 + e`` to 33 of the unshifted product equal its sign bit. In cycle 14
  this test reads the unshifted product under a 17-bit mask, registered
  with the exponent, in parallel with the shift, and only the final
  selection follows both.
* ``e`` is at most 16, so bits 0 to 17 of a gain product shifted right by
  ``e`` come from bits 0 to 33 of the product and never from beyond its
  sign bit (bit 34). The shift therefore needs no sign fill.

Fan-out
-------

A register that selects a whole word, or that feeds a wide decode, is
split so that no flop of the worker drives more than about 64 loads. Each
split keeps every cycle count and result.

.. list-table::
   :header-rows: 1

   * - Register
     - Form
     - Loads
   * - last exponent register
     - ``shift_coarse_q`` and ``shift_fine_q``, the one-hot steps ``e / 4``
       (five bits) and ``e mod 4`` (four bits), one copy for the two gains
       and one for chi-square, and ``sign_mask_q``, the gains' overflow
       mask. All three are decoded from ``exponent_q[1]`` and loaded when
       it moves on.
     - the shift of each gain or of chi-square, two levels of AND-OR
       selects
   * - table index, ``normal_q[15:8]``
     - ``index_low_q`` and ``index_high_q``, the one-hot nibbles of
       ``Sn[11:8]`` and ``Sn[15:12]``, loaded in every cycle beside
       ``normal_q``
     - each table entry's select is the AND of one bit of each
   * - ``failed_q``
     - seven copies: three for each datapath, one for each third of its
       state (bits 29:0, 59:30 and 89:60 of ``state_out``), and one for the
       result's chi-square, hits and ``result_failed``
     - the failure select of its part
   * - ``result_valid``
     - four copies in ``result_valid_copy``
     - one quarter of ``result_node`` in the crossbar's merge

Moving the two decodes a stage ahead keeps every cycle's boundaries. The
exponent's decode sits between its second and last registers, where there
is no other logic, and leaves cycle 14 with the two levels of selects and
the saturation. The index decode adds
one AND of four bits to the normalisation in cycle 5, and the table in
cycle 6 then needs only an AND of two register bits for each entry. The
copies of ``failed_q`` and ``result_valid`` are equal flops and carry the
``keep`` attribute, as do the two copies of the shift steps.

You can synthesize the worker alone as the flow does, with the kit's SS
Liberty, and time it without wires against the core clock::

    MODULE=kalman_worker MODULE_NETLIST=build/module/worker.v \
        yosys -c scripts/module_synth.tcl
    MODULE=kalman_worker MODULE_NETLIST=build/module/worker.v \
        MODULE_ODB=build/module/worker.odb openroad -no_splash -exit scripts/module_timing.tcl
    FANOUT_ODB=build/module/worker.odb FANOUT_LIMIT=64 \
        openroad -no_splash -exit scripts/register_fanout.tcl

Before is commit ed9c8e6, whose worker is that of commit 9433b1a, and
after is commit 607c275. A path's cells include the buffers that ABC
inserts, given in parentheses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - area (um2)
     - 3,513.7
     - 3,453.6
   * - flops
     - 3,979
     - 4,093
   * - flops over 64 loads
     - 20
     - 0
   * - most loads on one flop
     - 210 (``exponent_q[2][1]`` of r-phi)
     - 63 (a coarse shift step)
   * - worst path
     - 545.9 ps, 15 cells (2), multiplier 1 of r-z into ``addend_q[0]``
     - 564.1 ps, 16 cells (3), multiplier 1 of r-phi into ``update_x1_q``
   * - from the exponent into the gains and chi-square
     - 506.3 ps, 13 cells (7)
     - 375.1 ps, 7 cells (2), from a coarse step
   * - from the table index into multiplier 1
     - 493.3 ps, 13 cells (2), from ``normal_q``
     - 446.9 ps, 10 cells (3), from ``index_low_q``
   * - from ``variance_sum_q`` into cycle 5's registers
     - 521.1 ps, 13 cells (1), into ``normal_q``
     - 534.4 ps, 11 cells (1), into ``index_low_q``
   * - from the cut decision into the result
     - 313.8 ps, 9 cells (2)
     - 278.6 ps, 6 cells (3)

The deepest path into cycle 5's registers has 15 cells before and after.
The reciprocal table alone maps to 90.5 um2 with a binary index and to
74.0 um2 with the one-hot nibbles. ABC trades the slack of paths far below
the clock period for area, so paths that the change does not touch move
from one synthesis to the next. The worst path above is one of them: two
netlists of the worker that differ only by the four flops of
``result_valid_copy`` (commits 17055f2 and 607c275) put it at 581.0 ps and
564.1 ps, and their other endpoints differ by up to 169 ps.

Verification
------------

The unit testbench (``tests/unit/worker_tb.sv``) drives vectors that
``tests/unit/worker_vectors.py`` writes from the reference model into
``build/worker``. Run it from the repository root with
``tests/unit/worker_run.sh``. It compares ``result_node`` and
``result_failed`` bit for bit at exactly 20 edges after each capture and
checks that ``result_valid`` is low in every other cycle. The stimulus mixes
realistic states, full-range and boundary values, zero and negative
innovation variances, saturated residuals and increments, cuts on both
sides of the increment, idle slots and gaps, every capture phase after
reset, and resets with slots in flight. Every segment after a reset starts
with a valid slot, so a capture in the first cycle after reset is checked.
The testbench also checks that ``result_valid_copy`` equals
``result_valid`` in every cycle outside reset, and it is built with the
worker's assertions:

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Checks
   * - ``failed_copies_agree``
     - ``kalman_worker``
     - after each load, every copy of ``failed_q`` equals copy 0
   * - ``valid_copies_agree``
     - ``kalman_worker``
     - every copy of ``result_valid`` equals the original
   * - ``index_one_hot``
     - ``update_datapath``
     - in the table's cycle of each slot, the index nibbles are the one-hot
       forms of ``normal_q[11:8]`` and ``normal_q[15:12]``
   * - ``shift_copies_agree``
     - ``update_datapath``
     - after each load, the two copies of the shift steps are equal and
       one-hot

Each was seen to fail once in this testbench on a spoiled copy of the
worker: ``failed_copies_agree`` at 32 ns with one copy held low,
``valid_copies_agree`` at 27 ns with one copy held low, ``index_one_hot``
at 77 ns with one bit of the low nibble never set, and
``shift_copies_agree`` at 15 ns with one copy's fine step decoded from the
first exponent register.
