"""Purlin-PPU reference model"""

RECORD = 1
BASIS_WRITE = 2
MAP_WRITE = 3
CONTROL = 4

PACKET_BEATS = {RECORD: 129, BASIS_WRITE: 4, MAP_WRITE: 2, CONTROL: 1}
CONFIG_TYPES = (BASIS_WRITE, MAP_WRITE, CONTROL)

PIXELS = 512
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


def rnd(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    clamped = min(max(value, low), high)
    return clamped, clamped != value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(word, low, width):
    value = field(word, low, width)
    if value >> (width - 1):
        value -= 1 << width
    return value


class AmbiguousCount(Exception):
    """A packet was counted while an event could still be in flight."""


class Event:
    def __init__(self, pixel, timestamp, trace, basis_set):
        self.pixel = pixel
        self.timestamp = timestamp
        self.trace = trace
        self.basis_set = basis_set
        self.malformed = 0
        self.discarded = 0

    def beats(self):
        trace = self.trace
        beat0 = self.pixel | (self.timestamp << 16)
        beat1 = (trace["a"][0] & 0xFFFFFFFF) | ((trace["a"][1] & 0xFFFFFFFF) << 32)
        beat2 = (trace["a"][2] & 0xFFFFFFFF) | ((trace["a"][3] & 0xFFFFFFFF) << 32)
        beat3 = (trace["E"] & 0xFFFFFF)
        beat3 |= int(trace["coef_sat"]) << 24
        beat3 |= int(trace["energy_sat"]) << 25
        beat3 |= self.basis_set << 26
        beat3 |= (trace["b"] & 0xFFFF) << 32
        beat3 |= self.malformed << 48
        beat3 |= self.discarded << 56
        return [beat0, beat1, beat2, beat3]


def project(samples, weights, shift, entry):
    """Arithmetic of one record; weights[v][n] for the pixel's set."""
    trace = {}
    baseline = rnd(sum(samples[:256]), 8)
    trace["b"] = baseline
    trace["acc"] = []
    trace["a"] = []
    trace["a_sat"] = []
    for vector in range(4):
        column = weights[vector]
        acc = 0
        for n in range(1024):
            acc += (samples[n] - baseline) * column[n]
        coef, saturated = sat(rnd(acc, shift), 32)
        trace["acc"].append(acc)
        trace["a"].append(coef)
        trace["a_sat"].append(saturated)
    trace["coef_sat"] = any(trace["a_sat"])
    trace.update(energy(trace["a"], entry))
    return trace


def map_fields(entry):
    return {
        "w": [signed(entry, 0, 16), signed(entry, 16, 16), signed(entry, 32, 16)],
        "k": [signed(entry, 48, 18), signed(entry, 66, 18), signed(entry, 84, 18), signed(entry, 102, 18)],
        "set": field(entry, 120, 2),
    }


def energy(coefs, entry):
    fields = map_fields(entry)
    weight = fields["w"]
    k0, k1, k2, k3 = fields["k"]
    trace = {"sat_points": {}}
    points = trace["sat_points"]

    # drift terms
    drift = []
    for i in range(1, 4):
        product = weight[i - 1] * coefs[i]
        term, points["d%d" % i] = sat(rnd(product, 14), 32)
        drift.append(term)
        trace["p%d" % i] = product
    trace["d"] = drift

    # corrected amplitude
    trace["A_sum"] = coefs[0] + sum(drift)
    amplitude, points["A"] = sat(trace["A_sum"], 32)
    x, points["x"] = sat(amplitude, 24)
    trace["A"] = amplitude
    trace["x"] = x

    # Horner steps
    trace["q2"] = k3 * x
    h2, points["h2"] = sat(k2 + rnd(trace["q2"], 23), 18)
    trace["q1"] = h2 * x
    h1, points["h1"] = sat(k1 + rnd(trace["q1"], 23), 18)
    trace["q0"] = h1 * x + k0
    value, points["E"] = sat(rnd(trace["q0"], 14), 24)
    trace["h2"] = h2
    trace["h1"] = h1
    trace["E"] = value
    trace["energy_sat"] = any(points.values())
    return trace


class Packet:
    def __init__(self, header):
        self.header = header
        self.kind = header & 0xF
        self.beats = [header]
        self.broken = self.kind not in PACKET_BEATS
        self.counted = False
        if self.kind in (RECORD, MAP_WRITE) and field(header, 16, 16) >= PIXELS:
            self.broken = True

    def length(self):
        return PACKET_BEATS.get(self.kind, 0)


class Ppu:
    """Port-level behaviour of the block, one accepted ingest beat at a time.

    Events come out in header order. The malformed and discard counts are
    given to the next event produced after they are counted, which is what
    the hardware does only while no earlier event is still in flight, so the
    model refuses to count while that may be the case (see drain())."""

    def __init__(self):
        # SRAM banks as seen through BIST, None where unknown
        self.ring = [[None] * 512 for _ in range(4)]
        self.basis = [[None] * 512 for _ in range(6)]
        self.map = [[None] * 512 for _ in range(2)]
        self.last_record = None
        self.events = []
        self.allow_ambiguous = False
        self.counted = {"malformed": 0, "discarded": 0}
        self.reset()

    # state cleared by reset
    def reset(self):
        self.shift = 0
        self.run = False
        self.malformed = 0
        self.discarded = 0
        self.packet = None
        self.skipping = False
        self.in_flight = 0
        self.bist = False

    def drain(self):
        """Every event produced so far has left the block."""
        self.in_flight = 0

    def bist_enter(self):
        assert self.packet is None and not self.skipping
        self.drain()
        self.run = False
        self.bist = True

    def bist_exit(self):
        self.bist = False
        self.run = False

    # counters
    def _count(self, name):
        if self.in_flight and not self.allow_ambiguous:
            raise AmbiguousCount(name)
        self.counted[name] += 1
        setattr(self, name, min(getattr(self, name) + 1, 255))

    def _drop(self, packet):
        if not packet.counted:
            packet.counted = True
            self._count("malformed")

    # ingest
    def beat(self, tuser, tlast, data):
        """Feed one accepted beat. Returns the event it completes, if any."""
        assert not self.bist
        if tuser:
            if self.packet is not None:
                self._drop(self.packet)
            self.skipping = False
            self.packet = Packet(data)
            if self.packet.kind == RECORD:
                self._ring_unknown()
            if self.packet.broken:
                self._drop(self.packet)
        else:
            if self.packet is None:
                if self.skipping and tlast:
                    self.skipping = False
                return None
            self.packet.beats.append(data)
        return self._advance(tlast)

    def _advance(self, tlast):
        packet = self.packet
        index = len(packet.beats) - 1
        if packet.broken:
            if tlast:
                self.packet = None
            return None
        last = index == packet.length() - 1
        if tlast and not last:
            self._drop(packet)
            self.packet = None
            return None
        if last and not tlast:
            self._drop(packet)
            self.packet = None
            self.skipping = True
            return None
        if not last:
            return None
        self.packet = None
        return self._apply(packet)

    def _apply(self, packet):
        header = packet.header
        if packet.kind == RECORD:
            if not self.run:
                self._count("discarded")
                return None
            return self._record(packet)
        self.drain()
        if packet.kind == BASIS_WRITE:
            row = field(header, 32, 9)
            data = packet.beats[1] | (packet.beats[2] << 128) | (packet.beats[3] << 256)
            for bank in range(6):
                self.basis[bank][row] = field(data, 64 * bank, 64)
        elif packet.kind == MAP_WRITE:
            pixel = field(header, 16, 16)
            self.map[0][pixel] = packet.beats[1] & MASK64
            self.map[1][pixel] = packet.beats[1] >> 64
        elif packet.kind == CONTROL:
            self.shift = field(header, 32, 4)
            self.run = bool(field(header, 36, 1))
        return None

    def _record(self, packet):
        header = packet.header
        pixel = field(header, 16, 16)
        timestamp = field(header, 64, 48)
        samples = []
        for beat in packet.beats[1:]:
            for lane in range(8):
                samples.append(signed(beat, 16 * lane, 16))
        entry = self.map_entry(pixel)
        basis_set = field(entry, 120, 2)
        weights = self.weights(basis_set)
        trace = project(samples, weights, self.shift, entry)
        event = Event(pixel, timestamp, trace, basis_set)
        event.malformed = self.malformed
        event.discarded = self.discarded
        event.samples = samples
        self.malformed = 0
        self.discarded = 0
        self.in_flight += 1
        self.last_record = list(packet.beats[1:])
        self.events.append(event)
        return event

    def _ring_unknown(self):
        # A record may go into any slot, so the ring is unknown after its header.
        for bank in self.ring:
            for address in range(512):
                bank[address] = None
        self.last_record = None

    # configuration views
    def map_entry(self, pixel):
        low = self.map[0][pixel]
        high = self.map[1][pixel]
        if low is None or high is None:
            raise ValueError("map entry of pixel %d is unknown" % pixel)
        return low | (high << 64)

    def basis_row(self, row):
        words = [self.basis[bank][row] for bank in range(6)]
        if None in words:
            raise ValueError("basis row %d is unknown" % row)
        value = 0
        for bank, word in enumerate(words):
            value |= word << (64 * bank)
        return value

    def weights(self, basis_set):
        weights = [[0] * 1024 for _ in range(4)]
        for step in range(128):
            row = self.basis_row(basis_set * 128 + step)
            for vector in range(4):
                for lane in range(8):
                    weights[vector][8 * step + lane] = signed(row, 96 * vector + 12 * lane, 12)
        return weights

    # BIST port
    def _bank(self, target):
        if target < 8:
            return self.ring[target % 4], 0xFFFFFFFF
        if target < 14:
            return self.basis[target - 8], MASK64
        return self.map[target - 14], MASK64

    def bist_read(self, target, address):
        bank, width = self._bank(target)
        return bank[address]

    def bist_write(self, target, address, data, mask):
        bank, width = self._bank(target)
        mask &= width
        old = bank[address]
        if old is None:
            bank[address] = (data & width) if mask == width else None
        else:
            bank[address] = (old & ~mask & width) | (data & mask)
        if target < 8:
            self.last_record = None


def record_beats(pixel, timestamp, samples):
    """Header and 128 sample beats of a record."""
    assert len(samples) == 1024
    header = RECORD | (pixel << 16) | (timestamp << 64)
    beats = [header]
    for index in range(128):
        word = 0
        for lane in range(8):
            word |= (samples[8 * index + lane] & 0xFFFF) << (16 * lane)
        beats.append(word)
    return beats


def basis_row_beats(row, data):
    header = BASIS_WRITE | (row << 32)
    return [header, data & MASK128, (data >> 128) & MASK128, (data >> 256) & MASK128]


def pack_row(weights_by_vector_lane):
    """Row value from weights[v][l], 12-bit signed."""
    value = 0
    for vector in range(4):
        for lane in range(8):
            value |= (weights_by_vector_lane[vector][lane] & 0xFFF) << (96 * vector + 12 * lane)
    return value


def map_entry_value(w, k, basis_set, spare=0):
    value = 0
    for i in range(3):
        value |= (w[i] & 0xFFFF) << (16 * i)
    for i in range(4):
        value |= (k[i] & 0x3FFFF) << (48 + 18 * i)
    value |= (basis_set & 3) << 120
    value |= (spare & 0x3F) << 122
    return value


def map_write_beats(pixel, entry):
    return [MAP_WRITE | (pixel << 16), entry & MASK128]


def control_beat(shift, run):
    return CONTROL | ((shift & 0xF) << 32) | (int(run) << 36)
