#!/usr/bin/env python3
"""Finds the logic that a changed RTL adds to a released netlist.

Both synthesized netlists are flat and keep the register names, while gate and
net names differ. The registers whose data input changed come from the
equivalence checker. The new fan-in cone of each is copied down to registers,
macros, ports and constants, or to the first net whose structural signature
the released netlist also has. Such a net is looked up by name in the routed
database's netlist, where the layout flow kept the synthesized names.
"""

import argparse
import collections
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|bms_lane)")
TIE = re.compile(r"^TIE(HI|LO)")
TRANSPARENT = re.compile(r"^(BUF|HB\d)")
SIZE = re.compile(r"(xp\d+|x\d+p\d+|x\d+f?)_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:]")


class Netlist:
    def __init__(self):
        self.ports = {}                    # bit name -> direction
        self.cells = {}                    # instance -> (master, {pin: net})
        self.outputs = {}                  # instance -> its output pins
        self.driver = {}                   # net -> (instance, pin)
        self.loads = collections.defaultdict(list)


def bit_names(name, width_range):
    if width_range is None:
        return [name]
    high, low = width_range
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_lef_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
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
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def parse(path, directions):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    widths = {}
    position = 0

    def name_at(index):
        token = tokens[index]
        return token[1:] if token.startswith("\\") else token

    def read_range(index):
        high = int(tokens[index + 1])
        low = int(tokens[index + 3])
        return (high, low), index + 5

    def read_net(index):
        token = tokens[index]
        if token == "{":
            nets = []
            index += 1
            while tokens[index] != "}":
                bits, index = read_net(index)
                nets.extend(bits)
                if tokens[index] == ",":
                    index += 1
            return nets, index + 1
        if "'" in token:
            size, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16}[value[0]]))[2:]
            digits = digits.zfill(int(size))[-int(size):]
            return [f"const{digit}" for digit in digits], index + 1
        name = name_at(index)
        index += 1
        if index < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
            return [f"{name}[{tokens[index + 1]}]"], index + 3
        if not token.startswith("\\") and name in widths:
            return bit_names(name, widths[name]), index
        return [name], index

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule"):
            position += 1
            while token == "module" and tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width_range = None
            if tokens[position] == "[":
                width_range, position = read_range(position)
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_at(position)
                    widths[name] = width_range
                    if token != "wire":
                        for bit in bit_names(name, width_range):
                            netlist.ports[bit] = token
                position += 1
            position += 1
            continue
        if token == "assign":
            raise SystemExit(f"{path}: assign statements are not expected in a mapped netlist")
        master = token
        instance = name_at(position + 1)
        position += 2
        if tokens[position] != "(":
            raise SystemExit(f"{path}: cannot read the statement of {master} {instance}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise SystemExit(f"{path}: {instance} has a connection by order")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            nets, position = read_net(position)
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    pins[f"{pin}[{bit}]"] = net
        position += 2
        netlist.cells[instance] = (master, pins)
        netlist.outputs[instance] = set()
        cell_directions = directions.get(master)
        if cell_directions is None:
            raise SystemExit(f"{path}: no pin directions for cell {master}")
        for pin, net in pins.items():
            direction = cell_directions.get(pin, cell_directions.get(pin.split("[")[0]))
            if direction is None:
                raise SystemExit(f"{path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                netlist.driver[net] = (instance, pin)
                netlist.outputs[instance].add(pin)
            else:
                netlist.loads[net].append((instance, pin))
    return netlist


def function(master):
    return SIZE.sub("", master)


def signatures(netlist):
    """Structural signature of every net, by its driving cells."""
    result = {}
    expanding = set()

    def leaf(net):
        if net.startswith("const"):
            return f"const:{net[-1]}"
        if net in netlist.ports and net not in netlist.driver:
            return f"port:{net}"
        if net not in netlist.driver:
            return f"undriven:{net}"
        instance, pin = netlist.driver[net]
        master, _ = netlist.cells[instance]
        if SEQUENTIAL.match(master):
            return f"reg:{instance}:{pin}"
        if TIE.match(master):
            return f"const:{1 if 'HI' in master else 0}"
        return None

    for start in list(netlist.driver) + list(netlist.loads):
        if start in result:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in result:
                stack.pop()
                continue
            known = leaf(net)
            if known is not None:
                result[net] = known
                stack.pop()
                continue
            instance, pin = netlist.driver[net]
            master, pins = netlist.cells[instance]
            inputs = sorted((name, other) for name, other in pins.items() if name not in netlist.outputs[instance])
            missing = [other for _, other in inputs if other not in result]
            if missing:
                if net in expanding:
                    raise SystemExit(f"combinational loop through net {net}")
                expanding.add(net)
                stack.extend(missing)
                continue
            if TRANSPARENT.match(function(master)):
                result[net] = result[inputs[0][1]]
            else:
                body = function(master) + "." + pin + "(" + ",".join(f"{name}={result[other]}" for name, other in inputs) + ")"
                result[net] = hashlib.sha1(body.encode()).hexdigest()
            stack.pop()
    return result


def endpoints(netlist):
    """Inputs of registers, macros and clock gates, and the output ports."""
    points = {}
    for instance, (master, pins) in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in pins.items():
            if pin in netlist.outputs[instance]:
                continue
            points[(instance, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("", port)] = port
    return points


def database_name(name):
    """A synthesized name as the layout database spells it."""
    if "[" in name and ("." in name or "$" in name):
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def read_points(path, netlist):
    points = []
    data_pins = {instance for (instance, pin) in endpoints(netlist) if pin == "D"}
    for line in open(path):
        name = line.strip()
        if not name:
            continue
        register, _, kind = name.rpartition(":")
        if kind != "data" or register not in data_pins:
            raise SystemExit(f"{name}: only the data input of a register is patched here")
        points.append((register, "D"))
    if not points:
        raise SystemExit(f"{path} names no changed register")
    return points


def write_patch(args, released, changed, routed, points):
    """The new fan-in of each changed register, as cells and nets of the routed database."""
    released_signature = signatures(released)
    changed_signature = signatures(changed)
    changed_points = endpoints(changed)

    # A released net can serve where its signature matches, if the routed
    # database still has it under its name with the same driver.
    by_signature = {}
    for net, signature in released_signature.items():
        if net in released.driver or net in released.ports:
            by_signature.setdefault(signature, net)

    # The layout flow rebuilds some logic under the old names, so a net is
    # reused only where its structure in the routed netlist is still that of
    # synthesis.
    routed_signature = signatures(routed)

    def routed_net(released_net):
        if released_net in released.ports and released_net not in released.driver:
            return released_net if released_net in routed.ports else None
        if released_net not in routed.driver or routed.driver[released_net] != released.driver[released_net]:
            return None
        if routed_signature.get(released_net) != released_signature[released_net]:
            return None
        return released_net

    def routed_leaf(signature):
        kind, _, rest = signature.partition(":")
        if kind == "reg":
            instance, pin = rest.rsplit(":", 1)
            if instance not in routed.cells or pin not in routed.cells[instance][1]:
                raise SystemExit(f"{instance}/{pin} is not in the routed netlist")
            return routed.cells[instance][1][pin]
        if kind == "port":
            if rest not in routed.ports:
                raise SystemExit(f"port {rest} is not in the routed netlist")
            return rest
        if kind == "undriven":
            raise SystemExit(f"net {rest} has no driver")
        return None

    new_cells = {}
    new_nets = {}
    reused = set()
    constants = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    def net_for(net):
        if net in new_nets:
            return new_nets[net]
        signature = changed_signature[net]
        if signature.startswith("const:"):
            value = signature[-1]
            if value not in constants:
                wire = new_name("net")
                pin = "H" if value == "1" else "L"
                new_cells[new_name("tie")] = ("TIEHIx1_ASAP7_75t_R" if value == "1" else "TIELOx1_ASAP7_75t_R", {pin: wire})
                constants[value] = wire
            new_nets[net] = constants[value]
            return constants[value]
        leaf = routed_leaf(signature)
        if leaf is not None:
            new_nets[net] = leaf
            return leaf
        if signature in by_signature:
            found = routed_net(by_signature[signature])
            if found is not None:
                reused.add(found)
                new_nets[net] = found
                return found
        instance, _ = changed.driver[net]
        master, pins = changed.cells[instance]
        connections = {}
        for pin in changed.outputs[instance]:
            wire = new_name("net")
            new_nets[pins[pin]] = wire
            connections[pin] = wire
        new_cells[new_name("cell")] = (master, connections)
        for pin, other in pins.items():
            if pin not in changed.outputs[instance]:
                connections[pin] = net_for(other)
        return new_nets[net]

    sys.setrecursionlimit(100000)
    rewires = []
    for instance, pin in points:
        if instance not in routed.cells:
            raise SystemExit(f"register {instance} is not in the routed netlist")
        rewires.append((instance, pin, net_for(changed_points[(instance, pin)])))

    with open(args.patch, "w") as patch:
        for cell, (master, _) in new_cells.items():
            patch.write(f"cell {cell} {master}\n")
        for cell, (_, connections) in new_cells.items():
            for pin, net in sorted(connections.items()):
                patch.write(f"pin {cell} {pin} {database_name(net)}\n")
        for instance, pin, net in rewires:
            patch.write(f"endpoint {database_name(instance)} {pin} {database_name(net)}\n")

    masters = collections.Counter(master for master, _ in new_cells.values())
    with open(args.report, "w") as report:
        report.write(f"changed registers {len(points)}\n")
        for instance, pin in points:
            report.write(f"  {instance}/{pin}\n")
        report.write(f"new cells {len(new_cells)}, released nets reused {len(reused)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], help="LEF files that give the pin directions")
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--points", required=True, help="changed compare points, one a line")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--prefix", default="eco_", help="prefix of the new cell and net names")
    parser.add_argument("--patch", required=True, help="patch for the database")
    parser.add_argument("--report", required=True, help="summary of the patch")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    released = parse(args.released, directions)
    changed = parse(args.changed, directions)
    points = read_points(args.points, changed)
    registers_before = {name for name, (master, _) in released.cells.items() if SEQUENTIAL.match(master)}
    registers_after = {name for name, (master, _) in changed.cells.items() if SEQUENTIAL.match(master)}
    if registers_before != registers_after:
        raise SystemExit("the change adds or removes registers, which this ECO does not place")
    write_patch(args, released, changed, parse(args.routed, directions), points)


if __name__ == "__main__":
    main()
