#!/usr/bin/env python3
"""Mutant proofs at a unit's ports"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "mutants")
MACRO = re.compile(r"^(.*)\.([AB])_(CLK|MEN|WEN|REN|ADDR|DIN|DLY|DOUT|BM|BIST_CLK|BIST_EN|BIST_MEN|BIST_WEN|"
                   r"BIST_REN|BIST_ADDR|BIST_DIN|BIST_BM)$")
PINS = {"men": "MEN", "wen": "WEN", "ren": "REN", "bist_en": "BIST_EN", "bist_men": "BIST_MEN",
        "bist_wen": "BIST_WEN", "bist_ren": "BIST_REN", "addr": "ADDR", "bist_addr": "BIST_ADDR",
        "din": "DIN", "bm": "BM", "bist_din": "BIST_DIN", "bist_bm": "BIST_BM"}


PRINTING = threading.Lock()


def log(message):
    with PRINTING:
        print("mutant-proofs: %s" % message, flush=True)


def run(command, log_path, **options):
    with open(log_path, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    return result.returncode


def rtl_files(design, folder):
    names = json.load(open(os.path.join(ROOT, design)))["files"]
    return [os.path.join(folder, name[4:]) for name in names if name.startswith("rtl/")]


def netlist(proof, rtl, work, role):
    """Flat netlist of the unit, its clock gates turned into enables and its SRAMs cut out."""
    files = rtl_files(proof["design"], rtl) + [os.path.join(HERE, name) for name in proof.get("context", [])]
    values = dict(proof.get("parameters", {}))
    if role == "mutant":
        values.update(proof.get("mutant_parameters", {}))
    parameters = " ".join("-G %s=%s" % item for item in sorted(values.items()))
    raw = os.path.join(work, role + "_raw.json")
    script = os.path.join(work, role + ".ys")
    with open(script, "w") as handle:
        handle.write("read_verilog -sv -lib %s\n" % os.path.join(HERE, "cells.v"))
        hierarchy = " --best-effort-hierarchy" if proof.get("cut") else ""
        handle.write("read_slang --top %s %s --ignore-assertions --ignore-timing --single-unit%s %s\n"
                     % (proof["unit"], parameters, hierarchy, " ".join(files)))
        handle.write("hierarchy -top %s\nproc\n" % proof["unit"])
        if proof.get("cut"):
            cut = " ".join(name + "$*" for name in proof["cut"])
            handle.write("write_json %s\nblackbox %s\n" % (os.path.join(work, role + "_modules.json"), cut))
        handle.write("flatten\nmemory_collect\nmemory_map\n")
        handle.write("expose -evert t:RM_IHPSG13_*\n")
        if proof.get("cut"):
            handle.write("write_json %s\nexpose -evert %s\n"
                         % (os.path.join(work, role + "_cut.json"), " ".join("t:" + name + "$*" for name in proof["cut"])))
        if "lemmas" in proof:
            handle.write("write_json %s\nexpose -dff\n" % os.path.join(work, role + "_design_ports.json"))
        if proof.get("expose"):
            handle.write("expose %s\n" % " ".join("w:" + name for name in proof["expose"]))
        handle.write("opt_clean\n")
        handle.write("write_json %s\n" % raw)
    if run(["yosys", "-q", script], os.path.join(work, role + "_yosys.log")) != 0:
        raise RuntimeError("synthesis of the %s unit failed, see %s_yosys.log" % (role, role))
    if proof.get("cut"):
        check_combinational(proof["cut"], os.path.join(work, role + "_modules.json"))
    out = os.path.join(work, role + ".json")
    if run([sys.executable, os.path.join(HERE, "ungate.py"), raw, out, "--rename", role],
           os.path.join(work, role + "_ungate.log")) != 0:
        raise RuntimeError("clock gates of the %s unit: %s" % (role, open(os.path.join(work, role + "_ungate.log")).read()))
    return json.load(open(out))["modules"][role]["ports"]


def check_combinational(names, path):
    """Refuse to cut a module that holds state, since the cut models it as a function."""
    modules = json.load(open(path))["modules"]
    cut = [name for name in modules if name.split("$")[0] in names]
    if not cut:
        raise RuntimeError("no module to cut matches %s" % " ".join(names))
    pending = list(cut)
    while pending:
        name = pending.pop()
        for label, cell in modules[name]["cells"].items():
            kind = cell["type"]
            if kind in modules:
                pending.append(kind)
            elif re.search(r"dff|dlatch|sr$|mem|sg13g2_|RM_IHPSG13", kind):
                raise RuntimeError("cut module %s holds %s (%s)" % (name, label, kind))


def cut_cells(path, names):
    """Ports of each cut cell, as (port, direction, width) from the cell's side."""
    module = [module for module in json.load(open(path))["modules"].values() if module["attributes"].get("top")][0]
    cells = {}
    for label, cell in module["cells"].items():
        if cell["type"].split("$")[0] in names:
            cells[label] = [(pin, cell["port_directions"][pin], len(bits)) for pin, bits in sorted(cell["connections"].items())]
    return cells


def pair_module(ports, lemmas=None, registers=(), cells=None, any_start=False):
    """Both designs side by side on shared inputs, every SRAM port and cut cell modelled once."""
    macros = {}
    plain = []
    cut_ports = {}
    for label, pins in (cells or {}).items():
        for pin, direction, width in pins:
            cut_ports[label + "." + pin] = (label, pin, direction, width)
    for name, port in ports.items():
        match = MACRO.match(name)
        if match:
            macros.setdefault((match.group(1), match.group(2)), {})[match.group(3)] = (name, len(port["bits"]))
        elif name not in cut_ports:
            plain.append((name, port["direction"], len(port["bits"])))
    missing = sorted(set(cut_ports) - set(ports))
    if missing:
        raise RuntimeError("cut ports missing from the unit: %s" % " ".join(missing[:4]))

    declarations = []
    for name, direction, width in plain:
        bits = "[%d:0] " % (width - 1) if width > 1 else ""
        if direction == "output":
            declarations.append("%s logic %s%s_gold" % (direction, bits, wire(name)))
            declarations.append("%s logic %s%s_mutant" % (direction, bits, wire(name)))
        else:
            declarations.append("input logic %s%s" % (bits, wire(name)))
    for condition in lemmas or {}:
        declarations.append("input logic %s" % condition)
    declarations.append("input logic power_up")
    lines = ["module pair (", "  " + ",\n  ".join(declarations), ");", ""]

    # Start both designs in the same state, whatever it is
    if any_start:
        lines.append("  always @* begin")
        lines.append("    if (power_up) begin")
        for name, direction, width in plain:
            if name in registers:
                lines.append("      assume (%s_gold == %s_mutant);" % (wire(name), wire(name)))
        lines.append("    end")
        lines.append("  end\n")

    # Each group of registers holds the same value in both designs while its condition is high
    for condition, patterns in (lemmas or {}).items():
        matched = []
        for pattern in patterns:
            found = [(name, width) for name, direction, width in plain
                     if name in registers and re.search(pattern, name)]
            if not found:
                raise RuntimeError("lemma %s: no register matches %s" % (condition, pattern))
            matched += [item for item in found if item not in matched]
        lines.append("  always @* begin")
        lines.append("    if (%s) begin" % condition)
        for name, width in matched:
            lines.append("      assert (%s_gold == %s_mutant);" % (wire(name), wire(name)))
        lines.append("    end")
        lines.append("  end\n")

    for role in ("gold", "mutant"):
        for (prefix, side), pins in sorted(macros.items()):
            for pin, (name, width) in sorted(pins.items()):
                bits = "[%d:0] " % (width - 1) if width > 1 else ""
                lines.append("  logic %s%s_%s;" % (bits, wire(name), role))
    lines.append("")

    for role in ("gold", "mutant"):
        for name, (label, pin, direction, width) in sorted(cut_ports.items()):
            bits = "[%d:0] " % (width - 1) if width > 1 else ""
            lines.append("  logic %s%s_%s;" % (bits, wire(name), role))
    lines.append("")

    for role in ("gold", "mutant"):
        connections = []
        for name, direction, width in plain:
            local = wire(name) + "_" + role if direction == "output" else wire(name)
            connections.append(".\\%s (%s)" % (name, local))
        for (prefix, side), pins in sorted(macros.items()):
            for pin, (name, width) in sorted(pins.items()):
                connections.append(".\\%s (%s_%s)" % (name, wire(name), role))
        for name in sorted(cut_ports):
            connections.append(".\\%s (%s_%s)" % (name, wire(name), role))
        lines.append("  %s u_%s (\n    %s);\n" % (role, role, ",\n    ".join(connections)))

    for (prefix, side), pins in sorted(macros.items()):
        width = pins["DOUT"][1]
        label = wire(prefix + "." + side)
        connections = [".clk(clk)", ".word(%s_word)" % label]
        for role in ("gold", "mutant"):
            for local, pin in PINS.items():
                connections.append(".%s_%s(%s_%s)" % (role, local, wire(pins[pin][0]), role))
            connections.append(".%s_dout(%s_%s)" % (role, wire(pins["DOUT"][0]), role))
        lines.append("  logic [%d:0] %s_word;" % (width - 1, label))
        lines.append("  macro_port_pair #(.WIDTH(%d)) u_%s (\n    %s);\n" % (width, label, ",\n    ".join(connections)))
    # Each cut cell gives both designs one free result, shared while their operands agree
    for label, pins in sorted((cells or {}).items()):
        operands = [label + "." + pin for pin, direction, width in pins if direction == "input"]
        results = [label + "." + pin for pin, direction, width in pins if direction == "output"]
        operand_width = sum(width for pin, direction, width in pins if direction == "input")
        result_width = sum(width for pin, direction, width in pins if direction == "output")
        connections = [".%s_%s({%s})" % (role, side, ", ".join("%s_%s" % (wire(name), role) for name in group))
                       for side, group in (("operands", operands), ("results", results)) for role in ("gold", "mutant")]
        lines.append("  function_pair #(.OPERANDS(%d), .RESULTS(%d)) u_%s (\n    %s);\n"
                     % (operand_width, result_width, wire(label), ",\n    ".join(connections)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(macros)


def wire(name):
    return re.sub(r"\W", "_", name)


def miter(proof, work, harness_parameters):
    aig = os.path.join(work, "miter.aig")
    script = os.path.join(work, "miter.ys")
    parameters = " ".join("-set %s %s" % item for item in sorted(harness_parameters.items()))
    with open(script, "w") as handle:
        handle.write("read_json %s\nread_json %s\n" % (os.path.join(work, "gold.json"), os.path.join(work, "mutant.json")))
        handle.write("read_verilog -formal -sv %s %s %s %s\n" % (
            os.path.join(work, "pair.sv"), os.path.join(HERE, "macro_pair.sv"), os.path.join(HERE, "function_pair.sv"),
            os.path.join(HERE, proof["harness"])))
        top = os.path.splitext(proof["harness"])[0]
        if parameters:
            handle.write("chparam %s %s\n" % (parameters, top))
        handle.write("prep -top %s\nflatten\nmemory_map\nopt -fast\nasync2sync\nsetundef -undriven -anyseq\n" % top)
        handle.write("techmap\nopt -fast\ndffunmap\naigmap\n")
        # Leave the units' registers uninitialized where the harness starts them in any state
        if not proof.get("any_start"):
            handle.write("setundef -init -zero\n")
        handle.write("opt_clean\n")
        handle.write("write_aiger -zinit -map %s %s\n" % (os.path.join(work, "miter.aim"), aig))
    if run(["yosys", "-q", script], os.path.join(work, "miter_yosys.log")) != 0:
        raise RuntimeError("miter failed, see miter_yosys.log")
    return aig


def solve(aig, work, seconds):
    """Every assertion as one output, the registers that both designs share merged, then PDR."""
    reduced = os.path.join(work, "reduced.aig")
    commands = ("read_aiger %s; fold; orpos; strash; scorr; dc2; print_stats; write_aiger -s %s; "
                "bmc3 -F 30 -T 20; print_status" % (aig, reduced))
    log_path = os.path.join(work, "abc.log")
    run(["yosys-abc", "-c", commands], log_path)
    text = open(log_path, errors="replace").read()

    # Search a short trace first, then prove what it did not refute
    if not re.search(r"asserted in frame|Status = 0\b", text):
        run(["yosys-abc", "-c", "read_aiger %s; pdr -T %d; print_status" % (reduced, seconds)], log_path + ".pdr")
        text += open(log_path + ".pdr", errors="replace").read()
    stats = re.findall(r"lat =\s*(\d+)\s+and =\s*(\d+)", text)
    size = "%s registers and %s gates left" % stats[-1] if stats else "size unknown"

    # Outputs that the correspondence tied to 0 are proved
    outputs = []
    if os.path.exists(reduced):
        lines = open(reduced, "rb").read().split(b"\n")
        header = lines[0].split()
        if header[:1] == [b"aig"] and len(header) >= 6:
            latches = int(header[3])
            outputs = lines[1 + latches:1 + latches + int(header[4])]
    if outputs and all(line.strip() == b"0" for line in outputs):
        return "proved", size
    if "Property proved" in text:
        return "proved", size
    frame = re.search(r"asserted in frame (\d+)", text)
    if frame or re.search(r"Property DISPROVED|Status = 0\b", text):
        return "disproved" + (" in frame %s" % frame.group(1) if frame else ""), size
    return "undecided", size


def prove(proof, work, patch, seconds):
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)

    # Build the gold unit and the unit with the patch applied to a copy of the RTL
    netlist(proof, os.path.join(ROOT, "rtl"), work, "gold")
    copy = os.path.join(work, "src")
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    if run(["patch", "-s", "-p1", "-d", copy, "-i", os.path.join(HERE, patch)], os.path.join(work, "patch.log")) != 0:
        raise RuntimeError("patch %s does not apply: %s" % (patch, open(os.path.join(work, "patch.log")).read()))
    gold_ports = json.load(open(os.path.join(work, "gold.json")))["modules"]["gold"]["ports"]
    mutant_ports = netlist(proof, os.path.join(copy, "rtl"), work, "mutant")
    if sorted(gold_ports) != sorted(mutant_ports):
        raise RuntimeError("the mutant's ports differ from the unit's")

    # Pair them, then prove the harness's assertions
    registers = set()
    if "lemmas" in proof:
        design_ports = json.load(open(os.path.join(work, "gold_design_ports.json")))["modules"][proof["unit"]]["ports"]
        registers = {name for name in gold_ports if name not in design_ports and not MACRO.match(name)}
    cells = cut_cells(os.path.join(work, "gold_cut.json"), proof["cut"]) if proof.get("cut") else None
    if cells is not None and cells != cut_cells(os.path.join(work, "mutant_cut.json"), proof["cut"]):
        raise RuntimeError("the mutant's cut cells differ from the unit's")
    if proof.get("any_start") and "lemmas" not in proof:
        raise RuntimeError("a start in any state needs the registers exposed, which lemmas do")
    text, macros = pair_module(gold_ports, proof.get("lemmas"), registers, cells, proof.get("any_start", False))
    with open(os.path.join(work, "pair.sv"), "w") as handle:
        handle.write(text)
    verdict, detail = solve(miter(proof, work, proof.get("harness_parameters", {})), work, seconds)
    cut = ", %d cells cut" % len(cells) if cells else ""
    return verdict, "%d SRAM ports modelled%s, %s" % (macros, cut, detail)


def attempt(proof, options):
    patch = proof["visible"] if options.selftest else proof["patch"]
    work = os.path.join(options.out, ("selftest-" if options.selftest else "") + proof["name"])
    log("%s: %s, %s" % (proof["name"], proof["unit"], patch))
    began = time.time()
    try:
        verdict, detail = prove(proof, work, patch, options.seconds)
    except RuntimeError as error:
        verdict, detail = "error", str(error)
    return verdict, detail, time.time() - began


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--out", default="build/mutant-proofs", help="work folder")
    parser.add_argument("--selftest", action="store_true", help="run each harness on its visible mutant")
    parser.add_argument("--seconds", type=int, default=300, help="time limit of one proof")
    parser.add_argument("--jobs", type=int, default=1, help="proofs run at once, each on one core")
    options = parser.parse_args()

    proofs = json.load(open(os.path.join(HERE, "proofs.json")))
    chosen = [proof for proof in proofs if not options.names or proof["name"] in options.names]
    if not chosen:
        log("no proof named %s" % " ".join(options.names))
        return 2
    expected = "disproved" if options.selftest else "proved"
    failures = 0
    opened = 0
    start = time.time()

    # Start the proofs in the listed order, which puts the longest first
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = {pool.submit(attempt, proof, options): proof for proof in chosen}
        for future in concurrent.futures.as_completed(futures):
            proof = futures[future]
            verdict, detail, seconds = future.result()
            # A listed miss stays open while it ends as listed, and fails once it is proved
            listed = proof.get("open") if not options.selftest else None
            if listed:
                passed = verdict == listed["verdict"]
                outcome = "open, as listed: %s" % listed["reason"] if passed else \
                    "FAIL, listed as %s: %s" % (listed["verdict"], "drop its open entry" if verdict == "proved" else verdict)
                opened += passed
            else:
                passed = verdict.startswith(expected)
                outcome = "pass" if passed else "FAIL"
            failures += not passed
            log("%s: %s (%s), %.1f s: %s" % (proof["name"], verdict, detail, seconds, outcome))
    log("%.1f s in all" % (time.time() - start))
    print("%d passed, %d open, %d failed" % (len(chosen) - failures - opened, opened, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
