#!/usr/bin/env python3
# ============================================================================
# eco2_synth.py : ECO 2's gates patched into release 1.3's synthesis
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco2  # noqa: E402

# One cell of each function, as the gates stand in the layout's spare islands
MASTERS = {
    "NOR2":  ("NOR2x1_ASAP7_75t_R", ["A", "B"]),
    "AOI22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    "OR2":   ("OR2x2_ASAP7_75t_R", ["A", "B"]),
    "OAI22": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"]),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ["A", "B"]),
}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.M | re.S)


class Netlist(eco2.Netlist):
    """The DEF-based queries of the ECO stage, on a flat Verilog netlist."""

    def __init__(self, text, macros, functions):
        self.design = collections.namedtuple("Design", "components nets")({}, {})
        self.macros = macros
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        self.blocks = {}
        for found in INSTANCE.finditer(text):
            master, name = found.group(1), found.group(2).strip().lstrip("\\")
            if master not in macros:
                continue
            self.design.components[name] = (master, 0, 0, "N")
            self.blocks[name] = found.group(0)
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)):
                net = net.strip().lstrip("\\")
                if not net:
                    continue
                self.net_of[(name, pin)] = net
                if macros[master]["pins"].get(pin, {}).get("dir") == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def main():
    parser = argparse.ArgumentParser(description="ECO 2's gates patched into a synthesized netlist")
    parser.add_argument("--netlist", required=True, help="release 1.3's synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros, _, _ = eco2.read_lefs(args.lef)
    functions = eco2.read_functions(args.lib)
    text = open(args.netlist).read()
    netlist = Netlist(text, macros, functions)

    wires = []
    cells = []
    edits = {}
    for lane in eco2.LANES:
        region = eco2.REGION_OF_LANE[lane]
        settled, complement = eco2.find_settled(netlist, lane)
        loads = eco2.store_buffer_loads(netlist, lane, settled, complement)
        gates = eco2.patch_gates(netlist, lane, complement)
        for name, function, inputs in gates:
            master, pins = MASTERS[function]
            output = "eco2_%s_%s" % (region, name)
            wires.append(output)
            connections = [".%s(%s)" % (pin, eco2.verilog_name(source[1]) if source[0] == "net"
                                        else "eco2_%s_%s" % (region, source[1]))
                           for pin, source in zip(pins, inputs)]
            connections.append(".Y(%s)" % output)
            cells.append("  %s eco2_%s_%s_cell (%s);" % (master, region, name, ", ".join(connections)))
        final = "eco2_%s_%s" % (region, gates[-1][0])
        for inst, pin in loads:
            block = edits.get(inst, netlist.blocks[inst])
            old = ".%s(%s)" % (pin, eco2.verilog_name(settled))
            if block.count(old) != 1:
                eco2.fail(f"{inst} {pin}: not on {settled} in the netlist")
            edits[inst] = block.replace(old, ".%s(%s)" % (pin, final))
        print("eco2_synth: %s: %d gates, %d loads moved off %s" % (lane, len(gates), len(loads), settled))
    for inst, block in edits.items():
        text = text.replace(netlist.blocks[inst], block)
    if text.count("endmodule") != 1:
        eco2.fail("the netlist is not one flat module")
    text = text.replace("endmodule", "\n".join(["  wire %s;" % wire for wire in wires] + cells) + "\nendmodule")
    open(args.out, "w").write(text)
    print("eco2_synth: %d cells added" % len(cells))


if __name__ == "__main__":
    main()
