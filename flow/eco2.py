#!/usr/bin/env python3
# ============================================================================
# eco2.py : spare-cell patch of ECO 2 on the routed DEF
# ============================================================================

import argparse
import collections
import gzip
import json
import math
import re
import sys

LANES = ["u_master", "u_checker"]
REGION_OF_LANE = {"u_master": "master", "u_checker": "checker"}
SB_ENTRIES = 8
QUEUE_ENTRIES = 4
ROUTE_LAYERS = ["M2", "M3", "M4", "M5"]


def fail(message):
    print(f"eco2: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    layers = {}
    vias = {}
    for path in paths:
        macro = pin = layer = via = None
        pin_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif key == "SIZE" and macro is not None and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and macro is not None:
                pin = {"dir": "INPUT", "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["dir"] = words[1]
            elif key == "LAYER" and pin is not None:
                pin_layer = words[1]
            elif key == "RECT" and pin is not None:
                pin["rects"].append((pin_layer, *map(float, words[1:5])))
            elif key == "END" and len(words) > 1 and pin is not None and macro is not None \
                    and words[1] in macro["pins"] and macro["pins"][words[1]] is pin:
                pin = None
            elif key == "END" and len(words) > 1 and words[1] in macros:
                macro = pin = None
            elif key == "LAYER" and macro is None and via is None and re.match(r"^LAYER \S+\s*$", line):
                layer = {"width": None, "type": None}
                layers[words[1]] = layer
            elif key == "TYPE" and layer is not None and macro is None:
                layer["type"] = words[1]
            elif key == "WIDTH" and layer is not None and macro is None and layer["width"] is None \
                    and len(words) >= 3 and words[2] == ";":
                layer["width"] = float(words[1])
            elif key == "VIA" and macro is None:
                via = []
                vias[words[1]] = via
                layer = None
            elif key == "LAYER" and via is not None:
                via.append(words[1])
            elif key == "END" and via is not None and len(words) > 1 and words[1] in vias:
                via = None
            elif key == "END" and layer is not None and len(words) > 1 and words[1] in layers:
                layer = None
    return macros, layers, vias


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if found and cell and pin:
                expression = found.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                expression = expression.replace("&", " and ").replace("|", " or ").replace("^", " != ")
                functions.setdefault(cell, {})[pin] = expression
    return functions


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.index = {}
        for number, line in enumerate(self.lines):
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES") \
                    and len(words) >= 3:
                self.index[words[0]] = number
            if words[:2] in (["END", "COMPONENTS"], ["END", "PINS"], ["END", "SPECIALNETS"], ["END", "NETS"],
                             ["END", "VIAS"]):
                self.index["END " + words[1]] = number
        for section in ("COMPONENTS", "NETS", "VIAS", "SPECIALNETS", "PINS"):
            if section not in self.index or "END " + section not in self.index:
                fail(f"{path}: no {section} section")
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:40])).group(1))
        self.read_components()
        self.read_nets()
        self.read_vias()

    def read_components(self):
        self.components = {}
        pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
        for line in self.lines[self.index["COMPONENTS"] + 1:self.index["END COMPONENTS"]]:
            found = pattern.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                self.components[name] = (found.group(2), int(found.group(4)), int(found.group(5)), found.group(6))
            elif line.strip().startswith("-"):
                fail(f"unparsed component line: {line.strip()[:80]}")

    def read_nets(self):
        self.nets = collections.OrderedDict()
        block = []
        for line in self.lines[self.index["NETS"] + 1:self.index["END NETS"]]:
            block.append(line)
            if line.rstrip().endswith(";"):
                net = parse_net(block)
                self.nets[net["name"]] = net
                block = []
        if block and any(line.strip() for line in block):
            fail("unterminated net at the end of NETS")

    def read_vias(self):
        self.via_layers = {}
        for line in self.lines[self.index["VIAS"] + 1:self.index["END VIAS"]]:
            found = re.match(r"\s*- (\S+)", line)
            if not found:
                continue
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
            if layers:
                self.via_layers[found.group(1)] = (layers.group(1), layers.group(2))
            else:
                metals = [name for name in re.findall(r"\+ RECT (\S+)", line) if name.startswith("M")]
                self.via_layers[found.group(1)] = (metals[0], metals[-1])


POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)"


def parse_net(block):
    head = block[0].split()
    name = head[1]
    text = " ".join(line.strip() for line in block)
    routing_at = text.find("+ ROUTED")
    connection_text = text if routing_at < 0 else text[:routing_at]
    connections = re.findall(r"\( (\S+) (\S+) \)", connection_text)
    net = {"name": name, "connections": [(inst.replace("\\", ""), pin) for inst, pin in connections],
           "head": [], "elements": [], "tail": []}
    # lines up to the first routing statement form the head; the last holds the terminator
    in_routing = False
    for line in block:
        stripped = line.strip()
        if stripped.startswith("+ ROUTED") or stripped.startswith("NEW "):
            in_routing = True
            net["elements"].append(parse_element(stripped.replace("+ ROUTED ", "").replace("NEW ", "", 1)
                                                 .rstrip(" ;"), name))
            if stripped.endswith(";"):
                net["tail"] = ["    ;"] if False else []
                net["terminated"] = True
        elif in_routing:
            fail(f"net {name}: unexpected line after routing: {stripped[:80]}")
        else:
            net["head"].append(line)
    return net


def parse_element(text, net):
    words = text.split()
    layer = words[0]
    if words[1:2] == ["TAPER"]:
        words = words[:1] + words[2:]
    elif words[1:2] == ["TAPERRULE"]:
        words = words[:1] + words[3:]
    rest = " ".join(words[1:])
    points = re.findall(POINT, rest)
    element = {"layer": layer, "text": text}
    if "RECT" in rest:
        found = re.match(POINT + r" RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$", rest)
        if not found:
            fail(f"net {net}: unparsed patch {text}")
        x, y = int(found.group(1)), int(found.group(2))
        element.update(kind="rect", x=x, y=y, box=tuple(int(found.group(k)) for k in range(4, 8)))
    elif len(points) == 1:
        found = re.match(POINT + r" (\S+)$", rest)
        if not found:
            fail(f"net {net}: unparsed via {text}")
        element.update(kind="via", x=int(found.group(1)), y=int(found.group(2)), via=found.group(4))
    elif len(points) == 2:
        if not re.match(POINT + r" " + POINT + r"$", rest):
            fail(f"net {net}: unparsed segment {text}")
        (x1, y1, e1), (x2, y2, e2) = points
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        element.update(kind="seg", x1=x1, y1=y1, x2=x2, y2=y2,
                       ext1=None if e1 == "" else int(e1), ext2=None if e2 == "" else int(e2))
    else:
        fail(f"net {net}: unparsed routing {text}")
    return element


def format_net(net):
    lines = list(net["head"])
    elements = net["elements"]
    for number, element in enumerate(elements):
        lead = "      + ROUTED " if number == 0 else "      NEW "
        lines.append(lead + element["text"])
    if lines[-1].rstrip().endswith(";"):
        return lines
    lines[-1] = lines[-1] + " ;"
    return lines


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def pin_rects(design, macros, inst, pin, layer="M1"):
    master, x, y, orient = design.components[inst]
    width, height = macros[master]["size"]
    units = design.units
    rects = []
    for rect_layer, x1, y1, x2, y2 in macros[master]["pins"][pin]["rects"]:
        if rect_layer != layer:
            continue
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            fail(f"{inst}: orientation {orient}")
        rects.append((x + round(box[0] * units), y + round(box[1] * units),
                      x + round(box[2] * units), y + round(box[3] * units)))
    return rects


def pin_centre(design, macros, inst, pin):
    rects = pin_rects(design, macros, inst, pin)
    if not rects:
        master, x, y, orient = design.components[inst]
        return (x, y)
    return (sum((r[0] + r[2]) / 2 for r in rects) / len(rects), sum((r[1] + r[3]) / 2 for r in rects) / len(rects))


def via_layers(design, vias, name):
    if name in design.via_layers:
        return design.via_layers[name]
    metals = [layer for layer in vias.get(name, []) if layer.startswith("M")]
    if len(metals) < 2:
        fail(f"via {name}: layers unknown")
    return metals[0], metals[-1]


class WireGraph:
    """Elements of one net joined at their end points, vias and T junctions."""

    def __init__(self, design, vias, net):
        self.elements = net["elements"]
        self.alive = [True] * len(self.elements)
        self.incident = collections.defaultdict(list)
        nodes = set()
        for number, element in enumerate(self.elements):
            if element["kind"] == "seg":
                nodes.add((element["layer"], element["x1"], element["y1"]))
                nodes.add((element["layer"], element["x2"], element["y2"]))
            elif element["kind"] == "via":
                bottom, top = via_layers(design, vias, element["via"])
                element["bottom"], element["top"] = bottom, top
                nodes.add((bottom, element["x"], element["y"]))
                nodes.add((top, element["x"], element["y"]))
        for number, element in enumerate(self.elements):
            if element["kind"] == "seg":
                ends = [(element["layer"], element["x1"], element["y1"]), (element["layer"], element["x2"], element["y2"])]
                element["nodes"] = ends
                for node in ends:
                    self.incident[node].append(number)
                xs = sorted((element["x1"], element["x2"]))
                ys = sorted((element["y1"], element["y2"]))
                for node in nodes:
                    if node[0] == element["layer"] and node not in ends \
                            and xs[0] <= node[1] <= xs[1] and ys[0] <= node[2] <= ys[1]:
                        # an interior junction counts twice, since the wire runs on both sides
                        self.incident[node].extend([number, number])
            elif element["kind"] == "via":
                ends = [(element["bottom"], element["x"], element["y"]), (element["top"], element["x"], element["y"])]
                element["nodes"] = ends
                for node in ends:
                    self.incident[node].append(number)

    def degree(self, node):
        return sum(1 for number in self.incident[node] if self.alive[number])

    def cut_pin(self, rects):
        """Removes the access vias on the pin's M1 shapes and the branch that then dangles."""
        cut = []
        for number, element in enumerate(self.elements):
            if element["kind"] == "via" and self.alive[number] and element["bottom"] == "M1" and any(
                    r[0] <= element["x"] <= r[2] and r[1] <= element["y"] <= r[3] for r in rects):
                cut.append(number)
        for number in list(cut):
            self.alive[number] = False
            node = self.elements[number]["nodes"][1]
            while self.degree(node) == 1:
                (number_next,) = [n for n in self.incident[node] if self.alive[n]]
                element = self.elements[number_next]
                others = [other for other in element["nodes"] if other != node]
                if len(others) != 1:
                    break
                self.alive[number_next] = False
                cut.append(number_next)
                node = others[0]
        # patches on removed end points go with them
        dead_nodes = {node for number in cut for node in self.elements[number]["nodes"] if self.degree(node) == 0}
        for number, element in enumerate(self.elements):
            if element["kind"] == "rect" and self.alive[number] \
                    and (element["layer"], element["x"], element["y"]) in dead_nodes:
                self.alive[number] = False
                cut.append(number)
        return cut

    def kept(self):
        return [element for number, element in enumerate(self.elements) if self.alive[number]]


def element_shapes(element, layers):
    """Rectangles of a segment or patch, as the router draws them."""
    layer = element["layer"]
    if element["kind"] == "rect":
        x, y = element["x"], element["y"]
        box = element["box"]
        return [(layer, x + box[0], y + box[1], x + box[2], y + box[3])]
    half = round(layers[layer]["width"] * 1000 / 2)
    ext1 = half if element["ext1"] is None else element["ext1"]
    ext2 = half if element["ext2"] is None else element["ext2"]
    x1, y1, x2, y2 = element["x1"], element["y1"], element["x2"], element["y2"]
    if y1 == y2:
        if x1 > x2:
            x1, x2, ext1, ext2 = x2, x1, ext2, ext1
        return [(layer, x1 - ext1, y1 - half, x2 + ext2, y1 + half)]
    if y1 > y2:
        y1, y2, ext1, ext2 = y2, y1, ext2, ext1
    return [(layer, x1 - half, y1 - ext1, x1 + half, y2 + ext2)]


# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, macros, functions):
        self.design = design
        self.macros = macros
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        for name, net in design.nets.items():
            for inst, pin in net["connections"]:
                if inst == "PIN":
                    continue
                self.net_of[(inst, pin)] = name
                master = design.components[inst][0]
                direction = macros[master]["pins"].get(pin, {}).get("dir", "INPUT")
                if direction == "OUTPUT":
                    self.driver[name] = (inst, pin)
                else:
                    self.loads[name].append((inst, pin))

    def master(self, inst):
        return self.design.components[inst][0]

    def is_register(self, inst):
        master = self.master(inst)
        return master.startswith(("SDF", "DFF", "ICG", "fakeram", "DHL", "DLL"))

    def register(self, pattern):
        """The flop whose name starts with the register's name, and its QN net."""
        found = [inst for inst in self.design.components if inst.split("$")[0] == pattern]
        if len(found) != 1:
            fail(f"register {pattern}: {len(found)} flops")
        inst = found[0]
        net = self.net_of.get((inst, "QN"))
        if net is None:
            fail(f"register {pattern}: no QN net")
        return inst, net

    def evaluate(self, net, values, depth=0):
        if net in values:
            return values[net]
        if depth > 8 or net not in self.driver:
            raise KeyError(net)
        inst, pin = self.driver[net]
        if self.is_register(inst):
            raise KeyError(net)
        master = self.master(inst)
        expression = self.functions.get(master, {}).get(pin)
        if expression is None:
            raise KeyError(net)
        inputs = {}
        for name in re.findall(r"\b[A-Z]\w*\b", expression):
            if name in inputs:
                continue
            input_net = self.net_of.get((inst, name))
            if input_net is None:
                raise KeyError(net)
            inputs[name] = self.evaluate(input_net, values, depth + 1)
        return bool(eval(expression, {}, inputs))

    def forward_nets(self, start, depth):
        found = {start}
        frontier = [start]
        for _ in range(depth):
            following = []
            for net in frontier:
                for inst, pin in self.loads.get(net, []):
                    if self.is_register(inst):
                        continue
                    for (other, other_pin), other_net in self.outputs_of(inst):
                        if other_net not in found:
                            found.add(other_net)
                            following.append(other_net)
            frontier = following
        return found

    def outputs_of(self, inst):
        master = self.master(inst)
        result = []
        for pin, data in self.macros[master]["pins"].items():
            if data["dir"] == "OUTPUT" and (inst, pin) in self.net_of:
                result.append(((inst, pin), self.net_of[(inst, pin)]))
        return result

    def cone_registers(self, inst):
        """Registers that a gate reaches within one cycle."""
        seen = set()
        registers = set()
        stack = [inst]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for _, net in self.outputs_of(current):
                for load, pin in self.loads.get(net, []):
                    if self.master(load).startswith("ICG"):
                        registers |= self.gated_registers(load)
                    elif self.is_register(load):
                        registers.add(load.split("$")[0])
                    else:
                        stack.append(load)
        return registers

    def gated_registers(self, gate):
        """Registers behind a clock gate, through the buffers of its branch."""
        registers = set()
        nets = [net for _, net in self.outputs_of(gate)]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if self.master(load).startswith(("BUF", "INV", "CKINV")):
                    nets += [out for _, out in self.outputs_of(load)]
                elif self.is_register(load):
                    registers.add(load.split("$")[0])
        return registers


def find_settled(netlist, lane):
    """The hold-off's settled term and its complement, from the settle counter's flops."""
    counts = [netlist.register(f"{lane}.u_config.settle_count[{bit}]")[1] for bit in range(3)]
    candidates = set()
    for net in counts:
        candidates |= netlist.forward_nets(net, 4)
    settled = complement = None
    for net in sorted(candidates):
        table = []
        try:
            for combination in range(8):
                values = {counts[bit]: bool(combination >> bit & 1) for bit in range(3)}
                table.append(netlist.evaluate(net, values))
        except KeyError:
            continue
        # QN high means a count bit of zero, so settled is the AND of the three
        if table == [combination == 7 for combination in range(8)]:
            if settled is None or len(netlist.loads[net]) > len(netlist.loads[settled]):
                settled = net
        elif table == [combination != 7 for combination in range(8)]:
            if complement is None or len(netlist.loads[net]) > len(netlist.loads[complement]):
                complement = net
    if settled is None or complement is None:
        fail(f"{lane}: no settled term ({settled}, {complement}) behind the settle counter")
    return settled, complement


LOAD_SIDE = ("u_load_table.", "u_pipeline.", "u_response.")


def store_buffer_loads(netlist, lane, settled, complement):
    """Pins where the settled term enters the store buffer's issue logic."""
    pins = []
    for net in (settled, complement):
        for inst, pin in netlist.loads[net]:
            if netlist.is_register(inst) or any(out in (settled, complement) for _, out in netlist.outputs_of(inst)):
                continue
            registers = netlist.cone_registers(inst)
            load_side = any(reg.startswith(lane + "." + side) for reg in registers for side in LOAD_SIDE)
            counter = any(reg.startswith(lane + ".u_config.settle_count") for reg in registers)
            store_side = any(reg.startswith((lane + ".u_store_buffer.", lane + ".u_engine.")) for reg in registers)
            if counter and not store_side and not load_side:
                continue
            if net == complement and not store_side:
                continue
            if load_side and store_side:
                fail(f"{lane}: {inst} {pin} reaches both the store buffer and the load side")
            if store_side:
                if net == complement:
                    fail(f"{lane}: {inst} {pin} takes the complement into the store buffer")
                pins.append((inst, pin))
            elif not load_side:
                fail(f"{lane}: {inst} {pin} on the settled term reaches neither side ({sorted(registers)[:4]})")
    if not pins:
        fail(f"{lane}: no store-buffer load of the settled term")
    return pins


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Release 1.4's issue term, from the patched RTL: the settled term of the hold-off, or no window store
# pending in the store buffer (valid, not issued) or in the input queue (valid write). Every flop has
# QN alone, so the gates take the complements.
def patch_gates(netlist, lane, complement):
    sb = {name: [netlist.register(f"{lane}.u_store_buffer.{name}[{entry}]")[1] for entry in range(SB_ENTRIES)]
          for name in ("valid", "window", "issued")}
    queue = {name: [netlist.register(f"{lane}.u_queue.entry_{name}[{entry}]")[1] for entry in range(QUEUE_ENTRIES)]
             for name in ("valid", "write", "window")}
    gates = []
    for entry in range(SB_ENTRIES):
        # window store in this entry, before the issue test
        gates.append(("window_%d" % entry, "NOR2", [("net", sb["valid"][entry]), ("net", sb["window"][entry])]))
    for pair in range(SB_ENTRIES // 2):
        first, second = 2 * pair, 2 * pair + 1
        gates.append(("idle_%d%d" % (first, second), "AOI22",
                      [("gate", "window_%d" % first), ("net", sb["issued"][first]),
                       ("gate", "window_%d" % second), ("net", sb["issued"][second])]))
    for entry in range(QUEUE_ENTRIES):
        gates.append(("no_store_%d" % entry, "OR2", [("net", queue["valid"][entry]), ("net", queue["write"][entry])]))
    for pair in range(QUEUE_ENTRIES // 2):
        first, second = 2 * pair, 2 * pair + 1
        gates.append(("queued_%d%d" % (first, second), "OAI22",
                      [("gate", "no_store_%d" % first), ("net", queue["window"][first]),
                       ("gate", "no_store_%d" % second), ("net", queue["window"][second])]))
    gates.append(("buffered_0123", "NAND2", [("gate", "idle_01"), ("gate", "idle_23")]))
    gates.append(("buffered_4567", "NAND2", [("gate", "idle_45"), ("gate", "idle_67")]))
    gates.append(("buffered", "OR2", [("gate", "buffered_0123"), ("gate", "buffered_4567")]))
    gates.append(("queued", "OR2", [("gate", "queued_01"), ("gate", "queued_23")]))
    gates.append(("issue_settled", "OAI22", [("gate", "buffered"), ("gate", "queued"),
                                            ("net", complement), ("net", complement)]))
    return gates


# Spares that can stand for each function: the spare's name ends with the kind, and its pins take the
# function's inputs in order; pins not named stay on their tie net.
IMPLEMENTERS = {
    "NOR2":  [("nor0", ["A", "B"]), ("nor1", ["A", "B"]), ("aoi22", ["A1", "B1"])],
    "AOI22": [("aoi22", ["A1", "A2", "B1", "B2"])],
    "OR2":   [("or", ["A", "B"]), ("ao21", [["A1", "A2"], "B"])],
    "OAI22": [("oai22", ["A1", "A2", "B1", "B2"])],
    "NAND2": [("nand0", ["A", "B"]), ("nand1", ["A", "B"])],
}


SUBSTITUTE_PENALTY = 12000


def spare_pool(design, region):
    pool = collections.defaultdict(list)
    for inst, (master, x, y, orient) in design.components.items():
        found = re.match(r"spare_%s_(\d+)_(\w+)$" % region, inst)
        if found:
            pool[found.group(2)].append(inst)
    return pool


def component_centre(design, macros, inst):
    master, x, y, orient = design.components[inst]
    width, height = macros[master]["size"]
    return (x + width * design.units / 2, y + height * design.units / 2)


def place_gates(design, macros, netlist, gates, loads, region, used):
    pool = spare_pool(design, region)
    location = {}
    for name, net in (("net", None),):
        pass

    def source_location(source):
        kind, name = source
        if kind == "gate":
            return location.get(name)
        inst, pin = netlist.driver[name]
        return pin_centre(design, macros, inst, pin)

    consumers = collections.defaultdict(list)
    for name, function, inputs in gates:
        for source in inputs:
            if source[0] == "gate":
                consumers[source[1]].append(name)
    load_points = [pin_centre(design, macros, inst, pin) for inst, pin in loads]
    choice = {}
    # After a first pass in logic order, the gates of the scarcest kinds choose first, so that the
    # one AOI22 and OAI22 of each island go where only they serve.
    scarce = {"AOI22": 0, "OAI22": 1, "NAND2": 2, "OR2": 3, "NOR2": 4}
    for iteration in range(4):
        taken = set(used)
        order = gates if iteration == 0 else sorted(gates, key=lambda gate: scarce[gate[1]])
        for name, function, inputs in order:
            points = [source_location(source) for source in inputs]
            points += [location[other] for other in consumers[name] if other in location and iteration > 0]
            if name == gates[-1][0]:
                points += load_points
            points = [point for point in points if point is not None]
            want = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            best = None
            for rank, (kind, pins) in enumerate(IMPLEMENTERS[function]):
                # a spare of another kind standing in costs as much as a longer wire
                penalty = 0 if IMPLEMENTERS[function][0][0][:3] == kind[:3] else SUBSTITUTE_PENALTY
                for inst in pool.get(kind, []):
                    if inst in taken:
                        continue
                    centre = component_centre(design, macros, inst)
                    distance = abs(centre[0] - want[0]) + abs(centre[1] - want[1]) + penalty
                    if best is None or distance < best[0]:
                        best = (distance, inst, kind, pins)
            if best is None:
                fail(f"{region}: no spare left for {function} {name}")
            taken.add(best[1])
            choice[name] = best[1:]
            location[name] = component_centre(design, macros, best[1])
    return choice


# ----------------------------------------------------------------------------
# Taps on the joined nets
# ----------------------------------------------------------------------------
# A new branch ends on a window cut out of one of the joined net's own wires, well clear of its vias
# and ends, so that it lands on the wire without touching the rest of it in the scratch session.
TAP_WINDOW = {"M2": 120, "M3": 64, "M4": 128, "M5": 64}
TAP_GAP    = {"M2": 72, "M3": 72, "M4": 96, "M5": 96}
TAP_EDGE   = 80


# Taps where the scratch route of this layout left a rule fault near the joined net's wire, by the register
# that drives the net
AVOID_TAPS = {
    "u_master.u_store_buffer.window[0]": [(15400, 160190)],
    "u_checker.u_store_buffer.valid[6]": [(178300, 46740)],
}
AVOID_DISTANCE = 400


def choose_tap(net, graph, layers, points, avoid):
    # a joined net with short wires takes a tighter window
    for edge, scale in ((TAP_EDGE, 1.0), (TAP_EDGE // 2, 0.75)):
        tap = choose_tap_with(net, graph, layers, points, edge, scale, avoid)
        if tap is not None:
            return tap
    fail(f"net {net}: no wire on M2 to M5 long enough for a tap")


def choose_tap_with(net, graph, layers, points, edge, scale, avoid):
    want = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    best = None
    nodes = [node for node, numbers in graph.incident.items() if graph.degree(node) > 0]
    for number, element in enumerate(graph.elements):
        if element["kind"] != "seg" or element["layer"] not in TAP_WINDOW or not graph.alive[number]:
            continue
        layer = element["layer"]
        horizontal = element["y1"] == element["y2"]
        axis = 0 if horizontal else 1
        low = min(element["x1"], element["x2"]) if horizontal else min(element["y1"], element["y2"])
        high = max(element["x1"], element["x2"]) if horizontal else max(element["y1"], element["y2"])
        gap = int(TAP_GAP[layer] * scale)
        margin = edge + gap + TAP_WINDOW[layer] / 2
        if high - low < 2 * margin:
            continue
        centre = min(max(want[axis], low + margin), high - margin)
        centre = int(round(centre))
        window = (centre - TAP_WINDOW[layer] // 2, centre + TAP_WINDOW[layer] // 2)
        clear = (window[0] - gap, window[1] + gap)
        fixed = element["y1"] if horizontal else element["x1"]
        blocked = False
        for node in nodes:
            position = node[1] if horizontal else node[2]
            across = node[2] if horizontal else node[1]
            at_end = any(node[1:] == end[1:] for end in element["nodes"])
            if clear[0] <= position <= clear[1] and abs(across - fixed) < 30 and not at_end:
                blocked = True
                break
        if blocked:
            continue
        point = (centre, fixed) if horizontal else (fixed, centre)
        if any(abs(point[0] - x) + abs(point[1] - y) < AVOID_DISTANCE for x, y in avoid):
            continue
        distance = abs(point[0] - want[0]) + abs(point[1] - want[1])
        if best is None or distance < best[0]:
            best = (distance, number, window, horizontal, gap)
    if best is None:
        return None
    distance, number, window, horizontal, gap = best
    element = graph.elements[number]
    layer = element["layer"]
    (_, x1, y1, x2, y2), = element_shapes(element, layers)
    if horizontal:
        pin = (x1 if False else window[0], y1, window[1], y2)
        pieces = [(layer, x1, y1, window[0] - gap, y2), (layer, window[1] + gap, y1, x2, y2)]
    else:
        pin = (x1, window[0], x2, window[1])
        pieces = [(layer, x1, y1, x2, window[0] - gap), (layer, x1, window[1] + gap, x2, y2)]
    return {"element": number, "layer": layer, "pin": pin, "pieces": pieces, "distance": distance,
            "wire": (x1, y1, x2, y2)}


# ----------------------------------------------------------------------------
# Scratch DEF
# ----------------------------------------------------------------------------
def special_lines(name, connections, shapes, vias):
    lines = ["    - %s %s + USE SIGNAL" % (name, " ".join("( %s %s )" % (escape(inst), pin)
                                                         for inst, pin in connections))]
    first = True
    for layer, x1, y1, x2, y2 in shapes:
        # an odd side grows by one unit, which only widens the obstacle in the scratch session
        x2 += (x2 - x1) % 2
        y2 += (y2 - y1) % 2
        lead = "      + ROUTED " if first else "      NEW "
        first = False
        width_x, width_y = x2 - x1, y2 - y1
        if width_x >= width_y and width_y % 2 == 0:
            y = (y1 + y2) // 2
            lines.append(lead + "%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, width_y, x1, y, x2, y))
        elif width_y > width_x and width_x % 2 == 0:
            x = (x1 + x2) // 2
            lines.append(lead + "%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, width_x, x, y1, x, y2))
        else:
            fail(f"net {name}: odd shape {layer} {x1} {y1} {x2} {y2}")
    for element in vias:
        lead = "      + ROUTED " if first else "      NEW "
        first = False
        lines.append(lead + "%s 0 ( %d %d ) %s" % (element["layer"], element["x"], element["y"], element["via"]))
    lines[-1] += " ;"
    return lines


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------------
# Patch of the connections
# ----------------------------------------------------------------------------
def build_patch(design, macros, netlist):
    moves = []              # (inst, pin, old net, new net)
    new_nets = collections.OrderedDict()
    lanes = {}
    used = set()
    for lane in LANES:
        region = REGION_OF_LANE[lane]
        settled, complement = find_settled(netlist, lane)
        loads = store_buffer_loads(netlist, lane, settled, complement)
        gates = patch_gates(netlist, lane, complement)
        choice = place_gates(design, macros, netlist, gates, loads, region, used)
        record = {"settled": settled, "complement": complement, "loads": loads, "gates": []}
        for name, function, inputs in gates:
            inst, kind, pins = choice[name]
            used.add(inst)
            if (inst, "Y") in netlist.net_of:
                fail(f"{inst}: output already connected")
            output = "eco2_%s_%s" % (region, name)
            new_nets[output] = [(inst, "Y")]
            for source, pin_names in zip(inputs, pins):
                target = source[1] if source[0] == "net" else "eco2_%s_%s" % (region, source[1])
                for pin in (pin_names if isinstance(pin_names, list) else [pin_names]):
                    old = netlist.net_of.get((inst, pin))
                    if old is None or not old.startswith("spare_%s_" % region):
                        fail(f"{inst} {pin}: not on its island's tie net ({old})")
                    moves.append((inst, pin, old, target))
            record["gates"].append({"gate": name, "function": function, "spare": inst, "kind": kind,
                                    "master": design.components[inst][0], "output": output,
                                    "inputs": [s[1] if s[0] == "net" else "eco2_%s_%s" % (region, s[1])
                                               for s in inputs]})
        final = "eco2_%s_%s" % (region, gates[-1][0])
        for inst, pin in loads:
            moves.append((inst, pin, settled, final))
        lanes[lane] = record
    for inst, pin, old, new in moves:
        if new in new_nets:
            new_nets[new].append((inst, pin))
    return moves, new_nets, lanes


def apply_patch(design, macros, vias, layers, netlist, moves, new_nets):
    """Connections and cut wires of every touched existing net; the taps of the joined nets."""
    touched = collections.OrderedDict()
    graphs = {}
    for inst, pin, old, new in moves:
        if not is_tie(old):
            if old not in graphs:
                graphs[old] = WireGraph(design, vias, design.nets[old])
            cut = graphs[old].cut_pin(pin_rects(design, macros, inst, pin))
            if not cut:
                fail(f"{inst} {pin}: no access via on net {old}")
        touched.setdefault(old, {"removed": [], "added": []})["removed"].append((inst, pin))
        if new not in new_nets:
            touched.setdefault(new, {"removed": [], "added": []})["added"].append((inst, pin))
    avoid = {netlist.register(register)[1]: places for register, places in AVOID_TAPS.items()}
    taps = {}
    for net, change in touched.items():
        if not change["added"]:
            continue
        if net not in graphs:
            graphs[net] = WireGraph(design, vias, design.nets[net])
        points = [pin_centre(design, macros, inst, pin) for inst, pin in change["added"]]
        taps[net] = choose_tap(net, graphs[net], layers, points, avoid.get(net, []))
    return touched, graphs, taps


# A tie net that gives up spare inputs is routed again in full: its old wires, left in place, would shut
# the freed pins in.
def is_tie(net):
    return re.match(r"spare_\w+_\d+_(lo|hi)$", net) is not None


def net_head(net, connections):
    attributes = " ".join(line.strip() for line in net["head"])
    attributes = attributes[attributes.find("+"):] if "+" in attributes else ""
    attributes = attributes.rstrip(" ;")
    words = ["    - %s" % net["name"]] + ["( %s %s )" % (inst if inst == "PIN" else escape(inst), pin)
                                          for inst, pin in connections]
    lines = []
    line = ""
    for word in words:
        if len(line) + len(word) > 120:
            lines.append(line)
            line = "      "
        line += word if line.strip() == "" else " " + word
    lines.append(line + (" " + attributes if attributes else ""))
    return lines


def write_scratch(design, layers, netlist, touched, graphs, taps, new_nets, path):
    lines = design.lines
    out = lines[:design.index["PINS"]]
    pins = lines[design.index["PINS"] + 1:design.index["END PINS"]]
    tap_pins = []
    tap_nets = collections.OrderedDict()
    for number, (net, tap) in enumerate(taps.items()):
        pin_name = "eco2_tap_%d" % number
        x1, y1, x2, y2 = tap["pin"]
        tap_pins += ["    - %s + NET eco2_tapnet_%d + DIRECTION INPUT + USE SIGNAL" % (pin_name, number),
                     "      + PORT", "        + LAYER %s ( %d %d ) ( %d %d )" % (tap["layer"], x1, y1, x2, y2),
                     "        + FIXED ( 0 0 ) N ;"]
        tap_nets["eco2_tapnet_%d" % number] = (net, touched[net]["added"] + [("PIN", pin_name)])
    pin_count = int(lines[design.index["PINS"]].split()[1]) + len(taps)
    out.append("PINS %d ;" % pin_count)
    out += pins + tap_pins
    out += lines[design.index["END PINS"]:design.index["SPECIALNETS"]]
    special = lines[design.index["SPECIALNETS"] + 1:design.index["END SPECIALNETS"]]
    converted = []
    count = 0
    rerouted = []
    for name, net in design.nets.items():
        if name in new_nets:
            continue
        if name in touched and is_tie(name):
            removed = set(touched[name]["removed"])
            rerouted.append((name, [c for c in net["connections"] if c not in removed]))
            continue
        graph = graphs.get(name)
        elements = graph.kept() if graph else net["elements"]
        connections = [c for c in net["connections"] if c[0] != "PIN"]
        if name in touched:
            removed = set(touched[name]["removed"])
            connections = [c for c in connections if c not in removed]
        shapes = []
        via_elements = []
        for number, element in enumerate(elements):
            if element["kind"] == "via":
                via_elements.append(element)
            elif name in taps and graph and element is graph.elements[taps[name]["element"]]:
                shapes += taps[name]["pieces"]
            else:
                shapes += element_shapes(element, layers)
        if not shapes and not via_elements:
            continue
        converted += special_lines(name, connections, shapes, via_elements)
        count += 1
    out.append("SPECIALNETS %d ;" % (int(lines[design.index["SPECIALNETS"]].split()[1]) + count))
    out += special + converted
    out.append("END SPECIALNETS")
    scratch_nets = []
    for name, connections in new_nets.items():
        scratch_nets.append((name, connections))
    for name, (net, connections) in tap_nets.items():
        scratch_nets.append((name, connections))
    scratch_nets += [(escape(name), connections) for name, connections in rerouted]
    out.append("NETS %d ;" % len(scratch_nets))
    for name, connections in scratch_nets:
        out.append("    - %s %s + USE SIGNAL ;" % (name, " ".join(
            "( %s %s )" % (inst if inst == "PIN" else escape(inst), pin) for inst, pin in connections)))
    out += lines[design.index["END NETS"]:]
    open(path, "w").write("\n".join(out))
    return tap_nets


# ----------------------------------------------------------------------------
# Splice of the new branches
# ----------------------------------------------------------------------------
def landed(elements, tap, layers):
    """A branch without its stubs on the tap window, where the joined net's own wire already runs."""
    x1, y1, x2, y2 = tap["wire"]
    kept = []
    for element in elements:
        if element["kind"] in ("seg", "rect") and element["layer"] == tap["layer"]:
            inside = all(x1 <= a and c <= x2 and y1 <= b and d <= y2
                         for _, a, b, c, d in element_shapes(element, layers))
            if inside:
                continue
        kept.append(element)
    return kept


def write_final(design, routed, touched, graphs, taps, tap_nets, new_nets, path, layers):
    routing = {name: net["elements"] for name, net in routed.nets.items()}
    branches = {}
    for name, (net, connections) in tap_nets.items():
        if not routing.get(name):
            fail(f"tap net {name} of {net} was not routed")
        branches[net] = landed(routing[name], taps[net], layers)
    for name in new_nets:
        if not routing.get(name):
            fail(f"new net {name} was not routed")
    for name, elements in list(routing.items()):
        for element in elements:
            low = element.get("layer")
            if element["kind"] == "via":
                low = via_layers(routed, {}, element["via"]) if element["via"] in routed.via_layers else None
                if element["via"] not in ("VIA12", "VIA23", "VIA34", "VIA45"):
                    fail(f"net {name}: via {element['via']} outside V1 to V4")
            elif low not in ROUTE_LAYERS:
                fail(f"net {name}: wire on {low} outside M2 to M5")
    lines = design.lines
    out = lines[:design.index["NETS"]]
    out.append("NETS %d ;" % (len(design.nets) + len(new_nets)))
    block_start = design.index["NETS"] + 1
    for name, net in design.nets.items():
        if name not in touched:
            continue
    # untouched nets keep their lines exactly; touched ones are written again
    net_lines = lines[design.index["NETS"] + 1:design.index["END NETS"]]
    current = []
    for line in net_lines:
        current.append(line)
        if not line.rstrip().endswith(";"):
            continue
        name = current[0].split()[1]
        if name in touched:
            net = design.nets[name]
            removed = set(touched[name]["removed"])
            connections = [c for c in net["connections"] if c not in removed] + touched[name]["added"]
            if is_tie(name):
                elements = routing.get(name)
                if not elements:
                    fail(f"tie net {name} was not routed again")
            else:
                elements = graphs[name].kept() if name in graphs else net["elements"]
                elements = elements + branches.get(name, [])
            out += net_head(net, connections)
            out += ["      %s %s" % ("+ ROUTED" if number == 0 else "NEW", element["text"])
                    for number, element in enumerate(elements)]
            out[-1] += " ;"
        else:
            out += current
        current = []
    for name, connections in new_nets.items():
        out.append("    - %s %s + USE SIGNAL" % (name, " ".join("( %s %s )" % (escape(i), p) for i, p in connections)))
        out += ["      %s %s" % ("+ ROUTED" if number == 0 else "NEW", element["text"])
                for number, element in enumerate(routing[name])]
        out[-1] += " ;"
    out += lines[design.index["END NETS"]:]
    open(path, "w").write("\n".join(out))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def check(args):
    """Rule faults of the spliced DEF that touch the patch, and wiring faults."""
    record = json.load(open(args.plan))
    patched = set(record["new_nets"]) | set(record["joined"]) | {move[2] for move in record["moves"]}
    faults = []
    kind = sources = None
    count = 0
    for line in open(args.drc):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.strip().startswith("srcs:"):
            sources = [word[4:] for word in line.split() if word.startswith("net:")]
        elif line.strip().startswith("bbox"):
            count += 1
            names = {name.replace("\\", "") for name in sources or []}
            if names & patched:
                faults.append(f"{kind} {sorted(names)} {line.strip()}")
    if not re.match(r"^\d+$", args.wiring or ""):
        fail(f"no count of wiring faults ({args.wiring!r})")
    for fault in faults:
        print(f"eco2: rule fault on a patched net: {fault}")
    print(f"eco2: {count} rule faults in the spliced DEF, {len(faults)} on patched nets; "
          f"{args.wiring} wiring faults")
    if faults or int(args.wiring) != 0:
        fail("the spliced DEF has faults on the patch")


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else "\\" + name + " "


def polarity(args):
    """Netlist copy whose last new gate of the master lane reads the settled term for its complement."""
    record = json.load(open(args.plan))
    lane = record["lanes"]["u_master"]
    gate = lane["gates"][-1]
    text = open(args.netlist).read()
    found = re.search(r"^\s*\w+\s+%s\s*\((.*?)\);" % re.escape(gate["spare"]), text, re.M | re.S)
    if found is None:
        fail(f"{gate['spare']} not in {args.netlist}")
    block = found.group(0)
    old = "(%s)" % verilog_name(lane["complement"])
    if block.count(old) != 2:
        fail(f"{gate['spare']} does not read {lane['complement']} twice")
    text = text.replace(block, block.replace(old, "(%s)" % verilog_name(lane["settled"])))
    open(args.out, "w").write(text)
    print(f"eco2: {gate['spare']} reads {lane['settled']} in place of {lane['complement']} in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="spare-cell patch of ECO 2")
    parser.add_argument("step", choices=["scratch", "splice", "check", "polarity"])
    parser.add_argument("--netlist", help="routed netlist, for the planted polarity fault")
    parser.add_argument("--drc", help="rule check report of the spliced DEF")
    parser.add_argument("--wiring", help="count of wiring faults in the spliced DEF")
    parser.add_argument("--def", dest="def_path", help="release 1.3's final DEF")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--lib", nargs="+")
    parser.add_argument("--scratch", help="scratch DEF, written by scratch and read routed by splice")
    parser.add_argument("--routed", help="routed scratch DEF")
    parser.add_argument("--plan", required=True, help="JSON record of the patch")
    parser.add_argument("--out", help="patched DEF")
    args = parser.parse_args()
    if args.step == "check":
        check(args)
        return
    if args.step == "polarity":
        polarity(args)
        return

    macros, layers, vias = read_lefs(args.lef)
    functions = read_functions(args.lib)
    design = Def(args.def_path)
    netlist = Netlist(design, macros, functions)
    moves, new_nets, lanes = build_patch(design, macros, netlist)
    touched, graphs, taps = apply_patch(design, macros, vias, layers, netlist, moves, new_nets)

    if args.step == "scratch":
        tap_nets = write_scratch(design, layers, netlist, touched, graphs, taps, new_nets, args.scratch)
        cut = sum(len(graph.elements) - len(graph.kept()) for graph in graphs.values())
        record = {"lanes": lanes, "moves": moves, "new_nets": {k: v for k, v in new_nets.items()},
                  "joined": {net: {"pins": touched[net]["added"], "tap_layer": taps[net]["layer"],
                                   "tap": taps[net]["pin"], "tap_distance": taps[net]["distance"]}
                             for net in taps},
                  "cut": {net: len(graph.elements) - len(graph.kept()) for net, graph in graphs.items()
                          if len(graph.elements) != len(graph.kept())},
                  "tap_nets": {k: v[0] for k, v in tap_nets.items()}}
        json.dump(record, open(args.plan, "w"), indent=1)
        for lane, record_lane in lanes.items():
            print("eco2: %s settled %s, complement %s, %d store-buffer loads, %d gates" % (
                lane, record_lane["settled"], record_lane["complement"], len(record_lane["loads"]),
                len(record_lane["gates"])))
            for gate in record_lane["gates"]:
                print("eco2:   %-16s %-6s %s" % (gate["gate"], gate["function"], gate["spare"]))
        print("eco2: %d pins moved, %d new nets, %d joined nets, %d wire elements cut" % (
            len(moves), len(new_nets), len(taps), cut))
    else:
        routed = Def(args.routed)
        tap_nets = collections.OrderedDict()
        record = json.load(open(args.plan))
        for name, net in record["tap_nets"].items():
            tap_nets[name] = (net, None)
        write_final(design, routed, touched, graphs, taps, tap_nets, new_nets, args.out, layers)
        print("eco2: %d nets rerouted, %d new" % (len(touched), len(new_nets)))


if __name__ == "__main__":
    main()
