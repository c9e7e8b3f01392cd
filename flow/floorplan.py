#!/usr/bin/env python3
"""Snowdrop-KFS floorplan"""

import argparse
import glob
import gzip
import math
import os
import re
import sys

ASPECT = 1.5
# Die width step: 40 sites in x, and 1.5 times it is 12 rows in y.
WIDTH_STEP = 2.16
# Macro origins: 8 sites (9 M5 tracks) in x, 8 rows (45 M4 tracks) in y, so macro pins sit on M4 tracks.
MACRO_STEP_X = 0.432
MACRO_STEP_Y = 2.16

# Routing tracks of the platform: offset and pitch from the die origin, in um
M5_TRACKS = (0.012, 0.048)
M6_TRACKS = (0.016, 0.064)
M7_TRACKS = (0.016, 0.064)
M5_WIDTH = 0.024
M6_WIDTH = 0.032
M7_WIDTH = 0.032
PIN_LENGTH = 0.384
# Keep pins this far from a supply strap, so that each can leave its edge on its own track.
STRAP_CLEARANCE = 0.1

# Shares of the free width in the centre band: the front-end channel west of the seed queue, the dispatch channel
# between the seed queue and the parked store, and the reorder channel east of the parked store. The front-end
# channel faces the stub banks and the seed queue (833 LEF pins) and holds the intakes and the screen, the dispatch
# channel faces the parked store (523) and holds the arbiter and the crossbar, and the reorder channel faces the two
# register files (424). The reorder channel keeps about its width of the first outline (35.5 um), since its logic
# has not changed.
CHANNEL_SHARES = (1.2, 1.0, 0.95)

# Planned orientation of each macro: pins face east when mirrored (MY), west in R0.
ORIENTATION = {
    "fakeram_256x64": "MY",
    "fakeram_256x128": "R0",
    "fakeram7_64x256": "R0",
    "fakeregfile_128x64": "R0",
}


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan.py: {name} is not set")
    return value


def numbers(name):
    return [float(word) for word in setting(name).split()]


def snap(value, origin, step):
    return origin + round((value - origin) / step) * step


# Outline from the synthesized area

def config_value(config, name):
    with open(config) as settings:
        for line in settings:
            found = re.match(rf"\s*export\s+{name}\s*\??=\s*(.*?)\s*$", line)
            if found:
                return found.group(1)
    sys.exit(f"floorplan.py: {name} is not in {config}")


def cell_areas(platform):
    """Cell areas from the slow corner's Liberty files of the kit."""
    areas = {}
    for path in sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = None
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*(\w+)\s*\)", line)
                if found:
                    cell = found.group(1)
                found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def macro_size(master, platform):
    with open(os.path.join(platform, "lef", f"{master}.lef")) as lef:
        for line in lef:
            found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if found:
                return float(found.group(1)), float(found.group(2))
    sys.exit(f"floorplan.py: no size in {master}.lef")


def synthesized_area(stat_path, platform):
    """Cell, scan-flop increase and macro areas of the top in a Yosys stat report, in um2"""
    # Count each flop at its scan twin's area, since every flop but the synchronizers' first stages is swapped.
    areas = cell_areas(platform)
    logic_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    section = None
    with open(stat_path) as stat:
        for line in stat:
            found = re.match(r"=== (\S+) ===", line)
            if found:
                section = found.group(1)
            found = re.match(r"\s+(\d+)\s+\S+\s+(\w+_ASAP7_75t_\w+|fake\w+)\s*$", line)
            if not found or section != "snowdrop_kfs":
                continue
            count, cell = int(found.group(1)), found.group(2)
            if cell.startswith("fake"):
                width, height = macro_size(cell, platform)
                macro_area += count * width * height
                continue
            logic_area += count * areas[cell]
            twin = re.sub(r"^DFF([HL])QNx", r"SDF\1x", cell)
            if twin != cell:
                scan_area += count * (areas[twin] - areas[cell])
    if not logic_area:
        sys.exit(f"floorplan.py: no cells found in {stat_path}")
    return logic_area, scan_area, macro_area


def platform_folder():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def size(args):
    margin = float(config_value(args.config, "CORE_MARGIN_UM"))
    target = float(config_value(args.config, "TARGET_UTILIZATION")) / 100
    logic_area, scan_area, macro_area = synthesized_area(args.stat, platform_folder())
    needed = (logic_area + scan_area + macro_area) / target

    # Die width W and height 1.5 W, so the core is (W - 2m)(1.5 W - 2m)
    width = (5 * margin + math.sqrt(margin ** 2 + 6 * needed)) / 3
    width = round(width / WIDTH_STEP) * WIDTH_STEP
    height = ASPECT * width
    core = (width - 2 * margin) * (height - 2 * margin)
    print(f"standard cells       {logic_area:10.1f} um2")
    print(f"scan flop increase   {scan_area:10.1f} um2")
    print(f"macros               {macro_area:10.1f} um2")
    print(f"core needed at {target:.0%}   {needed:10.1f} um2")
    print(f"die                  {width:.2f} x {height:.2f} um")
    print(f"core                 {width - 2 * margin:.2f} x {height - 2 * margin:.2f} um, {core:.1f} um2")
    print(f"utilization          {(logic_area + scan_area + macro_area) / core:.1%}")
    print(f"export DIE_AREA = 0 0 {width:.2f} {height:.2f}")
    print(f"export CORE_AREA = {margin:.2f} {margin:.2f} {width - margin:.2f} {height - margin:.2f}")


# Placement plan

class Design:
    def __init__(self, path):
        self.macros = []
        self.ports = []
        with open(path) as description:
            for line in description:
                words = line.split()
                if not words:
                    continue
                if words[0] == "dbu":
                    self.dbu = int(words[1])
                elif words[0] in ("die", "core"):
                    setattr(self, words[0], [int(word) / self.dbu for word in words[1:5]])
                elif words[0] == "macro":
                    name, master, width, height = words[1:5]
                    self.macros.append((name, master, int(width) / self.dbu, int(height) / self.dbu))
                elif words[0] == "port":
                    self.ports.append((words[1], words[2]))


def straps(name, origin, end):
    """Edges of the VDD and VSS straps of one layer, from the PDN settings."""
    width, spacing, pitch, offset = numbers(name)
    edges = []
    start = origin + offset
    while start < end:
        edges.append((start, start + width))
        edges.append((start + width + spacing, start + 2 * width + spacing))
        start += pitch
    return edges


def free_tracks(tracks, low, high, wire_width, blocked):
    offset, pitch = tracks
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    free = []
    for index in range(first, last + 1):
        centre = offset + index * pitch
        near = [edge for edge in blocked
                if centre + wire_width / 2 + STRAP_CLEARANCE > edge[0]
                and centre - wire_width / 2 - STRAP_CLEARANCE < edge[1]]
        if not near:
            free.append(centre)
    return free


def spread(free, centre, count, stride):
    """count positions from the free tracks, every stride-th one, centred on centre."""
    nearest = min(range(len(free)), key=lambda i: abs(free[i] - centre))
    first = nearest - (count * stride) // 2
    if first < 0 or first + (count - 1) * stride >= len(free):
        sys.exit(f"floorplan.py: {count} pins don't fit around {centre:.2f}")
    return [free[first + i * stride] for i in range(count)]


def bit_order(port):
    found = re.match(r"(.*)\[(\d+)\]$", port)
    return (found.group(1), int(found.group(2))) if found else (port, 0)


def ordered(ports, bases):
    """Ports of the named buses, bus by bus in the order given, each from bit 0 up."""
    chosen = [p for p in ports if bit_order(p)[0] in bases]
    return sorted(chosen, key=lambda p: (bases.index(bit_order(p)[0]), bit_order(p)[1]))


def index_key(names):
    """Sort key that tells instances apart by the first number in which their names differ."""
    numbers_of = {name: [int(n) for n in re.findall(r"\d+", name)] for name in names}
    length = min(len(n) for n in numbers_of.values())
    for position in range(length):
        if len({n[position] for n in numbers_of.values()}) == len(names):
            return lambda name: numbers_of[name][position]
    return lambda name: name


def macros_of(design, master, count):
    found = [m for m in design.macros if m[1] == master]
    if len(found) != count:
        sys.exit(f"floorplan.py: expected {count} {master}, found {len(found)}")
    key = index_key([m[0] for m in found])
    return sorted(found, key=lambda m: key(m[0]))


def plan_macros(design):
    core_x0, core_y0, core_x1, core_y1 = design.core
    core_height = core_y1 - core_y0
    middle = (core_y0 + core_y1) / 2
    halo = float(setting("MACRO_HALO_UM"))
    placed = []

    # West column: stub banks 0 to 3, south to north, one in each quarter of the core's height
    banks = macros_of(design, "fakeram_256x64", 4)
    for layer, (name, master, width, height) in enumerate(banks):
        quarter = core_y0 + layer * core_height / 4
        y = snap(quarter + (core_height / 4 - height) / 2, core_y0, MACRO_STEP_Y)
        placed.append((name, master, core_x0, y, width, height))
    column_width = banks[0][2]

    # East column: the reorder buffer pair, stacked about the middle, against the east edge on the macro grid
    reorder = macros_of(design, "fakeregfile_128x64", 2)
    gap = 2 * halo
    for index, (name, master, width, height) in enumerate(reorder):
        y = middle - gap / 2 - height if index == 0 else middle + gap / 2
        x = core_x0 + math.floor((core_x1 - width - core_x0) / MACRO_STEP_X) * MACRO_STEP_X
        placed.append((name, master, x, snap(y, core_y0, MACRO_STEP_Y), width, height))
    east_width = core_x1 - placed[-1][2]

    # Centre band: seed queue and parked store, with the free width shared out among the three logic channels
    seed_queue = macros_of(design, "fakeram_256x128", 1)[0]
    parked = macros_of(design, "fakeram7_64x256", 1)[0]
    free = core_x1 - core_x0 - column_width - east_width - seed_queue[2] - parked[2]
    channels = [free * share / sum(CHANNEL_SHARES) for share in CHANNEL_SHARES]
    x = core_x0 + column_width + channels[0]
    for (name, master, width, height), channel in zip((seed_queue, parked), channels[1:]):
        placed.append((name, master, snap(x, core_x0, MACRO_STEP_X), snap(middle - height / 2, core_y0, MACRO_STEP_Y),
                       width, height))
        x += width + channel
    event_x = core_x1 - east_width - channels[2] / 2
    return placed, event_x


def plan_pins(design, placed, event_x):
    core_x0, core_y0, core_x1, core_y1 = design.core
    names = [name for name, _ in design.ports]
    m5_straps = straps("PDN_M5_STRAPS", core_x0, core_x1)
    m6_straps = straps("PDN_M6_STRAPS", core_y0, core_y1)
    south_tracks = free_tracks(M5_TRACKS, core_x0, core_x1, M5_WIDTH, m5_straps)
    west_tracks = free_tracks(M6_TRACKS, core_y0, core_y1, M6_WIDTH, m6_straps)
    pins = []
    used = set()

    def add(side, group, positions):
        for port, position in zip(group, positions):
            if port in used:
                sys.exit(f"floorplan.py: {port} placed twice")
            used.add(port)
            pins.append((side, port, position))

    # West edge: each stub stream beside its bank, the seeds at mid-height
    banks = [p for p in placed if p[1] == "fakeram_256x64"]
    for layer, bank in enumerate(banks):
        group = ordered(names, [f"stub{layer}_valid", f"stub{layer}_ready", f"stub{layer}_last", f"stub{layer}_data"])
        add("west", group, spread(west_tracks, bank[3] + bank[5] / 2, len(group), 3))
    group = ordered(names, ["seed_valid", "seed_ready", "seed_last", "seed_data"])
    add("west", group, spread(west_tracks, (core_y0 + core_y1) / 2, len(group), 3))

    # East edge: the track stream beside the reorder buffer
    group = ordered(names, ["track_valid", "track_ready", "track_last", "track_data"])
    add("east", group, spread(west_tracks, (core_y0 + core_y1) / 2, len(group), 3))

    # South edge: configuration west of the middle, clocks and resets at the middle, scan east of it
    group = ordered(names, ["ahb_hsel", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_haddr", "ahb_hwdata", "ahb_hready",
                            "ahb_hreadyout", "ahb_hresp", "ahb_hrdata"])
    add("south", group, spread(south_tracks, core_x0 + 0.3 * (core_x1 - core_x0), len(group), 4))
    group = ordered(names, ["fabric_rst_n", "fabric_clk", "core_clk", "core_rst_n"])
    add("south", group, spread(south_tracks, (core_x0 + core_x1) / 2, len(group), 8))
    group = ordered(names, ["scan_enable", "scan_in", "scan_out"])
    add("south", group, spread(south_tracks, core_x0 + 0.7 * (core_x1 - core_x0), len(group), 4))

    # Event marker: south and north pins on the same M5 tracks, so that stacked instances chain it
    inputs = ordered(names, ["event_sync_in", "event_number_in"])
    outputs = ordered(names, ["event_sync_out", "event_number_out"])
    positions = spread(south_tracks, event_x, len(inputs), 4)
    add("south", inputs, positions)
    add("north", outputs, positions)

    missing = [name for name in names if name not in used]
    if missing:
        sys.exit(f"floorplan.py: no side planned for {' '.join(missing)}")
    return pins


def write_plan(design, placed, pins, folder):
    os.makedirs(folder, exist_ok=True)
    die_x0, die_y0, die_x1, die_y1 = design.die
    header = "# generated by flow/floorplan.py\n"

    with open(os.path.join(folder, "macros.tcl"), "w") as out:
        out.write(header)
        for name, master, x, y, width, height in placed:
            out.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                      f"-orientation {ORIENTATION[master]}\n")

    with open(os.path.join(folder, "pins.tcl"), "w") as out:
        out.write(header)
        for side, port, position in pins:
            if side in ("west", "east"):
                x = die_x0 + PIN_LENGTH / 2 if side == "west" else die_x1 - PIN_LENGTH / 2
                shape = f"-layer M6 -location {{{x:.3f} {position:.3f}}} -pin_size {{{PIN_LENGTH} {M6_WIDTH}}}"
            else:
                y = die_y0 + PIN_LENGTH / 2 if side == "south" else die_y1 - PIN_LENGTH / 2
                shape = f"-layer M5 -location {{{position:.3f} {y:.3f}}} -pin_size {{{M5_WIDTH} {PIN_LENGTH}}}"
            out.write(f"place_pin -pin_name {{{port}}} {shape}\n")

    # M7 reservation: in every period of the die's M7 grid, from the west edge, the first tracks are kept free
    # of this block's signals.
    period = int(setting("M7_TRACK_PERIOD"))
    reserved = int(setting("M7_RESERVED_TRACKS"))
    offset, pitch = M7_TRACKS
    with open(os.path.join(folder, "m7_bands.tcl"), "w") as out:
        out.write(header)
        out.write("set block [ord::get_db_block]\n")
        out.write("set m7 [[[ord::get_db] getTech] findLayer M7]\n")
        first = 0
        while offset + first * pitch < die_x1:
            low = max(die_x0, offset + first * pitch - M7_WIDTH / 2)
            high = min(die_x1, offset + (first + reserved - 1) * pitch + M7_WIDTH / 2)
            box = [round(v * design.dbu) for v in (low, die_y0, high, die_y1)]
            out.write(f"odb::dbObstruction_create $block $m7 {box[0]} {box[1]} {box[2]} {box[3]}\n")
            first += period


def plan(args):
    design = Design(args.design)
    placed, event_x = plan_macros(design)
    pins = plan_pins(design, placed, event_x)
    write_plan(design, placed, pins, args.folder)
    for name, master, x, y, width, height in placed:
        print(f"macro {name} ({master}, {ORIENTATION[master]}) at {x:.3f} {y:.3f}")
    for side in ("west", "east", "south", "north"):
        print(f"{side} edge: {len([p for p in pins if p[0] == side])} pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sizing = commands.add_parser("size", help="outline from the synthesized area")
    sizing.add_argument("stat", help="Yosys stat report (synth_stat.txt)")
    sizing.add_argument("config", help="flow settings (flow/config.mk)")
    planning = commands.add_parser("plan", help="macro, pin and M7 band commands for the floorplan")
    planning.add_argument("design", help="description written by flow/floorplan.tcl")
    planning.add_argument("folder", help="folder for the generated Tcl")
    args = parser.parse_args()
    size(args) if args.command == "size" else plan(args)


if __name__ == "__main__":
    main()
