"""Clock tree report of one corner

usage: clock_tree_report.py SS|TT|FF DATABASE.odb [PARASITICS.spef | --extract NEW.spef]
"""

import math
import os
import statistics
import sys
import time

# Run again inside OpenROAD, whose Python has the timer.
try:
    from openroad import Design, Tech, Timing
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "2", __file__, *sys.argv[1:]])

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SDC_FILE = os.path.join(PROJECT_DIR, "flow/snowdrop_kfs.func.sdc")
PARASITICS_TCL = os.path.join(PROJECT_DIR, "flow/parasitics.tcl")
CELL_LIBRARIES = [
    "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
]
SRAM_LIBRARIES = ["fakeram_256x64.lib", "fakeram_256x128.lib", "fakeram7_64x256.lib", "fakeregfile_128x64.lib"]
CLOCK = "core_clk"
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
WORST_PINS = 5
RISING_EDGE_FLOPS = ("DFFH", "SDFH", "DFFASRH")

start = time.time()


def progress(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def tcl(command):
    # Catch Tcl errors here, because evalTclString returns an error's message as if it were a result.
    status = design.evalTclString(f"catch {{{command}}} ::check_result")
    result = design.evalTclString("set ::check_result")
    if status != "0":
        fail(f"{command}: {result}")
    return result


# Check the arguments and inputs
arguments = sys.argv[1:]
extract_path = None
if "--extract" in arguments[:-1]:
    extract_path = arguments.pop(arguments.index("--extract") + 1)
    arguments.remove("--extract")
if len(arguments) not in (2, 3) or arguments[0] not in ("SS", "TT", "FF") or (extract_path and len(arguments) == 3):
    sys.exit(__doc__)
corner, odb_path = arguments[0], arguments[1]
spef_path = arguments[2] if len(arguments) == 3 else None
for path in [odb_path, SDC_FILE, PARASITICS_TCL] + ([spef_path] if spef_path else []):
    if not os.path.isfile(path):
        fail(f"{path} not found")

# Load one corner's Liberty only, because the timer gives wrong latencies with several corners loaded
library_dir = os.path.join(PLATFORM_DIR, "lib/NLDM")
libraries = [os.path.join(library_dir, name.format(vt=vt, corner=corner))
             for vt in ("LVT", "RVT", "SLVT") for name in CELL_LIBRARIES]
libraries += [os.path.join(library_dir, name) for name in SRAM_LIBRARIES]
missing = [path for path in libraries if not os.path.isfile(path)]
if missing:
    fail(f"Liberty files not found: {missing}")
tech = Tech()
design = Design(tech)
tcl(f"source {PLATFORM_DIR}/liberty_suppressions.tcl")
for path in libraries:
    tcl(f"read_liberty {path}")
progress(f"{corner}: read {len(libraries)} Liberty files")

# Read the database
design.readDb(odb_path)
block = design.getBlock()
if block is None:
    fail(f"no block in {odb_path}")
progress(f"read {odb_path}, {len(block.getInsts())} instances")

# Read the SDC as before the tree, so that its port budgets don't time the design before the parasitics are in
tcl(f"set ::clock_tree_built 0; read_sdc {SDC_FILE}; set_propagated_clock [all_clocks]")
if tcl(f"get_property [get_clocks {CLOCK}] is_propagated") != "1":
    fail(f"{CLOCK} is not propagated")
period = float(tcl(f"get_property [get_clocks {CLOCK}] period"))
progress(f"read {SDC_FILE}, {CLOCK} period {period:.1f} ps, clocks propagated")

# Time the tree without the mode's 5% derate, because the targets are the tree's own delays at the corner and the
# derate belongs to the setup and hold checks
tcl("unset_timing_derate")

# Annotate parasitics from the SPEF, else from the routed wires, else from the placement
# The timer sees extracted parasitics only through a SPEF, so the extraction is written out and read back.
routed = any(net.getWire() is not None for net in block.getNets())
if not spef_path and routed:
    if not extract_path:
        fail(f"{odb_path} is routed: give a SPEF or --extract")
    tcl("define_process_corner -ext_model_index 0 X")
    tcl(f"extract_parasitics -ext_model_file {PLATFORM_DIR}/rcx_patterns.rules")
    tcl(f"write_spef {extract_path}")
    progress(f"extracted the routed wires into {extract_path}")
    spef_path = extract_path
unannotated = set()
if spef_path:
    tcl(f"read_spef {spef_path}")
    parasitics = f"read from {spef_path}"
    annotation = tcl("sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}; "
                     "set annotation").splitlines()
    if not annotation or not annotation[0].startswith("Found"):
        fail(f"can't read the parasitic annotation report: {annotation[:1]}")
    unannotated = {line.strip().replace("\\", "") for line in annotation if not line.startswith("Found")}
else:
    tcl(f"set ::env(PLATFORM_DIR) {PLATFORM_DIR}; source {PARASITICS_TCL}; estimate_parasitics -placement")
    parasitics = "estimated from placement"
progress(f"parasitics {parasitics}")

# Trace the clock net from its port through buffers, inverters, clock gates and any other logic to the
# register and SRAM clock pins, counting buffer levels and inversions
clock_term = block.findBTerm(CLOCK)
if clock_term is None or clock_term.getNet() is None:
    fail(f"no port {CLOCK}")
sinks = []
data_pins = []
visited = set()
bare_nets = []
pending = [(clock_term.getNet(), 0, 0)]
while pending:
    net, buffers, inversions = pending.pop()
    if net.getId() in visited:
        continue
    visited.add(net.getId())
    drivers = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
               if iterm.isOutputSignal()] or [CLOCK]
    if any(driver.replace("\\", "") in unannotated for driver in drivers):
        bare_nets.append(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock() or (design.isSequential(master) and not master.getName().startswith("ICG")):
            if master.isBlock() or iterm.getMTerm().getSigType() == "CLOCK":
                sinks.append((iterm, buffers, inversions))
            else:
                data_pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            continue
        inverter = design.isInverter(master)
        level = 1 if inverter or design.isBuffer(master) else 0
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                pending.append((output.getNet(), buffers + level, inversions + inverter))
macro_pins = sum(1 for iterm, _, _ in sinks if iterm.getInst().getMaster().isBlock())
progress(f"traced {len(visited)} clock nets to {len(sinks) - macro_pins} flop and {macro_pins} SRAM clock pins")
if data_pins:
    print(f"note  {CLOCK} also reaches {len(data_pins)} register data pins, e.g. {data_pins[0]}")
if not sinks:
    fail(f"{CLOCK} reaches no clock pin")

# Measure the rising edge only, so stop at any falling-edge flop or latch
falling = [iterm.getInst().getName() for iterm, _, _ in sinks if not iterm.getInst().getMaster().isBlock()
           and not iterm.getInst().getMaster().getName().startswith(RISING_EDGE_FLOPS)]
if falling:
    fail(f"{len(falling)} clock pins of falling-edge flops or latches, e.g. {falling[0]}")

# Hold the trace to the timer's own list of registers on the clock
registers = int(tcl(f"llength [all_registers -clock {CLOCK}]"))
traced = len({iterm.getInst().getId() for iterm, _, _ in sinks})
if traced != registers:
    fail(f"the trace reached {traced} registers and SRAMs, the timer clocks {registers} by {CLOCK}")

# Collect the late arrival of each pin's active edge, less the edge's own time
timing = Timing(design)
arrivals = []
sram_arrivals = []
unbuffered = []
untimed = []
for iterm, buffers, inversions in sinks:
    name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    arrival = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
    if timing.isTimeInf(arrival) or math.isnan(arrival):
        untimed.append(name)
        continue
    arrival *= 1e12
    if inversions % 2:
        arrival -= period / 2
    arrivals.append((arrival, name, buffers))
    if iterm.getInst().getMaster().isBlock():
        sram_arrivals.append(arrival)
    if buffers == 0:
        unbuffered.append(name)
progress(f"timed {len(arrivals)} clock pins")
if not arrivals:
    fail(f"no clock pin has an arrival of {CLOCK}")

# Print the figures and the worst pins
arrivals.sort()
latest, earliest = arrivals[-1][0], arrivals[0][0]
mean = statistics.fmean(arrival for arrival, _, _ in arrivals)
skew = latest - earliest
print(f"{corner} {CLOCK} insertion from the port, late rise, no derate, parasitics {parasitics}:")
print(f"  pins {len(arrivals)}, max {latest:.1f} ps, min {earliest:.1f} ps, mean {mean:.1f} ps, skew {skew:.1f} ps")
if sram_arrivals:
    print(f"  of which SRAM pins {len(sram_arrivals)}, max {max(sram_arrivals):.1f} ps, "
          f"min {min(sram_arrivals):.1f} ps")
print(f"  buffer levels {min(b for _, _, b in arrivals)} to {max(b for _, _, b in arrivals)}")
print("  latest pins:")
for arrival, name, buffers in reversed(arrivals[-WORST_PINS:]):
    print(f"    {arrival:8.1f} ps  {buffers:2d} buffers  {name}")
print("  earliest pins:")
for arrival, name, buffers in arrivals[:WORST_PINS]:
    print(f"    {arrival:8.1f} ps  {buffers:2d} buffers  {name}")

# Judge against the targets
failures = []
if unbuffered:
    failures.append(f"no tree: {len(unbuffered)} clock pins reached with no buffer, e.g. {unbuffered[0]}")
if bare_nets:
    failures.append(f"{len(bare_nets)} clock nets without parasitics in {spef_path}, e.g. {bare_nets[0]}")
if untimed:
    failures.append(f"{len(untimed)} clock pins with no arrival, e.g. {untimed[0]}")
if latest > INSERTION_LIMIT_PS:
    over = sum(1 for arrival, _, _ in arrivals if arrival > INSERTION_LIMIT_PS)
    failures.append(f"insertion {latest:.1f} ps over {INSERTION_LIMIT_PS:.0f} ps at {over} pins")
if skew > SKEW_LIMIT_PS:
    failures.append(f"skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f} ps")
for failure in failures:
    print(f"FAIL  {failure}")
verdict = "FAIL" if failures else "PASS"
print(f"SUMMARY {corner} pins={len(arrivals)} max={latest:.1f} min={earliest:.1f} mean={mean:.1f} skew={skew:.1f} "
      f"unbuffered={len(unbuffered)} untimed={len(untimed)} bare={len(bare_nets)} result={verdict}", flush=True)
progress(f"{corner}: {verdict}")
sys.exit(1 if failures else 0)
