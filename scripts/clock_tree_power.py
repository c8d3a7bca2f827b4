"""Clock tree power."""

import argparse
import csv
import os
import sys

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_COLUMNS = ["instance", "cell", "kind", "level"]


def fail(message):
    print("clock_tree_power: FAIL, %s" % message)
    return 1


def main():
    default_tree = os.path.join(os.environ.get("CLOCK_OUT", "build/clock_tree"), "tree_typ.tsv")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", nargs="?", default=default_tree, help="tree table; default %(default)s")
    parser.add_argument("--power", default="build/signoff/ppu/power/instances.tsv",
                        help="power of each instance; default %(default)s")
    args = parser.parse_args()

    # Read the power table
    if not os.path.isfile(args.power):
        return fail("power table missing: %s" % args.power)
    print("clock_tree_power: reading %s" % args.power, flush=True)
    power = {}
    design = [0.0, 0.0, 0.0, 0.0]
    with open(args.power, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != POWER_COLUMNS:
            return fail("%s has header %s, expected %s" % (args.power, header, POWER_COLUMNS))
        for number, row in enumerate(reader, start=2):
            if len(row) != len(POWER_COLUMNS):
                return fail("%s line %d has %d fields" % (args.power, number, len(row)))
            try:
                figures = [float(field) for field in row[2:]]
            except ValueError:
                return fail("%s line %d holds a figure that is not a number" % (args.power, number))
            power[row[0]] = figures
            design = [total + figure for total, figure in zip(design, figures)]
    if not power:
        return fail("%s holds no instance" % args.power)

    # Read the tree table
    if not os.path.isfile(args.tree):
        return fail("tree table missing: %s" % args.tree)
    print("clock_tree_power: reading %s" % args.tree, flush=True)
    with open(args.tree, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames is None or not set(TREE_COLUMNS) <= set(reader.fieldnames):
            return fail("%s lacks the columns %s" % (args.tree, TREE_COLUMNS))
        tree = list(reader)
    if not tree:
        return fail("%s holds no tree cell" % args.tree)

    # Join the tables
    missing = [row["instance"] for row in tree if row["instance"] not in power]
    if missing:
        for name in missing[:10]:
            print("clock_tree_power:   not in the power table: %s" % name)
        return fail("%d of %d tree cells are missing from %s" % (len(missing), len(tree), args.power))
    by_level = {}
    by_kind = {}
    for row in tree:
        figures = power[row["instance"]]
        for key, groups in ((int(row["level"]), by_level), (row["kind"], by_kind)):
            entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, figure in enumerate(figures):
                entry[index + 1] += figure

    # Print the power by level and by kind
    header = "%-12s %6s %12s %12s %12s %12s"
    columns = ("cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw")
    line = "%-12s %6d %12.4f %12.4f %12.4f %12.4f"
    print("Clock tree power from %s" % args.tree)
    print("Power table %s" % args.power)
    print("")
    print(header % ("level", *columns))
    for level in sorted(by_level):
        cells, *watts = by_level[level]
        print(line % (level, cells, *[1000.0 * figure for figure in watts]))
    print("")
    print(header % ("kind", *columns))
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for kind in sorted(by_kind):
        cells, *watts = by_kind[kind]
        print(line % (kind, cells, *[1000.0 * figure for figure in watts]))
        totals = [total + figure for total, figure in zip(totals, by_kind[kind])]
    print(line % ("tree", totals[0], *[1000.0 * figure for figure in totals[1:]]))
    print(line % ("design", len(power), *[1000.0 * figure for figure in design]))
    if design[3] > 0:
        print("The tree cells take %.1f%% of the design's total power." % (100.0 * totals[4] / design[3]))
    print("clock_tree_power: %d tree cells joined" % len(tree))
    return 0


if __name__ == "__main__":
    sys.exit(main())
