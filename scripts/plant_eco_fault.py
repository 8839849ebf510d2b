#!/usr/bin/env python3
# ============================================================================
# plant_eco_fault.py : moved or rewired spare cell in a DEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
NET_START = re.compile(r"^\s*-\s+(\S+)")


def site_step(lines):
    for line in lines:
        match = re.match(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)", line)
        if match:
            return int(match[1])
    sys.exit("plant_eco_fault: no ROW with a STEP in the DEF")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None:
        sys.exit(f"plant_eco_fault: no {name} section in the DEF")
    return start, end


# ----------------------------------------------------------------------------
# Move by one site
# ----------------------------------------------------------------------------
def move(lines, cell):
    step = site_step(lines)
    start, end = section(lines, "COMPONENTS")
    for index in range(start + 1, end):
        match = COMPONENT.match(lines[index])
        if match and match[2] == cell:
            x = int(match[3])
            lines[index] = f"{match[1]}{x + step}{match[4]}\n"
            print(f"plant_eco_fault: {cell} moved from x {x} to {x + step} ({step} DEF units, one site)")
            return
    sys.exit(f"plant_eco_fault: no placed component {cell}")


# ----------------------------------------------------------------------------
# Input onto another net
# ----------------------------------------------------------------------------
# The pin leaves its net's connection list and joins the target's. The routing is kept as it was, so
# the copy is a connectivity fault only.
def rewire(lines, cell, pin, target):
    start, end = section(lines, "NETS")
    term = re.compile(rf"\(\s*{re.escape(cell)}\s+{re.escape(pin)}\s*\)\s?")
    net, removed, added = None, None, None
    for index in range(start + 1, end):
        match = NET_START.match(lines[index])
        if match:
            net = match[1]
            if net == target and added is None:
                lines[index] = lines[index].replace(f"- {target} ", f"- {target} ( {cell} {pin} ) ", 1)
                added = net
                continue
        if removed is None and net != target and term.search(lines[index]):
            lines[index] = term.sub("", lines[index], count=1)
            removed = net
    if removed is None or added is None:
        sys.exit(f"plant_eco_fault: {cell}/{pin} on no net, or no net {target}")
    print(f"plant_eco_fault: {cell}/{pin} moved from {removed} to {target}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with one spare cell moved or rewired.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--move", metavar="CELL", help="shift the cell east by one placement site")
    fault.add_argument("--rewire", nargs=3, metavar=("CELL", "PIN", "NET"), help="put the input pin on another net")
    args = parser.parse_args()

    lines = args.def_file.read_text().splitlines(keepends=True)
    if args.move:
        move(lines, args.move)
    else:
        rewire(lines, *args.rewire)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
