Dispatch, buses and reorder buffer
==================================

The back end takes screened seeds from the stream front, keeps every live
candidate group (a node) moving through the worker pool one update slot at
a time, and writes one best track per seed to the track stream in seed
order. It consists of four units.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``dispatch_arbiter``
     - admission, seed head register, home credits, grant order, parked
       queue, stub read address
   * - ``parked_store``
     - the 64 x 256 state SRAM (``sram_64x256``, macro ``fakeram7_64x256``)
   * - ``state_crossbar``
     - granted node register, issue register and bus, capture turn,
       merged return register and next-layer decode, layer counts
   * - ``reorder_buffer``
     - 128-entry ring in two ``regfile_128x64`` macros, pending counts,
       merge of results, drain to the track output

The workers are instantiated in the top, one for each issue turn.

Slot timing
-----------

A slot granted in cycle ``g`` goes to worker ``g mod 4`` and returns in
cycle ``g + 24``. Every stage below is a register, so each source of a
grant costs the same number of cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded at the end of the cycle
   * - g
     - grant source, layer and stub address; granted node register (bypass
       or seed); parked store address
   * - g + 1
     - issue register, from the granted node register, the parked store read
       data or the issue register itself (second child), with the stub word
   * - g + 2
     - worker input register (the worker with ``issue_capture`` high)
   * - g + 22
     - worker result register
   * - g + 23
     - return register, with next layer, next stub address, parting code
       and span decoded from the merged result
   * - g + 24
     - bypass grant, park, or merge into the reorder buffer

The issue register writes the granted stub into the node's path (code 0,
address of the chosen stub) for every slot. For a second child it also
adds half the group's span to ``lo``, which is 2 when a later parting layer
remains and 1 otherwise.

Grant order
-----------

The arbiter grants at most one slot each cycle. The choice uses registered
state only, so the grant loop closes within one cycle.

1. The second child of a node that parted in the previous cycle.
2. The node in the return register, if it has a further layer (bypass).
3. The head of the parked queue.
4. The root node in the seed head register.

A returning node with a further layer that is not granted can only have
lost to a second child. It is written to the parked store in that cycle,
and the store is not read, because a parked grant needs an idle return
register. The store therefore never sees a read and a write in one cycle.

The table shows a seed S that parts at its first layer, followed by seeds
T and U with one candidate each.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Return register
     - Parked queue
     - Grant
     - Parked store
   * - 10
     - empty
     - empty
     - seed head S, first child S.0
     -
   * - 11
     - empty
     - empty
     - second child S.1
     -
   * - 12
     - empty
     - empty
     - seed head T
     -
   * - 34
     - S.0, next layer parts
     - empty
     - bypass S.0, first child S.00
     -
   * - 35
     - S.1, further layer
     - empty
     - second child S.01
     - write S.1 to row 0
   * - 36
     - T, further layer
     - S.1
     - bypass T
     -
   * - 37
     - empty
     - S.1
     - parked head S.1
     - read row 0
   * - 38
     - empty
     - empty
     - seed head U
     -

Admission and homes
-------------------

A seed is admitted when a reorder buffer entry is free and, if it has
candidates, the seed head register is free (or granted in the same cycle)
and at least as many home credits remain as it has candidates. There are
64 credits. A credit is returned for every candidate of a node that ends,
that is ``span`` credits. A delimiter or a seed without candidates needs
only the reorder buffer entry.

The root node is built from the seed head register: the seed state, the
start covariances (2048, 0, 2048 in r-phi and 8192, 0, 8192 in r-z),
chi-square 0, no hits, the first layer whose code is not 7, the event slot,
the reorder buffer entry, ``lo`` 0 and the screened path.

Parked queue
------------

The parked queue is a ring of 64 entries in flops. Each entry holds the
node's next layer, next stub address and parting code, so a parked grant
addresses the stub bank and sets up its second child in the grant cycle.
The queue is strictly in order, so the store row of an entry is its ring
position and no row number or free-row map is kept. The queue cannot
overflow, because each parked node holds at least one home.

Fan-out of the grant
--------------------

Two registers of the arbiter had the widest loads in the grant cycle of
flow run 6, and its worst paths started at them. They are split as
follows, without a change of cycle counts.

``second_pending`` has four copies (``second_pending_copy``) with the same
reset and enable. Each copy forms its own ``grant_bypass_copy``, which
selects the bypass source for four 16-bit blocks of the crossbar's
granted node register, so no net reaches all 256 bits. The blocks are
shared out by where they sit in run 6's placement, from the south end of
the issue bus (copy 0) to the north end (copy 3). The original register
keeps the grant order, the stub read select, parking and the other grant
registers. Every copy and the original carry the ``keep`` attribute,
because synthesis would otherwise merge the equal flops.

The parked queue's head entry is prefetched into ``parked_first``. A
parked grant loads the entry behind the head, and a park into an empty
queue loads the returning node's entry. The 64-way select on
``parked_head`` therefore ends at a register beside the queue, and the
stub bank address, the intakes' bank grant and the screen lanes' bank
grant start from ``parked_first``. A park and a parked grant never fall in
one cycle, so the two loads cannot meet.

The synthesis of commit e05af2c (``make synth``, which gave the same figures at 914863e) keeps all five flops. The
loads below are counted through the buffers and inverters that synthesis
inserts, against 160 loads on ``second_pending`` (127 of them the bypass
select) in the synthesis of flow run 6.

.. list-table::
   :header-rows: 1

   * - Flop in ``1_2_yosys.v``
     - Loads
     - Of which the granted node's select
   * - ``u_arbiter.second_pending$_SDFF_PP0_``
     - 23
     - none
   * - ``u_arbiter.second_pending_copy[0]$_SDFFE_PP0P_``
     - 49
     - 46 ``AND3x1``
   * - ``u_arbiter.second_pending_copy[1]$_SDFFE_PP0P_``
     - 26
     - 24 ``AND3x1``
   * - ``u_arbiter.second_pending_copy[2]$_SDFFE_PP0P_``
     - 21
     - 19 ``AND3x1``
   * - ``u_arbiter.second_pending_copy[3]$_SDFFE_PP0P_``
     - 40
     - 37 ``AND3x1``

Each copy's cone ends at exactly 64 bits of the granted node register.
Synthesis maps the original with its enable folded into the data input and
the copies with an enable pin, which is the same function. Every bit of
``parked_first`` has one load. ``parked_head`` still had 415 and 823 loads
on its two low bits, which then ended at ``parked_first`` beside the queue.

Since commit 975061e the entry behind the head is also held as a one-hot
register, ``parked_next_select``. Reset sets row 1, and every parked grant
rotates it by one row as it increments ``parked_head``, so its single set
bit marks the row at ``parked_head + 1``. The prefetch ORs the 64 entries,
each ANDed with its own bit, so a bit of the register loads only its row's
13 bits. ``parked_head`` keeps the store row and its own increment. The
reset is part of the register's load enable, so synthesis gates its clock
and the grant drives one clock gate instead of 64 enable selects. The
figures are given with those of the reorder buffer under Fan-out of the
merge and drain.

Fan-out of the issue and return buses
-------------------------------------

In the synthesized netlist of flow run 8 the crossbar's source decode and
return flags, and each worker's ``result_valid``, drove up to 477 loads.
Since commit 607c275 each of them has copies with the same reset and load,
and each copy drives one group of the loads. Every copy carries the
``keep`` attribute. The store and issue selects use the block groups of
``BLOCK_COPY``, so each copy serves the same part of the issue bus as the
bypass grant copy of that group.

.. list-table::
   :header-rows: 1

   * - Register
     - Copies
     - Loads of each copy
     - Loads kept by the original
   * - ``from_store``
     - ``select_store`` (eight)
     - the low or the high byte of the four blocks of one group
     - none, the register is gone
   * - ``from_issue``
     - ``select_issue`` (four)
     - the four blocks of one group
     - ``from_issue`` is the copy of the group that holds ``lo``, and also
       steps ``lo`` and marks a parting first child
   * - ``return_continue``
     - ``return_continue_copy`` (four)
     - the arbiter's ``grant_bypass_copy`` of the same number, which
       synthesis folds into the bypass select of its group
     - the grant order, parking and the stub read select
   * - ``result_valid`` of each worker
     - ``result_valid_copy`` (four)
     - one quarter of the worker's node word in the merge
     - the merged valid and failed flags
   * - ``issue_node[201]`` (slot)
     - ``issue_cut_slot``
     - the select of ``issue_cut``
     - the layer counts

``issue_cut_slot`` loads on the free-running clock under the issue
register's enable, so it equals the issue register's slot bit whenever
that register holds a slot, and synthesis cannot merge the two. The
node's layer field ``return_node[200:199]`` and ``return_next_layer`` hold
the same value, and synthesis merged them, so the queue's 64 rows hung on
the node's field. Both now carry the ``keep`` attribute, and the layer
counts read the node's field. For the same reason ``slot_layer`` loads
only in a grant cycle since commit bcc139e: the stream front registers the
same grant layer as ``update_layer`` for its bank data select, and a
synthesis of the whole design merged the two into one flop of 229 and 134
loads. ``slot_layer`` is read only in the cycle after a grant.

The figures below come from the commands under Fan-out of the merge and
drain with ``MODULE=state_crossbar`` and ``MODULE=dispatch_arbiter``, and
with ``FANOUT_PORTS=1``, which also counts the loads of the unit's input
ports, since a unit synthesized alone sees its neighbours' registers as
ports. Before is commit ed9c8e6, and after is commit bcc139e for the
crossbar and 607c275 for the arbiter.

.. list-table::
   :header-rows: 1

   * - Figure
     - Crossbar before
     - Crossbar after
     - Arbiter before
     - Arbiter after
   * - area (um2)
     - 539.2
     - 536.6
     - 484.4
     - 481.9
   * - flops
     - 900
     - 917
     - 1,092
     - 1,092
   * - clock gates
     - 7
     - 10
     - 68
     - 68
   * - most loads on one flop
     - 402 (``from_store``)
     - 65 (a copy of the store select)
     - 34 (``second_pending``)
     - 35 (``second_pending``)
   * - worst path
     - 317.6 ps, 6 cells, into a layer count
     - 335.2 ps, 7 cells, into a layer count
     - 374.3 ps, 11 cells (3 buffers), into the credits
     - 378.9 ps, 9 cells (3 buffers), into the parked count

In the crossbar each ``result_valid`` port has 260 loads before and each
``result_valid_copy`` port 64 to 66 after. From the source decode into
the issue register, the worst path takes 250.0 ps through 5 cells (1
buffer) from ``from_issue`` before, and 263.0 ps through 6 cells (2
buffers) from a copy of the issue select after, with the same 4 logic
cells. The worst paths of both units run into the layer counts and the
arbiter's counters, which the change does not touch, and move with ABC's
mapping. The arbiter's ports ``return_next_layer``, ``return_next_address``
and ``return_next_code`` keep 66 loads each (the 64 queue rows, the
prefetch and the stub read select).

Layer counts
------------

The stream front releases each layer's stub region of an event as soon as
the event cannot read that layer again. The crossbar tells it so through
``layer_pending``: bit ``4 * slot + layer`` is high while a live node of
the slot may still read that layer or one below it. It counts the nodes of
each slot by the next layer that they may read, in eight counters.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle seen
     - Count
   * - a seed with candidates is loaded into the seed head register
       (``head_loaded``, one cycle after the load)
     - admission + 1
     - layer 0 of the seed's slot, up
   * - a node reaches the issue register, two cycles after its stub read
     - g + 2
     - the node's layer (layer 0 for a node that has no hit yet, which is a
       seed's first read) down, unless the node is a first child that
       parts; the next layer on its path up, if it has one
   * - a node ends at the chi-square cut with a layer left
       (``return_cut``)
     - g + 24
     - the next layer of its path down

A seed therefore counts at layer 0 until its first read, whatever that
read's layer, and a node that parts at a layer keeps its count there until
the second child has been issued. The parting is known in the issue
register from the arbiter's ``second_code``, registered in the cycle after
the grant. A node that ends after its last layer has already left the
counts when it was issued. The counters of layer 0 have 3 bits, because
at most four seeds of a slot lie between the head register and their
first issue. The others have 7 bits, for up to 64 nodes. A node thus
always counts at or below the next layer that it reads, and leaves a
layer's count 3 cycles after its read of that layer. Updating the counts from registers only keeps
them off the grant loop and the stub read path. A core reset clears them.

Reorder buffer
--------------

Every admitted seed or delimiter takes the entry at the ring's tail. A
seed entry is written at admission as the not-fitted track (seed state,
chi-square 0, no hits, candidate 0), and its pending count is set to its
number of candidates. A delimiter entry holds the event number with
``track_last`` set and a pending count of 0.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Content
   * - 95:0
     - track word, as sent on ``track_data``
   * - 96
     - ``track_last``
   * - 127:97
     - unused

An ended node is merged in two cycles. In cycle ``R`` the return register
shows the ended node and its entry is read. In cycle ``R + 1`` the result
replaces the stored track when it has more layers hit, or as many and a
lower chi-square, or both equal and a lower candidate number (``lo``). The
merged word is written back and the pending count drops by the node's span.
When it reaches 0, ``seed_done`` is pulsed in the next cycle with the
node's event slot.

The read of cycle ``R + 1`` cannot see the write of that same cycle. When
two results of one seed arrive in successive cycles, which happens when the
two children of a parting pair both end, the second merge takes the first
merge's word from a forwarding register instead of the read data. The
match is registered in the cycle before, from the entry being merged and
the entry of the node that ends, so a register selects the merge's word.
The ranking is one unsigned comparison of ``{hits, ~chi2, ~lo}``.

The merge owns the write port in cycle ``R + 1``, so admission waits in
that cycle. The merge also owns the read port in cycle ``R``, and the drain
waits.

Drain and track output
----------------------

The head entry is read when its pending count is 0, the read port is free
and the skid register is empty with no read in flight. The read word goes
to the track output register, or to the skid register behind it while
``track_ready`` is low. The output register holds its beat until it moves.
The drain reads at most every second cycle, which is enough for 129 beats
in a 432-cycle event.

Fan-out of the merge and drain
------------------------------

Six registers of the reorder buffer select a whole word or one of all 128
entries. Since commit 53102e4 each of them has copies with the same reset
and load, and each copy drives one group of the loads. The original and
every copy carry the ``keep`` attribute, as the arbiter's do.

.. list-table::
   :header-rows: 1

   * - Register
     - Copies
     - Loads of each copy
     - Loads kept by the original
   * - ``merge_entry``
     - ``merge_write_entry``, and ``merge_read_entry`` (eight of bits 3:0)
     - the write decode of the 128 pending counts, and the read of one
       group of 16 counts
     - the write address, the forwarding match and the select of the group
   * - ``head``
     - ``head_read`` (two of bits 5:0)
     - the open test of one half of the entries
     - the read address and the select of the half
   * - ``merge_valid``
     - ``merge_valid_copy`` (four)
     - a quarter of the write word
     - the write enable and address, admission, the counts, the
       forwarding match and ``seed_done``
   * - ``forward_hit``
     - ``forward_hit_copy`` (three)
     - a quarter of the merge's word
     - the top quarter of the merge's word
   * - ``skid_valid``
     - ``skid_valid_copy`` (four)
     - a quarter of ``track_data``
     - the output register's control, the drain and the skid register's
       gate
   * - ``abort_pending``
     - ``abort_pending_copy`` (two)
     - a half of the input word
     - ``in_valid``

The quarters of a word are bits 23:0, 47:24, 71:48 and 96:72, so that the
ranked fields (bits 92 to 72) lie under one flop, and its halves are bits
47:0 and 96:48. The pending counts are flops in eight groups of 16 entries
rather than a memory, because synthesis gave the memory's read port a copy
of the head pointer of its own, with 164 and 148 loads on its two low bits
in flow run 8.

You can synthesize one unit as the flow does, with the kit's SS Liberty, and
time it without wires against the core clock::

    MODULE=reorder_buffer MODULE_NETLIST=build/module/reorder.v \
        yosys -c scripts/module_synth.tcl
    MODULE=reorder_buffer MODULE_NETLIST=build/module/reorder.v \
        MODULE_ODB=build/module/reorder.odb openroad -no_splash -exit scripts/module_timing.tcl
    FANOUT_ODB=build/module/reorder.odb FANOUT_LIMIT=64 \
        openroad -no_splash -exit scripts/register_fanout.tcl

The loads are counted through buffers and inverters. A path's cells
include the buffers that ABC inserts, two or three on each worst path.
Before is commit 9433b1a, after is commit 975061e for the arbiter and
53102e4 for the reorder buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Arbiter before
     - Arbiter after
     - Reorder buffer before
     - Reorder buffer after
   * - area (um2)
     - 523.8
     - 484.4
     - 1,185.6
     - 1,217.0
   * - flops
     - 1,028
     - 1,092
     - 816
     - 873
   * - flops over 64 loads
     - 2
     - 0
     - 10
     - 0
   * - most loads on one flop
     - 834 (``parked_head[1]``)
     - 34 (``second_pending``)
     - 276 (``merge_entry[1]``)
     - 57 (a bit of ``head_read``)
   * - worst path
     - 372.6 ps, 9 cells
     - 374.3 ps, 11 cells
     - 582.2 ps, 11 cells
     - 579.5 ps, 11 cells
   * - worst path through the split select
     - 374.7 ps, 10 cells, ``parked_head`` to ``parked_first``
     - 284.4 ps, 7 cells, ``parked_next_select`` to ``parked_first``
     - 449.0 ps, 13 cells, ``merge_entry`` to the counts
     - 414.9 ps, 13 cells, ``merge_read_entry`` to the counts

The worst paths are those of the arbiter's counters and of the register
files' read data through the ranking into their write data. ABC maps the
paths that the changes do not touch differently from one version to the
next, and some of them move by up to 42 ps in the arbiter and 58 ps in the
reorder buffer (the ring tail's increment), all below each unit's worst
path.

Reset
-----

A core reset empties the parked queue, the seed head register, the return
and issue registers, the reorder buffer ring and the track output, and
restores the 64 home credits. Nodes in the workers are dropped by the
workers' own reset. In the first cycle after the reset the abort delimiter
(``track_last`` set, abort flag in bit 8, event number 0) is loaded into the
output register, so it is the first beat on the track stream.

Pool size
---------

A worker captures one slot every four cycles and the arbiter grants one
slot a cycle, so the pool has ``min(WORKERS, 4)`` workers. With three
workers, the fourth turn of every four cycles is idle. A second child that
falls on an idle turn is granted in the next cycle, and the issue register
keeps the pre-layer state until then.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Checks
   * - ``one_access_per_cycle``
     - ``parked_store``
     - never a read and a write in one cycle
   * - ``one_grant_per_cycle``
     - ``dispatch_arbiter``
     - at most one grant source in a cycle
   * - ``one_capture_per_cycle``, ``slot_captured_once``
     - ``state_crossbar``
     - each valid slot on the issue bus is captured by exactly one worker
   * - ``return_24_after_grant``
     - ``state_crossbar``
     - every return follows its grant by exactly 24 cycles
   * - ``stub_matches_path``, ``second_stub_matches_path``
     - ``state_crossbar``
     - the stub address of a grant is the node's path address for its layer
       (plus the parting code for a second child)
   * - ``queue_within_homes``, ``homes_within_range``
     - ``dispatch_arbiter``
     - the parked queue and the credits stay within 64
   * - ``second_copies_agree``
     - ``dispatch_arbiter``
     - every copy of ``second_pending`` equals the original
   * - ``head_entry_prefetched``
     - ``dispatch_arbiter``
     - while the parked queue holds a node, ``parked_first`` equals the
       queue entry at ``parked_head``
   * - ``next_select_agrees``
     - ``dispatch_arbiter``
     - while the parked queue holds a node, ``parked_next_select`` has
       exactly the bit of row ``parked_head + 1``
   * - ``merge_copies_agree``, ``head_copies_agree``,
       ``flag_copies_agree``
     - ``reorder_buffer``
     - every copy of ``merge_entry``, ``head``, ``merge_valid``,
       ``forward_hit``, ``skid_valid`` and ``abort_pending`` equals the
       original
   * - ``source_copies_agree``, ``continue_copies_agree``
     - ``state_crossbar``
     - every copy of the store and issue selects equals copy 0, and every
       copy of ``return_continue`` equals the original
   * - ``cut_slot_agrees``
     - ``state_crossbar``
     - while the issue register holds a slot, ``issue_cut_slot`` equals its
       slot bit
   * - ``pending_no_underflow``, ``skid_never_overruns``
     - ``reorder_buffer``
     - the pending count and the skid register are never overrun
   * - ``count_in_range``
     - ``state_crossbar``
     - no layer count goes below 0 or above its width
   * - ``issued_node_counted``, ``cut_node_counted``
     - ``state_crossbar``
     - a node that is issued, or cut with a layer left, counts at its layer

The two assertions on the split registers were each seen to fail once, in
the unit test below, on a spoiled copy of ``dispatch_arbiter.sv``: with
copy 2 of ``second_pending`` set to 0 where the others are set to 1,
``second_copies_agree`` failed at 85 ns, and with the load of
``parked_first`` on a park into an empty queue removed,
``head_entry_prefetched`` failed at 335 ns.

The assertions on the copies of commits 975061e and 53102e4 were each seen
to fail in the same unit test, on a spoiled copy of the unit:
``next_select_agrees`` in cycle 34 with the one-hot register reset to row
0, ``merge_copies_agree`` in cycle 7 with one group's copy of the entry
number one higher, ``head_copies_agree`` in cycle 91 with one half's copy
of the head pointer counting by two, and ``flag_copies_agree`` with one
copy of ``merge_valid`` held low (cycle 33), of ``forward_hit`` held low
(cycle 34), of ``skid_valid`` never set (cycle 2058) or of
``abort_pending`` cleared in reset (cycle 7).

The assertions on the crossbar's copies of commit 607c275 were each seen
to fail in the same unit test, on a spoiled copy of ``state_crossbar.sv``:
``source_copies_agree`` in cycle 9 with issue copy 1 never set and in
cycle 38 with store copy 6 never set, ``continue_copies_agree`` in cycle 31
with copy 3 set on a failed return, and ``cut_slot_agrees`` in cycle 15
with the copy taken from the bit below the slot bit.

The layer count assertions were each seen to fail in the unit test on a
spoiled copy of ``state_crossbar.sv`` at commit 50cf9cb: ``count_in_range``
when a first child that parts also left its layer, ``issued_node_counted``
when a node cut after its last layer was taken out again, and
``cut_node_counted`` (with the other two turned off) when nodes moving to
layer 3 were not counted.

Unit test
---------

``tests/unit/back_tb.sv`` drives the four units with screened seeds, serves
stub reads from its own banks and uses a worker model with the worker's
timing (``tests/unit/back_worker_model.sv``). Each track is compared with a
reference fit that uses the same model update. The phases cover parting,
parking, back-to-back merges, seeds without candidates and empty events,
home exhaustion (64 seeds with two stubs in layer 1, then 64 seeds with four
candidates), ``track_ready`` stalls and a core reset in mid-traffic. A
monitor follows ``layer_pending`` as the stream front would: an event's
layer counts as released in the first cycle after the event's delimiter
has been taken in which its bit is low, and every stub read seen in the
issue register is checked against that release. No layer may stay
pending after a drain. The monitor was seen to fail on a spoiled copy at
commit 50cf9cb in which a layer's bit covered only its own count
(``event 1 reads layer 3 in cycle 48, after its release in cycle 25``).
``tests/unit/back_run.sh`` lints the units and runs the testbench with four
workers and with three. Each run ends with ``BENCH PASS``.
