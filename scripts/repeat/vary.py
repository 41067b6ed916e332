"""Vary a repeated stage's input on purpose: the first cell of its database or netlist is renamed."""

import os
import re
import subprocess
import sys

folder, name = sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else ""
path = os.path.join(folder, name)
if name.endswith(".odb"):
    os.makedirs(os.path.join(folder, "compare"), exist_ok=True)
    script = os.path.join(folder, "compare", "vary.tcl")
    with open(script, "w") as file:
        file.write(f"read_db {path}\n"
                   "set inst [lindex [[ord::get_db_block] getInsts] 0]\n"
                   "puts \"varied: [$inst getName] renamed\"\n"
                   "$inst rename [$inst getName]_varied\n"
                   f"write_db {path}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True)
elif name.endswith(".v"):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^\s+\w+\s+(\\?[\w$.\[\]]+)\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"vary: no cell found in {path}")
    text = text[:match.start(1)] + match.group(1) + "_varied" + text[match.end(1):]
    with open(path, "w") as file:
        file.write(text)
    print(f"varied: {match.group(1)} renamed")
else:
    raise SystemExit(f"vary: the stage has no input database or netlist to vary ({name or 'none'})")
