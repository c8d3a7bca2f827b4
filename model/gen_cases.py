#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ppu_model import (  # noqa: E402
    BASIS_WRITE, CONTROL, MAP_WRITE, RECORD, MASK64, Ppu, basis_row_beats,
    control_beat, map_entry_value, map_write_beats, pack_row, record_beats,
)

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# ingest commands (bit 130 of a stimulus word)
CMD_DRAIN = 1
CMD_IDLE = 2
CMD_BARRIER = 3
CMD_RESET = 4
CMD_WAIT_RESET = 5
CMD_BIST = 6
CMD_WAIT_BIST = 7
CMD_READY = 8
CMD_GAPS = 9
CMD_MEASURE = 10
CMD_REPEAT = 11
CMD_COUNTED = 12

RESET_NOW = 0
RESET_HELD = 1
RESET_ON_EVENT = 2
RESET_IDLE = 3
RESET_AFTER_TLAST = 4

READY_ALWAYS = 0
READY_RANDOM = 1
READY_LOW = 2

# BIST agent operations
OP_REQ = 1
OP_IDLE = 2
OP_ENTER = 3
OP_EXIT = 4
OP_SLOT_READ = 5
OP_SLOT_CHECK = 6
OP_RESET = 7
OP_STRAY = 8
OP_EXIT_REQ = 9

FLAG_ALT = 1
FLAG_NOCHECK = 2
FLAG_SAME = 4
FLAG_WAITING = 8

MINIMUM_RESET = 4

class Case:
    def __init__(self, name, seed, junk=True):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Ppu()
        self.words = []
        self.bist_ops = []
        self.junk = junk
        self.safe = 0
        self.timestamp = (1 << 47) + self.rng.getrandbits(40)

    # stimulus words
    def word(self, tuser, tlast, data):
        self.words.append((int(tuser) << 129) | (int(tlast) << 128) | data)

    def command(self, op, arg0=0, arg1=0, arg2=0, arg3=0):
        value = op | (arg0 << 8) | (arg1 << 40) | (arg2 << 72) | (arg3 << 104)
        self.words.append((1 << 130) | value)
        return len(self.words) - 1

    def patch_command(self, index, arg2):
        word = self.words[index]
        word &= ~(((1 << 32) - 1) << 72)
        self.words[index] = word | (arg2 << 72)

    def beat(self, tuser, tlast, data, feed=True):
        # Mark a configuration header with the events that its drain waits for
        if feed and tuser and (data & 0xF) in (BASIS_WRITE, MAP_WRITE, CONTROL):
            self.barrier(self.events())
        self.word(tuser, tlast, data)
        if feed:
            before = dict(self.model.counted)
            self.model.beat(tuser, tlast, data)
            self.mark_counted(before)

    def mark_counted(self, before):
        """Tells the bench which packets the last beat made countable."""
        for kind, name in enumerate(("malformed", "discarded")):
            for _ in range(self.model.counted[name] - before[name]):
                self.command(CMD_COUNTED, kind)

    def beats(self, beats, cut=None, tlast_at=None, feed=True):
        """A packet of the first cut beats, tlast on beat tlast_at (-1 for none)."""
        full = len(beats)
        if cut is None:
            cut = full if tlast_at is None or tlast_at < 0 else tlast_at + 1
        if tlast_at is None:
            tlast_at = cut - 1 if cut == full else -1
        for index in range(cut):
            self.beat(index == 0, index == tlast_at, beats[index], feed)
        return cut == full and tlast_at == full - 1

    def events(self):
        return len(self.model.events)

    def repeat(self, times, emit):
        """Words that emit() writes, sent times times."""
        index = self.command(CMD_REPEAT, times, 0)
        start = len(self.words)
        emit()
        body = self.words[start:]
        self.words[index] |= len(body) << 40
        for _ in range(times - 1):
            for word in body:
                if (word >> 130) & 1:
                    assert word & 0xFF == CMD_COUNTED, "commands inside a repeat"
                    continue
                self.model.beat((word >> 129) & 1, (word >> 128) & 1, word & ((1 << 128) - 1))

    # header junk in ignored bits
    def junk_bits(self, kind):
        if not self.junk:
            return 0
        rng = self.rng
        value = rng.getrandbits(12) << 4
        if kind == RECORD:
            value |= rng.getrandbits(32) << 32
            value |= rng.getrandbits(16) << 112
        elif kind == BASIS_WRITE:
            value |= rng.getrandbits(16) << 16
            value |= rng.getrandbits(23) << 41
            value |= rng.getrandbits(64) << 64
        elif kind == MAP_WRITE:
            value |= rng.getrandbits(32) << 32
            value |= rng.getrandbits(64) << 64
        elif kind == CONTROL:
            value |= rng.getrandbits(16) << 16
            value |= rng.getrandbits(27) << 37
            value |= rng.getrandbits(64) << 64
        return value

    # packets
    def next_timestamp(self):
        self.timestamp += self.rng.randint(130, 4000)
        self.timestamp &= (1 << 48) - 1
        return self.timestamp

    def make_record(self, pixel, samples, timestamp=None):
        if timestamp is None:
            timestamp = self.next_timestamp()
        beats = record_beats(pixel, timestamp, samples)
        beats[0] |= self.junk_bits(RECORD)
        return beats

    def record(self, pixel, samples, timestamp=None, cut=None, tlast_at=None):
        beats = self.make_record(pixel, samples, timestamp)
        self.beats(beats, cut, tlast_at)
        return beats

    def barrier(self, events_before):
        self.command(CMD_BARRIER, events_before)

    def basis_row(self, row, value, cut=None, tlast_at=None):
        beats = basis_row_beats(row, value)
        beats[0] |= self.junk_bits(BASIS_WRITE)
        self.beats(beats, cut, tlast_at)

    def map_write(self, pixel, entry, cut=None, tlast_at=None):
        beats = map_write_beats(pixel, entry)
        beats[0] |= self.junk_bits(MAP_WRITE)
        self.beats(beats, cut, tlast_at)

    def control(self, shift, run, tlast=True):
        self.beat(1, tlast, control_beat(shift, run) | self.junk_bits(CONTROL))

    def load_set(self, basis_set, rows):
        for step in range(128):
            self.basis_row(basis_set * 128 + step, rows[step])

    # flow control
    def drain(self, idle=0):
        self.command(CMD_DRAIN, self.events(), idle)
        self.model.drain()
        self.safe = self.events()

    def idle(self, cycles):
        self.command(CMD_IDLE, cycles)

    def ready(self, mode, percent=0, cycles=0):
        self.command(CMD_READY, mode, percent, cycles)

    def gaps(self, percent):
        self.command(CMD_GAPS, percent)

    # resets
    def reset_now(self, length=MINIMUM_RESET):
        """Reset while the next beat is offered, for a cut in mid-packet."""
        self.command(CMD_RESET, length, RESET_NOW, self.safe | (self.events() << 16))
        self.model.reset()
        self.safe = self.events()

    def reset_idle(self, length=MINIMUM_RESET):
        """Reset between packets; the next beat is offered in the first cycle after."""
        self.command(CMD_RESET, length, RESET_IDLE, self.safe | (self.events() << 16))
        self.model.reset()
        self.safe = self.events()

    def reset_held(self, stall, length=MINIMUM_RESET):
        """Reset once the next beat has been stalled for stall cycles."""
        self.command(CMD_RESET, length, RESET_HELD, self.safe | (self.events() << 16), stall)
        self.model.reset()
        self.safe = self.events()

    def reset_after_tlast(self, cycles, length=MINIMUM_RESET):
        """Reset cycles after the last tlast; the next beat follows the reset."""
        self.command(CMD_RESET, length, RESET_AFTER_TLAST, self.safe | (self.events() << 16), cycles)
        self.model.reset()
        self.safe = self.events()

    def reset_on_event(self, event, beat, length=MINIMUM_RESET):
        index = self.command(CMD_RESET, length, RESET_ON_EVENT, 0, event | (beat << 20))
        return (index, event)

    def reset_on_event_done(self, handle):
        index, event = handle
        self.command(CMD_WAIT_RESET)
        self.patch_command(index, event | (self.events() << 16))
        self.model.reset()
        self.safe = self.events()

    # BIST
    def op(self, op, arg=0, write=0, target=0, address=0, wdata=0, wmask=0, expect=0, alt=0, flags=0):
        value = (op << 376) | (arg << 344) | (write << 343) | (target << 336) | (address << 320)
        value |= (wdata << 256) | (wmask << 192) | (expect << 128) | (alt << 64) | flags
        self.bist_ops.append(value)

    def bist_start(self):
        self.command(CMD_BIST, self.events())

    def bist_enter(self):
        self.model.bist_enter()
        self.safe = self.events()
        self.op(OP_ENTER, self.events())

    def bist_exit(self):
        self.op(OP_EXIT)
        self.model.bist_exit()

    def bist_write(self, target, address, data, mask):
        self.op(OP_REQ, write=1, target=target, address=address, wdata=data, wmask=mask)
        self.model.bist_write(target, address, data, mask)

    def bist_read(self, target, address):
        value = self.model.bist_read(target, address)
        if value is None:
            self.op(OP_REQ, target=target, address=address, flags=FLAG_NOCHECK)
        else:
            self.op(OP_REQ, target=target, address=address, expect=value)

    def bist_stray(self, target, address, write, data=0, mask=0):
        self.op(OP_STRAY, write=write, target=target, address=address, wdata=data, wmask=mask)

    def bist_enter_requesting(self, target, address, data, mask):
        """Entry with a write request in every cycle until bist_active rises."""
        self.model.bist_enter()
        self.safe = self.events()
        self.op(OP_ENTER, self.events(), write=1, target=target, address=address, wdata=data, wmask=mask,
                flags=FLAG_WAITING)

    def bist_exit_requesting(self, target, address, write, data=0, mask=0):
        """Exit with a request in the cycle that drops bist_en."""
        self.op(OP_EXIT_REQ, write=write, target=target, address=address, wdata=data, wmask=mask)
        self.model.bist_exit()

    # output files
    def write(self, directory):
        stem = os.path.join(directory, self.name)
        with open(stem + ".in.hex", "w") as handle:
            handle.write("%033x\n" % len(self.words))
            for value in self.words:
                handle.write("%033x\n" % value)
        with open(stem + ".out.hex", "w") as handle:
            handle.write("%017x\n" % (4 * len(self.model.events)))
            for event in self.model.events:
                for index, data in enumerate(event.beats()):
                    tuser = int(index == 0)
                    tlast = int(index == 3)
                    handle.write("%017x\n" % ((tuser << 65) | (tlast << 64) | data))
        with open(stem + ".bist.hex", "w") as handle:
            handle.write("%096x\n" % len(self.bist_ops))
            for value in self.bist_ops:
                handle.write("%096x\n" % value)

    def summary(self):
        return "%s: %d words, %d events, %d BIST operations" % (
            self.name, len(self.words), len(self.model.events), len(self.bist_ops))


# pulse shapes and basis sets
def shape(t, rise, fall):
    if t <= 0:
        return 0.0
    return math.exp(-t / fall) - math.exp(-t / rise)


def shape_peak(rise, fall):
    peak_time = math.log(fall / rise) * rise * fall / (fall - rise)
    return shape(peak_time, rise, fall)


def quantize(values, limit=2047):
    top = max(abs(v) for v in values) or 1.0
    return [max(-2048, min(2047, int(round(v * limit / top)))) for v in values]


def pulse_basis(arrival, rise, fall):
    """Mean pulse, derivative and two gain-drift shapes, as weights[v][n]."""
    mean = [shape(n - arrival, rise, fall) for n in range(1024)]
    derivative = [shape(n - arrival + 0.5, rise, fall) - shape(n - arrival - 0.5, rise, fall) for n in range(1024)]
    broadening = [shape(n - arrival, rise, fall) * (n - arrival) / fall if n > arrival else 0.0 for n in range(1024)]
    slow = [shape(n - arrival, rise, 2.0 * fall) - 0.6 * mean[n] for n in range(1024)]
    return [quantize(mean), quantize(derivative), quantize(broadening), quantize(slow)]


def rows_from_weights(weights):
    rows = []
    for step in range(128):
        rows.append(pack_row([[weights[v][8 * step + lane] for lane in range(8)] for v in range(4)]))
    return rows


def random_rows(rng):
    return [rng.getrandbits(384) for _ in range(128)]


def clamp16(value):
    return max(-32768, min(32767, int(value)))


class PulseSource:
    """Triggered records: baseline, drift, noise and a pulse of the mean shape."""

    def __init__(self, rng, arrival=300.0, rise=6.0, fall=60.0):
        self.rng = rng
        self.arrival = arrival
        self.rise = rise
        self.fall = fall
        self.peak = shape_peak(rise, fall)

    def samples(self, amplitude=None, phase=None, level=None):
        rng = self.rng
        if amplitude is None:
            amplitude = rng.uniform(1500.0, 24000.0)
        if phase is None:
            phase = rng.uniform(-3.0, 3.0)
        if level is None:
            level = rng.uniform(1200.0, 3000.0)
        slope = rng.uniform(-0.03, 0.03)
        start = self.arrival + phase
        values = []
        for n in range(1024):
            pulse = amplitude * shape(n - start, self.rise, self.fall) / self.peak
            values.append(clamp16(round(level + slope * n + pulse + rng.gauss(0.0, 6.0))))
        return values


def realistic_entry(rng, basis_set):
    w = [rng.randint(-900, 900) for _ in range(3)]
    k = [rng.randint(-3000, 3000), 16384 + rng.randint(-1200, 1200), rng.randint(-4000, 4000), rng.randint(-600, 600)]
    return map_entry_value(w, k, basis_set, rng.getrandbits(6))


def random_pixels(rng, count):
    return rng.sample(range(512), count)


def setup_realistic(case, sets, pixels_per_set, shift, configure=True):
    """Loads pulse basis sets, map entries and the control packet."""
    rng = case.rng
    sources = []
    pixels = []
    chosen = random_pixels(rng, pixels_per_set * len(sets))
    for order, basis_set in enumerate(sets):
        arrival = 300.0 - 4.0 * order
        fall = 60.0 - 8.0 * order
        case.load_set(basis_set, rows_from_weights(pulse_basis(arrival, 6.0, fall)))
        source = PulseSource(rng, arrival, 6.0, fall)
        for pixel in chosen[order * pixels_per_set:(order + 1) * pixels_per_set]:
            case.map_write(pixel, realistic_entry(rng, basis_set))
            sources.append((pixel, source))
            pixels.append(pixel)
    if configure:
        case.control(shift, True)
    return sources


def pulse_record(case, sources, **options):
    pixel, source = case.rng.choice(sources)
    case.record(pixel, source.samples(**options))
    return pixel


# run: workload
# Open the rate window at the ninth record. At four lanes the first six
# records fill the empty ring at the ingest rate and the seventh is the first
# to wait for a slot, so the window starts two records into the steady rate.
WINDOW_OPENING = 8


def case_workload():
    case = Case("workload", 101, junk=False)
    sources = setup_realistic(case, [0, 1], 12, 9)
    count = 40
    case.drain()
    for _ in range(WINDOW_OPENING):
        pulse_record(case, sources)
    case.command(CMD_MEASURE, 1, case.events())
    for _ in range(count - WINDOW_OPENING):
        pulse_record(case, sources)
    case.command(CMD_MEASURE, 0)

    # records apart, for the latency without contention at either lane count
    case.drain()
    case.command(CMD_MEASURE, 2, case.events())
    for _ in range(4):
        case.drain(20)
        pulse_record(case, sources)
    case.command(CMD_MEASURE, 0)
    for event in case.model.events:
        assert not event.trace["coef_sat"] and not event.trace["energy_sat"], "workload saturates"
    return case


# run: config
def case_config():
    case = Case("config", 202)
    rng = case.rng
    sources = setup_realistic(case, [0, 1], 3, 9, configure=False)
    case.load_set(2, random_rows(rng))
    case.load_set(3, rows_from_weights(pulse_basis(310.0, 4.0, 90.0)))
    dense = PulseSource(rng, 310.0, 4.0, 90.0)
    pixel_a, source_a = sources[0]
    pixel_b, source_b = sources[3]
    pixel_c = 511
    pixel_d = 0
    case.map_write(pixel_c, realistic_entry(rng, 2))
    case.map_write(pixel_d, realistic_entry(rng, 3))

    # records before the first control are discarded and counted
    case.record(pixel_a, source_a.samples())
    case.record(pixel_b, source_b.samples())
    case.control(9, True)
    case.record(pixel_a, source_a.samples())
    case.record(pixel_c, [rng.randint(-300, 300) for _ in range(1024)])
    case.record(pixel_d, dense.samples())
    case.record(pixel_b, source_b.samples())

    # basis row write while records of its set are in flight
    case.record(pixel_a, source_a.samples())
    case.record(pixel_a, source_a.samples())
    case.basis_row(0 * 128 + 38, rng.getrandbits(384))
    case.record(pixel_a, source_a.samples())

    # map write for a pixel whose record is in flight
    case.record(pixel_b, source_b.samples())
    case.map_write(pixel_b, realistic_entry(rng, 3))
    case.record(pixel_b, dense.samples())

    # set change of a pixel, then two configuration packets in a row
    case.record(pixel_d, dense.samples())
    case.map_write(pixel_d, realistic_entry(rng, 2))
    case.control(7, True)
    case.record(pixel_d, [rng.randint(-2000, 2000) for _ in range(1024)])

    # shift changes between records, including both ends
    for shift in (0, 15, 12, 9):
        case.record(pixel_a, source_a.samples(amplitude=rng.uniform(100.0, 600.0)))
        case.control(shift, True)
    case.record(pixel_a, source_a.samples())

    # run flag off, records discarded and counted, then on again
    case.record(pixel_c, [rng.randint(-300, 300) for _ in range(1024)])
    case.control(9, False)
    case.record(pixel_a, source_a.samples())
    case.record(pixel_b, dense.samples())
    case.record(pixel_c, source_a.samples())
    case.control(10, True)
    case.record(pixel_a, source_a.samples())

    # basis writes to every set row edge, then use them
    for row in (0, 127, 128, 255, 256, 383, 384, 511):
        case.basis_row(row, rng.getrandbits(384))
    case.record(pixel_c, source_a.samples())
    case.record(pixel_d, dense.samples())
    case.record(pixel_a, source_a.samples())
    return case


# runs: backpressure
def case_backpressure():
    case = Case("backpressure", 303)
    rng = case.rng
    sources = setup_realistic(case, [1], 6, 9)
    case.drain()

    # random gaps on both streams
    case.gaps(30)
    case.ready(READY_RANDOM, 50)
    for _ in range(6):
        pulse_record(case, sources)

    # consumer stalled: the ring fills and tready drops
    case.gaps(0)
    case.ready(READY_RANDOM, 70)
    case.ready(READY_LOW, cycles=1200)
    for _ in range(7):
        pulse_record(case, sources)

    # configuration stalls behind bursts of records
    pixel, source = sources[2]
    for _ in range(3):
        case.record(pixel, source.samples())
        case.record(pixel, source.samples())
        case.map_write(pixel, realistic_entry(rng, 1))
    case.control(8, True)
    case.gaps(10)
    case.ready(READY_RANDOM, 25)
    for _ in range(4):
        pulse_record(case, sources)

    # every configuration type right behind records, with gaps
    case.gaps(20)
    case.ready(READY_RANDOM, 60)
    for round_index in range(4):
        pixel, source = rng.choice(sources)
        case.record(pixel, source.samples())
        kind = round_index % 3
        if kind == 0:
            case.map_write(pixel, realistic_entry(rng, 1))
        elif kind == 1:
            case.basis_row(128 + rng.randrange(128), rng.getrandbits(384))
        else:
            case.control(rng.choice([8, 9]), True)
        case.map_write(pixel, realistic_entry(rng, 1))
        case.control(9, True)
        case.record(pixel, source.samples())
    return case


# run: discard
def case_discard():
    case = Case("discard", 1010)
    sources = setup_realistic(case, [0], 2, 9, configure=False)
    pixel, source = sources[0]
    samples = source.samples()
    case.repeat(257, lambda: case.record(pixel, samples, timestamp=1))
    case.control(9, True)
    case.record(pixel, source.samples())
    case.control(9, False)
    case.repeat(3, lambda: case.record(pixel, samples, timestamp=3))
    case.control(9, True)
    case.record(pixel, source.samples())
    counts = [event.discarded for event in case.model.events]
    assert counts == [255, 3], counts
    return case


# run: malformed
def case_malformed():
    case = Case("malformed", 404)
    rng = case.rng
    sources = setup_realistic(case, [0], 4, 9)
    pixel, source = sources[0]
    other, other_source = sources[1]

    def check_record():
        case.record(pixel, source.samples())
        case.drain()

    case.drain()

    # unknown types, one beat and several beats
    case.beats([0x0 | case.junk_bits(RECORD)])
    check_record()
    for kind in range(5, 16):
        case.beats([kind | case.junk_bits(RECORD)])
    case.beats([7] + [rng.getrandbits(128) for _ in range(4)])
    check_record()

    # pixel of 512 or more
    case.record(512, source.samples())
    case.record(0xFFFF, source.samples())
    case.map_write(600, realistic_entry(rng, 0))
    check_record()

    # tlast before the last beat
    case.record(pixel, source.samples(), tlast_at=0)
    case.record(pixel, source.samples(), tlast_at=63)
    case.basis_row(3, rng.getrandbits(384), tlast_at=2)
    case.map_write(pixel, realistic_entry(rng, 0), tlast_at=0)
    check_record()

    # last beat without tlast, then discarded beats up to tlast
    beats = record_beats(pixel, case.next_timestamp(), source.samples())
    case.beats(beats, tlast_at=-1)
    case.beat(0, 0, rng.getrandbits(128))
    case.beat(0, 0, 0x4 | (1 << 36))
    case.beat(0, 1, 0x4 | (1 << 36))
    check_record()
    case.basis_row(5, rng.getrandbits(384), tlast_at=-1)
    case.beat(0, 1, rng.getrandbits(128))
    case.map_write(pixel, realistic_entry(rng, 0), tlast_at=-1)
    case.beat(0, 1, rng.getrandbits(128))
    case.control(3, False, tlast=False)
    check_record()

    # missing tlast, then a header comes first
    beats = record_beats(other, case.next_timestamp(), other_source.samples())
    case.beats(beats, tlast_at=-1)
    case.beat(0, 0, rng.getrandbits(128))
    case.record(pixel, source.samples())
    case.drain()

    # header before tlast cuts each packet type
    case.record(other, other_source.samples(), cut=40)
    case.basis_row(7, rng.getrandbits(384), cut=2)
    case.map_write(pixel, realistic_entry(rng, 0), cut=1)
    case.beats([0x9 | case.junk_bits(RECORD), rng.getrandbits(128)], tlast_at=-1)
    case.record(512, source.samples(), cut=10)
    check_record()

    # beats where a header is expected are discarded, not counted
    for _ in range(3):
        case.beat(0, 0, 0x1 | (rng.getrandbits(16) << 16))
    case.beat(0, 1, 0x4 | (1 << 36))
    case.beat(0, 1, 0x3 | (pixel << 16))
    check_record()

    # count saturates at 255, reached at the 255th packet and held after it
    for _ in range(256):
        case.beats([rng.choice([0, 5, 6, 8, 11, 15]) | case.junk_bits(RECORD)])
    check_record()
    for _ in range(261):
        case.beats([rng.choice([0, 5, 6, 8, 11, 15]) | case.junk_bits(RECORD)])
    check_record()
    for _ in range(254):
        case.beats([0xC])
    check_record()
    case.record(other, other_source.samples())

    counts = [event.malformed for event in case.model.events]
    assert counts.count(255) == 2 and 254 in counts, counts
    return case


# run: saturate
class SparseRecord:
    """Records on the sparse set: acc_v is set exactly by samples."""

    BLOCK = 192
    START = 256
    WIDE = 64

    @classmethod
    def weights(cls):
        weights = [[0] * 1024 for _ in range(4)]
        for vector in range(4):
            base = cls.START + cls.BLOCK * vector
            for i in range(cls.WIDE):
                weights[vector][base + i] = 2047
            weights[vector][base + cls.WIDE] = 1
        return weights

    @classmethod
    def samples(cls, targets, level=0, head=None):
        values = [level] * 1024
        if head is not None:
            values[:256] = head
        baseline = (sum(values[:256]) + 128) >> 8
        for vector, target in enumerate(targets):
            base = cls.START + cls.BLOCK * vector
            quotient = int(round(target / 2047.0))
            remainder = target - 2047 * quotient
            assert abs(remainder) <= 1024
            limit = 32767 - abs(baseline) - 2
            deltas = []
            left = quotient
            for i in range(cls.WIDE):
                step = max(-limit, min(limit, left))
                deltas.append(step)
                left -= step
            assert left == 0, "target out of reach"
            for i, delta in enumerate(deltas):
                values[base + i] = baseline + delta
            values[base + cls.WIDE] = baseline + remainder
        return values


def sign_set_weights(rng):
    """Vector 0 all products negative, 1 all positive, 2 cancelling, 3 summing to -1."""
    weights = [[0] * 1024 for _ in range(4)]
    for n in range(1024):
        sign = (-1) ** n if n < 256 else 1
        magnitude = rng.randint(1024, 2048)
        weights[0][n] = max(-2048, -sign * magnitude)
        weights[1][n] = min(2047, sign * magnitude)
    for n in range(0, 1024, 2):
        magnitude = rng.randint(1, 2047)
        weights[2][n] = magnitude
        weights[2][n + 1] = -magnitude
        weights[3][n] = magnitude
        weights[3][n + 1] = -magnitude
    return weights


def case_saturate():
    case = Case("saturate", 505)
    rng = case.rng
    case.load_set(0, rows_from_weights(SparseRecord.weights()))
    case.load_set(1, rows_from_weights(sign_set_weights(rng)))
    case.load_set(2, [pack_row([[rng.choice([-2048, 2047, -2047, 2046]) for _ in range(8)] for _ in range(4)])
                      for _ in range(128)])
    pixels = iter(random_pixels(rng, 120))
    checks = []

    def entry(w=(0, 0, 0), k=(0, 16384, 0, 0), basis_set=0):
        return map_entry_value(list(w), list(k), basis_set, rng.getrandbits(6))

    def run(samples, map_entry, shift, expect, note):
        pixel = next(pixels)
        case.map_write(pixel, map_entry)
        if case.model.shift != shift or not case.model.run:
            case.control(shift, True)
        case.record(pixel, samples)
        checks.append((case.model.events[-1], expect, note))

    def sparse(targets, shift=0, w=(0, 0, 0), k=(0, 16384, 0, 0), expect=None, note="", head=None, level=0):
        run(SparseRecord.samples(targets, level, head), entry(w, k, 0), shift, expect or {}, note)

    top = (1 << 31) - 1
    bottom = -(1 << 31)

    # coefficient rounding and saturation
    sparse([top + 1, bottom - 1, top, bottom], expect={"a_sat": [True, True, False, False]}, note="a sat edges")
    sparse([bottom, top, bottom - 1, top + 1], expect={"a_sat": [False, False, True, True]}, note="a sat edges 2")
    sparse([bottom - 1, top + 1, top + 1, bottom - 1], expect={"a_sat": [True, True, True, True]}, note="a sat edges 3")
    sparse([3, -3, 1, -1], shift=1, expect={"a": [2, -1, 1, 0]}, note="rnd_1 ties")
    sparse([-1, 1, -3, 3], shift=1, expect={"a": [0, 1, -1, 2]}, note="rnd_1 ties 2")
    sparse([16384, -16384, 49152, -49152], shift=15, expect={"a": [1, 0, 2, -1]}, note="rnd_15 ties")
    sparse([-49152, 49152, -16384, 16384], shift=15, expect={"a": [-1, 2, 0, 1]}, note="rnd_15 ties 2")
    sparse([-1, 0, 0, 0], expect={"a": [-1, 0, 0, 0]}, note="one product of -1")
    sparse([(1 << 32) - 6000000, -(1 << 32) + 6000000, 0x7FFF8000, -0x7FFF8000], shift=1,
           expect={"a_sat": [False, False, False, False], "a": [2144483648, -2144483648, 0x3FFFC000, -0x3FFFC000]},
           note="large a after shift")

    # baseline rounding
    head = [0] * 256
    head[17] = 128
    sparse([1000, 0, 0, 0], head=head, expect={"b": 1}, note="baseline tie up")
    head[17] = -128
    sparse([1000, 0, 0, 0], head=head, expect={"b": 0}, note="baseline tie -0.5")
    head[17] = -384
    sparse([1000, 0, 0, 0], head=head, expect={"b": -1}, note="baseline tie -1.5")

    # drift terms
    sparse([0, 8192, -8192, 8192 + 16384], w=(1, 1, 1), expect={"d": [1, 0, 2]}, note="rnd_14 ties")
    sparse([0, -8192, 8192 + 16384, 8192], w=(1, 1, 1), expect={"d": [0, 2, 1]}, note="rnd_14 ties 2")
    sparse([0, -8192 - 16384, 8192, -8192], w=(1, 1, 1), expect={"d": [-1, 1, 0]}, note="rnd_14 ties 3")
    sparse([0, top, bottom, top], w=(-32768, -32768, 16384),
           expect={"sat": ["d1", "d2"], "nosat": ["d3", "A"]}, note="d sat")
    sparse([0, bottom, top, bottom], w=(32767, 16384, -32768),
           expect={"sat": ["d1", "d3"], "nosat": ["d2"]}, note="d sat other signs")
    sparse([0, bottom, top, top], w=(-32768, -32768, -32768),
           expect={"sat": ["d1", "d2", "d3"], "d": [top, bottom, bottom]}, note="d sat mixed")
    sparse([0, top, bottom, bottom], w=(-32768, -32768, -32768),
           expect={"sat": ["d1", "d2", "d3"], "d": [bottom, top, top]}, note="d sat mixed 2")
    sparse([0, 1 << 30, -(1 << 30), 1 << 30], w=(32767, 32767, -32768),
           expect={"nosat": ["d1", "d2", "d3"]}, note="d near limits")
    for order in ((top, bottom, 0), (bottom, top, 0), (top, 0, bottom), (bottom, 0, top), (0, top, bottom), (0, bottom, top)):
        w = tuple(-32768 if value else 0 for value in order)
        sparse([123456] + list(order), w=w, k=(0, 16384, 0, 0),
               expect={"nosat": ["A", "x", "E"]}, note="d sat cancelling %s" % (order,))
    sparse([top, 1 << 30, 0, 0], w=(16384, 0, 0), expect={"sat": ["A"]}, note="A sat up")
    sparse([bottom, -(1 << 30), 0, 0], w=(16384, 0, 0), expect={"sat": ["A"]}, note="A sat down")
    sparse([top - 5, 5 << 14, 0, 0], w=(1, 0, 0), expect={"nosat": ["A"], "A": top}, note="A at the top")

    # amplitude clamp
    sparse([1 << 23, 0, 0, 0], k=(0, 0, 0, 0), expect={"sat": ["x"], "x": (1 << 23) - 1}, note="x sat up")
    sparse([-(1 << 23) - 1, 0, 0, 0], k=(0, 0, 0, 0), expect={"sat": ["x"], "x": -(1 << 23)}, note="x sat down")
    sparse([(1 << 23) - 1, 0, 0, 0], k=(0, 0, 0, 0), expect={"nosat": ["x"]}, note="x top")
    sparse([-(1 << 23), 0, 0, 0], k=(0, 0, 0, 0), expect={"nosat": ["x"]}, note="x bottom")

    # Horner steps
    sparse([1 << 22, 0, 0, 0], k=(0, 0, 0, 1), expect={"h2": 1}, note="rnd_23 tie h2 up")
    sparse([-(1 << 22), 0, 0, 0], k=(0, 0, 0, 1), expect={"h2": 0}, note="rnd_23 tie h2 -0.5")
    sparse([(1 << 23) - 1, 0, 0, 0], k=(0, 0, 131071, 131071), expect={"sat": ["h2"]}, note="h2 sat up")
    sparse([(1 << 23) - 1, 0, 0, 0], k=(0, 0, -131072, -131072), expect={"sat": ["h2"]}, note="h2 sat down")
    sparse([1 << 22, 0, 0, 0], k=(0, 1, 1 << 16, 0), expect={"h1": 1 + (1 << 15)}, note="h1 exact")
    sparse([1 << 20, 0, 0, 0], k=(0, 0, 131071, 131071), expect={"sat": ["h2"], "nosat": ["h1", "E"]}, note="h2 sat seen")
    sparse([1 << 20, 0, 0, 0], k=(0, 0, -131072, -131072), expect={"sat": ["h2"], "nosat": ["h1", "E"]},
           note="h2 sat down seen")
    sparse([1 << 20, 0, 0, 0], k=(0, 131071, 16384, 0), expect={"sat": ["h1"], "nosat": ["E"]}, note="h1 sat seen")
    sparse([1 << 20, 0, 0, 0], k=(0, -131072, -16384, 0), expect={"sat": ["h1"], "nosat": ["E"]},
           note="h1 sat down seen")
    sparse([-(1 << 22), 0, 0, 0], k=(0, 0, 1, 0), expect={"h1": 0}, note="rnd_23 tie h1 -0.5")
    sparse([1 << 22, 0, 0, 0], k=(0, 0, 1, 0), expect={"h1": 1}, note="rnd_23 tie h1 up")
    sparse([(1 << 23) - 1, 0, 0, 0], k=(0, 131071, 131071, 0), expect={"sat": ["h1"]}, note="h1 sat up")
    sparse([(1 << 23) - 1, 0, 0, 0], k=(0, -131072, -131072, 0), expect={"sat": ["h1"]}, note="h1 sat down")

    # energy
    sparse([1, 0, 0, 0], k=(0, 8192, 0, 0), expect={"E": 1}, note="rnd_14 tie E up")
    sparse([1, 0, 0, 0], k=(0, -8192, 0, 0), expect={"E": 0}, note="rnd_14 tie E -0.5")
    sparse([1, 0, 0, 0], k=(8192, 0, 0, 0), expect={"E": 1}, note="k0 tie")
    sparse([(1 << 23) - 1, 0, 0, 0], k=(131071, 131071, 0, 0), expect={"sat": ["E"]}, note="E sat up")
    sparse([(1 << 23) - 1, 0, 0, 0], k=(-131072, -131072, 0, 0), expect={"sat": ["E"]}, note="E sat down")
    sparse([(1 << 23) - 1, 0, 0, 0], k=(0, 16383, 0, 0), expect={"nosat": ["E"]}, note="E near top")

    # all products of one sign, cancelling signs, extreme differences
    def alternating(delta, tail, level=0):
        values = [level + (delta if n % 2 == 0 else -delta) for n in range(256)]
        return values + [tail] * 768

    sign_entry = entry((0, 0, 0), (0, 16384, 0, 0), 1)
    for shift, delta, tail in ((0, 32767, 32767), (4, 32767, 32767), (12, 32767, 32767), (15, 20000, -32768),
                               (4, 1, 1), (0, 1, 0)):
        run(alternating(delta, tail), sign_entry, shift, {}, "sign set shift %d" % shift)
    run([-32768] * 256 + [32767] * 768, sign_entry, 5, {}, "difference 65535")
    run([32767] * 256 + [-32768] * 768, sign_entry, 5, {}, "difference -65535")
    dense_entry = entry((1000, -1000, 500), (100, 16384, 100, 10), 2)
    for shift in (3, 8, 14):
        values = [rng.choice([-32768, 32767]) for _ in range(1024)]
        run(values, dense_entry, shift, {}, "dense extremes shift %d" % shift)

    # verify that every case does what its note says
    points = set()
    for event, expect, note in checks:
        trace = event.trace
        for key, value in expect.items():
            if key == "sat":
                for name in value:
                    assert trace["sat_points"][name], note
                    points.add(name)
            elif key == "nosat":
                for name in value:
                    assert not trace["sat_points"][name], note
            elif key == "a_sat":
                assert trace["a_sat"] == value, (note, trace["a_sat"])
                if any(value):
                    points.add("a")
            else:
                assert trace[key] == value, (note, key, trace[key], value)
    assert points >= {"a", "d1", "d2", "A", "x", "h2", "h1", "E"}, points
    acc = [a for event in case.model.events for a in event.trace["acc"]]
    assert max(abs(a) for a in acc) < (1 << 39)
    assert any(a < -(1 << 36) for a in acc)
    return case


# run: bist
def case_bist():
    case = Case("bist", 606)
    rng = case.rng
    sources = setup_realistic(case, [0], 4, 9)
    pixel, source = sources[0]
    other, other_source = sources[1]
    case.drain()

    # entry in mid-record; the next header waits through BIST
    case.record(pixel, source.samples())
    case.record(other, other_source.samples())
    last = case.make_record(pixel, source.samples())
    for index in range(129):
        if index == 61:
            case.bist_start()
        case.beat(index == 0, index == 128, last[index])
    for target in (14, 9):
        case.bist_stray(target, pixel if target == 14 else 5, 1, rng.getrandbits(64), MASK64)
    case.bist_enter()
    ring_slot_check(case, last)
    for row in (0, 1, 77, 127):
        for target in range(8, 14):
            case.bist_read(target, row)
    for target in (14, 15):
        case.bist_read(target, pixel)
        case.bist_read(target, other)

    # every target: masked writes, read back at once and later
    touched = []
    for target in range(16):
        for address in (0, 511, rng.randrange(512)):
            data = rng.getrandbits(64)
            case.bist_write(target, address, data, MASK64)
            mask = rng.getrandbits(64)
            case.bist_write(target, address, rng.getrandbits(64), mask)
            case.bist_read(target, address)
            touched.append((target, address))
    for target, address in touched:
        case.bist_read(target ^ 4 if target < 8 else target, address)
    for target, address in rng.sample(touched, 12):
        case.op(OP_IDLE, rng.randint(1, 3))
        case.bist_read(target, address)
        case.bist_write(target, address, rng.getrandbits(64), rng.getrandbits(64))
        case.bist_read(target, address)
    case.bist_read(12, 511)
    case.bist_exit()
    case.bist_stray(15, other, 1, rng.getrandbits(64), MASK64)
    case.bist_stray(15, other, 0)

    # held header enters unconfigured and is counted
    case.record(other, other_source.samples())
    restore_configuration(case, touched)
    case.control(9, True)
    case.record(pixel, source.samples())
    case.record(other, other_source.samples())

    # entry while a basis row write is held behind records
    case.record(pixel, source.samples())
    case.record(other, other_source.samples())
    row = rng.randrange(128)
    value = rng.getrandbits(384)
    beats = basis_row_beats(row, value)
    case.beat(1, 0, beats[0])
    case.bist_start()
    for data in beats[1:-1]:
        case.beat(0, 0, data)
    case.beat(0, 1, beats[-1])
    case.command(CMD_WAIT_BIST)
    case.bist_enter()
    for target in range(8, 14):
        case.bist_read(target, row)
    case.bist_read(15, other)
    case.bist_read(14, pixel)
    for count in range(4):
        case.bist_read(8 + count, row)
    case.bist_exit()
    case.map_write(pixel, realistic_entry(rng, 0))
    case.basis_row(rng.randrange(128), rng.getrandbits(384))
    case.control(9, True)
    case.record(pixel, source.samples())
    case.record(other, other_source.samples())
    mode_changes(case, sources)
    return case


def ring_slot_check(case, beats):
    """Reads a spread of the ring; one slot must hold the last record."""
    steps = sorted(set([1, 2, 64, 127, 128] + case.rng.sample(range(1, 129), 6)))
    for slot in range(4):
        for beat in steps:
            word = beats[beat]
            for bank in range(4):
                address = 128 * slot + beat - 1
                expect = (word >> (32 * bank)) & 0xFFFFFFFF
                target = bank if (beat + bank) % 2 else bank + 4
                case.op(OP_SLOT_READ, slot, target=target, address=address, expect=expect)
    case.op(OP_SLOT_CHECK)


def restore_configuration(case, touched):
    """Reloads basis rows and map entries that BIST changed."""
    rng = case.rng
    rows = sorted(set(address for target, address in touched if 8 <= target < 14))
    pixels = sorted(set(address for target, address in touched if target >= 14))
    for row in rows:
        case.basis_row(row, rng.getrandbits(384))
    for pixel in pixels:
        case.map_write(pixel, realistic_entry(rng, 0))


# run: reset
def case_reset():
    case = Case("reset", 707)
    rng = case.rng
    sources = setup_realistic(case, [0], 4, 9)
    pixel, source = sources[0]
    other, other_source = sources[1]
    case.drain()

    # reset in mid-record while the builder goes on
    case.record(pixel, source.samples())
    case.record(other, other_source.samples())
    samples = source.samples()
    for n in range(1024):
        if n % 8 == 0 and n >= 8 * 61:
            samples[n] = (samples[n] & ~0xF) | 0x4
        if n % 8 == 2 and n >= 8 * 61:
            samples[n] |= 0x10
    beats = record_beats(pixel, case.next_timestamp(), samples)
    for index in range(61):
        case.beat(index == 0, 0, beats[index])
    case.reset_now()
    for index in range(61, 129):
        case.beat(0, index == 128, beats[index])
    case.control(9, True)
    case.record(pixel, source.samples())
    case.drain()

    # reset while a record header is held, then the record is discarded
    case.ready(READY_LOW, cycles=100000)
    case.record(pixel, source.samples())
    case.record(other, other_source.samples())
    case.control(9, True)
    case.idle(8)
    case.reset_held(12)
    case.ready(READY_ALWAYS)
    case.record(other, other_source.samples())
    case.control(11, True)
    case.record(pixel, source.samples())
    case.drain()

    # reset in mid-event while the consumer goes on
    trigger = case.events()
    handle = case.reset_on_event(trigger, 0)
    case.record(other, other_source.samples())
    beats = record_beats(pixel, case.next_timestamp(), source.samples())
    case.beat(1, 0, beats[0])
    case.reset_on_event_done(handle)
    for index in range(1, 129):
        case.beat(0, index == 128, beats[index])
    case.control(9, True)
    case.record(other, other_source.samples())
    case.drain()

    # counts are cleared by reset
    case.beats([0x6])
    case.reset_idle()
    case.control(9, False)
    case.record(pixel, source.samples())
    case.reset_idle()
    case.beats([0xE])
    case.control(9, True)
    case.record(pixel, source.samples())
    case.drain()

    # resets swept across the processing of a record
    for cycles in range(1, 172, 5):
        case.record(pixel if cycles % 2 else other, (source if cycles % 2 else other_source).samples())
        case.reset_after_tlast(cycles)
        case.control(9, True)
    case.record(pixel, source.samples())
    case.drain()

    # cut configuration packets just before a reset change nothing
    case.basis_row(rng.randrange(128), rng.getrandbits(384), cut=3)
    case.reset_idle()
    case.map_write(pixel, realistic_entry(rng, 0), cut=1)
    case.reset_idle()
    case.basis_row(rng.randrange(128), rng.getrandbits(384), cut=2)
    case.map_write(other, realistic_entry(rng, 0), cut=1)
    case.reset_idle()
    case.control(9, True)
    case.record(pixel, source.samples())
    case.record(other, other_source.samples())
    case.drain()

    # a map write is the first packet after reset
    entry = realistic_entry(rng, 0)
    case.reset_idle()
    case.map_write(pixel, entry)
    case.control(9, True)
    case.record(pixel, source.samples())
    case.drain()

    # reset during BIST accesses
    case.bist_start()
    case.command(CMD_WAIT_BIST)
    case.bist_enter()
    case.bist_read(14, other)
    case.bist_read(15, other)
    case.bist_read(8, 3)
    old = case.model.bist_read(14, other)
    new = rng.getrandbits(64)
    case.op(OP_REQ, write=1, target=14, address=other, wdata=new, wmask=MASK64, flags=FLAG_NOCHECK)
    case.op(OP_RESET, MINIMUM_RESET)
    case.model.reset()
    case.bist_stray(15, other, 1, rng.getrandbits(64), MASK64)
    case.op(OP_IDLE, 4)
    case.bist_enter()
    case.op(OP_REQ, target=14, address=other, expect=old, alt=new, flags=FLAG_ALT)
    case.model.map[0][other] = None
    case.bist_read(15, other)
    case.bist_exit()
    case.map_write(other, realistic_entry(rng, 0))
    case.control(9, True)
    case.record(other, other_source.samples())
    case.record(pixel, source.samples())
    return case


# run: dropped
def case_dropped():
    case = Case("dropped", 808)
    rng = case.rng
    setup_realistic(case, [0, 2, 1], 1, 9, configure=False)
    near = PulseSource(rng, 300.0, 6.0, 60.0)
    far = PulseSource(rng, 296.0, 6.0, 52.0)
    filler = PulseSource(rng, 292.0, 6.0, 44.0)
    case.map_write(5, map_entry_value([300, -200, 100], [500, 15000, 1000, 100], 0))
    case.map_write(9, map_entry_value([-700, 650, -50], [-900, 17800, -2500, -300], 2))
    case.map_write(7, map_entry_value([10, 20, 30], [100, 16384, 0, 0], 1))
    case.control(9, True)
    case.drain()

    def variant(cut, tail=None):
        for _ in range(4):
            case.record(7, filler.samples())
        case.drain()
        case.record(5, near.samples(), cut=cut, tlast_at=tail)
        case.record(9, far.samples())
        for pixel in (5, 9, 9, 5):
            case.record(pixel, (near if pixel == 5 else far).samples())
        case.drain()

    variant(41)
    variant(1)
    variant(2)
    variant(3)
    variant(128)
    variant(129, tail=-1)

    # cut by a map write for the next record's pixel
    case.record(5, near.samples(), cut=2)
    case.map_write(9, map_entry_value([100, 100, 100], [0, 16000, 0, 0], 0))
    case.record(9, near.samples())
    case.record(5, near.samples())
    case.drain()
    for event in case.model.events:
        assert event.malformed in (0, 1)
    return case


# run: sets
def case_sets():
    case = Case("sets", 1111)
    rng = case.rng
    sources = setup_realistic(case, [0, 1, 2, 3], 1, 9)
    pixels = [pixel for pixel, _ in sources]
    shapes = [source for _, source in sources]
    current = [0, 1, 2, 3]
    case.drain()

    def move(index, basis_set):
        case.map_write(pixels[index], realistic_entry(rng, basis_set))
        current[index] = basis_set

    def record(index):
        case.record(pixels[index], shapes[current[index]].samples())

    # four pixels in four sets back to back, then each moved on by one set
    case.gaps(10)
    case.ready(READY_RANDOM, 50)
    for turn in range(4):
        for index in range(4):
            record(index)
        if turn % 2:
            case.ready(READY_LOW, cycles=700)
        for index in range(4):
            move(index, (current[index] + 1) % 4)
    for index in range(4):
        record(index)

    # one pixel through every change of set, each between two of its own records
    case.ready(READY_RANDOM, 30)
    for step, basis_set in enumerate((1, 2, 3, 0, 2, 0, 3, 2, 1, 3, 1, 0)):
        record(0)
        if step % 2:
            record(1 + step % 3)
        if step % 4 == 2:
            case.ready(READY_LOW, cycles=300)
        move(0, basis_set)
    record(0)

    sets = [event.basis_set for event in case.model.events]
    assert all(sets.count(basis_set) >= 8 for basis_set in range(4)), sets
    return case


def mode_changes(case, sources):
    """BIST entry and exit timing, counts around events and a map write cut by a reset."""
    case.model.allow_ambiguous = True
    rng = case.rng
    pixel, source = sources[0]
    other, other_source = sources[1]
    spare = sources[2][0]
    case.drain()

    # entry at several beats before a record boundary, the next record offered back to back
    for phase, beat in enumerate((121, 122, 123, 124, 125, 126, 0)):
        records = [case.make_record(pixel if count % 2 else other, source.samples()) for count in range(3 if beat == 0 else 2)]
        inside = 1 if beat else 2
        for count, beats in enumerate(records):
            if count == inside:
                bist_session(case, phase, pixel, spare)
            for index, data in enumerate(beats):
                if index == beat and count == inside - 1:
                    case.bist_start()
                case.beat(index == 0, index == 128, data)
        case.control(9, True)
        case.record(pixel, source.samples())

    # entry inside a run of one-beat malformed packets
    case.drain()
    for index in range(14):
        if index == 5:
            case.bist_start()
        case.beat(1, 1, rng.choice([0] + list(range(5, 16))) | case.junk_bits(RECORD))
        if index == 5:
            bist_session(case, 0, pixel, spare)
    case.control(9, True)
    case.record(pixel, source.samples())
    case.drain()

    # counts kept through BIST mode
    case.beats([0x9 | case.junk_bits(RECORD)])
    case.control(9, False)
    case.record(other, other_source.samples())
    case.bist_start()
    case.command(CMD_WAIT_BIST)
    case.bist_enter()
    case.bist_read(14, pixel)
    case.bist_exit()
    case.control(9, True)
    case.record(pixel, source.samples())
    case.drain()

    # packets counted around the first offer of an event and while it waits
    for delay in range(138, 166, 3):
        case.record(other, other_source.samples())
        case.idle(delay)
        case.beats([0x0 | case.junk_bits(RECORD)])
    for delay in (4, 12, 20, 28):
        case.record(pixel, source.samples())
        case.idle(140)
        case.ready(READY_LOW, cycles=36)
        case.idle(delay)
        case.beats([0xF | case.junk_bits(RECORD)])
        case.idle(40)
    case.record(other, other_source.samples())
    case.drain()

    # map write followed by a reset; both banks must show the same write
    for delay in range(1, 11):
        old = case.model.map_entry(spare)
        new = realistic_entry(rng, 0)
        case.map_write(spare, new)
        case.reset_after_tlast(delay)
        case.bist_start()
        case.command(CMD_WAIT_BIST)
        case.bist_enter()
        case.op(OP_REQ, target=14, address=spare, expect=old & MASK64, alt=new & MASK64, flags=FLAG_ALT)
        case.op(OP_REQ, target=15, address=spare, expect=old >> 64, alt=new >> 64, flags=FLAG_SAME)
        case.bist_exit()
        case.map_write(spare, new)
        case.idle(20)
    case.control(9, True)
    case.record(spare, source.samples())
    case.record(pixel, source.samples())


def bist_session(case, phase, pixel, spare):
    """Reads, then an exit or entry that carries an ignored request."""
    rng = case.rng
    if phase % 3 == 2:
        case.bist_enter_requesting(15, spare, rng.getrandbits(64), MASK64)
    else:
        case.bist_enter()
    case.bist_read(14, pixel)
    case.bist_read(15, spare)
    case.bist_read(14, spare)
    if phase % 3 == 0:
        case.bist_exit_requesting(15, pixel, 0)
    elif phase % 3 == 1:
        case.bist_exit_requesting(14, spare, 1, rng.getrandbits(64), MASK64)
    else:
        case.bist_exit()


# run: xcheck
def case_xcheck():
    case = Case("xcheck", 909)
    rng = case.rng
    sources = setup_realistic(case, [0], 1, 9, configure=False)
    pixel, source = sources[0]
    case.record(pixel, source.samples())
    case.control(9, True)
    case.beats([0x5])
    case.record(pixel, source.samples())
    case.drain()
    case.bist_start()
    case.command(CMD_WAIT_BIST)
    case.bist_enter()
    case.bist_read(14, pixel)
    case.bist_read(0, rng.randrange(512))
    case.bist_exit()
    case.control(9, True)
    case.record(pixel, source.samples())
    return case


CASES = [case_workload, case_config, case_backpressure, case_discard, case_malformed, case_saturate,
         case_bist, case_reset, case_dropped, case_sets, case_xcheck]


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    for builder in CASES:
        case = builder()
        case.write(directory)
        print(case.summary())


def compare(directory):
    import filecmp
    import tempfile
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        names = sorted(name for name in os.listdir(scratch))
        differ = [name for name in names
                  if not os.path.exists(os.path.join(directory, name))
                  or not filecmp.cmp(os.path.join(scratch, name), os.path.join(directory, name), shallow=False)]
    for name in differ:
        print("differs from the generator: tests/cases/%s" % name)
    return not differ


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES_DIR, help="case folder")
    parser.add_argument("--check", action="store_true", help="fail when the committed cases differ")
    options = parser.parse_args()
    if options.check:
        if compare(options.out):
            print("cases match the generator")
            return 0
        return 1
    generate(options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
