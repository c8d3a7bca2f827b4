#!/usr/bin/env python3
# Pin table of the abstract

import argparse
import re
import sys

INTERFACES = [
    ("clock and reset", re.compile(r"^(clk|rst_n)$")),
    ("ingest stream", re.compile(r"^s_axis_")),
    ("event stream", re.compile(r"^m_axis_")),
    ("SRAM BIST", re.compile(r"^bist_")),
    ("scan", re.compile(r"^scan_")),
]

parser = argparse.ArgumentParser(description="print the abstract's signal pins by interface as a table")
parser.add_argument("lef")
args = parser.parse_args()

# Read the outline and every signal pin's shapes
text = open(args.lef).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit("pin_table: %s has no SIZE" % args.lef)
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    name, body = match.group(1), match.group(2)
    if re.search(r"USE\s+(POWER|GROUND)", body):
        continue
    shapes = []
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if found:
            shapes.append((layer, *map(float, found.groups())))
    if not shapes:
        sys.exit("pin_table: pin %s has no shape" % name)
    pins[name] = shapes
print("pin_table: %d signal pins on a %.2f x %.2f um outline" % (len(pins), width, height), file=sys.stderr)


# Find the edge that a shape touches and its position along that edge
def edge_of(x1, y1, x2, y2):
    if y1 <= 0.0:
        return "south", (x1 + x2) / 2
    if y2 >= height:
        return "north", (x1 + x2) / 2
    if x1 <= 0.0:
        return "west", (y1 + y2) / 2
    if x2 >= width:
        return "east", (y1 + y2) / 2
    return None, None


# Group the pins by interface and edge
rows = {}
for name, shapes in pins.items():
    base = name.split("[")[0]
    interface = next((label for label, pattern in INTERFACES if pattern.match(base)), None)
    if interface is None:
        sys.exit("pin_table: pin %s belongs to no interface" % name)
    for layer, x1, y1, x2, y2 in shapes:
        edge, position = edge_of(x1, y1, x2, y2)
        if edge is None:
            sys.exit("pin_table: pin %s has a shape off the edge" % name)
        row = rows.setdefault((interface, edge), {"pins": set(), "layers": set(), "low": position, "high": position})
        row["pins"].add(name)
        row["layers"].add(layer)
        row["low"] = min(row["low"], position)
        row["high"] = max(row["high"], position)

# Print the table in reStructuredText
print(".. list-table::")
print("   :header-rows: 1")
print("   :widths: 24 12 10 22 32")
print()
for cells in (["interface", "edge", "pins", "layers", "position along the edge (um)"],):
    print("   * - " + "\n     - ".join(cells))
order = [label for label, _ in INTERFACES]
for (interface, edge), row in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
    cells = [interface, edge, "{:,}".format(len(row["pins"])), ", ".join(sorted(row["layers"])),
             "%.2f to %.2f" % (row["low"], row["high"])]
    print("   * - " + "\n     - ".join(cells))
