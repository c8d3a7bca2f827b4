#!/usr/bin/env python3
"""Testbench file lists, run lists, verdicts and netlist copies"""

import argparse
import glob
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
XCHECK_RUNS = ["+test=xcheck"]


KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]
OUTPUT_PINS = ("Q", "X", "Y", "GCLK", "L_HI", "L_LO")
RESET_STAGE = re.compile(r"\\u_reset\.stage\[\d+\]$")


def sram_folder():
    return os.path.join(KIT, "sg13g2_sram", "verilog")


def description(path):
    with open(path) as handle:
        return json.load(handle)


def design_files(design, rtl_folder):
    files = list(design["files"])
    if rtl_folder:
        files = [os.path.join(rtl_folder, name[4:]) if name.startswith("rtl/") else name for name in files]
    files += sorted(glob.glob(os.path.join(ROOT, "tests", "models", "*.v")))
    files += [os.path.join(sram_folder(), name) for name in SRAM_MODELS]
    return files


def netlist_files(netlist):
    sram = [os.path.join(sram_folder(), name) for name in SRAM_MODELS]
    return [os.path.abspath(netlist)] + CELL_MODELS + sram


def file_list(options):
    design = description(options.design)
    bench = design["bench"]
    defines = ["+define+%s=%s" % item for item in sorted(bench.get("defines", {}).items())]
    if options.netlist:
        files = netlist_files(options.netlist)
    else:
        files = design_files(design, options.rtl)
    lines = ["+define+FUNCTIONAL"] + defines + list(bench["files"]) + files
    missing = [name for name in lines if not name.startswith("+") and not os.path.exists(name)]
    if missing:
        raise SystemExit("bench.py: missing %s" % ", ".join(missing))
    print("\n".join(lines))


def read_cells(text):
    """Driver of every net in a flat netlist, with its pins and their text spans."""
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    drivers = {}
    for match in pattern.finditer(text):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", match.group(3)):
            pins[pin.group(1)] = (pin.group(2), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        cell = {"master": match.group(1), "name": match.group(2), "pins": pins}
        for name in OUTPUT_PINS:
            if name in pins:
                drivers[pins[name][0]] = cell
    return drivers


def is_flop(cell):
    return cell["master"].startswith(("sg13g2_sdf", "sg13g2_df", "RM_IHPSG13"))


def reset_source(net, drivers):
    """Number of inversions from a reset stage to net, or None."""
    inversions = 0
    while not RESET_STAGE.match(net):
        cell = drivers.get(net)
        if cell is None or not re.match(r"sg13g2_(buf|inv|dlygate)", cell["master"]):
            return None
        if cell["master"].startswith("sg13g2_inv"):
            inversions += 1
        net = cell["pins"]["A"][0]
    return inversions


def cut_reset(options):
    """Copy of a netlist whose output flop for a port no longer sees reset."""
    text = open(options.netlist).read()
    drivers = read_cells(text)

    # find the flop behind the port's output buffer
    net = options.port
    cell = drivers.get(net)
    while cell is not None and not is_flop(cell):
        net = cell["pins"]["A"][0]
        cell = drivers.get(net)
    if cell is None:
        raise SystemExit("bench.py: no flop drives %s" % options.port)
    flop = cell

    # search its data cone, nearest gate first, for a pin fed by a reset stage
    queue = [flop["pins"]["D"][0]]
    seen = set(queue)
    while queue:
        gate = drivers.get(queue.pop(0))
        if gate is None or is_flop(gate):
            continue
        for name, (net, start, end) in sorted(gate["pins"].items()):
            if name in OUTPUT_PINS:
                continue
            inversions = reset_source(net, drivers)
            if inversions is not None:
                inactive = "1'b0" if inversions % 2 else "1'b1"
                with open(options.out, "w") as handle:
                    handle.write(text[:start] + inactive + text[end:])
                print("cut reset of %s: pin %s of %s (%s) tied to %s instead of %s" % (
                    flop["name"], name, gate["name"], gate["master"], inactive, net))
                return 0
            if net not in seen:
                seen.add(net)
                queue.append(net)
    raise SystemExit("bench.py: no reset pin found in the data cone of %s" % flop["name"])


def run_list(options):
    if options.set == "xcheck":
        runs = XCHECK_RUNS
    else:
        runs = description(options.design)["bench"]["plusargs"]
    print("\n".join(runs))


def bench_top(options):
    print(description(options.design)["bench"]["top"])


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log_path):
    """Result, first error and figures of one run's log."""
    text = open(log_path, errors="replace").read()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    code_path = log_path[:-4] + ".rc"
    code = open(code_path).read().strip() if os.path.exists(code_path) else "missing"
    failed = [line for line in lines if "BENCH FAIL" in line or "ERROR" in line or "%Error" in line
              or "Assertion failed" in line or "assertion failed" in line.lower()]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not failed and code == "0"
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, flags=re.M))
    first = failed[0] if failed else ("" if passed else (lines[-1] if lines else "no output"))
    return passed, first, figures


def verdict(options):
    failures = 0
    print("%-36s %-6s %s" % ("run", "result", "figures or first error"))
    for path in options.logs:
        name = os.path.basename(path)[:-4]
        passed, first, figures = judge(path)
        note = " ".join("%s=%s" % item for item in sorted(figures.items()) if item[0] != "cycles")
        cycles = figures.get("cycles", "?")
        if passed:
            print("%-36s %-6s %s cycles %s" % (name, "pass", cycles, note))
        else:
            failures += 1
            print("%-36s %-6s %s" % (name, "FAIL", first[:200]))
    print("%d passed, %d failed" % (len(options.logs) - failures, failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="print the simulator's file list")
    files.add_argument("--design", default="design.json", help="design description")
    files.add_argument("--rtl", help="RTL folder other than rtl/")
    files.add_argument("--netlist", help="flat netlist in place of the RTL")
    runs = commands.add_parser("runs", help="print the runs of a set, one per line")
    runs.add_argument("--design", default="design.json", help="design description")
    runs.add_argument("--set", default="sign-off", choices=("sign-off", "xcheck"))
    top = commands.add_parser("top", help="print the bench's top module")
    top.add_argument("--design", default="design.json", help="design description")
    name = commands.add_parser("name", help="print the log name of a run")
    name.add_argument("plusargs", nargs="+")
    judged = commands.add_parser("verdict", help="judge run logs")
    judged.add_argument("logs", nargs="+")
    cut = commands.add_parser("cut-reset", help="write a netlist copy whose flop at a port never resets")
    cut.add_argument("netlist")
    cut.add_argument("out")
    cut.add_argument("--port", default="m_axis_tuser")
    options = parser.parse_args()
    if options.command == "files":
        file_list(options)
    elif options.command == "runs":
        run_list(options)
    elif options.command == "top":
        bench_top(options)
    elif options.command == "name":
        print(run_name(" ".join(options.plusargs)))
    elif options.command == "cut-reset":
        return cut_reset(options)
    else:
        return verdict(options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
