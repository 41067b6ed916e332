import csv
import os
import re
import sys

library_path, table_path = sys.argv[1:]

# margins timed by flow/abstract.tcl, in the library's time unit
margins = {}
with open(table_path) as table:
    for row in csv.DictReader(table):
        key = (row["pin"], row["related_pin"], row["timing_type"], row["transition"])
        margins[key] = (float(row["plain"]), float(row["derated"]))
if not margins:
    sys.exit(f"{table_path} holds no check margins")

# Each check arc of write_timing_model is a scalar per transition. Its value must be the margin
# timed without the derates, which shows that the two sessions timed the same paths, before the
# derated margin replaces it.
tolerance = 0.01
pin = related = timing_type = transition = None
used = set()
errors = []
output = []
with open(library_path) as library:
    lines = library.readlines()
for line in lines:
    text = line.strip()
    if match := re.match(r'pin\("(.+)"\)', text):
        pin = match.group(1)
    elif text.startswith("timing()"):
        related = timing_type = transition = None
    elif match := re.match(r'related_pin : "(.+)";', text):
        related = match.group(1)
    elif match := re.match(r"timing_type : (\w+);", text):
        timing_type = match.group(1)
    elif match := re.match(r"(rise|fall)_constraint\(", text):
        transition = match.group(1)
    elif (match := re.match(r'values\("([-0-9.eE+]+)"\);', text)) and transition:
        key = (pin, related, timing_type, transition)
        if key not in margins:
            errors.append(f"{' '.join(key)}: check arc without a timed margin")
        else:
            plain, derated = margins[key]
            if abs(float(match.group(1)) - plain) > tolerance:
                errors.append(f"{' '.join(key)}: arc {match.group(1)} against {plain:.5f} timed without derates")
            line = line.replace(match.group(1), f"{derated:.5f}")
            used.add(key)
        transition = None
    output.append(line)
    if re.match(r"library\s*\(", text):
        output.append("  /* setup and hold arcs carry the block's derates, delay arcs none */\n")

for key in sorted(set(margins) - used):
    errors.append(f"{' '.join(key)}: timed margin without a check arc")
if errors:
    sys.exit(f"{library_path}: {len(errors)} check arcs disagree with the timed margins\n  " + "\n  ".join(errors[:20]))

with open(library_path + ".new", "w") as library:
    library.writelines(output)
os.replace(library_path + ".new", library_path)
shift = [derated - plain for plain, derated in margins.values()]
print(f"{library_path}: {len(used)} check arcs derated, shifted by {min(shift):.2f} to {max(shift):.2f}")
