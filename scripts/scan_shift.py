"""Scan shift simulation."""

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_trace

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]
EXTRA_BITS = 64
SPARE = re.compile(r"^spare_\d+_\d+_\d+$")
TIE = re.compile(r"_tie(lo|hi)$")


def spare_used(design, flop):
    """Tells whether an ECO uses a spare flop: its D is on a net that no tie cell drives."""
    net = design.pin_net(flop, "D")
    if net is None:
        return False
    return not any(inst is not None and TIE.search(design.masters[inst]) for inst, _ in design.loads.get(net, []))


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def sram_models(design):
    """Returns the kit's Verilog models of the SRAMs that the netlist holds."""
    files = []
    masters = sorted({m for m in design.masters.values() if m.startswith("RM_IHPSG13_")})
    for master in masters:
        files.append(os.path.join(KIT, "sg13g2_sram", "verilog", master + ".v"))
    if any("_1P_" in m for m in masters):
        files.append(os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    if any("_2P_" in m for m in masters):
        files.append(os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    return files


def buses(design, direction):
    """Groups the netlist's port bits into {name: width}."""
    found = {}
    for port, (kind, net) in design.ports.items():
        if kind != direction:
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            found[match.group(1)] = max(found.get(match.group(1), 0), int(match.group(2)) + 1)
        else:
            found[port] = 0
    return found


def testbench(design, top, chains, seed):
    """Writes a testbench that shifts a random pattern through every chain."""
    rng = random.Random(seed)
    longest = max(len(c["flops"]) for c in chains.values())
    cycles = longest + EXTRA_BITS
    inputs = buses(design, "input")
    outputs = buses(design, "output")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, width in sorted(inputs.items()):
        size = "[%d:0] " % (width - 1) if width else ""
        lines.append("  reg %s%s = '0;" % (size, name))
    for name, width in sorted(outputs.items()):
        size = "[%d:0] " % (width - 1) if width else ""
        lines.append("  wire %s%s;" % (size, name))
    ports = ", ".join(".%s(%s)" % (name, name) for name in sorted(list(inputs) + list(outputs)))
    lines.append("  %s dut (%s);" % (top, ports))
    lines.append("  integer errors = 0;")
    lines.append("  integer cycle = 0;")
    lines.append("  integer checked = 0;")

    pins = []
    for inst, master in sorted(design.masters.items()):
        if master.startswith("RM_IHPSG13_"):
            for pin in sorted(design.pins[inst]):
                if pin.endswith("MEN"):
                    pins.append("dut.%s.%s" % (verilog_name(inst), pin))
    if pins:
        lines.append("  wire [%d:0] enables = {%s};" % (len(pins) - 1, ", ".join(pins)))
        lines.append("  reg watching = 1'b0;")
        lines.append("  always @(enables) if (watching && enables !== '0) begin")
        lines.append("    errors = errors + 1;")
        lines.append("    $display(\"scan shift: SRAM enables %b in cycle %0d\", enables, cycle);")
        lines.append("  end")

    patterns = {}
    for k, chain in chains.items():
        patterns[k] = [rng.randint(0, 1) for _ in range(cycles)]
        bits = "".join(str(b) for b in reversed(patterns[k]))
        lines.append("  localparam [%d:0] PATTERN_%d = %d'b%s;" % (cycles - 1, k, cycles, bits))
    lines.append("  initial begin")
    lines.append("    rst_n = 1'b1;")
    lines.append("    scan_en = 1'b1;")
    for k in chains:
        lines.append("    scan_in[%d] = PATTERN_%d[0];" % (k, k))
    lines.append("    #1 watching = 1'b1;")
    if pins:
        lines.append("    if (enables !== '0) begin errors = errors + 1; $display(\"scan shift: SRAM enables %b at start\", enables); end")
    lines.append("    #19;")
    lines.append("    for (cycle = 1; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      clk = 1'b1;")
    lines.append("      #20 clk = 1'b0;")
    for k, chain in chains.items():
        length = len(chain["flops"])
        flip = "~" if chain["inverted"] else ""
        lines.append("      if (cycle >= %d) begin" % length)
        lines.append("        checked = checked + 1;")
        lines.append("        if (scan_out[%d] !== %sPATTERN_%d[cycle - %d]) begin" % (k, flip, k, length))
        lines.append("          errors = errors + 1;")
        lines.append("          if (errors < 20) $display(\"scan shift: chain %d bit %%0d out %%b, want %%b\", cycle - %d, scan_out[%d], %sPATTERN_%d[cycle - %d]);" % (k, length, k, flip, k, length))
        lines.append("        end")
        lines.append("      end")
        lines.append("      scan_in[%d] = PATTERN_%d[cycle];" % (k, k))
    lines.append("      #20;")
    lines.append("    end")
    lines.append("    if (errors == 0 && checked > 0) $display(\"scan shift: %0d bits checked, no error\", checked);")
    lines.append("    else $error(\"scan shift: %0d errors in %0d bits\", errors, checked);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default=os.environ.get("FLOW_DESIGN", "ppu"))
    parser.add_argument("--out", default="build/dft/scan_shift")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print("scan shift: reading %s" % args.netlist, flush=True)
    design = scan_trace.read_verilog(args.netlist, args.top)
    chains = scan_trace.trace_chains(design, lambda line: print("scan shift: " + line, flush=True))
    faults = [k for k, c in chains.items() if c["fault"] or c["end"] != "scan_out[%d]" % k]
    if len(chains) != args.chains or faults:
        print("scan shift: FAIL, %d chains traced, broken: %s" % (len(chains), faults or "none"))
        return 1

    # Count every scan flop on the chains, the spare pool's apart
    # A spare flop that an ECO uses carries a design register and belongs on
    # a chain; an unused one, whose D its cluster ties, stays off them.
    flops = {i for i, master in design.masters.items() if master.startswith("sg13g2_sdf")}
    spares = {i for i in flops if SPARE.match(scan_trace.plain(i))}
    used = {i for i in spares if spare_used(design, i)}
    unused = spares - used
    chained = {i for c in chains.values() for i in c["flops"]}
    wanted = (flops - spares) | used
    print("scan shift: %d of %d scan flops on the chains, %d of %d used spare flops among them, %d unused spare flops off them"
          % (len(chained & wanted), len(wanted), len(chained & used), len(used), len(unused - chained)), flush=True)
    for name in sorted(used - chained)[:10]:
        print("scan shift: used spare flop %s is on no chain" % name)
    if chained != wanted:
        print("scan shift: FAIL, %d scan flops off the chains, %d used spare flops off them, %d unused spare flops on them"
              % (len(flops - spares - chained), len(used - chained), len(chained & unused)))
        return 1

    os.makedirs(args.out, exist_ok=True)
    bench, cycles = testbench(design, args.top, chains, args.seed)
    bench_path = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench)
    print("scan shift: %d cycles at 40 ns, bench %s" % (cycles, bench_path), flush=True)

    files = [bench_path, args.netlist] + CELL_MODELS + sram_models(design)
    tool = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools", "sim_scan.sh")
    log_path = os.path.join(args.out, "scan_shift.log")
    with open(log_path, "w") as log:
        result = subprocess.run([tool, "scan_shift_tb"] + files, stdout=log, stderr=subprocess.STDOUT)
    text = open(log_path).read()
    for line in text.splitlines():
        if line.startswith("scan shift:") or "rror" in line:
            print(line)
    passed = result.returncode == 0 and "no error" in text
    print("scan shift: %s (log %s)" % ("PASS" if passed else "FAIL", log_path))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
