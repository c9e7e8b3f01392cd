"""Deliberate test fault: an M7 obstruction over a reserved band of the LEF abstract

usage: lef_band_obstruction.py SOURCE.lef [TARGET.lef]
"""

import os
import re
import sys

# Band 5 of the reservation, the bands 0.992 um wide every 3.072 um from the west edge (integration notes,
# section M7 reservation)
BAND = 5
BAND_PITCH_UM = 3.072
BAND_WIDTH_UM = 0.992


def fail(message):
    sys.exit(f"lef_band_obstruction: {message}")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    source = sys.argv[1]
    target = sys.argv[2] if len(sys.argv) == 3 else source
    print(f"lef_band_obstruction: reading {source}", flush=True)
    if not os.path.isfile(source):
        fail(f"{source} not found")
    with open(source) as text:
        lines = text.readlines()

    # Find the die height and the M7 layer of the obstructions
    height = None
    obstruction = None
    m7 = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["SIZE"]:
            found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
            if not found:
                fail(f"can't parse line {number + 1}: {line.strip()}")
            height = float(found.group(2))
        elif words == ["OBS"]:
            obstruction = number
        elif obstruction is not None and words == ["LAYER", "M7", ";"]:
            m7 = number
            break
    if height is None or m7 is None:
        fail(f"no SIZE or no M7 obstruction layer in {source}")

    # Add one obstruction across the band's whole width and height
    west = BAND * BAND_PITCH_UM
    rectangle = f"      RECT {west:.3f} 0.000 {west + BAND_WIDTH_UM:.3f} {height:.3f} ;\n"
    lines.insert(m7 + 1, rectangle)
    print(f"lef_band_obstruction: added {rectangle.strip()} on M7 after line {m7 + 1}", flush=True)

    # Write beside the target and then rename, so that a linked or shared target file is replaced, not changed
    scratch = os.path.join(os.path.dirname(os.path.abspath(target)), f".{os.path.basename(target)}.fault")
    with open(scratch, "w") as out:
        out.writelines(lines)
    os.replace(scratch, target)
    print(f"lef_band_obstruction: wrote {target}", flush=True)


if __name__ == "__main__":
    main()
