import sys

from database import load_block, microns

path, limit = sys.argv[1], float(sys.argv[2])
block = load_block(path, "plain channels")
units = block.getDbUnitsPerMicron()
core = microns(block.getCoreArea(), units)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [microns(inst.getBBox(), units) for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE")]
if not macros or not cells:
    print(f"FAIL  plain channels: {path} has {len(macros)} macros and {len(cells)} standard cells")
    sys.exit(2)


def holds_cells(box):
    x0, y0, x1, y1 = box
    return any(cell[0] < x1 and cell[2] > x0 and cell[1] < y1 and cell[3] > y0 for cell in cells)


def around(first, second):
    return [min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3])]


# macros that no standard cell separates (keep-out seams) count as one block
blocks = [([inst.getName().replace("\\", "")], microns(inst.getBBox(), units)) for inst in macros]
merged = True
while merged:
    merged = False
    for i in range(len(blocks)):
        for j in range(i + 1, len(blocks)):
            box = around(blocks[i][1], blocks[j][1])
            if not holds_cells(box):
                blocks[i] = (blocks[i][0] + blocks[j][0], box)
                del blocks[j]
                merged = True
                break
        if merged:
            break

print(f"{block.getName()} from {path}: {len(macros)} macros in {len(blocks)} blocks")

# each side of a block looks outward, and the part of its span that meets another block first
# forms a gap with that block, and the rest a gap with the core edge
gaps = {}
for names, box in blocks:
    for axis, low_side in ((0, True), (0, False), (1, True), (1, False)):
        across = 1 - axis
        edge = box[axis] if low_side else box[axis + 2]
        facing = []
        for other_names, other in blocks:
            if other is box:
                continue
            distance = edge - other[axis + 2] if low_side else other[axis] - edge
            start, end = max(box[across], other[across]), min(box[across + 2], other[across + 2])
            if distance >= 0 and end > start:
                facing.append((distance, start, end, " ".join(other_names)))
        core_edge = core[axis] if low_side else core[axis + 2]
        facing.append((abs(edge - core_edge), box[across], box[across + 2], "core edge"))

        open_spans = [(box[across], box[across + 2])]
        for distance, start, end, name in sorted(facing):
            remaining = []
            for low, high in open_spans:
                seen_low, seen_high = max(low, start), min(high, end)
                if seen_high > seen_low:
                    outer = edge - distance if low_side else edge + distance
                    span = [0.0] * 4
                    span[axis], span[axis + 2] = sorted((edge, outer))
                    span[across], span[across + 2] = seen_low, seen_high
                    gaps.setdefault(tuple(round(value, 3) for value in span),
                                    (" ".join(names), name, distance, seen_high - seen_low, span))
                    remaining += [part for part in ((low, seen_low), (seen_high, high)) if part[1] > part[0]]
                else:
                    remaining.append((low, high))
            open_spans = remaining

# a gap is a channel when it holds cells and runs at least as long as it is wide
channels = 0
widest = 0.0
for first, second, width, length, span in sorted(gaps.values(), key=lambda gap: (-gap[2], gap[0])):
    if width <= 0 or not holds_cells(span):
        kind = "keep-out"
    elif length >= width:
        kind = "channel"
        channels += 1
        widest = max(widest, width)
    else:
        kind = "open area"
    print(f"  {kind:9}  {width:6.2f} um wide, {length:6.2f} um long  {first} | {second}")

if channels == 0:
    print(f"FAIL  plain channels: none found between {len(macros)} macros in {path}")
    sys.exit(2)
passed = widest <= limit
print(f"{'PASS' if passed else 'FAIL'}  plain channels: {channels}, widest {widest:.2f} um, at most {limit:g} um")
sys.exit(0 if passed else 1)
