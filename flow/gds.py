import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# the LEF files are given with full paths, because the technology file names them relative to the DEF
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# the cells read from LEF are emptied and filled from the kit's GDS; vias made from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# a copy keeps only the cells that the top instantiates
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)

errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name not in args.empty:
        print(f"error: {cell.name} has no layout")
        errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"error: {cell.name} is not placed")
        errors += 1
    if cell.is_empty() and cell.name in args.empty:
        print(f"note: {cell.name} is written as an empty cell, since the kit has no layout for it")
if errors:
    sys.exit(1)
output.write(args.out)
print(f"wrote {args.out}: {sum(1 for _ in output.each_cell())} cells")
