# ============================================================================
# views_gds.py : block LEF against the merged layout stream
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from views_check import read_lef

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
OBSTRUCTED_LAYERS = ROUTING_LAYERS[:7]
SUPPLY_NETS = ("VDD", "VSS")
NET_PROPERTY = 1


class Unreadable(Exception):
    pass


def read_layer_map(path):
    """Layer names of the kit's LEF/DEF map (M1, M1.PIN, M1.LABEL ...) to (layer, datatype)."""
    if not path.is_file():
        raise Unreadable(f"no layer map {path}")
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", path.read_text(), re.S)
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", found.group(1)) if found else []
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    missing = [f"{name}{purpose}" for name in ROUTING_LAYERS for purpose in ("", ".PIN", ".LABEL")
               if f"{name}{purpose}" not in layers]
    if missing:
        raise Unreadable(f"the layer map in {path} has no {', '.join(missing)}")
    return layers


def lef_origin(path):
    found = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", path.read_text(), re.M)
    return (float(found.group(1)), float(found.group(2))) if found else (0.0, 0.0)


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
class Stream:
    def __init__(self, path, top_name, layers):
        if not path.is_file():
            raise Unreadable(f"no stream {path}")
        self.layout = db.Layout()
        self.layout.read(str(path))
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise Unreadable(f"{path} has no cell {top_name}")
        self.dbu = self.layout.dbu
        self.layers = layers
        self.names = {place: name for name, place in layers.items()}

    def index(self, name):
        layer, datatype = self.layers[name]
        return self.layout.find_layer(layer, datatype)

    def units(self, box):
        return db.Box(*(round(value / self.dbu) for value in box))

    def um(self, value):
        return value * self.dbu

    def um2(self, value):
        return value * self.dbu * self.dbu

    def pins(self, layer):
        """Pin shapes drawn in the top cell on the layer, as (box, net)."""
        index = self.index(f"{layer}.PIN")
        if index is None:
            return []
        return [(shape.bbox(), shape.property(NET_PROPERTY)) for shape in self.top.shapes(index).each()]

    def labels(self, layer):
        index = self.index(f"{layer}.LABEL")
        if index is None:
            return []
        return [(shape.text_string, db.Point(shape.text_trans.disp.x, shape.text_trans.disp.y))
                for shape in self.top.shapes(index).each() if shape.is_text()]

    def net_metal(self, layer, net):
        index = self.index(layer)
        region = db.Region()
        if index is not None:
            for shape in self.top.shapes(index).each():
                if shape.property(NET_PROPERTY) == net and not shape.is_text():
                    region.insert(shape.polygon)
        return region

    def shapes_within(self, index, area):
        """Every shape of the layer, the hierarchy flattened, that overlaps a polygon of the region."""
        found = db.Region()
        for polygon in area.each():
            found.insert(self.top.begin_shapes_rec_overlapping(index, polygon.bbox()))
        return found


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def near(first, second, tolerance):
    return all(abs(a - b) <= tolerance for a, b in ((first.left, second.left), (first.bottom, second.bottom),
                                                   (first.right, second.right), (first.top, second.top)))


def labelled(labels, name, boxes, tolerance):
    return any(text == name and any(box.enlarged(tolerance, tolerance).contains(point) for box in boxes)
               for text, point in labels)


def check_signal_pins(lef, stream, shift, tolerance, results):
    pins = {layer: stream.pins(layer) for layer in ROUTING_LAYERS}
    labels = {layer: stream.labels(layer) for layer in ROUTING_LAYERS}
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unmatched, unlabelled, shapes = [], [], 0
    for name, pin in sorted(signals.items()):
        boxes_by_layer = {}
        for port in pin["ports"]:
            for layer, box in port:
                box = stream.units(shift(box))
                boxes_by_layer.setdefault(layer, []).append(box)
                shapes += 1
                if not any(near(box, drawn, tolerance) for drawn, _ in pins.get(layer, [])):
                    unmatched.append(f"{name} ({layer})")
        if not boxes_by_layer or not any(labelled(labels.get(layer, []), name, boxes, tolerance)
                                         for layer, boxes in boxes_by_layer.items()):
            unlabelled.append(name)
    verdict = "PASS" if signals and not unmatched and not unlabelled else "FAIL"
    detail = f"{len(signals)} LEF signal pins, {shapes} shapes, {shapes - len(unmatched)} on a pin shape of the " \
             f"stream on their layer, {len(signals) - len(unlabelled)} labelled with their name"
    if unmatched:
        detail += f"; no stream pin for {', '.join(unmatched[:6])}{' ...' if len(unmatched) > 6 else ''}"
    if unlabelled:
        detail += f"; no label for {', '.join(unlabelled[:6])}{' ...' if len(unlabelled) > 6 else ''}"
    results.append((verdict, "pins signal", detail))

    # every signal label of the stream is a LEF pin
    strays = sorted({text for layer in ROUTING_LAYERS for text, _ in labels[layer]
                     if not re.fullmatch(r"(VDD|VSS)(_bump_\d+)?", text) and text not in signals})
    count = sum(1 for layer in ROUTING_LAYERS for text, _ in labels[layer] if text in signals)
    results.append(("FAIL" if strays else "PASS", "pins stream",
                    f"{count} signal labels in the stream, {len(strays)} without a LEF pin"
                    f"{': ' + ', '.join(strays[:6]) if strays else ''}"))


def check_supply_pins(lef, stream, shift, tolerance, results):
    for net in SUPPLY_NETS:
        pin = lef["pins"].get(net)
        if pin is None or not pin["ports"]:
            results.append(("FAIL", f"pins {net}", "no supply pin in the LEF"))
            continue
        metal = {layer: stream.net_metal(layer, net) for layer in ROUTING_LAYERS}
        pins = {layer: stream.pins(layer) for layer in ROUTING_LAYERS}
        bump_labels = [(text, point) for layer in ROUTING_LAYERS for text, point in stream.labels(layer)
                       if re.fullmatch(rf"{net}_bump_\d+", text)]
        failures, on_pins, on_metal, served = [], 0, 0, set()
        for number, port in enumerate(pin["ports"]):
            boxes = [(layer, stream.units(shift(box))) for layer, box in port]
            # The bump pins are drawn on the top layer alone. A lower layer of a port is the strap under the
            # pad, which must be the net's own drawn metal.
            pinned = [(layer, box) for layer, box in boxes if any(near(box, drawn, tolerance) and found == net
                                                                  for drawn, found in pins[layer])]
            on_pins += len(pinned)
            for layer, box in boxes:
                if (layer, box) in pinned:
                    continue
                if (db.Region(box) - metal[layer]).is_empty():
                    on_metal += 1
                else:
                    failures.append(f"port {number + 1} {layer} box at ({stream.um(box.left):g}, "
                                    f"{stream.um(box.bottom):g}) is neither a pin shape nor {net} metal")
            if not pinned:
                failures.append(f"port {number + 1} has no shape on a {net} pin of the stream")
            names = {text for text, point in bump_labels
                     if any(box.enlarged(tolerance, tolerance).contains(point) for _, box in pinned)}
            if len(names) != 1:
                failures.append(f"port {number + 1} covers {len(names)} bump labels")
            served |= names
        unserved = sorted({text for text, _ in bump_labels} - served)
        if unserved:
            failures.append(f"bumps without a LEF port: {', '.join(unserved[:6])}")
        detail = (f"{len(pin['ports'])} LEF ports, {on_pins} boxes on {net} pin shapes of the stream, {on_metal} on "
                  f"{net} metal, {len(served)} of {len({text for text, _ in bump_labels})} bump labels")
        if failures:
            detail += "; " + "; ".join(failures[:4]) + (" ..." if len(failures) > 4 else "")
        results.append(("FAIL" if failures else "PASS", f"pins {net}", detail))


# ----------------------------------------------------------------------------
# Obstructions and outline
# ----------------------------------------------------------------------------
def without_slivers(region, tolerance):
    """The region less parts narrower than twice the tolerance, which are rounding of the LEF's figures."""
    return region.sized(-tolerance).sized(tolerance) & region if tolerance else region


def check_cover(lef, stream, outline, shift, tolerance, results):
    for layer in OBSTRUCTED_LAYERS:
        index = stream.index(layer)
        if index is None:
            results.append(("FAIL", f"cover {layer}", "the stream has no drawn shape on this layer"))
            continue
        covered = db.Region()
        for box in lef["obs"].get(layer, []):
            covered.insert(stream.units(shift(box)))
        for pin in lef["pins"].values():
            for port in pin["ports"]:
                for shape_layer, box in port:
                    if shape_layer == layer:
                        covered.insert(stream.units(shift(box)))
        open_area = (db.Region(outline) - covered).merged()
        bare = without_slivers(stream.shapes_within(index, open_area) & open_area, tolerance)
        if bare.is_empty():
            results.append(("PASS", f"cover {layer}", f"every drawn shape inside the outline lies under the LEF's "
                            f"obstructions or pins ({stream.um2(open_area.area()):.1f} um2 left open)"))
        else:
            first = bare.bbox()
            results.append(("FAIL", f"cover {layer}", f"{bare.count()} pieces of drawn metal, "
                            f"{stream.um2(bare.area()):.3f} um2, lie outside the LEF's obstructions and "
                            f"pins, within ({stream.um(first.left):g}, {stream.um(first.bottom):g}) to "
                            f"({stream.um(first.right):g}, {stream.um(first.top):g})"))


def overhang(stream, index, outline):
    """Shapes of the layer beyond the outline: count, largest reach (dbu) and the edges they cross."""
    big = 10 * max(outline.width(), outline.height())
    strips = {
        "west": db.Box(-big, -big, outline.left, big), "east": db.Box(outline.right, -big, big, big),
        "south": db.Box(-big, -big, big, outline.bottom), "north": db.Box(-big, outline.top, big, big),
    }
    reach, count, edges = 0, 0, set()
    for edge, strip in strips.items():
        iterator = stream.top.begin_shapes_rec_overlapping(index, strip)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            beyond = {"west": outline.left - box.left, "east": box.right - outline.right,
                      "south": outline.bottom - box.bottom, "north": box.top - outline.top}[edge]
            if beyond > 0:
                count += 1
                edges.add(edge)
                reach = max(reach, beyond)
            iterator.next()
    return count, reach, edges


def check_outline(stream, outline, tolerance, results):
    named = {}
    for index in stream.layout.layer_indexes():
        info = stream.layout.get_info(index)
        if not stream.top.bbox_per_layer(index).empty():
            named[stream.names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")] = index
    for name in ROUTING_LAYERS:
        count, reach, edges = overhang(stream, named[name], outline) if name in named else (0, 0, set())
        results.append(("FAIL" if reach > tolerance else "PASS", f"outline {name}",
                        f"{count} shapes beyond the LEF's outline" +
                        (f", up to {stream.um(reach):.3f} um past the {' and '.join(sorted(edges))} edges"
                         if count else "")))
    other = []
    for name, index in sorted(named.items()):
        if name in ROUTING_LAYERS:
            continue
        count, reach, edges = overhang(stream, index, outline)
        if reach > tolerance:
            other.append(f"{name} {stream.um(reach):.3f} um ({count} shapes, {' and '.join(sorted(edges))})")
    results.append(("FAIL" if other else "PASS", "outline other layers",
                    f"{len(other)} other layers reach beyond the outline{': ' + ', '.join(other) if other else ''}"))


def main():
    parser = argparse.ArgumentParser(description="Compare the block's LEF with its merged layout stream.")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", type=Path, required=True, help="the kit's KLayout technology file")
    parser.add_argument("--tolerance", type=float, required=True, help="um")
    args = parser.parse_args()

    try:
        layers = read_layer_map(args.layer_map)
        if not args.lef.is_file():
            raise Unreadable(f"no LEF {args.lef}")
        lef = read_lef(args.lef)
        if lef["size"] is None or not lef["pins"] or not lef["obs"]:
            raise Unreadable(f"{args.lef} has no SIZE, pins or obstructions")
        stream = Stream(args.gds, args.top, layers)
    except (Unreadable, OSError, RuntimeError) as error:
        print(f"FAIL views-gds: {error}")
        return 1

    # The LEF's shapes are moved by its ORIGIN before placement, the stream's are drawn in place.
    origin = lef_origin(args.lef)

    def shift(box):
        return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])

    tolerance = round(args.tolerance / stream.dbu)
    outline = stream.units(shift((0.0, 0.0, *lef["size"])))
    results = []
    check_signal_pins(lef, stream, shift, tolerance, results)
    check_supply_pins(lef, stream, shift, tolerance, results)
    check_cover(lef, stream, outline, shift, tolerance, results)
    check_outline(stream, outline, tolerance, results)

    for verdict, item, detail in results:
        print(f"{verdict} {item}: {detail}")
    failures = sum(1 for verdict, _, _ in results if verdict == "FAIL")
    print(f"{'FAIL' if failures else 'PASS'} views-gds: {failures} of {len(results)} items failed, "
          f"tolerance {args.tolerance:g} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
