#!/usr/bin/env python3
import argparse
import collections
import itertools
import os
import re
import subprocess
import sys

# Cells are compared by function: size, threshold and the order of symmetric inputs may differ
# between two runs of synthesis without a change of logic.
FUNCTION = re.compile(r"^(.+?)x(?:\d|p)\w*_ASAP7_75t_\w+$")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)\d$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


def lef_directions(paths):
    directions = collections.defaultdict(dict)
    macro = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def db_name(token):
    # an escaped identifier keeps its brackets as part of the name, which the database escapes
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement == "endmodule":
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout"):
                self.declare(words)
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                left, right = statement[len("assign "):].split(" = ")
                self.aliases[self.net(left.strip())] = self.net(right.strip())
            else:
                self.instance(statement)

        # drivers and loads, through the aliases that write_verilog leaves
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.output_pins = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def declare(self, words):
        width = None
        names = words[1:]
        if names and names[0].startswith("["):
            width = names[0]
            names = names[1:]
        for name in " ".join(names).split(","):
            name = self.net(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = words[0]
            else:
                self.ports[name] = words[0]

    def net(self, token):
        token = token.strip()
        if re.fullmatch(r"\d+'[bh][01]", token):
            return "const" + token[-1]
        return db_name(token)

    def instance(self, statement):
        match = re.match(r"^(\S+) (\\\S+|\S+) \((.*)\)$", statement)
        if not match:
            raise SystemExit(f"eco_cones: cannot read '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)", connections):
            if value.startswith("{"):
                # a bus pin: the concatenation lists the highest bit first
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = self.net(bit)
            else:
                pins[pin] = self.net(value)
        self.cells[db_name(name)] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


class Signatures:
    def __init__(self, netlist, directions, intern):
        self.netlist = netlist
        self.directions = directions
        self.memo = {}
        self.intern = intern

    def key(self, value):
        return self.intern.setdefault(value, len(self.intern))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            inputs = self.inputs(current)
            pending = [item for item in inputs if item not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def inputs(self, net):
        kind, cell = self.leaf(net)
        if kind:
            return []
        master, pins = self.netlist.cells[cell]
        return [pins[pin] for pin in sorted(pins) if self.directions[master].get(pin) == "INPUT"]

    def leaf(self, net):
        if net.startswith("const"):
            return ("const", net[-1]), None
        if net in self.netlist.ports and self.netlist.ports[net] == "input":
            return ("port", net), None
        if net not in self.netlist.driver:
            return ("undriven", net), None
        cell, pin = self.netlist.driver[net]
        master = self.netlist.cells[cell][0]
        if master.startswith("TIEHI"):
            return ("const", "1"), None
        if master.startswith("TIELO"):
            return ("const", "0"), None
        if SEQUENTIAL.match(master) or not FUNCTION.match(master):
            return ("register", cell, pin), None
        return None, cell

    def compute(self, net):
        kind, cell = self.leaf(net)
        if kind:
            return self.key(kind)
        master, pins = self.netlist.cells[cell]
        function = FUNCTION.match(master).group(1)
        inputs = [(pin, self.memo[pins[pin]]) for pin in sorted(pins)
                  if self.directions[master].get(pin) == "INPUT"]
        if function == "BUF":
            return inputs[0][1]
        if SYMMETRIC.match(function):
            inputs = sorted(value for _, value in inputs)
        return self.key((function, tuple(inputs)))


def endpoints(netlist, directions):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if SEQUENTIAL.match(master) or not FUNCTION.match(master):
            for pin, net in pins.items():
                if directions[master].get(pin) == "INPUT":
                    points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = netlist.resolve(port)
    return points


def encode(name):
    return re.sub(r"[^A-Za-z0-9]", lambda match: f"_{ord(match.group()):02x}", name)


# the logic between registers, macros and ports as a module of its own: register outputs and input
# ports are its inputs, register inputs and output ports its outputs
def cut_netlist(netlist, directions, module, prefix, path):
    inputs = {}
    outputs = {}
    cells = []
    wires = {}

    def wire(net):
        if net.startswith("const"):
            return f"1'b{net[-1]}"
        return wires.setdefault(net, f"{prefix}{len(wires)}")

    for name, (master, pins) in netlist.cells.items():
        boundary = SEQUENTIAL.match(master) or not FUNCTION.match(master)
        for pin, net in pins.items():
            output = directions[master].get(pin) == "OUTPUT"
            if boundary and output:
                inputs[f"q_{encode(name)}_{encode(pin)}"] = wire(net)
            elif boundary:
                outputs[f"d_{encode(name)}_{encode(pin)}"] = wire(net)
        if master.startswith(("TIEHI", "TIELO")):
            value = "1'b1" if master.startswith("TIEHI") else "1'b0"
            for pin, net in pins.items():
                cells.append(f"  assign {wire(net)} = {value};")
        elif not boundary:
            connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
            cells.append(f"  {master} {prefix}c{len(cells)} ({connections});")
    for port, direction in netlist.ports.items():
        net = netlist.resolve(port)
        if direction == "input":
            inputs[f"p_{encode(port)}"] = wire(net)
        else:
            outputs[f"p_{encode(port)}"] = wire(net)

    with open(path, "w") as out:
        out.write(f"module {module} ({', '.join(sorted(inputs) + sorted(outputs))});\n")
        for name in sorted(inputs):
            out.write(f"  input {name};\n")
        for name in sorted(outputs):
            out.write(f"  output {name};\n")
        for net in wires.values():
            out.write(f"  wire {net};\n")
        for name, net in sorted(inputs.items()):
            out.write(f"  assign {net} = {name};\n")
        for name, net in sorted(outputs.items()):
            out.write(f"  assign {name} = {net};\n")
        out.write("\n".join(cells) + "\nendmodule\n")


# outputs of the cut logic that Yosys cannot prove equal in the two netlists
def unproven_endpoints(frozen, eco, directions, liberty, folder):
    os.makedirs(folder, exist_ok=True)
    cut_netlist(frozen, directions, "frozen", "f", f"{folder}/frozen_cut.v")
    cut_netlist(eco, directions, "eco", "e", f"{folder}/eco_cut.v")
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    script += [f"read_verilog {folder}/frozen_cut.v {folder}/eco_cut.v",
               "equiv_make frozen eco equiv", "hierarchy -top equiv", "flatten", "equiv_simple",
               f"tee -o {folder}/equiv_status.txt equiv_status"]
    with open(f"{folder}/equiv.ys", "w") as out:
        out.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{folder}/equiv.log", "-s", f"{folder}/equiv.ys"],
                            capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"eco_cones: the proof did not run, see {folder}/equiv.log")
    status = open(f"{folder}/equiv_status.txt").read()
    unproven = set(re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold ", status))
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not counts or int(counts.group(2)) != len(unproven):
        raise SystemExit(f"eco_cones: the proof result in {folder}/equiv_status.txt cannot be read")
    return unproven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="synthesised netlist of the frozen RTL")
    parser.add_argument("--routed", required=True, help="netlist of the frozen routed partition")
    parser.add_argument("--eco", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions for the proof")
    parser.add_argument("--work", required=True, help="folder for the proof")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    frozen = Netlist(args.frozen, directions)
    routed = Netlist(args.routed, directions)
    eco = Netlist(args.eco, directions)
    intern = {}
    frozen_sigs = Signatures(frozen, directions, intern)
    eco_sigs = Signatures(eco, directions, intern)

    # endpoints whose logic changed; the registers and macros must be the same in both netlists
    frozen_points = endpoints(frozen, directions)
    eco_points = endpoints(eco, directions)
    if set(frozen_points) != set(eco_points):
        missing = sorted(set(frozen_points) ^ set(eco_points))[:10]
        raise SystemExit(f"eco_cones: the registers or macros differ, for example {missing}")
    differing = [point for point in eco_points
                 if frozen_sigs.of(frozen_points[point]) != eco_sigs.of(eco_points[point])]
    unproven = unproven_endpoints(frozen, eco, directions, args.liberty, args.work)

    def encoded(point):
        return f"p_{encode(point[1])}" if point[0] == "port" else f"d_{encode(point[0])}_{encode(point[1])}"

    changed = sorted(point for point in differing if encoded(point) in unproven)

    # frozen nets by structure, kept where the routed partition still has a net of that name
    routed_nets = set(routed.driver) | set(routed.loads)
    known = {}
    for net in sorted(set(frozen.driver) | set(frozen.loads)):
        if net in routed_nets:
            known.setdefault(frozen_sigs.of(net), net)

    # register outputs of the routed partition, found by the cell's name and pin
    def routed_leaf(kind):
        if kind[0] == "port":
            return kind[1]
        if kind[0] != "register":
            raise SystemExit(f"eco_cones: a new cone reads {kind}, which the routed partition cannot give")
        cell, pin = kind[1], kind[2]
        if cell not in routed.cells or pin not in routed.cells[cell][1]:
            raise SystemExit(f"eco_cones: {cell}/{pin} is not in the routed partition")
        return routed.cells[cell][1][pin]

    # the new cones, down to frozen nets of the same function
    cells = {}
    mapped = {}
    constants = set()
    numbers = itertools.count()

    def build(net):
        if net in mapped:
            return mapped[net]
        signature = eco_sigs.of(net)
        kind, cell = eco_sigs.leaf(net)
        if signature in known and kind is None:
            mapped[net] = ("net", known[signature])
        elif kind and kind[0] == "const":
            constants.add(kind[1])
            mapped[net] = ("const", kind[1])
        elif kind:
            mapped[net] = ("net", routed_leaf(kind))
        else:
            master, pins = eco.cells[cell]
            if FUNCTION.match(master).group(1) == "BUF":
                source = [pins[pin] for pin in pins if directions[master].get(pin) == "INPUT"][0]
                mapped[net] = build(source)
                return mapped[net]
            name = f"eco_{next(numbers)}"
            mapped[net] = ("new", f"{name}_net")
            connections = {}
            for pin, source in pins.items():
                if directions[master].get(pin) == "INPUT":
                    connections[pin] = build(source)
                else:
                    connections[pin] = mapped[net]
            cells[name] = (master, connections, cell)
        return mapped[net]

    reconnect = []
    for point in changed:
        if point[0] == "port":
            raise SystemExit(f"eco_cones: output port {point[1]} changed, which the frozen pins cannot take")
        reconnect.append((point, build(eco_points[point])))

    # patch for the database: new cells with their pins, then the endpoints to move
    def tcl(target):
        return "{" + " ".join(target) + "}"

    with open(args.out, "w") as out:
        out.write(f"# written by flow/txf_sc/eco_cones.py from {args.frozen} and {args.eco}\n")
        out.write("set eco_cells {\n")
        for name, (master, connections, origin) in cells.items():
            pins = " ".join(f"{pin} {tcl(target)}" for pin, target in sorted(connections.items()))
            out.write(f"  {{{name} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for (cell, pin), target in reconnect:
            out.write(f"  {{{{{cell}}} {pin} {tcl(target)}}}\n")
        out.write("}\n")

    # report
    by_unit = collections.Counter(cell.split(".")[0] if "." in cell else "txf_sc" for (cell, _), _ in reconnect)
    masters = collections.Counter(FUNCTION.match(master).group(1) for master, _, _ in cells.values())
    reused = collections.Counter(target[0] for _, target in reconnect)
    with open(args.report, "w") as report:
        report.write(f"endpoints compared      {len(eco_points)}\n")
        report.write(f"unlike in structure     {len(differing)}\n")
        report.write(f"endpoints changed       {len(changed)}\n")
        for unit, count in sorted(by_unit.items()):
            report.write(f"  {unit:22}{count}\n")
        report.write(f"new cells               {len(cells)}\n")
        for function, count in sorted(masters.items()):
            report.write(f"  {function:22}{count}\n")
        report.write(f"endpoints on frozen nets {reused.get('net', 0)}\n")
        report.write(f"constants               {' '.join(sorted(constants)) or 'none'}\n")
        for (cell, pin), target in reconnect:
            report.write(f"  {cell}/{pin} <- {target[0]} {target[1]}\n")
    print(f"{len(changed)} of {len(eco_points)} endpoints changed, {len(cells)} new cells")


if __name__ == "__main__":
    # the new cones are built depth first
    sys.setrecursionlimit(100000)
    main()
