# Snowdrop-KFS

Snowdrop-KFS is the Kalman track-fit scheduler for one phi sector of a
Level-1 track-trigger chip. Seeds and stubs from the tracklet engines enter
on the west edge, a pool of four Kalman workers fits each seed through four
search layers, and one best track per seed leaves on the east edge in seed
order. The block is one flat ASAP7 macro with eight SRAMs, built for
961.9 MHz at SS, 0.63 V, 100 C with OCV, and nine copies are stacked north
to south on the chip.

![Placed layout](runs/placed.png)

## Status

The design is not signed off. The RTL, the testbench and the protocol
models are complete, and the design is placed on its floorplan. Clock
tree, routing, GDS and the full `signoff` run are the next stage.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, worst-case events | one every 432 cycles | 377 cycles | bench `workload`, see below |
| Core clock at SS with 5% OCV, placed | 1039.6 ps, setup WNS >= 0 | see runs/ | placement run |
| Cells | about 50,000 (estimate) | 137,232 after synthesis | flow `base` |
| Outline | 1.5 : 1 at 53% utilization | 185.76 x 278.64 um | floorplan |
| Insertion delay, skew | 350 ps, 80 ps | not yet built | |
| SLVT share | at most 32% | not yet measured | |
| IR drop | 3% per rail | not yet run | |
| Liberty against extracted timing | 10 ps | not yet built | |

## Open items

Every item that is not met stands in `signoff/pending` with its figure.

## Using the repository

The project needs these installed tools: `signoff` (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, rumur and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, `signoff` lock, design, bench and mutants, the flow through global placement, `signoff --early` and the floorplan checks |
| `make cases` | writes the testbench cases from the reference model |
| `make model` | runs the two Murphi models (about four minutes) |
| `make synth`, `make floorplan`, `make place` | the flow stages, in `build/flow` |

`build` may be a link to a folder elsewhere, and every result is rebuilt
from the committed files.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification, with the floorplan and clocking |
| doc/interface.rst | ports, registers and the outcome of colliding requests |
| doc/design_review.rst | review findings and their fixes |
| doc/verification.rst | the test plan and results |
| doc/physical.rst | floorplan, power grid, constraints and flow |
| runs/ | the table of flow runs and a record of each run that decided something |
