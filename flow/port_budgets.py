#!/usr/bin/env python3
"""Write the per-partition port budgets of the routed top for the hand-off.

For every placed partition of the top's DEF, each signal pin of the partition's abstract LEF gets
its position in the top's coordinates, its side and layer, and the input or output budget that
the partition's own constraints give it (set_input_delay and set_output_delay, -max and -min, in
ps, the last matching line winning as in SDC). The budgets count from the mean clock arrival at the
partition's registers (the SDC's at_mean_arrival reference). A signal pin with no budget, a budget
that is not a number, or a partition placed other than unmirrored north stops the script with an
error; nothing is left out silently.

    port_budgets.py --lef txf_sc.lef --def 9_final.def --sdc clk_core.sdc --macro txf_sc --out FILE
"""
import argparse
import fnmatch
import re
import sys


def parse_lef(path, macro):
    """Return (width, height, pins) of the macro; pins maps name -> (direction, use, layer, x, y)."""
    pins = {}
    width = height = None
    in_macro = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro
                continue
            if not in_macro:
                continue
            if words[0] == "SIZE":
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "layer": None, "rect": None}
                layer = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and pins[pin]["rect"] is None:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[pin]["layer"] = layer
                pins[pin]["rect"] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    in_macro = False
    if width is None:
        raise SystemExit(f"{path}: macro {macro} not found or has no SIZE")
    return width, height, pins


def parse_def(path, macro):
    """Return the DEF's distance units and the placed instances of the macro as (name, x, y, orient)."""
    units = None
    placed = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(macro) + r"\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                placed.append((name, int(match.group(3)), int(match.group(4)), match.group(5)))
    if units is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS line")
    if not placed:
        raise SystemExit(f"{path}: no placed instance of {macro}")
    return units, placed


def parse_sdc(path):
    """Return the budget lines in order as (kind, minmax, ps, patterns)."""
    budgets = []
    command = re.compile(r"^\s*set_(input|output)_delay\b(.*)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = command.match(line)
            if not match:
                continue
            rest = match.group(2)
            minmax = re.search(r"-(max|min)\s+(\S+)", rest)
            ports = re.search(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", rest)
            if not minmax or not ports:
                raise SystemExit(f"{path}:{number}: cannot read the budget line: {line.strip()}")
            try:
                value = float(minmax.group(2))
            except ValueError:
                raise SystemExit(f"{path}:{number}: budget {minmax.group(2)} is not a number")
            patterns = ports.group(1).strip("{}").split()
            budgets.append((match.group(1), minmax.group(1), value, patterns))
    if not budgets:
        raise SystemExit(f"{path}: no set_input_delay or set_output_delay line")
    return budgets


def side_of(x, y, width, height):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--clock", action="append", default=[], help="clock pin, listed without a budget")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, pins = parse_lef(args.lef, args.macro)
    units, placed = parse_def(args.def_file, args.macro)
    budgets = parse_sdc(args.sdc)

    rows = []
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["rect"] is None:
            raise SystemExit(f"{args.lef}: pin {name} has no shape")
        found = {}
        for kind, minmax, value, patterns in budgets:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                found[(kind, minmax)] = value
        if name in args.clock:
            found = None
        elif not found:
            raise SystemExit(f"{args.sdc}: signal pin {name} has no budget")
        rows.append((name, pin, found))

    with open(args.out, "w") as out:
        out.write(f"# Port budgets of each {args.macro} in the routed top, generated by flow/port_budgets.py\n")
        out.write(f"# from {args.lef} (pins), {args.def_file} (placement) and {args.sdc} (budgets).\n")
        out.write("# Times in ns from the mean clock arrival at the partition's registers; positions in um in the\n")
        out.write("# top's coordinates, at the pin shape's centre. A clock pin has no budget.\n")
        out.write("instance,pin,direction,side,layer,x_um,y_um,input_max_ns,input_min_ns,output_max_ns,output_min_ns\n")
        for instance, x, y, orient in placed:
            if orient != "N":
                raise SystemExit(f"{args.def_file}: {instance} is placed {orient}; only N is handled")
            for name, pin, found in rows:
                px, py = pin["rect"]
                values = []
                for key in (("input", "max"), ("input", "min"), ("output", "max"), ("output", "min")):
                    values.append("" if not found or key not in found else f"{found[key] / 1000:.3f}")
                out.write(",".join([instance, name, (pin["direction"] or "").lower(), side_of(px, py, width, height),
                                    pin["layer"] or "", f"{x / units + px:.3f}", f"{y / units + py:.3f}"] + values) + "\n")
    print(f"{args.out}: {len(placed)} instances of {args.macro}, {len(rows)} signal pins each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
