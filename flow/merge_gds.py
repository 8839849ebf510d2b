#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : routed DEF and the kit's cell layouts into one GDS
# ============================================================================

import argparse
import fnmatch
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout, as patterns")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The LEF paths are given whole. The technology file names its LEF relative to the DEF's folder, and a
# DEF read from elsewhere would then lose its vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF views
# ----------------------------------------------------------------------------
masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

placed = {layout.cell(index).name for index in top.each_child_cell()}
used = sorted(placed & masters)
for name in used:
    layout.cell(name).clear()

for path in args.gds:
    layout.read(path)


def black_box(name):
    return any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box)


missing = [name for name in used if layout.cell(name).is_empty() and not black_box(name)]
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(missing)}")
boxes = [name for name in used if black_box(name)]
for name in boxes:
    if not layout.cell(name).is_empty():
        sys.exit(f"merge_gds: {name} was given as a black box but has a layout")

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(args.out)
print(f"merge_gds: {len(used)} masters, {len(boxes)} black boxes ({', '.join(boxes)}), "
      f"{len(list(top.each_inst()))} instances in {args.top}, written to {args.out}")
