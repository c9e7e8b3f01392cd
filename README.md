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
  review record);
- the arbiter's wide registers are split into kept copies by load group;
- the parked queue's prefetch selects by a one-hot register, and the
  reorder buffer's merge and drain registers are split into kept copies
  (commits 975061e and 53102e4), so far synthesized and timed unit by
  unit only;
- the workers' exponent and table index are decoded a stage ahead into
  one-hot registers, and the workers' and the crossbar's wide selects are
  split into kept copies (commits 17055f2, 607c275 and bcc139e), also
  synthesized and timed unit by unit only;
- each layer's stub half is released as soon as no node of its event can
  read that layer (commit 50cf9cb), which brings the bench case `screen`
  from 431.6 to 416.9 cycles per event;
- each stub bank is a ring of 256 stubs in four regions instead of two
  halves (commit 8d69884, review cases S12 and S13), so the stubs of
  the event after next are written while the event two before still
  holds its region, which brings `screen_worst` from 434.2 to 421.7
  cycles and every screen case within 432.

Flow run 7 built the RTL of commit 9eae8c1 (the ring and the split
registers, without the release by layer) through global routing (record
of run 7). Its detailed routing was stopped, since the RTL has changed
on all of its failing paths since, so no figure of it below is extracted
or signed off. The bench figures are those of commit 8d69884, which
commit 499a043 repeated with only the interval of `basic` changed,
and the mutant figures those of commit 499a043, whose case `basic`
catches a Booth digit mutant of a screen lane.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, worst-case events | one every 432 cycles | 355 cycles | bench `workload`, commit 8d69884 |
| Throughput, screen cases | one every 432 cycles | `screen` 371.2, `screen_spread` 398.9, `screen_blocks` 400.5, `screen_worst` 421.7, `screen_layer3` 424.4, `screen_fill` 431.9 | bench, commit 8d69884 |
| Bench runs | all pass | 16 of 16 items | `signoff` bench, commit 8d69884 |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff` coverage, commits 8d69884 and 499a043 |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30 and 18 of 20 (25 of 30 at commit 8d69884) | `signoff` mutants, commit 499a043 |
| Setup at SS, 5% OCV | slack >= 0 at 1039.6 ps | +0.4 ps at global route after repair (run 7); +8.1 ps extracted (run 6) | flow run 7, `signoff` slack run 6 |
| Hold at FF | slack >= 0 | +5.0 ps at global route after repair (run 7); -6.1 ps extracted on 5 endpoints (run 6) | flow run 7, `signoff` slack run 6 |
| Slew and load | Liberty and SDC limits | 155 pins over in slew at SS (worst 0.373 ns against 0.32 ns), none at TT and FF | `signoff` electrical, flow run 6 |
| Clock slew | 60 ps at TT | 58.7 ps at worst | `signoff` clocks, flow run 6 |
| Cells | about 50,000 planned | 165,963 after synthesis (run 7); 151,717 placed in run 6 | flow runs 7 and 6 |
| Outline | 1.5 : 1 at 53% utilization | 185.76 x 278.64 um; 58.2% after global placement (CI, commit c09e523), 60.1% before the RTL fixes for run 7's paths (CI, commit 9c48401); 60.3% routed (run 6) | `scripts/check_floorplan.py`, `scripts/check_layout.py` |
| SLVT share | at most 32% | 9.8% of placed cells (run 7); 12.6% routed (run 6) | flow runs 7 and 6 |
| Insertion delay, skew of `core_clk` | 350 ps, 80 ps at every corner | SS 293.8 / 69.6 ps, TT 233.5 / 53.9 ps, FF 205.3 / 49.2 ps, extracted | `scripts/check_clock_tree.py`, flow run 6 |
| M7 reservation | a third of the tracks clear | 61 bands, no wire in any | `scripts/check_layout.py`, flow run 6 |
| IR drop | 3% per rail | 1.71% (12.0 mV) on VSS, 1.18% (8.2 mV) on VDD, at 120.5 mW; an estimate, since the SRAM power is the specification's figure | `signoff` ir, flow run 6 |
| Routing and DRC | clean | 0 global-route overflow (run 7); 0 router violations, DRC 0 in the 107 of 532 windows that the deck ran on (run 6) | flow run 7, `signoff` run 6 |
| Scan chains | every chain shifts | 16 of 16 chains flushed | `tests/scan/flush.py`, flow run 6 |
| Control outputs after reset | none unknown | 0 unknown samples | `tests/xcheck/run.sh`, commit 8d69884 |
| Liberty models against extracted timing | within 10 ps | not run on a routed database yet | `scripts/check_models.py` |

Flow run 6 was built in a clean clone of commit d204c79 through the clock
tree stage, and its routing stage and sign-off at commit 974055b (record
of run 6). Flow run 7 ran in a clean clone of commit 9eae8c1 with an
empty build folder. The bench figures come from `signoff run
signoff/snowdrop_kfs.toml --only design,bench -j 3`, the coverage and
mutant figures from `--only coverage,mutants -j 3` at commit 8d69884 and
from `--only design,bench,coverage,mutants -j 3` at commit 499a043,
with every bench run in `design.json`.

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
- the split registers of run 6's failing paths, which no longer end a
  failing path at placement (run 7);
- constraints for modes `func` and `shift`, the floorplan, pin plan, M7
  reservation and power grid, through global placement in CI;
- scan stitching by location with each clock gate copy's flops kept
  together, the clock tree, routing to GDS and a `signoff` run of every
  check (run 6).

Open:
- the stub regions (commit 8d69884) add about 356 um2 and 444
  flops by Yosys on the changed modules alone, so utilization rises by
  about 0.7 points of the core; the slowest path from an update read
  into a stub intake register grows from 243 to 332 ps in the intake
  alone, about 680 ps with the arbiter's 316 ps, not yet timed in the
  whole design; the Murphi messages model
  still has two halves a bank, so the regions are covered by assertions
  and the testbenches only; their review (cases S14 to S18 of the review
  record) found the interface document's rule for holding a stub stream
  wrong (S14, the run `hold` of `tests/regions/run.sh` fails) and the
  third screen bound measured rather than derived (S15); `screen_fill` (review case S6, beyond the
  bounds) meets 432 cycles by 0.1 cycles;
- setup at SS after the RTL changes: run 7 reached only +0.4 ps at global
  route, on the ring's lane products and the seed queue's landing. The
  RTL now carries fixes for each of run 7's failing path groups (lanes,
  window test, ring select, landing, admission, reorder write data,
  worker gain and reciprocal table), each listed in the specification's
  freeze section, timed so far only on the synthesized netlist without
  wires; the crossbar's layer counts of the release by layer are now the
  worst path of that netlist (321.8 ps of slack at SS without wires, in
  the range where run 7's placed paths failed);
- hold at FF on the SRAM write data pins (the reorder buffer in run 7,
  the parked store in run 6), and the gap of about 9 ps between
  global-route and extracted hold;
- slew at SS on 155 pins (run 6), not traced on a routed design since;
- utilization: 60.3% routed in run 6 against the project's bound of
  60.0%; the present RTL reads 58.2% after global placement (CI, commit
  c09e523), 1.9 points under that of commit 9c48401, and has not been
  routed;
- the ECO stage (`make eco`) has not yet run on this design. It repairs
  the finished design on its extracted parasitics and routes again only
  the nets that lost their wires (physical design notes, section ECO
  stage). An earlier ECO trial on run 6's database is not recorded, and
  its script and log were not kept, so none of its figures stands;
- the hand-off views (LEF abstract, Liberty models, netlist, SPEF, SDC)
  and their checks, written but not yet run on a routed database; before
  routing (flow run 7's clock tree and global-route databases) the scan
  ports `scan_in[0]`, `scan_in[1]` and `scan_out[0]` missed the 10 ps
  model agreement by up to 3.2 ps, because their buffers sit by the
  chains, up to 120 um from the pins.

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
clock tree stage 13 and global routing with its repair 44. On a machine with 47 GB, add swap before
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
