#!/usr/bin/env python3
# Antenna values of the abstract LEF

import argparse
import re
import sys


def read_cell_antennas(paths):
    """Gate and diffusion area of every pin of the cell and SRAM LEFs, by master and pin."""
    areas = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                    areas[(master, pin)] = {"gate": 0.0, "diff": 0.0}
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    # Take the largest value where a pin gives one for each layer.
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    entry = areas[(master, pin)]
                    entry[kind] = max(entry[kind], float(words[1]))
    return areas


def read_tech(path):
    """Order of the routing layers, and the routing layers of each fixed via."""
    order = {}
    vias = {}
    layer = via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif keyword == "TYPE" and layer and words[1] == "ROUTING":
                order[layer] = len(order)
            elif keyword == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif keyword == "LAYER" and via is not None:
                vias[via].append(words[1].rstrip(";"))
            elif keyword == "END" and len(words) > 1:
                if words[1] == via:
                    via = None
                elif words[1] == layer:
                    layer = None
    vias = {name: [layer for layer in layers if layer in order] for name, layers in vias.items()}
    return order, vias


def def_statements(path, section, required=True):
    """The statements of one DEF section, each as one string."""
    inside = False
    statement = []
    with open(path) as design:
        for line in design:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    if required:
        raise SystemExit(f"lef_antenna: {path} has no complete {section} section")


def read_port_nets(path, tech):
    """Each port's net in the routed DEF: its cell pins, with their masters, and its highest layer."""
    order, vias = tech
    print(f"lef_antenna: reading ports and nets of {path}")
    port_net = {}
    for text in def_statements(path, "PINS"):
        words = text.split()
        match = re.search(r"\+ NET (\S+)", text)
        port_net[words[1]] = match.group(1) if match else words[1]

    # Add the vias that the DEF makes itself
    for text in def_statements(path, "VIAS", required=False):
        match = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
        if match:
            vias[text.split()[1]] = [layer for layer in match.groups() if layer in order]

    # Collect the pins and layers of the port nets
    ports_of_net = {}
    for port, net in port_net.items():
        ports_of_net.setdefault(net, []).append(port)
    nets = {}
    for text in def_statements(path, "NETS"):
        name = text.split(maxsplit=2)[1]
        if name not in ports_of_net:
            continue
        head, _, wiring = text.partition(" + ")
        pins = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
        layers = set()
        for word in wiring.split():
            if word in order:
                layers.add(word)
            elif word in vias:
                layers.update(vias[word])
        top = max(layers, key=order.get) if layers else None
        nets[name] = (pins, top)

    # Name the masters of those cells
    wanted = {inst for pins, _ in nets.values() for inst, _ in pins}
    masters = {}
    for text in def_statements(path, "COMPONENTS"):
        words = text.split()
        if words[1] in wanted:
            masters[words[1]] = words[2]

    ports = {}
    for port, net in port_net.items():
        pins, top = nets.get(net, ([], None))
        ports[port] = ([(masters[inst], pin) for inst, pin in pins], top)
    return ports


def port_areas(ports, cell_areas):
    """Summed gate and diffusion area on each port's net, and the layer that joins them to the pin."""
    areas = {}
    for port, (pins, top) in ports.items():
        gate = diff = 0.0
        for master, pin in pins:
            if (master, pin) not in cell_areas:
                raise SystemExit(f"lef_antenna: no LEF gives pin {pin} of {master}, on port {port}")
            gate += cell_areas[(master, pin)]["gate"]
            diff += cell_areas[(master, pin)]["diff"]
        areas[port] = (gate, diff, top)
    return areas


def rewrite_pin(block, gate, diff, top):
    """A PIN block with its gate and diffusion area replaced, in the order that LEF wants."""
    header, partial, model, after, port = [], [], [], [], []
    for line in block:
        word = line.split()[0] if line.split() else ""
        if port or word == "PORT":
            port.append(line)
            # The cells join the pin once its net's highest layer is made.
            if top is None and word == "LAYER":
                top = line.split()[1]
        elif word.startswith("ANTENNAPARTIAL"):
            partial.append(line)
        elif word == "ANTENNAMODEL":
            model.append(line)
        elif word.startswith("ANTENNAMAX"):
            after.append(line)
        elif word not in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            header.append(line)
    lines = header + partial
    if diff > 0:
        lines.append(f"    ANTENNADIFFAREA {diff:.6f} LAYER {top} ;\n")
    if gate > 0:
        lines += model or ["    ANTENNAMODEL OXIDE1 ;\n"]
        lines.append(f"    ANTENNAGATEAREA {gate:.6f} LAYER {top} ;\n")
        lines += after
    return lines + port


def old_values(block):
    values = {}
    for line in block:
        words = line.split()
        if words and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            values[words[0]] = (float(words[1]), words[3] if len(words) > 3 else None)
    return values


def main():
    parser = argparse.ArgumentParser(description="Write the gate and diffusion area that each pin's net reaches into an abstract LEF.")
    parser.add_argument("--abstract", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF of the block")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers and vias")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF with antenna values (repeat)")
    parser.add_argument("--out", required=True, help="LEF to write")
    args = parser.parse_args()

    cell_areas = read_cell_antennas(args.lef)
    print(f"lef_antenna: {len(cell_areas)} cell pins in {len(args.lef)} LEF files")
    areas = port_areas(read_port_nets(args.design, read_tech(args.tech)), cell_areas)

    # Rewrite every signal pin of the abstract
    with open(args.abstract) as abstract:
        lines = abstract.readlines()
    out = []
    faults = []
    count = {"INPUT": 0, "OUTPUT": 0, "changed": 0, "diodes": 0}
    index = 0
    while index < len(lines):
        match = re.match(r"  PIN (\S+)", lines[index])
        if not match:
            out.append(lines[index])
            index += 1
            continue
        name = match.group(1)
        end = index + 1
        while not lines[end].startswith(f"  END {name}"):
            end += 1
        block = lines[index + 1:end]
        text = "".join(block)
        if "USE POWER" in text or "USE GROUND" in text:
            out += lines[index:end + 1]
            index = end + 1
            continue
        direction = re.search(r"DIRECTION (\S+)", text).group(1)
        gate, diff, top = areas.get(name, (0.0, 0.0, None))
        if name not in areas:
            faults.append(f"{name} is in the abstract but not among the DEF's pins")
        elif direction == "INPUT" and gate <= 0:
            faults.append(f"input {name} reaches no gate")
        elif direction == "OUTPUT" and diff <= 0:
            faults.append(f"output {name} reaches no driver")
        new = rewrite_pin(block, gate, diff, top)
        if old_values(block) != old_values(new):
            count["changed"] += 1
        count[direction] = count.get(direction, 0) + 1
        count["diodes"] += direction == "INPUT" and diff > 0
        out += [lines[index]] + new + [lines[end]]
        index = end + 1

    for fault in faults:
        print(f"lef_antenna: FAIL {fault}")
    if faults:
        sys.exit(1)
    with open(args.out, "w") as lef:
        lef.writelines(out)
    gates = sorted(gate for gate, _, _ in areas.values() if gate > 0)
    print(f"lef_antenna: {count['INPUT']} inputs, gate area {gates[0]:.4f} to {gates[-1]:.4f} um2,"
          f" {count['diodes']} of them with diode diffusion")
    print(f"lef_antenna: {count['OUTPUT']} outputs with driver diffusion")
    print(f"lef_antenna: {count['changed']} pins differ in value or layer from the abstract as written")
    print(f"lef_antenna: wrote {args.out}")


if __name__ == "__main__":
    main()
