import re
import sys
from collections import Counter

from database import load_block

limit, paths = float(sys.argv[1]), sys.argv[2:]
if not paths:
    print("FAIL  slvt share: no database given")
    sys.exit(2)

failures = 0
for path in paths:
    block = load_block(path, "slvt share")

    # taps and fillers carry no logic and stay out of the count
    thresholds = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        thresholds[match[1] if match else "other"] += 1

    cells = sum(thresholds.values())
    if cells == 0:
        print(f"FAIL  slvt share: {path} has no standard cells")
        failures += 1
        continue
    share = 100 * thresholds["SL"] / cells
    passed = share <= limit
    failures += not passed
    mix = ", ".join(f"{name} {count}" for name, count in sorted(thresholds.items()))
    print(f"{'PASS' if passed else 'FAIL'}  slvt share {block.getName()}: {thresholds['SL']} of {cells} cells "
          f"({share:.1f}%), at most {limit:g}%  [{mix}]  {path}")

sys.exit(1 if failures else 0)
