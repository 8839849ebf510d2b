# ============================================================================
# views_lef.py : block LEF with bump supply pins and L outline
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from layout_file import Layout, LayoutError

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
GRID_LAYERS = ["M8", "M9"]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def clip(rect, window):
    piece = (max(rect[0], window[0]), max(rect[1], window[1]), min(rect[2], window[2]), min(rect[3], window[3]))
    return piece if piece[2] > piece[0] and piece[3] > piece[1] else None


def subtract(rect, cut):
    """Pieces of rect outside cut."""
    if not overlap(rect, cut):
        return [rect]
    x0, y0, x1, y1 = rect
    pieces = []
    if cut[1] > y0:
        pieces.append((x0, y0, x1, cut[1]))
    if cut[3] < y1:
        pieces.append((x0, cut[3], x1, y1))
    low, high = max(y0, cut[1]), min(y1, cut[3])
    if cut[0] > x0:
        pieces.append((x0, low, cut[0], high))
    if cut[2] < x1:
        pieces.append((cut[2], low, x1, high))
    return pieces


def opening(pin, die, notch):
    """Box from a pin to the nearest edge of the L, widened by the pin's width, or None on the edge."""
    edges = [("x", die[0], die[1], die[3]), ("y", die[1], die[0], die[2]), ("x", die[2], die[1], notch[1]),
             ("y", die[3], die[0], notch[0]), ("y", notch[1], notch[0], die[2]), ("x", notch[0], notch[1], die[3])]
    best = None
    for axis, at, low, high in edges:
        near = (pin[0], pin[2]) if axis == "x" else (pin[1], pin[3])
        along = (pin[1], pin[3]) if axis == "x" else (pin[0], pin[2])
        if along[1] < low or along[0] > high:
            continue
        distance = max(near[0] - at, at - near[1], 0.0)
        if best is None or distance < best[0]:
            best = (distance, axis, at)
    if best is None or best[0] == 0.0:
        return None
    _, axis, at = best
    if axis == "y":
        width = pin[2] - pin[0]
        return (pin[0] - width, min(pin[3], at), pin[2] + width, max(pin[1], at))
    width = pin[3] - pin[1]
    return (min(pin[2], at), pin[1] - width, max(pin[0], at), pin[3] + width)


def read_geometry(path):
    die, obstructions, bumps, straps = None, {}, {}, []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            die = tuple(map(float, fields[1:5]))
        elif fields[0] == "obstruction":
            obstructions.setdefault(tuple(map(float, fields[2:6])), set()).add(fields[1])
        elif fields[0] == "bump":
            net, name, layer = fields[1:4]
            bumps.setdefault((net, name), []).append((layer, tuple(map(float, fields[4:8]))))
        elif fields[0] == "strap":
            straps.append((fields[1], fields[2], tuple(map(float, fields[3:7]))))
    return die, obstructions, bumps, straps


def read_abstract(path):
    """Header lines, macro lines before the first pin, pin blocks and obstruction rectangles."""
    lines = path.read_text().splitlines()
    header, macro, pins, obstructions = [], [], [], {}
    index = 0
    while not lines[index].startswith("MACRO "):
        header.append(lines[index])
        index += 1
    while index < len(lines):
        line = lines[index]
        pin = re.match(r"^  PIN (\S+)$", line)
        if pin:
            block = [line]
            while lines[index] != f"  END {pin.group(1)}":
                index += 1
                block.append(lines[index])
            use = next((re.search(r"USE (\w+)", text).group(1) for text in block if " USE " in text), "SIGNAL")
            pins.append((pin.group(1), use, block))
        elif line == "  OBS":
            layer = None
            while lines[index] != "  END":
                index += 1
                found = re.match(r"^\s*LAYER (\S+)", lines[index])
                rect = re.match(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", lines[index])
                if found:
                    layer = found.group(1)
                elif rect:
                    obstructions.setdefault(layer, []).append(tuple(map(float, rect.groups())))
        elif not pins and not line.startswith("END"):
            macro.append(line)
        index += 1
    return header, macro, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="Write the block's LEF from the router's abstract.")
    parser.add_argument("--abstract", type=Path, required=True)
    parser.add_argument("--geometry", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--layout", type=Path, help="layout file of the configuration")
    args = parser.parse_args()

    try:
        layout = Layout(args.layout)
        pads_per_rail = layout.pads_per_rail
    except LayoutError as error:
        print(f"FAIL views_lef: {error}")
        return 1
    die, block_obstructions, bumps, straps = read_geometry(args.geometry)
    header, macro, pins, abstract_obstructions = read_abstract(args.abstract)
    if die is None or not bumps:
        print(f"FAIL views_lef: {args.geometry} has no die or no bump pins")
        return 1
    if layout.given and any(abs(side - layout.width) > 1e-6 for side in (die[2] - die[0], die[3] - die[1])):
        print(f"FAIL views_lef: the die is {number(die[2] - die[0])} x {number(die[3] - die[1])} um, "
              f"the layout's box {number(layout.width)} um square")
        return 1

    # neighbor's quarter: a block obstruction on every routing layer at the box's northeast corner
    held = [box for box, layers in block_obstructions.items() if set(ROUTING_LAYERS) <= layers]
    if len(held) != 1 or held[0][2:] != die[2:]:
        print(f"FAIL views_lef: expected one obstruction on M1 to M9 at the northeast corner, found {held}")
        return 1
    notch = held[0]
    outline = [(die[0], die[1], die[2], notch[1]), (die[0], notch[1], notch[0], die[3])]

    # supply pins: one port for each bump, its M9 pin boxes and the M8 straps of its net under them
    ports = {"VDD": [], "VSS": []}
    pin_boxes = {layer: [] for layer in GRID_LAYERS}
    for (net, name), shapes in sorted(bumps.items(), key=lambda item: (item[0][0], int(item[0][1].split("_")[-1]))):
        area = (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
                max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))
        port = list(shapes)
        for strap_net, layer, strap in straps:
            if strap_net != net or layer != "M8":
                continue
            piece = clip(strap, area)
            across = (strap[1], strap[3]) if strap[2] - strap[0] > strap[3] - strap[1] else (strap[0], strap[2])
            kept = piece and ((piece[1], piece[3]) == across or (piece[0], piece[2]) == across)
            if kept:
                port.append(("M8", piece))
        for layer, box in port:
            pin_boxes[layer].append(box)
        ports[net].append(port)
    if layout.given and any(len(ports[net]) != pads_per_rail for net in ports):
        print(f"FAIL views_lef: VDD {len(ports['VDD'])} and VSS {len(ports['VSS'])} bump ports, the layout gives "
              f"{pads_per_rail} a rail")
        return 1

    # obstructions: the L on M1 to M7, the grid's own metal outside the pins on M8 and M9
    obstructions = {layer: list(outline) for layer in ROUTING_LAYERS[:7]}

    # The notch pins stop short of the outline. Each pin gets an opening on its layer from the pin to the
    # nearest edge, wider than the pin by its own width on each side, which is the spacing on M4 and M5.
    openings = 0
    for name, use, block in pins:
        if use in ("POWER", "GROUND"):
            continue
        layer = None
        for text in block:
            found = re.match(r"^\s*LAYER (\S+)", text)
            rect = re.match(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", text)
            if found:
                layer = found.group(1)
            elif rect and layer in obstructions:
                cut = opening(tuple(map(float, rect.groups())), die, notch)
                if cut:
                    obstructions[layer] = [part for piece in obstructions[layer] for part in subtract(piece, cut)]
                    openings += 1
    for layer in GRID_LAYERS:
        pieces = []
        for rect in abstract_obstructions.get(layer, []):
            for window in outline:
                piece = clip(rect, window)
                if piece:
                    pieces.append(piece)
        for cut in pin_boxes[layer]:
            pieces = [part for piece in pieces for part in subtract(piece, cut)]
        obstructions[layer] = pieces

    # The abstract's own first line names the tool and its build. It is replaced by the views' header, so
    # that the committed LEF and a rebuilt one stay equal across tool versions.
    out = [f"# {args.out.name} : abstract of the routed block, generated by make views"]
    out += [line for line in header if not line.startswith("#")]
    out += macro
    out.append(f"  # The northeast quarter, x > {number(notch[0])} and y > {number(notch[1])}, belongs to the "
               "neighbor: no obstruction covers it.")
    for name, use, block in pins:
        if use not in ("POWER", "GROUND"):
            out += block
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for port in ports[net]:
            out.append("    PORT")
            for layer in ("M9", "M8"):
                boxes = [box for shape_layer, box in port if shape_layer == layer]
                if boxes:
                    out.append(f"      LAYER {layer} ;")
                    out += [f"        RECT  {' '.join(number(value) for value in box)} ;" for box in boxes]
            out.append("    END")
        out.append(f"  END {net}")
    out.append("  OBS")
    for layer in ROUTING_LAYERS:
        out.append(f"    LAYER {layer} ;")
        out += [f"     RECT  {' '.join(number(value) for value in box)} ;" for box in obstructions[layer]]
    out += ["  END", f"END {macro[0].split()[1]}", "", "END LIBRARY"]
    args.out.write_text("\n".join(out) + "\n")

    signals = sum(1 for _, use, _ in pins if use not in ("POWER", "GROUND"))
    print(f"views_lef: {signals} signal pins, VDD {len(ports['VDD'])} and VSS {len(ports['VSS'])} bump ports, "
          f"{openings} openings to pins inside the edge, "
          f"M8 and M9 obstructions {len(obstructions['M8'])} and {len(obstructions['M9'])} boxes, "
          f"notch {number(notch[2] - notch[0])} x {number(notch[3] - notch[1])} um left free")
    return 0


if __name__ == "__main__":
    sys.exit(main())
