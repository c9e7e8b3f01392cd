# Snowdrop-KFS

Snowdrop-KFS is the Kalman track-fit scheduler for one phi sector of a
Level-1 track-trigger chip. Seeds and stubs from the tracklet engines enter
on the west edge, a pool of four Kalman workers fits each seed through four
search layers, and one best track per seed leaves on the east edge in seed
order. The block is one flat ASAP7 macro with eight SRAMs, built for
961.9 MHz at SS, 0.63 V, 100 C with OCV, and nine copies are stacked north
to south on the chip.

<img src="runs/routed.png" alt="Routed layout" width="240">

The picture is the routed design of flow run 13 after its ECO stage: the
stub banks in the west column, the seed queue and parked store in the
centre band, and the reorder buffer's register files on the east edge.

## Status

**`signoff` signs the design off: SIGNOFF PASS** on flow run 13 (record
of run 13), which built the RTL of commit 917fc0b to GDS by `make
signoff` in a clean clone, with the flow of commits f8cd417 to 1e26f55 and
its two ECO rounds. Every check of `signoff` passes: setup at SS +5.8 ps,
hold at FF +5.0 ps, slew, load and clock slew at every corner, the
gate-level runs from random starts, the floorplan, grid, macros, power, IR
drop, LVS, DRC in the deck's windows, equivalence, crossings, SDC,
constraints and exceptions. `runs/signoff.csv` holds run 13's figures
(`signoff run --record`, SIGNOFF PASS, commit 37cf7c5).

The design is not signed off against one bound of the project's own,
which stays open: the routed utilization is 65.1% against the project's
60%, in the outline fixed at RTL freeze, where the synthesized cells with scan flops and the SRAMs already take
59.8% of the core. It stays in `signoff/pending` after three attempts,
and `scripts/check_layout.py` fails on it; every other own check passes
(four-state reset, AHB-Lite power-up, scan flush, clock tree, layout
otherwise, LEF abstract, Liberty models).

**Release 1.1** (tag `v1.1`, commit 422c2d4) is flow run 13's state:
`signoff run signoff/snowdrop_kfs.toml --release` on its ECO database ends
with SIGNOFF PASS (29 checks passed, the record check against run 13's
`runs/signoff.csv` among them; run at commit 422c2d4), with the
utilization row the only one in `signoff/pending`. Its hand-off views are
built by `make views` from that database.

Release 1.0 (commit 35ae224) was flow run 10's state and was not signed
off (hold at FF -0.3 ps); use the views of run 13.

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
  early or kept one-hot (commits 975061e to bcc139e);
- the AHB-Lite slave clears a power-up address phase in the reset (commit
  917fc0b), which run 12's gate-level runs from random starts failed on.

Every figure below is from flow run 13 (RTL 917fc0b), from `make signoff`
at commit 4e1c431 and `signoff run --record` at commit 37cf7c5, unless
the row names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, worst-case events | one every 432 cycles | 355 cycles | bench `workload`, `signoff` bench |
| Throughput, screen cases | one every 432 cycles | `screen` 371.2, `screen_spread` 398.9, `screen_blocks` 400.5, `screen_worst` 421.7, `screen_layer3` 424.4, `screen_fill` 431.9; `screen_mixed` 426.5 (region run `mixed`) | bench and `tests/regions/run.sh`, commit 4f5a00a (only the AHB-Lite slave's RTL has changed since) |
| Bench runs | all pass | 16 of 16 items | `signoff` bench |
| Gate-level runs | all pass, from three random starts and all ones | 24 of 24, on the synthesized and the final netlist | `signoff` gatesim |
| Coverage | 90% of lines and branches | 99.8% (1238 of 1240) and 99.8% (476 of 477); the two lines are the power-up clear of the AHB-Lite address phase, which the bench cannot reach from its zero start (`make ahb-powerup` does) | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30 and 18 of 20 | `signoff` mutants |
| Setup at SS, 5% OCV | slack >= 0 at 1039.6 ps | +5.8 ps at SS, +204.6 ps at TT, +294.0 ps at FF, extracted | `signoff` slack |
| Hold at FF | slack >= 0 | +5.0 ps at FF (+20.8 ps at SS, +10.5 ps at TT), both modes, extracted | `signoff` slack |
| Slew and load | Liberty and SDC limits | none over at SS, TT and FF | `signoff` electrical |
| Clock slew | 60 ps at TT | 30.6 ps | `signoff` clocks |
| Cells | about 50,000 planned, 145,000 corrected | 150,844 after synthesis; 156,346 routed without fill, decap and taps | `signoff` size and `scripts/check_layout.py` |
| Outline | 1.5 : 1 at 53% utilization | 185.76 x 278.64 um; starting utilization 59.8% (synthesized cells with scan flops and SRAMs over the core), 61% after detailed placement, 65.1% routed, against the project's 60% | `scripts/check_layout.py` and the placement report |
| SLVT share | at most 32% | 17.9% of routed cells | `scripts/check_layout.py` |
| Insertion delay, skew of `core_clk` | 350 ps, 80 ps at every corner | SS 291.1 / 54.4 ps, TT 230.9 / 42.2 ps, FF 201.5 / 37.7 ps, extracted | `scripts/check_clock_tree.py` |
| M7 reservation | a third of the tracks clear | 61 bands, no wire in any | `scripts/check_layout.py` |
| IR drop | 3% per rail | VSS 1.71% (12.0 mV), VDD 1.18% (8.3 mV), at 125.2 mW; an estimate, since the SRAM power is the specification's figure | `signoff` ir and power |
| Routing and DRC | clean | 0 global-route overflow; 0 router violations after the ECO routing; DRC 0 in the deck's windows; LVS passes | `signoff` routing, drc and lvs |
| Scan chains | every chain shifts | 16 of 16 chains flushed | `tests/scan/flush.py` |
| Control outputs after reset | none unknown | 0 unknown samples; the AHB-Lite slave from 1,024 random power-up states passes | `tests/xcheck/run.sh`, `make ahb-powerup` |
| Liberty models against extracted timing | within 10 ps | SS 3.8 ps, TT 3.3 ps, FF 2.9 ps at worst over 559 ports | `scripts/check_models.py` |
| LEF abstract against the layout | same outline and pins, bands open | all items pass, 561 pins, 61 bands open | `scripts/check_lef.py` |

Flow run 13 ran in a clean clone of commit 917fc0b with `make signoff`;
its ECO repair was changed twice while it ran (commits d3eeb44 and
1e26f55, pulled into the clone), and on this slower machine `make
signoff` was started four times, each going on from the stages that had
ended. CI (`.ci/run` in a clean clone with an empty HOME) passed at
commits b59bcde, 7bc93d1, f8cd417, 3cebda8, fd225fa and e531cc3 (exit 0),
and at 38f6235 (exit 0, 34 minutes); the commits after 38f6235 change
only the README and runs/.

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
- slew and clock slew at every corner (run 10): the ECO stage buffers
  the slew misses on extracted parasitics, and the clock tree stage gives
  the SRAM clock pins buffers of their own;
- the ECO stage (`make eco`) in two rounds, run by `make signoff`, and the
  hand-off views with their LEF and model checks, passing on run 13;
- hold at FF (run 13, +5.0 ps): the ECO stage's delay cell at each hold
  miss that its hold repair leaves without a new cell on its path, kept
  only where setup keeps its margin (commits f8cd417, d3eeb44, 1e26f55);
  runs 10 and 12 had missed by 0.3 ps on one scan input;
- the gate-level runs from random starts on the final netlist (run 13):
  the AHB-Lite slave clears a power-up address phase in the reset (commit
  917fc0b), which run 12's final netlist failed on;
- `signoff`: SIGNOFF PASS on run 13's ECO database, with the figures of
  record in `runs/signoff.csv`;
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
- utilization: 65.1% routed in run 13 (65.0% in runs 10 and 12) against
  the project's bound of 60.0%. The synthesized cells with scan flops and
  the SRAMs already fill 59.8% of the core (starting utilization, the
  statement's 53% being such a figure), and the flow added 6.3 points in
  run 9 (repair buffers 2.3, clock gate copies 2.1, clock buffers 0.7,
  hold buffers 0.5, taps 0.3, the scan enable tree 0.3) and the ECO stage
  0.2 more. Fewer clock gate copies (20 flops instead of 10) saved 0.4
  points on run 7's placement at the cost of more hold buffers (record of
  run 8), and is not taken. Three attempts are listed in
  `signoff/pending`; the outline stays the one fixed at RTL freeze;
- setup at SS has +5.8 ps of margin in run 13 (+10.1 ps in run 12, on the
  RTL before 917fc0b): routing lost 31 to 36 ps on the register file
  write data pins that took delay cells in ECO round one, which round two
  won back by Vt swaps; the delay cells' setup check reads their wires
  from estimates;
- hold at FF has +5.0 ps inside the block, the ECO's margin; flat timing
  of the chip's column has not been run;
- the worst setup path at placement runs from the synchronized core reset
  (623 loads) through nine buffers of its tree, about 440 ps (run 9).

## Using the repository

The project needs these installed tools: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog 13, KLayout, rumur, Python 3 with pytest, and
jemalloc (Debian package libjemalloc2), which the routing stages load.

The test command is `make ci`. It runs the model's checks, the four-state
reset check, the AHB-Lite slave from random power-up states, `signoff` lock, design, bench, coverage and mutants, the flow
through global placement, `signoff --early` on the placed database and
the floorplan and scan checks.

| Command | What it does |
|---|---|
| `make ci` | the test command above |
| `make cases` | writes the testbench cases from the reference model |
| `make model` | runs the Murphi models, the message model at two sizes, and their planted faults (about eight minutes) |
| `make xcheck` | the four-state reset check (under a minute) |
| `make ahb-powerup` | the AHB-Lite slave and its reset synchronizer from 1,024 random power-up states in Verilator (under a minute) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, in `build/flow`; a stage is rebuilt when the content of its inputs changes |
| `make power-sources` | writes the feed points of `signoff/snowdrop_kfs.power.toml` from the floorplan's grid |
| `make eco` | repairs the finished design on its extracted parasitics and routes the changed nets again, in two rounds: round one into the variant `eco` (`make eco1` stops there), round two on round one's extracted result into `eco2` |
| `make views` | writes the hand-off views of the routed design into `build/views` (`FINAL_ODB` names another database) |
| `make views-check` | the views, then the LEF and model-agreement checks against the routed design |
| `make marker-legs` | the event marker's legs at SS and FF, timed on the views |
| `make signoff` | rebuilds the design to GDS and runs the ECO stage, then builds the views and runs `signoff` with the project's own checks beside it, and the view checks after it, on the ECO's results (hours) |

In flow run 10, on eight threads up to global routing and twelve for
routing, synthesis took 5 minutes, the floorplan 2, placement 18, the
clock tree stage 7, pin access, global routing and its repair 12,
detailed routing 52 with up to 46.9 GB of memory, the finishing stage 7,
the ECO repair 6 and its routing 28, `signoff` on eight jobs 50, and the
own checks with the views 18. On the slower machine of flow runs 12 and
13 the same stages took 12, 4, 45, 20, 25 and 111 minutes (run 13), the
finishing stage 19, the ECO repair 10 and 8 and its routing 53 and 46 in
rounds one and two, `signoff` 58 and the views with their checks after it
about 40: about seven and a half hours in all, so there `make signoff`
takes more than one working session and goes on from its stamps. On a machine with 47 GB, add swap before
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
