import math
import sys
from pathlib import Path

import odb

PITCH = 35.0
LAYER = "M9"

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.dx() / units, die.dy() / units

# each rail on its own 35 um grid, centred on the die, the ground grid half a pitch east of the supply grid
columns = math.ceil((width - PITCH / 2) / PITCH)
rows = math.ceil(height / PITCH)
x_first = (width - (columns - 1) * PITCH - PITCH / 2) / 2
y_first = (height - (rows - 1) * PITCH) / 2
offsets = {"VDD": 0.0, "VSS": PITCH / 2}

lines = [f"# written by scripts/bump_sites.py from {sys.argv[1]}",
         f"# die {width:.3f} x {height:.3f} um, {columns} x {rows} bumps per rail on {LAYER}",
         "[power]"]
for net, offset in offsets.items():
    straps = [wire for swire in block.findNet(net).getSWires() for wire in swire.getWires()
              if not wire.isVia() and wire.getTechLayer().getName() == LAYER]
    if not straps:
        sys.exit(f"{net} has no {LAYER} straps in {sys.argv[1]}")
    sites = []
    for row in range(rows):
        y = y_first + row * PITCH
        for column in range(columns):
            x = x_first + offset + column * PITCH
            # move each bump onto the centre of the nearest strap of its own net
            near = [wire for wire in straps if wire.yMin() / units <= y <= wire.yMax() / units]
            strap = min(near, key=lambda wire: abs((wire.xMin() + wire.xMax()) / 2 / units - x))
            sites.append(f'["{LAYER}", {(strap.xMin() + strap.xMax()) / 2 / units:.3f}, {y:.3f}]')
    lines += [f"sources.{net} = [", ",\n".join(f"    {site}" for site in sites), "]"]

Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
