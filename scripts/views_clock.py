# ============================================================================
# views_clock.py : model clock tree arcs against the block's latency
# ============================================================================

import argparse
import re
import sys
from bisect import bisect_right
from pathlib import Path

ARCS = (("min", "min_clock_tree_path"), ("max", "max_clock_tree_path"))
EDGES = (("rise", "cell_rise"), ("fall", "cell_fall"))


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def groups(text, kind, name=None):
    """Bodies of the groups 'kind (name) { ... }' at any depth of the text."""
    pattern = rf"\b{kind}\s*\(\s*\"?{re.escape(name) if name else '[^)]*?'}\"?\s*\)\s*\{{"
    bodies = []
    for found in re.finditer(pattern, text):
        depth, index = 1, found.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        bodies.append((found.group(0), text[found.end():index - 1]))
    return bodies


def numbers(body, key):
    found = re.search(rf"\b{key}\s*\(\s*\"([^\"]*)\"", body)
    return [float(value) for value in found.group(1).split(",")] if found else None


def read_model(path):
    """{(arc, edge): (transitions, latencies)} of the clk pin's positive unate clock tree arcs, in ps."""
    if not path.is_file():
        raise Unreadable(f"no model {path}")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    unit = re.search(r"\btime_unit\s*:\s*\"?1(ps|ns)\"?", text)
    if not unit:
        raise Unreadable(f"{path} gives no time unit in ps or ns")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    templates = {}
    for head, body in groups(text, "lu_table_template"):
        name = re.search(r"\(\s*\"?([^\")]+)", head).group(1)
        templates[name] = numbers(body, "index_1")
    clock_pins = groups(text, "pin", "clk")
    if len(clock_pins) != 1:
        raise Unreadable(f"{path} has {len(clock_pins)} pins clk")
    arcs = {}
    for _, body in groups(clock_pins[0][1], "timing"):
        kind = re.search(r"\btiming_type\s*:\s*(\w+)", body)
        sense = re.search(r"\btiming_sense\s*:\s*(\w+)", body)
        if not kind or (sense and sense.group(1) != "positive_unate"):
            continue
        for arc, timing_type in ARCS:
            if kind.group(1) != timing_type:
                continue
            for edge, table in EDGES:
                found = groups(body, table)
                if not found:
                    continue
                head, values_body = found[0]
                template = re.search(r"\(\s*\"?([^\")]+)", head).group(1)
                index = numbers(values_body, "index_1") or templates.get(template)
                values = numbers(values_body, "values")
                if template == "scalar" and values and len(values) == 1:
                    index = [0.0]
                if not index or not values or len(index) != len(values):
                    raise Unreadable(f"{path}: the {timing_type} {table} table of clk can't be read")
                arcs[(arc, edge)] = ([value * scale for value in index], [value * scale for value in values])
    missing = [f"{timing_type} {table}" for arc, timing_type in ARCS for edge, table in EDGES
               if (arc, edge) not in arcs]
    if missing:
        raise Unreadable(f"{path}: clk has no positive unate {', '.join(missing)}")
    return arcs


def lookup(table, transition):
    """Linear interpolation in a one-axis table, and extrapolation past its ends, as the timer does."""
    index, values = table
    if len(index) == 1:
        return values[0]
    at = min(max(bisect_right(index, transition) - 1, 0), len(index) - 2)
    share = (transition - index[at]) / (index[at + 1] - index[at])
    return values[at] + share * (values[at + 1] - values[at])


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
def read_block(path, corner):
    """{(transition, edge): (min, mean, max)} as the clock session wrote them, in ps."""
    if not path.is_file():
        raise Unreadable(f"no block latency table {path}")
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 7 or fields[0] != corner or fields[2] not in ("rise", "fall"):
            raise Unreadable(f"{path}: line '{line}' is not a {corner} latency row")
        rows[(float(fields[1]), fields[2])] = tuple(float(value) for value in fields[3:6])
    if not rows:
        raise Unreadable(f"{path} holds no latency")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the models' clock tree arcs with the block's latency.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BLOCK", "LIBERTY"))
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    results = []
    for corner, block_path, model_path in args.corner:
        try:
            block = read_block(Path(block_path), corner)
            model = read_model(Path(model_path))
        except (Unreadable, OSError, ValueError) as error:
            print(f"FAIL views-clock: {error}")
            return 1
        transitions = sorted({transition for transition, _ in block})
        for edge, _ in EDGES:
            for arc, _ in ARCS:
                column = 0 if arc == "min" else 2
                ours = [block[(transition, edge)][column] for transition in transitions]
                theirs = [lookup(model[(arc, edge)], transition) for transition in transitions]
                worst = round(max((b - a for a, b in zip(ours, theirs)), key=abs), 2) + 0.0
                verdict = "PASS" if abs(worst) <= args.tolerance else "FAIL"
                results.append(verdict)
                print(f"{verdict} clock {corner} {edge} {arc}: model "
                      f"{' / '.join(f'{value:.2f}' for value in theirs)} ps, block "
                      f"{' / '.join(f'{value:.2f}' for value in ours)} ps at "
                      f"{' / '.join(f'{value:g}' for value in transitions)} ps on clk, worst {worst:+.2f} ps")
        means = " / ".join(f"{block[(transition, 'rise')][1]:.1f}" for transition in transitions)
        print(f"NOTE clock {corner} mean rising arrival at the flops, midway between early and late: {means} ps")

    failures = results.count("FAIL")
    print(f"{'FAIL' if failures else 'PASS'} views-clock: {failures} of {len(results)} items failed, "
          f"tolerance {args.tolerance:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
