#!/usr/bin/env python3
# Power by cell group

import argparse
import fnmatch
import math
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = [
    "SRAMs",
    "flip-flops",
    "clock gates",
    "clock tree buffers",
    "SRAM capture delay buffers",
    "SRAM clock buffers",
    "spare clock buffers",
    "other buffers and inverters",
    "other logic",
]
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
BUFFERS = ["sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_dlygate*"]
NUMBER = re.compile(r"[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?")
SLICE = re.compile(r"g_slice\[\d+\]\.")
TOLERANCE = 1e-9


class TableError(Exception):
    pass


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if fnmatch.fnmatchcase(cell, "sg13g2_*df*"):
        return "flip-flops"
    if cell in CLOCK_GATES:
        return "clock gates"
    if instance.startswith("clkbuf_"):
        return "clock tree buffers"
    if instance.startswith("capture_delay_"):
        return "SRAM capture delay buffers"
    if instance.startswith("sram_clock_"):
        return "SRAM clock buffers"
    if instance.startswith("pool_clock_"):
        return "spare clock buffers"
    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in BUFFERS):
        return "other buffers and inverters"
    return "other logic"


def unit_of(instance):
    parts = instance.split(".")
    if SLICE.match(instance):
        return ".".join(parts[:2])
    if len(parts) == 1:
        return "(top level)"
    return parts[0]


def parse_row(path, line_number, line):
    fields = line.rstrip("\r\n").split("\t")
    if len(fields) != len(HEADER):
        raise TableError("%s:%d: row has %d fields, expected %d" % (path, line_number, len(fields), len(HEADER)))
    if not fields[0]:
        raise TableError("%s:%d: empty instance name" % (path, line_number))
    if not fields[1]:
        raise TableError("%s:%d: empty cell name" % (path, line_number))

    # Parse the four power columns
    # float() alone would also take nan, inf, 1_0 and padded text.
    values = []
    for column, text in zip(HEADER[2:], fields[2:]):
        value = float(text) if NUMBER.fullmatch(text) else math.nan
        if not math.isfinite(value):
            raise TableError("%s:%d: %s %r is not a finite number" % (path, line_number, column, text))
        values.append(value)
    return fields[0], fields[1], values


def check_sum(path, label, column, part, whole):
    if not math.isclose(part, whole, rel_tol=TOLERANCE):
        raise TableError("%s: %s %s sum to %.12g W, total is %.12g W" % (path, label, column, part, whole))


def summarize(path):
    """Return the instance count, the group sums, the total and the flip-flop sums by unit of one table."""
    print("power_groups: reading %s" % path, flush=True)
    columns = [[] for _ in HEADER[2:]]
    group_columns = {group: [[] for _ in HEADER[2:]] for group in GROUPS}
    unit_totals = {}
    seen = {}
    line_number = 0

    # Read and check every row
    try:
        with open(path, "rb") as handle:
            for line_number, raw in enumerate(handle, 1):
                line = raw.decode("utf-8")
                if line_number == 1:
                    if line.rstrip("\r\n").split("\t") != HEADER:
                        raise TableError("%s:1: header differs from '%s'" % (path, " ".join(HEADER)))
                    continue
                instance, cell, values = parse_row(path, line_number, line)
                if instance in seen:
                    raise TableError("%s:%d: duplicate instance %s, first on line %d"
                                     % (path, line_number, instance, seen[instance]))
                seen[instance] = line_number

                name = instance.replace("\\", "")
                group = group_of(name, cell)
                for column, value in enumerate(values):
                    columns[column].append(value)
                    group_columns[group][column].append(value)
                if group == "flip-flops":
                    unit_totals.setdefault(unit_of(name), []).append(values[3])

                if len(seen) % 100000 == 0:
                    print("power_groups: %d rows read" % len(seen), flush=True)
    except OSError as error:
        raise TableError("%s: cannot open (%s)" % (path, error.strerror or error))
    except UnicodeDecodeError:
        raise TableError("%s:%d: not UTF-8 text" % (path, line_number))

    # Check for missing rows
    if line_number == 0:
        raise TableError("%s:1: empty file, no header" % path)
    if not group_columns["SRAMs"][0]:
        raise TableError("%s:%d: no SRAM rows in the table" % (path, line_number))
    if not group_columns["flip-flops"][0]:
        raise TableError("%s:%d: no flip-flop rows in the table" % (path, line_number))
    instances = len(seen)
    print("power_groups: %d instances" % instances, flush=True)

    # Sum the groups and check them against the total
    total = [math.fsum(values) for values in columns]
    groups = {}
    for group, values in group_columns.items():
        groups[group] = (len(values[0]), [math.fsum(column) for column in values])
    if sum(count for count, _ in groups.values()) != instances:
        raise TableError("%s: group cell counts do not add up to %d instances" % (path, instances))
    for column, name in enumerate(HEADER[2:]):
        check_sum(path, "groups", name, math.fsum(sums[column] for _, sums in groups.values()), total[column])

    # Sum the flip-flops by unit
    units = {unit: (len(values), math.fsum(values)) for unit, values in unit_totals.items()}
    flop_count, flop_sums = groups["flip-flops"]
    if sum(count for count, _ in units.values()) != flop_count:
        raise TableError("%s: unit counts do not add up to %d flip-flops" % (path, flop_count))
    check_sum(path, "flip-flop units", "total_w", math.fsum(power for _, power in units.values()), flop_sums[3])
    print("power_groups: group and unit sums match the total within %g" % TOLERANCE, flush=True)
    return instances, groups, total, units


def milliwatts(watts, digits=3):
    return "%.*f" % (digits, watts * 1e3)


def percent(part, whole, digits=1):
    return "%.*f" % (digits, 100.0 * part / whole) if whole else "-"


def group_rows(instances, groups, total, power_digits=3, share_digits=1):
    rows = []
    for group, (count, sums) in [(group, groups[group]) for group in GROUPS] + [("total", (instances, total))]:
        rows.append([group, str(count)] + [milliwatts(value, power_digits) for value in sums]
                    + [percent(sums[3], total[3], share_digits)])
    return rows


def print_table(headings, rows):
    widths = [max(len(row[column]) for row in [headings] + rows) for column in range(len(headings))]
    for row in [headings] + rows:
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        print("  ".join(cells).rstrip())
    print()


def write_rst(path, headings, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headings] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + text for text in row[1:])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="split the power of a sign-off instances.tsv into cell groups")
    parser.add_argument("table", help="instances.tsv of the power check")
    parser.add_argument("--tsv", metavar="FILE", help="write the group table as TSV")
    parser.add_argument("--rst", metavar="FILE", help="write the group table as a reStructuredText list-table")
    parser.add_argument("--compare", metavar="OTHER", help="earlier instances.tsv to compare against (before)")
    args = parser.parse_args()

    try:
        instances, groups, total, units = summarize(args.table)
        if args.compare:
            before = summarize(args.compare)
    except TableError as error:
        print("power_groups: FAIL, %s" % error, file=sys.stderr)
        return 1

    # Print the group table
    headings = ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    rows = group_rows(instances, groups, total)
    print()
    print("Power by group, %s" % args.table)
    print()
    print_table(headings, rows)

    # Print the flip-flops by unit
    flop_power = groups["flip-flops"][1][3]
    unit_rows = []
    for unit, (count, power) in sorted(units.items(), key=lambda item: (-item[1][1], item[0])):
        unit_rows.append([unit, str(count), milliwatts(power), percent(power, flop_power)])
    print("Flip-flops by unit")
    print()
    print_table(["unit", "flip-flops", "total mW", "share %"], unit_rows)

    # Print before, after and difference
    if args.compare:
        before_instances, before_groups, before_total, _ = before
        compare_rows = []
        for group in GROUPS + ["total"]:
            if group == "total":
                old_count, old_power = before_instances, before_total[3]
                new_count, new_power = instances, total[3]
            else:
                old_count, old_power = before_groups[group][0], before_groups[group][1][3]
                new_count, new_power = groups[group][0], groups[group][1][3]
            compare_rows.append([group, str(old_count), str(new_count), milliwatts(old_power), milliwatts(new_power),
                                 "%+.3f" % ((new_power - old_power) * 1e3), percent(new_power - old_power, old_power)])
        print("Total power by group, before %s, after %s" % (args.compare, args.table))
        print()
        print_table(["group", "cells before", "cells after", "before mW", "after mW", "difference mW", "change %"],
                    compare_rows)

    # Write the group table files
    try:
        if args.tsv:
            print("power_groups: writing %s" % args.tsv, flush=True)
            with open(args.tsv, "w") as handle:
                handle.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct\n")
                for row in group_rows(instances, groups, total, power_digits=6, share_digits=4):
                    handle.write("\t".join(row) + "\n")
        if args.rst:
            print("power_groups: writing %s" % args.rst, flush=True)
            write_rst(args.rst, ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                                 "Share (%)"], rows)
    except OSError as error:
        print("power_groups: FAIL, %s: cannot write (%s)" % (error.filename, error.strerror), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
