"""Move the first signal pin of an abstract under the block's obstruction or onto the next pin."""

import argparse
import re
import sys

RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def signal_pins(text):
    """Yield the name and the first rectangle's match offsets of each signal pin."""
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        rect = RECT.search(pin.group(2))
        if rect:
            offset = pin.start(2)
            yield pin.group(1), offset + rect.start(), offset + rect.end(), [float(value) for value in rect.groups()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("--to", choices=["middle", "neighbour"], required=True,
                        help="the middle of the block, or the next signal pin's place")
    parser.add_argument("--out", required=True, help="the abstract with one pin moved")
    args = parser.parse_args()
    text = open(args.lef).read()

    pins = list(signal_pins(text))
    if len(pins) < 2:
        sys.exit("move_pin: the abstract has fewer than two signal pins with a rectangle")
    name, start, end, (x1, y1, x2, y2) = pins[0]

    # Pick the new lower left corner
    if args.to == "middle":
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
        if not size:
            sys.exit("move_pin: the abstract gives no SIZE")
        new_x, new_y = float(size.group(1)) / 2, float(size.group(2)) / 2
    else:
        new_x, new_y = pins[1][3][0], pins[1][3][1]

    moved = "RECT %.3f %.3f %.3f %.3f ;" % (new_x, new_y, new_x + x2 - x1, new_y + y2 - y1)
    open(args.out, "w").write(text[:start] + moved + text[end:])
    print(f"move_pin: pin {name} moved from {x1:.3f} {y1:.3f} to {new_x:.3f} {new_y:.3f} ({args.to})")


if __name__ == "__main__":
    main()
