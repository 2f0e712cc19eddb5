#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases (run from the project root: python3 model/make_cases.py)."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from saft_model import (ADDRESS_CONTROL, ADDRESS_DWELL, ADDRESS_ID, ADDRESS_PITCH, ADDRESS_STATUS,  # noqa: E402
                        ADDRESS_TABLE, ADDRESS_WEIGHT, BINS, KIND_NORMAL, SAMPLES, Engine)

COMMAND = "python3 model/make_cases.py"
OUTPUT = "tests/cases"

# Command codes, shared with tb/saft_tb.sv
WRITE = 0x01
WRITE_ERROR = 0x02
READ = 0x03
READ_ERROR = 0x04
MASK = 0x05
READ_AFTER_ANY = 0x06
WAIT_IDLE = 0x07
SEND = 0x08
WAIT_SENT = 0x09
WAIT_CYCLES = 0x0A
CONFIG = 0x0B
STALL_IMAGE = 0x0C
RESET_NOW = 0x0D
ARM_RESET = 0x0E
FIGURE = 0x0F
END = 0x10
WRITE_ANY = 0x11
READ_ANY = 0x12
WAIT_RESET = 0x13
PACKET_RAW = 0x14
FIRST_RING_WRITE = 0x15
CHECK_FIRST_RECORD = 0x16
READ_EITHER = 0x17
PRINT = 0x18
RESET_AT_BEAT = 0x19
SCAN_MODE = 0x20
READ_ONCE = 0x21
FOCUSED = 0x30

CONFIG_RECORD_GAP = 0
CONFIG_IMAGE_READY = 1
CONFIG_RING_GAP = 2
CONFIG_SEED = 3

# Ring answers, for READ_ONCE
STATUS_DONE = 1
STATUS_BUSY = 2

# Bench clocks: the ring clock runs at 4.01 core periods
RING_PERIOD_NS = 40.1
CORE_RESET_MINIMUM = 4 * RING_PERIOD_NS
RING_RESET_MINIMUM = 2 * RING_PERIOD_NS

RECORD_FOCUS = 1024



def hundredths(ns):
    return int(round(ns * 100))


# Stimulus shapes

def realistic_table(variant):
    entries = []
    for j in range(256):
        if variant == 0:
            position = 10.0 + 2.5 * j + 0.003 * j * j
            gain = 0.45 + 0.5 * j / 159.0
        else:
            position = 4.0 + 2.9 * j + 0.0012 * j * j
            gain = 0.60 + 0.35 * math.sin(j / 50.0)
        position = min(position, 511.99)
        fixed = int(position * 128)
        entries.append(table_entry(fixed >> 7, fixed & 0x7F, int(round(gain * 32768)) & 0xFFFF))
    return entries


def table_entry(source, fraction, gain):
    return (gain & 0xFFFF) << 16 | (source & 0x1FF) << 7 | (fraction & 0x7F)


def lamb_record(rng, column, amplitude=12000, reflectors=((40, 70.0), (55, 140.0))):
    t = np.arange(SAMPLES, dtype=float)
    signal = np.zeros(SAMPLES)
    for position, depth in reflectors:
        delay = 2.0 * math.hypot((column - position) * 3.5, depth) + 20.0
        envelope = np.exp(-((t - delay) / 9.0) ** 2)
        signal += amplitude * envelope * np.sin(2 * math.pi * 0.12 * (t - delay))
    signal += rng.normal(0.0, amplitude * 0.03, SAMPLES)
    return [int(v) for v in np.clip(np.round(signal), -32768, 32767)]


def hann_weights():
    return [int(round(30 + 225 * math.sin(math.pi * (i + 0.5) / 32) ** 2)) for i in range(32)]


def distinct_weights():
    return [(37 * i + 11) % 256 for i in range(32)]


class CountingEngine(Engine):
    """The reference model, also counting the records focused over all resets."""

    def __init__(self):
        self.records_all = 0
        super().__init__()

    def focus_record(self, column, table, samples):
        super().focus_record(column, table, samples)
        self.records_all += 1


class Case:
    def __init__(self, name, seed, note):
        self.name = name
        self.note = note
        self.model = CountingEngine()
        self.rng = np.random.default_rng(seed)
        self.commands = []
        self.beats = []
        self.segments = 0
        self.sections_done = 0
        self.command(CONFIG, CONFIG_SEED, seed)

    # Encoding

    def command(self, code, a=0, b=0):
        self.commands.append(code << 56 | (a & 0xFFFFFF) << 32 | (b & 0xFFFFFFFF))

    def section_beats(self):
        start = self.model.sections[-1] if self.model.sections else 0
        return len(self.model.beats) - start

    def section_index(self, index_in_model):
        start = self.model.sections[-1] if self.model.sections else 0
        return index_in_model - start

    # Ring

    def write(self, address, value):
        ok = self.model.write(address, value)
        self.command(WRITE if ok else WRITE_ERROR, address, value)

    def read(self, address, mask=0xFFFFFFFF):
        value = self.model.read(address)
        if value is None:
            self.command(READ_ERROR, address)
            return
        if mask != 0xFFFFFFFF:
            self.command(MASK, 0, mask)
        self.command(READ, address, value & mask)

    def load_table(self, table, entries, count=BINS):
        for j in range(count):
            self.write(ADDRESS_TABLE + 256 * table + j, entries[j])

    def set_weights(self, weights, words=range(8)):
        for m in words:
            value = sum(weights[4 * m + b] << (8 * b) for b in range(4))
            self.write(ADDRESS_WEIGHT + m, value)

    def apply(self):
        self.write(ADDRESS_CONTROL, 1)

    def config(self, key, value):
        self.command(CONFIG, key, value)

    # Record stream

    def send_beats(self, beats):
        start = len(self.beats)
        self.beats.extend(beats)
        self.command(SEND, len(beats), start)
        self.segments += 1
        return self.segments - 1

    @staticmethod
    def record_beats(column, table, samples):
        return [(1, (table << 15) | (column & 0x7FFF))] + [(0, s & 0xFFFF) for s in samples]

    def record(self, column, table, samples):
        segment = self.send_beats(self.record_beats(column, table, samples))
        self.model.record(column, table, samples)
        return segment

    def wait_sent(self, segment, beat=0xFFFFFFFF):
        self.command(WAIT_SENT, segment, beat)

    def wait_idle(self):
        self.model.settle()
        self.command(WAIT_IDLE, 0, self.section_beats())

    def core_reset_now(self, core_ns=CORE_RESET_MINIMUM, ring_ns=0.0):
        mask = (1 if core_ns else 0) | (2 if ring_ns else 0)
        self.command(RESET_NOW, mask | hundredths(ring_ns) << 8, hundredths(core_ns))
        if core_ns:
            self.model.reset()

    def arm_reset(self, which, offset_ns, length_ns):
        offset = hundredths(offset_ns) & 0x7FFFFF
        self.command(ARM_RESET, which << 23 | offset, hundredths(length_ns))

    def end(self):
        self.model.settle()
        self.command(FOCUSED, 0, self.model.records_all)
        self.command(END, 0, self.section_beats())

    # Output

    def save(self):
        assert len(self.commands) < 16384 and len(self.beats) < 65536
        image = []
        markers = list(self.model.sections)
        pending = 0
        for index, (data, last, first) in enumerate(self.model.beats):
            while pending < len(markers) and markers[pending] == index:
                image.append(1 << 67)
                pending += 1
            image.append(first << 65 | last << 64 | data)
        image.extend([1 << 67] * (len(markers) - pending + 1))
        assert len(image) < 32768
        header = f"// Generated by {COMMAND}; do not edit. {self.note}\n"
        files = {
            "cmd": ["%016x" % c for c in self.commands],
            "rec": ["%05x" % (first << 16 | data) for first, data in self.beats] or ["00000"],
            "img": ["%017x" % word for word in image],
        }
        for kind, lines in files.items():
            with open(os.path.join(OUTPUT, f"{self.name}.{kind}.hex"), "w") as handle:
                handle.write(header)
                handle.write("\n".join(lines) + "\n")
        return len(self.model.beats), self.model.records


def standard_setup(case, tables=(0,), pitch=0x38, weights=None):
    case.read(ADDRESS_ID)
    for t in tables:
        case.load_table(t, realistic_table(t))
    case.write(ADDRESS_PITCH, pitch)
    case.set_weights(weights or hann_weights())
    case.apply()
    case.wait_idle()


# Runs

def workload():
    case = Case("workload", 11, "Sustained records at full stream rate, both tables, throughput figure.")
    case.config(CONFIG_RING_GAP, 0)
    standard_setup(case, tables=(0, 1))
    case.read(ADDRESS_TABLE + 7)
    case.read(ADDRESS_TABLE + 256 + 159)
    case.read(ADDRESS_PITCH)
    case.read(ADDRESS_WEIGHT + 3)
    case.config(CONFIG_RECORD_GAP, 0)
    case.config(CONFIG_IMAGE_READY, 100)
    case.command(FIGURE, 0)
    last = None
    for i in range(12):
        column = 1000 + i
        last = case.record(column, 1 if i % 4 == 3 else 0, lamb_record(case.rng, column))
    case.wait_sent(last)
    case.command(FIGURE, 1)
    case.wait_idle()
    case.read(ADDRESS_STATUS)
    case.end()
    return case


def dwell_setting(stride, group, enable=1):
    return enable | (stride - 1) << 1 | (group & 31) << 3


def loop():
    case = Case("loop", 12, "Dwell mode at strides 1 to 4, pixel saturation, dwell after reset.")
    case.read(ADDRESS_ID)
    case.load_table(0, realistic_table(0))
    flat = [table_entry(3 * j, 37, 0x7FFF) for j in range(256)]
    case.load_table(1, flat)

    # dwell straight after reset, stride 1, saturating high
    case.write(ADDRESS_PITCH, 0x40)
    case.set_weights([255] * 32)
    case.write(ADDRESS_DWELL, dwell_setting(1, 5))
    case.read(ADDRESS_DWELL)
    case.apply()
    case.wait_idle()
    case.record(200, 1, [32767] * SAMPLES)
    case.wait_idle()
    assert case.model.saturations > 0

    # stride 2, saturating low
    case.write(ADDRESS_DWELL, dwell_setting(2, 7))
    case.write(ADDRESS_CONTROL, 3)
    case.wait_idle()
    case.record(201, 1, [-32768] * SAMPLES)
    case.wait_idle()

    # stride 3 and 4 across the group wrap, realistic data
    case.set_weights(hann_weights())
    case.write(ADDRESS_DWELL, dwell_setting(3, 30))
    case.write(ADDRESS_CONTROL, 3)
    case.wait_idle()
    case.record(202, 0, lamb_record(case.rng, 202))
    case.wait_idle()
    case.write(ADDRESS_DWELL, dwell_setting(4, 29))
    case.write(ADDRESS_CONTROL, 3)
    case.wait_idle()
    case.record(203, 0, lamb_record(case.rng, 203))
    case.wait_idle()

    # stride 1 with alternating signs: saturates and comes back
    case.set_weights([255] * 32)
    case.write(ADDRESS_DWELL, dwell_setting(1, 0))
    case.write(ADDRESS_CONTROL, 3)
    case.wait_idle()
    case.record(204, 1, [32767 if (i // 64) % 2 == 0 else -32768 for i in range(SAMPLES)])
    case.wait_idle()

    # dwell off, normal records must see none of the dwell sums
    case.set_weights(hann_weights())
    case.write(ADDRESS_DWELL, 0)
    case.apply()
    case.wait_idle()
    for column in range(300, 306):
        case.record(column, 0, lamb_record(case.rng, column))
    case.wait_idle()

    # dwell on over a full window: the apply flushes first
    case.write(ADDRESS_DWELL, dwell_setting(2, 3))
    case.apply()
    case.wait_idle()
    case.record(306, 0, lamb_record(case.rng, 306))
    case.wait_idle()
    case.write(ADDRESS_DWELL, 0)
    case.apply()
    case.wait_idle()
    for column in range(400, 403):
        case.record(column, 0, lamb_record(case.rng, column))
    case.wait_idle()
    case.write(ADDRESS_CONTROL, 2)
    case.wait_idle()
    case.read(ADDRESS_CONTROL)
    case.end()
    return case


def mid_traffic(case, columns, gap=10, ready=80):
    case.config(CONFIG_RECORD_GAP, gap)
    case.config(CONFIG_IMAGE_READY, ready)
    segments = [case.record(c, 0, lamb_record(case.rng, c)) for c in columns]
    return segments


def cut_short(case, column):
    # The tables are unknown after a core reset, so the record sent at once is cut short by the next header
    beats = Case.record_beats(column, 0, lamb_record(case.rng, column))[:100]
    case.send_beats(beats)
    for first, data in beats:
        case.model.stream(first, data)


def resets_core():
    case = Case("resets_core", 13, "Core reset in mid-traffic, first access after it, errors during it.")
    standard_setup(case)

    # rst_n alone in mid-traffic, then the record stream and the ring in the first cycle after
    segments = mid_traffic(case, range(50, 54))
    case.wait_sent(segments[2], 200)
    case.config(CONFIG_RECORD_GAP, 0)
    case.core_reset_now()
    cut_short(case, 60)
    case.model.write(ADDRESS_PITCH, 0x21)
    case.command(FIRST_RING_WRITE, ADDRESS_PITCH, 0x21)
    case.command(CHECK_FIRST_RECORD)
    case.load_table(0, realistic_table(0))
    case.record(60, 0, lamb_record(case.rng, 60))
    case.wait_idle()
    case.read(ADDRESS_PITCH)
    case.read(ADDRESS_WEIGHT + 5)
    case.read(ADDRESS_STATUS)

    # accesses during a long core reset answer error, also from a filled read buffer
    case.write(ADDRESS_PITCH, 0x5A)
    case.read(ADDRESS_PITCH)
    case.command(READ_ANY, ADDRESS_PITCH, 0x5A)
    case.command(WAIT_CYCLES, 0, 400)
    case.arm_reset(0, 0.0, 2000.0)
    case.model.reset()
    case.command(READ_ERROR, ADDRESS_PITCH)
    case.command(WRITE_ERROR, ADDRESS_PITCH, 0x77)
    case.command(READ_ERROR, ADDRESS_ID)
    case.command(WAIT_RESET)
    case.read(ADDRESS_PITCH)
    case.read(ADDRESS_CONTROL)
    case.load_table(0, realistic_table(0))

    # both resets together at their minimum lengths, in mid-traffic
    case.set_weights(hann_weights())
    case.write(ADDRESS_PITCH, 0x38)
    case.apply()
    case.wait_idle()
    segments = mid_traffic(case, range(70, 74), gap=0, ready=100)
    case.wait_sent(segments[1], 300)
    case.command(WAIT_CYCLES, 0, 37)
    case.core_reset_now(CORE_RESET_MINIMUM, RING_RESET_MINIMUM)
    cut_short(case, 80)
    case.model.write(ADDRESS_PITCH, 0x44)
    case.command(FIRST_RING_WRITE, ADDRESS_PITCH, 0x44)
    case.command(CHECK_FIRST_RECORD)
    case.load_table(0, realistic_table(0))
    case.record(80, 0, lamb_record(case.rng, 80))
    case.wait_idle()
    case.read(ADDRESS_PITCH)

    # a long core reset in mid-traffic with the image stream stalled
    case.set_weights(hann_weights())
    case.apply()
    case.wait_idle()
    segments = mid_traffic(case, range(90, 95), gap=5, ready=30)
    case.wait_sent(segments[3], 100)
    case.core_reset_now(3000.0)
    case.command(WAIT_RESET)
    case.config(CONFIG_IMAGE_READY, 100)
    case.load_table(0, realistic_table(0))

    # the engine works normally afterwards
    case.set_weights(hann_weights())
    case.write(ADDRESS_PITCH, 0x30)
    case.apply()
    case.wait_idle()
    for column in range(100, 104):
        case.record(column, 0, lamb_record(case.rng, column))
    case.wait_idle()
    case.write(ADDRESS_CONTROL, 2)
    case.wait_idle()
    case.read(ADDRESS_STATUS)
    case.end()
    return case


def resets_sweep():
    case = Case("resets_sweep", 14, "Core reset in each cycle of a ring write and of a ring read.")
    case.read(ADDRESS_ID)
    case.config(CONFIG_RING_GAP, 0)

    # a write with rst_n falling in each core cycle around it
    for offset in range(-300, 401, 10):
        case.write(ADDRESS_PITCH, 0x00)
        case.read(ADDRESS_PITCH)
        case.arm_reset(0, offset + 0.37, CORE_RESET_MINIMUM)
        case.command(WRITE_ANY, ADDRESS_PITCH, 0xA5)
        case.command(WAIT_RESET)
        case.model.reset()
        case.command(READ_AFTER_ANY, ADDRESS_PITCH, 0xA5)
        case.model.write(ADDRESS_PITCH, 0)
        case.command(WRITE, ADDRESS_PITCH, 0)

    # a read, busy then done, with rst_n falling in each core cycle around it
    for offset in range(-300, 601, 10):
        case.write(ADDRESS_PITCH, 0x5A)
        case.read(ADDRESS_PITCH)
        case.arm_reset(0, offset + 0.77, CORE_RESET_MINIMUM)
        case.command(READ_ANY, ADDRESS_PITCH, 0x5A)
        case.command(WAIT_CYCLES, 0, 30)
        case.command(READ_ANY, ADDRESS_PITCH, 0x5A)
        case.command(WAIT_RESET)
        case.model.reset()
        case.read(ADDRESS_PITCH)

    # the engine still works
    case.load_table(0, realistic_table(0))
    case.write(ADDRESS_PITCH, 0x38)
    case.set_weights(hann_weights())
    case.apply()
    case.wait_idle()
    for column in range(10, 13):
        case.record(column, 0, lamb_record(case.rng, column))
    case.wait_idle()
    case.end()
    return case


def resets_ring():
    case = Case("resets_ring", 15, "Ring reset in mid-traffic, released in each word of a packet.")
    standard_setup(case)

    # ring_rst_n alone in mid-traffic, with a read on the ring
    segments = mid_traffic(case, range(20, 26), gap=10, ready=70)
    case.wait_sent(segments[1], 100)
    case.arm_reset(1, 30.0, 300.0)
    case.command(READ_ANY, 1 << 23 | ADDRESS_STATUS, 0)
    case.command(WAIT_RESET, 1)
    case.model.write(ADDRESS_PITCH, 0x38)
    case.command(FIRST_RING_WRITE, ADDRESS_PITCH, 0x38)
    case.read(ADDRESS_WEIGHT + 2)

    # minimum length ring reset alone, then a write in the first cycle after it
    case.wait_sent(segments[3], 10)
    case.core_reset_now(0.0, RING_RESET_MINIMUM)
    case.command(FIRST_RING_WRITE, ADDRESS_PITCH, 0x38)
    case.wait_idle()
    case.read(ADDRESS_PITCH)

    # release in each word of a packet whose data words look like headers
    case.config(CONFIG_IMAGE_READY, 100)
    case.config(CONFIG_RECORD_GAP, 0)
    for release in range(-120, 241, 10):
        case.write(ADDRESS_PITCH, 0x11)
        case.write(ADDRESS_DWELL, 0x00)
        case.read(ADDRESS_DWELL)
        case.arm_reset(1, release + 0.37 - RING_RESET_MINIMUM, RING_RESET_MINIMUM)
        case.command(PACKET_RAW, 0x5000 | ADDRESS_PITCH, 0x50045003)
        case.command(WAIT_RESET)
        case.command(READ_EITHER, ADDRESS_PITCH, 0x03 << 16 | 0x11)
        case.read(ADDRESS_DWELL)
        case.model.write(ADDRESS_PITCH, 0x11)
    case.write(ADDRESS_PITCH, 0x11)

    # packets for other nodes pass unchanged
    case.command(PACKET_RAW, 0x7000 | ADDRESS_PITCH, 0x12345678)
    case.command(PACKET_RAW, 0x2000 | ADDRESS_PITCH, 0x0000BEEF)
    case.command(PACKET_RAW, 0x4400 | ADDRESS_PITCH, 0x00000000)
    case.read(ADDRESS_PITCH)

    case.config(CONFIG_RING_GAP, 40)
    for column in range(30, 33):
        case.record(column, 0, lamb_record(case.rng, column))
    case.read(ADDRESS_ID)
    case.set_weights(hann_weights())
    case.wait_idle()
    case.end()
    return case


def backpressure(seed, ready, name):
    case = Case(name, seed, "Random image stalls, long stalls, a stall at a drain's last beat, record gaps, "
                "apply and flush written behind a stalled drain.")
    standard_setup(case)
    case.config(CONFIG_RECORD_GAP, 30)
    case.config(CONFIG_IMAGE_READY, ready)
    columns = list(range(700, 716))
    for i, column in enumerate(columns):
        case.record(column, 0, lamb_record(case.rng, column))
        if i == 1:
            # hold the stream at the last beat of the second drain for longer than a record
            last = [n for n, (_, flag, _) in enumerate(case.model.beats) if flag][1]
            case.command(STALL_IMAGE, case.section_index(last), 2600)
        if i == 7:
            case.command(STALL_IMAGE, case.section_index(len(case.model.beats) - 30), 3500)
    case.wait_idle()
    case.config(CONFIG_IMAGE_READY, 100)
    case.config(CONFIG_RECORD_GAP, 0)
    for column in range(716, 719):
        case.record(column, 0, lamb_record(case.rng, column))
    case.wait_idle()

    # apply and flush written while the drain after record 719 is stalled: made after record 720, which is
    # already complete and waiting
    case.set_weights(distinct_weights())
    case.write(ADDRESS_PITCH, 0x44)
    case.record(719, 0, lamb_record(case.rng, 719))
    case.command(STALL_IMAGE, case.section_index(len(case.model.beats) - 45), 3000)
    waiting = Case.record_beats(720, 0, lamb_record(case.rng, 720))
    segment = case.send_beats(waiting)
    for first, data in waiting:
        case.model.stream(first, data)
    case.wait_sent(segment)
    case.command(WAIT_CYCLES, 0, 1500)
    case.write(ADDRESS_CONTROL, 3)
    case.wait_idle()

    # an apply written during the stalled skip drain of record 730 waits for the boundary after it
    case.set_weights(hann_weights())
    case.write(ADDRESS_PITCH, 0x38)
    case.record(721, 0, lamb_record(case.rng, 721))
    skip_start = len(case.model.beats)
    segment = case.record(730, 0, lamb_record(case.rng, 730))
    assert case.model.beats[skip_start][0] >> 16 == 1
    case.command(STALL_IMAGE, case.section_index(skip_start + 10), 3000)
    case.wait_sent(segment)
    case.command(WAIT_CYCLES, 0, 1500)
    case.apply()
    case.wait_idle()
    case.record(731, 0, lamb_record(case.rng, 731))
    case.wait_idle()

    # an apply alone written while the drain after record 732 is stalled: made before record 733
    case.set_weights(distinct_weights())
    case.write(ADDRESS_PITCH, 0x44)
    case.record(732, 0, lamb_record(case.rng, 732))
    case.command(STALL_IMAGE, case.section_index(len(case.model.beats) - 45), 3000)
    waiting = Case.record_beats(733, 0, lamb_record(case.rng, 733))
    segment = case.send_beats(waiting)
    case.wait_sent(segment)
    case.command(WAIT_CYCLES, 0, 1500)
    case.apply()
    for first, data in waiting:
        case.model.stream(first, data)
    case.wait_idle()

    case.write(ADDRESS_CONTROL, 2)
    case.wait_idle()
    case.end()
    return case


def order():
    case = Case("order", 16, "Forward skips, repeat, step back, wrap, flush by command, status bits.")
    standard_setup(case)
    case.config(CONFIG_IMAGE_READY, 90)

    for column in (100, 101, 103, 104, 140, 141):
        case.record(column, 0, lamb_record(case.rng, column))
    case.wait_idle()
    case.read(ADDRESS_STATUS)
    for column in (141, 142, 130, 131):
        case.record(column, 0, lamb_record(case.rng, column))
    case.wait_idle()
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, 2)
    case.read(ADDRESS_STATUS)

    # flush while idle
    case.write(ADDRESS_CONTROL, 2)
    case.wait_idle()
    case.read(ADDRESS_CONTROL)

    # column wrap and the largest skip, then a step back of exactly half the range
    for column in (32766, 32767, 0, 1, 16384, 0, 1):
        case.record(column, 0, lamb_record(case.rng, column))
    case.wait_idle()
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, 3)

    # flush requested in mid-record, made after its focus and drain
    case.config(CONFIG_RECORD_GAP, 0)
    case.config(CONFIG_IMAGE_READY, 100)
    case.record(5, 0, lamb_record(case.rng, 5))
    case.record(6, 0, lamb_record(case.rng, 6))
    case.wait_idle()
    segment = case.record(7, 0, lamb_record(case.rng, 7))
    case.wait_sent(segment)
    case.command(WAIT_CYCLES, 0, 450)
    case.write(ADDRESS_CONTROL, 2)
    case.record(8, 0, lamb_record(case.rng, 8))
    case.record(9, 0, lamb_record(case.rng, 9))
    case.wait_idle()
    case.read(ADDRESS_STATUS)

    # skip of exactly 16383 and of 33
    case.record(16392, 0, lamb_record(case.rng, 16392))
    case.record(16425, 0, lamb_record(case.rng, 16425))
    case.wait_idle()
    case.write(ADDRESS_CONTROL, 2)
    case.wait_idle()
    case.read(ADDRESS_STATUS)
    case.end()
    return case


def edge():
    case = Case("edge", 17, "Malformed records, register map, extreme warp and focus values.")
    case.read(ADDRESS_ID)
    case.read(ADDRESS_CONTROL)
    case.read(ADDRESS_STATUS)

    # register map
    for address in (0x005, 0x007, 0x010, 0x1FF, 0x0FF):
        case.read(address)
    case.write(0x006, 0x1234)
    case.write(0x100, 0x1234)
    case.write(ADDRESS_PITCH, 0xFFFFFFFF)
    case.read(ADDRESS_PITCH)
    case.write(ADDRESS_DWELL, 0xFFFFFF00)
    case.read(ADDRESS_DWELL)
    case.write(ADDRESS_ID, 0)
    case.read(ADDRESS_ID)
    case.write(ADDRESS_TABLE + 255, 0xDEADBEEF)
    case.write(ADDRESS_TABLE + 511, 0x01234567)
    case.read(ADDRESS_TABLE + 255)
    case.read(ADDRESS_TABLE + 511)

    # a read buffer filled after a busy answer outlasts a write to another address
    case.command(READ_ONCE, STATUS_BUSY << 20 | ADDRESS_PITCH)
    case.command(WAIT_CYCLES, 0, 200)
    case.write(ADDRESS_WEIGHT + 7, 0x01020304)
    case.command(WAIT_CYCLES, 0, 200)
    case.command(READ_ONCE, STATUS_DONE << 20 | ADDRESS_PITCH, case.model.read(ADDRESS_PITCH))
    case.read(ADDRESS_WEIGHT + 7)

    # extreme table: source 511, fraction 127, gain -1 and full scale, others random
    rng = case.rng
    table = [table_entry(int(rng.integers(0, 512)), int(rng.integers(0, 128)), int(rng.integers(0, 65536)))
             for _ in range(256)]
    table[0] = table_entry(511, 127, 0x8000)
    table[1] = table_entry(511, 0, 0x7FFF)
    table[2] = table_entry(510, 127, 0x8000)
    table[3] = table_entry(0, 127, 0x8000)
    table[4] = table_entry(1, 64, 0x8000)
    table[5] = table_entry(2, 1, 0x0001)
    table[6] = table_entry(3, 127, 0xFFFF)
    table[159] = table_entry(511, 127, 0x8000)
    table[158] = table_entry(0, 0, 0x8000)
    case.load_table(0, table)
    case.load_table(1, realistic_table(1))

    samples = [int(v) for v in rng.integers(-32768, 32768, SAMPLES)]
    samples[0] = -32768
    samples[1] = 32767
    samples[2] = -32768
    samples[3] = -32768
    samples[4] = 32767
    samples[510] = 32767
    samples[511] = -32768

    case.set_weights(distinct_weights())
    case.write(ADDRESS_PITCH, 0)
    case.apply()
    case.wait_idle()

    # malformed: stray samples, a header cutting a record short, two headers in a row
    case.send_beats([(0, 0x1111), (0, 0x2222), (0, 0x3333)])
    for i in range(3):
        case.model.stream(0, 0)
    case.record(500, 0, samples)
    case.wait_idle()
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, 1)
    case.read(ADDRESS_STATUS)

    partial = Case.record_beats(501, 0, samples)[:300]
    cut = Case.record_beats(501, 0, samples)[:512]
    beats = partial + cut + [(1, 777)] + Case.record_beats(501, 0, samples)
    case.send_beats(beats)
    for first, data in beats:
        case.model.stream(first, data)
    case.wait_idle()
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, 1)

    # pitch 255 reaches bins 159 and 160
    case.write(ADDRESS_PITCH, 255)
    case.apply()
    case.wait_idle()
    case.model.bin_hits.clear()
    for column in (502, 503):
        case.record(column, 0, samples)
    case.record(504, 0, [-32768] * SAMPLES)
    case.wait_idle()
    assert 159 in case.model.bin_hits and 160 in case.model.bin_hits

    case.write(ADDRESS_PITCH, 0x9B)
    case.apply()
    case.wait_idle()
    reversed_samples = samples[::-1]
    case.record(505, 0, reversed_samples)
    case.record(506, 1, lamb_record(rng, 506))
    case.wait_idle()
    case.write(ADDRESS_CONTROL, 2)
    case.wait_idle()
    case.read(ADDRESS_STATUS)

    # scan_mode from the end of a record's capture into its focus: the banks take none of its pixel writes,
    # so the column at offset -16 drains as the bank last held it, and a core reset then drops the rest
    segment = case.send_beats(Case.record_beats(507, 0, lamb_record(rng, 507)))
    case.wait_sent(segment)
    case.command(SCAN_MODE, 0, 1)
    case.command(WAIT_CYCLES, 0, 600)
    case.command(SCAN_MODE, 0, 0)
    case.model.emit_column(507 - 16, KIND_NORMAL)
    case.wait_idle()
    case.core_reset_now()
    case.command(WAIT_RESET)
    case.read(ADDRESS_ID)
    case.read(ADDRESS_STATUS)
    case.end()
    return case


def apply_case():
    case = Case("apply", 18, "Apply in mid-record: the first record focused after it sees the whole new set.")
    standard_setup(case)
    case.config(CONFIG_RECORD_GAP, 0)
    case.config(CONFIG_IMAGE_READY, 100)
    old = hann_weights()
    new = distinct_weights()
    for column in range(600, 604):
        case.record(column, 0, lamb_record(case.rng, column))
    case.wait_idle()

    # half the set, a record boundary without an apply
    case.set_weights(new, range(4))
    case.read(ADDRESS_WEIGHT + 1)
    first = case.record(604, 0, lamb_record(case.rng, 604))
    second_beats = Case.record_beats(605, 0, lamb_record(case.rng, 605))
    case.send_beats(second_beats)
    case.wait_sent(first)
    case.command(WAIT_CYCLES, 0, 250)

    # rest of the set and the apply, in the focus of 604
    case.set_weights(new, range(4, 8))
    case.write(ADDRESS_PITCH, 0x52)
    case.apply()
    for first_flag, data in second_beats:
        case.model.stream(first_flag, data)
    for column in (606, 607):
        case.record(column, 0, lamb_record(case.rng, column))
    case.wait_idle()
    case.read(ADDRESS_CONTROL)

    # and back, applied while idle
    case.set_weights(old)
    case.apply()
    case.wait_idle()
    case.record(608, 0, lamb_record(case.rng, 608))
    case.wait_idle()
    case.write(ADDRESS_CONTROL, 2)
    case.wait_idle()
    case.end()
    return case


def review():
    case = Case("review", 19, "Ring reset during a waiting table write, pending apply, flush order, table reload.")
    standard_setup(case, tables=(0, 1))
    case.config(CONFIG_RING_GAP, 0)
    case.config(CONFIG_RECORD_GAP, 0)
    case.config(CONFIG_IMAGE_READY, 100)
    spare = realistic_table(1)

    # ring reset of ten ring cycles while a table write waits for the warp, then a write at once
    entry = ADDRESS_TABLE + 256 + 37
    column = 500
    for offset in (150.0, 330.0, 610.0, 950.0, 1370.0, 2200.0):
        case.write(entry, 0x1111)
        segment = case.record(column, 0, lamb_record(case.rng, column))
        case.wait_sent(segment)
        case.arm_reset(1, offset, 10 * RING_PERIOD_NS)
        case.command(WRITE_ANY, entry, 0x2222)
        case.command(WAIT_RESET, 1)
        case.model.write(entry + 1, 0x3300 + column)
        case.command(FIRST_RING_WRITE, entry + 1, 0x3300 + column)
        case.command(READ_EITHER, entry, 0x2222 << 16 | 0x1111)
        case.read(entry + 1)
        case.wait_idle()
        column += 1
    case.write(entry, spare[37])
    case.write(entry + 1, spare[38])

    # an apply on an idle engine is taken at once
    case.write(ADDRESS_PITCH, 0x3C)
    case.apply()
    case.model.settle()
    case.read(ADDRESS_CONTROL)

    # an apply written during a focus reads 1 until the boundary
    segment = case.record(column, 1, lamb_record(case.rng, column))
    case.wait_sent(segment)
    case.command(WAIT_CYCLES, 0, 300)
    case.set_weights(distinct_weights(), range(4))
    case.apply()
    case.read(ADDRESS_CONTROL)
    case.wait_idle()
    case.read(ADDRESS_CONTROL)
    column += 1

    # flush while the next record waits in a capture slot
    case.record(column, 0, lamb_record(case.rng, column))
    segment = case.record(column + 1, 1, lamb_record(case.rng, column + 1))
    case.wait_sent(segment)
    case.write(ADDRESS_CONTROL, 2)
    case.read(ADDRESS_CONTROL)
    case.record(column + 2, 0, lamb_record(case.rng, column + 2))
    case.wait_idle()
    case.read(ADDRESS_CONTROL)
    column += 3

    # flush with three records waiting behind a stalled drain
    case.record(column, 0, lamb_record(case.rng, column))
    case.command(STALL_IMAGE, case.section_index(len(case.model.beats) - 65), 4000)
    for i in range(1, 4):
        segment = case.record(column + i, 0, lamb_record(case.rng, column + i))
    case.wait_sent(segment)
    case.write(ADDRESS_CONTROL, 2)
    case.read(ADDRESS_CONTROL)
    case.record(column + 4, 0, lamb_record(case.rng, column + 4))
    case.wait_idle()
    case.read(ADDRESS_CONTROL)
    column += 5

    # core reset while a table write waits for the warp: both tables are reloaded
    segment = case.record(column, 0, lamb_record(case.rng, column))
    case.wait_sent(segment)
    case.arm_reset(0, 300.0, CORE_RESET_MINIMUM)
    case.command(WRITE_ANY, ADDRESS_TABLE + 37, 0x4444)
    case.command(WAIT_RESET)
    case.model.reset()
    standard_setup(case, tables=(0, 1))
    for column in range(540, 544):
        case.record(column, column % 2, lamb_record(case.rng, column))
    case.wait_idle()
    case.write(ADDRESS_CONTROL, 2)
    case.wait_idle()
    case.end()
    return case


def framing():
    case = Case("framing", 23, "Core reset alone in mid-column, the image stream framed from the ports.")
    standard_setup(case)
    case.config(CONFIG_RING_GAP, 0)
    case.config(CONFIG_RECORD_GAP, 0)
    column = 600

    # rst_n alone with the second column of a section partly taken, img_ready low for some cycles first
    for taken, stalled in ((1, 0), (21, 0), (64, 0), (40, 150), (0, 0), (33, 1)):
        case.config(CONFIG_IMAGE_READY, 100)
        for c in range(column, column + 3):
            case.record(c, 0, lamb_record(case.rng, c))
        target = 65 + taken
        if stalled:
            case.command(STALL_IMAGE, target, 4000)
        case.command(RESET_AT_BEAT, stalled << 16 | target, hundredths(CORE_RESET_MINIMUM))
        case.model.reset()
        case.command(WAIT_RESET)
        standard_setup(case)
        column += 3

    # the stream after the last reset
    for c in range(column, column + 3):
        case.record(c, 0, lamb_record(case.rng, c))
    case.wait_idle()
    case.end()
    return case


def order_flush_apply():
    case = Case("flush_apply", 24, "Apply written during the order flush of a repeat, a step back and a step of "
                "16384: the record of the flush keeps the old set.")
    case.read(ADDRESS_ID)
    case.load_table(0, realistic_table(0))
    case.config(CONFIG_RING_GAP, 0)
    case.config(CONFIG_RECORD_GAP, 0)
    case.config(CONFIG_IMAGE_READY, 100)
    old = hann_weights()
    new = distinct_weights()

    # pitch 255: offset -16 reaches bins of 160 and above, so column x - 16 of a record that starts a blank window
    # is all zero
    case.write(ADDRESS_PITCH, 255)
    case.set_weights(old)
    case.apply()
    case.wait_idle()

    def flush_then_apply(columns, back, next_column, shadow, delay):
        for column in columns:
            case.record(column, 0, lamb_record(case.rng, column))
        case.wait_idle()
        # each section starts behind the last column before its reset or flush: a blank window, no order event
        case.read(ADDRESS_STATUS)
        shadow()
        case.read(ADDRESS_CONTROL)
        # the record that calls for the order flush, then the apply while the flush is on the image stream: its
        # first kind-2 tag leaves about 170 cycles after the record's last beat, and each column takes 114 cycles
        segment = case.record(back, 0, lamb_record(case.rng, back))
        case.wait_sent(segment)
        case.command(WAIT_CYCLES, 0, delay)
        case.apply()
        case.record(next_column, 0, lamb_record(case.rng, next_column))
        case.wait_idle()
        case.read(ADDRESS_STATUS)
        case.write(ADDRESS_STATUS, 2)

    # step back by 9, new pitch and weights
    def pitch_and_weights():
        case.write(ADDRESS_PITCH, 54)
        case.set_weights(new)
    flush_then_apply((27566, 27567, 27568), 27559, 27560, pitch_and_weights, 200)

    # repeat (d = 0) with dwell switched on in the shadow set: the record of the flush is still a normal one
    def dwell_on():
        case.write(ADDRESS_PITCH, 255)
        case.set_weights(old)
        case.write(ADDRESS_DWELL, dwell_setting(2, 3))
    case.write(ADDRESS_CONTROL, 2)
    case.wait_idle()
    flush_then_apply((27540, 27541, 27542), 27542, 27543, dwell_on, 800)
    case.write(ADDRESS_DWELL, 0)
    case.apply()
    case.wait_idle()

    # step back by 10 and a step of 16384, each with a new pitch and weights, each section again starting behind
    # the last column
    def pitch_only(p, weights):
        def change():
            case.write(ADDRESS_PITCH, p)
            case.set_weights(weights)
        return change
    case.write(ADDRESS_CONTROL, 2)
    case.wait_idle()
    flush_then_apply((12000, 12001, 12002), 11992, 11993, pitch_only(200, old), 1700)
    case.write(ADDRESS_CONTROL, 2)
    case.wait_idle()
    flush_then_apply((3000, 3001, 3002), 3002 + 16384, 3003 + 16384, pitch_only(90, new), 3000)
    case.write(ADDRESS_CONTROL, 2)
    case.wait_idle()
    case.read(ADDRESS_STATUS)
    case.end()
    return case


def ring_answer():
    case = Case("ring_answer", 25, "Core reset between the header and the first data word of a read answered from "
                "the read buffer, with and without invalid cycles after the header.")
    case.read(ADDRESS_ID)
    header_edge = RING_PERIOD_NS / 2
    targets = ((ADDRESS_ID, None), (ADDRESS_WEIGHT, 0x1234ABCD), (ADDRESS_TABLE + 77, 0x0BADCAFE))
    # starting a read empties the buffer: a read of another address answered busy, then the first address at once
    case.config(CONFIG_RING_GAP, 0)
    case.command(READ_ONCE, STATUS_BUSY << 20 | ADDRESS_ID, 0)
    case.command(WAIT_CYCLES, 0, 100)
    case.command(READ_ONCE, STATUS_BUSY << 20 | ADDRESS_PITCH, 0)
    case.command(READ_ONCE, STATUS_BUSY << 20 | ADDRESS_ID, 0)
    case.command(WAIT_CYCLES, 0, 100)
    case.command(READ_ONCE, STATUS_BUSY << 20 | ADDRESS_ID, 0)
    case.command(WAIT_CYCLES, 0, 100)
    case.command(READ_ONCE, STATUS_DONE << 20 | ADDRESS_ID, case.model.read(ADDRESS_ID))

    for gap in (0, 100):
        case.config(CONFIG_RING_GAP, gap)
        for address, value in targets:
            for after in (1.0, 15.0, 30.0, 39.0):
                if value is not None:
                    case.write(address, value)
                    case.command(WAIT_CYCLES, 0, 100)
                expected = case.model.read(address)
                # a busy answer starts the read into the buffer; more than 20 ring cycles later the repeat is
                # answered from it, and rst_n falls that long after the edge that takes its header
                case.command(READ_ONCE, STATUS_BUSY << 20 | address, 0)
                case.command(WAIT_CYCLES, 0, 100)
                case.arm_reset(0, header_edge + after, CORE_RESET_MINIMUM)
                case.command(READ_ONCE, STATUS_DONE << 20 | address, expected)
                case.command(WAIT_RESET)
                case.model.reset()
        case.read(ADDRESS_WEIGHT)
        case.read(ADDRESS_ID)
    case.end()
    return case


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    cases = [workload(), loop(), resets_core(), resets_sweep(), resets_ring(),
             backpressure(21, 50, "backpressure"), backpressure(22, 15, "stalls"), order(), edge(), apply_case(), review(),
             framing(), order_flush_apply(), ring_answer()]
    readme = ["Testbench cases", "",
              f"Every file here is generated by `{COMMAND}` from the project root, from the reference",
              "model in model/saft_model.py. Do not edit them by hand; change the generator and run it again.",
              "Each run NAME has three files, read with $readmemh by tb/saft_tb.sv:", "",
              "- NAME.cmd.hex: the command list of the run (64-bit words),",
              "- NAME.rec.hex: the record stream beats ({first, data}),",
              "- NAME.img.hex: the expected image beats ({marker, 0, first, last, data}; a marker ends a reset section).",
              "", "| run | commands | record beats | image beats | records |", "|---|---|---|---|---|"]
    for case in cases:
        beats, records = case.save()
        readme.append(f"| {case.name} | {len(case.commands)} | {len(case.beats)} | {beats} | {records} |")
        print(f"{case.name}: {len(case.commands)} commands, {len(case.beats)} record beats, "
              f"{beats} image beats, {records} records focused")
    with open(os.path.join(OUTPUT, "README.md"), "w") as handle:
        handle.write("\n".join(readme) + "\n")


if __name__ == "__main__":
    main()
