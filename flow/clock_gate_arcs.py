import gzip
import re
import sys

# The kit's clock gates give the open gate's CLK to GCLK arc the condition below. With SE or ENA
# held at 1, OpenSTA takes that arc as the only one and disables the unconditional rising arc, so
# the gate passes no rising edge and every register behind it loses its clock. The copy drops the
# condition, as sign-off reads these cells.
OPEN_GATE = '"(ENA) + (!ENA * SE)"'

source, target = sys.argv[1], sys.argv[2]
opener = gzip.open if source.endswith(".gz") else open
with opener(source, "rt") as handle:
    lines = handle.readlines()

groups = []
gating_cell = False
output_pin = False
removed = 0
kept = []
for line in lines:
    words = line.strip()
    group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", words)
    if group:
        if group.group(1) == "cell":
            gating_cell = False
        elif group.group(1) == "pin":
            output_pin = False
    elif words.startswith("clock_gating_integrated_cell"):
        gating_cell = True
    elif words.startswith("clock_gate_out_pin") and "true" in words:
        output_pin = True
    elif (gating_cell and output_pin and groups[-2:] == ["pin", "timing"]
          and re.fullmatch(r"when\s*:\s*" + re.escape(OPEN_GATE) + r"\s*;", words)):
        removed += 1
        continue
    opened = words.count("{")
    if opened:
        groups.append(group.group(1) if group else "")
        groups.extend([""] * (opened - 1))
    for _ in range(words.count("}")):
        groups.pop()
    kept.append(line)

if removed == 0:
    sys.exit(f"{source}: no clock gate arc with the condition {OPEN_GATE}")
with open(target, "w") as handle:
    handle.writelines(kept)
print(f"{target}: condition removed from {removed} clock gate arcs")
