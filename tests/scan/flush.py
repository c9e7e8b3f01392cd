#!/usr/bin/env python3
"""Scan shift flush of a stitched netlist."""

import argparse
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LIBRARY_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
FAMILIES = ["SIMPLE", "INVBUF", "AO", "OA", "SEQ"]
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
REPORT_HEADER = ["chain", "clock", "length", "first", "last"]
HALF_PERIOD_NS = 5
PREFIX_BITS = 64
RANDOM_BITS = 192
BUILD_LIMIT_S = 3600
SIMULATION_LIMIT_S = 1800

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                         r"([^;]+);", re.M)
MODEL_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK) enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def say(message):
    print(f"flush: {message}", flush=True)


def fail(message):
    say(message)
    print("SCAN FAIL", flush=True)
    sys.exit(1)


def run(command, log, limit):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} ran past {limit} s, see {log}")


# Chain report

def read_chains(path, clocks):
    rows = [(number, line.split()) for number, line in enumerate(path.read_text().splitlines(), start=1)
            if line.strip()]
    if not rows or rows[0][1] != REPORT_HEADER:
        fail(f"{path} does not start with the header '{' '.join(REPORT_HEADER)}'")
    chains = {}
    for number, fields in rows[1:]:
        if (len(fields) != 5 or not fields[0].isdigit() or fields[1] not in clocks or not fields[2].isdigit()
                or int(fields[2]) == 0):
            fail(f"{path} line {number} not understood: {' '.join(fields)}")
        index = int(fields[0])
        if index in chains:
            fail(f"{path} line {number} repeats chain {index}")
        # Drop the backslashes that OpenROAD puts before brackets in instance names
        first, last = (re.sub(r"\\(.)", r"\1", name) for name in fields[3:])
        chains[index] = {"clock": fields[1], "length": int(fields[2]), "first": first, "last": last}
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {len(chains) - 1}")
    return chains


# Netlist

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_name(tokens):
    """Return one bit's net, or None for a constant, a concatenation or an open pin."""
    if len(tokens) == 1 and "'" not in tokens[0] and not tokens[0].isdigit():
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return None


class Netlist:
    def __init__(self, path, top):
        text = strip_comments(path.read_text())
        modules = {match.group(1): match.group(0)
                   for match in re.finditer(r"\bmodule\s+(\\\S+|\w+).*?\bendmodule\b", text, re.S)}
        if top not in modules:
            fail(f"{path} has no module {top}")
        body = modules[top]
        self.others = sorted(name for name in modules if name != top)
        self.ports = {}
        for direction, _, msb, lsb, names in DECLARATION.findall(body):
            for name in names.split(","):
                if msb:
                    self.ports[name.strip()] = (direction, max(int(msb), int(lsb)), min(int(msb), int(lsb)))
                else:
                    self.ports[name.strip()] = (direction, None, None)
        self.instances = {}
        self.aliases = {}
        for statement in body[body.index(";") + 1:].split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("input", "output", "inout", "wire", "reg", "endmodule"):
                continue
            if tokens[0] == "assign" and "=" in tokens:
                equal = tokens.index("=")
                target, source = net_name(tokens[1:equal]), net_name(tokens[equal + 1:])
                if target and source:
                    self.aliases[target] = source
                continue
            if len(tokens) >= 3 and tokens[2] == "(":
                self.instances[tokens[1]] = (tokens[0], self._pins(tokens))

    @staticmethod
    def _pins(tokens):
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            start = end = index + 3
            depth = 0
            while end < len(tokens) and not (tokens[end] == ")" and depth == 0):
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[tokens[index + 1]] = net_name(tokens[start:end])
            index = end + 1
        return pins


# Cell models

def module_ports(text):
    ports = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        ports[match.group(1)] = {name: direction for direction, name in MODEL_PORT.findall(match.group(2))}
    return ports


def build_models(netlist, outdir):
    used = sorted({cell for cell, _ in netlist.instances.values()})
    flavors = sorted({match.group(1) for cell in used if (match := re.search(r"_ASAP7_75t_(SL|R|L)$", cell))})
    files = []
    for flavor in flavors:
        for family in FAMILIES:
            found = sorted(LIBRARY_DIR.glob(f"asap7sc7p5t_{family}_{FLAVORS[flavor]}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {family} {FLAVORS[flavor]} TT Liberty file in {LIBRARY_DIR}")
            files.append(found[0])
    say(f"{len(used)} cell types in {', '.join(FLAVORS[flavor] for flavor in flavors)}, "
        f"models from {len(files)} Liberty files")

    # Write the cells' functions from Liberty
    cells = outdir / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in files)
    (outdir / "cells.ys").write_text(script + f"write_verilog -noattr {cells}\n")
    if run(["yosys", "-q", "-s", str(outdir / "cells.ys")], outdir / "cells.log", BUILD_LIMIT_S) != 0:
        fail(f"yosys could not write the cell models, see {outdir / 'cells.log'}")
    ports = module_ports(cells.read_text())

    # Model the clock gates, which read_liberty leaves out
    gates = "".join(ICG_MODEL.format(name=cell) for cell in used if cell.startswith("ICG") and cell not in ports)
    ports.update(module_ports(gates))

    # Take the SRAMs' own models
    sources = [cells]
    for path in sorted((ROOT / "rtl" / "models").glob("*.sv")):
        found = module_ports(strip_comments(path.read_text()))
        if found.keys() & set(used):
            sources.append(path)
            ports.update(found)

    # Stub the cells without function or pins, such as decaps
    pinned = {cell for cell, pins in netlist.instances.values() if any(pins.values())}
    empty = [cell for cell in used if cell not in ports and cell not in pinned]
    missing = [cell for cell in used if cell not in ports and cell in pinned]
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")
    stubs = "".join(f"module {cell};\nendmodule\n" for cell in empty)
    (outdir / "extra_cells.v").write_text("// written by tests/scan/flush.py\n" + gates + stubs)
    sources.append(outdir / "extra_cells.v")
    return sources, ports


# Chain tracing

def cell_kind(cell):
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("SDF"):
        return "scan flop"
    return "other"


class Tracer:
    def __init__(self, netlist, ports):
        self.netlist = netlist
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net and ports.get(cell, {}).get(pin) == "output":
                    self.driver[net] = (name, pin)
        self.clock_of_net = {}

    def source(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in self.driver and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def chain(self, index):
        """Trace scan_out[index] back to scan_in[index]; return its flops from the input side, inverters, fault."""
        net = self.source(f"scan_out[{index}]")
        flops = []
        inverters = 0
        seen = set()
        while net != f"scan_in[{index}]":
            if net in seen:
                return flops[::-1], inverters, f"loops at net {net}"
            seen.add(net)
            if net not in self.driver:
                what = "input port" if net.split("[")[0] in self.netlist.ports else "undriven net"
                return flops[::-1], inverters, f"reaches {what} {net}, {len(flops)} flops back from scan_out"
            name, pin = self.driver[net]
            cell, pins = self.netlist.instances[name]
            kind = cell_kind(cell)
            if kind == "scan flop" and pin == "QN":
                flops.append(name)
                inverters += 1
                net = pins.get("SI")
            elif kind in ("buffer", "inverter"):
                inverters += kind == "inverter"
                net = pins.get("A")
            else:
                return flops[::-1], inverters, f"reaches {cell} {plain(name)}, {len(flops)} flops back from scan_out"
            if net is None:
                return flops[::-1], inverters, f"{plain(name)} has an open or constant input, {len(flops)} flops back"
            net = self.source(net)
        return flops[::-1], inverters, None

    def clock(self, net):
        """Return the clock port behind a clock pin, through buffers, inverters and clock gates."""
        path = []
        port = None
        while net is not None:
            net = self.source(net)
            if net in self.clock_of_net:
                port = self.clock_of_net[net]
                break
            path.append(net)
            if net in self.netlist.ports:
                port = net
                break
            if net not in self.driver:
                break
            cell, pins = self.netlist.instances[self.driver[net][0]]
            net = pins.get("CLK") if cell_kind(cell) == "gate" else pins.get("A")
            if cell_kind(cell) not in ("gate", "buffer", "inverter"):
                break
        for visited in path:
            self.clock_of_net[visited] = port
        return port


def trace_chains(netlist, ports, chains):
    tracer = Tracer(netlist, ports)
    failures = []
    owner = {}
    for k, chain in chains.items():
        flops, inverters, fault = tracer.chain(k)
        clocks = sorted({str(tracer.clock(netlist.instances[flop][1].get("CLK"))) for flop in flops})
        problems = [fault] if fault else []
        if not fault and len(flops) != chain["length"]:
            problems.append(f"{len(flops)} flops, the report has {chain['length']}")
        ends = (plain(flops[0]), plain(flops[-1])) if flops else None
        if not problems and ends != (chain["first"], chain["last"]):
            problems.append(f"runs from {ends[0]} to {ends[1]}, the report from {chain['first']} to {chain['last']}")
        if not problems and inverters % 2 != len(flops) % 2:
            problems.append(f"{inverters - len(flops)} inverters besides the flops, so its output is inverted")
        if clocks and clocks != [chain["clock"]]:
            problems.append(f"flops clocked by {', '.join(clocks)}, the report has {chain['clock']}")
        for flop in flops:
            if flop in owner and not fault:
                problems.append(f"{plain(flop)} is also on chain {owner[flop]}")
            owner.setdefault(flop, k)
        say(f"chain {k:2d} traced: {len(flops):5d} flops on {', '.join(clocks) or 'no clock'}"
            f"{', ' + '; '.join(problems) if problems else ''}")
        failures += [f"chain {k}: {problem}" for problem in problems]

    scan_flops = [name for name, (cell, _) in netlist.instances.items() if cell_kind(cell) == "scan flop"]
    orphans = [name for name in scan_flops if name not in owner]
    say(f"{len(owner)} of {len(scan_flops)} scan flops traced on the chains")
    if orphans:
        failures.append(f"{len(orphans)} scan flops on no chain, for example {', '.join(map(plain, orphans[:3]))}")
    return failures


# Shift pattern and bench

def shift_pattern(width, cycles, seed):
    """Return one row of scan_in bits for each shift cycle."""
    generator = random.Random(seed)
    columns = []
    for _ in range(width):
        prefix = [(t >> 1) & 1 for t in range(PREFIX_BITS)]
        columns.append(prefix + [generator.randint(0, 1) for _ in range(cycles - PREFIX_BITS)])
    return [[columns[k][t] for k in range(width)] for t in range(cycles)]


def write_bench(netlist, top, clocks, cycles, pattern_file, path):
    lines = ["// written by tests/scan/flush.py", "`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    for name, (direction, high, low) in sorted(netlist.ports.items()):
        bits = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {bits}{name};")
    width = netlist.ports["scan_in"][1] + 1
    lines += [f"  reg [{width - 1}:0] pattern [0:{max(cycles.values()) - 1}];", "  integer cycle;", ""]
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(netlist.ports)))
    lines += ["  );", ""]

    # Hold every input low but scan_enable
    lines += ["  initial begin", f"    $readmemh(\"{pattern_file}\", pattern);"]
    lines += [f"    {name} = 0;" for name, (direction, _, _) in sorted(netlist.ports.items()) if direction == "input"]
    lines += ["    scan_enable = 1;", f"    #{4 * HALF_PERIOD_NS};"]

    # Shift each clock's chains while the other clocks stay low
    for clock in clocks:
        lines += [f"    $display(\"progress shifting {cycles[clock]} cycles on {clock}\");",
                  f"    for (cycle = 1; cycle <= {cycles[clock]}; cycle = cycle + 1) begin",
                  "      scan_in = pattern[cycle - 1];",
                  f"      #{HALF_PERIOD_NS} {clock} = 1;",
                  f"      #{HALF_PERIOD_NS} {clock} = 0;",
                  f"      $display(\"OUT {clock} %0d %b\", cycle, scan_out);",
                  "    end"]
    lines += ["    $display(\"END\");", "    $finish;", "  end", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


# Simulation

def simulate(sources, bench, outdir, jobs):
    if not shutil.which("verilator"):
        fail("verilator not found")
    build = outdir / "verilator"
    log = outdir / "build.log"
    say(f"building with Verilator, log {log}")
    start = time.time()

    # Compile the C++ without optimization, which a run of a few seconds does not need.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--threads", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--timescale", "1ns/1ps", "--Mdir", str(build), "--top-module", "scan_flush_tb", "-o", "flush"]
    if run(command + [str(path) for path in sources + [bench]], log, BUILD_LIMIT_S) != 0:
        fail(f"the Verilator build failed, see {log}")
    say(f"built in {time.time() - start:.0f} s")

    log = outdir / "simulation.log"
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen([str(build / "flush")], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=outdir, start_new_session=True)
        expired = threading.Event()
        timer = threading.Timer(SIMULATION_LIMIT_S, lambda: (expired.set(), os.killpg(process.pid, signal.SIGKILL)))
        timer.start()
        for line in process.stdout:
            handle.write(line)
            if line.startswith("progress"):
                say(line.split(" ", 1)[1].strip())
        process.wait()
        timer.cancel()
    if expired.is_set():
        fail(f"the simulation ran past {SIMULATION_LIMIT_S} s, see {log}")
    if process.returncode != 0:
        fail(f"the simulation stopped with status {process.returncode}, see {log}")
    say(f"simulated in {time.time() - start:.0f} s")
    return log


def read_outputs(log, clocks, cycles, width):
    outputs = {clock: {} for clock in clocks}
    ended = False
    for line in open(log):
        fields = line.split()
        if fields[:1] == ["OUT"]:
            if len(fields) != 4 or fields[1] not in outputs or len(fields[3]) != width:
                fail(f"{log}: line not understood: {line.strip()}")
            outputs[fields[1]][int(fields[2])] = fields[3][::-1]
        elif fields == ["END"]:
            ended = True
    for clock in clocks:
        if not ended or len(outputs[clock]) != cycles[clock]:
            fail(f"the simulation did not finish its {cycles[clock]} cycles on {clock}, see {log}")
    return outputs


def find_source(observed, pattern, k, cycles):
    """Return (input, lag, inversion) of the scan input that output k repeats for its last 64 cycles, or None."""
    width = len(pattern[0])
    window = range(cycles - 63, cycles + 1)
    for source in [k] + [j for j in range(width) if j != k]:
        for lag in range(1, cycles - 63):
            for inversion in (0, 1):
                if all(observed[t][k] == str(pattern[t - lag][source] ^ inversion) for t in window):
                    return source, lag, inversion
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="stitched Verilog netlist")
    parser.add_argument("chains", type=Path, help="chain report of flow/scan_stitch.tcl")
    parser.add_argument("outdir", type=Path, help="folder for the models, bench and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of the Verilator build")
    args = parser.parse_args()
    started = time.time()

    # Check the inputs and tools
    for path in (args.netlist, args.chains):
        if not path.is_file():
            fail(f"{path} not found")
    if not LIBRARY_DIR.is_dir():
        fail(f"Liberty folder {LIBRARY_DIR} not found")
    if not shutil.which("yosys"):
        fail("yosys not found")
    outdir = args.outdir.resolve()
    outdir.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    clocks = [clock["port"] for clock in design["clocks"]]

    # Read the chain report and the netlist
    chains = read_chains(args.chains, clocks)
    say(f"{len(chains)} chains in {args.chains}, {sum(chain['length'] for chain in chains.values())} flops")
    say(f"reading {args.netlist}")
    netlist = Netlist(args.netlist, design["top"])
    for port in ["scan_enable", "scan_in", "scan_out"] + clocks:
        if port not in netlist.ports:
            fail(f"the netlist has no port {port}")
    width = netlist.ports["scan_in"][1] + 1 if netlist.ports["scan_in"][1] is not None else 1
    if netlist.ports["scan_out"][1:] != netlist.ports["scan_in"][1:] or width != len(chains):
        fail(f"scan_in and scan_out must both have one bit for each of the {len(chains)} chains")
    say(f"top {design['top']}: {len(netlist.instances)} instances")

    # Build the cell models and trace the chains
    sources, ports = build_models(netlist, outdir)
    sources.append(args.netlist.resolve())
    failures = trace_chains(netlist, ports, chains)

    # Write the pattern and the bench
    # Each clock shifts its longest chain's length plus the pattern, so the longest chain shows all of it.
    cycles = {clock: max([chain["length"] for chain in chains.values() if chain["clock"] == clock], default=0)
              + PREFIX_BITS + RANDOM_BITS for clock in clocks}
    pattern = shift_pattern(width, max(cycles.values()), args.seed)
    pattern_file = outdir / "pattern.hex"
    pattern_file.write_text("".join(f"{sum(bit << k for k, bit in enumerate(row)):0{(width + 3) // 4}x}\n"
                                    for row in pattern))
    bench = outdir / "scan_flush_tb.v"
    write_bench(netlist, design["top"], clocks, cycles, pattern_file, bench)

    # Shift and compare
    # After cycle t, a chain of length L shows the bit applied before cycle t - L + 1, inverted if L is odd.
    log = simulate(sources, bench, outdir, args.jobs)
    outputs = read_outputs(log, clocks, cycles, width)
    for k, chain in chains.items():
        observed = outputs[chain["clock"]]
        length = chain["length"]
        last = cycles[chain["clock"]]
        checked = range(length, last + 1)
        wrong = [t for t in checked if observed[t][k] != str(pattern[t - length][k] ^ (length % 2))]
        if not wrong:
            say(f"chain {k:2d} flushed: {len(checked)} bits out after {length} cycles on {chain['clock']}, as sent")
            continue
        found = find_source(observed, pattern, k, last)
        seen = (f"scan_out[{k}] repeats scan_in[{found[0]}] after {found[1]} cycles, "
                f"{'inverted' if found[2] else 'not inverted'}" if found else f"scan_out[{k}] repeats no scan input")
        failures.append(f"chain {k}: {len(wrong)} of {len(checked)} bits wrong, first at cycle {wrong[0]}, {seen}")
        say(f"chain {k:2d} flushed: FAIL, {len(wrong)} of {len(checked)} bits wrong, {seen}")

    say(f"finished in {time.time() - started:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print("SCAN FAIL" if failures else "SCAN PASS", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped by {type(error).__name__}: {error}")
