#!/usr/bin/env python3
# ============================================================================
# mask_list.py : masks that differ between two merged GDS files
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

ECO_MASKS = ("V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5")
ECO_PURPOSES = ("drawing", "pin", "label")
UPPER = re.compile(r"(V[5-9]|M[6-9]|Pad)$")
BASE = ("well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0",
        "SDT", "SLVT", "LVT", "SRAMVT", "SRAMDRC", "P_SUB")


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
def layer_names(technology):
    """Names by (layer, datatype) from the layer properties, then the DEF reader's map for the rest."""
    names = {}
    properties = technology.parent / re.search(r"<layer-properties_file>(.*?)<", technology.read_text())[1]
    for entry in re.findall(r"<properties>(.*?)</properties>", properties.read_text(), re.S):
        source = re.search(r"<source>(\d+)/(\d+)@", entry)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)</name>", entry)
        if source and name:
            names[(int(source[1]), int(source[2]))] = " ".join(name[1].split())
    mapping = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", technology.read_text(), re.S)
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping[1] if mapping else ""):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def category(name):
    """eco for the masks that a V1 to M5 fix may change, else base, M1, upper or other."""
    parts = name.replace(".", " ").split()
    mask = parts[0] if parts else ""
    purpose = parts[1].lower() if len(parts) > 1 else "drawing"
    if mask in ECO_MASKS:
        return "eco" if purpose in ECO_PURPOSES else "other"
    if mask == "M1":
        return "M1"
    if mask in BASE:
        return "base"
    if UPPER.match(mask):
        return "upper"
    return "other"


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read(path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell for cell in layout.top_cells() if not top_name or cell.name == top_name]
    if top_name and not tops:
        raise ValueError(f"no cell {top_name} in {path}")
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells in {path}: {', '.join(cell.name for cell in tops[:4])}")
    return layout, tops[0]


def layers(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes() for info in [layout.get_info(index)]}


# ----------------------------------------------------------------------------
# Hierarchical screen
# ----------------------------------------------------------------------------
# The deep XOR costs seconds per layer on a million instances, most of it in building the hierarchy.
# The cell-by-cell diff names the layers of every differing shape and, through the placed cell, of every
# differing instance, so the others are taken as unchanged. Should the diff find a difference that it
# ties to no layer, every layer goes on to the XOR.
SHAPE_KINDS = ("polygon", "path", "box", "edge", "edge_pair")


def screen(old, old_top, new, new_top, old_layers, new_layers):
    suspect, untied = {}, []
    current = {}

    def layer_begins(info, index_a, index_b):
        current["key"] = (info.layer, info.datatype)

    def shapes_differ():
        suspect.setdefault(current.get("key"), "shapes")

    def texts_differ():
        suspect.setdefault(current.get("key"), "texts")

    def placed(layout, layer_map, side):
        def event(inst, prop_id):
            cell = layout.cell(inst.cell_index)
            for key, index in layer_map.items():
                if not cell.bbox(index).empty():
                    suspect.setdefault(key, f"placement of {cell.name} in {side}")
        return event

    diff = db.LayoutDiff()
    diff.on_begin_layer = layer_begins
    for kind in SHAPE_KINDS:
        setattr(diff, f"on_begin_{kind}_differences", shapes_differ)
    diff.on_begin_text_differences = texts_differ
    diff.on_per_layer_bbox_differs = lambda box_a, box_b: shapes_differ()
    diff.on_instance_in_a_only = placed(old, old_layers, "old")
    diff.on_instance_in_b_only = placed(new, new_layers, "new")
    diff.on_layer_in_a_only = lambda info, index: suspect.setdefault((info.layer, info.datatype), "old only")
    diff.on_layer_in_b_only = lambda info, index: suspect.setdefault((info.layer, info.datatype), "new only")
    diff.on_dbu_differs = lambda dbu_a, dbu_b: untied.append("database unit")
    diff.on_layer_name_differs = lambda info_a, info_b: untied.append("layer name")

    # A cell in one file only is seen through its placements, if it has any.
    same = diff.compare(old_top, new_top, db.LayoutDiff.Verbose)
    suspect.pop(None, None)
    if same:
        return {}
    if untied or not suspect:
        reason = untied[0] if untied else "a difference of no layer"
        return {key: reason for key in set(old_layers) | set(new_layers)}
    return suspect


# ----------------------------------------------------------------------------
# Geometric XOR
# ----------------------------------------------------------------------------
# Labels go in as one-unit squares at their origins, so that a moved, added or removed label is seen.
# A label renamed in place is seen by the diff alone and is counted there.
def xor(old_top, new_top, old_index, new_index, store, dbu):
    def shapes(top, index):
        if index is None:
            return db.Region(), db.Region()
        labels = db.Texts(top.begin_shapes_rec(index), store)
        return db.Region(top.begin_shapes_rec(index), store), labels.polygons(1)

    region_a, labels_a = shapes(old_top, old_index)
    region_b, labels_b = shapes(new_top, new_index)
    difference = region_a ^ region_b
    moved = labels_a ^ labels_b
    return difference.area() * dbu * dbu, difference.count(), moved.count()


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ and judge them against a V1 to M5 fix.")
    parser.add_argument("old", type=Path, help="merged GDS of the release the fix starts from")
    parser.add_argument("new", type=Path, help="merged GDS after the fix")
    parser.add_argument("--tech", type=Path, required=True, help="the kit's KLayout technology file")
    parser.add_argument("--top", help="top cell, by default the single top cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--full", action="store_true", help="XOR every layer, without the hierarchical screen")
    args = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(args.tech)
        old, old_top = read(args.old, args.top)
        new, new_top = read(args.new, args.top)
    except Exception as error:
        print(f"FAIL mask_list: {error}")
        return 1
    if old.dbu != new.dbu:
        print(f"FAIL mask_list: database units differ ({old.dbu} and {new.dbu})")
        return 1
    old_layers, new_layers = layers(old), layers(new)
    keys = sorted(set(old_layers) | set(new_layers))
    if not keys or not names:
        print(f"FAIL mask_list: {len(keys)} layers in the GDS files, {len(names)} names in the layer map")
        return 1
    print(f"mask_list: {len(keys)} layers, {args.old} ({len(old_layers)}) against {args.new} ({len(new_layers)}),"
          f" read in {time.time() - start:.1f} s")

    # Layers to XOR
    if args.full:
        suspect = {key: "every layer" for key in keys}
    else:
        suspect = screen(old, old_top, new, new_top, old_layers, new_layers)
        for key in keys:
            if key not in old_layers or key not in new_layers:
                suspect.setdefault(key, "in one file only")
    print(f"mask_list: {len(suspect)} layers to XOR after {time.time() - start:.1f} s")

    # Per layer
    store = db.DeepShapeStore()
    store.threads = args.threads
    differing, offending = 0, []
    for key in keys:
        if key not in suspect:
            continue
        area, polygons, labels = xor(old_top, new_top, old_layers.get(key), new_layers.get(key), store, old.dbu)
        renamed = polygons == 0 and labels == 0 and suspect[key] == "texts"
        if polygons == 0 and labels == 0 and not renamed:
            continue
        name = names.get(key, "unnamed")
        kind = category(name)
        differing += 1
        if kind != "eco":
            offending.append(f"{name} {key[0]}/{key[1]}")
        print(f"{'DIFF' if kind == 'eco' else 'BAD '} {name:<16} {key[0]:>3}/{key[1]:<3} {kind:<6}"
              f" xor {area:12.4f} um2 {polygons:8d} polygons {labels:6d} labels" + (" (renamed labels)" if renamed else ""))

    elapsed = time.time() - start
    if offending:
        print(f"FAIL mask_list: {len(offending)} of {differing} differing layers outside V1 to M5: {', '.join(offending)} ({elapsed:.0f} s)")
        return 1
    print(f"PASS mask_list: {differing} differing layers, all V1 to M5 masks, {len(keys) - differing} unchanged ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
