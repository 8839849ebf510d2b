# ============================================================================
# l1d_cache.py : transaction-level reference of the cache's visible behaviour
# ============================================================================

WAYS = 4
SETS = 64
LINE_BYTES = 64
WORDS_PER_LINE = 8

WINDOW_BASE = 0xFFFFF000
WAY_DISABLE = 0x00
INJECT = 0x01
CNT_CORRECTABLE = 0x04
CNT_UNCORRECTABLE = 0x05
CNT_AXI_ERROR = 0x06
CNT_MISMATCH = 0x07
COUNTERS = (CNT_CORRECTABLE, CNT_UNCORRECTABLE, CNT_AXI_ERROR, CNT_MISMATCH)
COUNTER_MAX = 0xFFFF


def in_window(address):
    return address >> 8 == WINDOW_BASE >> 8


def byte_mask(address, size):
    return ((1 << (1 << size)) - 1) << (address & 7)


def set_of(address):
    return (address >> 6) & (SETS - 1)


def line_of(address):
    return address >> 6


# ----------------------------------------------------------------------------
# Memory behind the AXI port
# ----------------------------------------------------------------------------
class Memory:
    def __init__(self):
        self.words = {}
        self.read_errors = set()      # word addresses answering SLVERR
        self.write_errors = set()
        self.reads = []               # (arid, address, arlen)
        self.writes = []              # (address, size, data, strobe)

    def read(self, address):
        word = address & ~7
        return self.words.get(word, 0), word in self.read_errors

    def write(self, address, size, data):
        word = address & ~7
        strobe = 0
        for byte in range(8):
            if (byte_mask(address, size) >> byte) & 1:
                strobe |= 1 << byte
        mask = 0
        for byte in range(8):
            if (strobe >> byte) & 1:
                mask |= 0xFF << (8 * byte)
        self.words[word] = (self.words.get(word, 0) & ~mask) | (data & mask)
        self.writes.append((address, size, data & mask, strobe))
        return word in self.write_errors


# ----------------------------------------------------------------------------
# Cache
# ----------------------------------------------------------------------------
class L1dReference:
    """Loads see exactly the stores older than themselves; stores are posted."""

    def __init__(self, memory):
        self.memory = memory
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS
        self.way_disable = 0
        self.counters = {index: 0 for index in COUNTERS}
        self.injections = []

    # counters
    def count(self, index, events=1):
        self.counters[index] = min(COUNTER_MAX, self.counters[index] + events)

    def note_correctable(self):
        self.count(CNT_CORRECTABLE)

    def note_uncorrectable(self):
        self.count(CNT_UNCORRECTABLE)

    def note_mismatch(self):
        self.count(CNT_MISMATCH)

    # pseudo-LRU, three bits per set
    def _touch(self, set_index, way):
        bits = self.plru[set_index]
        bits = (bits & ~1) | (0 if way >= 2 else 1)
        if way < 2:
            bits = (bits & ~2) | ((0 if way == 1 else 1) << 1)
        else:
            bits = (bits & ~4) | ((0 if way == 3 else 1) << 2)
        self.plru[set_index] = bits

    def _victim(self, set_index):
        enabled = [way for way in range(WAYS) if not (self.way_disable >> way) & 1]
        for way in enabled:
            if self.tags[set_index][way] is None:
                return way
        bits = self.plru[set_index]
        half = (2, 3) if bits & 1 else (0, 1)
        if not any(way in enabled for way in half):
            half = (0, 1) if half == (2, 3) else (2, 3)
        pick = bits >> (2 if half == (2, 3) else 1) & 1
        candidates = [way for way in (half[pick], half[1 - pick]) if way in enabled]
        return candidates[0]

    def _lookup(self, address):
        set_index = set_of(address)
        for way in range(WAYS):
            if not (self.way_disable >> way) & 1 and self.tags[set_index][way] == line_of(address):
                return way
        return None

    # core port
    def load(self, address, size, uncached=False):
        """Returns (rdata, error); rdata is None where it is not defined."""
        if in_window(address):
            return self._window_read(address), False
        if uncached or self.way_disable == (1 << WAYS) - 1:
            self.memory.reads.append((3, address, 0))
            data, error = self.memory.read(address)
            if error:
                self.count(CNT_AXI_ERROR)
                return None, True
            return data, False

        way = self._lookup(address)
        set_index = set_of(address)
        if way is not None:
            self._touch(set_index, way)
            return self.memory.read(address)[0], False

        # fill, critical word first
        line = address & ~(LINE_BYTES - 1)
        self.memory.reads.append((0, address & ~7, 7))
        failed = 0
        for beat in range(WORDS_PER_LINE):
            failed += self.memory.read(line + 8 * beat)[1]
        self.count(CNT_AXI_ERROR, failed)
        data, error = self.memory.read(address)
        if not failed:
            way = self._victim(set_index)
            self.tags[set_index][way] = line_of(address)
            self._touch(set_index, way)
        return (None, True) if error else (data, False)

    def store(self, address, size, data, uncached=False):
        if in_window(address):
            self._window_write(address, size, data)
            return
        if self.memory.write(address, size, data):
            self.count(CNT_AXI_ERROR)

    # configuration window
    def _window_read(self, address):
        index = (address >> 2) & 0x3F
        if index == WAY_DISABLE:
            value = self.way_disable
        elif index in COUNTERS:
            value = self.counters[index]
        else:
            value = 0
        return value << (32 * ((address >> 2) & 1))

    # Window stores of another size than four bytes write nothing
    def _window_write(self, address, size, data):
        if size != 2:
            return
        index = (address >> 2) & 0x3F
        value = (data >> (32 * ((address >> 2) & 1))) & 0xFFFF
        if index == WAY_DISABLE:
            newly_off = value & ~self.way_disable & 0xF
            for set_index in range(SETS):
                for way in range(WAYS):
                    if (newly_off >> way) & 1:
                        self.tags[set_index][way] = None
            self.way_disable = value & 0xF
        elif index == INJECT:
            if value & 0x10:
                self.injections.append(value & 0xF)
        elif index in COUNTERS:
            self.counters[index] = value
