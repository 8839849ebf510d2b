# ============================================================================
# check_floorplan.py : outline, pins, macros, fences and scan chains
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

SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
FENCE_GAP_UM = 30.0
DATA_CHANNEL_UM = 10.0
CHAIN_BALANCE = 0.10
EDGE_TOLERANCE_UM = 0.5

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
    def __init__(self, quiet=False):
        self.failed = 0
        self.passed = 0
        self.quiet = quiet

    def item(self, name, ok, detail):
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


def zone_of(name):
    name = plain(name)
    for zone in ("u_master", "u_checker"):
        if re.match(rf"{zone}[./]", name):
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


def utilization(block, dbu, die, notch, target, tolerance, report):
    core = Box.of(block.getCoreArea(), dbu)
    core_area = core.area - core.overlap(notch)
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        kind = master.getType()
        if master.isBlock():
            macros += area
        elif kind.startswith("CORE") and kind != "CORE_SPACER":
            cells += area
    percent = 100 * (cells + macros) / core_area if core_area > 0 else float("inf")
    report.item("utilization", abs(percent - target) <= tolerance,
                f"{percent:.1f}% = ({cells:.0f} um2 cells and taps + {macros:.0f} um2 macros) / {core_area:.0f} um2 of L core,"
                f" target {target:g} +- {tolerance:g}")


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


def macros(block, dbu, die, notch, report):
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

    # Data rows
    quarter = Box(die.x0, die.y0, notch.x0, notch.y0)
    for bank in (0, 1):
        row = [box[(bank, way)] for way in range(4)]
        report.item(f"macros/data_row{bank}", max(b.y0 for b in row) - min(b.y0 for b in row) < 0.01 and all(b.inside(quarter) for b in row),
                    f"bank {bank} at y {row[0].y0:.2f} to {row[0].y1:.2f}, in the southwest quarter")
        for first in (0, 2):
            facing_pair(report, f"macros/data_b{bank}_w{first}{first + 1}", data[(bank, first)], data[(bank, first + 1)], dbu, DATA_CHANNEL_UM)
    report.item("macros/data_banks", min(box[(1, way)].y0 for way in range(4)) >= max(box[(0, way)].y1 for way in range(4)),
                "bank 1 above bank 0")

    # Check macros
    stacked = [Box.of(check[(bank,)].getBBox(), dbu) for bank in (0, 1)]
    sides = [pin_side(check[(bank,)], dbu) for bank in (0, 1)]
    east_of_data = max(b.x1 for b in box.values())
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


# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
def fences(block, dbu, die, notch, report):
    """Each lane's region is the one that holds most of its cells. Repair buffers may join either."""
    regions, foreign = {}, {}
    for region in block.getRegions():
        members = [inst.getName() for inst in region.getRegionInsts()]
        for group in region.getGroups():
            members += [inst.getName() for inst in group.getInsts()]
        zones = Counter(zone_of(name) for name in members if zone_of(name) != "shared")
        if zones:
            zone = zones.most_common(1)[0][0]
            regions[zone] = region
            foreign[zone] = [plain(name) for name in members if zone_of(name) not in (zone, "shared")]
    for zone in ("u_master", "u_checker"):
        region = regions.get(zone)
        detail = f"region {region.getName()}, {region.getRegionType()}, {len(foreign[zone])} cells of the other lane" if region else "no region holds its cells"
        report.item(f"fence/{zone}", region is not None and region.getRegionType() == "EXCLUSIVE" and not foreign[zone], detail)
    if len(regions) < 2:
        return
    boxes = {zone: [Box.of(shape, dbu) for shape in region.getBoundaries()] for zone, region in regions.items()}
    gap = min(a.distance(b) for a in boxes["u_master"] for b in boxes["u_checker"])
    report.item("fence/separation", gap >= FENCE_GAP_UM, f"{gap:.1f} um between the lanes' regions (at least {FENCE_GAP_UM:g})")

    legs = {"u_master": Box(die.x0, notch.y0, notch.x0, die.y1), "u_checker": Box(notch.x0, die.y0, die.x1, notch.y0)}
    for zone, leg in legs.items():
        report.item(f"fence/{zone}_leg", all(b.inside(leg) for b in boxes[zone]),
                    f"region within {'the north leg' if zone == 'u_master' else 'the east leg'} {leg}")

    for zone in ("u_master", "u_checker"):
        stray = [inst.getName() for inst in block.getInsts() if zone_of(inst.getName()) == zone and inst.isPlaced()
                 and not any(Box.of(inst.getBBox(), dbu).inside(b) for b in boxes[zone])]
        report.item(f"fence/{zone}_cells", not stray, f"{len(stray)} placed cells of {zone} outside its region" + (f", such as {plain(stray[0])}" if stray else ""))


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
    return re.match(r"(BUF|HB|INV)\w*_ASAP7", inst.getMaster().getName()) is not None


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


def scan_chains(block, report):
    flops = {inst.getName(): inst for inst in block.getInsts() if is_scan_flop(inst)}
    plain_flops = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    report.item("scan/full", flops and not plain_flops, f"{len(flops)} scan flops, {len(plain_flops)} flops without scan")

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
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--settings", type=Path, nargs="+", required=True, help="the flow's settings and scripts")
    parser.add_argument("--floorplan-def", type=Path, help="the DEF after the scan swap, for utilization; default --def")
    parser.add_argument("--utilization", type=float, default=53.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--chains", action="store_true", help="judge stitched scan chains")
    args = parser.parse_args()

    floorplan = args.floorplan_def or args.def_file
    missing = [str(path) for path in [args.def_file, floorplan, *args.lef, *args.settings] if not path.is_file()]
    if missing:
        print(f"FAIL check_floorplan: missing {', '.join(missing)}")
        return 1

    report = Report()
    tech = Tech()
    for lef in args.lef:
        tech.readLef(str(lef))

    # Utilization at the floorplan, before placement adds buffers
    if floorplan != args.def_file:
        early = Design(tech)
        early.readDef(str(floorplan))
        early_block = early.getBlock()
        early_dbu = early_block.getDbUnitsPerMicron()
        die, notch = outline(early_block, early_dbu, Report(quiet=True))
        utilization(early_block, early_dbu, die, notch, args.utilization, args.tolerance, report)
        odb.dbChip_destroy(tech.getDB().getChip())

    design = Design(tech)
    design.readDef(str(args.def_file))
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die, notch = outline(block, dbu, report)
    if floorplan == args.def_file:
        utilization(block, dbu, die, notch, args.utilization, args.tolerance, report)
    keep_out(block, dbu, notch, report)
    pins = pin_sides(block, dbu, die, notch, report)
    macros(block, dbu, die, notch, report)
    fences(block, dbu, die, notch, report)
    routing_layers(block, args.settings, pins, report)
    if args.chains:
        scan_chains(block, report)
    else:
        report.note("scan chains not judged: --chains not given")

    verdict = "PASS" if report.failed == 0 else "FAIL"
    print(f"{verdict} check_floorplan: {report.passed} items passed, {report.failed} failed, on {args.def_file}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
