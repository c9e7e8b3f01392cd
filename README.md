# Snowdrop-KFS

Snowdrop-KFS is the Kalman track-fit scheduler for one phi sector of a
Level-1 track-trigger chip. Seeds and stubs from the tracklet engines enter
on the west edge, a pool of four Kalman workers fits each seed through four
search layers, and one best track per seed leaves on the east edge in seed
order. The block is one flat ASAP7 macro with eight SRAMs, built for
961.9 MHz at SS, 0.63 V, 100 C with OCV, and nine copies are stacked north
to south on the chip.

<img src="runs/placed.png" alt="Placed layout" width="240">

The picture is the placed design of flow run 2, which run 5 repeats: the
stub banks in the west column, the seed queue and parked store in the
centre band, and the reorder buffer's register files on the east edge.

## Status

The design is not signed off. The RTL is frozen at commit e76fe03
(145,320 cells after synthesis, die 185.76 x 278.64 um, 51,760 um2). The
whole flow runs from synthesis to GDS with scan chains, a clock tree that
meets the insertion and skew targets before routing, and the project's own
checks wired into `make signoff`. The first routed run (flow run 5) had
not finished detailed routing when these figures were written, so the
full `signoff` run on a routed design is still open.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, worst-case events | one every 432 cycles | 377 cycles | bench `workload`, CI at commit cd482cd |
| Bench runs | all pass | 15 of 15 items | `signoff --only bench`, CI at commit cd482cd |
| Coverage | 90% of lines and branches | 100% of 1,007 lines, 100% of 395 branches | `signoff --only coverage`, CI at commit cd482cd |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | `signoff --only mutants`, CI at commit cd482cd |
| Core clock at SS with 5% OCV | 1039.6 ps, setup slack >= 0 | -19.8 ps, TNS -35.1 ps after the clock tree (placement parasitics) | flow run 5 |
| Hold at FF | met | -3.4 ps after the clock tree (placement parasitics, 5 ps margin in repair) | flow run 5 |
| Cells | about 50,000 planned | 145,320 after synthesis, 156,441 instances after the clock tree | flow run 5 |
| Outline | 1.5 : 1 at 53% utilization | 185.76 x 278.64 um die, 56.4% placed | flow run 5 |
| SLVT share | at most 32% | 10.6% of placed cells | flow run 2 (run 5 placement is identical) |
| Insertion delay, skew of `core_clk` | 350 ps, 80 ps at every corner | SS 316.9 / 66.8 ps, TT 256.4 / 56.2 ps, FF 229.9 / 55.5 ps, placement parasitics | `scripts/check_clock_tree.py`, flow run 5 |
| Scan chains | every chain shifts | 16 of 16 chains flushed | `tests/scan/flush.py` on flow run 5's tree netlist |
| Control outputs after reset | none unknown | 0 unknown samples | `tests/xcheck/run.sh`, CI at commit cd482cd |
| IR drop | 3% per rail | not run yet | |
| Liberty models against extracted timing | within 10 ps | not built yet | |

Every miss that a check has shown stands in `signoff/pending` with its
figure. The design is flat, with one level, so there is no flat-timing
script across levels.

## Closed and open

Closed:
- the specification, interface and review record, with the second
  review's cases S1, S2, S4 and S5 fixed and tested;
- the bit-exact reference model and its nine testbench cases;
- the two Murphi models, which pass and catch three planted faults;
- the RTL of every unit, frozen at commit e76fe03, and the testbench with
  eleven runs that pass;
- coverage and mutants in CI, and the four-state reset check in CI;
- constraints for modes `func` and `shift`, the floorplan, pin plan, M7
  reservation and power grid, through global placement in CI;
- scan stitching by location (16 chains, flushed), the clock tree with
  split clock gates and the SRAM clock pins on the register tree, and
  the [[crossing]] entries (crossings, structure, equiv, rtl and gatesim
  pass on the netlist after the clock tree, run 5);
- `make signoff`, which runs `signoff` and the project's own checks: the
  four-state reset check, the scan flush, insertion and skew at SS, TT and
  FF, and the routed layout check (SLVT share, utilization, aspect ratio,
  pin sides, event marker x offsets, M7 reservation).

Open:
- the first routed database and GDS, and the full `signoff` run on them;
- setup at SS after the clock tree, -19.8 ps on the stub intakes' skid
  registers, and hold at FF, -3.4 ps;
- case S3 of the second review: the screen lanes meet at every seed, so an
  event with long lists in different layers takes 651 cycles
  (`signoff/pending`);
- the hand-off views (LEF abstract, Liberty models, netlist, SPEF, SDC).

## Using the repository

The project needs these installed tools: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog 13, KLayout, rumur and Python 3 with pytest.

The test command is `make ci`. It runs the model's checks, the four-state
reset check, `signoff` lock, design, bench, coverage and mutants, the flow
through global placement, `signoff --early` on the placed database and
the floorplan and scan checks.

| Command | What it does |
|---|---|
| `make ci` | the test command above |
| `make cases` | writes the testbench cases from the reference model |
| `make model` | runs the two Murphi models (about four minutes) |
| `make xcheck` | the four-state reset check (under a minute) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, in `build/flow`; a stage is rebuilt when the content of its inputs changes |
| `make power-sources` | writes the feed points of `signoff/snowdrop_kfs.power.toml` from the floorplan's grid |
| `make signoff` | rebuilds the design to GDS, then runs `signoff` and the project's own checks (hours) |

Placement takes about 90 minutes, the clock tree stage 7 minutes, and
detailed routing more than an hour on eight threads with up to 45 GB of
memory (flow run 5).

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
