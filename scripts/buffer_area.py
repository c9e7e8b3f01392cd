"""Count and area of the buffers and delay cells that the flow adds, by the step that named them

    openroad -python -no_splash scripts/buffer_area.py build/flow/results/asap7/snowdrop_kfs/eco2/6_final.odb

A report, not a check: it prints one row a class, zero where a stage has not yet added that class, and stops with an
error when the database cannot be read. The classes follow the instance names that the steps give:
  repair      load_slew*, wire*, rebuffer* and eco_slew_* (the resizer's slew, load, wire and setup buffers, and the
              ECO stage's buffers on nets that it cuts for slew)
  hold        hold* and eco_hold_* (the resizer's hold buffers and the ECO stage's delay cells)
  clock tree  clkbuf*, clkload* and sram_clkbuf_*
"""

import re
import sys

import odb

CLASSES = {
    "repair": re.compile(r"(load_slew|wire|rebuffer|eco_slew_)\d"),
    "hold": re.compile(r"(hold|eco_hold_)\d"),
    "clock tree": re.compile(r"(clkbuf_|clkload|sram_clkbuf_)"),
}
BUFFER_MASTER = re.compile(r"(BUF|HB|CKINV|INV)")

database = odb.dbDatabase.create()
if len(sys.argv) != 2 or odb.read_db(database, sys.argv[1]) is None or database.getChip() is None:
    sys.exit("buffer area: usage buffer_area.py DATABASE, with a readable database")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
counts = {name: 0 for name in CLASSES}
areas = {name: 0.0 for name in CLASSES}
for instance in block.getInsts():
    master = instance.getMaster()
    if not BUFFER_MASTER.match(master.getName()):
        continue
    for name, pattern in CLASSES.items():
        if pattern.match(instance.getName()):
            counts[name] += 1
            areas[name] += master.getWidth() * master.getHeight() / micron / micron
            break
print(f"{'class':12s} {'cells':>8s} {'area um2':>10s}")
for name in CLASSES:
    print(f"{name:12s} {counts[name]:8d} {areas[name]:10.1f}")
