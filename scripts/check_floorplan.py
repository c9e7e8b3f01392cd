"""Floorplan check of a placed Snowdrop-KFS database

usage: check_floorplan.py PLACED.odb [SETTINGS.mk [SYNTH_STAT.txt]]
"""

import fnmatch
import os
import re
import sys

# Run again inside OpenROAD, whose Python has the database module.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "1", __file__, *sys.argv[1:]])

sys.path.insert(0, os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "../flow")))
import floorplan as sizing

# Planned orientation of each SRAM: MY faces the pins east, R0 west.
ORIENTATION = {
    "fakeram_256x64": "MY",
    "fakeram_256x128": "R0",
    "fakeram7_64x256": "R0",
    "fakeregfile_128x64": "R0",
}
ROW_HEIGHT = 0.27
M5_PITCH = 0.048
M7_OFFSET = 0.016
M7_PITCH = 0.064
M7_WIDTH = 0.032
PLACEMENT_ALLOWANCE = 7.0

failures = []
open_items = []


def read_pending():
    # Rows of the project's own checks have a key without a colon
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "../signoff/pending")
    if not os.path.isfile(path):
        sys.exit(f"FAIL  {path} not found")
    rows = {}
    with open(path) as pending:
        for line in pending:
            fields = line.split(None, 1)
            if fields and ":" not in fields[0]:
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


PENDING = read_pending()


def report(name, passed, detail, key=None):
    # A miss listed in signoff/pending is open, and a listed item that passes must lose its row
    if key in PENDING:
        if passed:
            print(f"FAIL  {name}: {detail}; nothing fails under the pending row {key}: remove the row", flush=True)
            failures.append(name)
        else:
            print(f"OPEN  {name}: {detail} [pending {key}: {PENDING[key]}]", flush=True)
            open_items.append(name)
        return
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def read_settings(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  {path} not found")
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    needed = ["DIE_AREA", "TARGET_UTILIZATION", "MACRO_HALO_UM", "SYNC_FIRST_STAGE", "MIN_ROUTING_LAYER",
              "MAX_ROUTING_LAYER", "M7_TRACK_PERIOD", "M7_RESERVED_TRACKS"]
    missing = [name for name in needed if name not in settings]
    if missing:
        sys.exit(f"FAIL  {path} does not set {', '.join(missing)}")
    return settings


def open_block(path):
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"FAIL  can't read {path}")
    return db.getChip().getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def box_um(box, block):
    dbu = block.getDbUnitsPerMicron()
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def check_outline(block, settings):
    die = box_um(block.getDieArea(), block)
    width = die[2] - die[0]
    height = die[3] - die[1]
    planned = [float(v) for v in settings["DIE_AREA"].split()]
    report("outline", planned == [round(v, 3) for v in die],
           f"die {width:.2f} x {height:.2f} um, settings {settings['DIE_AREA']}")
    report("aspect ratio", abs(height - 1.5 * width) <= ROW_HEIGHT,
           f"{height / width:.4f} (1.5 within one row of {ROW_HEIGHT} um)")


def width_step_change(block, utilization):
    """Points of utilization that one width step narrower would add at this outline"""
    # The outline keeps its margins and aspect, so the core loses one step in width and 1.5 steps in height.
    core = box_um(block.getCoreArea(), block)
    width = core[2] - core[0]
    height = core[3] - core[1]
    narrower = (width - sizing.WIDTH_STEP) * (height - sizing.ASPECT * sizing.WIDTH_STEP)
    return utilization * (width * height / narrower - 1)


def check_utilization(block, settings, key="placed_utilization"):
    # Count cells, taps and SRAMs over the core, without fill and decaps
    core = box_um(block.getCoreArea(), block)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE_SPACER":
            cell_area += um(master.getWidth(), block) * um(master.getHeight(), block)
    utilization = 100 * cell_area / core_area
    target = float(settings["TARGET_UTILIZATION"])
    low = target - width_step_change(block, target)
    high = target + PLACEMENT_ALLOWANCE
    report("utilization", low <= utilization <= high,
           f"{utilization:.1f}% (outline sized at {target:.0f}%, accepted {low:.1f} to {high:.1f}% after the "
           f"outline's rounding, taps, port buffers and repair)", key=key)


def check_starting_utilization(block, settings, stat_path):
    # Count the synthesized cells with every flop at its scan twin's area, and the SRAMs, over the core
    # flow/floorplan.py stops with a message of its own on a report that it can't use.
    name = "starting utilization"
    if not os.path.isfile(stat_path):
        report(name, False, f"{stat_path} not found")
        return
    try:
        logic_area, scan_area, macro_area = sizing.synthesized_area(stat_path, sizing.platform_folder())
    except SystemExit as error:
        report(name, False, f"can't read {stat_path}: {error}")
        return
    except (OSError, KeyError, ValueError) as error:
        report(name, False, f"can't read {stat_path}: {type(error).__name__} {error}")
        return

    # Hold the report to this database by the SRAMs, which synthesis and the floorplan share
    placed_macros = sum(um(inst.getMaster().getWidth(), block) * um(inst.getMaster().getHeight(), block)
                        for inst in block.getInsts() if inst.getMaster().isBlock())
    if abs(placed_macros - macro_area) > 1.0:
        report(name, False, f"{macro_area:.0f} um2 of SRAMs in {stat_path}, {placed_macros:.0f} um2 in the database")
        return

    core = box_um(block.getCoreArea(), block)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (logic_area + scan_area + macro_area) / core_area
    target = float(settings["TARGET_UTILIZATION"])
    step = width_step_change(block, utilization)
    report(name, abs(utilization - target) <= step,
           f"{utilization:.1f}% against {target:.0f}% within {step:.2f} points, the change of one "
           f"{sizing.WIDTH_STEP} um width step at this outline ({logic_area:.0f} um2 of synthesized cells, "
           f"{scan_area:.0f} um2 more for scan flops, {macro_area:.0f} um2 of SRAMs, over {core_area:.0f} um2 of "
           f"core) from {stat_path}", key="starting_utilization")


def check_pins(block):
    die = box_um(block.getDieArea(), block)

    # Pins: every pin on its side and layer
    wrong = []
    positions = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, layer = expected_side(name)
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                box = box_um(shape, block)
                found = {"west": box[0] <= die[0], "east": box[2] >= die[2],
                         "south": box[1] <= die[1], "north": box[3] >= die[3]}
                if not found[side] or shape.getTechLayer().getName() != layer:
                    wrong.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) on {shape.getTechLayer().getName()}")
                positions[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    report("pin sides", not wrong,
           f"{len(positions)} pins, {len(wrong)} off their side or layer" + (f": {wrong[:5]}" if wrong else ""))

    # Event marker: each output above its input, within one M5 track
    pairs = [(name, name.replace("_in", "_out")) for name in positions if re.match(r"event_\w+_in", name)]
    apart = [f"{a} {positions[a][0]:.3f}, {b} {positions.get(b, (float('nan'),))[0]:.3f}" for a, b in pairs
             if b not in positions or abs(positions[a][0] - positions[b][0]) > M5_PITCH]
    report("event marker x offsets", pairs and not apart,
           f"{len(pairs)} pairs, {len(apart)} more than {M5_PITCH} um apart" + (f": {apart[:3]}" if apart else ""))


def m7_bands(block, settings):
    # Hold the die's M7 grid to the tracks that the bands are counted on
    grid = block.findTrackGrid(block.getTech().findLayer("M7"))
    patterns = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())] if grid else []
    report("M7 tracks", [(round(um(origin, block), 4), round(um(step, block), 4)) for origin, count, step in patterns]
           == [(M7_OFFSET, M7_PITCH)], f"{patterns} in database units, planned first track {M7_OFFSET} um, "
           f"pitch {M7_PITCH} um")

    # Band k covers the first reserved tracks of period k, counted from the die's west edge, over its height
    die = box_um(block.getDieArea(), block)
    period = int(settings["M7_TRACK_PERIOD"])
    reserved = int(settings["M7_RESERVED_TRACKS"])
    bands = []
    first = 0
    while M7_OFFSET + first * M7_PITCH < die[2]:
        bands.append((max(die[0], M7_OFFSET + first * M7_PITCH - M7_WIDTH / 2), die[1],
                      min(die[2], M7_OFFSET + (first + reserved - 1) * M7_PITCH + M7_WIDTH / 2), die[3]))
        first += period
    return bands


def expected_side(port):
    if re.match(r"(seed|stub\d)_", port):
        return "west", "M6"
    if port.startswith("track_"):
        return "east", "M6"
    if re.match(r"event_\w+_out", port):
        return "north", "M5"
    return "south", "M5"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    if len(sys.argv) not in (2, 3, 4):
        sys.exit(__doc__)
    odb_path = sys.argv[1]
    settings_path = sys.argv[2] if len(sys.argv) >= 3 else os.path.normpath(
        os.path.join(os.path.dirname(os.path.abspath(__file__)), "../flow/settings/floorplan.mk"))
    stat_path = sys.argv[3] if len(sys.argv) == 4 else None
    settings = read_settings(settings_path)
    print(f"Checking {odb_path} against {settings_path}", flush=True)
    block = open_block(odb_path)
    die = box_um(block.getDieArea(), block)
    core = box_um(block.getCoreArea(), block)

    check_outline(block, settings)
    check_utilization(block, settings)
    if stat_path:
        check_starting_utilization(block, settings, stat_path)

    # Judge cells in keep-outs only once the cells sit on rows, because global placement ignores keep-outs
    row_origins = {row.getOrigin()[1] for row in block.getRows()}
    legalized = all(inst.getLocation()[1] in row_origins for inst in block.getInsts()
                    if not inst.getMaster().isBlock() and inst.isPlaced())
    print(f"note  cells {'on rows, keep-outs judged by rows and cells' if legalized else 'not yet legalized, keep-outs judged by rows'}",
          flush=True)

    # Macros: planned orientation, inside the core, apart, and kept clear of rows and cells
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    halo = float(settings["MACRO_HALO_UM"])
    boxes = []
    for inst in macros:
        name = inst.getName()
        master = inst.getMaster().getName()
        box = box_um(inst.getBBox(), block)
        boxes.append((name, master, box))
        orient = inst.getOrient()
        report(f"macro {name} orientation", orient == ORIENTATION.get(master),
               f"{master} is {orient}, planned {ORIENTATION.get(master)}")
        report(f"macro {name} placement",
               inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") and core[0] <= box[0] and box[2] <= core[2]
               and core[1] <= box[1] and box[3] <= core[3],
               f"{inst.getPlacementStatus()} at ({box[0]:.3f}, {box[1]:.3f})")
        keep_out = (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
        rows = [row.getName() for row in block.getRows() if overlaps(box_um(row.getBBox(), block), keep_out)]
        cells = [other.getName() for other in block.getInsts()
                 if not other.getMaster().isBlock() and other.isPlaced()
                 and overlaps(box_um(other.getBBox(), block), keep_out)]
        report(f"macro {name} keep-out", not rows and (not cells or not legalized),
               f"{halo} um halo, {len(rows)} rows and {len(cells)} cells inside")
    clashes = [(a[0], b[0]) for i, a in enumerate(boxes) for b in boxes[i + 1:] if overlaps(a[2], b[2])]
    report("macros apart", not clashes, f"{len(clashes)} overlapping pairs")
    banks = [box for name, master, box in boxes if master == "fakeram_256x64"]
    report("stub banks in the west column", len(banks) == 4 and all(abs(box[0] - core[0]) < 0.001 for box in banks),
           f"{len(banks)} banks, x {sorted(round(box[0], 3) for box in banks)}")

    # The register files stand on the macro grid, so their east edges may fall short of the core's by less than a step
    reorder = [box for name, master, box in boxes if master == "fakeregfile_128x64"]
    report("reorder buffer in the east column",
           len(reorder) == 2 and all(-0.001 < core[2] - box[2] < sizing.MACRO_STEP_X for box in reorder),
           f"{len(reorder)} register files, east edges {sorted(round(box[2], 3) for box in reorder)}, core's "
           f"east edge {core[2]:.3f} (within one macro step of {sizing.MACRO_STEP_X} um)")

    # Follow scan_enable through the buffers of its tree, which the clock tree stage builds
    enable_nets = set()
    pending = [block.findNet("scan_enable")]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in enable_nets:
            continue
        enable_nets.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                pending += [output.getNet() for output in iterm.getInst().getITerms() if output.isOutputSignal()]

    # Scan: every flop a scan flop on scan_enable but the synchronizers' first stages, every clock gate tested
    first_stage = settings["SYNC_FIRST_STAGE"]
    plain, unscanned, first_stages, ungated = [], [], [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        if master.startswith("DFF"):
            (first_stages if fnmatch.fnmatchcase(name, first_stage) else plain).append(name)
        elif master.startswith("SDF") or master.startswith("ICG"):
            net = inst.findITerm("SE").getNet()
            if net is None or net.getName() not in enable_nets:
                (unscanned if master.startswith("SDF") else ungated).append(name)
    report("scan flops", not plain and not unscanned,
           f"{len(plain)} plain flops beyond the synchronizers, {len(unscanned)} scan flops off scan_enable")
    report("synchronizer first stages", len(first_stages) > 0,
           f"{len(first_stages)} plain flops match {first_stage}")
    report("clock gate test enables", not ungated, f"{len(ungated)} clock gates with SE off scan_enable")

    check_pins(block)

    # Routing layers
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report("routing layers", (low, high) == ("M2", "M7"), f"{low} to {high}")

    # M7 reservation: every band blocked for signals over the die's height, and no supply shape in it
    obstructions = [box_um(o.getBBox(), block) for o in block.getObstructions()
                    if o.getBBox().getTechLayer().getName() == "M7"]
    supply = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = {via.getTopLayer().getName(), via.getBottomLayer().getName()}
                else:
                    layers = {shape.getTechLayer().getName()}
                if "M7" in layers:
                    supply.append(box_um(shape, block))
    bands = m7_bands(block, settings)
    open_bands = []
    strapped = []
    for band in bands:
        covered = any(o[0] <= band[0] + 0.0005 and o[2] >= band[2] - 0.0005 and o[1] <= band[1] and o[3] >= band[3]
                      for o in obstructions)
        if not covered:
            open_bands.append(f"{band[0]:.3f}")
        inner = (band[0] + 0.0005, band[1], band[2] - 0.0005, band[3])
        if any(overlaps(shape, inner) for shape in supply):
            strapped.append(f"{band[0]:.3f}")
    report("M7 bands blocked", bands and not open_bands,
           f"{len(bands)} bands of {settings['M7_RESERVED_TRACKS']} tracks in {settings['M7_TRACK_PERIOD']}, "
           f"{len(open_bands)} unblocked" + (f" at x {open_bands[:5]}" if open_bands else ""))
    m7_straps = len([shape for shape in supply if shape[3] - shape[1] > 0.5 * (die[3] - die[1])])
    report("M7 bands free of supply", not strapped and m7_straps > 0,
           f"{m7_straps} M7 supply straps, {len(strapped)} bands touched" + (f" at x {strapped[:5]}" if strapped else ""))

    if open_items:
        print(f"Open, listed in signoff/pending: {', '.join(open_items)}", flush=True)
    print(f"{'FAILED: ' + ', '.join(failures) if failures else 'All other floorplan checks passed.' if open_items else 'All floorplan checks passed.'}", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
