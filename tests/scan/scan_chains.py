#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace the scan chains of a stitched netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from pending import pending_items  # noqa: E402

CHAINS = 16
SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_\w+$")
REPEATER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(CK)?INV\w*_ASAP7_75t_\w+$")
SPARE_FLOP = re.compile(r"spare_(master|checker|strip|corner)_\d+_flop$")
MAX_SPREAD = 0.10
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        cells[net_name(name)] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((net_name(name), pin))
    for port, net in ASSIGN.findall(text):
        loads.setdefault(net_name(net), []).append((port, "assign"))
    return text, cells, loads


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# From a net, repeaters and inverters are followed to the next scan input or the scan port. The
# functional loads of a flop's output end in other cells and drop out of the search.
def next_stage(cells, loads, net, index):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        # A repeater can drive the port's own net, with no assign between them.
        if net == f"scan_out[{index}]":
            found.append(("port", net, inversions))
            continue
        for name, pin in loads.get(net, []):
            if pin == "assign" and name == f"scan_out[{index}]":
                found.append(("port", name, inversions))
                continue
            if name not in cells:
                continue
            master, pins = cells[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, inversions))
            elif pin == "A" and (REPEATER.match(master) or INVERTER.match(master)) and "Y" in pins:
                pending.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
    return found


# Each flop comes with the inversions from the scan input to its output, flop included.
def trace(cells, loads, index):
    flops = []
    parities = []
    inversions = 0
    net = f"scan_in[{index}]"
    while True:
        found = next_stage(cells, loads, net, index)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            targets = ", ".join(name for kind, name, count in found) or "nothing"
            return flops, parities, inversions, f"after {where} the chain reaches {targets}"
        kind, name, count = found[0]
        inversions += count
        if kind == "port":
            return flops, parities, inversions, None
        if name in flops:
            return flops, parities, inversions, f"the chain loops at {name}"
        flops.append(name)
        inversions += 1
        parities.append(inversions % 2)
        net = cells[name][1]["QN"]


# ----------------------------------------------------------------------------
# Planted break
# ----------------------------------------------------------------------------
# The scan input of a flop near the middle of a chain goes back to its own data input, as it was before
# stitching, so the chain stops there. A data input driven by a flop or through repeaters would join
# another chain's shift path and break that chain too, so such flops are passed over.
def shift_driven(cells, loads, net):
    for name, pin in loads.get(net, []):
        master = cells[name][0] if name in cells else ""
        if pin == "QN" and SCAN_FLOP.match(master):
            return True
        if pin == "Y" and (REPEATER.match(master) or INVERTER.match(master)):
            return True
    return False


def plant_break(text, cells, loads, index, out):
    flops, parities, inversions, problem = trace(cells, loads, index)
    if problem:
        sys.exit(f"FAIL plant: chain {index} is already broken: {problem}")
    middle = len(flops) // 2
    order = sorted(range(len(flops)), key=lambda place: abs(place - middle))
    place = next((place for place in order if not shift_driven(cells, loads, cells[flops[place]][1]["D"])), None)
    if place is None:
        sys.exit(f"FAIL plant: every flop of chain {index} takes its data from a shift path")
    victim = flops[place]
    pins = cells[victim][1]
    written = victim if re.fullmatch(r"\w+", victim) else "\\" + victim
    pattern = re.compile(r"(\s" + re.escape(written) + r"\s*\(.*?\.SI\()\s*[^()]*?\s*(\))", re.S)
    escaped = pins["D"] if re.fullmatch(r"\w+", pins["D"]) else "\\" + pins["D"] + " "
    changed, count = pattern.subn(lambda match: match.group(1) + escaped + match.group(2), text, count=1)
    if count != 1:
        sys.exit(f"FAIL plant: scan input of {victim} not found")
    with open(out, "w") as handle:
        handle.write(changed)
    print(f"plant: chain {index} cut at {victim} (flop {place + 1} of {len(flops)})")


def zone_of(name):
    if name.startswith(("u_master.", "spare_master_")):
        return "master"
    if name.startswith(("u_checker.", "spare_checker_")):
        return "checker"
    return "shared"


# ----------------------------------------------------------------------------
# Spare flop probes
# ----------------------------------------------------------------------------
# The testbench reads every spare flop's output through the hierarchy, so the include holds one entry a
# flop: its chain, its place from the scan input and the parity of the path up to its output.
def write_spares(path, spares):
    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    names, chains, places, parities = zip(*spares)
    quoted = [f'"{name}"' for name in names]
    with open(path, "w") as handle:
        handle.write(f"localparam int SPARES = {len(spares)};\n")
        handle.write(f"localparam int SPARE_CHAIN [SPARES] = {table(chains)};\n")
        handle.write(f"localparam int SPARE_PLACE [SPARES] = {table(places)};\n")
        handle.write(f"localparam bit SPARE_PARITY [SPARES] = {table(parities)};\n")
        handle.write(f"localparam string SPARE_NAME [SPARES] = {table(quoted)};\n")
        handle.write("logic spare_q [SPARES];\n")
        for number, name in enumerate(names):
            handle.write(f"assign spare_q[{number}] = dut.{name}.QN;\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="chain lengths and parities for the shift simulation")
    parser.add_argument("--spares", help="include file of the spare flops for the shift simulation")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--out")
    parser.add_argument("--pending", help="signoff/pending, whose rows CONFIG.scan_trace.ITEM stand open")
    parser.add_argument("--config", default="laiwu_l1d", help="the configuration whose pending rows apply")
    args = parser.parse_args()

    text, cells, loads = read_netlist(args.netlist)
    if args.break_chain is not None:
        plant_break(text, cells, loads, args.break_chain, args.out)
        return 0

    scan_flops = {name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master)}
    spare_flops = {name for name in scan_flops if SPARE_FLOP.match(name)}
    on_chains = []
    lengths = []
    parities = []
    spares = []
    failures = []
    for index in range(CHAINS):
        flops, flop_parities, inversions, problem = trace(cells, loads, index)
        on_chains += flops
        if problem:
            failures.append(f"chain {index}: {problem}")
            lengths.append(0)
            parities.append(0)
            print(f"chain {index:2d}: broken after {len(flops)} flops")
            continue
        lengths.append(len(flops))
        parities.append(inversions % 2)
        chain_spares = [(name, index, place + 1, flop_parities[place]) for place, name in enumerate(flops)
                        if name in spare_flops]
        spares += chain_spares
        zones = sorted({zone_of(name) for name in flops})
        print(f"chain {index:2d}: {len(flops):5d} flops, {len(chain_spares):2d} spare, "
              f"{inversions - len(flops):2d} inverters on the path, "
              f"{'inverting' if inversions % 2 else 'true'}, zone {'+'.join(zones)}")
        if len(zones) > 1:
            failures.append(f"chain {index}: mixes the zones {', '.join(zones)}")

    # every scan flop on exactly one chain
    twice = len(on_chains) - len(set(on_chains))
    missing = scan_flops - set(on_chains)
    if twice:
        failures.append(f"{twice} flops on more than one chain")
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    print(f"chains: {CHAINS}, {len(scan_flops)} scan flops, {len(set(on_chains))} on chains")

    # Chain lengths must stay within 10 % of each other, the longest against the shortest.
    shortest, longest = min(lengths), max(lengths)
    spread = (longest - shortest) / shortest if shortest else float("inf")
    print(f"chains: lengths min {shortest} max {longest}, spread {longest - shortest} flops "
          f"({100 * spread:.1f} % of the shortest, limit {100 * MAX_SPREAD:.0f} %)")
    if spread > MAX_SPREAD:
        balance = f"chain lengths {shortest} to {longest} differ by more than {100 * MAX_SPREAD:.0f} %"
        if "balance" in pending_items(args.pending, args.config, "scan_trace"):
            print(f"PENDING trace {balance}")
        else:
            failures.append(balance)

    # Every spare flop sits on a chain of its own region's zone, which the zone test above covers.
    by_region = {region: 0 for region in ("master", "checker", "strip", "corner")}
    for name in spare_flops:
        by_region[SPARE_FLOP.match(name).group(1)] += 1
    print(f"spares: {len(spare_flops)} spare flops ({', '.join(f'{r} {n}' for r, n in by_region.items())}), "
          f"{len(spares)} on chains")
    if not spare_flops:
        failures.append("no spare flops in the netlist")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"+cycles={longest + args.margin}\n")
            for index in range(CHAINS):
                handle.write(f"+length{index}={lengths[index]}\n+parity{index}={parities[index]}\n")
    if args.spares and spares:
        write_spares(args.spares, spares)

    for failure in failures:
        print(f"FAIL trace {failure}")
    if failures:
        return 1
    print("PASS trace")
    return 0


if __name__ == "__main__":
    sys.exit(main())
