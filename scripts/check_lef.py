"""LEF abstract check of Snowdrop-KFS

usage: check_lef.py ABSTRACT.lef ROUTED.odb [SETTINGS.mk]
"""

import os
import sys

# Run again inside OpenROAD, whose Python has the database module.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "1", __file__, *sys.argv[1:]])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

report = floorplan.report
# Reserved M7 band k, from the west edge (integration notes, section M7 reservation)
BAND_PITCH_UM = 3.072
BAND_WIDTH_UM = 0.992
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_STATEMENTS = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "PROPERTY")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "PROPERTY")


def fail(message):
    print(f"FAIL  {message}", flush=True)
    sys.exit(1)


def read_lef(path, dbu):
    """The macro's size, origin, pins and obstructions, in database units"""
    if not os.path.isfile(path):
        fail(f"{path} not found")
    statements = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                statements.append((number, line.rstrip(";").split()))

    def units(words):
        return [round(float(word) * dbu) for word in words]

    macro = {"pins": {}, "obstructions": []}
    position = 0
    while position < len(statements) and statements[position][1][0] != "MACRO":
        position += 1
    if position == len(statements):
        fail(f"no MACRO in {path}")
    macro["name"] = statements[position][1][1]
    position += 1
    pin = None
    in_port = in_obstruction = False
    layer = None
    for number, words in statements[position:]:
        keyword = words[0]
        try:
            if keyword == "END" and len(words) == 1:
                if in_port:
                    in_port = False
                elif in_obstruction:
                    in_obstruction = False
                else:
                    fail(f"{path} line {number}: END without a name outside a port or OBS")
            elif keyword == "END" and pin and words[1] == pin:
                pin = None
            elif keyword == "END" and words[1] == macro["name"]:
                return macro
            elif keyword == "LAYER" and (in_port or in_obstruction):
                layer = words[1]
            elif keyword == "RECT" and (in_port or in_obstruction):
                box = tuple(units(words[1:5]))
                if len(words) != 5 or box[0] >= box[2] or box[1] >= box[3]:
                    fail(f"{path} line {number}: not a rectangle: {' '.join(words)}")
                if in_port:
                    macro["pins"][pin]["shapes"].append((layer, box))
                else:
                    macro["obstructions"].append((layer, box))
            elif keyword == "PORT" and pin:
                in_port = True
                layer = None
            elif keyword == "PIN" and not pin:
                pin = words[1]
                if pin in macro["pins"]:
                    fail(f"{path} line {number}: pin {pin} given twice")
                macro["pins"][pin] = {"shapes": []}
            elif keyword == "OBS" and not pin:
                in_obstruction = True
                layer = None
            elif pin and keyword in PIN_STATEMENTS:
                macro["pins"][pin][keyword] = words[1]
            elif not pin and keyword in MACRO_STATEMENTS:
                macro[keyword] = words[1:]
            else:
                fail(f"{path} line {number}: can't parse {' '.join(words)}")
        except (IndexError, ValueError):
            fail(f"{path} line {number}: can't parse {' '.join(words)}")
    fail(f"{path} ends inside MACRO {macro['name']}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(region, boxes):
    """Area of region that no box covers, and one uncovered piece"""
    boxes = [b for b in boxes if overlaps(b, region)]
    xs = sorted({region[0], region[2], *[min(max(v, region[0]), region[2]) for b in boxes for v in (b[0], b[2])]})
    ys = sorted({region[1], region[3], *[min(max(v, region[1]), region[3]) for b in boxes for v in (b[1], b[3])]})
    area = 0
    example = None
    for x0, x1 in zip(xs, xs[1:]):
        column = [b for b in boxes if b[0] <= x0 and b[2] >= x1]
        for y0, y1 in zip(ys, ys[1:]):
            if not any(b[1] <= y0 and b[3] >= y1 for b in column):
                area += (x1 - x0) * (y1 - y0)
                example = example or (x0, y0, x1, y1)
    return area, example


def show(box, dbu):
    return f"x {box[0] / dbu:.3f} to {box[2] / dbu:.3f}, y {box[1] / dbu:.3f} to {box[3] / dbu:.3f}"


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    lef_path, odb_path = sys.argv[1:3]
    settings_path = sys.argv[3] if len(sys.argv) == 4 else os.path.normpath(
        os.path.join(os.path.dirname(os.path.abspath(__file__)), "../flow/settings/floorplan.mk"))
    settings = floorplan.read_settings(settings_path)
    print(f"Checking {lef_path} against {odb_path}", flush=True)
    block = floorplan.open_block(odb_path)
    dbu = block.getDbUnitsPerMicron()
    macro = read_lef(lef_path, dbu)
    print(f"read {len(macro['pins'])} pins and {len(macro['obstructions'])} obstructions of {macro['name']}",
          flush=True)

    # Same outline
    die = block.getDieArea()
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    size = [round(float(value) * dbu) for value in macro.get("SIZE", ["0", "BY", "0"])[::2]]
    origin = [round(float(value) * dbu) for value in macro.get("ORIGIN", ["nan", "nan"])[:2]]
    report("outline", macro["name"] == block.getName() and size == [die_box[2] - die_box[0], die_box[3] - die_box[1]]
           and origin == [-die_box[0], -die_box[1]],
           f"{macro['name']} SIZE {' '.join(macro.get('SIZE', ['none']))}, ORIGIN {' '.join(macro.get('ORIGIN', ['none']))}"
           f"; {block.getName()} die {show(die_box, dbu)}")

    # Same pins, shapes, layers and directions
    wrong = []
    supply = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        shapes = sorted((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                        for pin in bterm.getBPins() for box in pin.getBoxes())
        pin = macro["pins"].pop(name, None)
        if pin is None:
            wrong.append(f"{name} missing")
            continue
        kind = bterm.getSigType()
        direction = "INOUT" if kind in ("POWER", "GROUND") else bterm.getIoType()
        if sorted(pin["shapes"]) != shapes:
            wrong.append(f"{name} shapes {pin['shapes'][:2]} against {shapes[:2]} in the layout")
        if pin.get("DIRECTION") != direction:
            wrong.append(f"{name} direction {pin.get('DIRECTION')} against {direction}")
        if kind in ("POWER", "GROUND"):
            if pin.get("USE") != kind:
                wrong.append(f"{name} use {pin.get('USE')} against {kind}")
            supply += [box for layer, box in pin["shapes"] if layer == "M7"]
    wrong += [f"{name} not in the layout" for name in macro["pins"]]
    report("pins", not wrong, f"{len(block.getBTerms())} ports of the layout, {len(wrong)} differ"
           + (f": {wrong[:5]}" if wrong else ""))

    # Bands as the integration notes state them, and as the floorplan places them on the die's M7 tracks
    bands = []
    while len(bands) * BAND_PITCH_UM * dbu < die_box[2] - die_box[0]:
        west = die_box[0] + round(len(bands) * BAND_PITCH_UM * dbu)
        bands.append((west, die_box[1], min(die_box[2], west + round(BAND_WIDTH_UM * dbu)), die_box[3]))
    placed = [tuple(round(value * dbu) for value in band) for band in floorplan.m7_bands(block, settings)]
    report("M7 bands as stated", placed == bands,
           f"{len(bands)} bands of {BAND_WIDTH_UM} um every {BAND_PITCH_UM} um, {len(placed)} on the die's M7 tracks"
           + ("" if placed == bands else f", e.g. {show(next(iter(set(placed) ^ set(bands))), dbu)}"))

    # M7 bands free of obstructions and supply pins
    m7_obstructions = [box for layer, box in macro["obstructions"] if layer == "M7"]
    inside = [f"obstruction at {show(box, dbu)}" for box in m7_obstructions if any(overlaps(box, b) for b in bands)]
    inside += [f"supply pin at {show(box, dbu)}" for box in supply if any(overlaps(box, b) for b in bands)]
    report("M7 bands open", bands and not inside,
           f"{len(bands)} bands, {len(m7_obstructions)} M7 obstructions and {len(supply)} M7 supply shapes, "
           f"{len(inside)} in a band" + "".join(f"\n      {item}" for item in inside[:5]))

    # Everything else obstructed, on M7 by obstructions or supply pins
    gaps = []
    left = die_box[0]
    for band in sorted(bands):
        if band[0] > left:
            gaps.append((left, die_box[1], band[0], die_box[3]))
        left = max(left, band[2])
    if left < die_box[2]:
        gaps.append((left, die_box[1], die_box[2], die_box[3]))
    for layer in OBSTRUCTED_LAYERS:
        covers = [box for shape_layer, box in macro["obstructions"] if shape_layer == layer]
        regions = [die_box]
        if layer == "M7":
            covers += supply
            regions = gaps
        area = 0
        example = None
        for region in regions:
            missing, piece = uncovered(region, covers)
            area += missing
            example = example or piece
        report(f"{layer} covered", area == 0,
               f"{len(covers)} shapes, {area / dbu / dbu:.4f} um2 open" + (" outside the bands" if layer == "M7" else "")
               + (f", e.g. {show(example, dbu)}" if example else ""))

    print(f"{'FAILED: ' + ', '.join(floorplan.failures) if floorplan.failures else 'All LEF checks passed.'}",
          flush=True)
    sys.exit(1 if floorplan.failures else 0)


if __name__ == "__main__":
    main()
