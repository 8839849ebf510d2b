#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold buffers of a routed netlist by load
# ============================================================================
"""Counts the cells that hold repair inserted (instances named hold*) and sorts each by the pins that its
chain of hold cells finally drives."""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")

CLASSES = [
    ("Scan inputs (SI)",       lambda name, pin: pin == "SI"),
    ("Port buffers, outputs",  lambda name, pin: name.startswith("port_buffer") or name == "<port>"),
    ("Master lane",            lambda name, pin: name.startswith("u_master.")),
    ("Checker lane",           lambda name, pin: name.startswith("u_checker.")),
    ("Delay line",             lambda name, pin: name.startswith("u_delay.")),
    ("Comparator",             lambda name, pin: name.startswith("u_compare.")),
    ("SRAM inputs",            lambda name, pin: name.endswith(".u_macro")),
    ("Other",                  lambda name, pin: True),
]


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})}, and the output ports."""
    text = open(path).read()
    module = text.find("module ")
    if module < 0:
        sys.exit(f"hold_buffers: {path} holds no module")
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        outputs.update(name.strip() for name in match.group(1).split(","))
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "assign", "endmodule")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"hold_buffers: cannot parse the statement beginning '{statement[:80]}'")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in PIN.findall(pins):
            # a bus pin may take a concatenation, whose nets all count as loads of the pin
            nets = net.strip("{} \n").split(",") if net.startswith("{") else [net]
            connections[pin] = [item.strip() for item in nets if item.strip()]
        instances[name.strip().lstrip("\\")] = (cell, connections)
    return instances, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist (Verilog)")
    args = parser.parse_args()

    instances, outputs = read_netlist(args.netlist)
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN") and not pin.startswith("rd_out"):
                for net in nets:
                    loads[net].append((name, pin))
    holds = {name for name in instances if name.startswith("hold")}
    if not holds:
        sys.exit("hold_buffers: no instance named hold* in the netlist")

    counts = Counter()
    for name in sorted(holds):
        # follow the chain of hold cells to the first load that is not one
        seen = set()
        front = [name]
        ends = []
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            net = instances[current][1].get("Y", [None])[0]
            if net is None:
                sys.exit(f"hold_buffers: {current} has no output Y")
            if re.sub(r"\[\d+\]$", "", net.lstrip("\\")) in outputs:
                ends.append(("<port>", "Y"))
            for load, pin in loads.get(net, []):
                if load in holds:
                    front.append(load)
                else:
                    ends.append((load, pin))
        if not ends:
            sys.exit(f"hold_buffers: the chain from {name} drives nothing")
        load, pin = ends[0]
        for label, test in CLASSES:
            if test(load, pin):
                counts[label] += 1
                break

    width = max(len(label) for label, _ in CLASSES)
    for label, _ in CLASSES:
        print(f"hold: {label:<{width}}  {counts[label]:6,}")
    print(f"hold: {'Total':<{width}}  {sum(counts.values()):6,}")


if __name__ == "__main__":
    main()
