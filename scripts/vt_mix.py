#!/usr/bin/env python3
# ============================================================================
# vt_mix.py : SLVT share of the standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIMIT_PCT = 35.0


def masters_of_netlist(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(", text, re.M)


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)


def main():
    parser = argparse.ArgumentParser(description="Count threshold flavours of ASAP7 cells.")
    parser.add_argument("design", type=Path, help="a Verilog netlist or a DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        text = args.design.read_text()
        masters = masters_of_def(text) if args.design.suffix == ".def" else masters_of_netlist(text)
    except (OSError, ValueError) as error:
        print(f"FAIL vt_mix: {args.design}: {error}")
        return 1

    counts = Counter()
    for master in masters:
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(SL|L|R)", master)
        if match and not PHYSICAL.match(match[1]):
            counts[FLAVOURS[match[2]]] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt_mix: {args.design} holds no ASAP7 logic cell")
        return 1

    # Report
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<8} {counts[flavour]:>8} {100 * counts[flavour] / total:>6.1f}%")
    share = 100 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} vt_mix: SLVT {share:.1f}% of {total} cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
