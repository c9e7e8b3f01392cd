Snowdrop-KFS specification
==========================

Snowdrop-KFS is the Kalman track-fit scheduler for one phi sector of the
Level-1 track trigger. Seeds and stubs arrive from the tracklet engines on
the west edge, a pool of four Kalman workers fits each seed through four
search layers, and one best track per seed leaves on the east edge in seed
order. Nine instances are stacked north to south on the trigger chip. The
block is hardened in ASAP7 as one flat macro with eight SRAMs and runs at
961.9 MHz (1039.6 ps) at SS, 0.63 V, 100 C.

The ports and registers are listed in the interface document, which also
gives the outcome wherever two requests meet on one resource. The faults
found in the plan and their fixes are in the design review record.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 1039.6 ps (24 x 40.08 MHz)
     - everything except the configuration slave
   * - ``fabric_clk``
     - 4.0 ns, from a separate source
     - AHB-Lite configuration slave

The two clocks are asynchronous and are never timed against each other.
Only the configuration crossing and the reset synchronizers join them.

Each reset port (``core_rst_n``, ``fabric_rst_n``) is active low and is
taken as an asynchronous input. It passes a two-stage synchronizer in its
own domain and one registered distribution stage, and every flop of the
domain has a synchronous reset or none. Counting the first rising edge
after the port changes as edge 1, the internal reset starts at edge 3
after the port falls and ends at edge 3 after it rises. The ``_ready`` and
``_valid`` outputs are registers, low until edge 4 after the port rises.
Each ``_valid`` output falls at edge 4 after the port falls. The stream
ready outputs are cleared from the synchronizer's second stage, so they
fall at edge 3, and no beat moves while the internal reset is in force.

Counting the first rising edge of ``core_clk`` after ``core_rst_n`` rises as
edge 1, the internal reset ends at edge 3, the stream ready outputs rise at
edge 4 and the first beat can move at edge 5. A beat that is offered
earlier waits. The AHB-Lite slave follows the same count on ``fabric_clk``.

A reset port must stay low for at least two cycles of its clock, so that
the synchronizer samples it low at least once. At power-up and after a
scan test both reset ports must be low together, each for at least two
cycles of its running clock, and they may then rise in any order. The internal reset then
lasts at least one cycle, which is enough, because every register with a
reset takes it in one edge. The shortest reset that the testbench applies
holds the port low across a single rising edge.

Registers without reset
~~~~~~~~~~~~~~~~~~~~~~~

Most registers have a synchronous reset. The ones in the table below have
none, each for the reason given. Pipeline registers of the datapaths,
the screen lanes, the crossbar, the arbiter's parked queue, the slot
records of event control and the reorder buffer's merge stage have no
reset either. Each of them is loaded together with, or before, a valid bit
or count that has a reset, and it is read only while that bit is set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Reason
   * - event marker (``event_marker``)
     - The marker passes from the south instance to the north one, so a
       reset of one instance must not break the chain for the instances
       north of it. The registers have no reset and repeat their inputs
       one ``core_clk`` cycle later during a core reset, a fabric reset and
       both. They also sit next to the pins with no logic before them, as
       every port register does.
   * - pin registers of the seed and stub streams (``pin_valid``,
       ``pin_last``, ``pin_data``)
     - No logic may stand between a pin and its register. A beat in them
       is taken only while the intake's registered ready, which is reset,
       was high.
   * - AHB-Lite address phase (``data_valid``, ``data_write``,
       ``data_word``, ``data_address`` and ``ready_history`` in
       ``config_regs``)
     - A transfer whose address phase comes after ``fabric_rst_n`` has risen
       but while the internal reset is still in force must be kept and
       completed once the reset ends (see Fabric reset alone). A
       synchronous reset would clear it, and the transfer would complete
       without effect. ``fabric_rst_n`` is the AHB-Lite bus reset, so the
       master drives IDLE while it is low, and ``data_valid`` is cleared at
       the first edge at which ``ahb_hready`` is high.
   * - reset synchronizers (both stages and the distribution register of
       ``reset_sync``)
     - They make the reset.
   * - configuration crossing (``transmit``, ``status``, ``config_out``)
     - Each bus is loaded only under its toggle handshake, whose flops are
       reset, and only once the receiving side has seen the sending side's
       reset port high (see Configuration crossing). The core's copy is
       reloaded within 52 cycles after a core reset, before any event is
       admitted.

The address-phase registers are loaded from the bus only at an edge at
which ``ahb_hready`` is high. At power-up they hold any value, and
``ahb_hreadyout`` is low while ``data_valid`` and the internal reset are
both set. With ``ahb_hready`` taken from ``ahb_hreadyout`` alone, as on a
bus with one slave, a ``data_valid`` that powers up set would then never
load. A three-bit shift register without reset (``ready_history``) keeps
``ahb_hready`` of the last three edges, and ``data_valid`` is cleared at an
edge at which ``ahb_hready`` is low for the fourth time in a row while the
internal reset is in force. At power-up with ``fabric_rst_n`` low, the
internal reset is in force from edge 4, counting the first rising edge of
``fabric_clk`` as edge 1, so ``ahb_hreadyout`` is high after edge 4 whatever
the flops start at, as AHB-Lite asks of a slave in reset. A transfer
taken after ``fabric_rst_n`` rises sees ``ahb_hready`` low at two edges with
the internal reset in force, or three if the synchronizer resolves the
rise one edge late, so it is never cleared. A transfer that a master
presents while ``fabric_rst_n`` is low, against the rule that it drives
IDLE in reset, is dropped at the fourth such edge and completes without
effect.

Core reset alone
~~~~~~~~~~~~~~~~

A reset of the core domain ends every event in flight and discards its
seeds, stubs and tracks. The configuration held by the fabric domain is
kept, and the core takes a fresh copy of it within 52 core cycles of the
end of the reset, before it admits any event.

The tracklet engines are not reset with the core, so after every core
reset each of the five intakes (seeds and four stub layers) discards beats
up to and including its next delimiter. Each intake then stores whole
events only. A sender that starts together with the core therefore sends
one delimiter first, which is discarded.

An event is admitted only when the heads of all five intakes carry the
same event number. The decision waits until every intake holds a head.
Number ``a`` is older than ``b`` when ``(b - a) mod 256`` lies in 1 to
128, so two numbers 128 apart are each older than the other. When the
five heads differ, every head that is older than another head is
discarded, so heads that spread over 128 or more are all discarded. The
mismatch counter is
incremented once for each such decision, however many heads it discards.

After every core reset the first beat on the track stream is a delimiter
with the abort flag set (``track_data[8]``) and event number 0. A
receiver discards every track that it received since its previous
delimiter when it sees the abort flag. The track stream then continues
with the first whole admitted event.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A reset of the fabric domain returns the registers to their reset values
and increments nothing in the core. The core keeps fitting with the bank
values it already holds and picks up the reset values with the next
configuration transfer, which the slave starts on its own after the reset
(see Configuration crossing). The first transfer that the core sees after
it has seen ``fabric_rst_n`` low is only acknowledged, since its bus can be
one that the slave loaded before its reset acted; the core takes the bus of
the next transfer, which the slave loads after its reset.

``ahb_hreadyout`` is high while the fabric domain is in reset. A transfer
whose address phase comes after ``fabric_rst_n`` has risen but while the
internal reset is still in force is accepted, and ``ahb_hreadyout`` is held
low through its data phase until the internal reset ends. The transfer
then completes normally, so no transfer is lost. The interface document
gives the edges.

Streams and framing
-------------------

Every stream is valid/ready: a beat moves on a rising edge at which both
``_valid`` and ``_ready`` are high. Every stream and event-marker port has
a register next to the pin and no logic between the pin and that
register. The ready outputs are registers too. The one exception is
``track_ready``, which must decide at the edge itself whether the track
output register holds its beat or takes the next one. It drives that
register's load enable through one gate, and its 520 ps budget leaves
about 440 ps for the gate and the wire.

Each stream is framed by event. A beat with ``_last`` high is a delimiter
that carries no seed, stub or track, and its data field carries the event
number in bits 7 to 0. The other data bits of an input delimiter are
ignored. An event may have no data beats in any stream.

Seed word (``seed_data``, 112 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 17:0
     - ``phi0``, r-phi intercept
     - signed
   * - 35:18
     - ``curv``, r-phi slope
     - signed
   * - 53:36
     - ``z0``, r-z intercept
     - signed
   * - 71:54
     - ``tanl``, r-z slope
     - signed
   * - 72 + 10L + 6 : 72 + 10L
     - list pointer of layer L (0 to 3)
     - unsigned, index into the event's stubs of that layer
   * - 72 + 10L + 9 : 72 + 10L + 7
     - list count of layer L
     - unsigned, 0 to 7 entries

The list of layer L is the stubs with indexes ``pointer`` to
``pointer + count - 1`` of that layer in the same event, counted from 0 in
arrival order. Indexes do not wrap. An entry whose index is at or beyond
the number of stubs stored for that layer in the event is out of window.

Stub word (``stubN_data``, 48 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 17:0
     - ``phi``
     - signed
   * - 35:18
     - ``z``
     - signed
   * - 47:36
     - ``r``, radius
     - unsigned, 0 to 4095

Track word (``track_data``, 96 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 71:0
     - fitted state ``phi0``, ``curv``, ``z0``, ``tanl``, placed as in the seed word
   * - 87:72
     - chi-square, unsigned, units of 1/16
   * - 90:88
     - layers hit, 0 to 4
   * - 92:91
     - candidate number of the chosen candidate
   * - 93
     - fitted (layers hit above 0)
   * - 95:94
     - zero

A track delimiter carries the event number in bits 7 to 0, the abort
flag in bit 8 and zero elsewhere.

Capacities
~~~~~~~~~~

An event may carry at most 128 seeds and at most 128 stubs in each layer.
Later seeds of the event are accepted, discarded and counted, and get no
track. Later stubs of a layer are accepted, discarded and counted. The
intakes never stall for an oversized event, so the streams cannot lock up.

An event is fitted every 432 cycles when it has at most 80 candidates
of four updates each and meets three bounds in every layer:

* the layer's list entries, summed over the seeds, are at most 224;
* those entries and the layer's stored stubs together are at most 320;
* the screen time defined below and the layer's stored stubs together
  are at most 342 cycles.

The bounds are meant to be sufficient, not necessary. They rest on the
bank shares below and on measured cases (section Size and outline), not
on a proof. Beyond them the block stays correct, and an event may take
longer than 432 cycles.

A stub bank serves three users in each interval: the screen reads every
list entry once, the updates read one stub for every node at the layer
(at most 80), and the intake writes the next event's stubs. The entry
bound of 224 is 432 - 80 - 128. The joint bound of 320 keeps a further
32 cycles of each interval for the bank to wait at event boundaries,
because a layer's region is free for writes 5 cycles after the event's
last read of that layer and the next event's screen starts a few cycles after its
admission. That margin is an estimate from the pipeline latencies.

The screen holds 24 seeds in a ring and each of its four lanes goes
through them at its own pace, so a seed enters the ring only when the
seed 24 places before it has been screened in every layer. The screen
time is counted for the event alone, starting from an empty ring. Its
seeds, then its delimiter, are the entries ``k = 0, 1, ...``, and
``w(k, L)`` is the trimmed list length of entry ``k`` in layer ``L`` (0
for the delimiter). Entry ``k`` can first be read in cycle ``a(k)``, lane
``L`` has finished its list in cycle ``e(k, L)`` (the cycle after its last
read), and the entry is done in cycle ``f(k)``::

    a(k)    = max(a(k - 1) + 1, f(k - 24) + 11)
    e(k, L) = max(e(k - 1, L), a(k)) + w(k, L)
    f(k)    = max(f(k - 1), e(k, 0), e(k, 1), e(k, 2), e(k, 3))

with ``a(0) = 0``, ``e`` and ``f`` of an entry before the first taken as
0, and the term ``f(k - 24)`` left out for ``k`` below 24. The screen time
is ``f`` of the delimiter. The first term of ``a(k)`` is the fetch, which
lands one seed or delimiter a cycle, seeds without any list included.
The second is the refill: entry ``k`` takes the place that entry
``k - 24`` frees, and a lane reads it at the earliest 11 cycles after that
entry is done (six lane stages to its ``done`` bit, the hand-over, the
fetch, the landing and the lane's two registers). While
no lane waits for the ring or the fetch, the screen time is the largest
list total of a layer.

The third bound counts the shares of the bank whose users finish last.
While an event is screened, the bank holds it and the event before it,
and the stubs of the event after it are written into the rest of the
bank's 256 entries (section Event control). Only the stubs that do not
fit there wait until the event before has released its region of the
layer. The release of layer 3 waits for every node of that event, because
layer 3's count of pending nodes covers all layers, so it trails the
event's delimiter by 78 cycles in the bench cases ``screen_fill``,
``screen_worst`` and ``screen_layer3``, 79 in ``screen_mixed``, 108 for an
event with seeds of four layers in case ``regions``, and up to 154 under
the fabric resets of run ``fabric_reset`` (review case S15). The lower
layers are released earlier. The count below assumes that the release
falls within the screen of the next event, which those figures do not
always give, so the third bound is a figure confirmed by measurement, not
a derived one. With 128 stubs in each
of the three events no stub fits, and in the worst case the lane reads
the bank in every cycle from the release to the end of the screen, so the
writes follow the screen, and each of up to 80 update reads takes one more
cycle of the bank, from the lane or from the writes. The following event is admitted
and its first entry read about 10 cycles after its last stub is written
(the delimiter, the admission decision, the fetch, the landing and the
lane's registers). An interval therefore takes at most the screen time,
the layer's stored stubs, 80 and 10 cycles, so the bound is
432 - 80 - 10 = 342.
With every stub written before the screen ends, the same count without
the stubs bounds the screen alone. Note that a seed without any list
still costs a fetch cycle, so such seeds add to the screen time although
they add no entry.

The ring depth of 24 was chosen on the second design review's case S3.
Its 80 seeds come in four blocks of 20, and each block has seven-entry
lists in one layer and one entry in the others, so every layer has 200
entries. Lanes that met at every seed took the sum of each seed's longest
list, 560 cycles. By the rule above the case takes 342 cycles with a ring
of 16, 312 with 20, 308 with 24 and 300 with 32, so beyond 20 entries a
deeper ring gains about 4 cycles for every four entries. With the 80 stubs of its own
tracks, S3 lies beyond the third bound at every depth up to 32 (388 with
24 entries), and only a ring of 48 seeds would bring it within (322). The
review's cases S6 and S7 lie beyond it too. S6 puts 48 seeds without
lists ahead of S3 and stores 120 stubs a layer, so its screen time is 356
cycles and 476 with the stubs. S7 has 88 seeds in blocks of 22 with
seven-entry lists and 40 stubs a layer, which gives 340 and 380. The
verification document gives the measured intervals of these cases.

Note that the entry bound alone would not be enough. Seven-entry lists
in layer 0 for seeds 0 to 31 and in layer 3 for seeds 48 to 79 keep 224
entries in each layer, yet layer 3 cannot start until the ring has moved
past seed 24, and the rule gives 410 cycles with 24 entries. A ring of
48 seeds would bring such an event to 272 cycles, at about twice the
area, so the screen bound stands instead.

Fitting
-------

Number formats
~~~~~~~~~~~~~~

States and covariances are 18-bit two's complement integers. Every
operation gives an 18-bit result by these two rules, applied to each
operation in the order written below:

* ``sat(v)`` limits ``v`` to -131072 .. 131071.
* ``mul(a, b, s) = sat(floor(a * b / 2^s))``: the exact product,
  truncated toward minus infinity by an arithmetic shift of ``s`` bits,
  then saturated.

A sum or difference of two values is ``sat(a + b)`` or ``sat(a - b)``.

Projection and window test
~~~~~~~~~~~~~~~~~~~~~~~~~~

A layer's stub is compared with a two-parameter state ``(x0, x1)`` in each
projection. The r-phi projection uses ``(phi0, curv)`` and the stub's
``phi``, and the r-z projection uses ``(z0, tanl)`` and the stub's ``z``.
Both use the stub's ``r``::

    proj = sat(x0 + mul(x1, r, 12))
    res  = sat(m - proj)

The stub screen tests every list entry against the seed's own state. An
entry is in window when ``|res_phi| <= window_phi[L]`` and
``|res_z| <= window_z[L]``, with the window values of the event's
configuration bank.

Stub screen and candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each layer, the screen keeps the first two in-window entries of the
seed's list in list order (``kept[L]`` is 0, 1 or 2). Later in-window
entries are dropped and counted. Layers with no kept stub are skipped.

A candidate is one choice of a kept stub in every layer that has one.
With ``P`` layers that keep two stubs, there are ``2^P`` choices. They are
ordered with the lowest layer most significant and the first kept stub
before the second, and the first ``min(4, 2^P)`` of them are the seed's
candidates, numbered 0 upwards in that order. So when ``P`` is above 2,
only the last two such layers (the parting layers) offer their second
stub, and the earlier ones always use their first. A seed with no kept
stub has no candidate.

Candidates of a seed share their updates up to the layer where they
part. Each candidate's result depends only on its own stubs, so the
scheduling of shared updates never changes a result.

Update
~~~~~~

A candidate starts from the seed state and these covariances and
measurement variances:

.. list-table::
   :header-rows: 1

   * - Projection
     - ``p00``
     - ``p01``
     - ``p11``
     - ``V``
   * - r-phi
     - 2048
     - 0
     - 2048
     - 16
   * - r-z
     - 8192
     - 0
     - 8192
     - 64

One update, at one layer, runs the same steps in each projection::

    proj = sat(x0 + mul(x1, r, 12))
    res  = sat(m - proj)
    g0   = sat(p00 + mul(p01, r, 12))
    g1   = sat(p01 + mul(p11, r, 12))
    hs   = sat(g0 + mul(g1, r, 12))
    S    = sat(hs + V)                    then S = 1 if S < 1
    (y1, e) = recip(S)
    k0   = sat(floor(g0 * y1 / 2^e))
    k1   = sat(floor(g1 * y1 / 2^e))
    rr   = mul(res, res, 0)
    chi  = sat(floor(rr * y1 / 2^(e + 12)))
    x0'  = sat(x0 + mul(k0, res, 16))
    x1'  = sat(x1 + mul(k1, res, 16))
    p00' = sat(p00 - mul(k0, g0, 16))
    p01' = sat(p01 - mul(k0, g1, 16))
    p11' = sat(p11 - mul(k1, g1, 16))

The gains ``k0`` and ``k1`` carry 16 fraction bits and ``chi`` carries 4.

Reciprocal
~~~~~~~~~~

``recip(S)`` for ``S`` in 1 .. 131071 returns a mantissa ``y1`` and an
exponent ``e`` with ``y1 / 2^(16 + e)`` close to ``1 / S``::

    e   = floor(log2(S))                  0 .. 16
    Sn  = S * 2^(16 - e)                  65536 .. 131071
    idx = floor(Sn / 256) - 256           0 .. 255
    y0  = T[idx] = floor(2^25 / (2 * idx + 513))
    t   = floor(Sn * y0 / 2^16)
    d   = 131072 - t
    y1  = floor(y0 * d / 2^16)

The table ``T`` has 256 entries from 65408 down to 32800. Every
intermediate value fits an 18-bit signed operand, and ``y1`` is at most
65535. A zero or negative ``S`` is taken as 1, which gives the largest
reciprocal, ``y1 = 65535`` and ``e = 0``.

Chi-square cut and result
~~~~~~~~~~~~~~~~~~~~~~~~~

The increment of an update is ``inc = min(chi_phi + chi_z, 65535)``. If
``inc`` is above the chi-square cut of the event's configuration bank, the
update fails: the candidate ends with the state and chi-square it had
before the update, and its layers hit are the updates that passed.
Otherwise the candidate takes the new state and
``chi2 = min(chi2 + inc, 65535)``, and its layers hit grow by one. A
candidate that passes its last layer ends with its final state.

When a failed update ends a group of candidates that have not yet parted,
every candidate of the group ends with the same result.

Best track
~~~~~~~~~~

The track of a seed is its best candidate: the most layers hit, then the
lowest chi-square, then the lowest candidate number. A seed with no
candidate gives the seed state with chi-square 0, 0 layers hit and
candidate number 0. A track with 0 layers hit is flagged as not fitted.

Configuration
-------------

The AHB-Lite slave holds a window pair for each layer and the chi-square
cut. Every write to one of them increments the 8-bit generation number.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The fabric domain sends its whole configuration (windows, cut and
generation, 152 bits) to the core as a qualified bus under a toggle
handshake. The slave loads a transmit register and toggles its request
whenever the request equals the synchronized acknowledge, so transfers
repeat without end. The core loads the bus when the synchronized request
differs from its acknowledge, and then sets the acknowledge to the
request. The transmit register does not change while a transfer is
pending. After a reset of either side alone, the request and acknowledge
may disagree, and the bus that the sending side loaded before that reset
may be pending. The first transfer that the core sees after its own reset,
or after it has seen ``fabric_rst_n`` low, is therefore only acknowledged,
and the core takes the bus of the next one, which the fabric loads when it
sees that acknowledge. The status
record returns in the same way, and the first one that the fabric sees
after its own reset is only acknowledged. The core thus ends up with the
fabric's current values, whatever the number of earlier transfers.

Until a side's own reset has acted, its request and bus hold power-up or
shifted values, so each side watches the other side's reset port through
a synchronizer of its own. The core takes no transfer while it is in
reset or sees ``fabric_rst_n`` low, nor for 31 ``core_clk`` cycles after
either. After a fabric reset this covers the two ``fabric_clk`` edges that
the fabric's reset may take to clear the request; after a core reset it
lets every request that the fabric toggled for an acknowledge from before
that reset reach the core first, so each take meets a fabric that waits
for it. The fabric takes no status record while it sees ``core_rst_n`` low
and for one ``fabric_clk`` cycle after it sees it rise. A core that leaves
reset while the fabric is still in reset therefore admits no event until
the fabric has sent its reset values.

The core keeps two configuration banks, one for each event slot. When it
admits an event it copies the latest received configuration into that
event's bank, so every seed of one event uses one set of values. When the
copied generation differs from the one used by the previous admitted
event, the core records the new generation and the event's number. That
record reaches the fabric by a second toggle handshake, with the status
counters, and is read in the ``APPLIED`` register.

Event control
-------------

Each stub bank is a ring of 256 stubs, shared by up to four events. A
stub intake writes the stubs of each event in order from the entry after
the previous event's last stub, into a region of the bank, and records
with the event's delimiter the region's number and first entry (its
base). An event's region is released once the event cannot read that
layer again, in any order, and its entries become free when every older
region of the bank has been released too. Regions of different layers
need not match, and event control keeps the region and base of each layer
for every admitted event. The screen and the updates address a stub as the
layer's base plus its index, modulo 256.

A stub intake starts an event, by taking its first stub or the delimiter
of an event without stubs, only while fewer than two of its events wait
for admission and fewer than four of its regions are in use. An event
waits for admission from its delimiter until event control admits it or
discards it on a mismatch, and a released region stays in use until it is
reclaimed. The intake holds a stub back while the bank has no free entry.
A core reset ends every wait and frees every region, and a fabric reset
alone changes none of them. The limit of two waiting events keeps the
intake's event list at two entries. Events are admitted in order, once all
five streams have delivered their delimiters, so a third waiting event
could not be admitted before the two ahead of it. The interface document
gives the cycle of each step at the port (section Stub stream ready).

The seed queue is a ring of 256 seeds. An event's seeds stand in order,
and its delimiter adds an entry to the event list with the event number
and seed count.

At most two events are admitted at a time, one for each event slot. An
event is admitted when a slot is free and all five intake heads carry the
same event number. A slot is freed once the event's last seed has been
screened and every one of its seeds has ended. An event with no seeds is
freed at once and still gives its track delimiter. The event's stub region
of each layer is released earlier, once its last seed has been screened
and no candidate of the event can read that layer again, so the next
event but one can write its remaining stubs into that layer while the last
candidates finish the layers above it.

Dispatch
--------

The screen takes the seeds of admitted events in order into a ring of
24 seeds. Its four lanes, one for each layer, read their layer's list one
entry a cycle, each through the ring at its own pace, and a seed leaves
the ring in order once all four lanes have screened it. A lane waits only
for an update read of its bank or for the next seed to land, and the
fetch waits while the ring is full. The screened seed goes to admission, which needs a
free reorder buffer entry and as many free homes as the seed has
candidates (64 homes in all). A seed is never given a home later, so
homes cannot deadlock. The admitted seed waits in the seed head register.

The arbiter grants one update slot in every cycle, to worker
``cycle mod 4``. A node is a group of candidates that have not parted, with
its state. The arbiter's choices, in this order:

1. the second child of a node that parted in the previous cycle;
2. a node returning this cycle with a further layer (bypass);
3. the head of the parked queue;
4. the next node of the seed head register.

A node whose next layer is a parting layer is granted as its first child,
and its second child is granted in the next cycle from the same state,
which the issue register holds. A returning node that has a further layer
but is not granted is written to the parked store at the row of the
parked queue's tail, and joins the queue. The parked store is single-port. By the order
above, a parked node is read only in a cycle with no continuing return,
so a cycle never needs both a read and a write. The parked queue is a
ring of 64 entries in order, and an entry's place in the ring is its row
in the store. It keeps, in flops, each node's next layer, next stub
address and second-stub offset, so a parked grant addresses its stub bank
in the grant cycle.

With ``WORKERS`` at 4 each worker takes one slot every four cycles, so the
pool matches the one grant a cycle. Three workers would leave every fourth
cycle without a worker and miss the 432-cycle interval, and a fifth worker
would stay idle.

Update pipeline
---------------

A slot granted in cycle ``g`` returns in cycle ``g + 24``, where it can be
granted again. The slot's cycles are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - g
     - grant; parked-store and stub-bank addresses presented
   * - g + 1
     - SRAM read; issue register
   * - g + 2
     - issue bus to the workers; the worker of turn ``g mod 4`` captures
   * - g + 3 to g + 22
     - worker datapath, five stages of four cycles
   * - g + 23
     - return bus register
   * - g + 24
     - bypass grant, park, or result to the reorder buffer

Each worker holds an r-phi and an r-z datapath. Each datapath has four
two-stage 18 x 18 multipliers, time-shared over four cycles: a multiplier
starts at most one product in each cycle class modulo 4. The first stage
registers the product in carry-save form and the second adds it. Several
products carry an addend row that folds the following sum into the
multiply. The table gives the worker cycle (1 to 20, cycle 1 being
``g + 3``) in which each product of one projection starts, by phase
(``(cycle - 1) mod 4``) and multiplier.

.. list-table::
   :header-rows: 1

   * - Phase
     - Multiplier 0
     - Multiplier 1
     - Multiplier 2
     - Multiplier 3
   * - 0
     - 1: ``x1 r + x0 2^12``
     - 1: ``p01 r + p00 2^12``
     - 1: ``p11 r + p01 2^12``
     - 9: ``d y0``
   * - 1
     - 18: ``k0 res``
     - 18: ``k1 res``
     - 18: ``k0 g0``
     - 18: ``k0 g1``
   * - 2
     - 3: ``g1 r + (g0 + V) 2^12``
     - 7: ``-Sn y0 + (2^33 + 2^16 - 1)``
     - 15: ``k1 g1``
     - idle
   * - 3
     - 4: ``res res``
     - 12: ``g0 y1``
     - 12: ``g1 y1``
     - 12: ``rr y1``

The chain of dependent steps needs 16 cycles, and the other four are
spent waiting for a free multiplier slot. The single-cycle steps are the
exponent and normalisation in cycle 5, the table in cycle 6, the shift and
saturation of the gains in cycle 14, the chi-square merge in cycle 16, the
cut in cycle 17 and the final sums and failure select in cycle 20. Each
folded form gives exactly the result of the steps of the Update section,
and the worker document derives each one.

Protocol decisions
~~~~~~~~~~~~~~~~~~

The Murphi models of the messages and of the pipeline fixed these points,
which the RTL follows:

* A seed takes one home for each candidate at admission, and an ended
  node returns the homes of all the candidates it ends when its result
  reaches the reorder buffer.
* The five intake heads are compared only when every intake holds a whole
  event, which after the first admission can only differ after a core
  reset.
* A stub intake takes the next of its four regions, in turn, when an event
  starts, and starts events and writes stubs by the rule of section Event
  control. It takes no region while it discards after a reset. A released
  region is reclaimed only once it is the oldest in use. The two halves
  that the models first had were replaced by these regions in the RTL
  (freeze table below), and the message model was then extended to them.
* An event's delimiter takes its reorder buffer entry when it is handed
  over, without waiting for the seed head register.
* The reorder buffer keeps each entry's kind, pending count and a written
  bit in flops, and only the best result in the register files. The first
  merge of an entry ignores the register file. A seed with no candidate
  writes its seed state when admitted and waits one cycle when a merge
  writes in that cycle.

Reorder buffer
--------------

Each admitted seed and each event delimiter takes the next entry of the
reorder buffer, a ring of 128 entries in two 128 x 64 register files. A
seed entry holds the best result so far and the number of candidates that
have not yet ended. A result is merged by read-modify-write. When two
results of one seed come in successive cycles, the second is merged with
the first's written value, which is forwarded. The head entry leaves as a
track once all its candidates have ended, and a delimiter entry leaves as
a track delimiter.

Size and outline
----------------

The plan estimated about 50,000 cells for four workers. The first
synthesis of the full design, with ``WORKERS`` at 4 and all eight SRAMs,
gave 145,320 cells (136,500 without buffers), 23,844 flops and 247 clock
gates, with 19,556 um2 of standard cells and 6,331 um2 of SRAMs. The
planned size is corrected to about 145,000 cells, and the design is
neither padded nor cut. The difference is in the multipliers, which map
to about 1,600 cells for each 18 x 18 product and 1,300 for each 12 x 18
screen product, and in the worker's operand and stage registers.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells after synthesis
   * - one worker
     - about 30,000
   * - four workers
     - about 120,000
   * - stream front end (intakes, event control, screen, configuration)
     - about 26,000
   * - dispatch, parked store, buses, reorder buffer
     - about 8,800

The outline is 1.5 times as tall as it is wide and holds the cells, the
scan flops and the SRAMs at 53% utilization: a die of 196.56 x 294.84 um
(57,954 um2) with a core of 192.24 x 290.52 um inside a 2.16 um margin,
at 53.3% for the RTL of commit 917fc0b. Both edges are multiples of the
placement grid.

The RTL is frozen at commit e76fe03, whose synthesis gives 145,320 cells
and 25,887 um2 with the SRAMs. A later change to the RTL needs a reason
from a report, a review or a failing test, and is listed here with that
reason. The outline fixed at freeze, 185.76 x 278.64 um, was sized from an
early synthesis of the full design at 53.4%. The changes below took the
synthesized cells with scan flops and SRAMs to 59.8% of that core at
commit 917fc0b, and 65.1% after routing in flow run 13, so the outline was
sized again from that synthesis with the same rule (physical design
notes, section Outline). The RTL did not change with it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 914863e, e05af2c
     - Four copies of the arbiter's ``second_pending`` select the bypass
       of the crossbar's granted node register, a quarter each. The
       parked queue's head entry is prefetched into a register. Cycle
       counts and results are unchanged. Synthesis gives 145,124 cells.
     - The failing paths of flow runs 5 and 6. The worst setup path of
       run 6 at SS (+8.1 ps) runs from ``second_pending`` to the granted
       node register, which run 5 reached through thirteen buffers, and
       124 of run 5's failing endpoints started at ``parked_head`` and
       crossed the queue's select to the stub banks and the screen.
   * - 8c795ac
     - The stub screen becomes a ring of 24 seeds with four independent
       lanes (section Dispatch), with the fixes of review cases S8, S9
       and S11. Tracks are unchanged. No synthesis figure is recorded
       for it.
     - Review case S3. The bench case ``screen`` took 651 cycles an event
       with lanes that met at every seed.
   * - 50cf9cb
     - Each layer's stub half of an event is released once the event's
       delimiter has been handed over and no node of the event can read
       that layer again, instead of all halves when the slot is freed
       (section Event control). The crossbar counts each slot's nodes by
       the next layer that they may read (eight counters, 48 flops) and
       event control keeps a flag for each slot and layer. Tracks are
       unchanged. Yosys on the changed modules alone gives about 48 um2
       and 59 flops more.
     - The bank budget of the screen cases. At commit e09ec73 the bench
       cases ``screen_worst`` (within every bound) and ``screen_fill``
       took 444.5 and 459.8 cycles, because the stubs of an event could
       be written only after the event two before had freed its slot,
       about 107 cycles after that event's last seed was handed over.
   * - 5afbd08, f0f3907
     - The screen lanes read slopes and intercepts in stage 1 through an
       entry select decoded as group and place, register the radius as
       Booth digits, reduce slope times radius plus intercept times 2^12 to
       a carry-save pair in stage 2 and finish the projection in stage 3.
       The window test moves to stage 4, as the signs of two three-term
       sums, and stage 5 carries its result. The landing decodes the
       ``done`` bits from the list fields (front end document, section
       Lanes). Cycle counts and tracks are unchanged.
     - The placed paths of flow run 7 (RTL of commit 9eae8c1), whose setup
       at SS after detailed placement failed on 89 endpoints, by 29.0 ps at
       worst: the radius and slope registers into the partial products (17
       endpoints), the stage 5 window select, the stage 1 and 3 entry
       numbers, and the seed queue's read data into the ring's ``done``
       bits (25 endpoints).
   * - da0136d
     - Admission tests the five head numbers for equality instead of
       waiting for the older flags. Admissions and discards are unchanged.
     - The same run: the path into the admission decision, -7.2 ps.
   * - 364242b
     - The reorder buffer registers its forwarding match a cycle ahead and
       ranks results by one unsigned comparison. Tracks are unchanged.
     - The same run: 32 endpoints from the merge entry number into the
       register files' write data, -6.4 ps.
   * - bb3c2b6, 3472715
     - The worker tests a gain's overflow on the unshifted product under a
       mask decoded from the exponent, beside the shift, and forms the
       reciprocal table as an OR of its entries under exclusive index
       decodes instead of a chain of 256 compares. Results are unchanged.
     - The same run: the exponent into the gains (-16.9 ps) and the
       normalised variance through the table into the multiplicand
       register (-12.2 ps).
   * - 975061e
     - The parked queue keeps the entry behind its head as a one-hot
       register (``parked_next_select``) beside the binary pointer, and
       the prefetch ORs the 64 entries, each gated by its own bit. The
       binary pointer keeps the store row. Cycle counts and tracks are
       unchanged.
     - The synthesized netlist of flow run 8 (the RTL of commit 3472715),
       in which ``parked_head[1]`` and ``parked_head[0]`` drove 836 and 421
       loads through the queue's 64-way select. The electrical repair
       after placement buffers such nets into chains, and took 113 of
       the 152 placement minutes of run 7.
   * - 53102e4
     - The reorder buffer keeps copies of ``merge_entry`` for the pending
       counts' write decode and for each group of 16 entries of their
       read, copies of the head pointer for each half of the drain's
       open test, and copies of ``merge_valid``, ``forward_hit``,
       ``skid_valid`` and ``abort_pending`` for the quarters or halves of
       the words that they select. The pending counts are flops by entry
       instead of a memory. Cycle counts and tracks are unchanged.
     - The same netlist: ``merge_entry[0]`` to ``merge_entry[2]`` drove
       387, 198 and 102 loads, ``skid_valid`` 197, ``forward_hit`` 195,
       ``merge_valid`` 191, ``abort_pending`` 99, and the copy of the head
       pointer that synthesis made for the counts' read port 164 and 148.
   * - 8d69884
     - Each stub bank becomes a ring of 256 stubs in up to four regions,
       one for each stored event, in place of two fixed halves (section
       Event control). An event's stubs follow the previous event's in
       the bank, its region is released as its half was, and the space is
       reclaimed in order of allocation. Event control keeps a region
       number and an 8-bit base for each layer of a slot, and the screen
       lanes count the bank address beside the stub index from the base.
       The hand-over adds the base to the kept stub's index, so the node
       word's 8-bit stub address is unchanged in layout. Tracks are
       unchanged. Yosys on each changed module alone (SS LVT, the flow's
       ABC script) gives 214.5 um2 for a stub intake against 146.3, 261.6
       for event control against 231.9 and 4,769.7 for the screen against
       4,715.8, in all 356 um2 and 444 flops more, and the slowest path
       from ``update_read`` into an intake register grows from 243 to
       332 ps (front end document, section Stub regions).
     - The bench case ``screen_worst``, within every bound of section
       Capacities, took 434.2 cycles an event at commit 50cf9cb, because
       bank 3 stood idle while the stubs of the event after next waited
       for the layer 3 half of the event two before, which is released
       only after its last seed's chain of updates.
   * - 17055f2, ed7b77c
     - Each datapath decodes its exponent into one-hot shift steps (two
       copies) and the gains' overflow mask when the exponent reaches its
       last register, and registers the reciprocal table's index as two
       one-hot nibbles beside the normalised variance. The worker keeps
       seven copies of the cut decision, three for the thirds of each
       datapath's state and one for the result. Cycle counts and results
       are unchanged.
     - The same netlist, in which each worker's last exponent registers
       drove 85 to 209 loads a bit through the shifts of the gains and
       of chi-square, ``normal_q[11:8]`` 79 to 138 through the table, and
       ``failed_q[0]`` and ``failed_q[1]`` 133 to 186 through the
       failure select.
   * - 607c275, bcc139e
     - The crossbar decodes the slot's source into eight copies of the
       store select and four of the issue select, by the block groups of
       the bypass grant copies, and gives the arbiter four copies of
       ``return_continue`` for those grant copies. Each worker gives the
       merge four copies of ``result_valid``, one for each quarter of its
       node word. The cut select takes its own copy of the slot bit, the
       node's layer field is kept apart from ``return_next_layer``, and
       the slot's layer loads on a grant only. Cycle counts and tracks are
       unchanged.
     - The same netlist: ``from_store`` drove 477 loads, ``from_issue``
       236, ``return_continue`` 159 (126 of them in the granted node's
       bypass select), each worker's ``result_valid`` 258 in the merge,
       and ``return_node[200:199]``, merged with ``return_next_layer``,
       75 and 74. A synthesis of the whole design at commit fd028ab then
       merged the slot's layer with the stream front's equal
       ``update_layer``, at 229 and 134 loads.
   * - 917fc0b
     - The AHB-Lite slave keeps ``ahb_hready`` of the last three edges in
       ``ready_history`` (three flops without reset) and clears
       ``data_valid`` at an edge at which ``ahb_hready`` is low for the
       fourth time in a row while the internal reset is in force (section
       Registers without reset). Transfers, wait states and register
       values are unchanged from a start of zeros.
     - The gate-level runs of ``signoff`` on the final netlist of flow run
       12 from random starts: ``data_valid`` started set, and with
       ``ahb_hready`` tied to ``ahb_hreadyout`` the slave held
       ``ahb_hreadyout`` low through the fabric reset.

The two changes of commits 975061e and 53102e4 have been synthesized and
timed only unit by unit, without wires (dispatch document, section
Fan-out of the merge and drain), and not yet in a flow run. On its own the arbiter
loses 39.4 um2 and the reorder buffer gains 31.4 um2, and no flop of
either unit drives more than 57 loads. The log of every bench run is the
same as at commit 9433b1a.

The changes of commits 17055f2, 607c275 and bcc139e have likewise been
synthesized and timed unit by unit (worker document, section Fan-out, and
dispatch document, section Fan-out of the issue and return buses), and
not yet in a flow run. On its own the worker loses 60.1 um2 and the
crossbar 2.6 um2, and no flop of either unit drives more than 65 loads.
The decode of the table index adds one AND of four bits to cycle 5 of the
update. The log of every bench run is the same as at commit ed9c8e6.

The same synthesis script run on the whole design at commit bcc139e
(``MODULE=snowdrop_kfs``), which is not the flow's synthesis, gives
144,554 cells and 26,919.3 um2 with the SRAMs, and 69 flop nets over 64
loads against 156 in flow run 8: 36 in the stub screen, the core and
fabric reset registers (717 and 102), the stream front's ``update_layer``
(192 and 96), two address bits of the configuration registers (135 and
72), five copies that synthesis makes of the intakes' skid flags (98 and
226), 21 in the crossbar at 65 or 66 (the store selects, ``from_issue``
and the next layer, address and code, whose 64 loads are the parked
queue's rows) and one copy of ``failed_q`` at 72.

At commit 3472715 the flow's synthesis gives 153,293 cells and 27,482.5
um2 with the SRAMs (26,402 flops), against 165,963 cells and 28,376.3
um2 for flow run 7 at commit 9eae8c1 and 166,795 cells and 28,478.3 um2
(26,717 flops) at commit bc9ab54. Commit bb3c2b6, with the reciprocal
table as a constant array, gave 151,620 cells and 27,315.5 um2. The two
differ only in the form of an equivalent table, so ABC's mapping alone
moves the area by about 170 um2. Every bench interval is the same as at
commit 50cf9cb, given in the next paragraph.

At commit 50cf9cb the bench gave mean intervals of 416.9 cycles for
``screen``, 434.2 for ``screen_worst`` and 441.9 for ``screen_fill``
(20 events each). The interval was set by a loop over two events through
the two halves of each stub bank: the layer 3 half of an event is released
about 70 cycles after its delimiter has been handed over, because its
last seed reads layer 3 three updates after layer 0, and while the stubs
of the event after next waited for that half, bank 3 stood idle in the
cycles in which the back end paced the next event's first seeds.

With the stub regions of commit 8d69884 those stubs are written
into the free part of the bank during that wait, as far as the three
events' stubs fit in 256 entries. The bench then gives 371.2 cycles for
``screen``, 421.7 for ``screen_worst``, 431.9 for ``screen_fill``, 398.9
for ``screen_spread``, 400.5 for ``screen_blocks``, 355.0 for
``workload``, 379.7 for ``homes`` and 424.4 for ``screen_layer3``, the
block of ``screen_worst`` in layer 3 alone. Other cases within every
bound, made with the case generator's functions outside the repository,
give at most 424.2 cycles, and those with 128 stubs in a layer, where no stub of the
event after next fits before the release, at most 418.9 (front end
document, section Stub regions). Two kinds of event within the bounds
taken in turn give a longer interval than either alone: the bench case
``screen_mixed``, which alternates 128 stubs a layer with a block of 16
seven-entry seeds and an event of ``screen_worst``, gives 426.5 cycles,
the worst case within the bounds that the bench holds, and of 484 such
sequences made outside the repository from the case generator's event
table the longest gave 426.7 (review case S15). The bounds are confirmed
by these cases, not proved. ``screen_fill`` (review case S6) lies beyond the third bound
and meets 432 cycles with 0.1 cycles to spare, and cases further beyond
it can take longer. Note that ``screen`` has 92 candidates and up to 354
updates an event, above those bounds.

Event marker
------------

The event marker (``event_sync_in`` and ``event_number_in[7:0]``) enters on
the south edge, is registered once on ``core_clk`` and leaves on the north
edge (``event_sync_out`` and ``event_number_out[7:0]``), one cycle later.
The registers have no reset. Each output pin has the same x offset as its
input pin within one M5 track, so abutting instances chain the marker.

Test
----

Every flop except the first stage of each synchronizer is on a scan chain
(``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_enable``). Chains 0 to 14
hold the core domain and chain 15 the fabric domain, so no chain mixes
clocks. Clock gates are the kit's ICG cell behind the ``clock_gate``
wrapper, with the test enable on ``scan_enable``. The scan outputs are tied
low in the RTL and are connected when the chains are stitched.

``scan_enable`` is low in functional operation, as the functional
constraints assume. Scan shift overwrites every register, including the
reset distribution registers, so after a scan test you must lower
``scan_enable`` and then reset both domains. ``scan_enable`` must be low from
at least three cycles of each clock before the reset ports rise, because
the synchronizer needs three edges to assert the internal reset again.
