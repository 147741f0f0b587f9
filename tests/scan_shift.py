#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

FLOP_OUTPUT_DELAY_NS = 0.01                     # keeps zero-delay clock trees from racing the data
SCAN_PERIOD_NS = 10.0
CHECK_WINDOW = 256


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[{},]")


def expression_bits(expression, widths):
    bits = []
    for token in TOKEN.findall(expression):
        if token in "{},":
            continue
        if token.startswith("\\"):
            bits.append(token[1:])
        elif "'" in token:
            size, value = token.split("'")
            bits.extend(f"const_{value}" for _ in range(int(size)))
        else:
            token = re.sub(r"\s+", "", token)
            if "[" not in token and token in widths:
                msb, lsb = widths[token]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{token}[{i}]" for i in range(msb, lsb + step, step))
            else:
                bits.append(token)
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            module.ports = [port.strip() for port in match.group(2).split(",")]
            for statement in match.group(3).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                                       statement, re.S)
                if declaration:
                    for name in declaration.group(5).split(","):
                        name = name.strip().lstrip("\\")
                        if declaration.group(2):
                            module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                        if declaration.group(1) != "wire":
                            module.directions[name] = declaration.group(1)
                    continue
                if statement.startswith("assign"):
                    raise SystemExit(f"error: assign in {module.name} is not handled: {statement[:80]}")
                instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not instance:
                    raise SystemExit(f"error: statement not understood in {module.name}: {statement[:80]}")
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
                    pins[pin.group(1)] = expression_bits(pin.group(2), module.widths)
                module.instances.append(Instance(instance.group(1), instance.group(2).lstrip("\\"), pins))
            modules[module.name] = module
    return modules


# LIBERTY
BRACE = re.compile(r"[{}]")


def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for brace in BRACE.finditer(text, opening):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[opening + 1:brace.start()]
    raise SystemExit("error: unbalanced Liberty group")


def top_groups(body):
    groups = []
    position = 0
    header = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
    while True:
        match = header.search(body, position)
        if not match:
            return groups
        inner = group_body(body, match.start())
        groups.append((match.group(1), match.group(2).strip().strip('"'), inner))
        position = match.end() + len(inner) + 1


def attribute(body, name):
    nested = re.sub(r"\{[^{}]*\}", "", body)
    while "{" in nested:
        nested = re.sub(r"\{[^{}]*\}", "", nested)
    match = re.search(rf"\b{name}\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", nested)
    return match.group(1).strip('"') if match else None


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "1'b1", expression)
    return re.sub(r"(?<![\w'])0(?![\w'])", "1'b0", expression)


def cell_model(name, body):
    pins = {}
    for kind, argument, inner in top_groups(body):
        if kind == "pin":
            pins[argument] = (attribute(inner, "direction"),
                              attribute(inner, "function") or attribute(inner, "state_function"))
    ports = [pin for pin, (direction, _) in pins.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin][0]} {pin};")

    for kind, argument, inner in top_groups(body):
        if kind == "ff":
            state, complement = [part.strip() for part in argument.split(",")]
            clock = attribute(inner, "clocked_on")
            edge = "negedge" if clock.startswith("!") else "posedge"
            clock = clock.lstrip("!")
            next_state = verilog_expression(attribute(inner, "next_state"))
            clear = attribute(inner, "clear")
            preset = attribute(inner, "preset")
            lines.append(f"  reg {state};")
            lines.append(f"  wire {complement} = ~{state};")
            if clear or preset:
                inactive = "1'b0"
                lines.append(f"  wire clear_active = {verilog_expression(clear) if clear else inactive};")
                lines.append(f"  wire preset_active = {verilog_expression(preset) if preset else inactive};")
                lines.append(f"  always @({edge} {clock} or posedge clear_active or posedge preset_active)")
                lines.append("    if (clear_active) " + f"{state} <= #{FLOP_OUTPUT_DELAY_NS} 1'b0;")
                lines.append("    else if (preset_active) " + f"{state} <= #{FLOP_OUTPUT_DELAY_NS} 1'b1;")
                lines.append(f"    else {state} <= #{FLOP_OUTPUT_DELAY_NS} {next_state};")
            else:
                lines.append(f"  always @({edge} {clock}) {state} <= #{FLOP_OUTPUT_DELAY_NS} {next_state};")
        elif kind == "latch":
            state, complement = [part.strip() for part in argument.split(",")]
            enable = verilog_expression(attribute(inner, "enable"))
            data = verilog_expression(attribute(inner, "data_in"))
            lines.append(f"  reg {state};")
            lines.append(f"  wire {complement} = ~{state};")
            lines.append(f"  always @* if ({enable}) {state} <= #{FLOP_OUTPUT_DELAY_NS} {data};")
        elif kind == "statetable":
            if attribute(body, "clock_gating_integrated_cell") != "latch_posedge_precontrol" \
                    or argument.replace('"', "").split(",")[0].split() != ["CLK", "ENA", "SE"]:
                raise SystemExit(f"error: state table of {name} is not a known clock gate")
            lines.append("  reg IQ;")
            lines.append("  always @* if (~CLK) IQ = ENA | SE;")

    for pin in ports:
        direction, function = pins[pin]
        if direction == "output":
            if function is None:
                raise SystemExit(f"error: output {pin} of {name} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def read_cells(liberty_paths, names):
    models = {}
    pin_directions = {}
    for path in liberty_paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in names:
            if name in models:
                continue
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            body = group_body(text, start)
            models[name] = cell_model(name, body)
            pin_directions[name] = {argument: attribute(inner, "direction")
                                    for kind, argument, inner in top_groups(body) if kind == "pin"}
    missing = sorted(set(names) - set(models))
    if missing:
        raise SystemExit(f"error: no Liberty cell for {', '.join(missing)}")
    return models, pin_directions


# CHAIN TRACE
class Tracer:
    def __init__(self, modules, pin_directions):
        self.modules = modules
        self.pin_directions = pin_directions
        self.drivers = {}
        self.inside = {}

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    for index, net in enumerate(bits):
                        if self.pin_direction(instance.master, pin) == "output":
                            position = len(bits) - 1 - index
                            drivers[net] = (instance, pin if len(bits) == 1 else f"{pin}[{position}]")
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        return self.pin_directions.get(master, {}).get(pin)

    def connection(self, instance, pin):
        name, _, bit = pin.partition("[")
        bits = instance.pins.get(name)
        if not bits:
            raise SystemExit(f"error: pin {name} of {instance.name} is open")
        if not bit:
            return bits[0]
        return bits[len(bits) - 1 - int(bit.rstrip("]"))]

    def trace(self, module, net):
        """Walk back from net to an input port: (port, flops, latches, inversions)."""
        drivers = self.driver_map(module)
        flops = latches = inversions = 0
        visited = set()
        while True:
            if net in visited:
                raise SystemExit(f"error: loop at {net} in {module.name}")
            visited.add(net)
            if module.directions.get(net.split("[")[0]) == "input":
                return net, flops, latches, inversions
            if net not in drivers:
                raise SystemExit(f"error: chain in {module.name} ends at {net}, which has no driver")
            instance, pin = drivers[net]
            master = instance.master
            if master in self.modules:
                port, inner_flops, inner_latches, inner_inversions = self.trace_inside(master, pin)
                flops += inner_flops
                latches += inner_latches
                inversions += inner_inversions
                net = self.connection(instance, port)
            elif re.match(r"SDF[HL]x", master) and pin == "QN":
                flops += 1
                inversions += 1
                net = self.connection(instance, "SI")
            elif re.match(r"D[HL]Lx", master) and pin == "Q":
                latches += 1
                net = self.connection(instance, "D")
            elif re.match(r"(BUF|HB)", master):
                net = self.connection(instance, "A")
            elif re.match(r"(INV|CKINV)", master):
                inversions += 1
                net = self.connection(instance, "A")
            else:
                raise SystemExit(f"error: chain in {module.name} passes through {master} {instance.name}")

    def trace_inside(self, master, pin):
        if (master, pin) not in self.inside:
            self.inside[(master, pin)] = self.trace(self.modules[master], pin)
        return self.inside[(master, pin)]


# TESTBENCH
def testbench(module, chains, cycles, clock, settings):
    lines = [
        f"// Scan shift testbench of {module.name}, written from its placed netlist.",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int BITS[CHAINS] = '{{{', '.join(str(chain['bit']) for chain in chains)}}};",
        f"  localparam int LENGTHS[CHAINS] = '{{{', '.join(str(chain['flops']) for chain in chains)}}};",
        f"  localparam bit INVERTS[CHAINS] = '{{{', '.join(str(chain['inversions'] % 2) for chain in chains)}}};",
        "",
        "  // DUT PORTS",
    ]
    for port in module.ports:
        width = module.widths.get(port)
        packed = f" [{width[0]}:{width[1]}]" if width else ""
        if module.directions[port] == "output":
            lines.append(f"  wire{packed} {port};")
        elif port == clock:
            lines.append(f"  logic{packed} {port} = 1'b0;")
        elif port in settings:
            lines.append(f"  logic{packed} {port} = {settings[port]};")
        else:
            lines.append(f"  logic{packed} {port} = 'x;")
    lines += [
        "",
        f"  {module.name} dut (.*);",
        "",
        f"  always #{SCAN_PERIOD_NS / 2} {clock} = ~{clock};",
        "",
        "  // PATTERN",
        "  bit pattern[CHAINS][CYCLES];",
        "  int mismatches = 0;",
        "  int unknowns = 0;",
        "  int checked = 0;",
        "",
        "  initial begin",
        "    process::self().srandom(7);",
        "    foreach (pattern[chain, cycle]) pattern[chain][cycle] = 1'($urandom);",
        "",
        "    // SHIFT",
        "    // Inputs change and outputs are sampled on the falling edge, half a",
        "    // period from the capturing edge.",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) scan_in[BITS[chain]] = pattern[chain][cycle];",
        f"      @(posedge {clock});",
        f"      @(negedge {clock});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTHS[chain] - 1) begin",
        "          logic expected;",
        "          logic observed;",
        "          expected = pattern[chain][cycle - LENGTHS[chain] + 1] ^ INVERTS[chain];",
        "          observed = scan_out[BITS[chain]];",
        "          checked++;",
        "          if ($isunknown(observed)) begin",
        "            unknowns++;",
        "            if (unknowns <= 8) $display(\"unknown on scan_out[%0d] in shift cycle %0d\", BITS[chain], cycle);",
        "          end else if (observed !== expected) begin",
        "            mismatches++;",
        "            if (mismatches <= 8) $display(\"mismatch on scan_out[%0d] in shift cycle %0d: %b, expected %b\",",
        "                                          BITS[chain], cycle, observed, expected);",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    // RESULT",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"chain %0d: %0d flops, %s\", BITS[chain], LENGTHS[chain],",
        "               INVERTS[chain] ? \"inverting\" : \"non-inverting\");",
        "    if (mismatches == 0 && unknowns == 0 && checked > 0) begin",
        "      $display(\"SCAN SHIFT PASS: %0d chains, %0d shift cycles, %0d bits checked\", CHAINS, CYCLES, checked);",
        "    end else begin",
        "      $display(\"SCAN SHIFT FAIL: %0d mismatches and %0d unknown bits of %0d\", mismatches, unknowns, checked);",
        "      $error(\"scan shift failed\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench and cell models of a netlist.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--flavour", action="append", help="suffix of the cells to model (R, L or SL)")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--chains", required=True, help="scan port bits, such as 0-3 or 0-35")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--bench", required=True)
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"error: no module {arguments.top}")
    masters = {instance.master for module in modules.values() for instance in module.instances}
    library_cells = sorted(master for master in masters if re.search(r"_ASAP7_75t_(R|L|SL)$", master))
    models, pin_directions = read_cells(arguments.liberty, library_cells)
    flavours = arguments.flavour or ["R", "L", "SL"]
    models = {name: model for name, model in models.items() if name.rsplit("_", 1)[1] in flavours}

    # CHAINS
    first, _, last = arguments.chains.partition("-")
    tracer = Tracer(modules, pin_directions)
    top = modules[arguments.top]
    chains = []
    for bit in range(int(first), int(last or first) + 1):
        port, flops, latches, inversions = tracer.trace(top, f"scan_out[{bit}]")
        if port != f"scan_in[{bit}]":
            raise SystemExit(f"error: scan_out[{bit}] traces back to {port}")
        if flops == 0:
            raise SystemExit(f"error: chain {bit} holds no flop")
        chains.append({"bit": bit, "flops": flops, "latches": latches, "inversions": inversions})
        print(f"chain {bit}: {flops} flops, {latches} lockup latches, {inversions} inversions")

    # OUTPUT FILES
    Path(arguments.cells).write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(models.values()) + "\n")
    settings = dict(setting.split("=", 1) for setting in arguments.set)
    cycles = max(chain["flops"] for chain in chains) + CHECK_WINDOW
    Path(arguments.bench).write_text(testbench(top, chains, cycles, arguments.clock, settings))
    print(f"{len(models)} cell models, {cycles} shift cycles")


if __name__ == "__main__":
    sys.exit(main())
