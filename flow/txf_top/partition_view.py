import sys

source, target, layer = sys.argv[1:]

# The partition's obstructions on its top layer are dropped from the copy that the top reads. The
# top's routing stage puts the same layer back as a block obstruction over each partition.
lines = open(source).read().splitlines()
output = []
section = None
skipping = False
dropped = 0
for line in lines:
    words = line.replace(";", " ").split()
    if words[:1] == ["OBS"]:
        section = "obs"
    elif words[:1] == ["END"] and section == "obs" and len(words) == 1:
        section = None
        skipping = False
    elif section == "obs" and words[:1] == ["LAYER"]:
        skipping = words[1] == layer
    if skipping and words[:1] == ["RECT"]:
        dropped += 1
    if not skipping:
        output.append(line)
if dropped == 0:
    sys.exit(f"error: {source} has no {layer} obstruction")
open(target, "w").write("\n".join(output) + "\n")
print(f"wrote {target}: {dropped} {layer} obstructions dropped")
