"""Timing model with one arc shifted."""

import argparse
import re
import sys


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0 and index > start:
            return index
    sys.exit(f"shift_arc: group at line {start + 1} never closes")


def shift_values(line, shift):
    def shifted(match):
        numbers = [f"{float(value) + shift:.5f}" for value in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"([-0-9.eE+,]+)"', shifted, line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True, help="such as setup_rising or rising_edge")
    parser.add_argument("--shift-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.liberty).read().split("\n")
    starts = [index for index, line in enumerate(lines) if re.match(r'\s*pin\s*\(\s*"?%s"?\s*\)' % re.escape(args.pin), line)]
    if len(starts) != 1:
        sys.exit(f"shift_arc: {args.liberty} has {len(starts)} pins named {args.pin}")
    pin_end = group_end(lines, starts[0])

    # Shift every table of the matching timing groups of this pin
    tables = 0
    index = starts[0]
    while index < pin_end:
        if re.match(r"\s*timing\s*\(\s*\)", lines[index]):
            end = group_end(lines, index)
            kinds = [line for line in lines[index:end] if re.match(r"\s*timing_type\s*:\s*%s\s*;" % args.timing_type, line)]
            if kinds:
                inside = False
                for row in range(index, end):
                    if "values" in lines[row]:
                        inside = True
                        tables += 1
                    if inside:
                        lines[row] = shift_values(lines[row], args.shift_ns)
                        inside = ");" not in lines[row]
            index = end
        index += 1
    if not tables:
        sys.exit(f"shift_arc: pin {args.pin} has no {args.timing_type} table")

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"shift_arc: {args.out}: {tables} {args.timing_type} tables of {args.pin} shifted by {args.shift_ns * 1000:+.0f} ps")


if __name__ == "__main__":
    main()
