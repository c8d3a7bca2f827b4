"""Register top for the timing model check."""

import argparse
import os
import re
import sys

FLOP = "sg13g2_dfrbpq_1"
INSTANCE = "u_ppu"
TOP = "model_top"
CLOCK_NET = "clk"
RESET_NET = "register_reset_n"
LAUNCH_NET = "launch_data"


def read_pins(path, cell):
    """Return the clock pin and every other pin of the cell as (name, direction)."""
    text = open(path).read()
    start = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text, re.M)
    if not start:
        sys.exit(f"model_top: no cell {cell} in {path}")
    body = text[start.end():]

    # Walk the pin groups of this cell only
    pins = []
    clocks = []
    name = None
    depth = 0
    for line in body.splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match and depth >= 1:
            name = match.group(1)
            pin_depth = depth
        direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if direction and name is not None and depth == pin_depth + 1:
            pins.append((name, direction.group(1)))
        if re.match(r"\s*clock\s*:\s*true", line) and name is not None:
            clocks.append(name)
        depth += line.count("{") - line.count("}")
        if name is not None and depth <= pin_depth:
            name = None
        if depth <= 0:
            break
    if len(clocks) != 1:
        sys.exit(f"model_top: expected one clock pin in {cell}, found {clocks or 'none'}")
    clock = clocks[0]
    return clock, [pin for pin in pins if pin[0] != clock]


def group_ports(pins):
    """Group bit pins into buses, keeping the order of the Liberty file."""
    ports = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        port = ports.setdefault(base, {"direction": direction, "bits": []})
        if port["direction"] != direction:
            sys.exit(f"model_top: bus {base} mixes directions")
        port["bits"].append(bit)
    for base, port in ports.items():
        bits = port["bits"]
        if None in bits and len(bits) > 1:
            sys.exit(f"model_top: {base} is both a pin and a bus")
        if None not in bits and sorted(bits) != list(range(len(bits))):
            sys.exit(f"model_top: bus {base} has gaps")
        if port["direction"] not in ("input", "output"):
            sys.exit(f"model_top: {base} is {port['direction']}, only inputs and outputs are timed")
    return ports


def check_netlist(path, module, ports, clock):
    """Hold the netlist's port list to the model's."""
    declared = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(r"\s*module\s+%s\b" % re.escape(module), line) is not None
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = None if high is None else abs(int(high) - int(low)) + 1
                declared[name] = (direction, width)
            elif declared and re.match(r"\s*(wire|endmodule)\b", line):
                break
    if not declared:
        sys.exit(f"model_top: no ports of module {module} in {path}")
    expected = {clock: ("input", None)}
    for base, port in ports.items():
        bits = port["bits"]
        expected[base] = (port["direction"], None if bits == [None] else len(bits))
    if declared != expected:
        differ = sorted(name for name in set(declared) | set(expected) if declared.get(name) != expected.get(name))
        sys.exit(f"model_top: ports of {module} in {path} differ from the model: {differ[:8]}")
    return len(declared)


def bit_names(base, bits):
    if bits == [None]:
        return [(base, base)]
    return [(f"{base}[{bit}]", f"{base}_{bit}") for bit in sorted(bits, reverse=True)]


def write_top(ports, cell, clock, source, out):
    lines = [f"// Register top for the timing model check, written by scripts/model_top.py from {source}",
             f"module {TOP} ({CLOCK_NET}, {RESET_NET}, {LAUNCH_NET});",
             f"  input {CLOCK_NET};",
             f"  input {RESET_NET};",
             f"  input {LAUNCH_NET};",
             ""]
    for base, port in ports.items():
        bits = port["bits"]
        width = "" if bits == [None] else f"[{len(bits) - 1}:0] "
        lines.append(f"  wire {width}{base};")
    lines.append("")

    # Put a launch flop on each input and a capture flop on each output
    for base, port in ports.items():
        role = "launch" if port["direction"] == "input" else "capture"
        for net, suffix in bit_names(base, port["bits"]):
            if role == "launch":
                pins = f".D({LAUNCH_NET}), .Q({net})"
            else:
                pins = f".D({net}), .Q()"
            lines.append(f"  {FLOP} {role}_{suffix} (.CLK({CLOCK_NET}), .RESET_B({RESET_NET}), {pins});")
    lines.append("")

    connections = [f".{clock}({CLOCK_NET})"] + [f".{base}({base})" for base in ports]
    lines.append(f"  {cell} {INSTANCE} (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_wrapper(ports, cell, clock, source, out):
    """Write a top whose ports join the block's pins straight, for a routing trial."""
    names = [CLOCK_NET] + list(ports)
    lines = [f"// Wrapper top for the pin access check, written by scripts/model_top.py from {source}",
             f"module {TOP} ({', '.join(names)});",
             f"  input {CLOCK_NET};"]
    for base, port in ports.items():
        bits = port["bits"]
        width = "" if bits == [None] else f"[{len(bits) - 1}:0] "
        lines.append(f"  {port['direction']} {width}{base};")
    lines.append("")
    connections = [f".{clock}({CLOCK_NET})"] + [f".{base}({base})" for base in ports]
    lines.append(f"  {cell} {INSTANCE} (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_top_parasitics(block_spef, ports, clock, out_path):
    """Rename the block's parasitics into the top, which the timer reads flat.

    Every block net and instance takes the instance path. A port net keeps
    its name, which the top's wire shares, and the port's node becomes the
    top pin that drives or loads it, so the launch flop sees the block's
    input wire and the capture flop's pin joins the block's output wire.
    """
    port_nodes = {clock: clock}
    port_lines = {clock: f"*P {clock} I"}
    clock_sinks = []
    for base, port in ports.items():
        role, pin, direction = ("launch", "Q", "O") if port["direction"] == "input" else ("capture", "D", "I")
        for net, suffix in bit_names(base, port["bits"]):
            port_nodes[net] = f"{role}_{suffix}:{pin}"
            port_lines[net] = f"*I {role}_{suffix}:{pin} {direction}"
            clock_sinks.append(f"{role}_{suffix}:CLK")

    section = "header"
    found = set()
    on_clock = False
    last_resistor = 0
    with open(block_spef) as spef, open(out_path, "w") as out:
        for line in spef:
            fields = line.split()
            keyword = fields[0] if fields else ""

            # Copy the header under the top's name
            if section == "header":
                if keyword == "*DESIGN":
                    line = f'*DESIGN "{TOP}"\n'
                elif keyword == "*PROGRAM":
                    line = '*PROGRAM "scripts/model_top.py"\n'
                elif keyword == "*NAME_MAP":
                    section = "names"
                out.write(line)
                continue

            # Put every name but the port nets under the instance
            if section == "names":
                if keyword.startswith("*") and keyword[1:].isdigit() and len(fields) == 2:
                    if fields[1] not in port_nodes:
                        line = f"{keyword} {INSTANCE}/{fields[1]}\n"
                    out.write(line)
                    continue
                if keyword == "*PORTS":
                    section = "ports"
                    out.write(f"*PORTS\n{clock} I\n")
                    continue
                if keyword != "*D_NET":
                    out.write(line)
                    continue
            if section == "ports" and keyword != "*D_NET":
                continue
            section = "nets"

            # Hand each port node to its top pin
            if keyword == "*D_NET":
                on_clock = False
                part = None
                last_resistor = 0
            elif keyword == "*P":
                if fields[1] not in port_lines:
                    sys.exit(f"model_top: {block_spef} has port {fields[1]}, which the model lacks")
                if fields[1] in found:
                    sys.exit(f"model_top: {block_spef} has port {fields[1]} twice")
                found.add(fields[1])
                line = port_lines[fields[1]] + "\n"
                if fields[1] == clock:
                    on_clock = True
                    line += "".join(f"*I {sink} I\n" for sink in clock_sinks)
            elif keyword in ("*CONN", "*CAP", "*RES"):
                part = keyword
            elif keyword.isdigit() and len(fields) in (3, 4):
                fields[1:-1] = [port_nodes.get(token, token) for token in fields[1:-1]]
                line = " ".join(fields) + "\n"
                if part == "*RES":
                    last_resistor = int(keyword)
            elif keyword == "*END" and on_clock:
                # Join the top's clock pins at the port through a short
                # resistor, so that their net is annotated in full.
                if part != "*RES":
                    out.write("*RES\n")
                for index, sink in enumerate(clock_sinks, last_resistor + 1):
                    out.write(f"{index} {clock} {sink} 0.001\n")
            out.write(line)

    missing = sorted(set(port_nodes) - found)
    if missing:
        sys.exit(f"model_top: {block_spef} has no net for ports {missing[:8]}")
    return len(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="timing model of the block")
    parser.add_argument("--cell", default="ppu")
    parser.add_argument("--out", required=True, help="Verilog of the top")
    parser.add_argument("--netlist", help="routed netlist, whose ports must match the model's")
    parser.add_argument("--block-spef", help="parasitics of the routed block")
    parser.add_argument("--top-spef", help="the same parasitics renamed into the top")
    parser.add_argument("--wrapper", action="store_true", help="join the top's ports to the block's pins, with no registers")
    args = parser.parse_args()
    for path in (args.liberty, args.netlist, args.block_spef):
        if path and not os.path.isfile(path):
            sys.exit(f"model_top: can't read {path}")

    clock, pins = read_pins(args.liberty, args.cell)
    ports = group_ports(pins)
    if not ports:
        sys.exit(f"model_top: {args.cell} in {args.liberty} has no data pins")
    reserved = {CLOCK_NET, RESET_NET, LAUNCH_NET} & set(ports)
    if reserved:
        sys.exit(f"model_top: port names clash with the top's own nets: {sorted(reserved)}")
    if args.netlist:
        count = check_netlist(args.netlist, args.cell, ports, clock)
        print(f"model_top: {args.netlist}: the {count} ports of {args.cell} match the model")
    if args.wrapper:
        write_wrapper(ports, args.cell, clock, args.liberty, args.out)
        print(f"model_top: {args.out}: wrapper of {args.cell} with {len(ports) + 1} ports")
        return
    write_top(ports, args.cell, clock, args.liberty, args.out)

    if args.block_spef:
        if not args.top_spef:
            sys.exit("model_top: --block-spef needs --top-spef")
        count = write_top_parasitics(args.block_spef, ports, clock, args.top_spef)
        print(f"model_top: {args.top_spef}: parasitics of {args.block_spef}, {count} port nets joined to the top")

    inputs = sum(len(port["bits"]) for port in ports.values() if port["direction"] == "input")
    outputs = sum(len(port["bits"]) for port in ports.values() if port["direction"] == "output")
    print(f"model_top: {args.out}: clock {clock}, {inputs} launch flops, {outputs} capture flops")


if __name__ == "__main__":
    main()
