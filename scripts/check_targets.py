#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import read_def, read_lef_sizes

FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")


# Keys of the figures in tb/pending, where a target that is not met yet stands with its reason.
KEYS = {
    "utilization after placement": "targets-lane-utilization",
    "aspect": "targets-aspect",
    "lanes placed": "targets-lanes-placed",
    "channels between lanes": "targets-channels",
    "placed cells": "targets-placed-cells",
    "SLVT share": "targets-slvt",
    "lane cells against the estimate": "targets-lane-cells",
}


def read_pending(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


class Table:
    def __init__(self, pending, suffix=""):
        self.suffix = suffix
        self.rows = []
        self.failed = 0
        self.open = 0
        self.pending = pending
        self.failing_keys = set()

    def row(self, section, figure, value, target, passed):
        verdict = "-" if passed is None else "PASS" if passed else "FAIL"
        key = next((key + self.suffix for prefix, key in KEYS.items() if figure.startswith(prefix)), None)
        if verdict == "FAIL":
            self.failing_keys.add(key)
            if key in self.pending:
                verdict = f"OPEN ({key})"
        self.failed += verdict == "FAIL"
        self.open += verdict.startswith("OPEN")
        self.rows.append((section, figure, value, target, verdict))

    def print(self):
        # A pending row whose target is met must go, as in sign-off's own list.
        # Only this build's keys are judged: the release's have no suffix, a derivative's have its own.
        own = {key + self.suffix for key in KEYS.values()}
        for key in sorted(key for key in self.pending if key in own and key not in self.failing_keys):
            self.failed += 1
            self.rows.append(("pending", key, "-", "-", "FAIL (met, so its row must go)"))
        print(f"{'section':<12}{'figure':<44}{'value':<22}{'target':<26}verdict")
        for section, figure, value, target, verdict in self.rows:
            print(f"{section:<12}{figure:<44}{value:<22}{target:<26}{verdict}")
        print(f"{len(self.rows)} figures, {self.failed} failed, {self.open} open in tb/pending")


def level_cells(design, sizes, classes):
    cells = slvt = 0
    cell_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if classes.get(master, "").startswith("BLOCK") or FILL.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        cells += 1
        slvt += bool(SLVT.search(master))
        width, height = sizes[master]
        cell_area += width * height
    return cells, slvt, cell_area


def row_area(design):
    return sum((length / design["units"]) * 0.27 for _, _, length in design["rows"])


def outline(design):
    left, bottom, right, top = design["die"]
    return right - left, top - bottom


def main():
    parser = argparse.ArgumentParser(description="Holds both levels to the size, outline and threshold targets.")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lane-placed", required=True, help="DEF of the lane after placement")
    parser.add_argument("--lane", required=True, help="final DEF of the lane")
    parser.add_argument("--top", required=True, help="final DEF of the top")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro")
    parser.add_argument("--lane-count", type=int, default=8)
    parser.add_argument("--pending", default="tb/pending", help="list of open items")
    parser.add_argument("--suffix", default="", help="of this build's keys in the list of open items, e.g. -h16")
    parser.add_argument("--lane-estimate", type=int, help="the requirements' estimate of a lane's cells")
    args = parser.parse_args()

    platform = Path(args.platform)
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    sizes, classes = read_lef_sizes(lefs + [Path(path) for path in args.lef])
    lane_placed = read_def(args.lane_placed)
    lane = read_def(args.lane)
    top = read_def(args.top)
    table = Table(read_pending(args.pending), args.suffix)

    # LANE
    cells, slvt, area = level_cells(lane_placed, sizes, classes)
    utilization = area / row_area(lane_placed)
    table.row("lane", "utilization after placement", f"{100 * utilization:.1f}%", "58% +/- 3",
              abs(utilization - 0.58) <= 0.03)
    cells, slvt, area = level_cells(lane, sizes, classes)
    table.row("lane", "utilization after routing", f"{100 * area / row_area(lane):.1f}%", "-", None)
    width, height = outline(lane)
    table.row("lane", "outline", f"{width:.3f} x {height:.3f} um", "-", None)
    table.row("lane", "aspect", f"{width / height:.3f}", "1.5 +/- 2%", abs(width / height - 1.5) <= 0.03)
    lane_cells, lane_slvt = cells, slvt

    # TOP
    cells, slvt, area = level_cells(top, sizes, classes)
    width, height = outline(top)
    table.row("top", "outline", f"{width:.3f} x {height:.3f} um", "-", None)
    table.row("top", "aspect", f"{width / height:.3f}", "2.0 +/- 2%", abs(width / height - 2.0) <= 0.04)
    lanes = sorted((component["place"][0], component["place"][1], name)
                   for name, component in top["components"].items()
                   if classes.get(component["master"], "").startswith("BLOCK") and component["place"]
                   and component["master"] not in ("fakeram_256x64", "fakeram_256x128"))
    if len(lanes) != args.lane_count:
        table.row("top", "lanes placed", str(len(lanes)), str(args.lane_count), False)
    channels = []
    for row_y in sorted({y for _, y, _ in lanes}):
        row = sorted((x, name) for x, y, name in lanes if y == row_y)
        for (x_left, name_left), (x_right, _) in zip(row, row[1:]):
            lane_width = sizes[top["components"][name_left]["master"]][0]
            channels.append(x_right - x_left - lane_width)
    if channels:
        table.row("top", "channels between lanes", f"{min(channels):.3f} to {max(channels):.3f} um", "<= 12",
                  max(channels) <= 12.0)
    else:
        table.row("top", "channels between lanes", "none", "<= 12", False)

    # DESIGN
    total = cells + args.lane_count * lane_cells
    total_slvt = slvt + args.lane_count * lane_slvt
    table.row("design", "lane cells", str(lane_cells), "-", None)
    table.row("design", "top cells", str(cells), "-", None)
    table.row("design", f"placed cells, top and {args.lane_count} lanes", str(total), "about 210000 (+/- 15%)",
              abs(total - 210000) <= 0.15 * 210000)
    if args.lane_estimate:
        table.row("design", "lane cells against the estimate", str(lane_cells), f"about {args.lane_estimate} (+/- 15%)",
                  abs(lane_cells - args.lane_estimate) <= 0.15 * args.lane_estimate)
    table.row("design", "SLVT share of the lane", f"{100 * lane_slvt / lane_cells:.1f}%", "<= 28%",
              lane_slvt <= 0.28 * lane_cells)
    table.row("design", "SLVT share of the top", f"{100 * slvt / cells:.1f}%", "<= 28%", slvt <= 0.28 * cells)
    table.row("design", "SLVT share of all cells", f"{100 * total_slvt / total:.1f}%", "<= 28%",
              total_slvt <= 0.28 * total)

    table.print()
    return 1 if table.failed else 0


if __name__ == "__main__":
    sys.exit(main())
