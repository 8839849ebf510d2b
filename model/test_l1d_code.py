#!/usr/bin/env python3
# ============================================================================
# test_l1d_code.py : checks of the code word model
# ============================================================================

import itertools
import sys

import l1d_code as code

# Vectors printed by l1d_pkg's own functions in a simulator run
DATA_VECTORS = [
    (0x048D159E26AF2953, 0x127, 0x5B),
    (0x91A2B3C4D5E473D8, 0x6EA, 0x3C),
    (0xD159E26AF20FC8CD, 0x4FB, 0xEA),
    (0x789ABC83D9B38D9B, 0x0DD, 0x61),
    (0xABC83D9B28DD8DCC, 0x4F1, 0xE2),
]
TAG_VECTORS = [
    (0, 0xF2953, 1, 3, 0x20F2953),
    (0, 0x473D8, 2, 18, 0x72473D8),
    (0, 0xFC8CD, 1, 39, 0x96FC8CD),
    (1, 0x38D9B, 3, 17, 0x8938D9B),
    (1, 0xD8DCC, 3, 53, 0x25D8DCC),
]


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
def test_columns():
    assert len(set(code.DATA_COLUMNS)) == 64
    assert code.DATA_COLUMNS[0] == 0x07 and code.DATA_COLUMNS[56] == 0x1F
    assert code.DATA_ADDRESS_COLUMNS[:3] == [0x03, 0x06, 0x0C]
    assert len(set(code.TAG_COLUMNS)) == 21
    assert len(set(code.TAG_ADDRESS_COLUMNS)) == 8


def test_data_vectors():
    for data, address, check in DATA_VECTORS:
        assert code.data_check(data, address) == check, hex(data)


def test_tag_vectors():
    for valid, tag, way, set_index, word in TAG_VECTORS:
        assert code.tag_word(valid, tag, way, set_index) == word, hex(word)


def test_data_single_and_double():
    data, address, check = DATA_VECTORS[0]
    positions = range(72)
    for position in positions:
        bad_data, bad_check = _flip_data(data, check, (position,))
        corrected, status = code.data_correct(bad_data, bad_check, address)
        assert status == code.CORRECTABLE and corrected == data
    for pair in itertools.combinations(positions, 2):
        bad_data, bad_check = _flip_data(data, check, pair)
        syndrome = code.data_syndrome(bad_data, bad_check, address)
        assert code.data_classify(syndrome) == code.UNCORRECTABLE, pair


def test_data_address_fold():
    data, address, check = DATA_VECTORS[1]
    for count in (1, 2):
        for bits in itertools.combinations(range(11), count):
            wrong = address
            for bit in bits:
                wrong ^= 1 << bit
            syndrome = code.data_syndrome(data, check, wrong)
            assert code.data_classify(syndrome) == code.UNCORRECTABLE, bits


def test_tag_single_and_double():
    valid, tag, way, set_index, word = TAG_VECTORS[3]
    address = code.tag_address(way, set_index)
    for position in range(28):
        got_valid, got_tag, status = code.tag_correct(word ^ (1 << position), address)
        assert status == code.CORRECTABLE and (got_valid, got_tag) == (valid, tag)
    for first, second in itertools.combinations(range(28), 2):
        syndrome = code.tag_syndrome(word ^ (1 << first) ^ (1 << second), address)
        assert code.tag_classify(syndrome) == code.UNCORRECTABLE


def test_tag_address_fold():
    valid, tag, way, set_index, word = TAG_VECTORS[4]
    address = code.tag_address(way, set_index)
    for count in (1, 2):
        for bits in itertools.combinations(range(8), count):
            wrong = address
            for bit in bits:
                wrong ^= 1 << bit
            assert code.tag_classify(code.tag_syndrome(word, wrong)) == code.UNCORRECTABLE


def _flip_data(data, check, positions):
    for position in positions:
        if position < 64:
            data ^= 1 << position
        else:
            check ^= 1 << (position - 64)
    return data, check


# ----------------------------------------------------------------------------
# Plain run
# ----------------------------------------------------------------------------
def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
