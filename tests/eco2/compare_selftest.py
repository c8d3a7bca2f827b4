#!/usr/bin/env python3
"""Self-test of the ECO 2 event comparison"""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "compare_eco_events.py")


def rewrite(path, change):
    with open(path) as handle:
        lines = handle.read().split()
    lines = change(lines)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def flip_beat0(lines):
    # bit 16 of event 3's beat 0, the timestamp's lowest bit
    index = 1 + 4 * 3
    lines[index] = "%017x" % (int(lines[index], 16) ^ (1 << 16))
    return lines


def count_through_resets(lines):
    # number the events straight through, as a count that reset does not clear
    for event in range((len(lines) - 1) // 4):
        index = 1 + 4 * event + 3
        word = int(lines[index], 16) & ~(0xF << 28)
        lines[index] = "%017x" % (word | ((event % 16) << 28))
    return lines


def change_stimulus(lines):
    # a word in the middle of the locked stimulus
    index = len(lines) // 2
    width = len(lines[index])
    lines[index] = "%0*x" % (width, int(lines[index], 16) ^ 1)
    return lines


def run(label, locked, copy, expect_pass, message):
    result = subprocess.run([sys.executable, SCRIPT, "--locked", locked, "--copy", copy],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    passed = result.returncode == 0
    if expect_pass:
        good = passed
    else:
        good = not passed and message in text
    print("compare_selftest: %-24s %s (exit %d)" % (label, "as expected" if good else "WRONG", result.returncode))
    if not good:
        print(text)
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--locked", default="tests/cases", help="locked cases")
    parser.add_argument("--copy", required=True, help="the ECO copy's cases")
    parser.add_argument("--work", required=True, help="scratch folder")
    options = parser.parse_args()

    if os.path.exists(options.work):
        shutil.rmtree(options.work)
    os.makedirs(options.work)

    # Make one bad copy of the cases for each fault
    faults = [
        ("base zeros", None, None, "carries count 0, expected 1"),
        ("beat 0 bit", "workload.out.hex", flip_beat0, "event 3 beat 0 differs outside beat 3 bits [31:28]"),
        ("no restart at reset", "reset.out.hex", count_through_resets, "event 2 carries count 2, expected 0"),
        ("stimulus changed", "config.in.hex", change_stimulus, "does not begin with the locked stimulus"),
    ]
    results = [run("copy as made", options.locked, options.copy, True, "")]
    for label, name, change, message in faults:
        if name is None:
            folder = options.locked
        else:
            folder = os.path.join(options.work, label.replace(" ", "_"))
            shutil.copytree(options.copy, folder)
            rewrite(os.path.join(folder, name), change)
        results.append(run(label, options.locked, folder, False, message))

    if all(results):
        print("compare_selftest: the comparison passes the copy and fails each of %d bad inputs" % len(faults))
        return 0
    print("compare_selftest: FAILED")
    return 1


if __name__ == "__main__":
    sys.exit(main())
