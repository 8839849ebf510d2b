#!/usr/bin/env python3
# ============================================================================
# drop_spare_flops.py : netlist copy without the spare flops
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="netlist copy without the spare flops, for a proof with paired registers")
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()

# A spare flop's output reaches only the scan input of the flop after it, which the scan enable shuts
# off in functional mode; that input is tied low in the copy.
pattern = re.compile(r"^\s*SDFH\w+\s+(spare_\w+_flop)\s*\((.*?)\);\n", re.M | re.S)
outputs = []
for found in pattern.finditer(text):
    output = re.search(r"\.QN\(([^)]*)\)", found.group(2))
    if output is None:
        sys.exit(f"drop_spare_flops: FAIL {found.group(1)} has no output")
    outputs.append(output.group(1).strip())
if not outputs:
    sys.exit("drop_spare_flops: FAIL no spare flop in the netlist")
text = pattern.sub("", text)

# Buffers that the scan path holds between a spare flop and the next scan input go too.
cell = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);\n", re.M | re.S)
cells = {found.group(2): found for found in cell.finditer(text)}
dropped = []
nets = list(outputs)
while nets:
    net = nets.pop()
    token = "(%s)" % net
    for name, found in cells.items():
        if token not in found.group(3) or name in dropped:
            continue
        pins = dict((pin, value.strip()) for pin, value in re.findall(r"\.(\w+)\(([^)]*)\)", found.group(3)))
        loads = [pin for pin, value in pins.items() if value == net]
        if loads == ["SI"]:
            continue
        if loads == ["A"] and found.group(1).startswith(("BUF", "HB", "INV")) and "Y" in pins:
            dropped.append(name)
            nets.append(pins["Y"])
            outputs.append(pins["Y"])
            continue
        sys.exit(f"drop_spare_flops: FAIL {net} reaches {name} {loads}, not only scan inputs")
for name in dropped:
    text = text.replace(cells[name].group(0), "")
for net in outputs:
    text = text.replace(".SI(%s)" % net, ".SI(1'b0)")
open(args.out, "w").write(text)
print(f"drop_spare_flops: spare flops and {len(dropped)} scan path buffers left out of {args.out}")
