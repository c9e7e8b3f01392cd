Integration notes
=================

Snowdrop-KFS is delivered as one hard macro of 185.76 x 278.64 um. The chip
places nine instances in a column, one per phi sector, with the tracklet
engines to the west and the track merger to the east. This page states what
you must provide around each instance. The ports, registers and protocol are
in the interface description, and the physical layout in the physical design
notes.

Placement
---------

Place every instance unrotated (R0), so that its west edge faces the
tracklet engines. Instances abut north to south. The event marker enters on
the south edge and leaves on the north edge at exactly the same x offsets,
so the ``event_sync_out`` and ``event_number_out`` pins of one instance
touch the ``event_sync_in`` and ``event_number_in`` pins of the instance to
its north on the same M5 tracks. The marker is registered once in each
instance, so the ninth instance sees it eight core cycles after the first.

Clocks and resets
-----------------

``core_clk`` and ``fabric_clk`` enter at the middle of the south edge.
Balance the chip's core clock to each instance's ``core_clk`` pin. Inside,
the clock reaches every flop and SRAM within 350 ps of the pin, with a
spread of at most 80 ps, at SS, TT and FF. The Liberty model of each corner
gives the port timing with this insertion already counted, so no latency
needs to be set on the pin.

``core_rst_n`` and ``fabric_rst_n`` are asynchronous, active low and
synchronized inside. Each may be asserted alone, for at least two cycles
of its clock. The interface description gives what each reset does to the
ports. ``fabric_rst_n`` must be the reset of the AHB-Lite bus that reaches
the block, and ``ahb_hready`` must come from that bus, never from the
block's own ``ahb_hreadyout`` alone, because the slave's address-phase
registers have no reset and are cleared by an IDLE transfer with
``ahb_hready`` high.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, which avoid the
reserved M7 bands. The chip's M8 straps run east to west over the column
with VDD and VSS alternating every 10.8 um, so that each rail has a strap
every 21.6 um, VDD first at 10.8 um above the instance's south edge. Every
crossing of an M8 strap with an M7 strap of the same net must carry a via
stack. The static drop inside the block is signed off with exactly these
feed points, at the workload's power plus 1.5 mW for each 256x64 SRAM,
2.5 mW for the 256x128 and 64x256 SRAMs and 1.2 mW for each 128x64
register file.

M7 reservation
--------------

16 of every 48 M7 tracks are left to the chip, counted from the die's west
edge (M7 pitch 64 nm, first track at 16 nm): band ``k`` covers x from
``3.072 k`` to ``3.072 k + 0.992`` um over the whole height. The block puts
no signal, clock or supply wire there, so the bands of the nine instances
line up and the chip's buses can cross the column on them.

Scan
----

The block has 16 scan chains. Chains 0 to 14 are clocked by ``core_clk``
and chain 15 by ``fabric_clk``, and no chain mixes the two. Shift with
``scan_enable`` high and both clocks at 100 MHz at most. Keep
``scan_enable`` low in functional operation, and after a scan test reset
both domains with ``scan_enable`` low from at least three cycles of each
clock before the reset ports rise. The scan flops
have only an inverted output, so each flop inverts the bit that it passes
on: a chain of odd length delivers the complement of what was shifted in.
The lengths are written by the flow to ``scan_chains.txt`` among its
reports.
