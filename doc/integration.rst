Integration notes
=================

Snowdrop-KFS is delivered as one hard macro of 196.56 x 294.84 um. The chip
places nine instances in a column, one for each phi sector, with the
tracklet engines to the west and the track merger to the east. Seeds and
stubs enter on the west edge and tracks leave on the east edge, both on M6.
The AHB-Lite slave, the clocks, the resets and the scan ports are on the
south edge, and the event marker passes from the south edge to the north
edge, both on M5. The block uses M1 to M7, leaves a third of the M7 tracks
to you and takes its supply from your M8 straps.

The ports, registers and protocol are in the interface description, and
the floorplan and power grid in the physical design notes. The outline,
pins, reserved bands, supply straps and feed rows on this page are those
of the second outline (196.56 x 294.84 um), from its floorplan. The
timing, power and scan figures come from flow run 16, the RTL of commit
c71293f routed in that outline, or from flow run 19, the RTL of commit
c321072, as each table or paragraph names. On both runs ``signoff``
gives SIGNOFF PASS, and every check of the project's own passes.

Column and channels
-------------------

Place the nine instances in one column, all at the same x and unrotated
(R0). Mirroring about the x axis (MX) would swap the south and north edges,
and so the marker's direction. Mirroring about the y axis (MY) would swap
the west and east edges and move the reserved M7 bands off your grid,
because the die is not a whole number of band periods wide. Put the
column's lower left corner on a multiple of 8.64 um from your origin in x
and y. The block's tracks start from its lower left corner with the kit's
offsets, so this puts them on your tracks.

The north edge carries only the nine marker outputs. If two instances
abut, the south pins of the upper one face the bare north edge of the lower
one and cannot be reached, because the block routes in its margin on M2
to M6 and its abstract obstructs M1 to M7 over the whole outline except the
reserved bands. A routing channel between each pair of instances is
therefore needed.

**Recommended rule:** stack the instances at a pitch of 345.6 um, which
leaves a channel of 50.76 um above each instance. The rule needs no change
to the block. It has not been tried in a chip layout.

At its busiest point a channel must hold one horizontal track for each
south pin other than the marker: 86 AHB-Lite pins, 4 clock and reset pins
and 33 scan pins. These tracks are on M4 and M6, because M5 carries the pin
escapes and the marker crossings, M7 runs north to south and M8 carries
your grid. The pitch must also be a multiple of 43.2 um, the least common
multiple of the horizontal routing pitches (36, 48, 64 and 80 nm), the row
height (0.27 um) and the M8 feed period (21.6 um). Then each instance has
its pins on your tracks, your rows continue through the channels, and one
uniform M8 grid meets each instance at the rows it was signed off with
(section Power). Finally, the cells that you put in a channel need both
rails, so a channel must lie under at least one VDD and one VSS row of
that grid.

.. list-table:: Channel height
   :header-rows: 1

   * - Quantity
     - Value
   * - tracks needed in one channel
     - 123
   * - horizontal tracks per um of height, M4 and M6
     - 20.8 + 15.6 = 36.5
   * - height for 123 tracks at half use
     - 6.75 um
   * - smallest multiple of 43.2 um at or above 294.84 + 6.75 um
     - 302.4 um (7 steps), channel 7.56 um
   * - M8 rows over that channel, from the lower instance's south edge
     - VSS at 302.4 um only (on the upper instance's edge); the nearest
       VDD rows are at 291.6 and 313.2 um, over the instances
   * - smallest such multiple whose channel lies under both rails
     - 345.6 um (8 steps), channel 50.76 um, under VSS at 302.4 and
       324.0 um and VDD at 313.2 and 334.8 um
   * - column height, nine instances
     - 3059.64 um

The 123 tracks take 7% of the M4 and M6 tracks of a 50.76 um channel,
and the rest of it is yours: rows for each instance's clock driver, the
AHB-Lite select and read multiplexer, scan joints and repeaters. The
pitch of 302.4 um, which the first outline used with a channel of
23.76 um, leaves only 7.56 um above this outline. That holds the 123
tracks at 45% of M4 and M6, but no cell, because no VDD row of the grid
lies over it. Use 302.4 um only if every driver, multiplexer and repeater
of the column stands outside it, beside the column or at its ends, and
the channels carry wires alone. You reach a channel from
either end on M4 and M6, or from above and below on M7 in the reserved
bands, which pass over the instances. Band 32 (x 98.304 to 99.296 um)
begins 36 nm east of the ``core_clk`` pin and lies over ``core_rst_n``,
so a clock spine in it can drop into each channel beside them. Leave at least one channel height below the
lowest instance for its south pins.

The marker crosses each channel on nine straight M5 wires, from the outputs
of the lower instance to the inputs of the upper one at the same x. Keep
those M5 tracks free in the channels.

.. list-table:: South and north pins (the floorplan of this outline)
   :header-rows: 1

   * - Ports
     - Edge
     - x (um)
     - Pitch (um)
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata``, in this order
     - south
     - 50.508 to 68.940
     - 0.192, with gaps at the supply straps
   * - ``fabric_rst_n``, ``fabric_clk``, ``core_clk``, ``core_rst_n``
     - south
     - 97.500 to 98.652
     - 0.384
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - south
     - 133.548 to 140.220
     - 0.192, with gaps at the supply straps
   * - ``event_sync_in``, ``event_number_in[0]`` to ``[7]``
     - south
     - 167.244 to 168.780
     - 0.192
   * - ``event_sync_out``, ``event_number_out[0]`` to ``[7]``
     - north
     - the same x as the inputs, bit for bit
     - 0.192

Each south and north pin is a 0.024 x 0.384 um M5 shape at the edge, on
an M5 track (x = 0.012 + 0.048 n um). Buses run from bit 0 at the west.
The LEF abstract gives each position.

M7 reservation
~~~~~~~~~~~~~~

16 of every 48 M7 tracks are left to the chip, counted from the die's west
edge (M7 pitch 64 nm, first track at 16 nm). Band ``k`` covers x from
``3.072 k`` to ``3.072 k + 0.992`` um over the whole height, with ``k`` from
0 to 63. The block puts no signal, clock or supply wire in a band, and its
abstract leaves the bands free of obstruction. Because the instances are at
the same x, the bands line up over the whole column and your buses can
cross it on them.

LEF abstract
~~~~~~~~~~~~

The abstract gives the die outline, every signal pin on its layer and
track, VDD and VSS as the block's M7 straps, and obstructions on M1 to M7
over the outline that leave each reserved band free. This agrees with the
rule above, since the channels lie outside the outline and each south pin
is reached from outside it. You must not route over an instance on M1 to
M6, nor on M7 outside the bands.

Clocks
------

``core_clk`` (x 98.268 um) and ``fabric_clk`` (x 97.884 um) enter at the
middle of the south edge. Inside, a buffer beside the ``core_clk`` pin
drives a trunk to the core's centre and an H-tree below it (physical design
notes, section Clocking plan). The two clocks are asynchronous, so you need
not balance them against each other.

The Liberty model of each corner is written from the routed database with
extracted parasitics and the clocks propagated from the pins, so each arc
already holds the block's latency. Set no latency on the clock pins.
Balance your tree to the ``core_clk`` pins of the nine instances. Where you
balance them against other sinks, count the mean arrival at the port
registers as the pin's insertion, because the port budgets count from
that mean (interface description, section Timing at the ports).

.. list-table:: Clock latency, extracted (flow run 16)
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``core_clk`` insertion, latest flop or SRAM (limit 350)
     - 297.6
     - 241.0
     - 212.6
   * - ``core_clk`` skew over every flop and SRAM (limit 80)
     - 54.0
     - 45.3
     - 41.8
   * - ``core_clk`` mean arrival at the port registers
     - 263.1
     - 211.3
     - 184.6
   * - ``core_clk`` largest departure of a port register from that mean
     - 23.4
     - 17.6
     - 14.8
   * - ``fabric_clk`` mean arrival at the port registers
     - 103.4
     - 77.6
     - 64.4
   * - ``fabric_clk`` largest departure of a port register from that mean
     - 24.3
     - 18.4
     - 15.1

The first two rows come from ``scripts/check_clock_tree.py`` on the routed
database and its SPEF, the others from the clocks check of ``signoff``
(its port skew items). In each case the port register furthest from the
mean is early: for ``core_clk`` a register of worker 2's phi datapath
(``g_multiplier[0]`` at SS and TT, ``g_multiplier[2]`` at FF), and for
``fabric_clk`` ``u_front.u_config_regs.generation[3]`` at every corner.

Event marker chain
------------------

The marker (``event_sync_in``, ``event_number_in[7:0]``) enters on the south
edge, is registered once on ``core_clk`` and leaves on the north edge
(``event_sync_out``, ``event_number_out[7:0]``) one cycle later. The marker
registers have no reset, so an instance in core reset still passes the
marker on. You drive the marker into the lowest instance. The instance in
place ``n`` from the bottom sees it ``n - 1`` cycles after the lowest one, and
the top instance's outputs follow nine cycles after the column's input.
Leave the top outputs open if you do not use them.

Each marker port has a budget of 380 ps outside the block, so the block
holds each leg to 1039.6 - 380 - 31 = 628.6 ps. Two legs at their budgets
would not fit in one cycle, so time the chained path from the Liberty
models. In flow run 19 the legs are much shorter. ``make marker-legs``
(``scripts/marker_legs.tcl``) reads them with OpenSTA on the views'
netlist, functional SDC and SPEF, at SS and FF, each corner in a session
of its own; the table gives its output on run 19's views. On run 15's
views the clock-to-pin figure was 338.0 ps and the room left 446.3 ps, and
on run 16's 354.1 and 435.9 ps.

.. list-table:: Marker legs from the mean clock arrival (flow run 19, ``make marker-legs``)
   :header-rows: 1

   * - Figure
     - Value
   * - SS, clock to ``event_*_out`` pin
     - 362.9 ps (output setup slack 265.7 ps, ``event_number_out[1]``)
   * - SS, ``event_*_in`` pin to register, with setup
     - 221.1 ps (setup slack 407.5 ps, ``event_sync_in``)
   * - SS, room left in the cycle (1039.6 - 31 ps) for the channel wire
       and the skew between the two instances' ``core_clk`` pins
     - 424.7 ps
   * - FF, earliest change at ``event_*_out``, with 10 ps of hold
       uncertainty
     - 141.9 ps (output hold slack 131.9 ps, ``event_number_out[0]``)

The last row bounds the skew for hold. The upper instance's ``core_clk``
may arrive up to about 141 ps later than the lower one's, less the hold
time that the model gives for the marker inputs.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the
pins. Each passes a two-stage synchronizer and one distribution stage in
its domain, and the flops behind it have synchronous resets, so the
domain's clock must run while its reset is asserted. At power-up the
outputs are unknown until the reset has reached them. Each reset may be
asserted alone, for at least two cycles of its clock. At power-up and
after a scan test, hold both ports low together, each for at least two
cycles of its running clock, and then release them in any order. Each
side of the configuration crossing watches the other side's reset port,
so the core admits no event before the fabric has been reset and has
sent its values. ``fabric_rst_n``
must be the reset of the AHB-Lite bus that reaches the block, so that
the master drives IDLE while it is low. ``ahb_hready`` is the bus's HREADY,
or ``ahb_hreadyout`` itself on a bus with this slave alone. The slave's
address-phase registers have no reset; at power-up with ``fabric_rst_n``
low, ``ahb_hreadyout`` is high after the fourth rising edge of
``fabric_clk`` whatever they start at (RTL of commit 917fc0b; specification,
section Registers without reset). The cycle counts from a reset pin to the
ports are in the interface description, section Reset.

.. list-table:: One reset alone, as seen at the ports
   :header-rows: 1

   * - Reset
     - Ports
     - Behaviour
   * - ``core_rst_n``
     - ``seed_ready``, ``stubN_ready``, ``track_valid``
     - Low for the length of the reset, as counted in the interface
       description. Every event in flight ends, and its seeds, stubs and
       tracks are discarded.
   * - ``core_rst_n``
     - ``seed_*``, ``stubN_*`` inputs
     - After the reset each of the five intakes accepts and discards beats
       up to and including its next delimiter. A sender that starts with
       the core therefore sends one delimiter first.
   * - ``core_rst_n``
     - ``track_*``
     - The first beat is a delimiter with the abort flag
       (``track_data[8]``) and event number 0. The receiver discards the
       tracks since its previous delimiter, and the stream continues with
       the first whole admitted event.
   * - ``core_rst_n``
     - ``ahb_*``
     - Unaffected. The configuration is kept and copied to the core again
       within 52 core cycles of the end of the reset. ``APPLIED`` and
       ``COUNTS`` keep their values while ``core_rst_n`` is low and are
       cleared within ten ``fabric_clk`` cycles after it rises.
   * - ``core_rst_n``
     - ``event_*``
     - Unaffected.
   * - ``fabric_rst_n``
     - ``ahb_hreadyout``, ``ahb_hresp``
     - ``ahb_hreadyout`` is high while the domain is in reset (at
       power-up, after the fourth edge of ``fabric_clk``). A transfer
       whose address phase comes after the pin rises but while the internal
       reset still holds is accepted, and ``ahb_hreadyout`` stays low
       through its data phase until the reset ends. The response is
       always OKAY.
   * - ``fabric_rst_n``
     - ``ahb_hrdata``
     - After the reset the registers hold their reset values, and
       ``APPLIED`` is invalid until a new record arrives.
   * - ``fabric_rst_n``
     - streams and ``event_*``
     - Unaffected. The core fits with the values it holds and takes the
       reset values with the next configuration transfer, which the slave
       starts on its own.

Scan
----

Every flop except the first stages of the eight synchronizers is on one
of 16 scan chains. No chain mixes the two clocks, so no chain needs a lockup
latch inside the block. ``scan_enable`` selects the scan inputs of the
flops and is also the test enable of the clock gates, so all gated clocks
run while it is high.

.. list-table:: Scan chains (flow run 16)
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length (flops)
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 1807
   * - 1 to 14
     - ``scan_in[k]``, ``scan_out[k]``
     - ``core_clk``
     - 1808
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``fabric_clk``
     - 378

The lengths of each run are in the flow's chain report
(``scan_chains.txt`` among its reports). The scan flops have only an
inverted output, so a chain of odd length delivers the complement of what
was shifted in.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - SDC
     - ``scan_enable``
     - Clocks
     - Scan port budget outside the block
   * - functional
     - ``func``
     - low
     - 1039.6 ps and 4.0 ns
     - 311.9 ps (chains 0 to 14), 1.2 ns (chain 15)
   * - scan shift
     - ``shift``
     - high
     - both at 10 ns (100 MHz) at most
     - 3.0 ns

Both SDCs hold ``scan_enable`` constant, so its switching is not timed.
Switch it while both clocks are stopped. Keep it low in functional
operation, and after a scan test reset both domains together with
``scan_enable`` low from at least three cycles of each clock before the
reset ports rise. A capture at the functional rate
is timed by the functional mode. If you join the chains of adjacent
instances, join a ``core_clk`` chain only to another ``core_clk`` chain,
and time each joint from the models, because the two instances' clocks
differ by your skew. A lockup latch at the joint removes the hold risk.

In flow run 16 all 16 chains, 27,497 flops with the 48 spare flops, were
flushed in simulation (``tests/scan/flush.py``), one clock at a time. Shifting both clocks
together is timed in the shift mode but was not simulated.

Power
-----

The block's supply pins are its M7 straps, 31 of VDD and 31 of VSS, each
0.544 um wide and running from y 2.151 to 292.689 um between the reserved
bands. VSS straps are centred at x = 4.864 + 6.144 j um and VDD straps at
x = 7.936 + 6.144 j um (j = 0 to 30). Run your M8 straps east
to west over the column at the rows below, measured from each instance's
south edge, and put a via stack at every crossing of an M8 strap with an M7
strap of the same net.

.. list-table:: M8 feed rows
   :header-rows: 1

   * - Rail
     - Rows (um from the south edge)
     - Feed points per instance
   * - VDD
     - 10.8 + 21.6 k, k = 0 to 13
     - 434
   * - VSS
     - 21.6 k, k = 1 to 13
     - 403

At the instance pitch of 345.6 um these rows belong to one uniform M8 grid
over the whole column, with VDD and VSS alternating every 10.8 um. The
block's static drop was signed off with these feed points. More feed
points can only lower it, and fewer are not covered by the sign-off.

The block's drop is computed from ideal supplies at the feed points, so it
is the block's share alone, and your grid's drop from the supply to the
feed points adds to it at each cell. The specification gives the block 3% per
rail. Design your grid for the chip's total limit less 3% on each rail,
rather than less the figures below, because a later run may use more of the
block's share.

.. list-table:: Static IR drop at 0.7 V, TT, on the workload (flow run 16)
   :header-rows: 1

   * - Rail
     - Worst drop
   * - VSS
     - 1.36% (9.5 mV)
   * - VDD
     - 1.02% (7.2 mV)

The block drew 125.2 mW in that run (125.4 mW in runs 14 and 15), about
179 mA per instance and 1.61 A for the column. Both figures come from the power and IR checks of
``signoff``. The worst points of both rails are at the reorder buffer's
register files on the east edge: VSS at ``u_reorder.u_high.u_macro``
(189.94, 128.88 um) and VDD at ``u_reorder.u_low.u_macro`` (189.94,
165.98 um). Runs 14 and 15 read the same drops; in run 13, in the first outline,
the worst rail was VSS at 1.71% (12.0 mV).

Views
-----

``make views`` writes the hand-off views of the routed design into
``build/views/``. ``make signoff`` builds them as well, checks the Liberty
models against the extracted timing (port setup, hold and clock-to-out
within 10 ps at each corner) and checks the LEF abstract.

Each view is a file of ``build/views/`` and a target of its own, so one
view can be built alone with ``make`` and its path, for example ``make
build/views/snowdrop_kfs.lef``. ``FINAL_ODB=PATH`` builds the views from
another routed database than the ECO stage's.

.. list-table::
   :header-rows: 1

   * - View
     - File and command
     - Contents
   * - GDS
     - ``snowdrop_kfs.gds``, copied from the ECO stage's GDS
     - the full layout
   * - LEF abstract
     - ``snowdrop_kfs.lef``, written by ``flow/abstract_lef.py``
     - outline, pins, M7 supply straps, obstructions (section Column and
       channels)
   * - Liberty models
     - ``snowdrop_kfs_SS.lib``, ``snowdrop_kfs_TT.lib``,
       ``snowdrop_kfs_FF.lib``, each written by ``flow/views_model.tcl`` in
       an OpenSTA session of its own
     - SS, TT and FF, with the block's clock latency in the arcs
   * - netlist
     - ``snowdrop_kfs.v``, written by ``flow/views_netlist.tcl``
     - the routed design in Verilog
   * - SDC
     - ``snowdrop_kfs.func.sdc`` and ``snowdrop_kfs.shift.sdc``, written by
       ``flow/views_sdc.tcl``
     - the constraints of each mode, ``func`` and ``shift``
   * - SPEF
     - ``snowdrop_kfs_SS.spef``, written by ``flow/views_netlist.tcl``;
       ``snowdrop_kfs_TT.spef`` and ``snowdrop_kfs_FF.spef`` are links to it
     - the extracted parasitics of SS, TT and FF

For a flat check of the chip, or of the scan shift mode, time the netlist
with the SDC of the mode and the SPEF of the corner. Each SDC is written
by OpenSTA from the flow's constraints once the tree is built, so it
gives every port budget with the register that it counts from
(``-reference_pin``) and reads with the netlist and the kit's Liberty
files alone. The register is chosen at SS. The three SPEF files are one
extraction, because the kit has one set of extraction rules.

Each model is written in an OpenSTA session of its own, with only its
corner's Liberty files loaded, from the functional SDC without the ports'
driving cells. ``write_timing_model`` would otherwise count the driver's
delay into every arc, and your own driver would add it again. Each input
is given instead the slew that ``BUFx4_ASAP7_75t_R`` gives it at that
corner, so the arcs are right for a driver of that strength. The models
hold no derate and no clock uncertainty, so apply your own.

``make views-check`` compares the models with the routed database at each
corner (physical design notes, section Checking the views). On flow run
16's database every one of the 559 ports agreed within 3.9 ps at SS, 3.4 ps
at TT and 3.0 ps at FF, and the clock pins' capacitance in the models
equals the routed figure (``core_clk`` 2.495, 2.690 and 2.989 fF,
``fabric_clk`` 9.184, 9.379 and 9.678 fF at SS, TT and FF). The LEF check
passed every item: the outline, 561 pins with none different, the 64 M7
bands open, and M1 to M7 covered elsewhere. On flow run 13's database, in
the first outline, the models agreed within 3.8 ps at SS, 3.3 ps at TT and
2.9 ps at FF.

The block's hold slack at FF is +5.0 ps inside it in flow run 19, the
ECO stage's hold margin, at the scan input of
``g_worker[1].u_worker.datapath_z.update_p11_q[9]``. Flat timing of a top with the block's netlist and
SPEF can read hold inside a block a few picoseconds worse than the block
alone, so time the column flat once more with your own clock tree and
channel wires before tape-out, or keep your own margin on the block's
internal hold.

``make column-timing`` (``scripts/column_timing.tcl``) times a column of
nine instances flat in OpenSTA, one corner in a session, from the views'
netlist with the views' SPEF read under each instance's path. The event
marker is chained from each instance's outputs to the next one's inputs
with no wire between them, and each instance's clock pins are driven from
a top port of their own through the SDC's driving cell, so that the nine
clocks are ideal and equal at the pins. The clocks, uncertainties,
derates and case analysis are those of the functional SDC; the other
ports carry no budget, so only paths inside the instances and across the
marker joints are timed. ``COLUMN_INSTANCES=1`` gives the block alone on
the same files. On flow run 19's views it read:

.. list-table:: Flat column of nine instances (flow run 19's views, ``make column-timing``)
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - setup slack inside each instance
     - +9.37
     - +261.31
   * - hold slack inside each instance
     - +20.37
     - +5.00
   * - setup slack across each marker joint
     - +444.04
     - +682.39
   * - hold slack across each marker joint
     - +305.55
     - +164.51

Every instance read the same slack, so this column, with its clock pins
equal, costs no internal margin. The worst hold inside each instance is
at the scan input of ``g_worker[1].u_worker.datapath_z.update_p11_q[9]``,
at the ECO stage's hold margin. The joint figures are the room that your clock skew
between neighbours and the channel wire may take. Not modelled: your
clock tree and its skew, the channel wires, and the top's supply.

Estimates and open points
-------------------------

The kit gives the SRAMs typical views only. The SDCs derate the SRAM cells
by 10%, and the block's setup closure (+9.4 ps at SS in flow run 19)
rests on that. No port path passes through an SRAM. The power and IR figures
use the specification's SRAM power (1.5 mW for each 256x64 SRAM, 2.5 mW
for the 256x128 and 64x256 SRAMs, 1.2 mW for each 128x64 register file)
and activity from a simulation without cell delays, so they are estimates
as well.

Flow run 13, in the outline fixed at RTL freeze, missed one target of
the project's own: routed utilization was 65.1% against the project's
bound of 60.0%. In the second outline, run 14 routes at 58.1% and runs 15
and 16 at 58.0%, and all three meet it.

Flow runs 10 and 12 missed hold at FF by 0.3 ps on one internal scan
input, and run 12's final netlist failed the gate-level runs from random
starts in the power-up case of the AHB-Lite slave. Runs 13 and 14 carry
the RTL of commit 917fc0b, which clears that case in the reset (section
Resets), and pass both. Run 15 carries the RTL of commit e6a87bf, with
the first reset and crossing mends, and run 16 the RTL of commit c71293f,
with the first transfer after each side's own reset only acknowledged
(section Resets). Runs 18 and 19 carry the RTL of commit c321072, which
keeps the core's values across a fabric reset alone until the slave's
next transfer (section Resets). Run 19 repairs run 18's layout in its
ECO stage, and its views are the ones in the release folder ``views/``
(commit 9afc2bd). Use them, in the second outline. The figures on this
page that a table gives to run 16 were not measured again on runs 18 and
19, whose records give their own; those of runs 14 to 16 have crossing
faults that later mends remove, and those of earlier runs the first
outline's size and pins.

On run 16 the 14 timing exceptions reach 844 endpoints, as on run 15,
against 828 on run 14. The RTL of runs 15 and 16 adds synchronizers, a
wait counter and flops at the crossing; which of the new endpoints came
under the exceptions was not traced.
