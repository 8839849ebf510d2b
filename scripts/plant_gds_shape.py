#!/usr/bin/env python3
# ============================================================================
# plant_gds_shape.py : copy of a merged GDS with one shape added on one layer
# ============================================================================
# The mask list's M1 fault: a copy of the ECO's GDS that differs from it by one M1 rectangle in the top
# cell, so that M1 alone changes against the release that the fix starts from.

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one rectangle added to the top cell.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--layer", required=True, help="layer/datatype, such as 19/0")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="corners in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(str(args.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL plant_gds_shape: {len(tops)} top cells in {args.gds}")
        return 1
    top = tops[0]
    number, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"FAIL plant_gds_shape: no layer {args.layer} in {args.gds}")
        return 1
    box = db.DBox(*args.box)
    if not top.dbbox().contains(box.p1) or not top.dbbox().contains(box.p2):
        print(f"FAIL plant_gds_shape: the box {box} lies outside the top cell {top.dbbox()}")
        return 1
    before = top.shapes(index).size()
    top.shapes(index).insert(box)
    layout.write(str(args.out))
    print(f"plant_gds_shape: {top.name} layer {args.layer} shapes in the top cell {before} -> {before + 1},"
          f" added {box} um, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
