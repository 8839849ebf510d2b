#!/usr/bin/env python3
# ============================================================================
# gen_matrices.py : parity-check tables and address coverage of the codes
# ============================================================================

import argparse
import itertools
import sys

BEGIN = ".. begin generated code tables"
END = ".. end generated code tables"


def weight(value):
    return bin(value).count("1")


def columns(bits, wanted):
    # Information columns: each weight in turn, values in increasing order
    result = []
    for column_weight, count in wanted:
        values = [value for value in range(1, 1 << bits) if weight(value) == column_weight]
        result += values[:count]
    return result


DATA = columns(8, [(3, 56), (5, 8)])
# Row bits form a ring over the check bits and set bits a path
DATA_ADDRESS = [0x03, 0x06, 0x0C, 0x18, 0x30, 0x60, 0xC0, 0x81, 0x05, 0x0A, 0x14]
TAG = columns(7, [(3, 21)])
TAG_ADDRESS = [0x03, 0x06, 0x0C, 0x18, 0x30, 0x60, 0x05, 0x0A]


def syndrome(code_columns, pattern):
    value = 0
    for index, column in enumerate(code_columns):
        if pattern >> index & 1:
            value ^= column
    return value


def classify(value, info_columns):
    if value == 0:
        return "clean"
    if weight(value) == 1 or value in info_columns:
        return "correctable"
    return "uncorrectable"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def column_table(names, code_columns, digits):
    rows = []
    for start in range(0, len(names), 8):
        cells = [f"0x{column:0{digits}X}" for column in code_columns[start:start + 8]]
        cells += [""] * (8 - len(cells))
        rows.append([f"{names[start]} to {names[min(start + 7, len(names) - 1)]}"] + cells)
    return table(["Bits"] + [f"+{offset}" for offset in range(8)], rows)


def count_classes(cases, info_columns):
    counts = {"clean": 0, "correctable": 0, "uncorrectable": 0}
    total = 0
    for value in cases:
        counts[classify(value, info_columns)] += 1
        total += 1
    return total, counts


def address_cases(address_columns, bits):
    return (syndrome(address_columns, difference) for difference in range(1, 1 << bits))


def data_cases(difference_weight):
    for positions in itertools.combinations(range(64), difference_weight):
        value = 0
        for position in positions:
            value ^= DATA[position]
        yield value


def coverage_rows():
    rows = []
    sites = [
        ("Data bank row path", "row, all", lambda: address_cases(DATA_ADDRESS[:8], 8), DATA, "uncorrectable"),
        ("Tag row path", "set, all", lambda: address_cases(TAG_ADDRESS[:6], 6), TAG, "uncorrectable"),
    ]
    for difference_weight in (1, 2, 3, 4):
        sites.append(("Inside one data macro", f"data, {difference_weight} bit{'s' if difference_weight > 1 else ''}",
                      lambda w=difference_weight: data_cases(w), DATA, None))
    for site, difference, cases, info_columns, _ in sites:
        total, counts = count_classes(cases(), info_columns)
        rows.append([site, difference, f"{total:,}", f"{counts['uncorrectable']:,}",
                     f"{counts['correctable']:,}", f"{counts['clean']:,}"])
    return rows


def generate():
    data_names = [str(index) for index in range(64)]
    data_address_names = [f"row[{index}]" for index in range(8)] + ["bank", "way[0]", "way[1]"]
    tag_names = [f"tag[{index}]" for index in range(20)] + ["valid"]
    tag_address_names = [f"set[{index}]" for index in range(6)] + ["way[0]", "way[1]"]

    lines = [BEGIN, "", ".. This block is printed by doc/gen_matrices.py. Do not edit it by hand.", ""]
    lines += ["The data code's columns for data bits 0 to 63 are listed below, eight to a row.", ""]
    lines += column_table(data_names, DATA, 2) + [""]
    lines += ["The columns of the folded data address {way, bank, row} are listed below.", ""]
    lines += table(data_address_names, [[f"0x{column:02X}" for column in DATA_ADDRESS]]) + [""]
    lines += ["The tag code's columns for the information bits {valid, tag} are listed below.", ""]
    lines += column_table(tag_names, TAG, 2) + [""]
    lines += ["The columns of the folded tag address {way, set} are listed below.", ""]
    lines += table(tag_address_names, [[f"0x{column:02X}" for column in TAG_ADDRESS]]) + [""]
    lines += ["The coverage of the two fault sites, counted over every difference listed, is given below.",
              "A correctable count inside a data macro is a miscorrection, except for 1-bit differences,",
              "where the correction restores the word of the addressed row.", ""]
    lines += table(["Fault site", "Difference", "Cases", "Uncorrectable", "Correctable", "Clean (missed)"],
                   coverage_rows()) + [""]
    lines += [END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="RST", help="fail unless RST holds the current block")
    arguments = parser.parse_args()
    text = generate()
    if not arguments.check:
        sys.stdout.write(text)
        return 0

    with open(arguments.check, encoding="utf-8") as handle:
        document = handle.read()
    start = document.find(BEGIN)
    stop = document.find(END)
    if start < 0 or stop < start:
        print(f"{arguments.check}: no generated block", file=sys.stderr)
        return 1
    if document[start:stop + len(END) + 1] != text:
        print(f"{arguments.check}: generated block differs from doc/gen_matrices.py", file=sys.stderr)
        return 1
    print(f"{arguments.check}: generated block is current")
    return 0


if __name__ == "__main__":
    sys.exit(main())
