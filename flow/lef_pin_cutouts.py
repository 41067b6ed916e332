import re
import sys

lef_path, tech_lef_path = sys.argv[1:]

pitches = {}
layer = None
for line in open(tech_lef_path):
    words = line.split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        layer = words[1]
    elif words[:1] == ["PITCH"] and layer:
        pitches[layer] = float(words[1])

lines = open(lef_path).read().splitlines()
width = height = None
pins = {}
section = layer = None
for line in lines:
    words = line.replace(";", " ").split()
    if words[:1] == ["SIZE"]:
        width, height = float(words[1]), float(words[3])
    elif words[:1] == ["PIN"]:
        section = "pin"
    elif words[:1] == ["OBS"]:
        section = "obs"
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and section == "pin":
        pins.setdefault(layer, []).append([float(value) for value in words[1:5]])


def cover(layer):
    pitch = pitches.get(layer, 0.0)
    holes = [(max(0.0, x0 - pitch), max(0.0, y0 - pitch), min(width, x1 + pitch), min(height, y1 + pitch))
             for x0, y0, x1, y1 in pins.get(layer, [])]
    edges = sorted({0.0, height} | {y for hole in holes for y in (hole[1], hole[3])})
    rects = []
    for low, high in zip(edges, edges[1:]):
        blocked = sorted((x0, x1) for x0, y0, x1, y1 in holes if y0 <= low and y1 >= high)
        x = 0.0
        for x0, x1 in blocked + [(width, width)]:
            if x0 > x:
                rects.append((x, low, x0, high))
            x = max(x, x1)
    return rects


# write_abstract_lef -bloat_occupied_layers covers the pins with each layer's obstruction, which the
# top's router can't reach (DRT-0073), so every layer is rewritten as the outline less the pins
output = []
section = None
for line in lines:
    words = line.split()
    if words[:1] == ["OBS"]:
        section = "obs"
        output.append(line)
    elif section == "obs" and words[:1] == ["LAYER"]:
        layer = words[1]
        output.append(line)
        for x0, y0, x1, y1 in cover(layer):
            output.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    elif section == "obs" and words[:1] == ["RECT"]:
        continue
    else:
        if words[:1] == ["END"]:
            section = None
        output.append(line)

open(lef_path, "w").write("\n".join(output) + "\n")
