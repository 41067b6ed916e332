import re
import sys
from pathlib import Path

import odb

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
PAIR_WIDTH = 28.7
CHANNEL = 12.0
REGFILE_SPAN = 58.0
NORTH_GAP = 2.0
CHAINS = 2
SIGNAL_LAYERS = {"txf_sc": ("M1", "M5"), "txf_top": ("M1", "M7")}
SUPPLY_LAYERS = {"txf_sc": {"M5"}, "txf_top": {"M8", "M9"}}

failures = 0


def report(name, passed, detail):
    global failures
    failures += not passed
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")


def settings(path):
    text = Path(path).read_text()
    values = dict(re.findall(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", text, re.M))
    values.update(re.findall(r"\b(\w+)=(\w+)", text))
    return values


def microns(box):
    return [value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def side_of(box):
    x0, y0, x1, y1 = microns(box)
    distances = {"west": x0 - die[0], "south": y0 - die[1], "east": die[2] - x1, "north": die[3] - y1}
    return min(distances, key=distances.get)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else 0


def level(name):
    return tech.findLayer(name).getRoutingLevel()


odb_path, config_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
tech = database.getTech()
block = database.getChip().getBlock()
design = block.getName()
units = block.getDbUnitsPerMicron()
die = microns(block.getDieArea())
core = microns(block.getCoreArea())
flow = settings(config_path)
pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
print(f"{design} from {odb_path}, settings from {config_path}")

# routing layers
lowest, highest = SIGNAL_LAYERS[design]
routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
names = {layer.getRoutingLevel(): layer.getName() for layer in routing}
low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
report("signal layers", level(lowest) <= low and high == level(highest),
       f"routing set to {names.get(low, low)}-{names.get(high, high)}, wanted {lowest}-{highest}")
pin_layers = {box.getTechLayer().getName() for bterm in pins for bpin in bterm.getBPins() for box in bpin.getBoxes()}
report("pin layers", all(level(name) <= level(highest) for name in pin_layers), f"signal pins on {' '.join(sorted(pin_layers))}")
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            supply_layers |= {box.getTechLayer().getName() for box in swire.getWires()
                              if not box.isVia() and box.getTechLayer().getType() == "ROUTING"}
top_supply = max(supply_layers, key=level, default="none")
report("supply layers", SUPPLY_LAYERS[design] <= supply_layers and top_supply in SUPPLY_LAYERS[design],
       f"grid on {' '.join(sorted(supply_layers, key=level))}, wanted up to {' '.join(sorted(SUPPLY_LAYERS[design]))}")

if design != "txf_sc":
    print(f"{failures} checks failed" if failures else "every check passed")
    sys.exit(1 if failures else 0)

# utilization
placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / units**2
core_area = (core[2] - core[0]) * (core[3] - core[1])
utilization = 100 * placed / core_area
report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
       f"{utilization:.1f}% of {core_area:.0f} um2, target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
setting = flow.get("SC_UTILIZATION", "none")
report("utilization setting", setting == f"{UTILIZATION:.0f}", f"SC_UTILIZATION = {setting}")

# keep-outs
blockages = [microns(blockage.getBBox()) for blockage in block.getBlockages()]
for inst in macros:
    x0, y0, x1, y1 = microns(inst.getBBox())
    halo = inst.getHalo()
    ring = [box for box in blockages if box[0] < x1 + 0.5 and box[2] > x0 - 0.5 and box[1] < y1 + 0.5 and box[3] > y0 - 0.5]
    detail = f"halo {microns(halo)}" if halo is not None else f"{len(ring)} placement blockages around it"
    report(f"keep-out {inst.getName()}", halo is not None or bool(ring), detail)
report("macros", len(macros) == 6, f"{len(macros)} placed, 4 regfiles and 2 parameter macros expected")

# pin sides
misplaced = []
for bterm in pins:
    expected = "south" if bterm.getName().startswith("sym_") else "north"
    boxes = [bpin.getBBox() for bpin in bterm.getBPins()]
    if not boxes or any(side_of(box) != expected for box in boxes):
        misplaced.append(bterm.getName())
report("pin sides", bool(pins) and not misplaced, f"{len(pins)} pins, sym_* south and the rest north"
       + (f", off side: {' '.join(misplaced[:8])}" if misplaced else ""))

symbols = sorted((bit(bterm.getName()), microns(bterm.getBBox())[0]) for bterm in pins if bterm.getName().startswith("sym_data"))
steps = [later[1] - earlier[1] for earlier, later in zip(symbols, symbols[1:])]
ordered = bool(steps) and (all(step > 0 for step in steps) or all(step < 0 for step in steps))
report("symbol order", ordered, f"{len(symbols)} sym_data pins, x monotonic in bit index")

# macro orientation
regfiles = {}
for inst in macros:
    if inst.getMaster().getName() != "fakeregfile_128x64":
        continue
    name = inst.getName()
    bank = re.search(r"bank\D?(\d)", name)
    half = re.search(r"high|low|half\D?\d", name)
    if not bank or not half:
        report(f"regfile {name}", False, "bank or half not found in the name")
        continue
    regfiles[bank[1], half[0]] = inst
    wanted = "MY" if bank[1] == "0" else "R0"
    x0, y0, x1, y1 = microns(inst.getBBox())
    upright = y1 - y0 > x1 - x0
    gap = core[3] - y1
    report(f"regfile {name}", inst.getOrient() == wanted and upright and gap <= NORTH_GAP,
           f"{inst.getOrient()} (bank {bank[1]} wants {wanted}), {'upright' if upright else 'lying'}, "
           f"top edge {gap:.2f} um below the core")

for half in sorted({half for _, half in regfiles}):
    west, east = regfiles.get(("0", half)), regfiles.get(("1", half))
    if west is None or east is None:
        report(f"pair {half}", False, "bank 0 or bank 1 missing")
        continue
    west_box, east_box = microns(west.getBBox()), microns(east.getBBox())
    channel = east_box[0] - west_box[2]
    width = east_box[2] - west_box[0]
    report(f"pair {half}", 0 < channel <= CHANNEL and width <= PAIR_WIDTH,
           f"bank 0 west of bank 1, channel {channel:.2f} um (at most {CHANNEL}), width {width:.2f} um (at most {PAIR_WIDTH})")
boxes = [microns(inst.getBBox()) for inst in regfiles.values()]
span = max((box[2] for box in boxes), default=0) - min((box[0] for box in boxes), default=0)
report("regfile span", len(regfiles) == 4 and span <= REGFILE_SPAN, f"{len(regfiles)} regfiles over {span:.2f} um (at most {REGFILE_SPAN})")
setting = flow.get("SC_CHANNEL", "none")
report("channel setting", re.fullmatch(r"[\d.]+", setting) is not None and float(setting) <= CHANNEL, f"SC_CHANNEL = {setting}")

# scan chains
# Each chain is followed from its scan_in pin through SI pins and the scan flops' outputs,
# passing buffers and inverters, to the scan_out pin of the same index.
scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SI") is not None}
plain_flops = sorted(inst.getName() for inst in block.getInsts() if re.match(r"DFF|DHL|DLL", inst.getMaster().getName()))
ports = {bterm.getName(): bterm for bterm in pins}
chained = set()
complete_chains = 0
for name in sorted(name for name in ports if name.startswith("scan_in")):
    end = name.replace("scan_in", "scan_out")
    net = ports[name].getNet()
    length = 0
    seen = set()
    while net is not None and net.getName() not in seen and not any(bterm.getName() == end for bterm in net.getBTerms()):
        seen.add(net.getName())
        sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        step = [iterm for iterm in sinks if iterm.getMTerm().getName() == "SI"]
        step = step or [iterm for iterm in sinks if re.match(r"BUF|INV|HB", iterm.getInst().getMaster().getName())]
        if len(step) != 1:
            net = None
            break
        inst = step[0].getInst()
        if step[0].getMTerm().getName() == "SI":
            chained.add(inst.getName())
            length += 1
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        net = outputs[0] if outputs else None
    complete = net is not None and any(bterm.getName() == end for bterm in net.getBTerms())
    complete_chains += complete
    report(f"chain {name}", complete and length > 0, f"{length} scan flops, " + (f"ends at {end}" if complete else "broken"))
report("chains", complete_chains == CHAINS, f"{complete_chains} complete, {CHAINS} wanted")
setting = flow.get("SCAN_CHAINS", "none")
report("chain setting", setting == str(CHAINS), f"SCAN_CHAINS = {setting}")
unchained = sorted(scan_flops - chained)
report("scan flops on chains", bool(scan_flops) and not unchained,
       f"{len(chained)} of {len(scan_flops)}" + (f", off chain: {' '.join(unchained[:5])}" if unchained else ""))
report("flops without scan", not plain_flops, f"{len(plain_flops)}" + (f": {' '.join(plain_flops[:5])}" if plain_flops else ""))

print(f"{failures} checks failed" if failures else "every check passed")
sys.exit(1 if failures else 0)
