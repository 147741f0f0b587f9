#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import read_def, read_lef_sizes

SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Instance name prefixes of the cells that layout steps add, by reason.
ORIGINS = [
    (r"hold\d", "hold repair"),
    (r"(rebuffer|split|clone)\d", "setup repair, buffers"),
    (r"remap\d", "setup repair, rebuilt logic"),
    (r"(load_slew|max_length|max_cap|wire|fanout)\d", "slew, capacitance and wire repair"),
    (r"port_buffer", "port buffers"),
    (r"(input|output)\d", "port buffers"),
    (r"(clkbuf|clkload|cts)", "clock tree"),
    (r"early_(leaf|delay)", "RE capture branch"),
    (r"shift_delay", "shift clock balance"),
    (r"scan_lockup", "lockup latches"),
    (r"scan_out_buffer", "scan output buffers"),
]


def origin_of(name, master):
    leaf = name.split("/")[-1]
    for pattern, origin in ORIGINS:
        if re.match(pattern, leaf):
            return origin
    if master.startswith("TIE"):
        return "tie cells"
    return "other"


def read_outputs(paths):
    """Output pin names of each LEF macro."""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                outputs.setdefault(macro, set()).add(pin)
    return outputs


def units_of(design, cells, outputs):
    """The RTL instance of each cell. Registers and macros keep their instance in their names;
    logic cells take that of the nearest one they feed."""
    driven_by = {}
    inputs_of = {}
    for connections in design["nets"].values():
        driver = next((inst for inst, pin in connections
                       if inst in cells and pin in outputs.get(cells[inst][0], ())), None)
        for inst, pin in connections:
            if inst in design["components"] and inst != driver:
                inputs_of.setdefault(inst, []).append(driver)
    units = {}
    queue = []
    for name in design["components"]:
        if "." in name:
            units[name] = re.sub(r"\[\d+\]", "[*]", name.replace("\\", "").split(".")[0])
            queue.append(name)
    for name in queue:
        for driver in inputs_of.get(name, ()):
            if driver is not None and driver not in units:
                units[driver] = units[name]
                queue.append(driver)
    return {name: units.get(name, "(feeds only ports or the level's own registers)") for name in cells}


def cells_of(design, sizes, classes):
    cells = {}
    for name, component in design["components"].items():
        master = component["master"]
        if classes.get(master, "").startswith("BLOCK") or SKIPPED.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        cells[name] = (master, width * height)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of one level by the layout stage that added them.")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or block")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="stages in flow order; the first holds the synthesized netlist")
    parser.add_argument("--placement-stage", default="global",
                        help="stage of the timing-driven placement, whose repair buffers for slew and timing")
    parser.add_argument("--title", default="")
    parser.add_argument("--units", action="store_true", help="also count the synthesized cells by RTL instance")
    args = parser.parse_args()

    platform = Path(args.platform)
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    sizes, classes = read_lef_sizes(lefs + [Path(path) for path in args.lef])
    stages = []
    for entry in args.stage:
        name, _, path = entry.partition("=")
        if not path or not Path(path).is_file():
            raise SystemExit(f"stage {entry}: no DEF")
        stages.append((name, cells_of(read_def(path), sizes, classes)))
        final_path = path

    # FIRST STAGE OF EACH FINAL CELL
    first_name, synthesized = stages[0]
    final_name, final = stages[-1]
    rows = {}
    for name, (master, area) in final.items():
        if name in synthesized:
            key = (first_name, "synthesized")
        else:
            stage = next(stage for stage, cells in stages if name in cells)
            origin = origin_of(name, master)
            if stage == args.placement_stage and origin == "setup repair, buffers":
                origin = "repair in timing-driven placement"
            key = (stage, origin)
        count, total = rows.get(key, (0, 0.0))
        rows[key] = (count + 1, total + area)

    # CHURN BY STAGE
    churn = []
    for (_, before), (stage, after) in zip(stages, stages[1:]):
        added = sum(1 for name in after if name not in before)
        removed = sum(1 for name in before if name not in after)
        churn.append((stage, len(after), added, removed))

    order = [stage for stage, _ in stages]
    synthesized_area = sum(area for _, area in synthesized.values())
    print(args.title or "cells of the final layout by the stage that added them")
    print()
    print(f"{'stage':<12}{'reason':<38}{'cells':>8}{'area um2':>12}")
    for (stage, origin), (count, area) in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), -item[1][0])):
        print(f"{stage:<12}{origin:<38}{count:>8}{area:>12.1f}")
    final_area = sum(area for _, area in final.values())
    print(f"{'total':<50}{len(final):>8}{final_area:>12.1f}")
    print(f"{'synthesized netlist':<50}{len(synthesized):>8}{synthesized_area:>12.1f}")
    print()
    print(f"{'stage':<12}{'cells after':>12}{'added':>8}{'removed':>9}")
    for stage, count, added, removed in churn:
        print(f"{stage:<12}{count:>12}{added:>8}{removed:>9}")
    if args.units:
        final_design = read_def(final_path)
        unit_names = units_of(final_design, final, read_outputs(lefs))
        units = {}
        for name, (master, area) in final.items():
            key = (unit_names[name], name in synthesized)
            count, total = units.get(key, (0, 0.0))
            units[key] = (count + 1, total + area)
        print()
        print(f"{'unit (by the registers and macros its cells feed)':<50}{'synthesized':>12}{'added':>8}{'area um2':>12}")
        for unit in sorted({unit for unit, _ in units}, key=lambda unit: -sum(units.get((unit, kept), (0, 0))[0]
                                                                                for kept in (True, False))):
            kept, _ = units.get((unit, True), (0, 0.0))
            added, _ = units.get((unit, False), (0, 0.0))
            area = sum(units.get((unit, flag), (0, 0.0))[1] for flag in (True, False))
            print(f"{unit:<50}{kept:>12}{added:>8}{area:>12.1f}")
    unknown = sum(count for (stage, origin), (count, _) in rows.items() if origin == "other")
    if unknown:
        print(f"{unknown} added cells have no known origin", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
