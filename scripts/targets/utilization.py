import sys

from database import load_block

path, target, tolerance = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
block = load_block(path, "partition utilization")
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / units**2

# areas by kind, fillers left out
areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / units**2
    if master.isBlock():
        areas["macros"] += area
    elif master.getType() == "CORE_WELLTAP":
        areas["taps"] += area
    elif master.getType() != "CORE_SPACER":
        areas["cells"] += area

if core_area <= 0 or areas["cells"] <= 0:
    print(f"FAIL  partition utilization: {path} has no core area or no cells")
    sys.exit(2)

utilization = 100 * sum(areas.values()) / core_area
passed = abs(utilization - target) <= tolerance
print(f"{block.getName()} from {path}: core {core_area:.1f} um2, cells {areas['cells']:.1f}, "
      f"taps {areas['taps']:.1f}, macros {areas['macros']:.1f} um2")
print(f"{'PASS' if passed else 'FAIL'}  partition utilization {utilization:.1f}%, target {target:g} +- {tolerance:g}")
sys.exit(0 if passed else 1)
