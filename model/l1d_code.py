# ============================================================================
# l1d_code.py : data and tag code words, as in l1d_pkg
# ============================================================================

CLEAN = "clean"
CORRECTABLE = "correctable"
UNCORRECTABLE = "uncorrectable"

DATA_BITS = 64
DATA_CHECK_BITS = 8
DATA_ADDRESS_BITS = 11
TAG_INFO_BITS = 21
TAG_CHECK_BITS = 7
TAG_ADDRESS_BITS = 8


# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
def _columns(width, weights, count):
    columns = []
    for weight in weights:
        for value in range(1, 1 << width):
            if bin(value).count("1") == weight and len(columns) < count:
                columns.append(value)
    return columns


DATA_COLUMNS = _columns(DATA_CHECK_BITS, (3, 5), DATA_BITS)
# Address columns: row bits form a ring, set bits a path, then bank and way
DATA_ADDRESS_COLUMNS = [0x03, 0x06, 0x0C, 0x18, 0x30, 0x60, 0xC0, 0x81, 0x05, 0x0A, 0x14]
TAG_COLUMNS = _columns(TAG_CHECK_BITS, (3,), TAG_INFO_BITS)
TAG_ADDRESS_COLUMNS = [0x03, 0x06, 0x0C, 0x18, 0x30, 0x60, 0x05, 0x0A]


def _fold(value, columns):
    check = 0
    for index, column in enumerate(columns):
        if (value >> index) & 1:
            check ^= column
    return check


def _flip(syndrome, columns):
    flip = 0
    for index, column in enumerate(columns):
        if syndrome == column:
            flip |= 1 << index
    return flip


def _classify(syndrome, columns):
    if syndrome == 0:
        return CLEAN
    check_bit = syndrome & (syndrome - 1) == 0
    if check_bit or _flip(syndrome, columns):
        return CORRECTABLE
    return UNCORRECTABLE


# ----------------------------------------------------------------------------
# Data words
# ----------------------------------------------------------------------------
def data_address(way, bank, row):
    return (way << 9) | (bank << 8) | row


def data_check(data, address):
    return _fold(data, DATA_COLUMNS) ^ _fold(address, DATA_ADDRESS_COLUMNS)


def data_syndrome(data, check, address):
    return data_check(data, address) ^ check


def data_flip(syndrome):
    return _flip(syndrome, DATA_COLUMNS)


def data_classify(syndrome):
    return _classify(syndrome, DATA_COLUMNS)


def data_correct(data, check, address):
    syndrome = data_syndrome(data, check, address)
    return data ^ data_flip(syndrome), data_classify(syndrome)


# ----------------------------------------------------------------------------
# Tag words: {check[6:0], valid, tag[19:0]}
# ----------------------------------------------------------------------------
def tag_address(way, set_index):
    return (way << 6) | set_index


def tag_check(info, address):
    return _fold(info, TAG_COLUMNS) ^ _fold(address, TAG_ADDRESS_COLUMNS)


def tag_word(valid, tag, way, set_index):
    info = (int(valid) << 20) | tag
    return (tag_check(info, tag_address(way, set_index)) << 21) | info


def tag_syndrome(word, address):
    return tag_check(word & ((1 << 21) - 1), address) ^ (word >> 21)


def tag_flip(syndrome):
    return _flip(syndrome, TAG_COLUMNS)


def tag_classify(syndrome):
    return _classify(syndrome, TAG_COLUMNS)


def tag_correct(word, address):
    syndrome = tag_syndrome(word, address)
    info = (word & ((1 << 21) - 1)) ^ tag_flip(syndrome)
    return (info >> 20) & 1, info & ((1 << 20) - 1), tag_classify(syndrome)
