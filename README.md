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

The design is not signed off. The last build with a complete sign-off
run is flow run 6 (RTL of commit e76fe03, record of run 6): setup met at
every corner, and hold at FF, slew at SS and the routed utilization
missed. Since then the RTL has changed after freeze, each change listed
with its reason in the specification's section on the freeze:

- the stub screen is a ring of 24 seeds with four independent lanes
  (review case S3), reviewed before its RTL (rows S6 to S11 of the
  review record), with fixes for run 7's failing paths (commit 3472715);
- each stub bank is a ring of 256 stubs in four regions instead of two
  halves (commit 8d69884, review cases S12 to S18), which brings
  `screen_worst` from 434.2 to 421.7 cycles and every screen case
  within 432;
- the wide select registers are split into kept copies, decoded a stage
  early or kept one-hot: the arbiter's parked queue and the reorder
  buffer (commits 975061e and 53102e4), the workers and the crossbar
  (commits 17055f2, 607c275 and bcc139e). No flop of those units drives
  more than about 65 loads, by Yosys on each unit alone.

Flow run 8 (record of run 8) built the RTL of commit 3472715, without
the stub regions and the copies, in a clean clone of commit 9433b1a. It
reached detailed routing: setup at SS -6.0 ps after placement (run 7:
-29.0 ps), +30.3 ps and hold +4.9 ps after the repair on global-route
parasitics, no overflow. Its detailed routing was stopped in its fourth
pass with 6,488 violations open (run 6: 3,360 at that point) when this
state was recorded, so it has no extracted or sign-off figure. No flow
run has built the RTL of the main branch yet; the CI placement of
commit 4f5a00a reads 58.7%.

The functional figures are those of commit 4f5a00a, the present RTL:
`signoff run signoff/snowdrop_kfs.toml --only
design,bench,coverage,mutants -j 3` with every bench run in
`design.json`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, worst-case events | one every 432 cycles | 355 cycles | bench `workload`, commit 4f5a00a |
| Throughput, screen cases | one every 432 cycles | `screen` 371.2, `screen_spread` 398.9, `screen_blocks` 400.5, `screen_worst` 421.7, `screen_layer3` 424.4, `screen_fill` 431.9 | bench, commit 4f5a00a |
| Bench runs | all pass | 16 of 16 items | `signoff` bench, commit 4f5a00a |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff` coverage, commit 4f5a00a |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30 and 18 of 20 | `signoff` mutants, commit 4f5a00a |
| Setup at SS, 5% OCV | slack >= 0 at 1039.6 ps | +30.3 ps at global route after repair (run 8); +8.1 ps extracted (run 6) | flow run 8, `signoff` slack run 6 |
| Hold at FF | slack >= 0 | +4.9 ps at global route after repair (run 8); -6.1 ps extracted on 5 endpoints (run 6) | flow run 8, `signoff` slack run 6 |
| Slew and load | Liberty and SDC limits | 155 pins over in slew at SS (worst 0.373 ns against 0.32 ns), none at TT and FF | `signoff` electrical, flow run 6 |
| Clock slew | 60 ps at TT | 58.7 ps at worst | `signoff` clocks, flow run 6 |
| Cells | about 50,000 planned, 145,000 corrected | 153,293 after synthesis (run 8, RTL 3472715), 150,554 (CI, commit 4f5a00a); 151,717 placed in run 6 | flow runs 8 and 6, CI |
| Outline | 1.5 : 1 at 53% utilization | 185.76 x 278.64 um; starting utilization 59.4% (run 8's synthesis with scan flops and SRAMs) and 59.7% (CI, commit 4f5a00a); 60% after detailed placement (run 8); 58.7% after global placement (CI, commit 4f5a00a); 60.3% routed (run 6) | `report_design_area`, `scripts/check_floorplan.py`, `scripts/check_layout.py` |
| SLVT share | at most 32% | 16.8% of placed cells (run 8); 12.6% routed (run 6) | flow runs 8 and 6 |
| Insertion delay, skew of `core_clk` | 350 ps, 80 ps at every corner | SS 293.8 / 69.6 ps, TT 233.5 / 53.9 ps, FF 205.3 / 49.2 ps, extracted | `scripts/check_clock_tree.py`, flow run 6 |
| M7 reservation | a third of the tracks clear | 61 bands, no wire in any | `scripts/check_layout.py`, flow run 6 |
| IR drop | 3% per rail | 1.71% (12.0 mV) on VSS, 1.18% (8.2 mV) on VDD, at 120.5 mW; an estimate, since the SRAM power is the specification's figure | `signoff` ir, flow run 6 |
| Routing and DRC | clean | 0 global-route overflow (run 8); 0 router violations, DRC 0 in the 107 of 532 windows that the deck ran on (run 6) | flow run 8, `signoff` run 6 |
| Scan chains | every chain shifts | 16 of 16 chains flushed | `tests/scan/flush.py`, flow run 6 |
| Control outputs after reset | none unknown | 0 unknown samples | `tests/xcheck/run.sh`, CI at commit 4f5a00a |
| Liberty models against extracted timing | within 10 ps | not run on a routed database yet | `scripts/check_models.py` |

Flow run 6 was built in a clean clone of commit d204c79 through the clock
tree stage, and its routing stage and sign-off at commit 974055b (record
of run 6). Flow runs 7 and 8 ran in clean clones (commits 9eae8c1 and
9433b1a). CI (`.ci/run` in a clean clone with an empty HOME) passed at
commits d1edfb8 (34 minutes) and 4f5a00a (28 minutes).

## Closed and open

Closed:
- the specification, interface and review record, with the second
  review's cases S1, S2, S4 and S5 fixed and tested, and the ring's
  review (S6 to S11) entered with its tests;
- the bit-exact reference model and its testbench cases, the two Murphi
  models;
- every screen case of the bench within 432 cycles, `screen_worst` and
  `screen_layer3` within the specification's bounds among them, with the
  stub regions (review cases S12 and S13);
- the RTL of every unit, with the changes after freeze listed in the
  specification; the testbench with the shortest core reset in
  mid-traffic, the reset checks and the screen cases;
- the registers without reset (the event marker and the AHB-Lite address
  phase), each with its reason in the specification and tested;
- the two mutants that survived the RTL fixes for run 7's paths, caught
  by the case `bounds`, the edge seed of `basic` and a third core reset
  in `core_reset`;
- the split registers of run 6's failing paths, which no longer end a
  failing path at placement (run 7);
- constraints for modes `func` and `shift`, the floorplan, pin plan, M7
  reservation and power grid, through global placement in CI;
- scan stitching by location with each clock gate copy's flops kept
  together, the clock tree, routing to GDS and a `signoff` run of every
  check (run 6);
- review case S14: the interface document and the specification state
  when a stub intake holds its stream, including the wait while two of its
  events wait for admission, and every run of `tests/regions/run.sh`
  checks each stub stream against that rule by cycle; the Murphi message
  model covers the four regions of a stub bank, with ownership, order and
  deadlock checked in a second run at the banks' size.

Open:
- the stub regions' review found the third screen bound measured rather
  than derived (S15); the limit of four regions in a stub bank never binds
  alone in the RTL, so no test reaches it and a copy of the RTL without it
  passes every region run; `screen_fill` (review case S6, beyond the
  bounds) meets 432 cycles by 0.1 cycles;
- setup at SS of the present RTL: no flow run has built the regions or
  the copies. The regions lengthen the path from an update read into a
  stub intake register to about 680 ps without wires (Yosys, units
  alone), and decoding the workers' table index a stage early adds one
  gate level to their cycle 5;
- hold at FF after extraction: run 8 repaired hold to +4.9 ps on
  global-route parasitics, which read hold about 9 ps better than
  extraction in run 6 (-6.1 ps there, on a stub intake's scan input and
  the parked store's write data pins); the ECO stage is meant to close
  that gap on extracted parasitics;
- slew at SS on 155 pins (run 6), not traced on a routed design since;
- utilization: the synthesized cells with scan flops and the SRAMs
  already fill 59.4% of the core in run 8 (starting utilization, the
  statement's 53% being such a figure), and detailed placement reached
  60%, so the project's bound of 60.0% routed cannot be met by repair
  alone. Run 6 routed at 60.3%. Fewer clock gate copies (20 flops
  instead of 10) saved 0.4 points on run 7's placement at the cost of
  more hold buffers (record of run 8), and is not taken;
- the ECO stage (`make eco`) has not yet run on this design. It repairs
  the finished design on its extracted parasitics and routes again only
  the nets that lost their wires (physical design notes, section ECO
  stage);
- the hand-off views (LEF abstract, Liberty models, netlist, SPEF, SDC)
  and their checks, written but not yet run on a routed database. Before
  routing (flow run 7) the scan ports `scan_in[0]`, `scan_in[1]` and
  `scan_out[0]` missed the 10 ps model agreement by up to 3.2 ps, because
  their buffers stood by the chains; from commit 9433b1a they stand at
  their pins, which no model check has yet been run on;
- placement takes over two hours, most of it in the electrical repair on
  the few nets with hundreds of loads (run 8), and detailed routing
  needs 45 to 49 GB with eight threads, so that it swaps on this
  machine and a full run takes about seven hours.

## Using the repository

The project needs these installed tools: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog 13, KLayout, rumur, Python 3 with pytest, and
jemalloc (Debian package libjemalloc2), which the routing stages load.

The test command is `make ci`. It runs the model's checks, the four-state
reset check, `signoff` lock, design, bench, coverage and mutants, the flow
through global placement, `signoff --early` on the placed database and
the floorplan and scan checks.

| Command | What it does |
|---|---|
| `make ci` | the test command above |
| `make cases` | writes the testbench cases from the reference model |
| `make model` | runs the Murphi models, the message model at two sizes, and their planted faults (about eight minutes) |
| `make xcheck` | the four-state reset check (under a minute) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, in `build/flow`; a stage is rebuilt when the content of its inputs changes |
| `make power-sources` | writes the feed points of `signoff/snowdrop_kfs.power.toml` from the floorplan's grid |
| `make eco` | repairs the finished design on its extracted parasitics and routes the changed nets again, into the variant `eco` |
| `make views` | writes the hand-off views of the routed design into `build/views` (`FINAL_ODB` names another database) |
| `make views-check` | the views, then the LEF and model-agreement checks against the routed design |
| `make signoff` | rebuilds the design to GDS and runs the ECO stage, then runs `signoff`, the project's own checks and the view checks on the ECO's results (hours) |

On eight threads (flow run 6) synthesis takes about 12 minutes, the
floorplan 4, placement about 70, the clock tree stage 7, global routing
with its repair 26, detailed routing 91 with up to 48.7 GB of memory, and
the finishing stage 9; `signoff` then takes about 41 minutes and the
project's own checks about 10. With the ring screen (flow run 7),
placement took 152 minutes, 113 of them in the electrical repair, the
clock tree stage 13 and global routing with its repair 44. In flow run
8 placement took 135 minutes (117 in the electrical repair), the clock
tree stage 14, and pin access, global routing and its repair 36; its
detailed routing needed 47 GB and 7 GB of swap in its second pass. On a machine with 47 GB, add swap before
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
