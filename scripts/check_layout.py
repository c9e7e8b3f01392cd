"""Routed layout check of Snowdrop-KFS

usage: check_layout.py ROUTED.odb [SETTINGS.mk [SYNTH_STAT.txt]]
"""

import collections
import os
import sys
import tempfile
import time

# Run again inside OpenROAD, whose Python has the database module.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "1", __file__, *sys.argv[1:]])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

SLVT_LIMIT_PCT = 32.0
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP")
ROUTE_STATUSES = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
report = floorplan.report
start = time.time()


def progress(message):
    print(f"[{time.time() - start:5.1f} s] {message}", flush=True)


def m7_boxes(via, m7):
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes() if box.getTechLayer() == m7]


def segment(first, last, half_width):
    # Extend each end by its own extension along the wire, and the sides by half the width
    (x0, y0, extension0), (x1, y1, extension1) = sorted((first, last))
    if x0 == x1:
        return x0 - half_width, y0 - extension0, x0 + half_width, y1 + extension1
    return x0 - extension0, y0 - half_width, x1 + extension1, y0 + half_width


def read_route(name, tokens, block, vias):
    """M7 shapes of one net's regular wiring in DEF: (net, kind, x0, y0, x1, y1) in database units"""
    tech = block.getTech()
    m7 = tech.findLayer("M7")
    rule = None
    if "NONDEFAULTRULE" in tokens:
        rule_name = tokens[tokens.index("NONDEFAULTRULE") + 1]
        rule = block.findNonDefaultRule(rule_name) or tech.findNonDefaultRule(rule_name)
    shapes = []
    layer = None
    width = 0
    point = None
    in_route = False
    position = 2
    while position < len(tokens):
        token = tokens[position]
        position += 1

        # Enter or leave the routing of the net
        if token == "+":
            in_route = tokens[position] in ROUTE_STATUSES
            position += 1
            if not in_route:
                continue
            token = "NEW"
        if not in_route or token in (";", "TAPER"):
            continue

        if token == "NEW":
            layer = tech.findLayer(tokens[position])
            if layer is None:
                raise ValueError(f"unknown layer {tokens[position]}")
            position += 1
            layer_rule = rule.getLayerRule(layer) if rule else None
            width = layer_rule.getWidth() if layer_rule else layer.getWidth()
            point = None
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            position += 1
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position:end]
            position = end + 1
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            if point and layer == m7 and point[:2] != (x, y):
                shapes.append((name, "wire", *segment(point, (x, y, extension), width // 2)))
            point = (x, y, extension)
        elif token == "VIRTUAL":
            values = tokens[position + 1:position + 3]
            point = (point[0] if values[0] == "*" else int(values[0]), point[1] if values[1] == "*" else int(values[1]),
                     width // 2)
            position += 4
        elif token == "RECT":
            values = [int(value) for value in tokens[position + 1:position + 5]]
            position += 6
            if layer == m7:
                shapes.append((name, "patch", point[0] + values[0], point[1] + values[1],
                               point[0] + values[2], point[1] + values[3]))
        elif token in ORIENTATIONS:
            if token != "N":
                raise ValueError(f"via turned {token}")
        else:
            if token not in vias:
                via = block.findVia(token) or tech.findVia(token)
                if via is None:
                    raise ValueError(f"unknown token {token}")
                vias[token] = (via, m7_boxes(via, m7))
            via, boxes = vias[token]
            shapes += [(name, "via", point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])
                       for box in boxes]

            # Continue on the via's other layer
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            layer_rule = rule.getLayerRule(layer) if rule else None
            width = layer_rule.getWidth() if layer_rule else layer.getWidth()
            point = (point[0], point[1], width // 2)
    return shapes


def read_m7_routing(def_path, block):
    vias = {}
    shapes = []
    nets = 0
    routed = 0
    with open(def_path) as text:
        lines = iter(text)
        for line in lines:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"FAIL  no NETS section in {def_path}")

        # Gather each net's statement up to its semicolon
        statement = []
        for line in lines:
            if line.startswith("END NETS"):
                break
            statement += line.split()
            if not statement or statement[-1] != ";":
                continue
            tokens, statement = statement, []
            nets += 1
            routed += any(token in ROUTE_STATUSES for token in tokens)
            try:
                shapes += read_route(tokens[1], tokens, block, vias)
            except (ValueError, IndexError, TypeError, AttributeError) as error:
                sys.exit(f"FAIL  can't parse net {tokens[1]} in {def_path}: {error}")
        else:
            sys.exit(f"FAIL  no END NETS in {def_path}")
    return nets, routed, shapes


def main():
    if len(sys.argv) not in (2, 3, 4):
        sys.exit(__doc__)
    odb_path = sys.argv[1]
    settings_path = sys.argv[2] if len(sys.argv) >= 3 else os.path.normpath(
        os.path.join(os.path.dirname(os.path.abspath(__file__)), "../flow/settings/floorplan.mk"))
    stat_path = sys.argv[3] if len(sys.argv) == 4 else None
    settings = floorplan.read_settings(settings_path)
    print(f"Checking {odb_path} against {settings_path}", flush=True)
    block = floorplan.open_block(odb_path)
    dbu = block.getDbUnitsPerMicron()
    progress(f"read {len(block.getInsts())} instances")

    floorplan.check_outline(block, settings)
    floorplan.check_utilization(block, settings, key="routed_utilization")
    if stat_path:
        floorplan.check_starting_utilization(block, settings, stat_path)
    floorplan.check_pins(block)

    # Count standard cells by the threshold suffix of their masters, without fill, decaps and taps
    counts = collections.Counter()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() in PHYSICAL_ONLY:
            counts["physical only"] += 1
            continue
        threshold = THRESHOLDS.get(master.getName().rsplit("_", 1)[-1])
        if threshold is None:
            unknown.append(master.getName())
        else:
            counts[threshold] += 1
    cells = counts["LVT"] + counts["RVT"] + counts["SLVT"]
    share = 100 * counts["SLVT"] / cells if cells else 100.0
    report("SLVT share", cells > 0 and not unknown and share <= SLVT_LIMIT_PCT,
           f"{share:.1f}% of {cells} cells (at most {SLVT_LIMIT_PCT:.0f}%): LVT {counts['LVT']}, RVT {counts['RVT']}, "
           f"SLVT {counts['SLVT']}, {counts['physical only']} fill, decap and tap cells left out"
           + (f", {len(unknown)} cells of no known threshold, e.g. {unknown[0]}" if unknown else ""))

    # Read the M7 shapes of the signal and clock nets
    # The wires are read from a DEF, because OpenROAD's Python can't read the patches (RECT) of a dbWire.
    scratch = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "../build/checks"))
    os.makedirs(scratch, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=scratch) as folder:
        def_path = os.path.join(folder, "routed.def")
        odb.write_def(block, def_path)
        progress(f"wrote the nets to a scratch DEF in {scratch}")
        nets, routed, shapes = read_m7_routing(def_path, block)
    progress(f"read {nets} nets, {routed} with routing, {len(shapes)} M7 shapes")

    # Add the special wiring, supply straps included
    m7 = block.getTech().findLayer("M7")
    for net in block.getNets():
        kind = "supply" if net.getSigType() in ("POWER", "GROUND") else "special"
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    via = box.getTechVia() or box.getBlockVia()
                    boxes = [(x + b[0], y + b[1], x + b[2], y + b[3]) for b in m7_boxes(via, m7)]
                else:
                    boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())] if box.getTechLayer() == m7 else []
                shapes += [(net.getName(), kind, *b) for b in boxes]

    # Judge every shape against the reserved bands
    bands = [tuple(round(value * dbu) for value in band) for band in floorplan.m7_bands(block, settings)]
    inside = [shape for shape in shapes if any(shape[2] < band[2] and shape[4] > band[0] for band in bands)]
    kinds = collections.Counter(shape[1] for shape in shapes)
    report("M7 bands free of wiring", routed > 0 and not inside,
           (f"{len(bands)} bands, {len(shapes)} M7 shapes ({kinds['wire']} wires, {kinds['via']} via ends and "
            f"{kinds['patch']} patches of {routed} routed nets, {kinds['special']} special and "
            f"{kinds['supply']} supply shapes), {len(inside)} in a band" if routed
            else f"found no routed wires in {nets} nets")
           + "".join(f"\n      {kind} of {name} at x {x0 / dbu:.3f} to {x1 / dbu:.3f}, "
                     f"y {y0 / dbu:.3f} to {y1 / dbu:.3f}" for name, kind, x0, y0, x1, y1 in inside[:5]))

    progress("done")
    if floorplan.open_items:
        print(f"Open, listed in signoff/pending: {', '.join(floorplan.open_items)}", flush=True)
    print(f"{'FAILED: ' + ', '.join(floorplan.failures) if floorplan.failures else 'All other layout checks passed.' if floorplan.open_items else 'All layout checks passed.'}",
          flush=True)
    sys.exit(1 if floorplan.failures else 0)


if __name__ == "__main__":
    main()
