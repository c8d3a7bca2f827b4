#!/usr/bin/env python3
"""ECO 2 events against the locked events"""

import argparse
import os
import sys

COMMAND_BIT = 130
CMD_RESET = 4
OP_ENTER = 3
OP_RESET = 7
COUNT_LOW = 28
COUNT_MASK = 0xF << COUNT_LOW


class CaseError(Exception):
    pass


def read_words(path):
    """Words of a $readmemh file whose word 0 is the number of words."""
    if not os.path.exists(path):
        raise CaseError("missing %s" % path)
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise CaseError("%s line %d is not a hex word: %r" % (path, number, text[:40]))
    if not words or words[0] != len(words) - 1:
        raise CaseError("%s gives %s words in word 0 but holds %d" % (
            path, words[0] if words else "no", max(len(words) - 1, 0)))
    return words[1:]


def read_case(folder, name):
    stem = os.path.join(folder, name)
    stimulus = read_words(stem + ".in.hex")
    beats = read_words(stem + ".out.hex")
    operations = read_words(stem + ".bist.hex")
    if len(beats) % 4:
        raise CaseError("%s.out.hex holds %d beats, not whole events" % (stem, len(beats)))
    events = [beats[index:index + 4] for index in range(0, len(beats), 4)]
    return stimulus, events, operations


def epoch_starts(stimulus, operations):
    """Index of the first event after each reset, the power-up reset included.

    A reset command of the stimulus carries that index in bits [15:0] of
    its third argument's upper half. A reset inside a BIST session comes
    after the drain of BIST entry, so the entry's event count is the index.
    """
    starts = [0]
    for word in stimulus:
        if (word >> COMMAND_BIT) & 1 and word & 0xFF == CMD_RESET:
            starts.append((word >> (72 + 16)) & 0xFFFF)
    entered = None
    for operation in operations:
        code = (operation >> 376) & 0xFF
        if code == OP_ENTER:
            entered = (operation >> 344) & 0xFFFFFFFF
        elif code == OP_RESET:
            if entered is None:
                raise CaseError("a BIST reset before any BIST entry")
            starts.append(entered)
    return sorted(starts)


def expected_count(index, starts):
    start = max(value for value in starts if value <= index)
    return (index - start) % 16


def compare_case(name, locked_folder, copy_folder):
    locked_stimulus, locked_events, locked_operations = read_case(locked_folder, name)
    stimulus, events, operations = read_case(copy_folder, name)

    # Check that the copy replays the locked stimulus before anything it adds
    if stimulus[:len(locked_stimulus)] != locked_stimulus:
        raise CaseError("the copy's stimulus does not begin with the locked stimulus")
    if operations[:len(locked_operations)] != locked_operations:
        raise CaseError("the copy's BIST operations do not begin with the locked ones")
    if len(events) < len(locked_events):
        raise CaseError("the copy has %d events, the locked case %d" % (len(events), len(locked_events)))

    # Compare every locked event, beat by beat
    changed = 0
    for index, (locked, patched) in enumerate(zip(locked_events, events)):
        for beat in range(4):
            difference = locked[beat] ^ patched[beat]
            if beat == 3:
                if difference & COUNT_MASK:
                    changed += 1
                difference &= ~COUNT_MASK
            if difference:
                raise CaseError("event %d beat %d differs outside beat 3 bits [31:28]: locked %017x, copy %017x"
                                % (index, beat, locked[beat], patched[beat]))

    # Check the count of every event of the copy against the resets before it
    starts = epoch_starts(stimulus, operations)
    for index, event in enumerate(events):
        count = (event[3] & COUNT_MASK) >> COUNT_LOW
        want = expected_count(index, starts)
        if count != want:
            raise CaseError("event %d carries count %d, expected %d (%d events after the reset before it)"
                            % (index, count, want, index - max(s for s in starts if s <= index)))
    return "%d locked events, %d in the copy, %d with a new count, %d resets" % (
        len(locked_events), len(events), changed, len(starts) - 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--locked", default="tests/cases", help="folder of the locked cases")
    parser.add_argument("--copy", required=True, help="folder of the ECO copy's cases")
    options = parser.parse_args()

    names = sorted(name[:-len(".out.hex")] for name in os.listdir(options.locked) if name.endswith(".out.hex"))
    if not names:
        print("compare_eco_events: no case in %s" % options.locked)
        return 1
    failures = 0
    for name in names:
        try:
            note = compare_case(name, options.locked, options.copy)
            print("compare_eco_events: %-13s pass  %s" % (name, note))
        except CaseError as error:
            failures += 1
            print("compare_eco_events: %-13s FAIL  %s" % (name, error))
    print("compare_eco_events: %d of %d cases pass, %s against %s" % (
        len(names) - failures, len(names), options.copy, options.locked))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
