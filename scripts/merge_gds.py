import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for the layer map")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
parser.add_argument("--allow-empty", action="append", default=[],
                    help="pattern of macros that have no layout of their own")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# The reader takes a relative LEF path from the DEF's folder, and a block
# whose LEF is not found becomes an empty dummy whose mirrored copies land off
# their places, so every LEF goes in by its full path.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# CELL LAYOUTS
# The DEF reader leaves each cell as its LEF outline: clear them and read the
# real layouts over them. Vias stay as the reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(layout.cell(args.top))

# CHECKS
# The kit's SRAM macros come with LEF and Liberty only, so they stay empty
# cells, as in the kit's own flow; any other empty cell is an error.
empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and cell.name != args.top
         and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty)]
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:20])}")
options = db.SaveLayoutOptions()
options.format = "GDS2"
merged.write(args.output, options)
print(f"{args.output}: {sum(1 for _ in merged.each_cell())} cells")
