#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace the scan chains of a stitched netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_\w+$")
REPEATER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_\w+$")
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


def trace(cells, loads, index):
    flops = []
    inversions = 0
    net = f"scan_in[{index}]"
    while True:
        found = next_stage(cells, loads, net, index)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            targets = ", ".join(name for kind, name, count in found) or "nothing"
            return flops, inversions, f"after {where} the chain reaches {targets}"
        kind, name, count = found[0]
        inversions += count
        if kind == "port":
            return flops, inversions, None
        if name in flops:
            return flops, inversions, f"the chain loops at {name}"
        flops.append(name)
        inversions += 1
        net = cells[name][1]["QN"]


# ----------------------------------------------------------------------------
# Planted break
# ----------------------------------------------------------------------------
# The scan input of the middle flop of a chain goes back to its own data input, as it was before
# stitching, so the chain stops there.
def plant_break(text, cells, loads, index, out):
    flops, inversions, problem = trace(cells, loads, index)
    if problem:
        sys.exit(f"FAIL plant: chain {index} is already broken: {problem}")
    victim = flops[len(flops) // 2]
    pins = cells[victim][1]
    pattern = re.compile(r"(\s" + re.escape("\\" + victim) + r"\s*\(.*?\.SI\()\s*[^()]*?\s*(\))", re.S)
    escaped = pins["D"] if re.fullmatch(r"\w+", pins["D"]) else "\\" + pins["D"] + " "
    changed, count = pattern.subn(lambda match: match.group(1) + escaped + match.group(2), text, count=1)
    if count != 1:
        sys.exit(f"FAIL plant: scan input of {victim} not found")
    with open(out, "w") as handle:
        handle.write(changed)
    print(f"plant: chain {index} cut at {victim} (flop {len(flops) // 2 + 1} of {len(flops)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="chain lengths and parities for the shift simulation")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--out")
    args = parser.parse_args()

    text, cells, loads = read_netlist(args.netlist)
    if args.break_chain is not None:
        plant_break(text, cells, loads, args.break_chain, args.out)
        return 0

    scan_flops = {name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master)}
    on_chains = []
    lengths = []
    parities = []
    failures = []
    for index in range(CHAINS):
        flops, inversions, problem = trace(cells, loads, index)
        on_chains += flops
        if problem:
            failures.append(f"chain {index}: {problem}")
            lengths.append(0)
            parities.append(0)
            print(f"chain {index:2d}: broken after {len(flops)} flops")
            continue
        lengths.append(len(flops))
        parities.append(inversions % 2)
        print(f"chain {index:2d}: {len(flops):5d} flops, {inversions - len(flops):2d} inverters on the path, "
              f"{'inverting' if inversions % 2 else 'true'}")

    # every scan flop on exactly one chain
    twice = len(on_chains) - len(set(on_chains))
    missing = scan_flops - set(on_chains)
    if twice:
        failures.append(f"{twice} flops on more than one chain")
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    print(f"chains: {CHAINS}, {len(scan_flops)} scan flops, {len(set(on_chains))} on chains, "
          f"lengths {min(lengths)} to {max(lengths)}")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"+cycles={max(lengths) + args.margin}\n")
            for index in range(CHAINS):
                handle.write(f"+length{index}={lengths[index]}\n+parity{index}={parities[index]}\n")

    for failure in failures:
        print(f"FAIL trace {failure}")
    if failures:
        return 1
    print("PASS trace")
    return 0


if __name__ == "__main__":
    sys.exit(main())
