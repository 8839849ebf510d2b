# ============================================================================
# spare_pool.py : spare cells used by an ECO and pool left
# ============================================================================
# Run as: openroad -python -exit scripts/spare_pool.py --eco-def FILE --base-def FILE --lef FILE...

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import check_floorplan as floorplan  # noqa: E402
from openroad import Design, Tech  # noqa: E402

ROUTE_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP")


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def entries(lines, section):
    """Token lists of the entries of one section, each from its dash to its semicolon."""
    tokens = []
    for number, line in lines:
        if line.startswith(f"END {section}"):
            if tokens:
                raise DefError(f"line {number}: {section} ends inside an entry")
            return
        tokens += line.split()
        if tokens and tokens[-1] == ";":
            if tokens[0] != "-":
                raise DefError(f"line {number}: {section} entry does not begin with a dash")
            yield number, tokens
            tokens = []
    raise DefError(f"no END {section}")


def component(number, tokens):
    if len(tokens) < 4:
        raise DefError(f"line {number}: short component {' '.join(tokens)}")
    name, master = tokens[1], tokens[2]
    place = None
    if "(" in tokens:
        at = tokens.index("(")
        if tokens[at - 1] not in ("PLACED", "FIXED", "COVER") or tokens[at + 3] != ")":
            raise DefError(f"line {number}: unparsed placement of {name}")
        place = (int(tokens[at + 1]), int(tokens[at + 2]), tokens[at + 4])
    return name, master, place


def route_length(number, net, statements):
    """Wire length in DEF units by layer, from the points of each routing statement."""
    lengths = Counter()
    for text in statements:
        statement = text.split()
        layer, point, index = statement[0], None, 1
        while index < len(statement):
            token = statement[index]
            if token == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                    raise DefError(f"line {number}: net {net}: unparsed point {' '.join(values)}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    lengths[layer] += abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                index = statement.index(")", index) + 1
            elif token == "VIRTUAL":
                close = statement.index(")", index)
                values = statement[index + 2:close]
                point = (point[0] if values[0] == "*" else int(values[0]), point[1] if values[1] == "*" else int(values[1]))
                index = close + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token == "TAPER" or re.fullmatch(r"[A-Za-z_][\w.\[\]$/-]*", token):
                index += 1
            else:
                raise DefError(f"line {number}: net {net}: unparsed routing token {token}")
    return lengths


def net(number, tokens):
    """Name, connections and routing statements of one NETS entry."""
    name = tokens[1]
    index, pins = 2, []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        inside = tokens[index + 1:close]
        if len(inside) < 2:
            raise DefError(f"line {number}: net {name}: unparsed connection {' '.join(inside)}")
        pins.append((inside[0], inside[1]))
        index = close + 1
    statements = []
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError(f"line {number}: net {name}: unparsed token {tokens[index]}")
        option = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and tokens[end] not in ("+", ";"):
            end += 1
        if option in ROUTE_KINDS:
            words = tokens[index + 2:end]
            statement = []
            for word in words:
                if word == "NEW":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(word)
            statements.append(statement)
        elif option not in NET_OPTIONS:
            raise DefError(f"line {number}: net {name}: unparsed option {option}")
        index = end
    statements = [" ".join(statement) for statement in statements if statement]
    return name, pins, statements


class Def:
    def __init__(self, path):
        self.path = path
        self.components, self.nets, self.routes = {}, {}, {}
        self.special = hashlib.sha1()
        lines = enumerate(path.open(), start=1)
        seen = set()
        for number, line in lines:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word == "COMPONENTS":
                for at, tokens in entries(lines, "COMPONENTS"):
                    name, master, place = component(at, tokens)
                    self.components[name] = (master, place)
                seen.add(word)
            elif word == "NETS":
                for at, tokens in entries(lines, "NETS"):
                    name, pins, statements = net(at, tokens)
                    self.nets[name] = pins
                    self.routes[name] = (at, statements)
                seen.add(word)
            elif word == "SPECIALNETS":
                for number, line in lines:
                    if line.startswith("END SPECIALNETS"):
                        break
                    self.special.update(line.encode())
                seen.add(word)
        if seen != {"COMPONENTS", "NETS", "SPECIALNETS"}:
            raise DefError(f"{path}: no {', '.join(sorted({'COMPONENTS', 'NETS', 'SPECIALNETS'} - seen))} section")
        self.net_of = {pin: name for name, pins in self.nets.items() for pin in pins}

    def routing(self, name):
        return sorted(self.routes[name][1])

    def length(self, name):
        number, statements = self.routes[name]
        return route_length(number, name, statements)


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def spares_of(design):
    found = {}
    for name, (master, place) in design.components.items():
        match = floorplan.SPARE_NAME.fullmatch(floorplan.plain(name))
        if match:
            found[name] = (match[1], int(match[2]), match[3], master, place)
        elif floorplan.plain(name).startswith("spare_"):
            raise DefError(f"{design.path}: spare cell {name} of no island")
    return found


def loads(design, net, own):
    if net is None:
        return set()
    return {pin for pin in design.nets.get(net, []) if pin[0] != own}


def pin_lists(tech, master):
    cell = tech.getDB().findMaster(master)
    if cell is None:
        raise DefError(f"no LEF master {master}")
    inputs = [term.getName() for term in cell.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT"]
    outputs = [term.getName() for term in cell.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "OUTPUT"]
    return inputs, outputs


def uses(design, base, tech, name, spare):
    """Why a spare counts as used in the design, an empty list when it is free. The base is release 1.3."""
    region, index, cell, master, _ = spare
    island = f"spare_{region}_{index:02d}"
    ties = {f"{island}_lo", f"{island}_hi"}
    inputs, outputs = pin_lists(tech, master)
    reasons = []

    # Tie cells
    if cell in ("tielo", "tiehi"):
        net = design.net_of.get((name, outputs[0])) if outputs else None
        outside = sorted(f"{inst}/{pin}" for inst, pin in loads(design, net, name) if not inst.startswith(f"{island}_"))
        return [f"{net} reaches {', '.join(outside[:3])}"] if outside else []

    # Flop, with its clock, enable and chain as in the base
    if cell == "flop":
        net = design.net_of.get((name, "D"))
        if net != f"{island}_lo":
            reasons.append(f"D on {net or 'no net'}")
        for pin in inputs + outputs:
            if pin != "D" and design.net_of.get((name, pin)) != base.net_of.get((name, pin)):
                reasons.append(f"{pin} on {design.net_of.get((name, pin)) or 'no net'}")
        for pin in outputs:
            before = loads(base, base.net_of.get((name, pin)), name)
            after = loads(design, design.net_of.get((name, pin)), name)
            if before != after:
                reasons.append(f"{pin} load changed")
        return reasons

    # Gates
    for pin in inputs:
        net = design.net_of.get((name, pin))
        if net not in ties:
            reasons.append(f"{pin} on {net or 'no net'}")
    for pin in outputs:
        net = design.net_of.get((name, pin))
        if loads(design, net, name):
            reasons.append(f"{pin} drives {net}")
    return reasons


def island_key(spare):
    return f"spare_{spare[0]}_{spare[1]:02d}"


# ----------------------------------------------------------------------------
# Routing changes
# ----------------------------------------------------------------------------
def routing_changes(eco, base):
    added = sorted(set(eco.nets) - set(base.nets))
    removed = sorted(set(base.nets) - set(eco.nets))
    changed = sorted(name for name in set(eco.nets) & set(base.nets) if eco.routing(name) != base.routing(name))
    rewired = sorted(name for name in set(eco.nets) & set(base.nets) if sorted(eco.nets[name]) != sorted(base.nets[name]))
    return added, removed, changed, rewired


class Collect(floorplan.Report):
    def __init__(self):
        super().__init__()
        self.lines = []

    def item(self, name, ok, detail):
        self.lines.append(f"{name}: {detail}")

    def note(self, text):
        self.lines.append(text)


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells that an ECO uses, its new wire and the pool left.")
    parser.add_argument("--eco-def", type=Path, required=True, help="final DEF after the ECO")
    parser.add_argument("--base-def", type=Path, required=True, help="final DEF of the release the ECO starts from")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--nets", type=int, default=40, help="changed nets listed one by one")
    args = parser.parse_args()

    missing = [str(path) for path in [args.eco_def, args.base_def, *args.lef] if not path.is_file()]
    if missing:
        print(f"FAIL spare_pool: missing {', '.join(missing)}")
        return 1

    try:
        base = Def(args.base_def)
        eco = base if args.eco_def.resolve() == args.base_def.resolve() else Def(args.eco_def)
    except (DefError, ValueError, IndexError) as error:
        print(f"FAIL spare_pool: {error}")
        return 1

    tech = Tech()
    for lef in args.lef:
        tech.readLef(str(lef))
    design = Design(tech)
    try:
        design.readDef(str(args.eco_def))
    except RuntimeError as error:
        print(f"FAIL spare_pool: {args.eco_def} not read ({error})")
        return 1
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    faults = []

    # Pool at the start
    try:
        start = spares_of(base)
        after = spares_of(eco)
        free_at_start = {name: spare for name, spare in start.items() if not uses(base, base, tech, name, spare)}
        used = {name: uses(eco, base, tech, name, spare) for name, spare in free_at_start.items() if name in after}
        used = {name: reasons for name, reasons in used.items() if reasons}
    except DefError as error:
        print(f"FAIL spare_pool: {error}")
        return 1
    islands = {island_key(spare) for spare in start.values()}
    print(f"spare_pool: release DEF {args.base_def}: {len(islands)} islands, {len(start)} spare cells,"
          f" {len(free_at_start)} free")
    print(f"spare_pool: ECO DEF {args.eco_def}")
    faults += [f"{name} in use in the release DEF" for name in sorted(set(start) - set(free_at_start))]
    faults += [f"{name} missing from the ECO DEF" for name in sorted(set(start) - set(after))]
    faults += [f"{name} not in the release DEF" for name in sorted(set(after) - set(start))]
    faults += [f"{name} is {after[name][3]}, was {start[name][3]}" for name in sorted(set(start) & set(after)) if after[name][3] != start[name][3]]
    faults += [f"{name} moved" for name in sorted(set(start) & set(after)) if after[name][4] != start[name][4]]

    # Used cells
    print()
    print("Spare cells used")
    print(f"  {'cell':28} {'master':22} {'island':20} {'region':8} {'lane':10} reason")
    for name in sorted(used):
        region, index, cell, master, _ = start[name]
        print(f"  {name:28} {master:22} {island_key(start[name]):20} {region:8} {floorplan.zone_of(name):10} {'; '.join(used[name])}")
    by_region = Counter(start[name][0] for name in used)
    print(f"  {len(used)} used: " + ", ".join(f"{region} {by_region[region]}" for region in floorplan.SPARE_REGIONS))

    # Routing
    added, removed, changed, rewired = routing_changes(eco, base)
    print()
    print("Nets added or rerouted")
    print(f"  {'net':40} {'state':8} {'before um':>10} {'after um':>10}  layers after")
    total = 0.0
    try:
        rows = [(name, "added") for name in added] + [(name, "rerouted") for name in changed]
        for count, (name, state) in enumerate(rows):
            now = eco.length(name)
            before = base.length(name) if state == "rerouted" else Counter()
            total += sum(now.values()) / dbu
            if count < args.nets:
                layers = " ".join(f"{layer}:{length / dbu:.2f}" for layer, length in sorted(now.items()))
                print(f"  {name:40} {state:8} {sum(before.values()) / dbu:10.2f} {sum(now.values()) / dbu:10.2f}  {layers}")
        if len(rows) > args.nets:
            print(f"  ... {len(rows) - args.nets} more")
    except (DefError, ValueError, IndexError) as error:
        print(f"FAIL spare_pool: {error}")
        return 1
    print(f"  {len(added)} added, {len(changed)} rerouted, {len(removed)} removed, {len(rewired)} with other pins;"
          f" {total:.2f} um of wire on them after the ECO")
    print(f"  special nets {'unchanged' if eco.special.digest() == base.special.digest() else 'CHANGED'}")

    # Pool left
    left = {name: spare for name, spare in free_at_start.items() if name not in used and name in after}
    table = {region: Counter(spare[3] for spare in left.values() if spare[0] == region) for region in floorplan.SPARE_REGIONS}
    masters = sorted({spare[3] for spare in start.values()})
    print()
    print("Pool left by region")
    print(f"  {'master':22} " + " ".join(f"{region:>7}" for region in floorplan.SPARE_REGIONS) + f" {'total':>7}")
    for master in masters:
        counts = [table[region][master] for region in floorplan.SPARE_REGIONS]
        print(f"  {master:22} " + " ".join(f"{count:7d}" for count in counts) + f" {sum(counts):7d}")
    sums = [sum(table[region].values()) for region in floorplan.SPARE_REGIONS]
    print(f"  {'cells':22} " + " ".join(f"{count:7d}" for count in sums) + f" {sum(sums):7d}")
    whole = {island_key(spare) for spare in start.values()} - {island_key(start[name]) for name in used}
    print(f"  {'untouched islands':22} " + " ".join(f"{sum(1 for key in whole if key.startswith(f'spare_{region}_')):7d}"
                                                     for region in floorplan.SPARE_REGIONS) + f" {len(whole):7d}")

    # Reach, as the floorplan check judges it
    _, notch = floorplan.outline(block, dbu, floorplan.Report(quiet=True))
    report = Collect()
    floorplan.spare_reach(floorplan.Islands(block, dbu, notch), report)
    print()
    print("Reach of the islands (floorplan check)")
    for line in report.lines:
        print(f"  {line}")

    print()
    for fault in faults:
        print(f"FAIL spare_pool: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} spare_pool: {len(used)} of {len(free_at_start)} free spare cells used, {sum(sums)} left in"
          f" {len(whole)} untouched islands, {len(added) + len(changed)} nets added or rerouted ({total:.2f} um)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
