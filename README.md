# Snowdrop-KFS

Snowdrop-KFS is the Kalman track-fit scheduler for one phi sector of a
Level-1 track-trigger chip. Seeds and stubs from the tracklet engines enter
on the west edge, a pool of four Kalman workers fits each seed through four
search layers, and one best track per seed leaves on the east edge in seed
order. The block is one flat ASAP7 macro with eight SRAMs, built for
961.9 MHz at SS, 0.63 V, 100 C with OCV, and nine copies are stacked north
to south on the chip.

<img src="runs/routed.png" alt="Routed layout" width="240">

The picture is the routed design of flow run 6: the stub banks in the west
column, the seed queue and parked store in the centre band, and the reorder
buffer's register files on the east edge.

## Status

The design is not signed off. The RTL is frozen at commit e76fe03
(145,320 cells after synthesis, die 185.76 x 278.64 um, 51,760 um2). Flow
run 6 was built by `make signoff` in a clean clone with an empty build
folder, from synthesis to GDS, and `signoff` ran every check on the result
(record of run 6). Setup meets at every corner (+8.1 ps at SS). The
design misses hold at FF by 6.1 ps on five endpoints, the slew limit at SS
on 155 pins, and the project's own utilization bound (60.3% against
60.0%). These misses stand in
`signoff/pending`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, worst-case events | one every 432 cycles | 377 cycles | bench `workload`, flow run 6 |
| Bench runs | all pass | 15 of 15 items | `signoff` bench, flow run 6 |
| Coverage | 90% of lines and branches | 100% of 1,007 lines, 100% of 395 branches | `signoff` coverage, flow run 6 |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | `signoff` mutants, flow run 6 |
| Setup at SS, 5% OCV, extracted | slack >= 0 at 1039.6 ps | +8.1 ps (TT +196.0 ps, FF +271.9 ps) | `signoff` slack, flow run 6 |
| Hold at FF, extracted | slack >= 0 | -6.1 ps, 5 endpoints, -18.5 ps in all (SS +17.4 ps, TT +7.7 ps) | `signoff` slack, flow run 6 |
| Slew and load | Liberty and SDC limits | 155 pins over in slew at SS (worst 0.373 ns against 0.32 ns), none at TT and FF; no load over | `signoff` electrical, flow run 6 |
| Clock slew | 60 ps at TT | 58.7 ps at worst, on `u_reorder.pending[97][0]` | `signoff` clocks, flow run 6 |
| Cells | about 50,000 planned | 145,320 after synthesis, 151,717 placed (fill and taps aside) | flow run 6 |
| Outline | 1.5 : 1 at 53% utilization | 185.76 x 278.64 um, 60.3% routed | `scripts/check_layout.py`, flow run 6 |
| SLVT share | at most 32% | 12.6% of cells | `scripts/check_layout.py`, flow run 6 |
| Insertion delay, skew of `core_clk` | 350 ps, 80 ps at every corner | SS 293.8 / 69.6 ps, TT 233.5 / 53.9 ps, FF 205.3 / 49.2 ps, extracted | `scripts/check_clock_tree.py`, flow run 6 |
| M7 reservation | a third of the tracks clear | 61 bands, no wire in any | `scripts/check_layout.py`, flow run 6 |
| IR drop | 3% per rail | 1.71% (12.0 mV) on VSS, 1.18% (8.2 mV) on VDD, at 120.5 mW, fed at the M8 crossings; an estimate, since the SRAM power is the specification's figure | `signoff` ir, flow run 6 |
| Routing and DRC | clean | 0 router violations, 0 global-route overflow; DRC 0 in the 107 of 532 windows that the deck ran on (51,437 markers in 16 rules that stock blocks break too, not judged); LVS pass by tracing metal to the cells' pins | `signoff` routing, drc, lvs, flow run 6 |
| Scan chains | every chain shifts | 16 of 16 chains flushed | `tests/scan/flush.py`, flow run 6 |
| Control outputs after reset | none unknown | 0 unknown samples | `tests/xcheck/run.sh`, flow run 6 |
| Liberty models against extracted timing | within 10 ps | not built yet | |

Flow run 6 was built in a clean clone of commit d204c79 through the clock
tree stage; its routing stage and everything after it ran at commit
974055b, which changes only the routing stage's files (the earlier
stages were kept because their inputs' content had not changed). The
sign-off configuration is that of commit 84c3b95. In the clean clone the
lock check had nothing to compare, so it was run alone in the working
checkout of the same commit, and passed. The record check failed
because `runs/signoff.csv` held only run 5's four size and placement
figures; `signoff run --only bench,slack,constrained,exceptions,power,routing,size,placement --record`
on run 6's database then wrote all fourteen. The design is flat, with one
level, so there is no flat-timing script across levels.

## Closed and open

Closed:
- the specification, interface and review record, with the second
  review's cases S1, S2, S4 and S5 fixed and tested;
- the bit-exact reference model and its thirteen testbench cases;
- the two Murphi models, which pass and catch three planted faults;
- the RTL of every unit, frozen at commit e76fe03, and the testbench with
  eleven runs that pass;
- coverage and mutants in CI, and the four-state reset check in CI;
- constraints for modes `func` and `shift`, the floorplan, pin plan, M7
  reservation and power grid, through global placement in CI;
- scan stitching by location (16 chains, flushed), the clock tree with
  split clock gates and the SRAM clock pins on the register tree, and
  the [[crossing]] entries;
- routing to GDS with the M7 reservation clear, a timing repair on
  global-route parasitics before detailed routing, and a `signoff` run of
  every check on the result (flow run 6);
- setup at every corner;
- `make signoff`, which rebuilds the design to GDS and runs `signoff` and
  the project's own checks: the four-state reset check, the scan flush,
  insertion and skew at SS, TT and FF, and the routed layout check (SLVT
  share, utilization, aspect ratio, pin sides, event marker x offsets, M7
  reservation); flow run 6 is its first run from a clean clone.

Open:
- hold at FF (-6.1 ps on five endpoints: a stub intake's `pin_valid` to
  its `pin_data`, and the crossbar's return registers into the parked
  store's write data); the hold repair before detailed routing works to
  5 ps on global-route parasitics, which read hold about 9 ps better than
  extraction;
- slew at SS on 155 pins (worst 0.373 ns against 0.32 ns), not traced yet;
- routed utilization 60.3%, over the project's bound of 60.0% (53% at the
  outline plus 7 points for taps, the tree and repair);
- no ECO stage on the routed database: a trial showed that the detailed
  router reroutes every net after an ECO (44 GB by a fifth of its first
  pass), so repairs are made before detailed routing for now;
- the electrical repair after placement buffers wide nets as chains along
  the wire (nine `BUFx16f` in series on the stub screen's head pointer),
  which costs the worst paths about 150 ps before the later repairs;
- the event interval of two screen cases against 432 cycles (bench at
  commit 50cf9cb, which releases each layer's stub half on its own):
  `screen_fill` (review case S6, beyond the screen bound) takes 441.9
  cycles and `screen_worst` (within every bound) 434.2, because the last
  layer's half is released only after the last seed's chain of updates;
  while their run fails, `signoff` runs neither coverage nor mutants;
- the release by layer adds about 48 um2 (Yosys on the changed modules
  alone), about 0.1% of the core, and no flow run has been made with it
  yet; its layer counts in the crossbar are the worst core path of the
  synthesized netlist at commit 3472715 (321.8 ps of slack at SS without
  wires, from a return-register bit with 69 loads), in the range where
  flow run 7's placed paths failed (207 to 346 ps on its synthesized
  netlist), so they may fail at placement;
- the hand-off views (LEF abstract, Liberty models, netlist, SPEF, SDC)
  and the check of the Liberty models against extracted timing.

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

On eight threads (flow run 6) synthesis takes about 12 minutes, the
floorplan 4, placement about 70, the clock tree stage 7, global routing
with its repair 26, detailed routing 91 with up to 48.7 GB of memory, and
the finishing stage 9; `signoff` then takes about 41 minutes and the
project's own checks about 10. On a machine with 47 GB, add swap before
routing: run 5's first detailed routing was stopped for lack of memory
without it.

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
