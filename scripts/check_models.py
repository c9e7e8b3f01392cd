"""Check of the Liberty models against the routed design

usage: check_models.py ROUTED.odb VIEWS_FOLDER PARASITICS_FOLDER [--spef-name NAME] [--corners SS TT FF] [--logs FOLDER]
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
SDC_FILE = os.path.join(PROJECT_DIR, "flow/snowdrop_kfs.func.sdc")
LIBRARIES_TCL = os.path.join(PROJECT_DIR, "flow/corner_libraries.tcl")
FIGURES_TCL = os.path.join(PROJECT_DIR, "scripts/model_figures.tcl")
DESIGN = "snowdrop_kfs"
CLOCK_PORTS = ["core_clk", "fabric_clk"]
# Port driver and load of the specification (interface description, section Timing at the ports)
DRIVER = "BUFx4_ASAP7_75t_R"
LOAD_FF = 4.0
LIMIT_PS = 10.0
CAPACITANCE_LIMIT_FF = 0.05
SESSION_LIMIT_S = 3600
start = time.time()


def progress(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


class CornerError(Exception):
    pass


def run(command, script, log_path):
    """Run one tool session and return its output, which must end with the figures"""
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(command + [script], stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_LIMIT_S,
                                  cwd=PROJECT_DIR, env=dict(os.environ, PLATFORM_DIR=PLATFORM_DIR))
        except FileNotFoundError:
            raise CornerError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CornerError(f"{os.path.basename(script)} timed out after {SESSION_LIMIT_S} s, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    if done.returncode != 0 or "FIGURES DONE" not in text:
        raise CornerError(f"{os.path.basename(script)} stopped (exit {done.returncode}), see {log_path}")
    return text


def parse_figures(text, source):
    """Ports, clock pin capacitances and figures {(port, kind, clock, edge): ps} of one session"""
    ports = {}
    capacitances = {}
    figures = {}
    for line in text.splitlines():
        if not line.startswith(("PORT ", "FIGURE ", "CAPACITANCE ", "PERIOD ")):
            continue
        words = line.split()
        try:
            if words[0] == "PORT" and len(words) == 3:
                ports[words[1]] = words[2]
            elif words[0] == "PERIOD" and len(words) == 3:
                float(words[2])
            elif words[0] == "CAPACITANCE" and len(words) == 3:
                capacitances[words[1]] = float(words[2])
            elif words[0] == "FIGURE" and len(words) == 6:
                figures[tuple(words[1:5])] = float(words[5])
            else:
                raise ValueError
        except ValueError:
            raise CornerError(f"can't parse '{line}' from {source}")
    return ports, capacitances, figures


def liberty_pins(path):
    """Pin names and directions of the model, and its clock pins' capacitances"""
    pins = {}
    capacitances = {}
    current = None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if found:
                current = found.group(1)
                pins[current] = None
                continue
            found = re.match(r"\s*(direction|capacitance)\s*:\s*([\w.]+)\s*;", line)
            if found and current:
                if found.group(1) == "direction":
                    pins[current] = found.group(2)
                elif current in CLOCK_PORTS:
                    capacitances[current] = float(found.group(2))
    return pins, capacitances


def reference_script(corner, odb_path, spef_path, folder):
    script = os.path.join(folder, f"routed_{corner}.tcl")
    with open(script, "w") as out:
        out.write(f"""set corner {corner}
source {LIBRARIES_TCL}
read_db {odb_path}
read_spef {spef_path}
set ::clock_tree_built 1
read_sdc {SDC_FILE}

# Time without the OCV derate, because write_timing_model leaves it out of the model
unset_timing_derate

# Drive and load the ports as the specification does, then read the parasitics again
# A load set after the parasitics have been timed is timed wrongly until they are read again.
set_driving_cell -lib_cell {DRIVER} -pin Y [all_inputs]
set_load {LOAD_FF} [all_outputs]
read_spef {spef_path}

# Leave out the supply ports, which the model does not have
set supplies {{}}
foreach bterm [[ord::get_db_block] getBTerms] {{
  if {{[$bterm getSigType] in {{POWER GROUND}}}} {{
    lappend supplies [$bterm getName]
  }}
}}
source {FIGURES_TCL}
print_port_figures {{{' '.join(CLOCK_PORTS)}}} $supplies
""")
    return script


def model_script(corner, liberty_path, ports, folder, periods):
    """Session that times the model as an instance in a netlist of its own, with a port for each of its pins"""
    buses = {}
    for port, direction in ports.items():
        found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        name, bit = (found.group(1), int(found.group(2))) if found else (port, None)
        buses.setdefault(name, [direction, []])[1].append(bit)
    netlist = os.path.join(folder, f"model_{corner}.v")
    with open(netlist, "w") as out:
        out.write(f"module model_top ({', '.join(buses)});\n")
        for name, (direction, bits) in buses.items():
            width = f"[{max(bits)}:{min(bits)}] " if bits != [None] else ""
            out.write(f"  {direction} {width}{name};\n")
        out.write(f"  {DESIGN} block ({', '.join(f'.{name}({name})' for name in buses)});\nendmodule\n")

    # Give every data input and output a zero delay on both clocks, so that each arc of the model is timed
    patterns = {direction: " ".join(f"{name}[*]" if bits != [None] else name
                                    for name, (port_direction, bits) in buses.items()
                                    if port_direction == direction and name not in CLOCK_PORTS)
                for direction in ("input", "output")}
    script = os.path.join(folder, f"model_{corner}.tcl")
    with open(script, "w") as out:
        out.write(f"""set corner {corner}
source {LIBRARIES_TCL}
read_liberty {liberty_path}
read_verilog {netlist}
link_design model_top
""")
        for clock in CLOCK_PORTS:
            out.write(f"create_clock -name {clock} -period {periods[clock]} [get_ports {clock}]\n")
        out.write("set_propagated_clock [all_clocks]\n")
        for clock in CLOCK_PORTS:
            out.write(f"set_input_delay 0 -clock {clock} -add_delay [get_ports {{{patterns['input']}}}]\n")
            out.write(f"set_output_delay 0 -clock {clock} -add_delay [get_ports {{{patterns['output']}}}]\n")
        out.write(f"""set_driving_cell -lib_cell {DRIVER} -pin Y [all_inputs]
set_load {LOAD_FF} [all_outputs]
source {FIGURES_TCL}
print_port_figures {{{' '.join(CLOCK_PORTS)}}}
""")
    return script


def check_corner(corner, odb_path, views, parasitics, spef_name, folder):
    """Figures of one corner: {port: (worst difference, detail)}, failures"""
    liberty_path = os.path.join(views, f"{DESIGN}_{corner}.lib")
    spef_path = os.path.join(parasitics, spef_name.replace("CORNER", corner))
    for path in (odb_path, liberty_path, spef_path, SDC_FILE, LIBRARIES_TCL, FIGURES_TCL):
        if not os.path.isfile(path):
            raise CornerError(f"{path} not found")
    pins, model_capacitances = liberty_pins(liberty_path)
    if not pins:
        raise CornerError(f"no pins in {liberty_path}")

    # Time the routed design
    progress(f"{corner}: timing the routed design with {spef_path}")
    script = reference_script(corner, odb_path, spef_path, folder)
    text = run(["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit"], script,
               os.path.join(folder, f"routed_{corner}.log"))
    ports, capacitances, routed = parse_figures(text, script)
    periods = {clock: float(value) for clock, value in re.findall(r"^PERIOD (\S+) (\S+)$", text, re.M)}
    if sorted(periods) != sorted(CLOCK_PORTS):
        raise CornerError(f"no periods of {CLOCK_PORTS} in the routed session")
    progress(f"{corner}: {len(ports)} ports and {len(routed)} figures of the routed design")

    # Time the model in a netlist of its own, through the ports that both sides have
    failures = []
    missing = [port for port in ports if port not in pins]
    extra = [pin for pin in pins if pin not in ports]
    failures += [f"{port} missing from {liberty_path}" for port in missing]
    failures += [f"{pin} in {liberty_path} is no port of the routed design" for pin in extra]
    # A bus with a bit missing from the model is left out whole, because the model's bus can't be joined in part.
    broken = {port.split("[")[0] for port in missing + extra}
    shared = {port: ports[port] for port in ports if port in pins and port.split("[")[0] not in broken}
    script = model_script(corner, liberty_path, shared, folder, periods)
    text = run(["sta", "-no_init", "-threads", "2", "-exit"], script, os.path.join(folder, f"model_{corner}.log"))
    model_ports, wrapper_capacitances, model = parse_figures(text, script)
    progress(f"{corner}: {len(model_ports)} ports and {len(model)} figures of {os.path.basename(liberty_path)}")

    # Clock pins' capacitance
    notes = []
    for clock in CLOCK_PORTS:
        if clock not in model_capacitances:
            failures.append(f"{clock} has no capacitance in {liberty_path}")
        elif clock not in capacitances:
            failures.append(f"no capacitance of {clock} in the routed design")
        else:
            notes.append(f"{clock} {model_capacitances[clock]:.3f} fF in the model, {capacitances[clock]:.3f} fF routed")
            if abs(model_capacitances[clock] - capacitances[clock]) > CAPACITANCE_LIMIT_FF:
                failures.append(f"{clock} capacitance {model_capacitances[clock]:.4f} fF in the model, "
                                f"{capacitances[clock]:.4f} fF routed")

    # Compare every figure of every port
    worst = {}
    for port in ports:
        keys = sorted({key for key in routed if key[0] == port} | {key for key in model if key[0] == port})
        differences = []
        for key in keys:
            label = " ".join(key[1:])
            if port not in shared:
                continue
            if key not in model:
                failures.append(f"{port} {label}: {routed[key]:.1f} ps routed, none in the model")
                differences.append((float("inf"), f"{label} missing from the model"))
            elif key not in routed:
                failures.append(f"{port} {label}: {model[key]:.1f} ps in the model, none routed")
                differences.append((float("inf"), f"{label} missing from the routed design"))
            else:
                difference = model[key] - routed[key]
                differences.append((abs(difference), f"{label} model {model[key]:.1f}, routed {routed[key]:.1f}"))
                if abs(difference) > LIMIT_PS:
                    failures.append(f"{port} {label}: model {model[key]:.1f} ps, routed {routed[key]:.1f} ps, "
                                    f"{difference:+.1f} ps")
        if port not in shared:
            worst[port] = (float("inf"), "missing from the model")
        elif differences:
            worst[port] = max(differences)
        else:
            worst[port] = (0.0, "no arcs on either side")
    return worst, failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", help="routed database")
    parser.add_argument("views", help="folder of the Liberty models snowdrop_kfs_CORNER.lib")
    parser.add_argument("parasitics", help="folder of the extracted parasitics of each corner")
    parser.add_argument("--spef-name", default="CORNER.spef",
                        help="name of each corner's SPEF in the parasitics folder, CORNER standing for the corner")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--logs", default=os.path.join(PROJECT_DIR, "build/checks/models"))
    args = parser.parse_args()
    os.makedirs(args.logs, exist_ok=True)
    print(f"Checking the models in {args.views} against {args.odb} with {os.path.join(args.parasitics, args.spef_name)}, "
          f"within {LIMIT_PS:.0f} ps, at {DRIVER} and {LOAD_FF:.0f} fF", flush=True)

    # Two corners at a time, each session on two threads
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {corner: pool.submit(check_corner, corner, os.path.abspath(args.odb), os.path.abspath(args.views),
                                       os.path.abspath(args.parasitics), args.spef_name, os.path.abspath(args.logs))
                   for corner in args.corners}
        for corner, future in futures.items():
            try:
                results[corner] = future.result()
            except (CornerError, OSError) as error:
                results[corner] = None
                print(f"FAIL  {corner}: {error}", flush=True)

    # Each port's worst difference at every corner
    read = [corner for corner in args.corners if results[corner]]
    ports = sorted({port for corner in read for port in results[corner][0]})
    print(f"\n{'port':24s}" + "".join(f"{corner + ' ps':>10s}" for corner in read) + "  worst figure", flush=True)
    for port in ports:
        cells = []
        details = []
        for corner in read:
            difference, detail = results[corner][0].get(port, (float("inf"), "port not timed"))
            cells.append(f"{difference:10.1f}" if difference != float("inf") else f"{'missing':>10s}")
            details.append((difference, f"{corner} {detail}"))
        print(f"{port:24s}" + "".join(cells) + f"  {max(details)[1]}", flush=True)

    # Summary
    print(flush=True)
    failed = [corner for corner in args.corners if not results[corner] or results[corner][1]]
    for corner in args.corners:
        if not results[corner]:
            print(f"FAIL  {corner}: not read", flush=True)
            continue
        worst, failures, notes = results[corner]
        port, (difference, detail) = max(worst.items(), key=lambda item: item[1][0])
        print(f"{'FAIL' if failures else 'PASS'}  {corner}: {len(worst)} ports, worst difference "
              f"{difference:.1f} ps on {port} ({detail})" + (f", {len(failures)} failures" if failures else ""),
              flush=True)
        print(f"      clock pins: {'; '.join(notes) or 'none read'}", flush=True)
        for failure in failures[:10]:
            print(f"      {failure}", flush=True)
    print(f"MODELS {'FAIL' if failed else 'PASS'}", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
