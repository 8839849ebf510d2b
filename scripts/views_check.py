# ============================================================================
# views_check.py : block views against the RTL, specification and layout
# ============================================================================

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

from layout_file import Layout, LayoutError

SIDES = ("west", "south", "east", "north", "notch")
EDGE_REACH_UM = 1.0


# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
def rtl_ports(path, module):
    """Port declarations (direction, msb, lsb or None, name) of the module, in order."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    found = re.search(rf"\bmodule\s+{module}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not found:
        raise SystemExit(f"FAIL views: no module {module} in {path}")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", found.group(1)):
        ports.append((direction, int(msb) if msb else None, int(lsb) if lsb else None, name))
    return ports


def port_bits(ports):
    bits = {}
    for direction, msb, lsb, name in ports:
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def write_top(ports, module, out):
    lines = [f"module {module}_top ({', '.join(name for *_, name in ports)});"]
    for direction, msb, lsb, name in ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {module} u_block ({', '.join(f'.{name}({name})' for *_, name in ports)});")
    lines.append("endmodule")
    out.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Specification
# ----------------------------------------------------------------------------
def section(lines, title, start=0):
    """Lines of the first section at or after start whose heading matches title, up to the next heading."""
    def heading(index):
        return (index + 1 < len(lines) and lines[index].strip() and re.fullmatch(r"[=\-~]{3,}", lines[index + 1])
                and len(lines[index + 1]) >= len(lines[index].rstrip()))
    for index in range(start, len(lines)):
        if heading(index) and re.fullmatch(title, lines[index].strip()):
            end = index + 2
            while end < len(lines) and not heading(end):
                end += 1
            return index + 2, lines[index + 2:end]
    raise SystemExit(f"FAIL views: the specification has no section '{title}'")


def simple_table(lines):
    """Rows of the first simple table, cells joined over continuation lines."""
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*", line.strip())]
    if len(borders) < 3:
        raise SystemExit("FAIL views: no table in the specification's section")
    columns = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        cells = [line[start:end if index + 1 < len(columns) else None].strip()
                 for index, (start, end) in enumerate(columns)]
        if rows and not cells[0]:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        else:
            rows.append(cells)
    return rows


def pin_rules(spec):
    lines = spec.read_text().splitlines()
    start, _ = section(lines, r"\d+ Floorplan")
    _, body = section(lines, r"\d+\.\d+ Pins", start)
    rules = []
    for pins, edge, span in simple_table(body):
        names = re.findall(r"``([^`]+)``", pins)
        direction = None
        if not names:
            group = re.match(r"(\w+) (inputs|outputs)", pins)
            if not group:
                raise SystemExit(f"FAIL views: pin group '{pins}' of the specification is not understood")
            names = [f"{group.group(1).lower()}_*"]
            direction = group.group(2)[:-1]
        count = re.search(r"\((\d[\d,]*)\)", pins)
        reach = re.search(r"within (\d+(?:\.\d+)?) um of", span)
        sides = {side for side in SIDES if side in edge}
        if not sides:
            raise SystemExit(f"FAIL views: edge '{edge}' of the specification is not understood")
        rules.append({
            "label": re.sub(r"\s*\(\d[\d,]*\)", "", pins).replace("``", ""),
            "patterns": names,
            "direction": direction,
            "count": int(count.group(1).replace(",", "")) if count else len(names),
            "sides": sides,
            "notch_row": "y = H/2" in edge,
            "corner_reach": float(reach.group(1)) if reach else None,
        })
    return rules


def bump_rules(spec):
    lines = spec.read_text().splitlines()
    start, _ = section(lines, r"\d+ Power grid and bumps")
    _, body = section(lines, r"\d+\.\d+ Bumps", start)
    text = " ".join(body)
    number = r"(\d+(?:\.\d+)?)"
    sites = dict((net, (float(x0), float(dx), float(y0), float(dy))) for net, x0, dx, y0, dy in re.findall(
        rf"(VDD|VSS)\s+\({number} \+ {number}i, {number} \+ {number}j\)", text))
    pad = re.search(r"(\d+) um square", text)
    if set(sites) != {"VDD", "VSS"} or not pad:
        raise SystemExit("FAIL views: the specification's bump sites or pad size are not understood")
    return sites, float(pad.group(1))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": {}}
    pin = layer = port = None
    in_obs = False
    for raw in path.read_text().splitlines():
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ").split()
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "ports": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obs, layer = True, None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            port = []
            pin["ports"].append(port)
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(map(float, words[1:5]))
            if in_obs:
                macro["obs"].setdefault(layer, []).append(box)
            elif pin is not None:
                port.append((layer, box))
    return macro


def outline_edges(width, height):
    """Edges of the L (the box without its northeast quarter) as (side, x0, y0, x1, y1)."""
    half_x, half_y = width / 2, height / 2
    return [
        ("west", 0, 0, 0, height), ("south", 0, 0, width, 0), ("east", width, 0, width, half_y),
        ("notch", half_x, half_y, width, half_y), ("notch", half_x, half_y, half_x, height),
        ("north", 0, height, half_x, height),
    ]


def box_to_segment(box, segment):
    _, x0, y0, x1, y1 = segment
    dx = max(box[0] - max(x0, x1), min(x0, x1) - box[2], 0.0)
    dy = max(box[1] - max(y0, y1), min(y0, y1) - box[3], 0.0)
    return math.hypot(dx, dy)


def reachable(pin, segment, obstructions):
    """Whether the strip between each pin shape and the edge is free of obstructions on the shape's layer."""
    _, x0, y0, x1, y1 = segment
    for layer, box in (shape for port in pin["ports"] for shape in port):
        if y0 == y1:
            strip = (box[0], min(box[3], y0), box[2], max(box[1], y0))
        else:
            strip = (min(box[2], x0), box[1], max(box[0], x0), box[3])
        for other in obstructions.get(layer, []):
            if min(strip[2], other[2]) > max(strip[0], other[0]) + 1e-6 and \
                    min(strip[3], other[3]) > max(strip[1], other[1]) + 1e-6:
                return False
    return True


def pin_side(boxes, edges):
    """Side, edge segment and distance of the outline edge nearest the pin's shapes."""
    best = None
    for segment in edges:
        distance = min(box_to_segment(box, segment) for box in boxes)
        if best is None or distance < best[2]:
            best = (segment[0], segment, distance)
    return best


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_pins(lef, bits, rules, failures):
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(bits) - set(signals))
    extra = sorted(set(signals) - set(bits))
    turned = sorted(name for name in set(bits) & set(signals) if signals[name]["direction"] != bits[name])
    print(f"RTL port bits {len(bits)}, LEF signal pins {len(signals)}, missing {len(missing)}, "
          f"extra {len(extra)}, direction differs {len(turned)}")
    for label, names in (("missing in the LEF", missing), ("not in the RTL", extra), ("direction differs", turned)):
        if names:
            failures.append(f"pins {label}: {', '.join(names[:8])}{' ...' if len(names) > 8 else ''}")

    width, height = lef["size"]
    edges = outline_edges(width, height)
    print()
    print(f"{'Pins':<20} {'Count':>5} {'Found':>5}  {'Edge (specification)':<22} {'Found':<26} Result")
    unmatched = []
    matched = {index: [] for index in range(len(rules))}
    for name, direction in bits.items():
        base = re.sub(r"\[\d+\]$", "", name)
        for index, rule in enumerate(rules):
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in rule["patterns"]) and \
                    rule["direction"] in (None, direction):
                matched[index].append(name)
                break
        else:
            unmatched.append(name)
    blocked = []
    for index, rule in enumerate(rules):
        found, wrong = {}, []
        for name in matched[index]:
            if name not in signals:
                continue
            boxes = [box for port in signals[name]["ports"] for _, box in port]
            side, segment, distance = pin_side(boxes, edges)
            if 0 < distance <= EDGE_REACH_UM and not reachable(signals[name], segment, lef["obs"]):
                blocked.append(name)
            label = side if distance <= EDGE_REACH_UM else "inside"
            if label == "notch" and rule["notch_row"] and segment[2] != segment[4]:
                label = "notch x = W/2"
            found[label] = found.get(label, 0) + 1
            if label not in rule["sides"]:
                wrong.append(f"{name} ({label})")
            elif rule["corner_reach"] is not None:
                centre = ((boxes[0][0] + boxes[0][2]) / 2, (boxes[0][1] + boxes[0][3]) / 2)
                away = math.hypot(centre[0] - width / 2, centre[1] - height / 2)
                if away > rule["corner_reach"]:
                    wrong.append(f"{name} ({away:.1f} um from the inner corner)")
        count_ok = len(matched[index]) == rule["count"]
        verdict = "PASS" if count_ok and not wrong else "FAIL"
        sides = ", ".join(f"{side} {count}" for side, count in sorted(found.items()))
        edge = " and ".join(sorted(rule["sides"]))
        print(f"{rule['label']:<20} {rule['count']:>5} {len(matched[index]):>5}  {edge:<22} {sides:<26} {verdict}")
        if not count_ok:
            failures.append(f"sides {rule['label']}: {len(matched[index])} port bits against the specification's "
                            f"{rule['count']}")
        if wrong:
            failures.append(f"sides {rule['label']}: {', '.join(wrong[:6])}{' ...' if len(wrong) > 6 else ''}")
    if unmatched:
        failures.append(f"sides: no edge in the specification for {', '.join(unmatched[:8])}")
    if blocked:
        failures.append(f"access: an obstruction lies between the edge and {', '.join(blocked[:8])}")
    print(f"Pins inside the edge and blocked from it on their layer: {len(blocked)}")


def check_outline(lef, layout, failures):
    width, height = lef["size"]
    if layout.given and (abs(width - layout.width) > 1e-6 or abs(height - layout.width) > 1e-6):
        failures.append(f"outline: the LEF is {width:g} x {height:g} um, the layout's box {layout.width:g} um square")
    notch = (width / 2, height / 2, width, height)
    area = 0.75 * width * height
    for layer in [f"M{index}" for index in range(1, 8)]:
        boxes = lef["obs"].get(layer, [])
        inside = [box for box in boxes if min(box[2], notch[2]) > max(box[0], notch[0]) + 1e-6 and
                  min(box[3], notch[3]) > max(box[1], notch[1]) + 1e-6]
        covered = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        if inside or abs(covered - area) > 1e-3 * area:
            failures.append(f"outline {layer}: obstructions cover {covered:.0f} um2 of the L's {area:.0f}, "
                            f"{len(inside)} boxes in the notch")
    for layer in ("M8", "M9"):
        if any(min(box[2], notch[2]) > max(box[0], notch[0]) and min(box[3], notch[3]) > max(box[1], notch[1])
               for box in lef["obs"].get(layer, [])):
            failures.append(f"outline {layer}: an obstruction lies in the notch")
    print(f"Outline {width:g} x {height:g} um, notch {width / 2:g} x {height / 2:g} um, "
          f"M1 to M7 obstructed over the L only")


def lattice_centres(sites, pad, width, height):
    """Pad centres of each rail wholly over the L, each rail on its own lattice."""
    half = pad / 2
    found = {}
    for net, (x0, dx, y0, dy) in sites.items():
        centres = []
        x = x0
        while x + half <= width:
            y = y0
            while y + half <= height:
                if not (x + half > width / 2 and y + half > height / 2):
                    centres.append((x, y))
                y += dy
            x += dx
        found[net] = centres
    return found


def check_supply(lef, sites, pad, layout, failures):
    # A layout file's lattice holds both rails, at the specification's pitch between rows.
    pads = layout.bump_centres(pad, sites["VDD"][3])
    if pads is None:
        pads = lattice_centres(sites, pad, *lef["size"])
    half = pad / 2
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        centres = pads[net]
        if layout.given and len(centres) != layout.pads_per_rail:
            failures.append(f"supply {net}: {len(centres)} pads over the L, the layout's count is "
                            f"{layout.pads_per_rail}")
        pin = lef["pins"].get(net)
        if pin is None or pin["use"] != use:
            failures.append(f"supply {net}: no pin with USE {use}")
            continue
        served = []
        for port in pin["ports"]:
            layers = {layer for layer, _ in port}
            home = [centre for centre in centres if all(
                centre[0] - half <= box[0] and box[2] <= centre[0] + half and
                centre[1] - half <= box[1] and box[3] <= centre[1] + half for _, box in port)]
            if "M9" not in layers or not layers <= {"M8", "M9"} or len(home) != 1:
                failures.append(f"supply {net}: a port on {sorted(layers)} lies under no single {net} pad")
            else:
                served.append(home[0])
        unserved = sorted(set(centres) - set(served))
        if unserved or len(served) != len(set(served)):
            failures.append(f"supply {net}: pads without exactly one port {unserved}")
        print(f"Supply {net}: {len(pin['ports'])} ports, {len(centres)} pads over the L, layers "
              f"{' '.join(sorted({layer for port in pin['ports'] for layer, _ in port}))}")


def read_slacks(path):
    table = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4:
            table[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
    if not table:
        raise SystemExit(f"FAIL views: {path} holds no port slacks")
    return table


def shared_outputs(lib):
    """Outputs that the model ties to another output, and those others."""
    pairs = re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : output;\s*same_signal : "=([^"]+)"', lib.read_text())
    return {name for pair in pairs for name in pair}


def check_arcs(corners, tolerance, failures):
    kinds = (("input", 1, "setup at inputs"), ("input", 2, "hold at inputs"),
             ("output", 1, "clock to output, late"), ("output", 2, "clock to output, early"))
    print(f"{'Corner':<6} {'Arcs':<24} {'Ports':>5} {'Worst ps':>9}  {'Port':<20} Result")
    for name, block_path, model_path, lib_path in corners:
        block, model = read_slacks(Path(block_path)), read_slacks(Path(model_path))
        shared = shared_outputs(Path(lib_path))
        missing = sorted(set(block) - set(model))
        if missing:
            failures.append(f"arcs {name}: ports missing in the model {', '.join(missing[:8])}")
        for direction, column, label in kinds:
            compared, worst, untimed = 0, (0.0, "-"), 0
            for port, values in sorted(block.items()):
                if values[0] != direction or port not in model:
                    continue
                ours, theirs = values[column], model[port][column]
                if math.isinf(ours) or math.isinf(theirs):
                    if math.isinf(ours) != math.isinf(theirs):
                        failures.append(f"arcs {name} {label} {port}: timed on one side only "
                                        f"(block {ours}, model {theirs})")
                    untimed += 1
                    continue
                compared += 1
                difference = theirs - ours
                if abs(difference) > abs(worst[0]):
                    worst = (difference, port)
                if abs(difference) > tolerance:
                    cause = ", which the model marks as the same signal as another output" if port in shared else ""
                    failures.append(f"arcs {name} {label} {port}: model slack {theirs:.1f} ps, block {ours:.1f} ps"
                                    f"{cause}")
            verdict = "PASS" if abs(worst[0]) <= tolerance else "FAIL"
            print(f"{name:<6} {label:<24} {compared:>5} {worst[0]:>+9.1f}  {worst[1]:<20} {verdict}"
                  f"{f'  ({untimed} untimed on both sides)' if untimed else ''}")


def main():
    parser = argparse.ArgumentParser(description="Check the block's views.")
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top", help="write a top that wires every port of the block through")
    top.add_argument("--rtl", type=Path, required=True)
    top.add_argument("--module", required=True)
    top.add_argument("--out", type=Path, required=True)
    check = commands.add_parser("check", help="compare the LEF and the timing models")
    check.add_argument("--rtl", type=Path, required=True)
    check.add_argument("--module", required=True)
    check.add_argument("--spec", type=Path, required=True)
    check.add_argument("--lef", type=Path, required=True)
    check.add_argument("--corner", nargs=4, action="append", default=[],
                       metavar=("NAME", "BLOCK", "MODEL", "LIBERTY"))
    check.add_argument("--tolerance", type=float, required=True, help="ps")
    check.add_argument("--layout", type=Path, help="layout file of the configuration")
    args = parser.parse_args()

    ports = rtl_ports(args.rtl, args.module)
    if args.command == "top":
        write_top(ports, args.module, args.out)
        print(f"views: {args.out} wires {len(ports)} ports of {args.module}")
        return 0

    failures = []
    try:
        layout = Layout(args.layout)
    except LayoutError as error:
        print(f"FAIL views: {error}")
        return 1
    lef = read_lef(args.lef)
    if lef["size"] is None:
        print(f"FAIL views: {args.lef} has no SIZE")
        return 1
    check_pins(lef, port_bits(ports), pin_rules(args.spec), failures)
    print()
    check_outline(lef, layout, failures)
    try:
        check_supply(lef, *bump_rules(args.spec), layout, failures)
    except LayoutError as error:
        failures.append(f"supply: {error}")
    if args.corner:
        print()
        check_arcs(args.corner, args.tolerance, failures)
    else:
        failures.append("arcs: no corner given")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} views-check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
