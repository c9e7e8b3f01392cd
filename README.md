# Snowdrop-KFS

Snowdrop-KFS is the Kalman track-fit scheduler for one phi sector of a
Level-1 track-trigger chip. Seeds and stubs from the tracklet engines enter
on the west edge, a pool of four Kalman workers fits each seed through four
search layers, and one best track per seed leaves on the east edge in seed
order. The block is one flat ASAP7 macro of 196.56 x 294.84 um with eight
SRAMs, built for 961.9 MHz at SS, 0.63 V, 100 C with OCV, and nine copies
are stacked north to south on the chip.

<img src="runs/routed.png" alt="Routed layout" width="240">

The picture is the routed design of flow run 19 after its ECO stage: the
stub banks in the west column, the seed queue and parked store in the
centre band, both with their pins west, and the reorder buffer's register
files on the east edge.

## Status

**Flow run 19 lays out the RTL on main (the RTL of commit c321072) and
is signed off: `signoff run --record` at commit d08f0a5 gave SIGNOFF
PASS with `signoff/pending` empty, and the own checks and the view
checks pass. It is release 2.2: `signoff run --release` at commit
437091a gave SIGNOFF PASS.**

Commit c321072 has the core only acknowledge its first take after it has
seen `fabric_rst_n` low, as after its own reset, and keeps
`config_valid` set across a fabric reset alone. Without it, a write
followed within a few `fabric_clk` cycles by a fabric reset alone could
reach the first event after the reset. The crossing test's ninth
scenario fails on the RTL before the mend (36 of 64 starts) and passes on
it (`make crossing`: 1,152 of 1,152 runs).

The detailed router works on gcells of 1140 database units, twice the
global router's, which holds its memory within a machine of 47.2 GiB
without swap (physical design notes, Detailed routing memory). The ECO
repair cuts the load pins of each net that `repair_design` leaves over
its slew margin into groups of at most 12 pins within 40 um, each behind
one buffer (physical design notes, ECO stage). In run 19 it cut the test
enable net of the stub screen's seed clock gates, 43 pins over 22 by 58
um fed from one end, whose far pins read 324 ps against the 320 ps limit
before the cut.

Flow run 19 (record `runs/19_slew_cut.rst`) lays out the RTL of commit
c321072. Its stages up to the finished design are flow run 18's (record
`runs/18_route_memory.rst`: `make cts` and `make eco` in a clean clone
on a machine of 47.2 GiB without swap; detailed routing 79 minutes, up
to 25.8 GiB, 0 violations), kept by their content stamps in a copy of
run 18's build folder. Both ECO rounds ran again by `make eco` in a
clean clone at commit d5c178f; round two's routing ran in one attempt,
and its extracted result reads no pin over its slew limit. On run 19:

- `make release-views` wrote new Liberty models (commit 9afc2bd; the
  LEF and the SDCs are unchanged);
- `signoff run --record` (12 jobs) at commit d08f0a5 gave SIGNOFF PASS
  (30 checks passed; frozen, antenna, levels and record not applicable),
  with no pin over its slew or load limit at SS, TT or FF;
  setup +9.4 ps at SS, +187.3 at TT, +261.3 at FF, and hold +5.0 ps at
  FF, +20.4 at SS, +11.4 at TT, extracted; `runs/signoff.csv` holds its
  figures (commit 437091a);
- `signoff run --release` (12 jobs) at commit 437091a gave SIGNOFF PASS
  (31 checks passed, the record among them with 16 of 16 figures;
  frozen, antenna and levels not applicable);
- the own checks (`make own-checks`) passed: xcheck, AHB-Lite power-up
  (1,024 runs), crossing (1,152 of 1,152 runs), reset units, scan flush
  (16 of 16 chains, 27,497 flops), clock tree (insertion / skew SS 300.8
  / 55.0, TT 243.1 / 45.1, FF 213.7 / 40.4 ps over 27,133 pins) and
  layout (58.0% utilization, SLVT 18.2% of 156,799 cells, 64 M7 bands
  clear);
- the view checks (`make views-check` on the `--record` run's
  parasitics) passed: the LEF check, and the models within 3.9 / 3.3 /
  2.9 ps at SS / TT / FF over 559 ports (limit 10 ps).

`make signoff` at commit ccc61f4, in the same clone on run 19's build,
kept every stage by its content stamps, then ran the views, the own
checks beside `signoff` (SIGNOFF PASS, 31 checks passed), and the view
checks, and exited 0 after 89 minutes. It was not run as one command
from an empty build folder.

The RTL mends the earlier reset and crossing faults found at the ports in
two commits. Commit e6a87bf makes each side of the configuration crossing
wait for the other side's reset, clears the stream readies with the
internal reset, and qualifies four datapath assertions. Commit c71293f
has each side only acknowledge the first transfer that it receives after
its own reset, and has the core wait 31 cycles after its own reset as
well as after the fabric's. Release 2.1 (flow run 16, record
`runs/16_first_take.rst`) is signed off on the RTL of commit c71293f,
which lacks the mend of commit c321072.

## Targets and results

Every figure is from flow run 19 (RTL of commit c321072, views of commit
9afc2bd, `signoff run --record` at commit d08f0a5 and the own and view
checks of section Status, record `runs/19_slew_cut.rst`) unless the row
names another source. Every check that gave these figures passed.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, worst-case events | one every 432 cycles | 355 cycles | `signoff` bench |
| Throughput, screen cases | one every 432 cycles | `screen` 371.2, `screen_spread` 398.9, `screen_blocks` 400.5, `screen_worst` 421.7, `screen_layer3` 424.4, `screen_fill` 431.9, `screen_mixed` 426.5 | bench and `tests/regions/run.sh`, commit 4f5a00a; not run again on the mended RTL, whose changes act only at reset |
| Bench, gate-level runs | all pass | 16 of 16 bench items; 24 of 24 gate-level runs on the synthesized and the final netlist, from three random starts and all ones | `signoff` bench and gatesim |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | lines 99.8%, branches 99.8%; 26 of 30 and 18 of 20 mutants caught | `signoff` coverage and mutants |
| Setup, 5% OCV | slack >= 0 at 1039.6 ps, SS | +9.4 ps at SS (enable of a stub screen seed clock gate's copy, `u_front.u_stub_screen.g_entry[16].u_seed_gate.u_icg_split4`), +187.3 ps at TT, +261.3 ps at FF, extracted | `signoff` slack |
| Hold | slack >= 0 at FF | +5.0 ps at FF (+20.4 ps at SS, +11.4 ps at TT), in both modes, extracted | `signoff` slack |
| Slew, load, clock slew | Liberty and SDC limits; 60 ps at TT | none over at SS, TT and FF (worst slew 292.9 ps at SS against 320); clock slew 29.9 ps at TT; port skew 23.4 ps at SS | `signoff` electrical and clocks |
| Insertion delay, skew of `core_clk` | 350 ps, 80 ps at every corner | SS 300.8 / 55.0 ps, TT 243.1 / 45.1 ps, FF 213.7 / 40.4 ps, extracted, over 27,133 flop and SRAM clock pins | `scripts/check_clock_tree.py` |
| Cells | about 50,000 planned, 145,000 corrected | 151,097 after synthesis in the flow (151,089 in `signoff` size); 156,799 routed without fill, decap and taps, 288 of them spare cells | `signoff` size, `scripts/check_layout.py` |
| Outline | 1.5 : 1 at 53% starting utilization | 196.56 x 294.84 um (57,954 um2); starting 53.3%, routed 58.0% against the project's 60% | `scripts/check_floorplan.py`, `scripts/check_layout.py` |
| SLVT share | at most 32% | 18.2% of 156,799 routed cells | `scripts/check_layout.py` |
| M7 reservation | a third of the tracks clear | 64 bands, no wire in any band, and every band open in the LEF abstract | `scripts/check_layout.py`, `scripts/check_lef.py` |
| IR drop | 3% per rail | 1.36% (9.5 mV) on the worst rail, at 125.0 mW on the workload; an estimate, since the SRAM power is the specification's figure | `signoff` ir and power |
| Routing, DRC, LVS | clean | 0 global-route overflow (run 18's global route); 0 router violations after each routing; DRC 0 in the deck's 120 windows of 600; LVS passes (metal and vias traced to the cells' pins, since the kit has no LVS deck) | `signoff` routing, drc and lvs |
| Scan, reset, crossing, AHB-Lite power-up | every chain shifts; no control output unknown; no transfer taken before the other side's reset | 16 of 16 chains flushed (27,497 scan flops, the 48 spare flops among them); four-state reset check, the configuration crossing from random power-up states (1,152 of 1,152 runs), the reset units and the AHB-Lite slave from 1,024 random power-up states pass | `tests/scan/flush.py`, `tests/xcheck/run.sh`, `make crossing`, `make reset-units`, `make ahb-powerup` |
| Liberty models against extracted timing | within 10 ps at SS, TT and FF | SS 3.9 ps, TT 3.3 ps, FF 2.9 ps at worst over 559 ports (`stub1_data[29]` hold) | `scripts/check_models.py` |

CI (`.ci/run` in a clean clone with an empty HOME) passed at commits
f50a284, 6bcfc3c, 0740172, b53c50a, 6b9975b, 9951734, 7bb788e and
6d7f32d and 9bd96ce (exit 0; at 6d7f32d and 9bd96ce beside the flow,
9bd96ce in 45 minutes beside `signoff run --release`). Commits after
9bd96ce change only documents.

## Releases

A fresh clone holds no tags, so releases are named by commit.

- **Release 2.2**, commit 437091a: flow run 19 in the second outline,
  on the RTL of commit c321072 with the mend of a write followed by a
  fabric reset alone, signed off by `signoff run --release` (SIGNOFF
  PASS, 31 checks) with `signoff/pending` empty; its LEF, Liberty models
  and SDCs are in `views/` (commit 9afc2bd) and its figures in
  `runs/signoff.csv`. To rebuild it, run `make signoff` in a clean clone
  at that commit, on a machine whose memory and swap hold 29 GiB
  together.
- **Release 2.1**, commit 4d68936: flow run 16 in the second outline, on
  the RTL of commit c71293f, which lacks the mend of commit c321072, signed
  off by `signoff run --release` (SIGNOFF PASS, 31 checks) with
  `signoff/pending` empty; its LEF, Liberty models and SDCs are in
  `views/` and its figures in `runs/signoff.csv` at that commit (views
  of commit 6b9975b). To
  rebuild it, run `make signoff` in a clean clone at that commit, on a
  machine whose memory and swap hold 52 GiB together: its routing stages
  route on the global router's gcells and stop below that.
- **Release 2.0**, commit c22e08d: flow run 14 in the second outline
  (196.56 x 294.84 um), signed off by `signoff run --release` (SIGNOFF
  PASS, 31 checks) with `signoff/pending` empty; its LEF, Liberty
  models and SDCs are in `views/` at that commit. To rebuild it, run `make signoff` in a
  clean clone at that commit, with 52 GiB of memory and swap, as for
  release 2.1. Its RTL has the reset and crossing faults
  that commits e6a87bf and c71293f mend (section Status).
- **Release 1.1**, commit 422c2d4: flow run 13 in the first outline
  (185.76 x 278.64 um), signed off by `signoff run --release` (SIGNOFF
  PASS, 29 checks), with the routed utilization of 65.1% left open
  against the project's 60% bound. To rebuild it, check out commit
  422c2d4 in a clean clone and run `make signoff`, on a machine with
  swap, since its detailed routing runs on the global router's gcells,
  as in releases 2.0 and 2.1; its limits file sets
  the first outline's die area, so `signoff`'s lock check, which compares
  it with the present limits, fails there, and the other checks judge
  that release as before.
- Release 1.0, commit 35ae224: flow run 10, not signed off (hold at FF
  -0.3 ps).

## Closed and open

Closed:
- the specification, interface, review record, reference model, Murphi
  models and the RTL of every unit, with the changes after freeze listed
  in the specification, and the bench with every screen case within 432
  cycles;
- constraints for modes `func` and `shift`, and the flow through global
  placement in CI, with the floorplan and scan checks;
- the second outline at the statement's 53% (53.3% at the start), with
  its floorplan designed again and read before its first run (review
  cases O1 to O8, each fixed or answered in the design review record),
  288 spare cells in 24 clusters, and the starting utilization held by
  `scripts/check_floorplan.py` and `scripts/check_layout.py`;
- the routed utilization within the project's 60% (58.0% in run 16), so
  `signoff/pending` is empty;
- the ECO stage in two rounds; the delay cells' setup check keeps 41 ps
  for their routing, and round one's routing kept setup at SS positive
  (+17.3 ps on the flow's extracted timer in run 16, against -25.8 ps in
  run 13);
- the hand-off views, rebuilt by `make views`, with the LEF and model
  checks; the LEF, the three Liberty models and the two SDCs are
  committed in `views/` (`make release-views`) and `signoff` checks that
  a rebuild gives them again;
- faults of the own starting-utilization, LEF and model checks in the
  sign-off configuration, so that every `signoff` run shows each of them
  failing on its bad input;
- the integration notes give the outline, pins, bands and feed rows of
  the second outline, and run 16's clock latency, marker legs, scan
  chains, IR drop, model agreement and flat column timing;
- the mends of the reset and crossing faults in the RTL (commits e6a87bf
  and c71293f), with a unit test of each that fails on the RTL before
  them and passes on the mended RTL, in `make ci` and in the own checks
  of `make signoff`, and the documents that give the new reset edges, the
  crossing's wait after either reset, the first transfer after a side's
  own reset only acknowledged, and the fresh copy within 52 core cycles
  of a core reset;
- the sign-off of that RTL: flow run 16 lays out the RTL of commit
  c71293f, its views are committed, `runs/signoff.csv` is renewed from
  it, `signoff` gives SIGNOFF PASS on it, and every own check and view
  check passes (section Status);
- the interface's ten-cycle rule for configuration writes names its
  exception, a fabric reset less than ten cycles after the write;
- the mend of a write followed by a fabric reset alone (commit c321072):
  the core only acknowledges its first take after it has seen
  `fabric_rst_n` low; the crossing test's ninth scenario fails on the RTL
  before it and passes on it, in `make ci` and in the own checks of
  `make signoff`, and the specification and front end document say which
  first transfer is only acknowledged;
- detailed routing within a machine of 47.2 GiB of memory and no swap:
  the router works on gcells twice the global router's (commit 6d7f32d),
  and peaked at 25.8 GiB in run 18's route stage and 25.1 GiB in its ECO
  round one; the routing stages' memory check reads both sides in GiB
  and asks for 29 GiB.
- the slew limit at the SE pins of the stub screen's seed clock gates:
  the ECO repair cuts each net that `repair_design` leaves over its slew
  margin into groups behind one buffer each (commit d5c178f), and run 19
  reads no pin over the limit at SS, TT or FF;
- the sign-off of the RTL of commit c321072: flow run 19 lays it out,
  its views are committed (commit 9afc2bd), `runs/signoff.csv` is
  renewed from it, `signoff` gives SIGNOFF PASS on it with
  `signoff/pending` empty, `signoff run --release` gives SIGNOFF PASS
  at commit 437091a (release 2.2), and every own check and view check
  passes (section Status).

Open:
- the clock gate split gives each copy of a gate its gate's test enable
  net, so the copies of one gate share one net however far apart they
  stand; the ECO stage cuts such a net only where its extracted slew
  comes within the margin of the limit, as in run 19, and giving each
  copy the test enable leaf of its own tile, in the clock tree stage, was
  not tried;
- which 16 endpoints came under the timing exceptions between runs 14
  and 15 (828 to 844; run 16 counts 844 too) was not traced;
- the ECO stage's delay cell step leaves a hold miss as it is where the
  shortest delay cell would leave less setup than the stage keeps for its
  routing: in run 16 that left +3.7 ps at FF at a reorder buffer register
  file's write data pin, below the stage's margin of +5.0 ps; in run 19
  the step left out the cell at `u_reorder.u_low.u_macro/wdata_in[49]`,
  and the hold repair brought every endpoint to +5.0 ps;
- ECO round one's routing in run 15 stopped twice on a pin without an
  access point (DRT-1231) on a net it had not changed, and took 137
  minutes in three attempts where run 14's took 29 in one; in run 17 it
  stopped in all three attempts in the same way (on
  `scan_enable_tile_22_16`, `scan_enable_tile_17_43` and
  `scan_enable_tile_27_50`, scan enable pins of flops), each on a new
  net, and the cause was not traced; in run 18, on the detailed router's
  coarser gcells, both ECO rounds' routing ran in one attempt each, and
  so did run 19's;
- that the core's wait of 31 cycles after its own reset lets every
  request toggled for an acknowledge from before that reset reach the
  core, so that no take meets the fabric reloading its transmit register,
  rests on reasoning about the synchronizers, not on a test: RTL
  simulation cannot show a torn copy;
- by the same reasoning, the wait covers a `fabric_clk` period up to
  about 7.5 ns after a core reset and about 15 ns after a fabric reset
  (rated 4.0 ns), and would be too short above them;
- the top-level cases of the crossing faults (events offered from the
  first cycle while the fabric's reset is held, waiting through a core
  reset with configuration writes in it, or offered around a fabric reset
  alone that follows a write) are not tests of their own; the crossing
  test runs `config_sync` alone;
- the third screen bound is confirmed by measurement, not derived (review
  case S15), and the limit of four regions in a stub bank never binds
  alone, so no test reaches it; `screen_fill` (beyond the bounds) meets
  432 cycles by 0.1 cycles;
- flat timing of a column of nine instances (`make column-timing`, ideal and equal
  clocks at the pins, no channel wire) reads +3.67 ps inside each on run
  16's views, the block's own figure, but flat timing with the chip's
  clock tree and channel wires has not been run;
- the column pitch of 345.6 um in the integration notes has not been
  tried in a chip layout;
- the resizer's closing message undercounts hold buffers (2 in ECO round
  one of run 16, where the database gained 104 and 6 delay cells), so
  the ECO hold-buffer counts of earlier records, which came from it, may
  be low.

## Using the repository

The project needs these installed tools: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog 13, KLayout, rumur, Python 3 with pytest, and
jemalloc (Debian package libjemalloc2), which the routing stages load.

The test command is `make ci`. It runs the model's checks, the four-state
reset check, the AHB-Lite slave from random power-up states, the reset and
crossing unit tests, `signoff` lock, design, bench, coverage and mutants, the flow
through global placement, `signoff --early` on the placed database and
the floorplan and scan checks.

| Command | What it does |
|---|---|
| `make ci` | the test command above |
| `make cases` | writes the testbench cases from the reference model |
| `make model` | runs the Murphi models, the message model at two sizes, and their planted faults (about eight minutes) |
| `make xcheck` | the four-state reset check (under a minute) |
| `make crossing` | the configuration crossing between its two reset synchronizers from random power-up states, in every order of the two resets, in Verilator (under a minute) |
| `make reset-units` | the stream readies at reset entry, and an idle worker's assertions after a power-up reset, from random power-up states in Verilator (under a minute) |
| `make ahb-powerup` | the AHB-Lite slave and its reset synchronizer from 1,024 random power-up states in Verilator (under a minute) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | the flow stages, in `build/flow`; a stage is rebuilt when the content of its inputs changes |
| `make power-sources` | writes the feed points of `signoff/snowdrop_kfs.power.toml` from the floorplan's grid |
| `make eco` | repairs the finished design on its extracted parasitics and routes the changed nets again, in two rounds: round one into the variant `eco` (`make eco1` stops there), round two on round one's extracted result into `eco2` |
| `make views` | writes the hand-off views of the routed design into `build/views` (`FINAL_ODB` names another database) |
| `make release-views` | the views, then copies the LEF, the three Liberty models and the two SDCs into `views/`, which `signoff` compares with each rebuild |
| `make views-check` | the views, then the LEF and model-agreement checks against the routed design |
| `make marker-legs` | the event marker's legs at SS and FF, timed on the views |
| `make column-timing` | flat timing of nine instances from the views, chained by the event marker, at SS and FF (`COLUMN_INSTANCES` sets the count) |
| `make signoff` | rebuilds the design to GDS and runs the ECO stage, then builds the views and runs `signoff` with the project's own checks beside it, and the view checks after it, on the ECO's results (hours) |

In flow run 18, on a machine with 15 cores, 47.2 GiB of memory and no
swap, eight threads up to global routing and twelve for routing,
synthesis took 6 minutes, the floorplan 2, placement 18, the clock tree
stage 8, global routing and its repair 12, detailed routing 79 with pin
access and up to 25.8 GiB of memory, and the finishing stage 11.
ECO round one's repair took 6 minutes and its routing 28, round two's 7
and 27, each routing with extraction and GDS, and the router peaked at
25.1 and 25.0 GiB. The routing stages stop before the router starts unless
memory and swap together hold 29 GiB (`ROUTE_MEMORY_GIB` in
`flow/flow.mk`, read in GiB from `/proc/meminfo`).

In flow run 19, on the same machine, ECO round one's repair took 7
minutes and its routing 27, round two's 7 and 27, `make release-views`
7, `signoff run --record` 64 on 12 jobs, `make own-checks` beside
it 13, and `make views-check` 7.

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
| views/ | the release's LEF abstract, Liberty models at SS, TT and FF and the SDC of each mode, generated by `make release-views` |
| runs/signoff.csv | sign-off's figures of record, written by `signoff run --record` |
