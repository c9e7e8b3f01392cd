Physical design
===============

Snowdrop-KFS is hardened as one flat ASAP7 macro with eight SRAMs. The die
is 196.56 um wide and 294.84 um tall, routes signals on M2 to M7 and leaves
a third of M7 to the chip. Seeds and stubs enter on the west edge, tracks
leave on the east edge, and the AHB-Lite slave, the clocks, the resets and
the scan ports sit on the south edge. The flow is OpenROAD-flow-scripts
with the settings in ``flow/config.mk`` and ``flow/settings/`` and the
hooks in ``flow/``, and it is run from the top Makefile (see Running the
flow).

Outline
-------

The outline is sized from the synthesized netlist at 53% utilization,
with every flop counted at the area of the scan flop that replaces it and
the SRAMs counted at their LEF size. ``flow/floorplan.py size`` does the
arithmetic from Yosys's cell report, and ``make outline`` prints it for
the present synthesis. The figures below are for the RTL of commit
917fc0b.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells after synthesis (150,852 cells)
     - 21,423
   * - scan flops over plain flops
     - 2,001
   * - SRAMs (four 256x64, one 256x128, one 64x256, two 128x64)
     - 6,331
   * - total
     - 29,755
   * - core needed at 53%
     - 56,142

The die width ``W`` follows from a core of ``(W - 2m)(1.5 W - 2m)`` with a
core margin ``m`` of 2.16 um, which holds the pins. ``W`` is rounded to a
multiple of 2.16 um (40 placement sites), so that the height ``1.5 W`` is a
whole number of row pairs (12 rows for each step). This gives a die of
196.56 x 294.84 um and a core of 192.24 x 290.52 um (55,850 um2), at 53.3%.
One width step moves the utilization by about 1.2 points at this size,
which is the tolerance of the starting-utilization check (section
Checking the layout). These numbers are set in ``DIE_AREA`` and
``CORE_AREA`` of ``flow/settings/floorplan.mk``.

The first outline, 185.76 x 278.64 um, was sized the same way from an
early synthesis of the full design (139,631 cells, 26,589 um2 with the
scan flops and SRAMs, 53.4% of its 49,773 um2 core). The changes
to the RTL after freeze (the screen ring, the stub regions and the kept
register copies) took the same outline to 59.8% at the start and 65.1%
after routing (flow run 13), so the outline was sized again for the RTL
of commit 917fc0b. The RTL did not change.

Floorplan
---------

The SRAMs are placed by ``flow/floorplan.py plan``, which finds them by
master name and tells the four stub banks apart by the layer index in
their instance names. Every SRAM has its pins on its west edge on M4 and
blocks M1 to M4, so no SRAM is rotated. A mirrored SRAM (MY) faces its
pins east.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - Orientation
     - Lower left (um)
   * - stub bank, layer 0
     - ``u_front.g_layer[0].u_stub_intake.u_bank.u_macro``
     - MY
     - 2.160, 17.280
   * - stub bank, layer 1
     - ``u_front.g_layer[1].u_stub_intake.u_bank.u_macro``
     - MY
     - 2.160, 90.720
   * - stub bank, layer 2
     - ``u_front.g_layer[2].u_stub_intake.u_bank.u_macro``
     - MY
     - 2.160, 162.000
   * - stub bank, layer 3
     - ``u_front.g_layer[3].u_stub_intake.u_bank.u_macro``
     - MY
     - 2.160, 235.440
   * - seed queue
     - ``u_front.u_seed_intake.u_queue.u_macro``
     - R0
     - 63.504, 105.840
   * - parked store
     - ``u_store.u_sram.u_macro``
     - R0
     - 117.072, 123.120
   * - reorder buffer
     - ``u_reorder.u_high.u_macro``
     - R0
     - 185.760, 112.320
   * - reorder buffer
     - ``u_reorder.u_low.u_macro``
     - R0
     - 185.760, 149.040

The placement follows the data flow from west to east. The west column
holds the stub banks against the core's west edge, one in each quarter of
the core height from layer 0 in the south, with their pins facing the
intake and screen logic east of them and each bank beside its own stub
port. The centre band, at mid-height, holds the seed queue with its pins
west, towards the seed intake that writes it and the stub screen that
reads it, and the parked store with its pins west, towards the dispatch
arbiter and the issue register. The two reorder buffer register files
stand against the east edge about the middle, pins west, beside the track
port. In the first outline the seed queue faced east, away from both of
its users: at global placement of this outline in that orientation, 1,978
of the 2,126 cells on its signal pins lay west of it.

The width between the columns and the centre band's SRAMs is shared out
among three channels by the SRAM pins that face them (the LEF's pins,
supply pins included).

.. list-table::
   :header-rows: 1

   * - Channel
     - Holds
     - SRAM pins faced
     - Share
     - Width (um)
   * - front end, west of the seed queue
     - stub intakes, stub screen, seed intake
     - 833 (stub banks 564, over the whole height, and seed queue 269)
     - 1.2
     - 44.6
   * - dispatch, between the seed queue and the parked store
     - dispatch arbiter, crossbar, issue register
     - 523 (parked store)
     - 1.0
     - 36.8
   * - reorder, east of the parked store
     - reorder buffer, track output, event marker
     - 424 (two register files)
     - 0.95
     - 35.4

In the first outline the three channels were equal at 35.5 um, and flow
run 13 routed them with no overflow (M2 42.7%, M3 51.9% of the global
router's capacity). The reorder channel keeps about that width, because
its logic has not changed, and the front-end channel, which faces the
most pins and holds the front end (about 26,000 cells), takes the largest
share of the rest. The worker bands fill the core south and north of the centre
band, 103.7 um deep south of the seed queue and 102.8 um north of it,
8.6 and 7.6 um deeper than in the first outline, and the
placer is left to arrange them, since the workers have no SRAM. Run 13's
database is not kept, so its congestion map could not be read again; the
channels are judged by this outline's own global routing (runs record).

Macro origins are snapped to 0.432 um in x and 2.16 um in y from the core
corner, which puts every SRAM pin on an M4 track and every SRAM's lower
edge on a row boundary. The register files stand 0.28 um inside the core's
east edge, the nearest grid point, so that the M5 strap over their west
edges lies wholly on them and keeps its vias to their supply bars. The
SRAM heights are not whole rows, so their upper edges fall inside a row,
which the keep-out covers. Each SRAM has a keep-out of 2.16 um (eight
rows) on every side. The rows are cut there (``MACRO_ROWS_HALO_X`` and ``_Y``), and the
SRAM power grid uses the same halo. The two register files stand 3.12 um
apart, so their keep-outs overlap and no row runs between them.

Spare cells
-----------

``flow/spare_cells.tcl`` adds spare cells for a later metal-only ECO after
global placement, before the placement repair. They stand in 24 clusters,
centred on the middle of each tile of a 4 x 6 grid over the core, each
laid out in one row. A cluster that reaches into an SRAM's keep-out is
moved west of it by its own length and 1 um. Each cluster holds 12
cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count per cluster
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gates
   * - ``INVx2``, ``BUFx2``
     - 2, 1
     - inverters and a buffer
   * - ``AO22x1``, ``AOI22x1``
     - 1 each
     - a multiplexer with an inverter on the select, since the kit has no
       multiplexer cell
   * - ``SDFHx1``
     - 2
     - scan flops
   * - ``TIELOx1``
     - 1
     - the tie cell that holds every input of the cluster low

The gates and the tie cells, and the tie nets, are ``dont_touch``, so that
no repair of the placement, clock tree, routing or ECO stages resizes,
moves into a path or buffers them. They are joined to the supplies before
the flag is set, because ``global_connect`` skips a ``dont_touch`` cell
(ODB-0383, which every later ``global_connect`` prints for them). The
flops are left free, because a ``dont_touch`` flop stops the clock tree
builder (ODB-0370). They are scan flops with their clock on ``core_clk``,
their scan enable on ``scan_enable`` and their data input on the tie, so
the tree and the scan enable tree reach them and the chains take them
like any register, and full scan holds. The other outputs are left open.
The flow writes the clusters with their places to ``spare_cells.txt`` in
the placement reports, 288 cells in all. On a copy of this outline's
globally placed database, the step and a detailed placement left no
supply pin of a spare cell without a net.

Pin plan
--------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Pitch
   * - ``stubN_valid``, ``stubN_ready``, ``stubN_last``, ``stubN_data``
     - west
     - M6
     - centred on bank N (y 32.5 to 43.9, 105.0 to 117.3, 177.2 to 188.6,
       250.5 to 262.9)
     - 3 tracks
   * - ``seed_valid``, ``seed_ready``, ``seed_last``, ``seed_data``
     - west
     - M6
     - mid-height, y 134.6 to 161.0
     - 3 tracks
   * - ``track_valid``, ``track_ready``, ``track_last``, ``track_data``
     - east
     - M6
     - mid-height beside the reorder buffer, y 136.1 to 158.5
     - 3 tracks
   * - ``ahb_*``
     - south
     - M5
     - x 50.5 to 68.9, below the configuration unit
     - 4 tracks
   * - ``fabric_rst_n``, ``fabric_clk``, ``core_clk``, ``core_rst_n``
     - south
     - M5
     - x 97.5 to 98.7, ``core_clk`` at the middle (98.268)
     - 8 tracks
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x 133.5 to 140.2
     - 4 tracks
   * - ``event_sync_in``, ``event_number_in``
     - south
     - M5
     - x 167.244 to 168.780, in the middle of the reorder channel
     - 4 tracks
   * - ``event_sync_out``, ``event_number_out``
     - north
     - M5
     - the same x as the south pins, bit for bit
     - 4 tracks

The west and east pins are on M6, because the stub banks and the register
files block M4 at those edges and the stub and track pins lie over them.
The south and north pins are on M5. Every pin sits on its layer's track,
0.1 um or more from any supply strap of that layer, so that its wire can
leave the edge on its own track. Buses run from bit 0 at the south (west
edge) or the west (south edge). Each event marker output has exactly the
x of its input, so abutting instances chain the marker on one M5 track.

M7 reservation
--------------

The chip reserves 16 of every 48 M7 tracks for buses that cross the array.
Counted from the die's west edge, the M7 tracks (pitch 64 nm, first track
at 16 nm) form periods of 48, and the first 16 tracks of each period are
reserved. Band ``k`` therefore covers x from ``3.072 k`` to
``3.072 k + 0.992`` um (the tracks' wire edges) over the whole die height,
64 bands in all across the 196.56 um width (``k`` from 0 to 63, the last
from 193.536 to 194.528 um). Because the bands are counted from the west edge, stacked
instances line them up. Each band is a signal routing obstruction on M7,
and no supply strap enters it. The LEF abstract must show the bands free
of obstruction, so these blockages must be left out when the abstract is
written.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - VDD to VSS spacing (um)
     - Pitch (um)
     - Offset from the core edge (um)
   * - M1
     - rails on the rows
     - 0.018
     -
     - 0.54
     - 0
   * - M2
     - rails over M1 (followpins)
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - vertical straps
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - horizontal straps
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - vertical straps, the block's supply pins
     - 0.544
     - 2.528
     - 6.144
     - 2.704

The M7 straps alternate VDD and VSS from one reserved band to the next.
Each one starts 0.528 um east of the band to its west and ends 1.008 um
west of the band to its east (the VSS strap of the second period spans x
4.592 to 5.136 um in flow run 6's database), so one strap of 0.544 um (the
widest in the layer's width table) takes about 9 of the 32 free tracks of
its period. The chip's M8 straps feed the block where they cross these M7
straps, at the M8 pitch that the integration notes give. On this outline
there are 31 VDD straps (x 7.936 to 192.256 um) and 31 VSS straps (x 4.864
to 189.184 um), and the M8 rows, VDD at y = 10.8 + 21.6 n um (14 rows, to
291.6) and VSS at y = 21.6 + 21.6 n um (13 rows, to 280.8), cross them at
434 VDD and 403 VSS feed points. ``make power-sources`` writes these
points from the floorplan's grid into the sign-off power table
(``signoff/snowdrop_kfs.power.toml``, which says that it is generated).
The vias from M6
to M7 are cut 80 nm apart (``-cut_pitch``), because pdngen's default array
puts them 34 nm apart against the V6 rule of 45 nm.

The SRAMs' supply pins are M4 bars. The core grid's M5 straps run over
every SRAM, and an SRAM grid joins them to the bars with M4 to M5 vias.
Where an M5 strap overlaps an SRAM edge by less than a via, pdngen leaves
that crossing out (warning PDN-0110, 308 crossings at the stub banks' east
edges and the register files' west edges). Every bar still has vias on the
other straps.
``check_power_grid`` runs after the grid is built and after placement, and
stops the flow on a supply shape or cell that the grid doesn't reach.

Clocking plan
-------------

``core_clk`` enters at the middle of the south edge, and ``fabric_clk`` one
pin west of it. A BUFx16f beside the ``core_clk`` pin drives the trunk,
which runs north to the centre of the core, and the tree builder's H-tree
with sink clusters covers the worker bands and the centre band below it.
The SRAM clock pins are taken off the tree before clock tree synthesis
and joined to the nearest leaf of the register tree after it, so that
they are not balanced on a separate macro tree. Each leaf that they join
gets a second buffer of the leaf buffer's cell, on the same input net and
at the same place, that drives only the SRAM pins
(``flow/sram_clock_join.tcl``): the SRAMs keep the flops' depth in the
tree, and the leaf buffer, sized for its flops, no longer drives the wire
to the SRAM. In flow run 9, where the SRAM pins shared the leaf, two flops
of the reorder buffer's leaf read 63.9 ps of clock slew at TT against the
60 ps limit. The flow estimates clock
wires with M5's resistance and capacitance (``set_wire_rc -clock -layer
M5`` in ``flow/parasitics.tcl``), because the platform's default assumes
the thin layers. The targets are an insertion delay of at most 350 ps at
every flop and a skew within 80 ps, at every corner.

The clock gates are the kit's ICG cell. The RTL's own ``clock_gate``
wrappers give 96, and synthesis adds one for each group of at least 8
flops that share an enable, 247 in all. Every gate has its test enable on
``scan_enable``. Before the tree is built, each gate is sized to ICGx3 in
SLVT and copied for each group of at most 10 of its flops whose bounding
box spans at most 20 um in width and height together
(``flow/clock_gate_split.tcl``). Each copy stands at its group's centre
and drives its flops directly, and the tree builder leaves the gated nets
alone and does not delay the free flops to match the gates. The five gates
that synthesis put behind the crossbar's issue gate take the free clock
instead, with their enable joined to the issue gate's by an AND gate.
The record of flow run 4 shows why: the stock balancing put
chains of up to six delay buffers on every branch and left the latest
flop at 455 ps.

Constraints
-----------

There are two modes, each with its own SDC. Both are in ps and fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - ``core_clk``
     - ``fabric_clk``
     - ``scan_enable``
   * - functional
     - ``flow/snowdrop_kfs.func.sdc``
     - 1039.6 ps
     - 4000 ps
     - held at 0
   * - scan shift
     - ``flow/snowdrop_kfs.shift.sdc``
     - 10000 ps
     - 10000 ps
     - held at 1

The setup uncertainty is 31 ps on ``core_clk`` and 125 ps on
``fabric_clk``, and the hold uncertainty is 10 ps on both. Cells and nets
are derated by 5% early and late, and the SRAMs' cells by 10%, because the
kit gives them a typical view only. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Port delays count from
the mean clock arrival at the registers (``at_mean_arrival``), so they stay
right once the tree is built. Each SDC sets ``::clock_tree_built`` to 0
unless the caller has set it, and propagates the clocks when it is 1.

The functional port budgets, and what they leave inside the block for the
register next to each pin, are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ps)
     - Inside, less uncertainty (ps)
   * - ``seed_*``, ``stub*`` (inputs and the ready outputs)
     - ``core_clk``
     - 470
     - 538.6
   * - ``track_*`` (outputs and ``track_ready``)
     - ``core_clk``
     - 520
     - 488.6
   * - ``event_*``
     - ``core_clk``
     - 380
     - 628.6
   * - ``ahb_*``
     - ``fabric_clk``
     - 2100
     - 1775
   * - ``scan_in``, ``scan_out`` (chains 0 to 14; chain 15)
     - ``core_clk``; ``fabric_clk``
     - 30% of the period
     - 696.7; 2675

The event marker's 628.6 ps must carry the marker from the south edge to
its register and on to the north edge, about 147 um each way. The AHB-Lite ports
have 1775 ps for the address decode and the zero-wait read data. In the
shift mode every port has 30% of the 10 ns period (3000 ps) outside.
Minimum delays are 0 everywhere.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0 scan_enable``
     - functional
     - scan shift is off in functional mode, and the shift mode times the
       scan paths
   * - ``set_case_analysis 1 scan_enable``
     - shift
     - every flop takes its scan input
   * - ``set_max_delay 1039.6 -ignore_clock_latency`` between ``core_clk``
       and ``fabric_clk``, both ways, with ``set_false_path -hold``
     - both
     - the configuration crossing is a qualified bus under a toggle
       handshake whose request and acknowledge pass two-stage
       synchronizers, so each path needs a bound on its data delay and no
       hold check
   * - ``set_max_delay 1039.6 -ignore_clock_latency -from`` the reset ports,
       with ``set_false_path -hold``
     - both
     - ``core_rst_n`` and ``fabric_rst_n`` are asynchronous and pass a
       two-stage synchronizer in their own domain; the zero input delay
       only names that domain

No path is declared false in full, and there are no clock groups.

OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
the shift mode the flow's own timer leaves the gated registers untimed.
Sign-off times them, and the shift mode is judged there.

Scan
----

Synthesis maps every register to a plain flop (``DFFHQNx*``), with
``DFFHQx4`` excluded. Before floorplanning, ``flow/scan_swap.tcl`` replaces
each one by the kit's scan flop of the same drive and flavour
(``SDFHx*``, QN output only, so the chains will invert), with SE on
``scan_enable`` and SI tied to the flop's own QN until the chains are
stitched. The first stage of each synchronizer keeps its plain flop, so that
no chain starts or ends on it. They are found by name (``SYNC_FIRST_STAGE``
matches the ``first`` register of every ``sync_cell`` instance, six in
all). The same script joins the test enable of the clock gates that
synthesis added to ``scan_enable``. A flop with no scan twin stops the
flow.

``flow/scan_stitch.tcl`` stitches the chains at the start of the clock
tree stage, once the clock gates are split. The core flops are cut by x
into 15 strips of equal count, and each chain runs north through the west
half of its strip and back south through the east half, so that both ends
lie near the scan pins. Within each half the flops of one clock gate copy
are kept together in the chain, because a shift between two flops of one
gate copy sees almost no clock skew. On run 6's placement this took the
clock tree stage's hold repair from 4,955 endpoints and 2,355 hold
buffers to 2,576 endpoints and 1,014 buffers, with setup unchanged (a
trial of the clock tree stage alone, commit of this change). In run 6,
4,256 of the 5,154 chains of hold buffers had ended on a scan input.
Each scan port has a buffer placed at its pin, so that the port's own net
stays short and the Liberty models can describe it.

``flow/scan_enable_tree.tcl`` buffers ``scan_enable`` before the placement
repair: a leaf buffer for each 5.4 um tile of the core, a column buffer for
each column of tiles, and a root buffer at the pin (34 columns and 1,447
tiles on flow run 9's global placement). Up to flow run 8 the clock tree
stage built this tree, so the placement repair saw 27,822 loads on the
port's net, and estimated that net's parasitics again after each flop it
resized. On run 9's global placement the repair had passed 136,000 of its
142,703 driver nets after 80 minutes when it was stopped, and with the
tree built first it ended in 1,000 s (run 8: 7,028 s).

Flow settings
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - all
     - ``ASAP7_USE_VT = LVT RVT SLVT``
     - LVT first gives LVT flops, clock buffers and tie cells; RVT and SLVT
       are there for the mapper and the repairs
   * - all
     - ``CORNERS = slow fast`` with the WC and BC lists and the SRAM views
       in both
     - repairs see setup at SS and hold at FF
   * - all
     - ``DONT_USE_CELLS`` on make's command line, adding ``DFFHQx4`` and
       dropping the platform's ``SDF*`` and ``ICG*``
     - the platform overwrites the variable, ``DFFHQx4`` has no scan twin,
       and repair may then size the scan flops and clock gates
   * - all
     - ``LAYER_PARASITICS_FILE``
     - the clock wire estimate on M5
   * - synthesis
     - ``CORNER = WC``
     - maps at the slow corner (the platform's default is the fast one)
   * - synthesis
     - ``SYNTH_SCRIPT = flow/synth.tcl``
     - adds ``clockgate`` before flop mapping, keeps each worker whole until
       it is mapped, and leaves out the adder map
   * - synthesis
     - ``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``
     - the stock full-adder map is slower at this clock
   * - synthesis
     - ``SYNTH_KEEP_MODULES = kalman_worker*``
     - flat synthesis merged the four workers' phase registers into one
       flop, whose fanout made paths of 2.8 ns at global placement
   * - floorplan
     - ``DIE_AREA``, ``CORE_AREA``
     - the outline above
   * - floorplan
     - ``PRE_FLOORPLAN_TCL``, ``FOOTPRINT_TCL``, ``MACRO_PLACEMENT_TCL``,
       ``PDN_TCL``
     - scan swap, pins and M7 bands, SRAMs, power grid
   * - floorplan
     - ``REMOVE_ABC_BUFFERS = 1``
     - ABC buffers a large fanout as a chain of ``BUFx2`` cells with ten
       loads each, up to 14 deep, which repair doesn't undo
   * - floorplan
     - ``MIN_ROUTING_LAYER = M2``, ``MAX_ROUTING_LAYER = M7``
     - M1 carries only the rails; M8 and M9 are the chip's
   * - placement
     - ``PLACE_DENSITY = 0.60``
     - the cells fill 49% of the free core on average, and the rest leaves
       room for repair buffers and the clock tree
   * - placement
     - ``GPL_TIMING_DRIVEN = 0``
     - the timing-driven placer rebuffers every net inside its loop and did
       not finish one pass in 15 minutes at 72,000 cells; timing is repaired
       after global placement instead
   * - placement
     - ``POST_RESIZE_TCL``
     - setup repair at SS after the electrical repair, on the worst fifth of
       the failing endpoints and in at most 500 passes, which took 27
       minutes; the clock tree stage repairs again
   * - placement
     - ``POST_DETAIL_PLACE_TCL``
     - the supply and constraint checks, cell counts and the timing report
       (``3_place_timing.rpt``)
   * - placement
     - ``SKIP_REPORT_METRICS = 1``
     - the stock metrics take minutes a stage at this size
   * - clock tree
     - ``PRE_CTS_TCL = flow/cts_prepare.tcl``
     - clock gate sizing and splitting, scan stitching, SRAM clock pins
       taken off the tree (see Clocking plan and Scan)
   * - clock tree
     - ``POST_CTS_TCL = flow/cts_finish.tcl``, ``SKIP_CTS_REPAIR_TIMING = 1``
     - the port buffer and the SRAM clock pins joined to the tree, the
       constraints read again with the built tree, then slew and load
       repair, setup repair and hold repair with the delay cells freed, to
       a 5 ps margin (``HOLD_SLACK_MARGIN``), all on placement parasitics
   * - routing
     - ``PRE_GLOBAL_ROUTE_TCL = flow/route_prepare.tcl``
     - nets named like an instance are renamed, which Verilog forbids
   * - routing
     - ``POST_GLOBAL_ROUTE_TCL = flow/route_repair.tcl``,
       ``SKIP_INCREMENTAL_REPAIR = 1``
     - slew, load, setup and hold repaired on global-route parasitics,
       setup to a 30 ps margin (``ROUTE_SETUP_MARGIN``) and hold to 5 ps
       (``ROUTE_HOLD_MARGIN``), without buffer removal; placement
       parasitics read run 5's routed setup 86 ps too well, global-route
       parasitics 15 ps (record of run 6)
   * - routing
     - ``PRE_DETAIL_ROUTE_TCL = flow/route_gcells.tcl``,
       ``ROUTE_GCELL_DBU = 1140``
     - detailed routing on gcells twice the global router's, which holds
       the router's memory within the machine's (see Detailed routing
       memory)
   * - ECO
     - ``flow/settings/eco.mk``, ``flow/eco_repair.tcl``,
       ``flow/eco_route.tcl``
     - the repair of what the finished design still misses, on its
       extracted parasitics, in two rounds (see ECO stage)

Running the flow
----------------

The top Makefile includes ``flow/flow.mk``. Its targets build under
``build/flow/`` with eight threads:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - ``1_synth.odb``, and a failure if the SDC names an object that
       doesn't exist
   * - ``make floorplan``
     - the outline, scan flops, pins, M7 bands, SRAMs, taps and the power
       grid (``2_floorplan.odb``)
   * - ``make place``
     - global placement, electrical and setup repair, detailed placement
       (``3_place.odb``, named ``PLACED_ODB``)
   * - ``make cts``
     - scan chains, the clock tree and the repairs after it
       (``4_cts.odb``)
   * - ``make route``
     - global routing, the repair on its parasitics, detailed routing and
       fill cells (``5_route.odb``)
   * - ``make finish``
     - extraction, the final report and the GDS (``6_final.odb``,
       ``6_final.gds``)
   * - ``make eco1``
     - the ECO's first round on the finished design: repair, placement,
       routing, extraction and GDS (``eco/6_final.odb``,
       ``eco/6_final.gds``)
   * - ``make eco-repair``
     - the ECO's second round's repair and placement on the first round's
       result (``eco2/eco_repaired.odb``)
   * - ``make eco``
     - the second round's routing, extraction and GDS
       (``eco2/6_final.odb``, ``eco2/6_final.gds``)
   * - ``make signoff``
     - everything above, then the views, then ``signoff`` with the
       project's own checks beside it, and the view checks after it, on
       the ECO's results
   * - ``make views``
     - the hand-off views of ``FINAL_ODB`` (by default the ECO's
       ``6_final.odb``) in ``build/views/``
   * - ``make views-check``
     - the views, then the LEF and model checks (section Checking the
       views)
   * - ``make outline``
     - the outline that the present synthesis needs

``make placed-image`` draws the placed design into ``runs/placed.png``,
and ``make routed-image`` the routed design into ``runs/routed.png``.

Detailed routing memory
~~~~~~~~~~~~~~~~~~~~~~~

The detailed router cuts the die into workers seven gcells square and
routes them in four interleaved quarters, in batches of about 1,024
workers. In the trials below its memory grew steadily through each
quarter or batch and fell back at its end: the router keeps each
worker's data, routing grid and halo included, until the batch is done,
so its memory follows the area that a batch's workers and their halos
cover. On the global router's gcells of 570 database units (0.57 um) a
quarter is one batch, and the first quarter of the first pass held 35.3
GiB on flow run 18's global route; the whole routing of run 17 peaked
at 45.9 GiB. The machine of run 18 has 47.2 GiB and no swap.

``flow/route_gcells.tcl`` sets the gcell grid to ``ROUTE_GCELL_DBU``,
1140 units, before detailed routing (``PRE_DETAIL_ROUTE_TCL``) and
before each ECO round's routing. The workers are then four times as
large and a quarter as many, and less of the die lies in two workers'
halos. The global router's guides are kept, and the detailed router
widens each to the coarser gcells that it touches. The grid is set
after global routing and its repair, and the ECO repair's incremental
global routing leaves the global router's gcells in the database again:
in run 18 the script set 1140 units anew before ECO round one's
routing.

Trials on run 18's global route, with 12 threads and jemalloc, each
stopped during the first pass (resident memory sampled every 10 s):

.. list-table::
   :header-rows: 1

   * - Gcell, units
     - Workers in a quarter
     - Memory held
   * - 285
     - about 3,660, routed in batches of about 1,024
     - 24.2 GiB in the first batch, 30.1 GiB in the second
   * - 570 (global router's)
     - about 906
     - 35.3 GiB at the end of the first quarter
   * - 855
     - about 412
     - 26.4 GiB, the most in the first two quarters
   * - 1140
     - about 231
     - 22.1 GiB, the most in the first three quarters

In flow run 18, on gcells of 1140 units, the route stage's detailed
routing took 79 minutes with its pin access, on 12 threads, and peaked
at 25.8 GiB (27,073,300 KiB in its log). Its violations fell from
52,642 after the first pass to 8,521, 8,103, 378, 70, 3, 3 and 0, and
it left 1,037,106 um of wire and 1,711,941 vias. Run 17, the same RTL
on the global router's gcells, had 54,781 violations after the first
pass and none after the eighth, with 1,041,997 um of wire and 1,779,254
vias.

Each ECO round's routing runs the router over the whole die. In run 18
it peaked at 25.1 GiB in round one and 25.0 GiB in round two, and each
round routed in one attempt.

The route stage and each ECO round's routing stop before the router
starts unless memory and swap together hold ``ROUTE_MEMORY_GIB``
(``flow/flow.mk``), both read in GiB from ``/proc/meminfo``. It is 29
GiB, about a tenth over run 18's larger peak. ``make route-memory``
runs the check alone; with the need raised above the machine's, it
fails::

    $ make route-memory ROUTE_MEMORY_GIB=48
    route: memory and swap hold 47.2 GiB, and the detailed router needs 48 GiB
    make: *** [flow/flow.mk:63: route-memory] Error 1

ECO stage
---------

The ECO stage repairs what the finished design still misses, on the
parasitics of its routed wires, and routes again only the nets that lost
their wires. It runs in two rounds of the same two steps. Round one reads
``6_final.odb`` and ``6_final.spef`` of the flow's variant (``base``) and
writes the variant ``eco``; round two reads round one's routed and
extracted result and writes the variant ``eco2``
(``build/flow/results/asap7/snowdrop_kfs/eco2/``). Neither round changes
the database that it reads. Each writes its results under the names that
the finishing stage uses, so sign-off and the project's checks read any of
them by changing only the variant. ``make signoff`` judges ``eco2``; you
judge round one's result with ``-D variant=eco`` and the finished design
before the ECO with ``-D variant=base``.

Round two exists because a round's repair reads the nets that it changes
from their global routes until its routing step extracts them. In flow
run 10, round one read +5.0 ps of hold at FF with its 5 ps margin on the
path into the scan input of ``u_arbiter.g_parked[23].entry[7]``, and the
routed, extracted result read -0.3 ps there (record of run 10). Round two
repairs such a loss on extracted parasitics, and changes only the few
nets that it touches, whose own estimate is then the only one left.

Each step is stamped by the content of its inputs, as the other stages
are. The repair step (``flow/eco_repair.tcl``, log
``7_1_eco_repair.log``) does the following:

#. It removes the fill cells, opens an incremental global route on the
   guides stored in the database, reads the functional constraints with
   the scan enable free, as the clock tree stage does, and reads the SPEF
   of the variant before it for the slow and the fast corner. The step
   never extracts, because extraction rewrites the wires that it reads.
   The nets that the repair changes are estimated from their global
   routes in round one and from placement in round two
   (``ECO_ESTIMATE``).
#. It repairs slew and load with ``repair_design``.
#. It cuts the load pins of each signal net that the slew repair left
   with a load pin over its limit less ``ECO_SLEW_MARGIN``, read from the
   slew check's worst 2,000 pins, into groups, and puts an
   ``ECO_SLEW_SPLIT_BUFFER`` at each group's centre with ``insert_buffer
   -load_pins`` (cells ``eco_slew_*``). The pins are cut in halves along
   the longer side of their bounding box, as the clock gate split cuts a
   gate's flops, until each group has at most ``ECO_SLEW_SPLIT_LOADS``
   pins and a width and height that add up to at most
   ``ECO_SLEW_SPLIT_SPAN_UM``. A net whose pins make one group is left as
   it is. ``repair_design`` buffers a net by its own estimate of the net's
   wires, so it leaves a net whose slew comes from routed wire resistance
   that the estimate does not read: in flow run 18 the test enable net of
   the stub screen's seed clock gates, 43 pins over 22 by 58 um fed from
   one end, read 22 ps at its driver and up to 324 ps at its far pins on
   extracted parasitics, against the 320 ps limit, and both rounds' repair
   left it.
#. It repairs setup at SS and hold at both corners,
   with the delay cells freed for hold. Buffer removal is left out,
   because the incremental global router loses the merged nets
   (GRT-0013). Pin swaps are left out too, because every swap that the
   repair tries takes the wires off its nets, even when it is undone.
#. It lists, before the hold repair, the endpoints below the hold margin
   on the extracted parasitics. After the hold repair, each of them whose
   worst hold path passes no cell that the hold repair added gets a delay
   cell at its pin with ``insert_buffer -load_pins``: the first of
   ``ECO_HOLD_CELLS``, longest delay first, that leaves the endpoint's
   setup slack at ``ECO_HOLD_CELL_SETUP_MARGIN`` or more, tried in place with
   ``replace_cell``. Where even the last one breaks setup, the cell is
   taken out again and the miss is left as it is. The hold repair can take
   the wire off a net and leave the net as it was; the net is then timed
   from its estimate, which can read the path slower than extraction, so
   that the repair counts the endpoint met and adds nothing (flow run 12,
   below). The first form of the step (commit f8cd417) gave every such
   endpoint an ``HB4xp67`` where its setup slack was at least 60 ps; in
   flow run 13 that took the setup slack at SS of the whole design from
   +7.4 to -64.2 ps, on register file write data inputs that had 61.6 and
   75.6 ps of setup slack, because the cell's delay at SS is far above
   60 ps there.
#. It locks every cell that the repair left alone and legalizes the new
   and resized cells around them.
#. It destroys the wires of every net whose pins changed or whose cells
   were added, moved or given another footprint, and of every net in the
   remaining violations of the router before it (``5_route_drc.rpt`` of
   ``base`` for round one, ``eco_route_drc.rpt`` of ``eco`` for round
   two), and closes the incremental global route, which gives those nets
   new guides.
#. It lists in ``eco_rerouted_nets.txt`` every signal net that has lost
   its wires and every new net. The list is read from the database,
   because the timing repair can also take the wires off a net that it
   left unchanged in the end.

The routing step (``flow/eco_route.tcl``, logs ``7_2_eco_route.log`` and
``7_2_eco_detailed_route.log``) reads ``eco_repaired.odb`` and runs the
detailed router over the kept wires, which routes the listed nets and
leaves the other wires in place. It then fills, connects the supplies and
writes ``6_final.odb``, ``6_final.sdc``, ``6_final.v`` and ``6_final.def``
before it extracts ``6_final.spef`` and reports the timing. ORFS streams
``6_final.gds`` from the DEF. A later functional or metal-only ECO starts
from ``eco2/6_final.odb``.

In flow run 10 (one round), the router's pin access and passes still
covered the whole die: the routing step took 28 minutes, 23 of them in
the router, for 1,168 nets.

In flow run 11 (record of run 11), round one repeated run 10's ECO
exactly, and round two's repair stopped with RSZ-0074: a net that round
one had routed again has global routes, loaded from round one's guides,
that reach two of its three pins, and the repair could not estimate it.
The same repair step, with the changed nets estimated from placement,
then ran on run 11's database as a trial outside ``make``: it read
+10.9 / -0.3 ps, buffered 9 slew misses (15 buffers), added 8 hold
buffers for 10 endpoints and ended at +10.9 / +5.0 ps, with 24 cells
new or resized and 42 nets to route again. Round two now estimates from
placement; its routing has not yet run.

In flow run 12 (record of run 12), both rounds ran in ``make signoff``.
Round one repeated runs 10 and 11 again, and its routing stopped once on
DRT-1231 and routed the recorded net in its second attempt, by itself.
Round two repeated run 11's trial (24 cells, 42 nets), its routing
ended with no violation in 38 minutes of the router, and the extracted
result read +10.1 ps of setup at SS and the same -0.3 ps of hold at FF.
The hold repair of both rounds had taken the wire off the net into
``u_arbiter.g_parked[23].entry[7]/SI`` and read it from its estimate,
about 5 ps slower than extraction, so it added no cell there. The step
that gives such endpoints a delay cell (commit f8cd417) ran on run 12's
database as a trial of round two's repair outside ``make``: it put one
``HB4xp67_ASAP7_75t_R`` at that pin, of the 10 endpoints below the
margin, and ended with 25 cells and 43 nets to route. Routed and
extracted outside ``make``, the trial read +10.2 ps of setup and +4.4 ps
of hold in the routing step's report; it has not been signed off.

In flow run 13 (record of run 13, RTL of commit 917fc0b), round one's
repair with the setup-checked step (commits d3eeb44 and 1e26f55) put 12
delay cells (nine ``HB4xp67``, three ``HB2xp67``) on hold misses and
took none out. Its routing lost 31 to 36 ps of setup on the three
register file write data pins that had the ``HB2xp67`` cells, because
the check reads the cell's own wires from their estimate, and round one
ended at -25.8 / +4.8 ps. Round two swapped the threshold voltage of
three cells on those paths and added 10 hold buffers elsewhere, and its
routed, extracted result read +5.8 ps of setup at SS and +5.0 ps of hold
at FF, as ``signoff`` does.

The delay cell's check now keeps ``ECO_HOLD_CELL_SETUP_MARGIN`` of 41 ps
in place of ``ECO_SETUP_MARGIN``. The cell stands where legalization puts
it, outside the SRAM's 2.16 um keep-out, and its wires are estimated
until the routing step extracts them. In run 13 the routing read the
three register file pins 31 to 36 ps slower than that estimate, so the
check allows the larger figure on top of the 5 ps margin. A cell that
cannot leave 41 ps is taken out again, and the miss goes to round two,
whose hold repair reads round one's extracted wires.

In flow run 14 (record of run 14, second outline), round one put 11 delay
cells on hold misses, three of them at register file write data pins,
each leaving 50.9 to 52.2 ps of setup on estimated wires, and took none
out. Its routing read +15.3 ps of setup at SS against the repair's
+15.7 ps, so the routed cells' wires stayed within the 36 ps allowed.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``
     - 10%
     - a net that the repair buffers is estimated from its global route,
       which can read its slew low
   * - ``ECO_SLEW_SPLIT_LOADS``, ``ECO_SLEW_SPLIT_SPAN_UM``,
       ``ECO_SLEW_SPLIT_BUFFER``
     - 12 pins, 40 um, ``BUFx4_ASAP7_75t_R``
     - run 18's test enable net of 43 pins makes four groups of 10 and 11
       pins, each within 40 um of width and height, so that the net
       carries four buffer inputs in place of 43 pins and the wires among
       them
   * - ``ECO_SETUP_MARGIN``
     - 5 ps
     - the same for the few paths through changed nets
   * - ``ECO_HOLD_MARGIN``
     - 5 ps, in both rounds
     - a new hold buffer's nets are estimated from their global routes
       until the routing step extracts them
   * - ``ECO_SETUP_PASSES``
     - 100
     - bounds the setup repair
   * - ``ECO_HOLD_CELL_SETUP_MARGIN``
     - 41 ps
     - the setup slack that a delay cell must leave, read with the cell's
       new wires estimated: ``ECO_SETUP_MARGIN`` and the 36 ps that the
       routing of round one took in flow run 13 from the worst of the
       three register file write data pins whose cells passed a check at
       5 ps
   * - ``ECO_HOLD_CELLS``
     - ``HB4xp67_ASAP7_75t_R`` to ``HB1xp67_ASAP7_75t_R``
     - the delay cell that the hold repair itself chose in run 12 (55.3 ps
       at FF on the pin of run 12's miss, from the estimate) first, then
       the shorter ones, each kept only where setup can spare it
   * - ``ECO_ESTIMATE``
     - ``global_routing`` in round one, ``placement`` in round two
     - in round two, the global routes loaded from round one's guides can
       miss a pin of a net that round one routed again (RSZ-0074 in flow
       run 11)
   * - ``ECO_ROUND1_VARIANT``, ``ECO_VARIANT``
     - ``eco``, ``eco2``
     - the variants of the two rounds' results; ``ECO_VARIANT`` is the
       one that sign-off and the views read

The stage adds no setting to ``flow/config.mk`` and reads ``eco.mk`` from
``flow/flow.mk``, so a change to it reruns the ECO alone.

Running the ECO on a finished build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` rebuilds only what is out of date, so on a build folder whose
stages are stamped from the same flow files it runs the ECO steps alone.
``make eco1`` stops after round one. For a build folder other than
``build/flow``, give its path::

   make eco FLOW_WORK=/path/to/build/flow

The stage writes its results, logs and stamps into that folder, beside the
``base`` variant.

When the stage fails
~~~~~~~~~~~~~~~~~~~~

Every failure stops ``make`` with a non-zero exit, and the step is not
stamped. A step fails when:

* OpenROAD stops on an error or crashes;
* legalization moved a cell that was locked;
* cells or nets were changed, but no net was found to route again;
* a net to route has no guides;
* the router's report of the variant before it is missing;
* the detailed router stops, leaves a violation
  (``eco_route_drc.rpt``) or leaves a net unrouted.

The detailed router can stop with DRT-1231 (a pin without access point)
on a net that the repair did not touch (flow run 10, on
``scan_enable_tile_16_13``). The routing step then reads the nets named
in the error from ``7_2_eco_detailed_route.log``, adds them to
``eco_access_nets.txt`` and fails. ``make`` then runs the routing step
again, up to three times in all, as long as each stop has recorded a new
net: the step destroys the wires of the recorded nets before it routes,
so they are routed again from their stored guides. Any other failure, or
a stop that records no new net, ends the step at once. A new repair
clears the file. If the error names no net that the step can read, it
fails with a pointer to the log.

Checking the layout
-------------------

Three scripts of the project hold the layout to the targets that
``signoff`` does not measure. Each runs in OpenROAD's Python and starts it
when needed, prints every check as it runs and exits with 1 if any check
fails. A check that cannot run fails as well, whether the cause is a
missing or unreadable database, SPEF or setting, a Liberty file that is
not found, a report or DEF statement that cannot be parsed, a tool that
stops, or a corner that takes more than an hour.

.. list-table::
   :header-rows: 1

   * - Command
     - Database
     - Targets
   * - ``scripts/check_floorplan.py DB [SETTINGS [SYNTH_STAT]]``
     - globally placed or later (``3_3_place_gp.odb`` in CI)
     - outline, utilization, starting utilization, SRAMs, scan, pins,
       event marker, routing layers, M7 bands
   * - ``scripts/check_clock_tree.py DB [SPEF] [--logs FOLDER]``
     - after the clock tree
     - insertion delay and skew of ``core_clk`` at SS, TT and FF
   * - ``scripts/check_layout.py DB [SETTINGS [SYNTH_STAT]]``
     - routed
     - outline, utilization, starting utilization, pins, event marker,
       SLVT share, M7 bands in the wiring

``SETTINGS`` is ``flow/settings/floorplan.mk`` unless you name another
file. ``SYNTH_STAT`` is the synthesis report (``synth_stat.txt`` in the
flow's reports of the variant ``base``), and the starting utilization is
checked only when you give it. ``make floorplan-check`` and ``make
signoff`` give it.

Floorplan check
~~~~~~~~~~~~~~~

``check_floorplan.py`` checks the outline against ``DIE_AREA``, the
aspect ratio (1.5 within one row) and the utilization. The utilization
counts cells, taps and SRAMs and leaves out fill and decaps. It may lie
between the target less one width step of the outline (51.8% at the
present outline, see below) and 60%, which allows for the rounding of the
outline and for the taps, port buffers and repairs that placement adds.
It then checks the orientation, status and keep-out of every SRAM, the
stub banks against the core's west edge, the reorder buffer within one
macro step (0.432 um) of the core's east edge, a scan flop with its SE
on ``scan_enable`` (or on a buffer of its tree) for every flop except the
synchronizers' first stages, the test enable of every clock gate, every
pin on its edge and layer, the event marker's north and south pins within
one M5 track of each other, the routing layers M2 to M7, the die's M7
track grid, and every M7 band blocked and free of supply shapes.

Given the synthesis report, the check also holds the starting
utilization to the target. This is the figure that the outline is sized
by (section Outline): the synthesized cells with every flop counted at
its scan twin's area, plus the SRAMs, over the core. It fails when it
differs from ``TARGET_UTILIZATION`` by more than one width step of the
outline changes it, since ``make outline`` rounds the width to that step.
The step is taken at the database's own outline. It is the utilization
times the ratio of the core to a core one step narrower, less one, where
the narrower core loses ``WIDTH_STEP`` (2.16 um) in width and ``ASPECT``
times that (3.24 um) in height, both from ``flow/floorplan.py``. The
check prints the step beside the figure. The SRAM area of the report must
equal that of the database's SRAMs, so that a report of another
synthesis fails rather than gives a figure. A miss is open while
``signoff/pending`` lists it under the key ``starting_utilization``.

On a globally placed database of the present outline (RTL of commit
917fc0b, floorplan of commit 8c898b8) every check passes::

   $ python3 scripts/check_floorplan.py build/flow/results/asap7/snowdrop_kfs/base/3_3_place_gp.odb flow/settings/floorplan.mk build/flow/reports/asap7/snowdrop_kfs/base/synth_stat.txt
   PASS  utilization: 52.4% (outline sized at 53%, accepted 51.8 to 60.0% after the outline's rounding, taps, port buffers and repair)
   PASS  starting utilization: 53.3% against 53% within 1.21 points, the change of one 2.16 um width step at this outline (21423 um2 of synthesized cells, 2001 um2 more for scan flops, 6331 um2 of SRAMs, over 55850 um2 of core) from build/flow/reports/asap7/snowdrop_kfs/base/synth_stat.txt
   All floorplan checks passed.

Flow run 13's database is not kept, so its outline is rebuilt on the
present synthesis. ``tests/faults/run13_outline.py`` sets run 13's die
(185.76 x 278.64 um) and core (181.44 x 274.32 um) in a database and
leaves every instance, pin and row where it was. On that copy of the same
database the starting utilization reads 59.8%, as in run 13, and fails.
The outline and the SRAMs that now stand outside the core fail with it.
These commands were run by ``signoff run signoff/snowdrop_kfs.toml --only
faults`` in its copy of the build folder, where the check first passed on
the unchanged database as above (section Faults of the own checks)::

   $ python3 tests/faults/run13_outline.py build/flow/results/asap7/snowdrop_kfs/base/3_3_place_gp.odb
   run13_outline: die 185.76 x 278.64 um, core 181.44 x 274.32 um
   $ python3 scripts/check_floorplan.py build/flow/results/asap7/snowdrop_kfs/base/3_3_place_gp.odb flow/settings/floorplan.mk build/flow/reports/asap7/snowdrop_kfs/base/synth_stat.txt
   FAIL  outline: die 185.76 x 278.64 um, settings 0 0 196.56 294.84
   PASS  utilization: 58.8% (outline sized at 53%, accepted 51.7 to 60.0% after the outline's rounding, taps, port buffers and repair)
   FAIL  starting utilization: 59.8% against 53% within 1.44 points, the change of one 2.16 um width step at this outline (21423 um2 of synthesized cells, 2001 um2 more for scan flops, 6331 um2 of SRAMs, over 49773 um2 of core) from build/flow/reports/asap7/snowdrop_kfs/base/synth_stat.txt
   FAILED: outline, starting utilization, macro u_front.g_layer\[3\].u_stub_intake.u_bank.u_macro placement, macro u_reorder.u_high.u_macro placement, macro u_reorder.u_low.u_macro placement, reorder buffer in the east column

The check was seen to fail on a spoiled copy of the placed database, with
the parked store mirrored (which also moved it over rows and cells) and
``track_valid`` moved to the west edge, and on a copy of the settings with
``MAX_ROUTING_LAYER = M9``. It also failed on a copy of the globally
placed database in which ``event_number_out[3]`` was moved four M5 tracks
east and ``ahb_hsel`` was moved to the north edge::

   $ python3 scripts/check_floorplan.py build/checks/gp_pins.odb flow/settings/floorplan.mk
   FAIL  pin sides: 559 pins, 1 off their side or layer: ['ahb_hsel at (47.520, 278.256) on M5']
   FAIL  event marker x offsets: 9 pairs, 1 more than 0.048 um apart: ['event_number_in[3] 157.404, event_number_out[3] 157.596']
   FAILED: pin sides, event marker x offsets

A utilization outside its range is open, not failed, while
``signoff/pending`` lists it under the key ``placed_utilization``, and
the check then prints ``OPEN`` with the row's reason. A row under which
nothing fails makes the check fail. With the row in place, the check
printed ``OPEN`` on the globally placed design of the CI run at commit
9c48401 (60.1%) and failed on flow run 7's (59.9%, RTL of commit
9eae8c1)::

   FAIL  utilization: 59.9% (outline sized at 53%, accepted 51.5 to 60.0% after taps, port buffers and repair); nothing fails under the pending row placed_utilization: remove the row

Clock tree check
~~~~~~~~~~~~~~~~

``scripts/clock_tree_report.py CORNER DB [SPEF | --extract NEW.spef]``
times one corner, and ``check_clock_tree.py`` runs it at SS, TT and FF,
each in its own OpenROAD session, and prints the three side by side. The
logs go to ``build/checks`` unless you give ``--logs``. A session reads
only its own corner's Liberty files (LVT, RVT and SLVT cells, and the
SRAMs' typical views), so that every cell is timed at that corner. It
then reads the database and the functional SDC
and propagates the clocks. The parasitics come from the SPEF if you give
one. Otherwise a routed database is extracted with the kit's RCX rules
(``--extract``, done once by ``check_clock_tree.py`` and shared by the
three corners), and a database before routing gets the placement
estimate of ``flow/parasitics.tcl``. A routed database with neither is
refused, and a SPEF that leaves a clock net without parasitics fails.

The report traces ``core_clk`` from its port through buffers, inverters
and clock gates to every flop clock pin and every SRAM clock pin, and
fails if the trace and the timer count different registers on the clock.
It takes the late arrival of the active edge at each pin. The insertion
delay is the latest arrival, and the skew is the latest less the
earliest, over the flops and the SRAMs together. Both are judged at every
corner against the targets of the clocking plan, and a clock pin reached
through no buffer fails as no tree. The SDC's 5% derate is removed,
because the targets are the tree's own delays and the derate belongs to
the setup and hold checks. The port keeps the SDC's driving cell
(``BUFx4_ASAP7_75t_R``), so the insertion includes that driver's delay
into the port's net, as ``report_clock_latency`` counts it. On the trial
tree below this is 47 ps at SS to the load next to the pin and 75 ps to
the root buffer at the core's centre.

A trial of the clock tree stage on the present placement gave these
figures, with placement parasitics::

   $ python3 scripts/check_clock_tree.py trial/4_cts.odb
   corner      pins    max ps    min ps   mean ps   skew ps  result
   SS         23479     455.1     354.8     413.8     100.3  FAIL
   TT         23479     354.8     275.3     320.2      79.5  FAIL
   FF         23479     311.2     235.6     273.4      75.5  PASS

   FAIL  SS: FAIL (exit 1)
   FAIL  TT: FAIL (exit 1)
   FAILED: clock insertion and skew

The 23,479 pins are 23,469 flops and 10 SRAM clock pins, reached through
10 to 17 buffers. This is a real miss of the targets, by 105 ps of
insertion and 20 ps of skew at SS and 5 ps of insertion at TT, and not a
fault of the check. The SS log gives the reasons::

   FAIL  insertion 455.1 ps over 350 ps at 23479 pins
   FAIL  skew 100.3 ps over 80 ps

The check also fails on the globally placed database, whose clock has no
tree yet (``FAIL  no tree: 23479 clock pins reached with no buffer``), and
on the trial tree with a SPEF of its placement parasitics from which the
net ``clknet_0_core_clk`` was removed::

   FAIL  1 clock nets without parasitics in build/checks/est_bare.spef, e.g. clknet_0_core_clk

Routed layout check
~~~~~~~~~~~~~~~~~~~

``check_layout.py`` repeats the outline, utilization, pin and event
marker checks of the floorplan check on the routed database, and the
starting-utilization check when you give the synthesis report. The
routed bound stays at 60% of the core, the target's 53% plus seven
points for taps, the clock tree and repair. Its pending key is
``routed_utilization``, so that a row for the routed design does not
cover the placed one. It adds two checks of its own. The SLVT
share counts the standard cells by the threshold of their master
(``_L``, ``_R`` or ``_SL`` at the end of the name), leaves out fill,
decaps and taps, and may be at most 32%. A cell of no known threshold
fails. The M7 check finds every M7 shape of the layout and
fails if one enters a reserved band. It counts the wires of every net
with their end extensions, the M7 ends of vias, patches, special wiring
and the supply straps with their vias. The regular wiring is read from a
DEF that the script writes into ``build/checks``, because OpenROAD's
Python cannot read a wire's patches. A database without routed wires
fails.

Before any routed database existed, the check was run on copies of the
trial clock tree database. In one, a signal net was routed from M6 up to
M7 at x 2.064 um (track 32, between bands 0 and 1), and it passed. In
another, a second net was also routed on M7 at x 0.496 um, inside band
0::

   $ python3 scripts/check_layout.py build/checks/cts_m7_in.odb flow/settings/floorplan.mk
   FAIL  M7 bands free of wiring: 61 bands, 3072 M7 shapes (2 wires, 2 via ends and 0 patches of 2 routed nets, 0 special and 3068 supply shapes), 2 in a band
         via of _000001_ at x 0.480 to 0.512, y 99.973 to 100.027
         wire of _000001_ at x 0.480 to 0.512, y 99.984 to 120.016
   FAILED: M7 bands free of wiring

A piece of VDD strap added on M7 in band 1 failed the same check
(``supply of VDD at x 3.200 to 3.744``). A copy of the passing database
with 59,507 LVT and RVT cells swapped to their SLVT twins failed the
share::

   $ python3 scripts/check_layout.py build/checks/cts_m7_out_slvt.odb flow/settings/floorplan.mk
   FAIL  SLVT share: 52.1% of 142841 cells (at most 32%): LVT 24978, RVT 43483, SLVT 74380, 5926 fill, decap and tap cells left out
   FAILED: SLVT share

On the unmodified trial database the other checks pass, with a
utilization of 57.1% and an SLVT share of 12.3%, and the M7 check fails
because nothing is routed yet.

No routed database of the present outline exists yet. On its globally
placed database the check gave the same starting utilization as the
floorplan check (53.3%, PASS), an SLVT share of 16.1%, and failed the
utilization under the pending row of the routed design, under which
nothing fails there (``nothing fails under the pending row
routed_utilization: remove the row``), and the M7 check for want of
routing.

Checking the views
------------------

``make views-check`` builds the hand-off views (integration notes, section
Views) and checks them with two scripts of the project. Both print every
check as they run and exit with 1 if any check fails or cannot run.

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
   * - ``scripts/check_lef.py LEF DB [SETTINGS]``
     - the LEF abstract against the database it was written from
   * - ``scripts/check_models.py DB VIEWS PARASITICS [--spef-name NAME] [--corners ...] [--logs FOLDER]``
     - the Liberty models ``VIEWS/snowdrop_kfs_CORNER.lib`` against the
       database timed on ``PARASITICS/CORNER.spef``

The views and both checks read the database that ``FINAL_ODB`` names,
by default the ECO's ``6_final.odb``, which ``make signoff`` also has
``signoff`` judge. The models are compared with the SPEF files that
``signoff`` extracted from it (``MODEL_PARASITICS``, by default
``build/signoff/snowdrop_kfs/parasitics``), so that the check does not
rest on the views' own extraction. If you name another database, name
the parasitics of a sign-off run on it as well. ``--spef-name``
(``MODEL_SPEF_NAME`` in ``make``) names each corner's file in that folder,
with ``CORNER`` standing for the corner. With ``MODEL_PARASITICS=build/views
MODEL_SPEF_NAME=snowdrop_kfs_CORNER.spef`` the models are compared with
the views' own SPEF, as in the model fault (section Faults of the own
checks).

``make signoff`` builds the views first, then runs ``signoff`` with the
own checks beside it, and runs ``make views-check`` once both have ended.
The views must exist before ``signoff`` starts, because its faults check
plants the LEF and model faults in a copy of the build folder. The view
checks come last, because ``signoff`` empties
``build/signoff/snowdrop_kfs`` at its start and writes the parasitics
that the model check reads during the run. A step that fails does not
stop the ones after it, and the target fails if any did.

LEF abstract check
~~~~~~~~~~~~~~~~~~

``check_lef.py`` reads the abstract with a parser of its own, which
fails on any statement it does not know. It compares the macro's name,
size and origin with the die, and each port's direction, layers and
shapes with the database, so that a pin that is missing, added or moved
fails. VDD and VSS must be power and ground pins. The reserved bands are
placed by the rule of section M7 reservation, and the check fails unless
the floorplan's bands on the die's M7 tracks are the same. No M7
obstruction or supply shape may enter a band, M1 to M6 must be obstructed
over the whole die, and every point of M7 outside the bands must lie
under an obstruction or a supply pin.

On the abstract of flow run 7's floorplan (``2_floorplan.odb``, commit
9eae8c1: 561 pins, 59 M7 supply straps and 238 M7 obstructions) every
check passed, and a copy of that abstract with one M7 obstruction added
over band 5 failed. The same was seen on the present outline, with an
abstract that ``flow/abstract_lef.py`` wrote from the floorplan database
of commit 8c898b8 (561 pins, 62 M7 supply straps and 250 M7
obstructions). Every check passed, and after
``tests/faults/lef_band_obstruction.py`` had added the obstruction over
band 5 (``RECT 15.360 0.000 16.352 294.840`` on M7) the check failed::

   PASS  M7 bands as stated: 64 bands of 0.992 um every 3.072 um, 64 on the die's M7 tracks
   FAIL  M7 bands open: 64 bands, 251 M7 obstructions and 62 M7 supply shapes, 1 in a band
         obstruction at x 15.360 to 16.352, y 0.000 to 294.840
   FAILED: M7 bands open

Model agreement check
~~~~~~~~~~~~~~~~~~~~~

``check_models.py`` times each corner in two sessions of its own, two
corners at a time, each session on two threads. The first reads the
database, the corner's SPEF and the functional SDC in OpenROAD. The
second places the Liberty model alone in a netlist of its own, with a
port for each pin, in OpenSTA. Both drive every input with
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF, as the interface
description does (section Timing at the ports). The 5% OCV derate is
removed from the database's timing, because ``write_timing_model`` leaves
derates and clock uncertainty out of the model.

The same procedure then measures both sides. For every input and each
edge of its data it takes the setup and hold against each capture clock:
the data delay from the port to the register, less the capture clock's
delay from its port, plus the register's setup time, and for hold the
clock's delay plus the hold time less the shortest data delay, each the
worst over the endpoints. For every output it takes the latest arrival
after the edge of each launching clock at its port. The check prints each
port's worst difference over the three corners. It fails on a difference
over 10 ps, on a port or figure that only one side has, on a clock pin
whose capacitance differs by more than 0.05 fF, and on a corner whose
files are missing, whose session stops, or that takes more than an hour.

The inputs are found in one search from all of them, because a search
from each port took 1.5 s on the full design. That search keeps up to
1,000 paths at each endpoint, and an endpoint that reaches this number
stops the check, since paths of some inputs might be hidden.
OpenSTA's ``-unique_paths_to_endpoint`` is not used: on ``ahb_hsize``,
whose three bits share one endpoint, it dropped the paths of two bits.

No routed database existed when the check was written, so it was run on
copies of flow run 7's databases (commit 9eae8c1) before routing, with
placement parasitics written as SPEF (``estimate_parasitics -placement
-spef_file``) in place of extraction and used on both sides. These runs
test the check and the way the models are written. They are not the
agreement that the specification asks for, which only the routed
database can show.

On the globally placed database (``3_3_place_gp.odb``), whose clock has
no tree, both sides were first timed without drivers and from the
model's own SDC, and every figure agreed within 2.8 ps at SS, though the
clock arrived after up to 5 ns. Driven by ``BUFx4_ASAP7_75t_R``, the
unbuffered clock net of 7.7 pF made the comparison meaningless.

On the clock tree database (``4_cts.odb``) the models were at first
written at ideal input edges. Clock-to-out then came out 5.6 ps (core_clk)
and 6.9 ps (fabric_clk) below the database's at SS, because the root
buffers are slower at the 20 ps and 60 ps slews that the drivers give at
the clock pins. ``flow/views_slews.tcl`` now measures each input's slew
with its driving cell at each corner, and the model is written at those
slews with the driving cells left out, which brought clock-to-out within
1 ps. The check then gave the figures below, and the same on the globally
routed database (``5_1_grt.odb``, the last that run 7 had written) with
global-route parasitics (``estimate_parasitics -global_routing``). There
``make`` built the SDCs, slews and models with the committed scripts.

.. list-table:: Model agreement before routing, flow run 7
   :header-rows: 1

   * - Database
     - Corner
     - Worst difference, ports outside the scan chains
     - Worst difference, scan ports
     - Result
   * - ``4_cts.odb``
     - SS
     - 2.9 ps (``ahb_hwrite`` setup)
     - 11.3 ps (``scan_in[0]`` hold)
     - FAIL, ``scan_in[0]`` and ``scan_in[1]``
   * - ``4_cts.odb``
     - TT
     - 2.3 ps (``stub2_valid``)
     - 9.1 ps (``scan_out[15]``)
     - PASS
   * - ``4_cts.odb``
     - FF
     - 2.4 ps (``stub0_ready``)
     - 9.7 ps (``scan_out[15]``)
     - PASS
   * - ``5_1_grt.odb``
     - SS
     - 3.2 ps (``stub2_valid`` hold)
     - 11.5 ps (``scan_out[0]`` clock-to-out)
     - FAIL, ``scan_in[0]`` and ``scan_out[0]``
   * - ``5_1_grt.odb``
     - TT
     - 2.6 ps (``stub2_valid``)
     - 12.6 ps (``scan_out[0]``)
     - FAIL, ``scan_out[0]``
   * - ``5_1_grt.odb``
     - FF
     - 2.9 ps (``stub0_ready`` clock-to-out)
     - 13.2 ps (``scan_out[0]``)
     - FAIL, ``scan_out[0]``

The clock pins' capacitances agreed to the last digit (``core_clk``
2.823 fF and ``fabric_clk`` 13.351 fF at SS on ``5_1_grt.odb``).

The scan ports missed because of their wiring, not of the check. Up to
flow run 7, ``flow/scan_stitch.tcl`` placed each scan port's buffer beside
the head or tail flop of its chain, up to 120 um from the pin, so the
port's net was a long RC wire (``scan_in[0]``: 21 fF and 3.95 kohm with placement
parasitics, ``scan_out[0]``: 21 fF and 5.4 kohm at global route). A
Liberty pin holds only the net's total capacitance, so a driver into
``scan_in[0]`` is timed about 11 ps slower than into the wire, and the
model gives that port an easier hold than the layout has. For
``scan_out[0]`` the model's table leaves out part of the delay that the
4 fF load adds through the wire's resistance. From commit 9433b1a each of these buffers is placed at its pin
(within 3 um of it on run 7's placement), which puts the long wires
behind cells of the block, where the model's arcs include them. Flow run
8 is the first to be built that way.

The check was seen to fail at TT on two spoiled copies of that corner's
model, which passes unchanged. In one, the rising setup of
``seed_data[5]`` was moved from -123.9 ps to -108.9 ps. In the other,
``track_ready`` was removed::

   $ python3 scripts/check_models.py build/run7/4_cts.odb build/test/cts/spoil_arc build/test/cts/parasitics --corners TT
   seed_data[5]                  14.3  TT setup core_clk rise model -111.0, routed -125.2
   FAIL  TT: 559 ports, worst difference 14.3 ps on seed_data[5] (setup core_clk rise model -111.0, routed -125.2), 1 failures
   MODELS FAIL

   $ python3 scripts/check_models.py build/run7/4_cts.odb build/test/cts/spoil_pin build/test/cts/parasitics --corners TT
   track_ready                missing  TT missing from the model
   FAIL  TT: 559 ports, worst difference inf ps on track_ready (missing from the model), 1 failures
         track_ready missing from /work/views/build/test/cts/spoil_pin/snowdrop_kfs_TT.lib
   MODELS FAIL

A corner whose model is missing fails as ``FAIL  TT: ... snowdrop_kfs_TT.lib
not found`` and ``FAIL  TT: not read``.

Faults of the own checks
------------------------

Three faults in ``signoff/snowdrop_kfs.toml`` make every sign-off run show
the starting-utilization, LEF and model checks failing on a bad input
(``signoff help project``, section faults). ``signoff`` plants each in a
copy of the project and its build folder. It runs the fault's command on
the copy, where it must pass, then the fault's script, which spoils one
built file of the copy, and then the command again, which must fail and
print the line given. Each script says in its first line that it is a
deliberate test fault. It writes the spoiled file beside the original and
renames it over it, so that a file that the copy shares with the build
folder is replaced and not changed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bad input
     - Command
     - Line printed
   * - ``run13_outline``
     - run 13's die and core in ``base/3_3_place_gp.odb``
       (``tests/faults/run13_outline.py``)
     - ``check_floorplan.py`` with the synthesis report
     - ``FAIL  starting utilization``
   * - ``lef_band_obstruction``
     - an M7 obstruction over band 5 in ``build/views/snowdrop_kfs.lef``
       (``tests/faults/lef_band_obstruction.py``)
     - ``check_lef.py`` against the judged ``6_final.odb``
     - ``FAIL  M7 bands open``
   * - ``model_setup_shift``
     - the setup arcs of ``seed_valid`` on ``core_clk`` moved by 20 ps
       in ``build/views/snowdrop_kfs_TT.lib``
       (``tests/faults/model_setup_shift.py``)
     - ``check_models.py`` at TT against the views' own SPEF
     - ``seed_valid setup core_clk rise: model``

The commands read the flow's work folder and variant from ``$work`` and
``$variant``, as ``make signoff`` sets them, and the views from
``build/views``. The model fault is judged at TT alone, which keeps its two
runs of the check to one corner each. It is compared with the views' own
SPEF, because ``signoff`` empties its parasitics folder at the start of
the run and the faults check may run before the extraction is written.

``signoff run signoff/snowdrop_kfs.toml --only faults`` was run once, on
the build of the present outline when it had reached global placement.
``run13_outline`` passed (``the command exited with 1 and printed 'FAIL
starting utilization'``). The LEF and model faults could not be judged,
because no routed database and so no views existed. Both stopped on the
clean copy (``the command fails without the fault``), the LEF check on
the missing ``6_final.odb`` and the model check on the missing
``6_final.odb`` at TT, so the faults check ended as ``ERROR``. The LEF
fault's script and check were run by hand on an abstract of the
floorplan (section LEF abstract check). The model fault's script was run
only on a small model that ``write_timing_model`` wrote for two flops, in
which it moved both setup tables of ``seed_valid`` by 20 ps. Neither the
model fault nor ``--spef-name`` has been run on the full design's models.

First placement
---------------

The figures below come from flow run 3 (the record of runs), which placed
the RTL of commit fb44f35 with the flow settings of commit 45739f8, at the
slow corner in functional mode, with ideal clocks and placement
parasitics. That RTL has the first worker, before its operands were
registered. They are estimates, because the SRAMs have typical views only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells, taps left out
     - 134,762
   * - of which buffers
     - 3,228
   * - of which inverters
     - 17,757
   * - flops and clock gates
     - 21,863
   * - other logic
     - 91,642
   * - tie cells
     - 272
   * - tap cells
     - 5,926
   * - SLVT cells
     - 31,475 (23.4%)
   * - cell and SRAM area
     - 26,858 um2, 54.0% of the core
   * - setup WNS, TNS at SS
     - -139.6 ps, -12,720 ps (609 endpoints)
   * - hold WNS, TNS at FF, before the tree
     - -6.9 ps, -127 ps
   * - ``fabric_clk`` setup WNS at SS
     - +1102.7 ps

The three worst endpoints are the stub screen's ``g_lane[N].hit`` flops,
fed from ``u_front.u_stub_screen.step_slot[5]`` (-139.6, -117.6 and
-106.1 ps). The register drives a wide buffer tree of five levels and
then 20 levels of window logic. The next are a worker multiplier's first
stage, from ``datapath_phi.radius_q[1]`` to ``sum_q`` and ``carry_q``
(-73.9 ps), the gain path from ``datapath_phi.exponent_q[0][11]`` to
``kalman0_q`` (-62.6 ps) and the normalisation from
``datapath_z.normal_q[13]`` to ``seed_q[7]`` (-60.5 ps). Every port path
meets its budget, the closest being ``track_data`` with 283 ps to spare.
The early sign-off run (``signoff run --early``) on this database passed
its lock, placement, exceptions, constrained and sdc checks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
   * - synthesis
     - 14 minutes
   * - floorplan
     - 8 minutes
   * - global placement
     - 11 minutes
   * - electrical repair (``repair_design``)
     - 48 minutes
   * - setup repair
     - 27 minutes
   * - detailed placement and report
     - 12 minutes

The first placement of the flat netlist had a setup WNS of -1794 ps at
global placement. Flat synthesis had merged the four workers' ``phase``
registers into one, and ABC had buffered its fanout as a chain of 14
``BUFx2`` cells with ten loads each. Keeping each worker whole until it is
mapped, and removing the ABC buffers before placement, took the WNS after
the electrical repair from -1338 ps (2796 endpoints) to -612 ps (2034
endpoints), on RTL that also changed in between.
