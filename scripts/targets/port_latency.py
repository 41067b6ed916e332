import re
import sys
from collections import defaultdict

from database import load_block

path, limit = sys.argv[1], int(sys.argv[2])
block = load_block(path, "port latency")
partitions = {inst.getName(): re.sub(r"\\", "", inst.getName()) for inst in block.getInsts() if inst.getMaster().isBlock()}
if not partitions:
    print(f"FAIL  port latency: {path} holds no partition")
    sys.exit(2)
print(f"{block.getName()} from {path}")


def is_register(inst):
    return inst.getMaster().isSequential() and not inst.getMaster().isBlock()


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


# registers are entered only through D, and scan_in of a partition is left out, because the
# scan chains would otherwise join every register of the top
def fanout(net):
    registers, pins, seen, nets = set(), set(), set(), [net]
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if inst.getName() in partitions:
                if not pin.startswith("scan_"):
                    pins.add((partitions[inst.getName()], re.sub(r"\[\d+\]$", "", pin)))
            elif is_register(inst):
                if pin == "D":
                    registers.add(inst.getName())
            else:
                nets += outputs(inst)
    return registers, pins


def fanin(net):
    registers, ports, seen, nets = set(), set(), set(), [net]
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports |= {bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"}
        source = driver(net)
        if source is None:
            continue
        inst = source.getInst()
        if is_register(inst) or inst.getName() in partitions:
            registers.add(inst.getName())
        else:
            nets += [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    return registers, ports


# registers from which some partition input can be reached
feeding = set()
nets = [iterm.getNet() for name in partitions for iterm in block.findInst(name).getITerms()
        if iterm.isInputSignal() and iterm.getNet() is not None and not iterm.getMTerm().getName().startswith("scan_")]
while nets:
    registers, _ = fanin(nets.pop())
    for name in registers - feeding:
        inst = block.findInst(name)
        if name not in partitions and inst.findITerm("D") is not None and inst.findITerm("D").getNet() is not None:
            feeding.add(name)
            nets.append(inst.findITerm("D").getNet())

# register stages from each register to the partition pins, as (fewest, most)
stages = {}
active = set()
loops = set()


def stages_from(name):
    if name in stages:
        return stages[name]
    if name in active:
        loops.add(name)
        return {}
    active.add(name)
    reached = {}
    for net in outputs(block.findInst(name)):
        registers, pins = fanout(net)
        for pin in pins:
            reached[pin] = (1, 1)
        for successor in (registers & feeding) - {name}:
            for pin, (fewest, most) in stages_from(successor).items():
                low, high = reached.get(pin, (fewest + 1, most + 1))
                reached[pin] = (min(low, fewest + 1), max(high, most + 1))
    active.discard(name)
    stages[name] = reached
    return reached


# lane ports
lanes = defaultdict(dict)
lane_numbers = set()
for bterm in block.getBTerms():
    match = re.fullmatch(r"lane_(data|valid)\[(\d+)\]", bterm.getName())
    if not match or bterm.getNet() is None:
        continue
    lane = int(match[2]) // 128 if match[1] == "data" else int(match[2])
    lane_numbers.add(lane)
    registers, pins = fanout(bterm.getNet())
    reached = {pin: (0, 0) for pin in pins}
    for name in registers & feeding:
        for pin, (fewest, most) in stages_from(name).items():
            low, high = reached.get(pin, (fewest, most))
            reached[pin] = (min(low, fewest), max(high, most))
    for pin, (fewest, most) in reached.items():
        low, high = lanes[lane].get(pin, (fewest, most))
        lanes[lane][pin] = (min(low, fewest), max(high, most))

failures = 0
if loops:
    print(f"FAIL  port latency: register loops on the way to the partitions at {' '.join(sorted(loops)[:5])}")
    failures += 1

worst = 0
for lane in sorted(lanes):
    for group in sorted({group for _, group in lanes[lane]}):
        spans = [span for (partition, pin_group), span in lanes[lane].items() if pin_group == group]
        low, high = min(span[0] for span in spans), max(span[1] for span in spans)
        worst = max(worst, high)
        count = f"{low}" if low == high else f"{low} to {high}"
        print(f"  lane {lane}  {group:9} {count} registers, {len(spans)} partitions")

missing = [f"lane {lane} to {partition}" for lane in sorted(lane_numbers) for partition in sorted(partitions.values())
           if (partition, "in_data") not in lanes.get(lane, {})]
if not lane_numbers:
    print(f"FAIL  port latency: {path} has no lane_data or lane_valid port")
    failures += 1
elif missing:
    print(f"FAIL  port latency: no path from {', '.join(missing[:4])}" + (" and others" if len(missing) > 4 else ""))
    failures += 1
else:
    passed = worst <= limit
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  port latency: at most {worst} cycles from lane_data and lane_valid "
          f"to the partition pins, {len(lanes)} lanes and {len(partitions)} partitions, at most {limit}")

# superframe strobes, followed back from each partition pin through single registers to the
# source register that all partitions share
for strobe in ("sf_start", "sf_swap"):
    depths = {}
    sources = set()
    last_stages = set()
    for name, label in partitions.items():
        iterm = block.findInst(name).findITerm(strobe)
        net = iterm.getNet() if iterm is not None else None
        chain = []
        while net is not None and len(chain) <= 16:
            registers, ports = fanin(net)
            if len(registers) != 1 or ports:
                break
            chain.append(registers.pop())
            data = block.findInst(chain[-1]).findITerm("D")
            net = data.getNet() if data is not None else None
        if chain:
            depths[label] = len(chain) - 1
            sources.add(chain[-1])
            last_stages.add(chain[0])
    if len(depths) != len(partitions) or len(sources) != 1:
        print(f"FAIL  {strobe} depth: {len(depths)} of {len(partitions)} partitions reach one shared source register")
        failures += 1
        continue
    passed = len(set(depths.values())) == 1
    failures += not passed
    source = re.sub(r"\\", "", sources.pop())
    if passed:
        detail = f"{depths.popitem()[1]} registers after {source} in all {len(partitions)} partitions"
    else:
        detail = ", ".join(f"{label} {depth}" for label, depth in sorted(depths.items())) + f" registers after {source}"
    drivers = f"{len(last_stages)} register" + ("s" if len(last_stages) > 1 else "")
    print(f"{'PASS' if passed else 'FAIL'}  {strobe} depth: {detail}, {drivers} at the partition pins")

sys.exit(1 if failures else 0)
