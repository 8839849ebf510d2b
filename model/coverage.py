#!/usr/bin/env python3
# ============================================================================
# coverage.py : address fault coverage of the code words by site
# ============================================================================

import itertools
import random
import sys
from fractions import Fraction

import l1d_code as code

DETECTED = "detected"
MISCORRECTED = "miscorrected"
SILENT = "silent"
CORRECTED = "corrected"


def weight_class(value):
    weight = bin(value).count("1")
    return "%d bit" % weight if weight < 3 else "3+ bits"


# ----------------------------------------------------------------------------
# Shared address path
# ----------------------------------------------------------------------------
# Data and check come from the same wrong address, so the stored word is a
# valid code word there and the syndrome is the folded address difference.
def address_outcome(difference, columns, classify):
    syndrome = 0
    for index, column in enumerate(columns):
        if (difference >> index) & 1:
            syndrome ^= column
    status = classify(syndrome)
    if status == code.CLEAN:
        return SILENT
    if status == code.CORRECTABLE:
        return MISCORRECTED
    return DETECTED


def address_site(field_bits, field_shift, columns, classify):
    # every ordered pair of right and wrong field values
    table = {}
    for right in range(1 << field_bits):
        for wrong in range(1 << field_bits):
            if right == wrong:
                continue
            difference = (right ^ wrong) << field_shift
            key = weight_class(right ^ wrong)
            outcome = address_outcome(difference, columns, classify)
            counts = table.setdefault(key, {DETECTED: 0, MISCORRECTED: 0, SILENT: 0})
            counts[outcome] += 1
    return table


# ----------------------------------------------------------------------------
# Decoder fault inside one data macro
# ----------------------------------------------------------------------------
# Data comes from the wrong row and check bits from the right one, so the
# code sees only the data difference.
def data_outcome(difference):
    syndrome = 0
    for index, column in enumerate(code.DATA_COLUMNS):
        if (difference >> index) & 1:
            syndrome ^= column
    status = code.data_classify(syndrome)
    if status == code.CLEAN:
        return SILENT
    if status == code.UNCORRECTABLE:
        return DETECTED
    if code.data_flip(syndrome) == difference:
        return CORRECTED
    return MISCORRECTED


def decoder_by_weight(max_weight):
    table = {}
    for weight in range(1, max_weight + 1):
        counts = {CORRECTED: 0, DETECTED: 0, MISCORRECTED: 0, SILENT: 0}
        for bits in itertools.combinations(range(64), weight):
            difference = 0
            for bit in bits:
                difference |= 1 << bit
            counts[data_outcome(difference)] += 1
        table["%d bit" % weight] = counts
    return table


def decoder_random_exact():
    # The data syndrome map is onto all 256 values, so each syndrome has
    # exactly 2**56 data differences; only the zero difference is excluded.
    per_syndrome = 1 << 56
    counts = {CORRECTED: 0, DETECTED: 0, MISCORRECTED: 0, SILENT: 0}
    for syndrome in range(256):
        status = code.data_classify(syndrome)
        if status == code.CLEAN:
            counts[SILENT] += per_syndrome - 1
        elif status == code.UNCORRECTABLE:
            counts[DETECTED] += per_syndrome
        elif code.data_flip(syndrome):
            counts[CORRECTED] += 1
            counts[MISCORRECTED] += per_syndrome - 1
        else:
            counts[MISCORRECTED] += per_syndrome
    return counts


def decoder_random_sampled(samples, seed):
    generator = random.Random(seed)
    counts = {CORRECTED: 0, DETECTED: 0, MISCORRECTED: 0, SILENT: 0}
    for _ in range(samples):
        right = generator.getrandbits(64)
        wrong = generator.getrandbits(64)
        if right != wrong:
            counts[data_outcome(right ^ wrong)] += 1
    return counts


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def percent(part, whole):
    return "%8.3f" % (100.0 * float(Fraction(part, whole))) if whole else "       -"


def print_table(title, table, outcomes):
    print(title)
    print("  %-10s %12s" % ("difference", "cases") + "".join(" %12s" % name for name in outcomes))
    total = {name: 0 for name in outcomes}
    cases = 0
    for key in sorted(table):
        counts = table[key]
        whole = sum(counts.values())
        cases += whole
        for name in outcomes:
            total[name] += counts[name]
        print("  %-10s %12d" % (key, whole) + "".join(" %12s" % percent(counts[name], whole) for name in outcomes))
    print("  %-10s %12d" % ("all", cases) + "".join(" %12s" % percent(total[name], cases) for name in outcomes))
    print()


def main():
    address_outcomes = (DETECTED, MISCORRECTED, SILENT)
    data_shift_way = 9
    print("Shared address path: data and check from the same wrong address (percent)\n")
    print_table("Data, wrong row (8 row bits, bank row register)",
                address_site(8, 0, code.DATA_ADDRESS_COLUMNS, code.data_classify), address_outcomes)
    print_table("Data, wrong bank",
                address_site(1, 8, code.DATA_ADDRESS_COLUMNS, code.data_classify), address_outcomes)
    print_table("Data, wrong way",
                address_site(2, data_shift_way, code.DATA_ADDRESS_COLUMNS, code.data_classify), address_outcomes)
    print_table("Tag, wrong set row (6 set bits, shared tag address)",
                address_site(6, 0, code.TAG_ADDRESS_COLUMNS, code.tag_classify), address_outcomes)
    print_table("Tag, wrong way",
                address_site(2, 6, code.TAG_ADDRESS_COLUMNS, code.tag_classify), address_outcomes)

    data_outcomes = (CORRECTED, DETECTED, MISCORRECTED, SILENT)
    print("Decoder fault in one data macro: wrong-row data, right-row check (percent)\n")
    print_table("Exhaustive by data difference weight", decoder_by_weight(4), data_outcomes)
    print_table("Uniform random data, exact", {"random": decoder_random_exact()}, data_outcomes)
    print_table("Uniform random data, 200000 samples", {"random": decoder_random_sampled(200000, 1)}, data_outcomes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
