"""Deliberate test fault: flow run 13's outline on this synthesis

usage: run13_outline.py SOURCE.odb [TARGET.odb]
"""

import os
import sys

# Run again inside OpenROAD, whose Python has the database module.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", "1", __file__, *sys.argv[1:]])

# Die and core of flow run 13, in um (physical design notes, Outline, before the synthesis of commit 917fc0b)
RUN13_DIE = (0.0, 0.0, 185.76, 278.64)
RUN13_CORE = (2.16, 2.16, 183.60, 276.48)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    source = sys.argv[1]
    target = sys.argv[2] if len(sys.argv) == 3 else source
    print(f"run13_outline: reading {source}", flush=True)
    db = odb.dbDatabase.create()
    if not os.path.isfile(source) or odb.read_db(db, source) is None or db.getChip() is None:
        sys.exit(f"run13_outline: can't read {source}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Set run 13's die and core, leaving every instance, pin and row where it was
    die = [round(value * dbu) for value in RUN13_DIE]
    core = [round(value * dbu) for value in RUN13_CORE]
    block.setDieArea(odb.Rect(*die))
    block.setCoreArea(odb.Rect(*core))
    written_die = block.getDieArea()
    written_core = block.getCoreArea()
    if [written_die.xMin(), written_die.yMin(), written_die.xMax(), written_die.yMax()] != die or \
            [written_core.xMin(), written_core.yMin(), written_core.xMax(), written_core.yMax()] != core:
        sys.exit("run13_outline: the database did not take run 13's die and core")
    print(f"run13_outline: die {RUN13_DIE[2]:.2f} x {RUN13_DIE[3]:.2f} um, core {RUN13_CORE[2] - RUN13_CORE[0]:.2f} x "
          f"{RUN13_CORE[3] - RUN13_CORE[1]:.2f} um", flush=True)

    # Write beside the target and then rename, so that a linked or shared target file is replaced, not changed
    folder = os.path.dirname(os.path.abspath(target))
    os.makedirs(folder, exist_ok=True)
    scratch = os.path.join(folder, f".{os.path.basename(target)}.run13")
    odb.write_db(db, scratch)
    os.replace(scratch, target)
    print(f"run13_outline: wrote {target}", flush=True)


if __name__ == "__main__":
    main()
