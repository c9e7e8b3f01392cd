# Snowdrop-KFS

Snowdrop-KFS is the Kalman track-fit scheduler for one phi sector of a
Level-1 track-trigger chip. Seeds and stubs from the tracklet engines enter
on the west edge, a pool of four Kalman workers fits each seed through four
search layers, and one best track per seed leaves on the east edge in seed
order. The block is one flat ASAP7 macro with eight SRAMs, built for
961.9 MHz at SS, 0.63 V, 100 C with OCV, and nine copies are stacked north
to south on the chip.

<img src="runs/routed.png" alt="Routed layout" width="240">

The picture is the routed design of flow run 5: the stub banks in the west
column, the seed queue and parked store in the centre band, and the reorder
buffer's register files on the east edge.

## Status

The design is not signed off. The RTL is frozen at commit e76fe03
(145,320 cells after synthesis, die 185.76 x 278.64 um, 51,760 um2). Flow
run 5 took it from synthesis to GDS with scan chains, a clock tree that
meets the insertion and skew targets, no global-route overflow and no
routing violation, and `signoff` ran every check on the result, in five
groups with `--only` side by side (record of run 5). It misses
setup at SS by 105.8 ps and hold at FF by 7.6 ps, and the enables of the
split clock gates break the slew and load limits. These misses stand in
`signoff/pending`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, worst-case events | one every 432 cycles | 377 cycles | bench `workload`, CI at commit cd482cd |
| Bench runs | all pass | 15 of 15 items | `signoff --only bench`, CI at commit cd482cd |
| Coverage | 90% of lines and branches | 100% of 1,007 lines, 100% of 395 branches | `signoff --only coverage`, CI at commit cd482cd |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | `signoff --only mutants`, CI at commit cd482cd |
| Setup at SS, 5% OCV, extracted | slack >= 0 at 1039.6 ps | -105.8 ps, TNS -23.45 ns, 799 endpoints | `signoff` slack, flow run 5 |
| Hold at FF, extracted | slack >= 0 | -7.6 ps, 35 endpoints (setup and hold met at the other corners) | `signoff` slack, flow run 5 |
| Slew and load | Liberty and SDC limits | 3,050 pins over in slew, 11 in load, at SS | `signoff` electrical, flow run 5 |
| Cells | about 50,000 planned | 145,320 after synthesis, 150,507 placed (fill and taps aside) | flow run 5 |
| Outline | 1.5 : 1 at 53% utilization | 185.76 x 278.64 um, 60.0% routed | `scripts/check_layout.py`, flow run 5 |
| SLVT share | at most 32% | 12.6% of cells | `scripts/check_layout.py`, flow run 5 |
| Insertion delay, skew of `core_clk` | 350 ps, 80 ps at every corner | SS 296.4 / 73.1 ps, TT 238.0 / 59.1 ps, FF 209.4 / 53.4 ps, extracted | `scripts/check_clock_tree.py`, flow run 5 |
| M7 reservation | a third of the tracks clear | 61 bands, no wire in any | `scripts/check_layout.py`, flow run 5 |
| IR drop | 3% per rail | 1.71% (12.0 mV) at 120.9 mW, fed at the M8 crossings; an estimate, since the SRAM power is the specification's figure | `signoff` ir, flow run 5 |
| Routing and DRC | clean | 0 router violations, 0 overflow; DRC 0 in the 107 of 532 windows that the deck ran on (51,389 markers in 16 rules that stock blocks break too, not judged); LVS pass by tracing metal to the cells' pins | `signoff` routing, drc, lvs, flow run 5 |
| Scan chains | every chain shifts | 16 of 16 chains flushed | `tests/scan/flush.py`, flow run 5 |
| Control outputs after reset | none unknown | 0 unknown samples | `tests/xcheck/run.sh`, flow run 5 |
| Liberty models against extracted timing | within 10 ps | not built yet | |

The figures of flow run 5 come from the flow of commit cd482cd (routing
on eight threads from commit 35fda00) and the sign-off configuration of
commit 84c3b95. Commit 8b994cf adds a slew and load repair after the
clock tree for the enable misses, which no full run has used yet, so
`make` rebuilds from the clock tree stage on. The design is flat, with one
level, so there is no flat-timing script across levels.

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
  the [[crossing]] entries;
- routing to GDS with the M7 reservation clear, and a `signoff` run of
  every check on it (flow run 5);
- `make signoff`, which rebuilds the design to GDS and runs `signoff` and
  the project's own checks: the four-state reset check, the scan flush,
  insertion and skew at SS, TT and FF, and the routed layout check (SLVT
  share, utilization, aspect ratio, pin sides, event marker x offsets, M7
  reservation).

Open:
- setup at SS (-105.8 ps) and hold at FF (-7.6 ps);
- slew and load on the split clock gates' enables, and clock slew at TT
  on three reorder-buffer flops;
- case S3 of the second review: the screen lanes meet at every seed, so an
  event with long lists in different layers takes 651 cycles;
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

Placement takes about 90 minutes, the clock tree stage 7 minutes, global
routing 13 minutes and detailed routing 92 minutes on eight threads, with
up to 48.7 GB of memory (flow run 5). On a machine with 47 GB, add swap
before routing: run 5's first detailed routing was stopped for lack of
memory without it.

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
| runs/signoff.csv | sign-off's figures of record, written by `signoff run --record` |
