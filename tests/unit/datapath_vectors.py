#!/usr/bin/env python3
"""Write cycle-by-cycle vectors for the vector slice and energy unit testbenches."""

import argparse
import random

SAMPLE_MIN, SAMPLE_MAX = -(1 << 16), (1 << 16) - 1
WEIGHT_MIN, WEIGHT_MAX = -(1 << 11), (1 << 11) - 1
BIG_PRODUCT = SAMPLE_MAX * WEIGHT_MAX


def rnd(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sat(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    clamped = min(max(value, low), high)
    return clamped, clamped != value


def coefficient(acc, shift):
    return sat(rnd(acc, shift), 32)


def energy(a, w, k):
    flag = False
    drift = []
    for i in range(3):
        d, s = sat(rnd(w[i] * a[i + 1], 14), 32)
        drift.append(d)
        flag |= s
    amplitude, s = sat(a[0] + sum(drift), 32)
    flag |= s
    x, s = sat(amplitude, 24)
    flag |= s
    h2, s = sat(k[2] + rnd(k[3] * x, 23), 18)
    flag |= s
    h1, s = sat(k[1] + rnd(h2 * x, 23), 18)
    flag |= s
    e, s = sat(rnd(h1 * x + k[0], 14), 24)
    flag |= s
    return e, flag


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def products_for(target):
    """Lane products (sample, weight) that add up to target exactly."""
    products = []
    remaining = target
    while remaining != 0:
        sign = 1 if remaining > 0 else -1
        magnitude = abs(remaining)
        if magnitude >= BIG_PRODUCT:
            products.append((sign * SAMPLE_MAX, WEIGHT_MAX))
            remaining -= sign * BIG_PRODUCT
        elif magnitude > SAMPLE_MAX:
            weight = magnitude // SAMPLE_MAX
            products.append((sign * SAMPLE_MAX, weight))
            remaining -= sign * SAMPLE_MAX * weight
        else:
            products.append((remaining, 1))
            remaining = 0
    return products


def record_from_products(products, lanes, rng):
    fillers = []
    while (len(products) + len(fillers)) % lanes:
        fillers.append((rng.randint(SAMPLE_MIN, SAMPLE_MAX), 0) if rng.random() < 0.5 else (0, rng.randint(WEIGHT_MIN, WEIGHT_MAX)))
    items = products + fillers
    rng.shuffle(items)
    return [items[i:i + lanes] for i in range(0, len(items), lanes)]


def random_record(lanes, steps, rng, chooser):
    return [[chooser() for _ in range(lanes)] for _ in range(steps)]


def slice_records(lanes, rng):
    """Groups of records that share one shift; the pipeline drains between groups."""
    full = 1024 // lanes
    full_sample = lambda: (rng.randint(SAMPLE_MIN, SAMPLE_MAX), rng.randint(WEIGHT_MIN, WEIGHT_MAX))
    groups = []

    # Random records of random length, back to back and with gaps
    for shift in [0, 15, 7, 1, 12]:
        records = [random_record(lanes, rng.randint(1, 12), rng, full_sample) for _ in range(12)]
        records.append(random_record(lanes, full, rng, full_sample))
        groups.append((shift, records))

    # Maximum magnitudes and all products negative
    most_positive = [[(SAMPLE_MIN, WEIGHT_MIN)] * lanes for _ in range(full)]
    most_negative = [[(SAMPLE_MIN, WEIGHT_MAX)] * lanes for _ in range(full)]
    negative_mixed = [[(-rng.randint(1, -SAMPLE_MIN), rng.randint(1, WEIGHT_MAX)) if rng.random() < 0.5 else (rng.randint(1, SAMPLE_MAX), -rng.randint(1, -WEIGHT_MIN)) for _ in range(lanes)] for _ in range(full)]
    minus_one = [[(-1, 1)] + [(0, 0)] * (lanes - 1)]
    for shift in [0, 6, 15]:
        groups.append((shift, [most_positive, most_negative, negative_mixed, minus_one, minus_one]))

    # Mixed signs that cancel exactly
    cancel = []
    for _ in range(6):
        half = random_record(lanes, rng.randint(1, full // 2), rng, full_sample)
        mirror = [[(s, -w) if w != WEIGHT_MIN else (-s, w) for s, w in step] for step in half]
        cancel.append(half + mirror)
    groups.append((0, cancel))
    groups.append((9, cancel))

    # Saturation and rounding points for every shift
    for shift in range(16):
        half = (1 << (shift - 1)) if shift else 0
        targets = [
            (((1 << 31) - 1) << shift) + half - 1 if shift else (1 << 31) - 1,
            (((1 << 31) - 1) << shift) + half if shift else 1 << 31,
            -(1 << 31 << shift) - half if shift else -(1 << 31),
            -(1 << 31 << shift) - half - 1 if shift else -(1 << 31) - 1,
            (5 << shift) + half, -(5 << shift) - half, (5 << shift) + half - 1, -(5 << shift) - half - 1,
        ]
        records = [record_from_products(products_for(t), lanes, rng) for t in targets if abs(t) < (1 << 39)]
        groups.append((shift, records))
    return groups


def write_slice(path, lanes, rng):
    lines = []
    pending = {}
    cycle = 0

    def emit(valid, first, last, shift, step):
        nonlocal cycle
        samples = [s for s, _ in step]
        weights = [w for _, w in step]
        lines.append([valid, first, last, shift, pack(samples, 17), pack(weights, 12)])
        cycle += 1

    def idle(shift):
        garbage = [(rng.randint(SAMPLE_MIN, SAMPLE_MAX), rng.randint(WEIGHT_MIN, WEIGHT_MAX)) for _ in range(lanes)]
        emit(0, rng.randint(0, 1), rng.randint(0, 1), shift, garbage)

    count = 0
    for shift, records in slice_records(lanes, rng):
        for record in records:
            for index, step in enumerate(record):
                emit(1, int(index == 0), int(index == len(record) - 1), shift, step)
            acc = sum(s * w for step in record for s, w in step)
            pending[cycle - 1 + 7] = coefficient(acc, shift)
            count += 1
            for _ in range(rng.choice([0, 0, 0, 1, 2, 5])):
                idle(shift)
        for _ in range(9):
            idle(shift)

    with open(path, "w") as out:
        for index, line in enumerate(lines):
            valid, value, flag = (1,) + pending[index] if index in pending else (0, 0, False)
            out.write("%x %x %x %x %x %x %x %08x %x\n" % (*line, valid, value & 0xFFFFFFFF, int(flag)))
    print("slice: %d records, %d cycles, %d lanes" % (count, len(lines), lanes))


def energy_inputs(rng):
    def a_value():
        return rng.choice([rng.randint(-(1 << 31), (1 << 31) - 1), rng.randint(-(1 << 24), 1 << 24), rng.randint(-4096, 4096),
                           -(1 << 31), (1 << 31) - 1, 0])

    def w_value():
        return rng.choice([rng.randint(-(1 << 15), (1 << 15) - 1), rng.randint(-(1 << 14), 1 << 14), -(1 << 15), (1 << 15) - 1, 0, 1 << 14])

    def k_value():
        return rng.choice([rng.randint(-(1 << 17), (1 << 17) - 1), rng.randint(-2000, 2000), -(1 << 17), (1 << 17) - 1, 0, 1 << 14])

    cases = []
    for _ in range(3000):
        cases.append(([a_value() for _ in range(4)], [w_value() for _ in range(3)], [k_value() for _ in range(4)]))

    # Calibrations of realistic size, where no point saturates
    for _ in range(1000):
        a = [rng.randint(-(1 << 22), 1 << 22)] + [rng.randint(-(1 << 20), 1 << 20) for _ in range(3)]
        w = [rng.randint(-(1 << 13), 1 << 13) for _ in range(3)]
        k = [rng.randint(-(1 << 12), 1 << 12), rng.randint(1 << 13, 1 << 15), rng.randint(-64, 64), rng.randint(-16, 16)]
        cases.append((a, w, k))

    # Extremes on every operand
    extremes_a = [-(1 << 31), (1 << 31) - 1]
    extremes_w = [-(1 << 15), (1 << 15) - 1]
    extremes_k = [-(1 << 17), (1 << 17) - 1]
    for _ in range(400):
        cases.append(([rng.choice(extremes_a) for _ in range(4)], [rng.choice(extremes_w) for _ in range(3)], [rng.choice(extremes_k) for _ in range(4)]))

    # Each saturation point alone, at and beside its limit
    one = 1 << 14
    for limit in [(1 << 31) - 1, -(1 << 31)]:
        cases.append(([0, limit, 0, 0], [one, 0, 0], [0] * 4))
        cases.append(([0, limit, 0, 0], [(1 << 15) - 1, 0, 0], [0] * 4))
        cases.append(([0, limit, 0, 0], [-(1 << 15), 0, 0], [0] * 4))
    for x_target in [(1 << 23) - 1, 1 << 23, -(1 << 23), -(1 << 23) - 1, (1 << 31) - 1]:
        cases.append(([x_target, 0, 0, 0], [0, 0, 0], [0, one, 0, 0]))
    for a0 in [(1 << 31) - 1, -(1 << 31)]:
        cases.append(([a0, a0, a0, a0], [(1 << 15) - 1] * 3, [0, 0, 0, 0]))
    for h in [(1 << 17) - 1, 1 << 17, -(1 << 17), -(1 << 17) - 1]:
        cases.append(([1 << 22, 0, 0, 0], [0, 0, 0], [0, 0, h - (1 << 21), 1 << 2]))
    for e in [(1 << 23) - 1, 1 << 23, -(1 << 23), -(1 << 23) - 1]:
        cases.append(([e >> 4, 0, 0, 0], [0, 0, 0], [0, (1 << 17) - 1, 0, 0]))
    # Rounding ties
    for a1 in [1 << 13, -(1 << 13), 3 << 13, -(3 << 13)]:
        cases.append(([0, a1, 0, 0], [1, 0, 0], [0, 1 << 14, 0, 0]))
    return cases


def write_energy(path, rng):
    cases = energy_inputs(rng)
    lines = []
    pending = {}
    saturating = 0
    for a, w, k in cases:
        for _ in range(rng.choice([0, 0, 0, 1, 3])):
            garbage = ([rng.randint(0, (1 << 32) - 1) for _ in range(4)], [rng.randint(0, 0xFFFF) for _ in range(3)], [rng.randint(0, (1 << 18) - 1) for _ in range(4)])
            lines.append((0, garbage))
        k = [min(max(v, -(1 << 17)), (1 << 17) - 1) for v in k]
        e, flag = energy(a, w, k)
        saturating += flag
        pending[len(lines) + 9] = (e, flag)
        lines.append((1, (a, w, k)))
    for _ in range(12):
        lines.append((0, ([0] * 4, [0] * 3, [0] * 4)))
    with open(path, "w") as out:
        for index, (valid, (a, w, k)) in enumerate(lines):
            e_valid, e, flag = (1,) + pending[index] if index in pending else (0, 0, False)
            fields = [valid] + [v & 0xFFFFFFFF for v in a] + [v & 0xFFFF for v in w] + [v & 0x3FFFF for v in k]
            out.write(" ".join("%x" % f for f in fields) + " %x %06x %x\n" % (e_valid, e & 0xFFFFFF, int(flag)))
    print("energy: %d cases, %d saturate, %d cycles" % (len(cases), saturating, len(lines)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slice", help="slice vector file")
    parser.add_argument("--energy", help="energy vector file")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.slice:
        write_slice(args.slice, args.lanes, rng)
    if args.energy:
        write_energy(args.energy, rng)


if __name__ == "__main__":
    main()
