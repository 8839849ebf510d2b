# ============================================================================
# check_floorplan.py : outline, pins, macros, fences, scan and spares
# ============================================================================
# Run as: openroad -python -exit scripts/check_floorplan.py --def FILE --lef FILE... [options]

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_file import Layout as LayoutFile  # noqa: E402
from pending import pending_items  # noqa: E402

SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
FENCE_GAP_UM = 30.0
DATA_CHANNEL_UM = 10.0
CHAIN_BALANCE = 0.10
EDGE_TOLERANCE_UM = 0.5
SPARE_UTILIZATION_PCT = 0.4
SPARE_REACH_UM = 15.0
SPARE_SPLIT_UM = 1.0
SPARE_TOTAL = (40, 50)
MACRO_EDGE_UM = 2.0
UTILIZATION_PCT = 53.0
BUMP_PADS_PER_RAIL = 12
BUMP_PITCH_UM = 50.0
BUMP_STRAPS = 3
BUMP_LAYER = "M9"

# Compact derivative, judged only with a layout file
LAYOUT_UTILIZATION_PCT = 65.0
LAYOUT_SPARE_TOTAL = (50, 60)
LAYOUT_SPARE_LANE = (12, 16)
# The derivative's L is 17% smaller and its pin channels hold islands of their own (eight more than release
# 1.3's pool), so the same islands take about 0.42 points of it.
LAYOUT_SPARE_UTILIZATION_PCT = 0.45
PIN_ROOM_UM = 5.0
CHANNEL_LAYERS = ("M3", "M5")
BAND_UM = 7.0
BAND_SHARE = 0.90
NOTCH_PIN_ROOM_UM = 11.0
FENCE_PLAN_GAP_UM = 35.0
FENCE_DENSITY_PCT = (55.0, 65.0)

PIN_SIDES = [
    (r"mst_", {"west"}),
    (r"chk_", {"south"}),
    (r"axi_", {"north"}),
    (r"fcu_err", {"notch"}),
    (r"clk$", {"notch"}),
    (r"rst_n$", {"notch"}),
    (r"scan_", {"west", "south"}),
]


class Report:
    def __init__(self, quiet=False, pending=()):
        self.failed = 0
        self.passed = 0
        self.quiet = quiet
        self.pending = set(pending)
        self.open = 0

    def item(self, name, ok, detail):
        # An item that misses and stands in the pending list is printed as such and does not fail the check.
        if not ok and name in self.pending:
            print(f"PENDING {name}: {detail}")
            self.open += 1
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, text):
        if not self.quiet:
            print(f"NOTE {text}")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    @classmethod
    def of(cls, rect, dbu):
        return cls(rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)

    @property
    def width(self):
        return self.x1 - self.x0

    @property
    def height(self):
        return self.y1 - self.y0

    @property
    def area(self):
        return max(0.0, self.width) * max(0.0, self.height)

    @property
    def centre(self):
        return ((self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2)

    def overlap(self, other):
        return Box(max(self.x0, other.x0), max(self.y0, other.y0), min(self.x1, other.x1), min(self.y1, other.y1)).area

    def inside(self, other, slack=0.001):
        return (self.x0 >= other.x0 - slack and self.y0 >= other.y0 - slack
                and self.x1 <= other.x1 + slack and self.y1 <= other.y1 + slack)

    def distance(self, other):
        dx = max(0.0, other.x0 - self.x1, self.x0 - other.x1)
        dy = max(0.0, other.y0 - self.y1, self.y0 - other.y1)
        return math.hypot(dx, dy)

    def __str__(self):
        return f"({self.x0:.2f} {self.y0:.2f}) ({self.x1:.2f} {self.y1:.2f})"


def free_area(boxes, holes=()):
    """Area covered by the boxes and by none of the holes."""
    xs = sorted({v for b in [*boxes, *holes] for v in (b.x0, b.x1)})
    ys = sorted({v for b in [*boxes, *holes] for v in (b.y0, b.y1)})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if any(b.x0 <= x <= b.x1 and b.y0 <= y <= b.y1 for b in boxes) and \
                    not any(h.x0 <= x <= h.x1 and h.y0 <= y <= h.y1 for h in holes):
                total += (x1 - x0) * (y1 - y0)
    return total


def covered(area, boxes, steps=24):
    """True when every point of a grid over the area lies in one of the boxes."""
    for i in range(steps + 1):
        for j in range(steps + 1):
            x = area.x0 + (area.x1 - area.x0) * i / steps
            y = area.y0 + (area.y1 - area.y0) * j / steps
            if not any(box.x0 - 0.01 <= x <= box.x1 + 0.01 and box.y0 - 0.01 <= y <= box.y1 + 0.01 for box in boxes):
                return False
    return True


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Layout file
# ----------------------------------------------------------------------------
class Layout(LayoutFile):
    """The layout file's entries, with its boxes as Box objects"""

    def number(self, key, default=None):
        values = self.numbers(key)
        return values[0] if values else default

    def boxes(self, key):
        values = self.numbers(key)
        return [Box(*values[i:i + 4]) for i in range(0, len(values) - 3, 4)]


# A spare cell joins the lane of its island's region. Those of the strip and the corner are shared.
def zone_of(name):
    name = plain(name)
    for zone in ("u_master", "u_checker"):
        if re.match(rf"{zone}[./]", name) or name.startswith(f"spare_{zone[2:]}_"):
            return zone
    return "shared"


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
def outline(block, dbu, report):
    """The die box and the notch, the northeast quarter held by the neighbour."""
    die = Box.of(block.getDieArea(), dbu)
    notch = Box(die.x0 + die.width / 2, die.y0 + die.height / 2, die.x1, die.y1)
    polygon = block.getDieAreaPolygon() if hasattr(block, "getDieAreaPolygon") else None
    points = [(point.getX() / dbu, point.getY() / dbu) for point in polygon.getPoints()] if polygon else []
    corners = {(x, y) for x, y in points if die.x0 < x < die.x1 and die.y0 < y < die.y1}
    if len(set(points)) == 6 and len(corners) == 1:
        x, y = corners.pop()
        report.item("outline/notch", abs(x - notch.x0) < 0.5 and abs(y - notch.y0) < 0.5,
                    f"L die with its inner corner at ({x:.2f}, {y:.2f}), quarter corner at ({notch.x0:.2f}, {notch.y0:.2f})")
        notch = Box(x, y, die.x1, die.y1)
    else:
        report.note(f"die is the box {die}; the notch is taken as its northeast quarter {notch}")
    return die, notch


def is_spare(inst):
    return plain(inst.getName()).startswith("spare_")


def areas(block, dbu, notch):
    """Cell, spare and macro area in um2, with the L core's area."""
    core = Box.of(block.getCoreArea(), dbu)
    found = {"core": core.area - core.overlap(notch), "cells": 0.0, "macros": 0.0, "spares": 0.0, "spare_count": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        kind = master.getType()
        if master.isBlock():
            found["macros"] += area
        elif kind.startswith("CORE") and kind != "CORE_SPACER":
            found["cells"] += area
            if is_spare(inst):
                found["spares"] += area
                found["spare_count"] += 1
    return found


# The spare stage follows the floorplan DEF, so the placed DEF's spares are added to its cells.
def utilization(floorplan, placed, target, tolerance, report, spare_limit=SPARE_UTILIZATION_PCT):
    """The specification's figure counts the cells after the scan swap, taps and macros. The spares come after
    it, and their share is judged on its own against the planned 0.3 points."""
    cells, spares, count = floorplan["cells"], floorplan["spares"], floorplan["spare_count"]
    source = "floorplan"
    if count == 0 and placed["spare_count"]:
        cells, spares, count = cells + placed["spares"], placed["spares"], placed["spare_count"]
        source = "placed DEF"
    core_area, macros = floorplan["core"], floorplan["macros"]
    if core_area <= 0:
        report.item("utilization", False, "no L core area")
        return
    with_spares = 100 * (cells + macros) / core_area
    own = 100 * (cells - spares + macros) / core_area
    report.item("utilization", abs(own - target) <= tolerance,
                f"{own:.1f}% = ({cells - spares:.0f} um2 cells and taps + {macros:.0f} um2 macros) / {core_area:.0f} um2"
                f" of L core, target {target:g} +- {tolerance:g}")
    if count:
        share = with_spares - own
        report.item("utilization/spares", share <= spare_limit,
                    f"{with_spares:.1f}% with {count} spare cells of the {source} ({spares:.0f} um2), {share:.2f} points"
                    f" over the design's own (at most {spare_limit:g})")


# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------
def keep_out(block, dbu, notch, report):
    intruders = [plain(inst.getName()) for inst in block.getInsts() if inst.isPlaced() and Box.of(inst.getBBox(), dbu).overlap(notch) > 0]
    report.item("notch/cells", not intruders, f"{len(intruders)} instances overlap it" + (f", such as {intruders[0]}" if intruders else ""))

    rows = [row.getName() for row in block.getRows() if Box.of(row.getBBox(), dbu).overlap(notch) > 0]
    report.item("notch/rows", not rows, f"{len(rows)} rows overlap it")

    pins = [plain(bterm.getName()) for bterm in block.getBTerms() for bpin in bterm.getBPins()
            for shape in bpin.getBoxes() if Box.of(shape, dbu).overlap(notch) > 0]
    report.item("notch/pins", not pins, f"{len(pins)} pin shapes inside it" + (f", such as {pins[0]}" if pins else ""))

    wires = []
    for net in block.getNets():
        for swire in net.getSWires():
            wires += [net.getName() for shape in swire.getWires() if Box.of(shape, dbu).overlap(notch) > 0]
        wire = net.getWire()
        if wire is not None:
            shapes = wire.getGeometry(False) if hasattr(wire, "getGeometry") else []
            wires += [net.getName() for shape in shapes if Box.of(shape, dbu).overlap(notch) > 0]
    report.item("notch/wires", not wires, f"{len(wires)} wire shapes inside it" + (f", such as on {wires[0]}" if wires else ""))

    hard = [Box.of(blockage.getBBox(), dbu) for blockage in block.getBlockages() if not blockage.isSoft()]
    report.item("notch/placement_blockage", covered(notch, hard), f"{len(hard)} hard placement blockages in the block")

    # The bump layer above M9 (Pad) belongs to the package, not to the block's routing.
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING" and re.fullmatch(r"M\d+", layer.getName())]
    obstructions = {}
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() is not None:
            obstructions.setdefault(shape.getTechLayer().getName(), []).append(Box.of(shape, dbu))
    open_layers = [layer for layer in layers if not covered(notch, obstructions.get(layer, []))]
    report.item("notch/routing_blockages", not open_layers,
                "every routing layer is blocked over it" if not open_layers else f"open on {', '.join(open_layers)}")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def side_of(box, die, notch):
    tolerance = EDGE_TOLERANCE_UM
    sides = set()
    if box.x0 - die.x0 <= tolerance:
        sides.add("west")
    if box.y0 - die.y0 <= tolerance:
        sides.add("south")
    if die.y1 - box.y1 <= tolerance and box.x1 <= notch.x0 + tolerance:
        sides.add("north")
    if die.x1 - box.x1 <= tolerance and box.y1 <= notch.y0 + tolerance:
        sides.add("east")
    if abs(box.x1 - notch.x0) <= tolerance and box.y0 >= notch.y0 - tolerance:
        sides.add("notch")
    if abs(box.y1 - notch.y0) <= tolerance and box.x0 >= notch.x0 - tolerance:
        sides.add("notch")
    return sides


def pin_boxes(block, dbu):
    """Signal ports with their outlines. Supply ports are bump pads on M9 and are judged by the notch rule."""
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [Box.of(shape, dbu) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if shapes:
            found[plain(bterm.getName())] = (bterm, Box(min(s.x0 for s in shapes), min(s.y0 for s in shapes),
                                                        max(s.x1 for s in shapes), max(s.y1 for s in shapes)))
    return found


def pin_sides(block, dbu, die, notch, report):
    pins = pin_boxes(block, dbu)
    unplaced = [plain(bterm.getName()) for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND") and plain(bterm.getName()) not in pins]
    report.item("pins/placed", not unplaced, f"{len(pins)} ports placed, {len(unplaced)} without a shape")

    for pattern, allowed in PIN_SIDES:
        group = {name: box for name, (_, box) in pins.items() if re.match(pattern, name)}
        wrong = [f"{name} on {'/'.join(sorted(side_of(box, die, notch))) or 'no edge'}"
                 for name, box in sorted(group.items()) if not side_of(box, die, notch) & allowed]
        label = pattern.rstrip("$_")
        report.item(f"pins/{label}", bool(group) and not wrong,
                    f"{len(group)} ports, {len(wrong)} off the {' or '.join(sorted(allowed))} edge" + (f": {', '.join(wrong[:4])}" if wrong else ""))
    unknown = [name for name in pins if not any(re.match(pattern, name) for pattern, _ in PIN_SIDES)]
    report.item("pins/known", not unknown, f"{len(unknown)} ports of no known group" + (f": {', '.join(unknown[:4])}" if unknown else ""))

    # AXI inputs in the east half of the north edge, next to the shared strip
    middle = (die.x0 + notch.x0) / 2
    west = [name for name, (bterm, box) in pins.items() if name.startswith("axi_") and bterm.getIoType() == "INPUT" and box.centre[0] < middle]
    report.item("pins/axi_inputs_east", not west, f"{len(west)} AXI inputs west of x = {middle:.1f}")

    # clk and rst_n near the inner corner, within a third of the notch edge
    reach = (die.x1 - notch.x0) / 3
    far = [f"{name} at {math.dist(pins[name][1].centre, (notch.x0, notch.y0)):.1f} um" for name in ("clk", "rst_n")
           if name not in pins or math.dist(pins[name][1].centre, (notch.x0, notch.y0)) > reach]
    report.item("pins/inner_corner", not far, f"clk and rst_n within {reach:.1f} um of ({notch.x0:.2f}, {notch.y0:.2f})" + (f"; {', '.join(far)}" if far else ""))
    return pins


def abstract_pins(path):
    """Signal pins of a LEF abstract as name: (layer, box), with the abstract's width."""
    pins, width, name, use, layer = {}, None, None, None, None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and width is None:
            width = float(words[1])
        elif words[0] == "PIN":
            name, use, layer = plain(words[1]), "SIGNAL", None
        elif name and words[0] == "USE":
            use = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and use == "SIGNAL" and name not in pins:
            pins[name] = (layer, Box(*map(float, words[1:5])))
        elif name and words[:2] == ["END", name]:
            name = None
    return pins, width


def edge_of(box, die, notch):
    """The edge of the L nearest to a pin, without the tolerance of side_of, which lets a pin at the inner
    corner count for two edges."""
    edges = [("west", Box(die.x0, die.y0, die.x0, die.y1)), ("south", Box(die.x0, die.y0, die.x1, die.y0)),
             ("north", Box(die.x0, die.y1, notch.x0, die.y1)), ("east", Box(die.x1, die.y0, die.x1, notch.y0)),
             ("notch", Box(notch.x0, notch.y0, notch.x0, die.y1)), ("notch", Box(notch.x0, notch.y0, die.x1, notch.y0))]
    return min(edges, key=lambda edge: box.distance(edge[1]))[0]


def along(box, edge, notch):
    """Position along the edge. The notch's runs down its west edge and then east along its south edge."""
    x, y = box.centre
    if edge in ("west", "east"):
        return y
    if edge == "notch":
        return (x - notch.x0) - (y - notch.y0)
    return x


def pins_abstract(block, dbu, die, notch, pins, path, report):
    """A layout of another width keeps the abstract's pins on the same sides, in the same order and on the
    same layers. Their positions are scaled and moved to free tracks, so they are only reported."""
    if path is None or not path.is_file():
        report.item("pins/abstract", False, f"no abstract {path}")
        return
    reference, width = abstract_pins(path)
    if not reference or not width:
        report.item("pins/abstract", False, f"no signal pins or no SIZE in {path}")
        return
    old_die = Box(0.0, 0.0, width, width)
    old_notch = Box(width / 2, width / 2, width, width)
    scale = die.width / width
    layers = {name: next((shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()
                          if shape.getTechLayer() is not None), None) for name, (bterm, _) in pins.items()}

    missing = sorted(set(reference) ^ set(pins))
    moved, relayered, offset = [], [], 0.0
    edges, old_edges = {}, {}
    for name in sorted(set(reference) & set(pins)):
        layer, old_box = reference[name]
        box = pins[name][1]
        side, old_side = edge_of(box, die, notch), edge_of(old_box, old_die, old_notch)
        if side != old_side:
            moved.append(f"{name} on the {side} edge, was {old_side}")
        if layers[name] != layer:
            relayered.append(f"{name} on {layers[name]}, was {layer}")
        if side == old_side:
            edges.setdefault(side, []).append((along(box, side, notch), name))
            old_edges.setdefault(side, []).append((along(old_box, side, old_notch), name))
        if side in ("west", "east"):
            offset = max(offset, abs(box.centre[1] - scale * old_box.centre[1]))
        elif side in ("north", "south"):
            offset = max(offset, abs(box.centre[0] - scale * old_box.centre[0]))
    reordered = [side for side in edges if [name for _, name in sorted(edges[side])] != [name for _, name in sorted(old_edges[side])]]
    faults = [f"{len(missing)} pins in one only"] * bool(missing) + moved + relayered + [f"order differs on the {side} edge" for side in sorted(reordered)]
    report.item("pins/abstract", not faults,
                f"{len(set(reference) & set(pins))} pins of {path} on the same sides and layers and in the same order along"
                f" {len(edges)} edges, {len(faults)} faults; at most {offset:.2f} um from the position scaled by {scale:.4f}"
                + (f": {'; '.join(faults[:3])}" if faults else ""))


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def pin_side(inst, dbu):
    """The macro edge that its signal pins sit on."""
    body = Box.of(inst.getBBox(), dbu)
    centres = [Box.of(iterm.getBBox(), dbu).centre for iterm in inst.getITerms()
               if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getMPins()]
    if not centres:
        return "none"
    x = sum(c[0] for c in centres) / len(centres) - body.centre[0]
    y = sum(c[1] for c in centres) / len(centres) - body.centre[1]
    if abs(x) / body.width >= abs(y) / body.height:
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


def facing_pair(report, name, left, right, dbu, least_gap):
    if Box.of(left.getBBox(), dbu).x0 > Box.of(right.getBBox(), dbu).x0:
        left, right = right, left
    a, b = Box.of(left.getBBox(), dbu), Box.of(right.getBBox(), dbu)
    gap = b.x0 - a.x1
    sides = (pin_side(left, dbu), pin_side(right, dbu))
    report.item(name, sides == ("east", "west") and gap >= least_gap - 0.01 and abs(a.y0 - b.y0) < 0.01,
                f"{plain(left.getName())} {left.getOrient()} pins {sides[0]}, {plain(right.getName())} {right.getOrient()} pins {sides[1]},"
                f" channel {gap:.2f} um (at least {least_gap:g})")


def channel_need(block, master):
    """Width of pin channel that two facing macros need on the vertical pin layers."""
    tech = block.getTech()
    tech_dbu = tech.getDbUnitsPerMicron()
    per_um = sum(tech_dbu / tech.findLayer(name).getPitch() for name in CHANNEL_LAYERS)
    pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL")
    return 2 * pins, per_um, 2 * pins / per_um


def band_room(boxes, line, y0, y1, die):
    """Free width west and east of x = line at each y between y0 and y1, with the share of y where both reach the band."""
    cuts = sorted({y0, y1, *(v for b in boxes for v in (b.y0, b.y1) if y0 < v < y1)})
    spans = []
    for low, high in zip(cuts, cuts[1:]):
        y = (low + high) / 2
        across = [b for b in boxes if b.y0 < y < b.y1]
        west = min((0.0 if b.x1 > line else line - b.x1 for b in across if b.x0 < line), default=line - die.x0)
        east = min((0.0 if b.x0 < line else b.x0 - line for b in across if b.x1 > line), default=die.x1 - line)
        spans.append((high - low, west, east))
    return spans


def kept_width(spans, side, share):
    """The widest room that one side keeps over at least the share of the span."""
    total = sum(length for length, *_ in spans)
    kept = 0.0
    for length, *room in sorted(spans, key=lambda span: -span[1 + side]):
        kept += length
        if kept >= share * total - 1e-9:
            return room[side]
    return 0.0


def check_macros(report, check, east_of_data, notch, layout, dbu):
    """The layout file's arrangement of the check macros, side by side low in the south leg."""
    boxes = [Box.of(check[(bank,)].getBBox(), dbu) for bank in (0, 1)]
    sides = [pin_side(check[(bank,)], dbu) for bank in (0, 1)]
    orients = [check[(bank,)].getOrient() for bank in (0, 1)]
    xs, ys, wanted = layout.numbers("check_x"), layout.numbers("check_y"), layout.words("check_orient")
    placed = len(xs) == 2 and len(ys) == 2 and all(abs(b.x0 - x) < 0.01 and abs(b.y0 - y) < 0.01 for b, x, y in zip(boxes, xs, ys))
    report.item("macros/check", placed and (not wanted or orients == wanted) and abs(boxes[0].y0 - boxes[1].y0) < 0.01
                and boxes[0].overlap(boxes[1]) == 0 and min(b.x0 for b in boxes) >= east_of_data and all(b.y1 <= notch.y0 for b in boxes),
                f"at ({boxes[0].x0:.2f}, {boxes[0].y0:.2f}) and ({boxes[1].x0:.2f}, {boxes[1].y0:.2f}), {' and '.join(orients)},"
                f" pins {sides[0]} and {sides[1]}; layout file x {' '.join(f'{x:g}' for x in xs)}, y {' '.join(f'{y:g}' for y in ys)},"
                f" {' '.join(wanted) or 'any orientation'}; data rows end at x {east_of_data:.2f}")


def macro_room(report, found, die, notch, dbu):
    """The band along x = W/2 in the south leg, and the pin room below the notch edge."""
    boxes = {name: Box.of(inst.getBBox(), dbu) for name, inst in found.items()}
    line = (die.x0 + die.x1) / 2
    spans = band_room(list(boxes.values()), line, die.y0, notch.y0, die)
    total = sum(length for length, *_ in spans)
    clear = sum(length for length, west, east in spans if min(west, east) >= BAND_UM - 0.001)
    west, east = kept_width(spans, 0, BAND_SHARE), kept_width(spans, 1, BAND_SHARE)
    report.item("macros/band", total > 0 and clear >= BAND_SHARE * total,
                f"no macro within {BAND_UM:g} um of x = {line:.2f} over {100 * clear / total:.0f}% of y {die.y0:.2f} to {notch.y0:.2f}"
                f" (at least {100 * BAND_SHARE:g}%); band {west:.2f} um west, {east:.2f} um east")

    zone = Box(line, notch.y0 - NOTCH_PIN_ROOM_UM, die.x1, notch.y0)
    inside = sorted(name for name, box in boxes.items() if box.overlap(zone) > 0)
    below = max((box.y1 for box in boxes.values() if box.x1 > zone.x0), default=die.y0)
    report.item("macros/notch_pins", not inside,
                f"{len(inside)} macros in {zone}, the first {NOTCH_PIN_ROOM_UM:g} um below the notch edge;"
                f" macros east of the line end at y {below:.2f}" + (f": {', '.join(inside)}" if inside else ""))


def macros(block, dbu, die, notch, report, layout=None):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[plain(inst.getName())] = inst
    report.item("macros/placed", all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER", "PLACED") for inst in found.values()),
                f"{len(found)} macros")

    def named(pattern):
        return {tuple(int(g) for g in match.groups()): inst for name, inst in found.items() if (match := re.match(pattern, name))}

    data = named(r"u_data_b(\d)_w(\d)[./]u_macro$")
    check = named(r"u_check_b(\d)[./]u_macro$")
    tag = named(r"u_tag(\d)[./]u_macro$")
    report.item("macros/count", (len(data), len(check), len(tag)) == (8, 2, 4),
                f"{len(data)} data, {len(check)} check, {len(tag)} tag (8, 2, 4 planned)")
    if (len(data), len(check), len(tag)) != (8, 2, 4):
        return
    box = {key: Box.of(inst.getBBox(), dbu) for key, inst in data.items()}

    # A layout file's narrower channel must still hold the facing pins on the vertical pin layers.
    least_channel = DATA_CHANNEL_UM
    if layout:
        pins, per_um, need = channel_need(block, data[(0, 0)].getMaster())
        least_channel = math.ceil(max(PIN_ROOM_UM, need) * 100) / 100
        report.note(f"data channel: {pins} signal pins of a pair over {per_um:.1f} tracks/um on {', '.join(CHANNEL_LAYERS)}"
                    f" need {need:.2f} um, pin room {PIN_ROOM_UM:g} um; the layout file gives {layout.number('data_channel', 0):g} um")

    # Data rows
    quarter = Box(die.x0, die.y0, notch.x0, notch.y0)
    for bank in (0, 1):
        row = [box[(bank, way)] for way in range(4)]
        report.item(f"macros/data_row{bank}", max(b.y0 for b in row) - min(b.y0 for b in row) < 0.01 and all(b.inside(quarter) for b in row),
                    f"bank {bank} at y {row[0].y0:.2f} to {row[0].y1:.2f}, in the southwest quarter")
        for first in (0, 2):
            facing_pair(report, f"macros/data_b{bank}_w{first}{first + 1}", data[(bank, first)], data[(bank, first + 1)], dbu, least_channel)
    report.item("macros/data_banks", min(box[(1, way)].y0 for way in range(4)) >= max(box[(0, way)].y1 for way in range(4)),
                "bank 1 above bank 0")

    # Check macros
    east_of_data = max(b.x1 for b in box.values())
    if layout:
        check_macros(report, check, east_of_data, notch, layout, dbu)
    else:
        stacked = [Box.of(check[(bank,)].getBBox(), dbu) for bank in (0, 1)]
        sides = [pin_side(check[(bank,)], dbu) for bank in (0, 1)]
        report.item("macros/check", abs(stacked[0].x0 - stacked[1].x0) < 0.01 and stacked[0].overlap(stacked[1]) == 0
                    and sides == ["east", "east"] and min(b.x0 for b in stacked) >= east_of_data and all(b.y1 <= notch.y0 for b in stacked),
                    f"x {stacked[0].x0:.2f} and {stacked[1].x0:.2f}, pins {sides[0]} and {sides[1]}, data rows end at x {east_of_data:.2f}")

    # Tag row
    tags = {key[0]: Box.of(inst.getBBox(), dbu) for key, inst in tag.items()}
    top_of_data = max(b.y1 for b in box.values())
    report.item("macros/tag_row", max(b.y0 for b in tags.values()) - min(b.y0 for b in tags.values()) < 0.01
                and min(b.y0 for b in tags.values()) >= top_of_data and all(b.x1 <= notch.x0 for b in tags.values()),
                f"at y {tags[0].y0:.2f}, data rows end at y {top_of_data:.2f}")
    for first in (0, 2):
        facing_pair(report, f"macros/tag_w{first}{first + 1}", tag[(first,)], tag[(first + 1,)], dbu, 0.0)

    if layout:
        macro_room(report, found, die, notch, dbu)


# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
def region_members(region):
    members = {inst.getName(): inst for inst in region.getRegionInsts()}
    for group in region.getGroups():
        members.update((inst.getName(), inst) for inst in group.getInsts())
    return members


def lane_regions(block):
    """Each lane's region is the one that holds most of its cells. Repair buffers may join either."""
    regions, foreign = {}, {}
    for region in block.getRegions():
        members = list(region_members(region))
        zones = Counter(zone_of(name) for name in members if zone_of(name) != "shared")
        if zones:
            zone = zones.most_common(1)[0][0]
            regions[zone] = region
            foreign[zone] = [plain(name) for name in members if zone_of(name) not in (zone, "shared")]
    return regions, foreign


def fences(block, dbu, die, notch, report, layout=None):
    regions, foreign = lane_regions(block)
    for zone in ("u_master", "u_checker"):
        region = regions.get(zone)
        detail = f"region {region.getName()}, {region.getRegionType()}, {len(foreign[zone])} cells of the other lane" if region else "no region holds its cells"
        report.item(f"fence/{zone}", region is not None and region.getRegionType() == "EXCLUSIVE" and not foreign[zone], detail)
    if len(regions) < 2:
        return
    boxes = {zone: [Box.of(shape, dbu) for shape in region.getBoundaries()] for zone, region in regions.items()}
    gap = min(a.distance(b) for a in boxes["u_master"] for b in boxes["u_checker"])
    report.item("fence/separation", gap >= FENCE_GAP_UM, f"{gap:.1f} um between the lanes' regions (at least {FENCE_GAP_UM:g})")
    if layout:
        nearest = min(((a.distance(b), a, b) for a in boxes["u_master"] for b in boxes["u_checker"]), key=lambda entry: entry[0])
        report.item("fence/separation_plan", gap >= FENCE_PLAN_GAP_UM,
                    f"{gap:.2f} um between master box {nearest[1]} and checker box {nearest[2]} (at least {FENCE_PLAN_GAP_UM:g})")

    legs = {"u_master": Box(die.x0, notch.y0, notch.x0, die.y1), "u_checker": Box(notch.x0, die.y0, die.x1, notch.y0)}
    for zone, leg in legs.items():
        report.item(f"fence/{zone}_leg", all(b.inside(leg) for b in boxes[zone]),
                    f"region within {'the north leg' if zone == 'u_master' else 'the east leg'} {leg}")

    for zone in ("u_master", "u_checker"):
        stray = [inst.getName() for inst in block.getInsts() if zone_of(inst.getName()) == zone and inst.isPlaced()
                 and not any(Box.of(inst.getBBox(), dbu).inside(b) for b in boxes[zone])]
        report.item(f"fence/{zone}_cells", not stray, f"{len(stray)} placed cells of {zone} outside its region" + (f", such as {plain(stray[0])}" if stray else ""))


def is_logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and not is_spare(inst) and not NOT_LOGIC.match(master.getName())


def cell_area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def densities(block, dbu, notch, layout):
    """Logic cell area and free area of each lane's fence and, with a layout file, of the corner with the data
    channels, in um2. Flops count at the area of the master that the DEF gives them."""
    regions, _ = lane_regions(block)
    found = {}
    for zone, region in regions.items():
        cells = sum(cell_area(inst, dbu) for inst in region_members(region).values() if is_logic(inst))
        found[zone] = (cells, free_area([Box.of(shape, dbu) for shape in region.getBoundaries()]))
    fenced = [Box.of(shape, dbu) for region in block.getRegions() for shape in region.getBoundaries()]
    blocked = [Box.of(inst.getBBox(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock()]
    blocked += [Box.of(blockage.getBBox(), dbu) for blockage in block.getBlockages() if not blockage.isSoft()]
    if layout is None:
        return found
    corner = layout.boxes("spare_corner") + layout.boxes("spare_channel")
    cells = sum(cell_area(inst, dbu) for inst in block.getInsts() if is_logic(inst) and inst.getGroup() is None and inst.getRegion() is None)
    found["corner"] = (cells, free_area(corner, [*fenced, *blocked, notch]))
    return found


def fence_density(early, late, source, report):
    """Judged on the floorplan DEF, where the netlist is the one that the fences were sized for. Later DEFs
    carry repair buffers, so their figure is only reported."""
    low, high = FENCE_DENSITY_PCT
    for zone in ("u_master", "u_checker"):
        cells, area = early.get(zone, (0.0, 0.0))
        share = 100 * cells / area if area else 0.0
        report.item(f"fence/density_{zone[2:]}", area > 0 and low <= share <= high,
                    f"{share:.1f}% = {cells:.0f} um2 logic cells / {area:.0f} um2 of fence on the {source} ({low:g} to {high:g})")
    cells, area = early["corner"]
    report.note(f"corner density {100 * cells / area if area else 0.0:.1f}% = {cells:.0f} um2 unfenced logic cells"
                f" / {area:.0f} um2 free of the corner and channel boxes, on the {source}")
    if late is not None:
        report.note("density on this DEF: " + ", ".join(f"{zone.replace('u_', '')} {100 * cells / area if area else 0.0:.1f}%"
                                                       for zone, (cells, area) in late.items()))


# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
def bump_pads(block, dbu):
    pads = {"VDD": {}, "VSS": {}}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"(VDD|VSS)_bump_\d+", plain(bterm.getName()))
        if match:
            shapes = [(shape.getTechLayer().getName() if shape.getTechLayer() is not None else None, Box.of(shape, dbu))
                      for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
            pads[match[1]][plain(bterm.getName())] = (bterm.getNet().getName() if bterm.getNet() else None, shapes)
    return pads


def pad_centre(shapes):
    """Centre of the strap boxes under a pad, which stands for the pad's own centre: the strap pattern repeats
    at the pad pitch, so pads of one row measure alike."""
    return Box(min(b.x0 for _, b in shapes), min(b.y0 for _, b in shapes), max(b.x1 for _, b in shapes), max(b.y1 for _, b in shapes)).centre


def bumps(block, dbu, layout, report):
    pads = bump_pads(block, dbu)
    expected = int(layout.number("bump_pads_per_rail", 0)) if layout else BUMP_PADS_PER_RAIL
    report.item("bumps/count", expected > 0 and all(len(pads[rail]) == expected for rail in pads),
                f"VDD {len(pads['VDD'])}, VSS {len(pads['VSS'])} pads ({expected} per rail planned)")

    centres = {rail: {name: pad_centre(shapes) for name, (_, shapes) in found.items() if shapes} for rail, found in pads.items()}
    pairs = [(math.dist(centres[rail][a], centres[rail][b]), a, b) for rail in centres
             for a in centres[rail] for b in centres[rail] if a < b]
    nearest = min(pairs, default=(0.0, "none", "none"))
    report.item("bumps/pitch", bool(pairs) and nearest[0] >= BUMP_PITCH_UM - 0.01,
                f"pads of one rail at least {nearest[0]:.2f} um apart centre to centre, {nearest[1]} and {nearest[2]}"
                f" (at least {BUMP_PITCH_UM:g})")

    straps = {}
    for rail in pads:
        net = block.findNet(rail)
        straps[rail] = [Box.of(shape, dbu) for swire in (net.getSWires() if net else []) for shape in swire.getWires()
                        if not shape.isVia() and shape.getTechLayer() is not None and shape.getTechLayer().getName() == BUMP_LAYER]
    faults, narrowest = [], math.inf
    for rail, found in pads.items():
        for name, (net, shapes) in sorted(found.items()):
            under = [next((index for index, strap in enumerate(straps[rail]) if box.inside(strap)), None)
                     for layer, box in shapes if layer == BUMP_LAYER]
            if net != rail or len(shapes) != BUMP_STRAPS or None in under or len(set(under)) != len(shapes):
                faults.append(f"{name} on {net}, {len(shapes)} boxes, {len({i for i in under if i is not None})} {rail} straps")
            narrowest = min([narrowest, *(box.width for _, box in shapes)])
    total = sum(len(found) for found in pads.values())
    report.item("bumps/straps", total > 0 and not faults,
                f"{total - len(faults)} of {total} pads drawn as one {BUMP_LAYER} box on each of {BUMP_STRAPS} straps of their own rail,"
                f" narrowest box {narrowest:.2f} um" + (f": {'; '.join(faults[:3])}" if faults else ""))

    # Rails alternate along each row and from row to row, on a lattice of half the pitch along the rows.
    if layout and layout.words("bump_rails") == ["alternate"]:
        lattice = layout.numbers("bump_lattice")
        if len(lattice) != 2:
            report.item("bumps/rails", False, f"bump_lattice of the layout file is {' '.join(layout.words('bump_lattice')) or 'missing'}")
            return
        step = BUMP_PITCH_UM / 2
        spots, wrong = Counter(), []
        for rail in centres:
            for name, (x, y) in centres[rail].items():
                i, j = round((x - lattice[0]) / step), round((y - lattice[1]) / BUMP_PITCH_UM)
                spots[(i, j)] += 1
                if rail != ("VDD" if (i + j) % 2 == 0 else "VSS"):
                    wrong.append(f"{name} at lattice point ({i}, {j})")
        shared = [spot for spot, count in spots.items() if count > 1]
        report.item("bumps/rails", total > 0 and not wrong and not shared,
                    f"{total} pads on the lattice ({lattice[0]:g} + {step:g} i, {lattice[1]:g} + {BUMP_PITCH_UM:g} j), VDD where i + j is even:"
                    f" {len(wrong)} on the other rail's point, {len(shared)} points with two pads" + (f": {wrong[0]}" if wrong else ""))


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
def layer_index(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer is not None else None


def routing_layers(block, settings, pins, report):
    tech = block.getTech()
    top = layer_index(tech, SIGNAL_TOP_LAYER)

    text = "\n".join(path.read_text() for path in settings)
    stated = re.findall(r"^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
    stated += re.findall(r"set_routing_layers\b[^\n]*-signal\s+\S+-(\w+)", text)
    report.item("layers/flow_setting", bool(stated) and all(name == SIGNAL_TOP_LAYER for name in stated),
                f"signal layers up to {', '.join(stated) or 'no stated layer'} in the flow's settings")
    placements = "\n".join(re.findall(r"^\s*place_pins?\b.*$", text, re.M))
    pin_layers = re.findall(r"-(?:hor_layers|ver_layers|layer)\s+\{?(M\d+)", placements)
    high_settings = [name for name in pin_layers if layer_index(tech, name) is None or layer_index(tech, name) > top]
    report.item("layers/flow_pins", not high_settings,
                f"pin layers in the flow's pin placement: {', '.join(sorted(set(pin_layers))) or 'none'}")

    high = [name for name, (bterm, _) in pins.items() for bpin in bterm.getBPins() for shape in bpin.getBoxes()
            if shape.getTechLayer() is not None and layer_index(tech, shape.getTechLayer().getName()) > top]
    report.item("layers/pins", not high, f"{len(high)} port shapes above {SIGNAL_TOP_LAYER}")

    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None or not hasattr(wire, "getGeometry"):
            continue
        for shape in wire.getGeometry(False):
            layer = shape.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top:
                above.add(net.getName())
    report.item("layers/signal_wires", not above, f"{len(above)} signal nets with wire above {SIGNAL_TOP_LAYER}")

    for kind in ("POWER", "GROUND"):
        nets = [net for net in block.getNets() if net.getSigType() == kind]
        layers = {shape.getTechLayer().getName() for net in nets for swire in net.getSWires() for shape in swire.getWires()
                  if shape.getTechLayer() is not None}
        report.item(f"layers/{kind.lower()}_mesh", set(SUPPLY_LAYERS) <= layers,
                    f"{', '.join(net.getName() for net in nets) or 'no net'} on {', '.join(sorted(layers)) or 'nothing'}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def is_scan_flop(inst):
    return re.match(r"SDF", inst.getMaster().getName()) is not None


def is_repeater(inst):
    return re.match(r"(BUF|HB|INV|CKINV)\w*_ASAP7", inst.getMaster().getName()) is not None


def sinks(net, seen=None):
    """Input pins that a net reaches, through buffers and inverters."""
    seen = seen if seen is not None else set()
    found = []
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst):
            for out in inst.getITerms():
                if out.isOutputSignal():
                    found += sinks(out.getNet(), seen)
        else:
            found.append(iterm)
    return found


def ports_reached(net, seen=None):
    """Ports that a net reaches, through any chain of buffers and inverters (hold repair adds several)."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    found = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_repeater(iterm.getInst()):
            for out in iterm.getInst().getITerms():
                if out.isOutputSignal():
                    found += ports_reached(out.getNet(), seen)
    return found


def source_ports(net, seen=None):
    """Ports that drive a net, back through any chain of buffers and inverters (the clock tree's)."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    found = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and is_repeater(iterm.getInst()):
            for inp in iterm.getInst().getITerms():
                if inp.isInputSignal():
                    found += source_ports(inp.getNet(), seen)
    return found


def scan_chains(block, report):
    flops = {inst.getName(): inst for inst in block.getInsts() if is_scan_flop(inst)}
    plain_flops = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    spare_flops = sum(1 for inst in flops.values() if is_spare(inst))
    report.item("scan/full", flops and not plain_flops,
                f"{len(flops)} scan flops ({spare_flops} of them spare), {len(plain_flops)} flops without scan")

    enable = block.findBTerm("scan_en")
    reached = {iterm.getInst().getName() for iterm in sinks(enable.getNet() if enable else None) if iterm.getMTerm().getName() == "SE"}
    missing = [name for name in flops if name not in reached]
    report.item("scan/enable", not missing, f"scan_en reaches SE of {len(reached & flops.keys())} of {len(flops)} scan flops")

    outputs = {plain(bterm.getName()) for bterm in block.getBTerms() if plain(bterm.getName()).startswith("scan_out")}
    inputs = sorted((plain(bterm.getName()), bterm) for bterm in block.getBTerms() if plain(bterm.getName()).startswith("scan_in"))
    first_stages = {iterm.getInst().getName() for iterm in sinks(block.findBTerm("rst_n").getNet() if block.findBTerm("rst_n") else None)
                    if iterm.getMTerm().getName() == "D"}

    chains, faults = [], []
    for name, bterm in inputs:
        chain, net, end = [], bterm.getNet(), None
        while net is not None:
            following = [iterm for iterm in sinks(net) if iterm.getMTerm().getName() == "SI" and is_scan_flop(iterm.getInst())]
            ports = [name for name in ports_reached(net) if plain(name) in outputs]
            if ports:
                end = plain(ports[0])
                break
            if len(following) != 1 or following[0].getInst().getName() in chain:
                faults.append(f"{name} stops after {len(chain)} flops at net {net.getName()}")
                break
            flop = following[0].getInst()
            chain.append(flop.getName())
            out = next((iterm for iterm in flop.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None), None)
            net = out.getNet() if out else None
        if end is not None:
            chains.append((name, chain))

    report.item("scan/stitched", bool(inputs) and not faults and len(chains) == len(inputs),
                f"{len(chains)} of {len(inputs)} chains reach a scan output" + (f"; {faults[0]}" if faults else ""))
    if not chains:
        return
    on_chain = [flop for _, chain in chains for flop in chain]
    report.item("scan/coverage", sorted(on_chain) == sorted(flops),
                f"{len(set(on_chain))} of {len(flops)} scan flops on a chain, {len(on_chain) - len(set(on_chain))} twice")
    report.item("scan/count", 14 <= len(chains) <= 18, f"{len(chains)} chains (about 16 planned)")
    lengths = [len(chain) for _, chain in chains]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report.item("scan/balance", spread <= CHAIN_BALANCE, f"{min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}% (at most {100 * CHAIN_BALANCE:g}%)")
    mixed = [name for name, chain in chains if len({zone_of(flop) for flop in chain}) > 1]
    report.item("scan/zones", not mixed, f"{len(mixed)} chains mix zones" + (f": {', '.join(mixed[:4])}" if mixed else ""))
    ends = [name for name, chain in chains if chain and chain[-1] in first_stages]
    report.item("scan/synchronizer_end", not ends, f"{len(ends)} chains end on the reset synchronizer's first stage")


# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------
SPARE_MIX = {
    "tielo": "TIELOx1", "flop": "SDFHx1", "aoi22": "AOI22x1", "oai22": "OAI22x1", "xor": "XOR2xp5",
    "tiehi": "TIEHIx1", "inv0": "INVx2", "inv1": "INVx2", "nand0": "NAND2x1", "nand1": "NAND2x1",
    "nor0": "NOR2x1", "nor1": "NOR2x1", "buf": "BUFx4", "and": "AND2x2", "or": "OR2x2", "ao21": "AO21x1",
    "oa21": "OA21x2",
}
SPARE_MIX = {cell: f"{master}_ASAP7_75t_R" for cell, master in SPARE_MIX.items()}
SPARE_REGIONS = ("master", "checker", "strip", "corner")
SPARE_COUNTS = {"master": (15, 15), "checker": (15, 15), "strip": (1, 2), "corner": (1, None)}
SPARE_NAME = re.compile(r"spare_(master|checker|strip|corner)_(\d\d)_(\w+)")
NOT_LOGIC = re.compile(r"(TAPCELL|FILLER|DECAP)")


class Islands:
    """Spare cells by island, with the corner region derived as the spare stage derives it."""

    def __init__(self, block, dbu, notch, layout=None):
        self.block, self.dbu, self.layout = block, dbu, layout
        self.cells, self.misnamed = {}, []
        for inst in block.getInsts():
            if not is_spare(inst):
                continue
            match = SPARE_NAME.fullmatch(plain(inst.getName()))
            if match:
                self.cells.setdefault((match[1], int(match[2])), {})[match[3]] = inst
            else:
                self.misnamed.append(plain(inst.getName()))
        self.boxes = {}
        for key, cells in self.cells.items():
            shapes = [Box.of(inst.getBBox(), dbu) for inst in cells.values()]
            self.boxes[key] = Box(min(b.x0 for b in shapes), min(b.y0 for b in shapes),
                                  max(b.x1 for b in shapes), max(b.y1 for b in shapes))

        self.core = Box.of(block.getCoreArea(), dbu)
        self.notch = notch
        self.fences = {region.getName(): [Box.of(shape, dbu) for shape in region.getBoundaries()] for region in block.getRegions()}
        # A gap under 2 um between the macros and the core edge takes no island, so it joins the macro block.
        # The spare stage draws the block from the core's corner in the same way.
        blocks = [Box.of(inst.getBBox(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock()]
        self.macro_block = None
        if blocks:
            found = Box(min(b.x0 for b in blocks), min(b.y0 for b in blocks), max(b.x1 for b in blocks), max(b.y1 for b in blocks))
            c = self.core
            self.macro_block = Box(c.x0 if found.x0 - c.x0 < MACRO_EDGE_UM else found.x0,
                                   c.y0 if found.y0 - c.y0 < MACRO_EDGE_UM else found.y0,
                                   c.x1 if c.x1 - found.x1 < MACRO_EDGE_UM else found.x1,
                                   c.y1 if c.y1 - found.y1 < MACRO_EDGE_UM else found.y1)

        # A layout file names the corner's boxes and the data channels, whose islands count as the corner's.
        self.counts, self.total = SPARE_COUNTS, SPARE_TOTAL
        self.corner_boxes, self.channels = [], []
        if layout:
            self.channels = layout.boxes("spare_channel")
            self.corner_boxes = layout.boxes("spare_corner") + self.channels
            self.counts = {**SPARE_COUNTS, "master": LAYOUT_SPARE_LANE, "checker": LAYOUT_SPARE_LANE}
            self.total = LAYOUT_SPARE_TOTAL

    @staticmethod
    def name(key):
        return f"spare_{key[0]}_{key[1]:02d}"

    def of(self, region):
        return {key: box for key, box in self.boxes.items() if key[0] == region}

    def in_fence(self, x, y):
        return any(b.x0 <= x < b.x1 and b.y0 <= y < b.y1 for boxes in self.fences.values() for b in boxes)

    def in_macro_block(self, x, y):
        b = self.macro_block
        return b is not None and b.x0 <= x < b.x1 and b.y0 <= y < b.y1

    def in_corner(self, x, y):
        c, n = self.core, self.notch
        if not (c.x0 <= x < c.x1 and c.y0 <= y < c.y1) or self.in_fence(x, y) or (n.x0 <= x < n.x1 and n.y0 <= y < n.y1):
            return False
        if self.layout:
            return any(b.x0 <= x < b.x1 and b.y0 <= y < b.y1 for b in self.corner_boxes)
        return not self.in_macro_block(x, y)

    def in_channel(self, x, y):
        return any(b.x0 <= x < b.x1 and b.y0 <= y < b.y1 for b in self.channels)


def none_found(report, islands):
    if islands.cells or islands.misnamed:
        return False
    for name in ("masters", "islands", "groups", "ties", *(f"reach_{region}" for region in SPARE_REGIONS)):
        report.item(f"spare/{name}", False, "no spare cells in the DEF")
    return True


def spare_masters(islands, report):
    wanted = Counter(SPARE_MIX.values())
    by_region = {region: Counter() for region in SPARE_REGIONS}
    odd = []
    for key, cells in sorted(islands.cells.items()):
        found = Counter(inst.getMaster().getName() for inst in cells.values())
        by_region[key[0]] += found
        missing = sorted(set(SPARE_MIX) - set(cells))
        extra = sorted(set(cells) - set(SPARE_MIX))
        wrong = sorted(f"{cell} is {inst.getMaster().getName()}" for cell, inst in cells.items()
                       if cell in SPARE_MIX and inst.getMaster().getName() != SPARE_MIX[cell])
        if missing or extra or wrong:
            parts = [f"no {', '.join(missing)}"] * bool(missing) + [f"extra {', '.join(extra)}"] * bool(extra) + wrong
            odd.append(f"{islands.name(key)} {'; '.join(parts)}")

    # Masters by region
    counts = {region: len(islands.of(region)) for region in SPARE_REGIONS}
    report.note(f"{'spare master':22} {'island':>6} " + " ".join(f"{region:>7}" for region in SPARE_REGIONS))
    for master in sorted(set(wanted) | {m for c in by_region.values() for m in c}):
        report.note(f"{master:22} {wanted.get(master, 0):6d} " + " ".join(f"{by_region[region][master]:7d}" for region in SPARE_REGIONS))
    report.note(f"{'islands':22} {'':6} " + " ".join(f"{counts[region]:7d}" for region in SPARE_REGIONS))
    for line in odd:
        report.note(f"spare island differs: {line}")
    report.item("spare/masters", bool(islands.cells) and not odd and not islands.misnamed,
                f"{len(islands.cells)} islands, {len(odd)} differ from the mix of {len(SPARE_MIX)} cells,"
                f" {len(islands.misnamed)} spare cells of no island" + (f": {odd[0]}" if odd else f": {islands.misnamed[0]}" if islands.misnamed else ""))


def spare_islands(islands, report):
    faults = []
    for key, cells in sorted(islands.cells.items()):
        name = islands.name(key)
        if set(SPARE_MIX) - set(cells):
            faults.append(f"{name} has {len(cells)} cells")
        loose = [cell for cell, inst in cells.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
        if loose:
            faults.append(f"{name} {loose[0]} is {cells[loose[0]].getPlacementStatus()}")
        rows = {}
        for inst in cells.values():
            shape = Box.of(inst.getBBox(), islands.dbu)
            rows.setdefault(round(shape.y0, 3), []).append(shape)
        heights = {round(shape.height, 3) for row in rows.values() for shape in row}
        ys = sorted(rows)
        if len(ys) != 2 or len(heights) != 1 or abs(ys[1] - ys[0] - heights.pop()) > 0.001:
            faults.append(f"{name} stands in {len(ys)} rows at y {', '.join(f'{y:.2f}' for y in ys)}")
            continue

        # Split: a row spans more than its cells, or the rows do not stand over each other.
        spans = [max(b.x1 for b in row) - min(b.x0 for b in row) for row in rows.values()]
        widths = [sum(b.width for b in row) for row in rows.values()]
        box = islands.boxes[key]
        if any(span > width + SPARE_SPLIT_UM for span, width in zip(spans, widths)) or box.width > max(widths) + SPARE_SPLIT_UM:
            faults.append(f"{name} is split over {box.width:.2f} um for {max(widths):.2f} um of cells")

    counts = {region: sorted(index for reg, index in islands.cells if reg == region) for region in SPARE_REGIONS}
    for region, (least, most) in islands.counts.items():
        count = len(counts[region])
        if count < least or (most is not None and count > most):
            faults.append(f"{count} {region} islands")
        if counts[region] != list(range(count)):
            faults.append(f"{region} islands numbered {', '.join(f'{index:02d}' for index in counts[region])}")
    total = len(islands.cells)
    if not islands.total[0] <= total <= islands.total[1]:
        faults.append(f"{total} islands in all")
    report.item("spare/islands", not faults,
                f"{total} islands ({', '.join(f'{region} {len(counts[region])}' for region in SPARE_REGIONS)}),"
                f" {len(faults)} faults" + (f": {'; '.join(faults[:3])}" if faults else ", each whole and fixed in two neighbouring rows"))


def spare_groups(islands, report):
    outside, astray = [], []
    for key, cells in sorted(islands.cells.items()):
        region = key[0]
        for cell, inst in sorted(cells.items()):
            group = inst.getGroup()
            group_name = group.getName() if group is not None else None
            wanted = None if region == "corner" else region
            if group_name != wanted or (region == "corner" and inst.getRegion() is not None):
                outside.append(f"{plain(inst.getName())} in {group_name or 'no group'}")
            box = Box.of(inst.getBBox(), islands.dbu)
            if region == "corner":
                ok = all(islands.in_corner(x, y) for x, y in ((box.x0, box.y0), (box.x1 - 0.001, box.y1 - 0.001), box.centre))
            else:
                ok = any(box.inside(fence) for fence in islands.fences.get(region, []))
            if not ok:
                astray.append(plain(inst.getName()))
    report.item("spare/groups", not outside and not astray,
                f"{len(outside)} spare cells outside their region's group, {len(astray)} outside their region's area"
                + (f": {outside[0]}" if outside else f": {astray[0]}" if astray else ""))


def spare_ties(islands, report):
    clock = islands.block.findBTerm("clk")
    off_tie, driving, flop_faults, tie_faults = [], [], [], []
    for key, cells in sorted(islands.cells.items()):
        name = islands.name(key)
        nets = {kind: islands.block.findNet(f"{name}_{kind}") for kind in ("lo", "hi")}
        members = {inst.getName() for inst in cells.values()}
        own = {net.getName() for net in nets.values() if net is not None}

        # Tie nets
        for kind, cell in (("lo", "tielo"), ("hi", "tiehi")):
            net = nets[kind]
            tie = cells.get(cell)
            out = next((iterm for iterm in tie.getITerms() if iterm.isOutputSignal()), None) if tie else None
            if net is None or out is None or out.getNet() is None or out.getNet().getName() != net.getName():
                tie_faults.append(f"{name}_{kind} not driven by its {cell}")
            if net is not None:
                tie_faults += [f"{name}_{kind} reaches {plain(iterm.getInst().getName())}" for iterm in net.getITerms()
                               if iterm.getInst().getName() not in members]
                tie_faults += [f"{name}_{kind} reaches port {plain(bterm.getName())}" for bterm in net.getBTerms()]

        # Gates and flop
        for cell, inst in sorted(cells.items()):
            if cell in ("tielo", "tiehi"):
                continue
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if cell == "flop":
                    if pin == "D" and (net is None or nets["lo"] is None or net.getName() != nets["lo"].getName()):
                        flop_faults.append(f"{plain(inst.getName())} D on {plain(net.getName()) if net else 'no net'}")
                    if pin == "CLK" and (clock is None or "clk" not in {plain(port) for port in source_ports(net)}):
                        flop_faults.append(f"{plain(inst.getName())} CLK off the clock tree")
                elif iterm.isInputSignal() and (net is None or net.getName() not in own):
                    off_tie.append(f"{plain(inst.getName())}/{pin} on {plain(net.getName()) if net else 'no net'}")
                elif iterm.isOutputSignal() and net is not None and (net.getBTerms() or any(other.getInst().getName() != inst.getName()
                                                                                            for other in net.getITerms())):
                    driving.append(f"{plain(inst.getName())}/{pin} drives {plain(net.getName())}")

    faults = off_tie + driving + flop_faults + tie_faults
    report.item("spare/ties", bool(islands.cells) and not faults,
                f"{len(off_tie)} spare inputs off their island's tie nets, {len(driving)} gate outputs driving a load,"
                f" {len(flop_faults)} flop faults (D on lo, CLK on the tree), {len(tie_faults)} tie net faults"
                + (f": {faults[0]}" if faults else ""))


def logic_cells(block, dbu):
    """Placed logic cells as (name, x, y, group); spares, taps, fill, decap and macros are not logic."""
    found = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_spare(inst) or NOT_LOGIC.match(master.getName()) or not inst.isPlaced():
            continue
        group = inst.getGroup()
        x, y = Box.of(inst.getBBox(), dbu).centre
        found.append((plain(inst.getName()), x, y, group.getName() if group is not None else None))
    return found


def nearest(x, y, boxes):
    point = Box(x, y, x, y)
    return min((point.distance(box) for box in boxes), default=math.inf)


def spare_reach(islands, report):
    cells = logic_cells(islands.block, islands.dbu)
    for region in SPARE_REGIONS:
        if region == "corner" and islands.layout:
            members = [cell for cell in cells if cell[3] is None]
        elif region == "corner":
            members = [cell for cell in cells if cell[3] is None and islands.in_corner(cell[1], cell[2])]
        else:
            members = [cell for cell in cells if cell[3] == region]
        boxes = list(islands.of(region).values())
        worst, worst_name = 0.0, "none"
        for name, x, y, _ in members:
            distance = nearest(x, y, boxes)
            if distance > worst:
                worst, worst_name = distance, name
        report.item(f"spare/reach_{region}", bool(members) and bool(boxes) and worst <= SPARE_REACH_UM,
                    f"{len(members)} logic cells, {len(boxes)} islands, farthest {worst:.2f} um from one"
                    f" (at most {SPARE_REACH_UM:g}): {worst_name}")

    if islands.layout:
        corner = list(islands.of("corner").values())
        channel = [cell for cell in cells if cell[3] is None and islands.in_channel(cell[1], cell[2])]
        elsewhere = [cell for cell in cells if cell[3] is None and not islands.in_corner(cell[1], cell[2])]
        worst = max(((nearest(x, y, corner), name) for name, x, y, _ in channel), default=(0.0, "none"))
        report.note(f"spare channels: {len(channel)} logic cells in the data pin channels, farthest {worst[0]:.1f} um from a corner"
                    f" island ({worst[1]}); {len(elsewhere)} unfenced cells outside the corner and channel boxes")
        return

    # Macro channels are not judged.
    channel = [cell for cell in cells if cell[3] is None and islands.in_macro_block(cell[1], cell[2])]
    elsewhere = [cell for cell in cells if cell[3] is None and not islands.in_macro_block(cell[1], cell[2])
                 and not islands.in_corner(cell[1], cell[2])]
    boxes = list(islands.boxes.values())
    worst = max(((nearest(x, y, boxes), name) for name, x, y, _ in channel), default=(0.0, "none"))
    report.note(f"spare channels: {len(channel)} logic cells in the macro channels, farthest {worst[0]:.1f} um from any island"
                f" ({worst[1]}); {len(elsewhere)} unfenced cells outside both corner and macro block")


def spares(block, dbu, notch, report, layout=None):
    islands = Islands(block, dbu, notch, layout)
    if none_found(report, islands):
        return
    spare_masters(islands, report)
    spare_islands(islands, report)
    spare_groups(islands, report)
    spare_ties(islands, report)
    spare_reach(islands, report)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--settings", type=Path, nargs="+", required=True, help="the flow's settings and scripts")
    parser.add_argument("--floorplan-def", type=Path, help="the DEF after the scan swap, for utilization; default --def")
    parser.add_argument("--utilization", type=float, help=f"target in %%; {UTILIZATION_PCT:g}, or {LAYOUT_UTILIZATION_PCT:g} with --layout")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--chains", action="store_true", help="judge stitched scan chains")
    parser.add_argument("--spares", action="store_true", help="judge the spare islands, which a DEF after global placement must have")
    parser.add_argument("--layout", type=Path, help="the configuration's layout file; release 1.3 has none")
    parser.add_argument("--abstract", type=Path, default=Path("views/laiwu_l1d.lef"),
                        help="release 1.3's abstract, whose pins a layout file's outline keeps")
    parser.add_argument("--pending", type=Path, help="signoff/pending, whose rows CONFIG.check_floorplan.ITEM stand open")
    parser.add_argument("--config", default="laiwu_l1d", help="the configuration whose pending rows apply")
    args = parser.parse_args()

    floorplan = args.floorplan_def or args.def_file
    missing = [str(path) for path in [args.def_file, floorplan, *args.lef, *args.settings, *([args.layout] if args.layout else [])]
               if not path.is_file()]
    if missing:
        print(f"FAIL check_floorplan: missing {', '.join(missing)}")
        return 1
    layout = Layout(args.layout) if args.layout else None
    target = args.utilization if args.utilization is not None else LAYOUT_UTILIZATION_PCT if layout else UTILIZATION_PCT

    report = Report(pending=pending_items(args.pending, args.config, "check_floorplan"))
    tech = Tech()
    for lef in args.lef:
        tech.readLef(str(lef))

    # Utilization at the floorplan, before placement adds buffers
    early, early_density = None, None
    if floorplan != args.def_file:
        early_design = Design(tech)
        early_design.readDef(str(floorplan))
        early_block = early_design.getBlock()
        early_dbu = early_block.getDbUnitsPerMicron()
        _, early_notch = outline(early_block, early_dbu, Report(quiet=True))
        early = areas(early_block, early_dbu, early_notch)
        if layout:
            early_density = densities(early_block, early_dbu, early_notch, layout)
        odb.dbChip_destroy(tech.getDB().getChip())

    design = Design(tech)
    design.readDef(str(args.def_file))
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die, notch = outline(block, dbu, report)
    if layout:
        width = layout.number("width", 0.0)
        report.item("outline/size", abs(die.width - width) < 0.001 and abs(die.height - width) < 0.001,
                    f"die {die.width:.3f} x {die.height:.3f} um, {width:g} um square in {args.layout}")
    placed = areas(block, dbu, notch)
    utilization(early or placed, placed, target, args.tolerance, report,
                LAYOUT_SPARE_UTILIZATION_PCT if layout else SPARE_UTILIZATION_PCT)
    keep_out(block, dbu, notch, report)
    pins = pin_sides(block, dbu, die, notch, report)
    if layout:
        pins_abstract(block, dbu, die, notch, pins, args.abstract, report)
    macros(block, dbu, die, notch, report, layout)
    fences(block, dbu, die, notch, report, layout)
    if layout:
        density = densities(block, dbu, notch, layout)
        if early_density is None:
            fence_density(density, None, "DEF", report)
        else:
            fence_density(early_density, density, "floorplan DEF", report)
    else:
        # Without a layout file the fences are release 1.3's, sized by section 13.2 and not to a density, so
        # their density is reported and not judged.
        density = densities(block, dbu, notch, None)
        report.note("fence density on this DEF: " + ", ".join(
            f"{zone.replace('u_', '')} {100 * cells / area if area else 0.0:.1f}% = {cells:.0f} / {area:.0f} um2"
            for zone, (cells, area) in density.items()))
    routing_layers(block, args.settings, pins, report)
    bumps(block, dbu, layout, report)
    if args.chains:
        scan_chains(block, report)
    else:
        report.note("scan chains not judged: --chains not given")
    if args.spares:
        spares(block, dbu, notch, report, layout)
    else:
        report.note("spare cells not judged: --spares not given")

    verdict = "PASS" if report.failed == 0 else "FAIL"
    pending = f", {report.open} pending in {args.pending}" if report.open else ""
    print(f"{verdict} check_floorplan: {report.passed} items passed, {report.failed} failed{pending}, on {args.def_file}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
