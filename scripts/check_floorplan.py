import re
import sys
from collections import defaultdict
from pathlib import Path

# The specification's 53% is the routed partition's figure; the tree, hold buffers and repair add
# about 8.5% of area, so the placed partition holds 49% +- 2 (review finding R16).
UTILIZATION = 49.0
UTILIZATION_TOLERANCE = 2.0
DIE_AREA = (6010.0, 6480.0)
DIE_HEIGHT = 74.0
PAIR_WIDTH = 28.7
CHANNEL = 12.0
REGFILE_SPAN = 60.0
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


BROADCAST_PINS = re.compile(r"^(cfg_sel|cfg_write|cfg_addr|cfg_wdata|sf_start|sf_swap|rst_core_n)$")
BROADCAST_BITS = 40
NUM_SC = 8
NORTH_BAND = 21.0
MIDDLE_REACH = 30.0
TOP_FREE_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER_MASTERS = re.compile(r"^(BUF|INV|HB)")
# the partitions' own stage registers, named after the signals that they hold
PIN_STAGE = re.compile(r"^g_sc\\?\[\d+\\?\]\.pin_")


def check_broadcast_copies(stages):
    """stages: partition index -> set of the registers that drive its broadcast pins"""
    owners = defaultdict(set)
    for index, registers in stages.items():
        for register in registers:
            owners[register].add(index)
    shared = sorted(name for name, indices in owners.items() if len(indices) > 1)
    counts = [len(stages.get(index, ())) for index in range(NUM_SC)]
    report("broadcast copies", not shared and all(count >= BROADCAST_BITS for count in counts),
           f"own stage registers per partition {counts}, at least {BROADCAST_BITS} wanted"
           + (f"; {len(shared)} registers drive several partitions, e.g. {shared[0]}" if shared else ""))


def check_netlist(path):
    """the top's synthesized netlist: every partition's broadcast pins come from its own stage"""
    text = Path(path).read_text()
    drivers = {}
    cells = {}
    for master, name, body in re.findall(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: re.findall(r"\\\S+|[\w$]+(?:\[\d+\])?", net) for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)}
        cells[name] = (master, pins)
        for pin in ("Y", "Q", "QN", "H", "L"):
            for net in pins.get(pin, []):
                drivers[net] = name

    def register_of(net):
        for _ in range(8):
            name = drivers.get(net)
            if name is None:
                return None
            master, pins = cells[name]
            if not REPEATER_MASTERS.match(master):
                return name if "D" in pins else None
            net = (pins.get("A") or [None])[0]
        return None

    stages = defaultdict(set)
    for name, (master, pins) in cells.items():
        match = re.search(r"g_sc\[(\d+)\]\.u_sc$", name)
        if master != "txf_sc" or not match:
            continue
        for pin, nets in pins.items():
            if BROADCAST_PINS.match(pin):
                stages[int(match[1])] |= {register for register in map(register_of, nets) if register}
    print(f"txf_top netlist {path}")
    check_broadcast_copies(stages)


def check_top_placement(block):
    """the placed top: copies above their partitions, the middle stage at the middle, channels and south band"""
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "txf_sc"),
                        key=lambda inst: int(re.search(r"(\d+)\D*$", inst.getName())[1]))
    boxes = [microns(inst.getBBox()) for inst in partitions]
    band = core[3] - boxes[0][3]
    report("north band", band >= NORTH_BAND, f"{band:.2f} um above the partitions, at least {NORTH_BAND}")
    half_channel = (boxes[1][0] - boxes[0][2]) / 2 if len(boxes) > 1 else 0.0

    def register_of(net):
        for _ in range(8):
            if net is None:
                return None
            driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if driver is None:
                return None
            if not REPEATER_MASTERS.match(driver.getMaster().getName()):
                return driver if driver.findITerm("D") is not None else None
            net = driver.findITerm("A").getNet()
        return None

    stages = defaultdict(set)
    misplaced = []
    middle = set()
    for index, inst in enumerate(partitions):
        x0, _, x1, y1 = boxes[index]
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or not BROADCAST_PINS.match(re.sub(r"\[\d+\]$", "", iterm.getMTerm().getName())):
                continue
            register = register_of(iterm.getNet())
            if register is None:
                continue
            stages[index].add(register.getName())
            rx0, ry0, rx1, _ = microns(register.getBBox())
            if not (x0 - half_channel <= rx0 and rx1 <= x1 + half_channel and ry0 >= y1):
                misplaced.append(register.getName())
            source = register_of(register.findITerm("D").getNet())
            if source is not None:
                middle.add(source)
    # the slot-map write enable reaches the slice only, through its partition's stage
    for inst in block.getInsts():
        if PIN_STAGE.match(inst.getName()) and inst.findITerm("D") is not None:
            source = register_of(inst.findITerm("D").getNet())
            if source is not None:
                middle.add(source)
    check_broadcast_copies(stages)
    report("broadcast stages above their partitions", not misplaced,
           f"{sum(map(len, stages.values())) - len(misplaced)} in the band over their own partition"
           + (f", {len(misplaced)} elsewhere, e.g. {misplaced[0]}" if misplaced else ""))
    centre = (boxes[0][0] + boxes[-1][2]) / 2
    far = [inst.getName() for inst in middle if abs(microns(inst.getBBox())[0] - centre) > MIDDLE_REACH
           or microns(inst.getBBox())[1] < boxes[0][3]]
    report("broadcast middle stage", len(middle) >= BROADCAST_BITS + NUM_SC and not far,
           f"{len(middle)} registers, {len(middle) - len(far)} within {MIDDLE_REACH} um of the middle ({centre:.1f} um) in the band"
           + (f", e.g. {far[0]} away" if far else ""))

    output_buffers = set()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if bterm.getName().startswith("sym_") and net is not None:
            output_buffers |= {iterm.getInst().getName() for iterm in net.getITerms() if iterm.isOutputSignal()}
    in_channels, in_south = [], []
    south_top = boxes[0][1]
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock() or TOP_FREE_MASTERS.match(master):
            continue
        x0, y0, x1, y1 = microns(inst.getBBox())
        if y1 <= south_top + 1e-3 and x0 >= boxes[0][0] - half_channel:
            if inst.getName() not in output_buffers:
                in_south.append(inst.getName())
        elif y0 < boxes[0][3] - 1e-3 and x0 >= boxes[0][2]:
            if not REPEATER_MASTERS.match(master):
                in_channels.append(f"{inst.getName()} ({master})")
    report("channels", not in_channels, "only repeaters and clock buffers between the partitions"
           + (f"; {len(in_channels)} other cells, e.g. {in_channels[0]}" if in_channels else ""))
    report("south band", not in_south, f"only the {len(output_buffers)} output buffers"
           + (f"; {len(in_south)} other cells, e.g. {in_south[0]}" if in_south else ""))


odb_path, config_path = sys.argv[1], sys.argv[2]
if odb_path.endswith(".v"):
    check_netlist(odb_path)
    print(f"{failures} checks failed" if failures else "every check passed")
    sys.exit(1 if failures else 0)

import odb  # noqa: E402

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
    if any(inst.getMaster().getName() == "txf_sc" and inst.isPlaced() for inst in macros):
        check_top_placement(block)
    print(f"{failures} checks failed" if failures else "every check passed")
    sys.exit(1 if failures else 0)

# utilization
placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / units**2
core_area = (core[2] - core[0]) * (core[3] - core[1])
utilization = 100 * placed / core_area
report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
       f"{utilization:.1f}% of {core_area:.0f} um2, target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")
setting = flow.get("SC_UTILIZATION", "none")
report("utilization setting", setting == "48", f"SC_UTILIZATION = {setting}, 48 sizes the routed core at 53%")
die_area = (die[2] - die[0]) * (die[3] - die[1])
report("die area", DIE_AREA[0] <= die_area <= DIE_AREA[1] and abs(die[3] - die[1] - DIE_HEIGHT) < 0.3,
       f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um = {die_area:.0f} um2, wanted {DIE_AREA[0]:.0f} to {DIE_AREA[1]:.0f} at {DIE_HEIGHT} um tall")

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
