#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
LOCKUP = re.compile(r"^DLLx\d")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")


def read_settings(paths):
    """Variables of cfg.tcl files sourced in turn, as Tcl itself sets them."""
    dump = ("".join(f"source {{{Path(path).resolve()}}}\n" for path in paths) +
            "foreach name [lsort [info vars]] {\n"
            "  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive}} continue\n"
            "  puts [list $name [string map {\\n { }} [set $name]]]\n"
            "}\n")
    result = subprocess.run(["tclsh"], input=dump, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, value = tcl_list(line)[:2] if len(tcl_list(line)) > 1 else (tcl_list(line)[0], "")
        settings[name] = value
    return settings


def tcl_list(text):
    """Split a Tcl list with braces into a Python list of strings."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "units": 1000.0}
    section = None
    statement = ""
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if not stripped:
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = [value / design["units"] for value in numbers[:4]]
            elif words[0] == "ROW":
                origin_x, origin_y = float(words[3]), float(words[4])
                count_x, step_x = int(words[7]), float(words[11])
                design["rows"].append((origin_x, origin_y, count_x * step_x))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        parse_statement(design, section, statement.strip())
        statement = ""
    return design


def parse_statement(design, section, statement):
    units = design["units"]
    if section == "COMPONENTS":
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        design["components"][words[1]] = {"master": words[2], "place": location}
    elif section == "PINS":
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYER (\w+) ", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        special = "+ USE POWER" in statement or "+ USE GROUND" in statement
        design["pins"][name] = {
            "layers": layers,
            "place": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "supply": special,
        }
    elif section == "NETS":
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)


def value_of(expression, geometry):
    """Evaluate a Tcl expression of the outline, such as {0.02 * $die_width}."""
    python = re.sub(r"\$(\w+)", lambda match: repr(geometry[match.group(1)]), expression)
    return float(eval(python, {"__builtins__": {}}, {"max": max, "min": min}))


def port_match(name, pattern):
    """Match as the timer's get_ports does: brackets are literal, * and ? wild."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def layer_index(layer):
    return LAYER_ORDER.index(layer)


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)


def check_outline(check, design, settings, geometry, sizes, classes):
    row_area = sum((length / design["units"]) * 0.27 for _, _, length in design["rows"])
    cell_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith("FILLER"):
            continue
        if master in sizes and not classes.get(master, "").startswith("BLOCK"):
            width, height = sizes[master]
            cell_area += width * height
    if row_area <= 0:
        check.fail("the design has no placement rows")
        return
    utilization = cell_area / row_area
    limit = float(settings["check_utilization_max"])
    check.note(f"utilization {100 * utilization:.1f}% of the rows (limit {100 * limit:.0f}%)")
    if utilization > limit:
        check.fail(f"utilization {100 * utilization:.1f}% is over {100 * limit:.0f}%")
    if "core_aspect" in settings:
        aspect = geometry["die_width"] / geometry["die_height"]
        target = float(settings["core_aspect"])
        check.note(f"outline {geometry['die_width']:.3f} x {geometry['die_height']:.3f} um, aspect {aspect:.2f}")
        if abs(aspect - target) > 0.1 * target:
            check.fail(f"aspect {aspect:.2f} is not near {target}")


def check_keep_outs(check, design, settings, sizes, classes):
    halo_x, halo_y = (float(value) for value in settings["macro_halo"].split())
    boxes = []
    for name, component in design["components"].items():
        master = component["master"]
        if classes.get(master, "").startswith("BLOCK") and component["place"]:
            x, y, orientation = component["place"]
            width, height = sizes[master]
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes.append((name, x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    intruders = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes or classes.get(master, "").startswith("BLOCK") or not component["place"]:
            continue
        x, y, _ = component["place"]
        width, height = sizes[master]
        for macro, left, bottom, right, top in boxes:
            if x < right - 1e-6 and x + width > left + 1e-6 and y < top - 1e-6 and y + height > bottom + 1e-6:
                intruders += 1
                if intruders <= 5:
                    check.fail(f"cell {name} lies in the keep-out of {macro}")
    check.note(f"{len(boxes)} macros, {intruders} cells in their keep-outs")


def check_pins(check, design, settings, geometry):
    die_width, die_height = geometry["die_width"], geometry["die_height"]
    top_layer = settings["limit_top_layer"]
    placed = {}
    for name, pin in design["pins"].items():
        if pin["supply"]:
            highest = max(pin["layers"], key=layer_index, default=None)
            if highest != settings["limit_supply_layer"]:
                check.fail(f"supply pin {name} reaches {highest}, not {settings['limit_supply_layer']}")
            continue
        if not pin["place"]:
            check.fail(f"pin {name} is not placed")
            continue
        if any(layer_index(layer) > layer_index(top_layer) for layer in pin["layers"]):
            check.fail(f"pin {name} is on {pin['layers']}, above {top_layer}")
        x, y = pin["place"]
        tolerance = 0.5
        if abs(y - die_height) < tolerance:
            placed[name] = ("top", x)
        elif abs(y) < tolerance:
            placed[name] = ("bottom", x)
        elif abs(x) < tolerance:
            placed[name] = ("left", y)
        elif abs(x - die_width) < tolerance:
            placed[name] = ("right", y)
        else:
            check.fail(f"pin {name} is not on the die edge")
    claimed = set()
    for region in tcl_list(settings["pin_regions"]):
        patterns, edge, begin, end = tcl_list(region)
        low, high = value_of(begin, geometry), value_of(end, geometry)
        matched = 0
        for name, (side, position) in placed.items():
            port = name.split("[")[0]
            if not any(port_match(name, pattern) or port_match(port, pattern)
                       for pattern in tcl_list(patterns)):
                continue
            matched += 1
            claimed.add(name)
            if side != edge or not low - 1.0 <= position <= high + 1.0:
                check.fail(f"pin {name} is at {side} {position:.2f}, outside {edge} {low:.2f}-{high:.2f}")
        if matched == 0:
            check.fail(f"pin region {patterns} matches no pin")
    for name in sorted(set(placed) - claimed):
        check.fail(f"pin {name} is in no pin region")
    check.note(f"{len(placed)} signal pins checked against {len(tcl_list(settings['pin_regions']))} regions")


def check_macros(check, design, settings, classes):
    rules = [tcl_list(rule) for rule in tcl_list(settings.get("macro_orientations", ""))]
    for pattern, orientation in rules:
        matched = 0
        for name, component in design["components"].items():
            if not classes.get(component["master"], "").startswith("BLOCK"):
                continue
            if not fnmatch.fnmatchcase(name, pattern) or not component["place"]:
                continue
            matched += 1
            if component["place"][2] != ORIENTATIONS[orientation]:
                check.fail(f"macro {name} is {component['place'][2]}, not {orientation}")
        if matched == 0:
            check.fail(f"orientation rule {pattern} matches no macro")


def chain_loads(net, loads, pins_of, masters, flops):
    """Chain pins that a net reaches, through the buffers that repair added."""
    found, pending, visited = [], [net], set()
    while pending:
        current = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for owner, pin in loads[current]:
            master = masters.get(owner, "")
            if owner == "PIN" or (pin == "SI" and owner in flops) or (pin == "D" and LOCKUP.match(master)):
                found.append((owner, pin))
            elif pin == "A" and BUFFER.match(master) and "Y" in pins_of[owner]:
                pending.append(pins_of[owner]["Y"])
    return found


def check_scan(check, design, settings):
    chains = int(settings["scan_chains"])
    bits = settings["scan_chain_bits"].split()
    in_port, out_port = settings["scan_in_port"], settings["scan_out_port"]
    first_stages = tcl_list(settings.get("synchronizer_first_stages", ""))
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    port_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_net[pin] = net
            else:
                pins_of[owner][pin] = net
            loads[net].append((owner, pin))
    masters = {name: component["master"] for name, component in design["components"].items()}
    flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    seen = set()
    lengths = []
    if len(bits) != chains:
        check.fail(f"{chains} chains but {len(bits)} chain ports")
    for bit in bits:
        net = port_net.get(f"{in_port}[{bit}]")
        if net is None:
            check.fail(f"port {in_port}[{bit}] has no net")
            continue
        length, last = 0, None
        while True:
            reached = chain_loads(net, loads, pins_of, masters, flops)
            # A flop may also drive an output port through buffers, so the
            # chain ends on a port only where no scan input follows.
            step = [load for load in reached if load[0] != "PIN"]
            if not step and ("PIN", f"{out_port}[{bit}]") in reached:
                break
            if len(step) != 1:
                check.fail(f"chain {bit} forks or breaks at net {net}")
                break
            owner, pin = step[0]
            if owner in seen:
                check.fail(f"chain {bit} loops at {owner}")
                break
            seen.add(owner)
            if owner in flops:
                length += 1
                last = owner
                net = pins_of[owner].get("QN")
            else:
                net = pins_of[owner].get("Q")
            if net is None:
                check.fail(f"chain {bit} stops at {owner}")
                break
        if last and any(fnmatch.fnmatchcase(last, pattern) for pattern in first_stages):
            check.fail(f"chain {bit} ends on the synchronizer stage {last}")
        lengths.append(length)
    missing = len(flops - seen)
    if missing:
        check.fail(f"{missing} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > 1 + max(lengths) // 50:
        check.fail(f"chains are unbalanced: {lengths}")
    check.note(f"scan chains {bits}: {lengths} flops")
    block_outputs = tcl_list(settings.get("block_scan_outputs", ""))
    for instance_pin, port in zip(block_outputs[0::2], block_outputs[1::2]):
        instance, pin = instance_pin.split("/")
        net = pins_of[instance].get(pin)
        reached = chain_loads(net, loads, pins_of, masters, flops) if net else []
        if reached != [("PIN", port)]:
            check.fail(f"{instance_pin} does not drive {port} alone")
    if block_outputs:
        check.note(f"{len(block_outputs) // 2} block chains reach their ports")


def check_layers(check, settings):
    signal_top = settings["signal_layers"].split("-")[1]
    clock_top = settings["clock_layers"].split("-")[1]
    limit = settings["limit_top_layer"]
    for kind, layer in (("signal", signal_top), ("clock", clock_top)):
        if layer_index(layer) > layer_index(limit):
            check.fail(f"{kind} routing reaches {layer}, above {limit}")
    if settings["grid_pin_layer"] != settings["limit_supply_layer"]:
        check.fail(f"supply pins on {settings['grid_pin_layer']}, not {settings['limit_supply_layer']}")
    check.note(f"routing to {signal_top}, supply pins on {settings['grid_pin_layer']} (limits {limit}, "
               f"{settings['limit_supply_layer']})")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="a cfg.tcl file; a derivative's settings follow the release's")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--limits", help="locked limits; default signoff/LEVEL.limits.toml")
    parser.add_argument("views", nargs="*", help="LEF files of macros")
    args = parser.parse_args()

    level = Path(args.settings[0]).name.split(".")[0]
    settings = read_settings(args.settings)
    limits = tomllib.loads(Path(args.limits or f"signoff/{level}.limits.toml").read_text())
    settings["limit_top_layer"] = limits["routing"]["top_layer"]
    settings["limit_supply_layer"] = limits["routing"]["top_supply_layer"]

    platform = Path(args.platform)
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [Path(view) for view in args.views if view.endswith(".lef")]
    sizes, classes = read_lef_sizes(lefs)
    design = read_def(args.def_file)

    check = Check()
    left, bottom, right, top = design["die"]
    geometry = {"die_width": right - left, "die_height": top - bottom}
    if settings.get("lane_master"):
        lane_width, lane_height = sizes[settings["lane_master"]]
        channel = float(settings["channel"])
        geometry.update(lane_width=lane_width, lane_height=lane_height, channel=channel,
                        spine_bottom=lane_height, spine_top=geometry["die_height"] - lane_height,
                        edge_margin=(geometry["die_width"] - 4 * lane_width - 3 * channel) / 2)

    check_outline(check, design, settings, geometry, sizes, classes)
    check_keep_outs(check, design, settings, sizes, classes)
    check_pins(check, design, settings, geometry)
    check_macros(check, design, settings, classes)
    check_scan(check, design, settings)
    check_layers(check, settings)

    for note in check.notes:
        print(note)
    for failure in check.failures[:40]:
        print(f"FAIL: {failure}")
    if check.failures:
        print(f"{len(check.failures)} floorplan checks failed")
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
