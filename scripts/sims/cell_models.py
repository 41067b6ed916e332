#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--vt", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("models", nargs="+")
args = parser.parse_args()

source = []
for path in args.models:
    with open(path) as model:
        source.extend(model.read().splitlines())

# Keep the function and drop the timing part of each cell, which only feeds the specify block and
# costs half of the simulation time. The delayed copies of the inputs that the timing checks would
# drive become plain assignments.
lines = []
timing = False
previous = ""
for line in source:
    text = line.strip()
    if text == "// Timing":
        timing = True
        continue
    if timing:
        timing = text != "endspecify"
        continue
    lines.append(line)
    delayed = re.fullmatch(r"wire (delayed_\w+(?:, delayed_\w+)*);", text)
    if delayed and previous == "reg notifier;":
        for name in delayed.group(1).split(", "):
            lines.append(f"\tassign {name} = {name[len('delayed_'):]};")
    previous = text

# every flop output gets 20 ps, so that a flop on a later clock branch never takes its neighbour's
# new value in the same time step
body = "\n".join(lines) + "\n"
body = re.sub(r"^\tbuf \(Q", "\tbuf #(0.02) (Q", body, flags=re.MULTILINE)
if "specify" in body or "buf #(0.02) (QN" not in body:
    sys.exit("cell models: unexpected layout of the kit's models")

with open(args.out, "w") as out:
    for vt in args.vt:
        out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body))
