"""Timing model against flat timing."""

import argparse
import sys

CHECKS = ("setup", "hold")


def fail(message):
    print(f"compare_models: FAIL, {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path} line {number} is not 'port setup hold'")
        port, *values = fields
        if port in slacks:
            fail(f"{path} lists {port} twice")
        try:
            slacks[port] = [None if value == "none" else float(value) for value in values]
        except ValueError:
            fail(f"{path} line {number} holds a slack that is not a number")
    if not slacks:
        fail(f"{path} lists no port")
    return slacks


def compare_corner(corner, model_path, flat_path, tolerance):
    model = read_slacks(model_path)
    flat = read_slacks(flat_path)
    rows = []
    misses = []

    # Fail every port that only one top has
    for port in sorted(set(model) ^ set(flat)):
        misses.append(f"{corner}: port {port} is in {'the model top' if port in model else 'the flat top'} only")

    for index, check in enumerate(CHECKS):
        pairs = []
        for port in sorted(set(model) & set(flat)):
            model_slack = model[port][index]
            flat_slack = flat[port][index]
            if model_slack is None and flat_slack is None:
                continue
            if model_slack is None or flat_slack is None:
                timed = "flat" if model_slack is None else "model"
                misses.append(f"{corner} {check}: {port} has a path in the {timed} top only")
                continue
            pairs.append((port, model_slack, flat_slack, model_slack - flat_slack))
        if not pairs:
            misses.append(f"{corner} {check}: no port path is timed in both tops")
            continue

        # Find the worst slack of each top and the widest difference
        worst_model = min(pairs, key=lambda pair: pair[1])
        worst_flat = min(pairs, key=lambda pair: pair[2])
        widest = max(pairs, key=lambda pair: abs(pair[3]))
        over = [pair for pair in pairs if abs(pair[3]) > tolerance]
        for port, model_slack, flat_slack, difference in sorted(over, key=lambda pair: -abs(pair[3])):
            misses.append(f"{corner} {check}: {port} model {model_slack:.4f} ns, flat {flat_slack:.4f} ns, "
                          f"difference {difference * 1000:+.1f} ps")
        rows.append({
            "corner": corner, "check": check, "ports": len(pairs),
            "model": f"{worst_model[1]:.3f} ({worst_model[0]})",
            "flat": f"{worst_flat[2]:.3f} ({worst_flat[0]})",
            "widest": f"{widest[3] * 1000:+.1f} ({widest[0]})",
            "over": len(over),
        })
    return rows, misses


def write_table(rows, tolerance, sources, out):
    headers = {"corner": "corner", "check": "check", "ports": "ports",
               "model": "worst slack, model top (ns)", "flat": "worst slack, flat top (ns)",
               "widest": "largest difference (ps)", "over": "over tolerance"}
    widths = {key: max(len(headers[key]), *(len(str(row[key])) for row in rows)) for key in headers}
    rule = "  ".join("=" * widths[key] for key in headers)
    lines = [f"Port slack of the timing model against the flat block, written by scripts/compare_models.py",
             f"Tolerance {tolerance * 1000:.1f} ps on every port path. Difference is model minus flat.", ""]
    lines += [f"{corner}: model {model}, flat {flat}" for corner, model, flat in sources]
    lines += ["", rule, "  ".join(headers[key].ljust(widths[key]) for key in headers).rstrip(), rule]
    lines += ["  ".join(str(row[key]).ljust(widths[key]) for key in headers).rstrip() for row in rows]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "MODEL_SLACKS", "FLAT_SLACKS"),
                        help="slack tables of the model top and the flat top at one corner")
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()
    tolerance = args.tolerance_ps / 1000.0

    rows = []
    misses = []
    for corner, model_path, flat_path in args.corner:
        print(f"compare_models: {corner}: {model_path} against {flat_path}")
        corner_rows, corner_misses = compare_corner(corner, model_path, flat_path, tolerance)
        rows += corner_rows
        misses += corner_misses

    print(write_table(rows, tolerance, args.corner, args.out), end="")
    for miss in misses[:40]:
        print(f"compare_models: {miss}")
    if len(misses) > 40:
        print(f"compare_models: and {len(misses) - 40} more")
    paths = sum(row["ports"] for row in rows)
    if misses:
        count = f"{len(misses)} port path" + ("s" if len(misses) > 1 else "")
        print(f"compare_models: FAIL, {count} over the {args.tolerance_ps:.1f} ps tolerance or timed in one top only")
        sys.exit(1)
    print(f"compare_models: PASS, {paths} port paths within {args.tolerance_ps:.1f} ps")


if __name__ == "__main__":
    main()
