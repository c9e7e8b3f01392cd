"""LEF abstract of Snowdrop-KFS

usage: abstract_lef.py ROUTED.odb SETTINGS.mk OUTPUT.lef
"""

import os
import sys

# Run again inside OpenROAD, whose Python has the database module.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "1", __file__, *sys.argv[1:]])

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../scripts"))
import check_floorplan as floorplan

OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
CLOCK_PORTS = ("core_clk", "fabric_clk")
DIRECTIONS = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}


def subtract(area, holes):
    """Rectangles that cover area less the holes, cut into vertical slabs at the holes' edges"""
    x0, y0, x1, y1 = area
    holes = [(max(x0, h[0]), max(y0, h[1]), min(x1, h[2]), min(y1, h[3])) for h in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    edges = sorted({x0, x1, *[h[0] for h in holes], *[h[2] for h in holes]})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((h[1], h[3]) for h in holes if h[0] <= left and h[2] >= right)
        bottom = y0
        for low, high in covered:
            if low > bottom:
                pieces.append((left, bottom, right, low))
            bottom = max(bottom, high)
        if bottom < y1:
            pieces.append((left, bottom, right, y1))
    return pieces


def rect(box, dbu):
    return "RECT " + " ".join(f"{value / dbu:.3f}" for value in box) + " ;"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    odb_path, settings_path, lef_path = sys.argv[1:]
    settings = floorplan.read_settings(settings_path)
    block = floorplan.open_block(odb_path)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    print(f"Writing the abstract of {odb_path} ({die_box[2] / dbu:.3f} x {die_box[3] / dbu:.3f} um)", flush=True)

    # Reserved M7 bands, as the floorplan check counts them
    bands = [tuple(round(value * dbu) for value in band) for band in floorplan.m7_bands(block, settings)]
    if floorplan.failures or not bands:
        sys.exit(f"abstract_lef.py: the M7 bands of {odb_path} can't be placed on its track grid")

    # Collect the pins: signal pins on their own layers, supply pins on the M7 straps
    pins = []
    supply_shapes = []
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        shapes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not shapes:
            sys.exit(f"abstract_lef.py: port {bterm.getName()} has no pin shape")
        kind = bterm.getSigType()
        if kind in ("POWER", "GROUND"):
            if any(layer != "M7" for layer, box in shapes):
                sys.exit(f"abstract_lef.py: supply pin {bterm.getName()} has shapes off M7")
            supply_shapes += [box for layer, box in shapes]
            use, direction = kind, "INOUT"
        else:
            use = "CLOCK" if bterm.getName() in CLOCK_PORTS else "SIGNAL"
            direction = DIRECTIONS[bterm.getIoType()]
        pins.append((bterm.getName(), direction, use, sorted(shapes)))

    # Obstruct M7 outside the bands, and leave the supply straps open as pins
    gaps = []
    left = die_box[0]
    for band in sorted(bands):
        if band[0] > left:
            gaps.append((left, die_box[1], band[0], die_box[3]))
        left = max(left, band[2])
    if left < die_box[2]:
        gaps.append((left, die_box[1], die_box[2], die_box[3]))
    m7_obstructions = [piece for gap in gaps for piece in subtract(gap, supply_shapes)]

    # Write the abstract
    name = block.getName()
    with open(lef_path, "w") as lef:
        lef.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
        lef.write(f"MACRO {name}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN {name} 0 0 ;\n")
        lef.write(f"  SIZE {(die_box[2] - die_box[0]) / dbu:.3f} BY {(die_box[3] - die_box[1]) / dbu:.3f} ;\n")
        for pin_name, direction, use, shapes in pins:
            lef.write(f"  PIN {pin_name}\n    DIRECTION {direction} ;\n    USE {use} ;\n")
            if use in ("POWER", "GROUND"):
                lef.write("    SHAPE ABUTMENT ;\n")
            lef.write("    PORT\n")
            layer = None
            for shape_layer, box in shapes:
                if shape_layer != layer:
                    lef.write(f"      LAYER {shape_layer} ;\n")
                    layer = shape_layer
                lef.write(f"        {rect(box, dbu)}\n")
            lef.write(f"    END\n  END {pin_name}\n")
        lef.write("  OBS\n")
        for layer in OBSTRUCTED_LAYERS:
            lef.write(f"    LAYER {layer} ;\n      {rect(die_box, dbu)}\n")
        lef.write("    LAYER M7 ;\n")
        for box in m7_obstructions:
            lef.write(f"      {rect(box, dbu)}\n")
        lef.write(f"  END\nEND {name}\n\nEND LIBRARY\n")
    print(f"Wrote {lef_path}: {len(pins)} pins ({len(supply_shapes)} supply straps on M7), {len(bands)} bands left "
          f"open on M7, {len(m7_obstructions)} M7 obstructions", flush=True)


if __name__ == "__main__":
    main()
