# Snowdrop-KFS

Snowdrop-KFS is the Kalman track-fit scheduler for one phi sector of a
Level-1 track-trigger chip. Seeds and stubs from the tracklet engines enter
on the west edge, a pool of four Kalman workers fits each seed through four
search layers, and one best track per seed leaves on the east edge in seed
order. The block is one flat ASAP7 macro with eight SRAMs, built for
961.9 MHz at SS, 0.63 V, 100 C with OCV, and nine copies are stacked north
to south on the chip.

<img src="runs/routed.png" alt="Routed layout" width="240">

The picture is the routed design of flow run 12 after its ECO stage: the
stub banks in the west column, the seed queue and parked store in the
centre band, and the reorder buffer's register files on the east edge.

## Status

Release 1.0 (tag `v1.0`, commit 35ae224) is the state of flow run 10, and **the design is
not signed off**. Flow run 10 (record of run 10) built the RTL of commit
03c5380 to GDS by `make signoff` in a clean clone, with the flow of commit
cd8a266, the ECO stage included, and `signoff` ended with SIGNOFF FAIL:
hold at FF misses by 0.3 ps on one scan path, and the routed utilization
is 65.0% against the project's bound of 60%. These two stay in
`signoff/pending` after the attempts listed there. Setup is met at every
corner, slew and clock slew at every corner, and the floorplan, grid,
macros, power, IR drop, LVS, DRC in the deck's windows, equivalence, the
gate-level bench, the crossings, the SDC, constraints and exceptions pass.
The hand-off views built from run 10's database pass their checks: the LEF
abstract against the layout, and the Liberty models within 3.3 ps of the
extracted timing at SS, TT and FF. `runs/signoff.csv` holds the figures of
run 10.

Flow run 12 (record of run 12, RTL of commit 03c5380, flow of commit
1b33997) ran the ECO stage's two rounds and `signoff` on run 11's build
folder and ended with SIGNOFF FAIL: the second ECO round left hold at FF
at -0.3 ps on the same path, and the gate-level runs on the final netlist
fail from two of the three random starts, because the AHB-Lite
address-phase register, which has no reset, can start with a transfer and
hold `ahb_hreadyout` low through the fabric reset when `ahb_hready` is tied
to `ahb_hreadyout` (open list below). Setup at SS is +10.1 ps there.
Commit f8cd417 adds a step to the ECO repair for the hold miss's cause;
a trial of round two with it on run 12's database, routed and extracted
outside `make`, read +10.2 ps of setup and +4.4 ps of hold in the flow's
own report, and has not been signed off.

Flow run 13 (record of run 13) builds the RTL of commit 917fc0b, which
clears a power-up address phase of the AHB-Lite slave in the reset, by
`make signoff` in a clean clone. It has reached the end of the ECO stage:
routed with no router violation, -7.7 ps setup at SS and -0.2 ps hold at
FF after extraction before the ECO, and +5.8 / +5.0 ps after both ECO
rounds in the flow's own extracted report (not `signoff`'s). Its first ECO repair showed that the delay-cell step of commit
f8cd417 breaks setup (-64.2 ps: the cell's delay at SS is about 140 ps
against its 60 ps of room), so commits d3eeb44 and 1e26f55 try each
delay cell in place, longest first, and keep one only where setup keeps
its margin. `signoff` on it stays to be run; a later `make signoff` in
the same build folder goes on from there.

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

The functional figures are those of `signoff` in flow run 10, on the RTL
of commit 03c5380, whose sources are those of commit 4f5a00a.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, worst-case events | one every 432 cycles | 355 cycles | bench `workload`, flow run 10 |
| Throughput, screen cases | one every 432 cycles | `screen` 371.2, `screen_spread` 398.9, `screen_blocks` 400.5, `screen_worst` 421.7, `screen_layer3` 424.4, `screen_fill` 431.9; `screen_mixed` 426.5 (region run `mixed`) | bench and `tests/regions/run.sh`, commit 4f5a00a |
| Bench runs | all pass | 16 of 16 items | `signoff` bench, flow runs 10 and 12 |
| Gate-level runs | all pass, from three random starts and all ones | 24 of 24 in run 10; 12 of 24 in run 12, where every run on the final netlist fails from two random starts (`ahb_hreadyout` low through the fabric reset) | `signoff` gatesim, flow runs 10 and 12 |
| Coverage | 90% of lines and branches | 100% and 100% in run 10; 99.8% (1238 of 1240) and 99.8% (476 of 477) at commit 917fc0b, whose power-up clear of the AHB-Lite address phase the bench cannot reach from its zero start (`make ahb-powerup` does) | `signoff` coverage, flow run 10 and `--only design,bench,coverage,mutants` at 917fc0b |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30 and 18 of 20, in run 10 and at commit 917fc0b | `signoff` mutants, flow run 10 and `--only design,bench,coverage,mutants` at 917fc0b |
| Setup at SS, 5% OCV | slack >= 0 at 1039.6 ps | +10.9 ps at SS, +227.1 ps at TT, +319.6 ps at FF, extracted; +10.1, +226.8 and +319.3 ps in run 12 | `signoff` slack, flow runs 10 and 12 |
| Hold at FF | slack >= 0 | -0.3 ps on 1 of 59,118 endpoints, a scan input of the parked store's registers (SS +21.3 ps, TT +9.6 ps), extracted, after the ECO stage; the same endpoint at -0.3 ps after the second ECO round in run 12 | `signoff` slack, flow runs 10 and 12 |
| Slew and load | Liberty and SDC limits | none over at SS, TT and FF | `signoff` electrical, flow run 10 |
| Clock slew | 60 ps at TT | none over | `signoff` clocks, flow run 10 |
| Cells | about 50,000 planned, 145,000 corrected | 150,546 after synthesis; 156,091 routed without fill, decap and taps | `signoff` size and `scripts/check_layout.py`, flow run 10 |
| Outline | 1.5 : 1 at 53% utilization | 185.76 x 278.64 um; starting utilization 59.7% (synthesized cells with scan flops and SRAMs over the core, run 9, same synthesis), 61% after detailed placement, 65.0% routed, against the project's 60% | `scripts/check_layout.py` and `report_design_area`, flow runs 9 and 10 |
| SLVT share | at most 32% | 16.8% of routed cells | `scripts/check_layout.py`, flow run 10 |
| Insertion delay, skew of `core_clk` | 350 ps, 80 ps at every corner | SS 297.1 / 55.1 ps, TT 237.7 / 44.5 ps, FF 207.4 / 39.8 ps, extracted | `scripts/check_clock_tree.py`, flow run 10 |
| M7 reservation | a third of the tracks clear | 61 bands, no wire in any | `scripts/check_layout.py`, flow run 10 |
| IR drop | 3% per rail | 1.71% (12.0 mV) at 125.4 mW; an estimate, since the SRAM power is the specification's figure | `signoff` ir, flow run 10 |
| Routing and DRC | clean | 0 global-route overflow; 0 router violations after the ECO routing; DRC 0 in the deck's windows | `signoff` routing and drc, flow run 10 |
| Scan chains | every chain shifts | 16 of 16 chains flushed | `tests/scan/flush.py`, flow run 10 |
| Control outputs after reset | none unknown | 0 unknown samples | `tests/xcheck/run.sh`, flow run 10 |
| Liberty models against extracted timing | within 10 ps | SS 3.3 ps, TT 2.8 ps, FF 2.9 ps at worst over 559 ports | `scripts/check_models.py`, flow run 10 |
| LEF abstract against the layout | same outline and pins, bands open | all items pass, 561 pins, 61 bands open | `scripts/check_lef.py`, flow run 10 |

Flow run 10 ran in a clean clone with `make signoff`, which ran twice: the
ECO routing stops by design on a pin without access (DRT-1231), records
the net and routes it with the next attempt. Flow run 11 (RTL of commit
03c5380, flow of commit 7bc93d1) stopped in the ECO's second round; flow
run 12 went on from its build folder with the flow of commit 1b33997, and
the ECO routing's retry on DRT-1231 ran there by itself. CI (`.ci/run` in
a clean clone with an empty HOME) passed at commits b59bcde, 7bc93d1, f8cd417,
3cebda8, fd225fa and e531cc3 (exit 0); the commits after e531cc3 change
only the README and runs/. `runs/signoff.csv` was written by `signoff run --record` on run 10's
ECO database.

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
- the ECO stage (`make eco`), run by `make signoff` in run 10, and the
  hand-off views with their LEF and model checks, passing on run 10;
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
- hold at FF: runs 10 and 12 miss by 0.3 ps on one endpoint after the
  ECO stage, the scan input of `u_arbiter.g_parked[23].entry[7]` from a
  screen lane's `stage_last[6]`, with no cell between them. Run 12 ran
  the ECO's second round on the first round's routed and extracted result
  and found the cause: the hold repair takes the wire off that net, times
  it from its estimate, which reads the path about 5 ps slower than
  extraction, counts the endpoint met and adds no cell. Commit f8cd417
  gives each hold miss that the hold repair leaves without a new cell on
  its path a delay cell at its pin; a trial of round two's repair on run
  12's database put one there (25 cells, 43 nets), and its routing,
  outside `make`, gave +10.2 ps setup and +4.4 ps hold in the flow's
  extracted report; it has not been signed off. In run 13 that step broke
  setup, and commits d3eeb44 and 1e26f55 give it a setup check for each
  cell; with it run 13's ECO rounds read +5.8 / +5.0 ps in the flow's
  report, not yet signed off;
- gate-level runs on the final netlist (run 12): the AHB-Lite
  address-phase register `data_valid` has no reset and loads only while
  `ahb_hready` is high, and `ahb_hreadyout` is low while it and the
  internal reset are set. With `ahb_hready` tied to `ahb_hreadyout`, as in
  the testbench and in the usual single-slave connection, a start with
  `data_valid` set holds `ahb_hreadyout` low through the fabric reset,
  against the interface description's row for a fabric reset alone. The
  specification describes this power-up case, and the integration notes
  ask for `ahb_hready` from the bus; `signoff`'s random starts reach it on
  run 12's netlist, and run 10's passed by the draw of its random values.
  The RTL of commit 917fc0b clears such a register in the reset, and
  `make ahb-powerup` runs the slave from 1,024 random starts (all pass;
  the previous RTL fails 20). No flow run has built that RTL to a final
  netlist yet, so the gate-level row stays open;
- utilization: 65.0% routed in runs 10 and 12 against the project's bound of
  60.0%. The synthesized cells with scan flops and the SRAMs already fill
  59.7% of the core (starting utilization, the statement's 53% being such
  a figure), and the flow added 6.3 points in run 9 (repair buffers 2.3,
  clock gate copies 2.1, clock buffers 0.7, hold buffers 0.5, taps 0.3,
  the scan enable tree 0.3) and the ECO stage 0.2 more. Fewer clock gate
  copies (20 flops instead of 10) saved 0.4 points on run 7's placement
  at the cost of more hold buffers (record of run 8), and is not taken;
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
| `make signoff` | rebuilds the design to GDS and runs the ECO stage, then runs `signoff` with the project's own checks and the views beside it, and the view checks after it, on the ECO's results (hours) |

In flow run 10, on eight threads up to global routing and twelve for
routing, synthesis took 5 minutes, the floorplan 2, placement 18, the
clock tree stage 7, pin access, global routing and its repair 12,
detailed routing 52 with up to 46.9 GB of memory, the finishing stage 7,
the ECO repair 6 and its routing 28, `signoff` on eight jobs 50, and the
own checks with the views 18. On the slower machine of flow runs 12 and
13 the same stages took 12, 4, 45, 20, 25 and 111 minutes (run 13), the
finishing stage 19 and the ECO repair 10. On a machine with 47 GB, add swap before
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
