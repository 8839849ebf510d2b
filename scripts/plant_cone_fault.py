#!/usr/bin/env python3
# ============================================================================
# plant_cone_fault.py : inverted input in the store buffer's issue term
# ============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(
    description="netlist copy in which the gate that joins an input queue entry's window and write flags "
                "into the store buffer's issue term reads the window flag inverted")
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--lane", default="u_master")
parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
args = parser.parse_args()


def fail(message):
    sys.exit(f"plant_cone_fault: FAIL {message}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
text = open(args.netlist).read()
CELL = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}

cells = {}
driver = {}
loads = collections.defaultdict(list)
for found in CELL.finditer(text):
    master, name = found.group(1), found.group(2)
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(PIN.findall(found.group(3)))
    cells[name] = (master, pins, found)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))
if not cells:
    fail(f"no cells in {args.netlist}")


def sequential(name):
    return "CLK" in cells[name][1]


def repeater(name):
    return cells[name][0].startswith(("BUF", "HB", "INV"))


def register(prefix, bit):
    names = [name for name in cells if name.startswith(f"\\{args.lane}.{prefix}[{bit}]") and sequential(name)]
    if len(names) != 1:
        fail(f"{len(names)} registers named {args.lane}.{prefix}[{bit}]")
    master, pins, _ = cells[names[0]]
    output = pins.get("QN", pins.get("Q"))
    if output is None:
        fail(f"{names[0]} has no output")
    return names[0], output


def copies(net):
    """The net and every net that buffers and inverters repeat it on."""
    found, pending = {net}, [net]
    while pending:
        for name, pin in loads[pending.pop()]:
            if repeater(name):
                out = cells[name][1].get("Y")
                if out is not None and out not in found:
                    found.add(out)
                    pending.append(out)
    return found


def support(net, seen=None):
    """Registers that reach the net through logic alone."""
    seen = set() if seen is None else seen
    registers, pending = set(), [net]
    while pending:
        current = pending.pop()
        if current in seen or current not in driver:
            continue
        seen.add(current)
        name, _ = driver[current]
        if sequential(name):
            registers.add(name)
            continue
        pending.extend(value for pin, value in cells[name][1].items() if pin not in OUTPUTS)
    return registers


def reaches(net, prefix):
    """Whether the net reaches a register input under the prefix through logic alone."""
    seen, pending = set(), [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads[current]:
            if sequential(name):
                if name.startswith(prefix) and pin not in ("SI", "SE", "CLK"):
                    return True
                continue
            pending.extend(value for key, value in cells[name][1].items() if key in OUTPUTS)
    return False


# ----------------------------------------------------------------------------
# Query
# ----------------------------------------------------------------------------
# The new term joins each entry's valid, write and window flags with no read pointer; the head outputs
# select each flag by the read pointer on its own, so a gate that reads one entry's window and write flags
# and no read pointer belongs to the new term alone.
queue = f"\\{args.lane}.u_queue."
store_buffer = f"\\{args.lane}.u_store_buffer."
choice = None
for bit in range(4):
    window_name, window_net = register("u_queue.entry_window", bit)
    _, write_net = register("u_queue.entry_write", bit)
    window_copies = copies(window_net)
    write_copies = copies(write_net)
    for net in sorted(window_copies):
        for name, pin in sorted(loads[net]):
            master, pins, _ = cells[name]
            if sequential(name) or repeater(name) or "Y" not in pins:
                continue
            inputs = {key: value for key, value in pins.items() if key not in OUTPUTS}
            if not any(value in write_copies for value in inputs.values()):
                continue
            reached = support(pins["Y"])
            if any(register.startswith(queue + "read_pointer") for register in reached):
                continue
            if not reaches(pins["Y"], store_buffer):
                continue
            choice = (bit, window_name, name, pin, net)
            break
        if choice:
            break
    if choice:
        break
if choice is None:
    fail(f"no gate of {args.lane} joins an entry's window and write flags into the store buffer")

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
bit, window_name, gate, pin, net = choice
master, pins, found = cells[gate]
block = found.group(0)
old = re.compile(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(net)))
if len(old.findall(block)) != 1:
    fail(f"{gate} pin {pin} not found on {net}")
inverted = "cone_fault_n"
if inverted in driver or inverted in loads:
    fail(f"{inverted} already in {args.netlist}")
edited = old.sub(lambda _: f".{pin}({inverted})", block)
inverter = f" {args.inverter} cone_fault_inv (.A({net} ), .Y({inverted}));\n"
text = text.replace(block, edited + inverter, 1)
declaration = re.search(r"^[ \t]*wire ", text, re.M)
if declaration is None:
    fail(f"no wire declaration in {args.netlist}")
text = text[:declaration.start()] + f" wire {inverted};\n" + text[declaration.start():]
open(args.out, "w").write(text)
print(f"plant_cone_fault: {gate.strip()} ({master}) pin {pin} reads {net.strip()} inverted, "
      f"the flag of {window_name.strip()}, in {args.out}")
