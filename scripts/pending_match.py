"""Open item against the failure of its check."""

import argparse
import re
import sys
from decimal import Decimal

USAGE = """\
A row of signoff/pending is the key, two spaces and the reason. For
check-models the reason opens with "<corner>-corner <check> of <port>:" and
its first figure in picoseconds, written with one decimal (39.1 ps), is the
largest difference that stays open. If the reason says "more pessimistic",
the model slack must be the smaller one, and if it says "more optimistic",
the larger one.

The item is open when the log ends with the comparison's FAIL line, the
report holds the setup and hold rows of the slow and fast corners and agrees
with the log, exactly one port path is over the tolerance, it is the listed
one, and its difference is at most the listed figure. Anything else fails,
with the reason on the last line. Exit status 0 is open, any other failed.
"""

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
PREFIX = "compare_models: "


class Failed(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Failed(f"can't read the {what} {path}: {error.strerror}")


def read_row(key, pending):
    rows = [line for line in read_lines(pending, "list") if line.split()[:1] == [key]]
    if not rows:
        raise Failed(f"{pending} has no row {key}")
    if len(rows) > 1:
        raise Failed(f"{pending} lists {key} {len(rows)} times")
    match = re.match(r"(\S+)  (\S.*)$", rows[0])
    if not match:
        raise Failed(f"the row {key} is not the key, two spaces and the reason")
    return match.group(2)


# Read the listed path of a model check row
def read_model_row(key, reason):
    match = re.match(r"(\w+)-corner (\w+) of (\S+): ", reason)
    if not match:
        raise Failed(f"the reason of {key} does not open with '<corner>-corner <check> of <port>: '")
    corner, check, port = match.groups()
    if check not in CHECKS:
        raise Failed(f"the row {key} names the check {check}, not setup or hold")
    figure = re.search(r"(\d+(?:\.\d+)?) ps\b", reason)
    if not figure:
        raise Failed(f"the reason of {key} gives no figure in ps")
    if not re.fullmatch(r"\d+\.\d", figure.group(1)):
        raise Failed(f"the figure {figure.group(1)} ps of {key} is not written with one decimal")
    sign = 0
    if "more pessimistic" in reason:
        sign = -1
    elif "more optimistic" in reason:
        sign = 1
    return {"corner": corner, "check": check, "port": port, "figure": Decimal(figure.group(1)), "sign": sign}


# Split the comparison's lines from the log
def read_model_log(path):
    lines = read_lines(path, "log")
    starts = []
    paths = []
    others = []
    verdict = None
    trailer = []
    for line in lines:
        if verdict is not None:
            trailer.append(line)
            continue
        if not line.startswith(PREFIX):
            continue
        text = line[len(PREFIX):]
        start = re.fullmatch(r"(\w+): (\S+) against (\S+)", text)
        difference = re.fullmatch(r"(\w+) (\w+): (\S+) model (-?\d+\.\d+) ns, flat (-?\d+\.\d+) ns, "
                                  r"difference ([+-]\d+\.\d) ps", text)
        if text.startswith(("FAIL", "PASS")):
            verdict = text
        elif start:
            starts.append(start.group(1))
        elif difference:
            corner, check, port, _, _, figure = difference.groups()
            paths.append({"corner": corner, "check": check, "port": port, "difference": Decimal(figure)})
        else:
            others.append(text)

    # Let only make's own error lines follow the verdict
    if verdict is None:
        last = next((line for line in reversed(lines) if line.strip()), "nothing")
        raise Failed(f"the log {path} has no verdict of the comparison, it ends with: {last}")
    for line in trailer:
        if line.strip() and not re.match(r"make(\[\d+\])?: \*\*\* ", line):
            raise Failed(f"the log {path} goes on after the verdict: {line}")
    if verdict.startswith("PASS"):
        raise Failed(f"the check passed ({PREFIX}{verdict}), so its row must leave the list")
    count = re.fullmatch(r"FAIL, (\d+) port paths? over the (\d+\.\d) ps tolerance or timed in one top only", verdict)
    if not count:
        raise Failed(f"the comparison failed before it compared: {PREFIX}{verdict}")
    for corner in CORNERS:
        if corner not in starts:
            raise Failed(f"the log {path} shows no {corner} corner")
    return {"paths": paths, "others": others, "count": int(count.group(1)), "tolerance": count.group(2),
            "lines": lines}


# Parse the table by the columns of its rules
def read_model_report(path):
    lines = read_lines(path, "report")
    rules = [number for number, line in enumerate(lines) if re.fullmatch(r"=+(  =+)*", line)]
    if len(rules) != 3:
        raise Failed(f"the report {path} has {len(rules)} table rules, not 3")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    if len(spans) != 7:
        raise Failed(f"the report {path} has {len(spans)} columns, not 7")
    tolerance = next((re.match(r"Tolerance (\d+\.\d) ps", line) for line in lines if line.startswith("Tolerance")), None)
    if not tolerance:
        raise Failed(f"the report {path} states no tolerance")
    rows = {}
    texts = lines[rules[1] + 1:rules[2]]
    for text in texts:
        cells = [text[begin:end + 1].strip() for begin, end in spans[:-1]] + [text[spans[-1][0]:].strip()]
        corner, check, ports, _, _, widest, over = cells
        widest_match = re.fullmatch(r"([+-]\d+\.\d) \((\S+)\)", widest)
        if not (ports.isdigit() and over.isdigit() and widest_match):
            raise Failed(f"the report {path} has a row that does not parse: {text}")
        if (corner, check) in rows:
            raise Failed(f"the report {path} has two {corner} {check} rows")
        rows[corner, check] = {"over": int(over), "widest": Decimal(widest_match.group(1)),
                               "widest_port": widest_match.group(2)}
    for corner in CORNERS:
        for check in CHECKS:
            if (corner, check) not in rows:
                raise Failed(f"the report {path} has no {corner} {check} row")
    return {"rows": rows, "texts": texts, "tolerance": tolerance.group(1)}


def match_models(key, reason, log_path, report_path, say):
    listed = read_model_row(key, reason)
    path_name = f"{listed['corner']} {listed['check']} of {listed['port']}"
    say(f"listed: {path_name}, at most {listed['figure']} ps")
    log = read_model_log(log_path)
    say(f"log: FAIL with {log['count']} counted, differences over {log['tolerance']} ps: {len(log['paths'])}, "
        f"other misses: {len(log['others'])}")
    report = read_model_report(report_path)
    say(f"report: {len(report['rows'])} rows")

    # Hold the report to the table that the same run printed
    if report["tolerance"] != log["tolerance"]:
        raise Failed(f"the report's tolerance {report['tolerance']} ps is not the log's {log['tolerance']} ps")
    for text in report["texts"]:
        if text not in log["lines"]:
            raise Failed(f"the report's row is not in the log, so they come from different runs: {text}")
    over = sum(row["over"] for row in report["rows"].values())
    if over != len(log["paths"]):
        raise Failed(f"the report counts {over} port paths over the tolerance and the log shows {len(log['paths'])}")

    # Require the listed path alone
    if log["others"]:
        raise Failed(f"a miss that the row does not list: {PREFIX}{log['others'][0]}")
    if log["count"] != 1 or len(log["paths"]) != 1:
        names = ", ".join(f"{path['corner']} {path['check']} of {path['port']} ({path['difference']:+} ps)"
                          for path in log["paths"])
        raise Failed(f"{log['count']} port paths fail ({names}), the row lists one")
    found = log["paths"][0]
    found_name = f"{found['corner']} {found['check']} of {found['port']}"
    if found_name != path_name:
        raise Failed(f"the failing path is {found_name} ({found['difference']:+} ps), the row lists {path_name}")
    row = report["rows"][found["corner"], found["check"]]
    if row["widest_port"] != found["port"] or row["widest"] != found["difference"]:
        raise Failed(f"the report's largest {found['corner']} {found['check']} difference is "
                     f"{row['widest']:+} ps on {row['widest_port']}, the log's is {found['difference']:+} ps")

    # Hold the difference to the listed figure and side
    if abs(found["difference"]) > listed["figure"]:
        raise Failed(f"{found_name} differs by {found['difference']:+} ps, more than the listed {listed['figure']} ps")
    if listed["sign"] and listed["sign"] * found["difference"] <= 0:
        side = "pessimistic" if listed["sign"] < 0 else "optimistic"
        raise Failed(f"{found_name} differs by {found['difference']:+} ps, and the row says the model is more {side}")
    return f"{found_name} differs by {found['difference']:+} ps, within the listed {listed['figure']} ps"


MATCHERS = {"check-models": match_models}


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("key", help="key of the row in the list")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--log", required=True, help="output of the failed check")
    parser.add_argument("--report", required=True, help="report that the check wrote")
    args = parser.parse_args()

    def say(text):
        print(f"pending_match: {args.key}: {text}", flush=True)

    try:
        if args.key not in MATCHERS:
            raise Failed(f"no matcher for the key {args.key}, known keys: {', '.join(sorted(MATCHERS))}")
        reason = read_row(args.key, args.pending)
        say(f"row in {args.pending}")
        verdict = MATCHERS[args.key](args.key, reason, args.log, args.report, say)
    except Failed as failure:
        say(f"FAILED, {failure}")
        sys.exit(1)
    say(f"open, {verdict}")


if __name__ == "__main__":
    main()
