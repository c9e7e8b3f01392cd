# Snowdrop-KFS

Snowdrop-KFS is the Kalman track-fit scheduler for one phi sector of a
Level-1 track-trigger chip. Seeds and stubs from the tracklet engines enter
on the west edge, a pool of four Kalman workers fits each seed through four
search layers, and one best track per seed leaves on the east edge in seed
order. The block is one flat ASAP7 macro with eight SRAMs, built for
961.9 MHz at SS, 0.63 V, 100 C with OCV, and nine copies are stacked north
to south on the chip.

<img src="runs/routed.png" alt="Routed layout" width="240">

The picture is the routed design of flow run 9: the stub banks in the west
column, the seed queue and parked store in the centre band, and the reorder
buffer's register files on the east edge.

## Status

The design is not signed off. Flow run 9 (record of run 9) built the
present RTL (commit 03c5380, the RTL of the main branch) to GDS in a
clean clone, with the flow of commit e58335c, and `signoff` ran on its
finished database before the ECO stage, in groups side by side. Setup is
met at every corner, and placement, the grid, macros, power, IR drop,
LVS, equivalence, the gate-level bench, the crossings, the SDC,
constraints and exceptions pass. Clock slew at TT misses on 2 clock
pins (63.86 ps against 60 ps); routing and DRC had not ended. Hold at FF misses by 5.7 ps on 6 endpoints, the
parked store's SRAM write data pins, and slew at SS misses on 337 pins;
the routed utilization is 64.8% against the project's 60%. The ECO
stage's repair (`make eco-repair`) buffered 275 slew misses and brought
hold to +5.0 ps on the extracted parasitics; its routing and a sign-off
of its result had not ended when this state was recorded.

The RTL has changed after freeze since flow run 6, each change listed
with its reason in the specification's section on the freeze:

- the stub screen is a ring of 24 seeds with four independent lanes
  (review case S3), reviewed before its RTL (rows S6 to S11 of the
  review record), with fixes for run 7's failing paths (commit 3472715);
- each stub bank is a ring of 256 stubs in four regions instead of two
  halves (commit 8d69884, review cases S12 to S18), which brings
  `screen_worst` from 434.2 to 421.7 cycles and every screen case
  within 432;
- the wide select registers are split into kept copies, decoded a stage
  early or kept one-hot (commits 975061e to bcc139e).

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
| Setup at SS, 5% OCV | slack >= 0 at 1039.6 ps | +10.7 ps at SS, +187.7 ps at TT, +268.9 ps at FF, extracted, before the ECO | `signoff` slack, flow run 9 |
| Hold at FF | slack >= 0 | -5.7 ps on 6 of 59,118 endpoints (-9.3 ps in all; SS +19.6 ps, TT +9.7 ps), crossbar `return_node` into the parked store's SRAM write data pins, extracted, before the ECO; +5.0 ps after the ECO repair on extracted parasitics, before its routing | `signoff` slack and `make eco-repair`, flow run 9 |
| Slew and load | Liberty and SDC limits | 337 pins over in slew at SS (worst 0.363 ns against 0.32 ns), 6 at TT and 12 at FF on the scan enable tree's column nets, before the ECO; the ECO repair buffered 275 slew and 3 load misses on extracted parasitics | `signoff` electrical and `make eco-repair`, flow run 9 |
| Clock slew | 60 ps at TT | 63.86 ps on 2 of 27,442 clock pins (reorder buffer entry flops), before the ECO | `signoff` clocks, flow run 9 |
| Cells | about 50,000 planned, 145,000 corrected | 150,554 after synthesis; 155,465 routed without fill, decap and taps | `signoff` size and `scripts/check_layout.py`, flow run 9 |
| Outline | 1.5 : 1 at 53% utilization | 185.76 x 278.64 um; starting utilization 59.7% (synthesized cells with scan flops and SRAMs over the core), 61% after detailed placement, 64.8% routed, against the project's 60% | `scripts/check_layout.py` and `report_design_area`, flow run 9 |
| SLVT share | at most 32% | 16.8% of routed cells | `scripts/check_layout.py`, flow run 9 |
| Insertion delay, skew of `core_clk` | 350 ps, 80 ps at every corner | SS 303.6 / 62.3 ps, TT 239.9 / 47.5 ps, FF 206.8 / 39.8 ps, extracted | `scripts/check_clock_tree.py`, flow run 9 |
| M7 reservation | a third of the tracks clear | 61 bands, no wire in any | `scripts/check_layout.py`, flow run 9 |
| IR drop | 3% per rail | 1.71% (12.0 mV) on VSS, 1.18% (8.2 mV) on VDD, at 120.5 mW; an estimate, since the SRAM power is the specification's figure | `signoff` ir, flow run 6 |
| Routing and DRC | clean | 0 global-route overflow; 1 router violation left (M4 spacing at the parked store's SRAM), which the ECO stage routes again (run 9); DRC 0 in the 107 of 532 windows that the deck ran on (run 6) | flow run 9, `signoff` run 6 |
| Scan chains | every chain shifts | 16 of 16 chains flushed, 27,436 flops | `tests/scan/flush.py`, flow run 9 |
| Control outputs after reset | none unknown | 0 unknown samples | `tests/xcheck/run.sh`, CI at commit 4f5a00a |
| Liberty models against extracted timing | within 10 ps | not run on a routed database yet | `scripts/check_models.py` |

Flow run 9 ran in a clean clone of commit 03c5380 with the flow of
commits e4bc539 to e58335c pulled in before each stage that reads it
(record of run 9); its sign-off groups ran with `-D work=build/flow -D
variant=base` on the finished database. The IR drop row still gives run
6's figure. CI (`.ci/run` in a clean clone with an empty HOME) passed at
commits 36eea14 (25 minutes) and b6412a9.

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
- the present RTL placed, routed and finished in flow run 9, with setup
  met at every corner after extraction, insertion and skew within their
  targets at every corner, and 16 of 16 scan chains flushed; placement
  takes 27 minutes with the scan enable tree built before its repair,
  and detailed routing 106 minutes on 12 threads;
- review case S14: the interface document and the specification state
  when a stub intake holds its stream, including the wait while two of its
  events wait for admission, and every run of `tests/regions/run.sh`
  checks each stub stream against that rule by cycle; the Murphi message
  model covers the four regions of a stub bank, with ownership, order and
  deadlock checked in a second run at the banks' size.

Open:
- the third screen bound is confirmed by measurement, not derived, as
  the specification now states (review case S15); the limit of four regions in a stub bank never binds
  alone in the RTL, so no test reaches it and a copy of the RTL without it
  passes every region run; `screen_fill` (review case S6, beyond the
  bounds) meets 432 cycles by 0.1 cycles;
- hold at FF: run 9 misses by 5.7 ps on 6 endpoints after extraction,
  all of them crossbar `return_node` flops into the parked store's SRAM
  write data pins, whose 50 ps hold time meets a clock about 40 ps later
  than the flops'. The repair after global routing had read +4.1 ps. The
  ECO stage's repair reads +5.0 ps on the extracted parasitics; its
  routed result is not yet signed off;
- slew at SS on 337 pins of run 9 before the ECO (worst 0.363 ns against
  0.32 ns), and at TT and FF on the scan enable tree's column nets, which
  the placement and clock tree repairs leave alone while `scan_enable` is
  held constant; the ECO repair buffered 275 slew misses, and the rest
  are not traced yet;
- utilization: 64.8% routed in run 9 against the project's bound of
  60.0%. The synthesized cells with scan flops and the SRAMs already fill
  59.7% of the core (starting utilization, the statement's 53% being such
  a figure), and the flow added 6.3 points: repair buffers 2.3, clock
  gate copies 2.1, clock buffers 0.7, hold buffers 0.5, taps 0.3 and the
  scan enable tree 0.3. Fewer clock gate copies (20 flops instead of 10)
  saved 0.4 points on run 7's placement at the cost of more hold buffers
  (record of run 8), and is not taken;
- clock slew at TT on 2 reorder buffer clock pins in run 9 (63.86 ps
  against 60 ps), not traced yet;
- the ECO stage of run 9: its repair ended (700 cells added or resized,
  1,220 nets to route again); its routing, sign-off and the project's
  checks on its result had not ended when this state was recorded;
- the hand-off views (LEF abstract, Liberty models, netlist, SPEF, SDC)
  and their checks, written but not yet run on a routed database. Before
  routing (flow run 7) the scan ports `scan_in[0]`, `scan_in[1]` and
  `scan_out[0]` missed the 10 ps model agreement by up to 3.2 ps, because
  their buffers stood by the chains; from commit 9433b1a they stand at
  their pins, which no model check has yet been run on;
- the worst setup path at placement runs from the synchronized core reset
  (623 loads) through nine buffers of its tree, about 440 ps (run 9).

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

In flow run 9, on eight threads up to global routing and twelve for
routing, placement took 27 minutes, the clock tree stage 13, pin access,
global routing and its repair 18, detailed routing 106 with up to 46 GB
of memory and 1.9 GB of swap, and the finishing stage 11. Synthesis takes
about 12 minutes and the floorplan 4 (flow run 6). `signoff` in five
groups side by side took about 45 minutes. On a machine with 47 GB, add
swap before routing: run 5's first detailed routing was stopped for lack
of memory without it.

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
