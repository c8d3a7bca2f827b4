#!/usr/bin/env python3
"""Register map of a metal-only ECO, and netlist copies named by it"""

import argparse
import json
import os
import re
import sys

TAG = "fold_map"
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)


def say(message):
    print("%s: %s" % (TAG, message), flush=True)


def fail(message):
    sys.exit("%s: FAIL %s" % (TAG, message))


def read_json(path):
    if not os.path.exists(path):
        fail("no %s" % path)
    with open(path) as handle:
        return json.load(handle)


def instances(path):
    """Master of every instance of a flat netlist, by plain name."""
    text = open(path).read()
    found = {}
    for match in INSTANCE.finditer(text):
        name = match.group(3).strip()
        if name.startswith("\\"):
            name = name[1:]
        if match.group(2) not in ("module", "input", "output", "wire"):
            found[name] = match.group(2)
    return text, found


def spare_wiring(edits_path):
    """Net variable on the D pin of each spare flop that the edits wire."""
    wiring = {}
    pattern = re.compile(r"^eco_connect \{(\S+)\} D \$net\((\w+)\)$")
    for line in open(edits_path):
        match = pattern.match(line.strip())
        if match:
            wiring[match.group(1)] = match.group(2)
    return wiring


def write_map(options):
    patch = os.path.join(options.eco, "patch")
    assignment = read_json(os.path.join(patch, "assignment.json"))
    cone = read_json(os.path.join(patch, "cone.json"))
    registers = assignment.get("registers", {})
    if not registers:
        fail("%s names no new register" % os.path.join(patch, "assignment.json"))
    say("%d new registers in %s" % (len(registers), os.path.join(patch, "assignment.json")))

    # Hold the assignment to the cone and to the edits
    if sorted(registers) != sorted(cone["added"]):
        fail("assignment.json and cone.json name other new registers")
    if len(set(registers.values())) != len(registers):
        fail("two registers share a spare flop")
    wiring = spare_wiring(os.path.join(patch, "edits.tcl"))
    outputs = {point: port for port, point in cone["outputs"].items()}
    for register, spare in sorted(registers.items()):
        if wiring.get(spare) != outputs.get(register):
            fail("the edits do not wire %s/D to the cone output of %s" % (spare, register))

    # Check both netlists hold the two ends
    _, golden = instances(options.golden)
    _, handoff = instances(options.netlist)
    for register, spare in sorted(registers.items()):
        if register not in golden:
            fail("%s is not in %s" % (register, options.golden))
        if not handoff.get(spare, "").startswith("sg13g2_sdf"):
            fail("%s is no flop of %s" % (spare, options.netlist))
    say("every register is in %s and every spare flop in %s" % (options.golden, options.netlist))

    # Write one line for each register
    with open(options.out, "w") as handle:
        handle.write("# register\tspare flop\n")
        for register, spare in sorted(registers.items()):
            handle.write("%s\t%s\n" % (register, spare))
    say("%d entries written to %s" % (len(registers), options.out))
    return 0


def read_map(path):
    pairs = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        register, spare = line.rstrip("\n").split("\t")
        pairs[spare] = register
    return pairs


def rename(options):
    pairs = read_map(options.map)
    text, found = instances(options.netlist)
    taken = [register for register in pairs.values() if register in found]
    if taken:
        fail("%s already holds %s" % (options.netlist, ", ".join(taken)))

    # Give each spare flop the name of its register
    renamed = set()

    def name_of(match):
        spare = match.group(3).strip()
        if spare not in pairs:
            return match.group(0)
        renamed.add(spare)
        return "%s%s \\%s  (" % (match.group(1), match.group(2), pairs[spare])

    text = INSTANCE.sub(name_of, text)
    missing = sorted(set(pairs) - renamed)
    if missing:
        fail("%s has no instance %s" % (options.netlist, ", ".join(missing)))
    with open(options.out, "w") as handle:
        handle.write(text)
    say("%d spare flops renamed in %s" % (len(renamed), options.out))
    return 0


def swap_data(options):
    pairs = {register: spare for spare, register in read_map(options.map).items()}
    names = [line.strip() for line in open(options.swap) if line.strip() and not line.startswith("#")]
    if len(names) != 2 or not all(name in pairs for name in names):
        fail("%s must name two mapped registers" % options.swap)
    text = open(options.netlist).read()

    # Find the D net of each of the two spare flops
    spans = []
    for name in names:
        cell = re.search(r"^\s*sg13g2_sdf\w+\s+%s\s*\((.*?)\);" % re.escape(pairs[name]), text, re.M | re.S)
        if not cell:
            fail("%s has no flop %s" % (options.netlist, pairs[name]))
        pin = re.search(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", cell.group(1))
        if not pin:
            fail("%s has no D net" % pairs[name])
        spans.append((cell.start(1) + pin.start(1), cell.start(1) + pin.end(1), pin.group(1).strip()))

    # Trade the two nets, later span first
    (first, second) = sorted(spans)
    text = text[:second[0]] + first[2] + text[second[1]:]
    text = text[:first[0]] + second[2] + text[first[1]:]
    with open(options.out, "w") as handle:
        handle.write(text)
    say("D nets of %s (%s) and %s (%s) swapped in %s" % (pairs[names[0]], names[0], pairs[names[1]], names[1], options.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("map", help="write the map from the ECO build's records")
    build.add_argument("--eco", required=True, help="ECO build folder, holding patch/")
    build.add_argument("--golden", required=True, help="netlist that names the registers")
    build.add_argument("--netlist", required=True, help="ECO netlist that holds the spare flops")
    build.add_argument("--out", required=True)
    copy = commands.add_parser("rename", help="write a netlist copy with the spare flops named by the map")
    copy.add_argument("--map", required=True)
    copy.add_argument("netlist")
    copy.add_argument("out")
    fault = commands.add_parser("swap-data", help="write a netlist copy whose two named registers trade their D nets")
    fault.add_argument("--map", required=True)
    fault.add_argument("--swap", required=True, help="file naming the two registers")
    fault.add_argument("netlist")
    fault.add_argument("out")
    options = parser.parse_args()
    if options.command == "map":
        return write_map(options)
    if options.command == "swap-data":
        return swap_data(options)
    return rename(options)


if __name__ == "__main__":
    sys.exit(main())
