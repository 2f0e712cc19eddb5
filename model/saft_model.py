"""Bit-exact reference model of Crimson-SAFT as seen at its ports and registers."""

import math

SAMPLES = 512
BINS = 160
COLUMNS = 32
ROWS = 128
LANES = 4
GROUPS = ROWS // LANES
COLUMN_MASK = 0x7FFF

KIND_NORMAL = 0
KIND_SKIP = 1
KIND_FLUSH = 2
KIND_DWELL = 3

ID_VALUE = 0x5AF70001

ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x001
ADDRESS_STATUS = 0x002
ADDRESS_PITCH = 0x003
ADDRESS_DWELL = 0x004
ADDRESS_WEIGHT = 0x008
ADDRESS_TABLE = 0x200


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def warp_bin(entry, samples):
    gain = signed(entry >> 16, 16)
    source = (entry >> 7) & 0x1FF
    fraction = entry & 0x7F
    a = samples[source]
    b = samples[source + 1] if source < SAMPLES - 1 else samples[SAMPLES - 1]
    v = saturate((128 * a + fraction * (b - a) + 64) // 128, 16)
    return saturate((v * gain + 16384) // 32768, 16)


def warp(table, samples):
    return [warp_bin(table[j], samples) for j in range(BINS)]


def range_bin(pitch, offset, row):
    distance = (abs(offset) * pitch) ** 2 // 256
    return math.isqrt(distance + row * row)


def contribution(bins, weights, pitch, offset, row):
    k = range_bin(pitch, offset, row)
    if k >= BINS:
        return 0
    return bins[k] * weights[offset + 16]


class Engine:
    """Turns record beats, register accesses and sync points into image beats."""

    def __init__(self):
        self.beats = []
        self.sections = []
        self.bin_hits = set()
        self.saturations = 0
        self.reset(first=True)

    # Reset

    def reset(self, first=False):
        if not first:
            self.sections.append(len(self.beats))
        # A core reset may upset the table macro, so every entry is unknown until the host writes it again
        self.tables = [[None] * 256 for _ in range(2)]
        self.shadow_pitch = 0
        self.shadow_dwell = 0
        self.shadow_weights = [0] * 32
        self.pitch = 0
        self.dwell = 0
        self.weights = [0] * 32
        self.apply_pending = False
        self.flush_pending = False
        self.malformed = False
        self.order = False
        self.flags = [False] * COLUMNS
        self.pixels = [[0] * ROWS for _ in range(COLUMNS)]
        self.last_column = None
        self.header = None
        self.samples = []
        self.records = 0

    # Registers

    @staticmethod
    def mapped(address):
        return (address in (ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_PITCH, ADDRESS_DWELL)
                or ADDRESS_WEIGHT <= address < ADDRESS_WEIGHT + 8
                or ADDRESS_TABLE <= address < 0x400)

    def write(self, address, value):
        """Returns False when the node answers error."""
        value &= 0xFFFFFFFF
        if not self.mapped(address):
            return False
        if address == ADDRESS_CONTROL:
            if value & 1:
                self.apply_pending = True
            if value & 2:
                self.flush_pending = True
        elif address == ADDRESS_STATUS:
            if value & 1:
                self.malformed = False
            if value & 2:
                self.order = False
        elif address == ADDRESS_PITCH:
            self.shadow_pitch = value & 0xFF
        elif address == ADDRESS_DWELL:
            self.shadow_dwell = value & 0xFF
        elif ADDRESS_WEIGHT <= address < ADDRESS_WEIGHT + 8:
            m = address - ADDRESS_WEIGHT
            for b in range(4):
                self.shadow_weights[4 * m + b] = (value >> (8 * b)) & 0xFF
        elif address >= ADDRESS_TABLE:
            index = address - ADDRESS_TABLE
            self.tables[index >> 8][index & 0xFF] = value
        return True

    def read(self, address, idle=True):
        """Returns None when the node answers error."""
        if not self.mapped(address):
            return None
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONTROL:
            return int(self.apply_pending) | int(self.flush_pending) << 1
        if address == ADDRESS_STATUS:
            return int(self.malformed) | int(self.order) << 1 | int(idle) << 8
        if address == ADDRESS_PITCH:
            return self.shadow_pitch
        if address == ADDRESS_DWELL:
            return self.shadow_dwell
        if ADDRESS_WEIGHT <= address < ADDRESS_WEIGHT + 8:
            m = address - ADDRESS_WEIGHT
            return sum(self.shadow_weights[4 * m + b] << (8 * b) for b in range(4))
        index = address - ADDRESS_TABLE
        value = self.tables[index >> 8][index & 0xFF]
        if value is None:
            raise ValueError("read of an unwritten warp-table entry")
        return value

    # Sync point: the engine is idle, so pending actions are taken at once

    def settle(self):
        self.take_pending()

    def take_pending(self):
        # Called before the next record is focused. Every record already received has been focused, so a flush
        # falls behind all of them, and an apply never passes a pending flush.
        if self.flush_pending:
            self.flush()
            self.flush_pending = False
        if self.apply_pending:
            if (self.shadow_dwell & 1) != (self.dwell & 1):
                self.flush()
            self.pitch = self.shadow_pitch
            self.dwell = self.shadow_dwell
            self.weights = list(self.shadow_weights)
            self.apply_pending = False

    # Record stream

    def stream(self, first, data):
        data &= 0xFFFF
        if first:
            if self.header is not None:
                self.malformed = True
            self.header = data
            self.samples = []
            return
        if self.header is None:
            self.malformed = True
            return
        self.samples.append(signed(data, 16))
        if len(self.samples) == SAMPLES:
            header = self.header
            self.header = None
            self.focus_record(header & COLUMN_MASK, header >> 15, self.samples)

    def record(self, column, table, samples):
        self.stream(1, (table << 15) | (column & COLUMN_MASK))
        for sample in samples:
            self.stream(0, sample)

    # Image stream

    def emit_column(self, column, kind):
        slot = column % COLUMNS
        self.beats.append((column | kind << 16, 0, 1))
        for m in range(ROWS // 2):
            low = self.pixels[slot][2 * m] & 0xFFFFFFFF
            high = self.pixels[slot][2 * m + 1] & 0xFFFFFFFF
            self.beats.append((low | high << 32, int(m == ROWS // 2 - 1), 0))
        self.flags[slot] = False

    def flush(self):
        if self.last_column is not None:
            oldest = self.last_column - 15
            for i in range(COLUMNS):
                column = (oldest + i) & COLUMN_MASK
                if self.flags[column % COLUMNS]:
                    self.emit_column(column, KIND_FLUSH)
        assert not any(self.flags)
        self.last_column = None

    # Focus

    def focus_record(self, column, table, samples):
        self.take_pending()
        entries = self.tables[table]
        if any(entries[j] is None for j in range(BINS)):
            raise ValueError("record selects a warp table that is not loaded")
        bins = warp(entries, samples)
        self.records += 1
        if self.dwell & 1:
            self.focus_dwell(column, bins)
        else:
            self.focus_normal(column, bins)

    def accumulate(self, slot, row, value, first):
        if first:
            self.pixels[slot][row] = value
        else:
            total = self.pixels[slot][row] + value
            if saturate(total, 32) != total:
                self.saturations += 1
            self.pixels[slot][row] = saturate(total, 32)

    def focus_normal(self, column, bins):
        if self.last_column is not None:
            step = (column - self.last_column) & COLUMN_MASK
            if step == 0 or step >= 16384:
                self.order = True
                self.flush()
            elif step >= 2:
                start = self.last_column - 15
                for i in range(min(step - 1, COLUMNS)):
                    skipped = (start + i) & COLUMN_MASK
                    if self.flags[skipped % COLUMNS]:
                        self.emit_column(skipped, KIND_SKIP)

        for offset in range(-16, 16):
            slot = (column + offset) % COLUMNS
            first = not self.flags[slot]
            for row in range(ROWS):
                self.bin_hits.add(range_bin(self.pitch, offset, row))
                value = contribution(bins, self.weights, self.pitch, offset, row)
                self.accumulate(slot, row, value, first)

        self.flags = [True] * COLUMNS
        self.last_column = column
        self.emit_column((column - 16) & COLUMN_MASK, KIND_NORMAL)

    def focus_dwell(self, column, bins):
        stride = ((self.dwell >> 1) & 3) + 1
        group = (self.dwell >> 3) & 31
        slot = column % COLUMNS
        for offset in range(-16, 16):
            for row in range(ROWS):
                self.bin_hits.add(range_bin(self.pitch, offset, row))
                value = contribution(bins, self.weights, self.pitch, offset, row)
                i = 32 * (offset + 16) + row // LANES
                target = LANES * ((group + i % stride) % GROUPS) + row % LANES
                self.accumulate(slot, target, value, i < stride)

        self.beats.append((column | KIND_DWELL << 16 | (stride - 1) << 18 | group << 20, 0, 1))
        for i in range(stride):
            base = LANES * ((group + i) % GROUPS)
            for half in range(2):
                low = self.pixels[slot][base + 2 * half] & 0xFFFFFFFF
                high = self.pixels[slot][base + 2 * half + 1] & 0xFFFFFFFF
                self.beats.append((low | high << 32, int(i == stride - 1 and half == 1), 0))
