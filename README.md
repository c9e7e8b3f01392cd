# Snowdrop-KFS

Snowdrop-KFS is the Kalman track-fit scheduler for one phi sector of a
Level-1 track-trigger chip. Seeds and stubs from the tracklet engines enter
on the west edge, a pool of four Kalman workers fits each seed through four
search layers, and one best track per seed leaves on the east edge in seed
order. The block is one flat ASAP7 macro with eight SRAMs, built for
961.9 MHz at SS, 0.63 V, 100 C with OCV, and nine copies are stacked north
to south on the chip.

<img src="runs/placed.png" alt="Globally placed layout" width="240">

The picture is the placed design of flow run 2: the stub banks in the west
column, the seed queue and parked store in the centre band, and the
reorder buffer's register files on the east edge.

## Status

The design is not signed off. The specification, the reference model, the
Murphi models, the whole RTL and the self-checking testbench are in, and
the design places on its floorplan. The placed timing bound of the trial
netlist is reached (-8.2 ps against -52 ps), and the clock tree,
routing, GDS and the full `signoff` run have not been done.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, worst-case events | one every 432 cycles | 377 cycles | bench `workload`, commit e76fe03 |
| Bench runs | all pass | 11 of 11 | `signoff --only bench`, commit e76fe03 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | `signoff --only mutants`, commit c0845ad |
| Core clock at SS with 5% OCV, placed | 1039.6 ps, setup slack >= 0 (-52 ps for the trial netlist) | -8.2 ps, TNS -119.1 ps | flow run 2, RTL e76fe03 |
| Hold at FF before the clock tree | met | -11.0 ps, TNS -118.2 ps | flow run 2 |
| Cells | about 50,000 planned | 145,320 after synthesis | flow run 2, commit e76fe03 |
| Outline | 1.5 : 1 at 53% utilization | 185.76 x 278.64 um die, 56.4% placed | flow run 2 |
| SLVT share | at most 32% | 10.6% of placed cells | flow run 2 |
| Insertion delay, skew | 350 ps, 80 ps | not built yet | |
| IR drop | 3% per rail | not run yet | |
| Liberty models against extracted timing | within 10 ps | not built yet | |

## Closed and open

Closed:
- the specification, interface and review record, with the second
  review's cases S1, S2, S4 and S5 fixed and tested;
- the bit-exact reference model and its nine testbench cases;
- the two Murphi models, which pass and catch three planted faults;
- the RTL of every unit, and the testbench with eleven runs that pass;
- mutants in CI;
- constraints for modes `func` and `shift`, the floorplan, pin plan, M7
  reservation and power grid, through global placement in CI.

Open:
- placed setup slack: run 2 misses by 8.2 ps on the path from the stub
  screen through the back end's admission, within the trial bound of
  -52 ps but not yet met;
- case S3 of the second review: the screen lanes meet at every seed, so an
  event with long lists in different layers takes 651 cycles
  (`signoff/pending`);
- scan stitching, the clock tree, routing, GDS, coverage, the full
  `signoff` run and the hand-off views.

Every miss that a check has shown stands in `signoff/pending` with its
figure. The design has one level, so there is no flat timing across
levels.

## Using the repository

The project needs these installed tools: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, KLayout, rumur and Python 3 with pytest.

The test command is `make ci`. It runs the model's checks, `signoff` lock,
design, bench and mutants, the flow through global placement,
`signoff --early` on the placed database and the floorplan and scan
checks.

| Command | What it does |
|---|---|
| `make ci` | the test command above |
| `make cases` | writes the testbench cases from the reference model |
| `make model` | runs the two Murphi models (about four minutes) |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages, in `build/flow` |

`build` may be a link to a folder elsewhere. Every result is rebuilt from
the committed files.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification, with sizes, floorplan and clocking |
| doc/interface.rst | ports, registers and the outcome of colliding requests |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/verification.rst | the test plan and results |
| doc/protocol_models.rst | the Murphi models and what they found |
| doc/worker.rst, doc/dispatch.rst, doc/front_end.rst | the units |
| doc/physical.rst | floorplan, power grid, constraints and flow |
| runs/ | the table of flow runs and a record of each run that decided something |
