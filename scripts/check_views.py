#!/usr/bin/env python3
# Hand-off view consistency

import argparse
import bisect
import math
import os
import re
import shutil
import statistics
import sys


# Reference point of the clock-to-output tables: clock slew in ns, load in pF
CLOCK_SLEW = 0.1
OUTPUT_LOAD = 0.02

# Largest ratio of a fast-corner clock-to-output delay to the slow one
FAST_RATIO_LIMIT = 0.9


def read_settings(path):
    """Plain 'set NAME VALUE' lines of the flow settings, arrays as NAME(KEY)."""
    settings = {}
    # The block's own settings follow the common ones and override them
    block = os.path.join(os.path.dirname(path), "blocks", os.environ.get("FLOW_DESIGN", "ppu") + ".tcl")
    for name in (path, block):
        with open(name) as file:
            for line in file:
                match = re.match(r"\s*set (\S+) (.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def site_size(path, site):
    with open(path) as lef:
        inside = False
        for line in lef:
            words = line.split()
            if words[:2] == ["SITE", site]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise SystemExit(f"check_views: {path} has no site {site}")


def bus_ranges(bits):
    """Ports as NAME -> (direction, indices) from bit names such as data[3]."""
    ports = {}
    for name, direction in bits.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, [direction, set()])
        if entry[0] != direction:
            entry[0] = "mixed"
        if index is not None:
            entry[1].add(index)
    return {name: (direction, tuple(sorted(indices))) for name, (direction, indices) in ports.items()}


# Abstract LEF

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": 0}
    pin = None
    section = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "layers": set(), "rects": 0,
                       "gate": None, "diff": None}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
                section = None
            elif keyword == "END" and section == "obs":
                section = None
            elif section == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "LAYER":
                    pin["layers"].add(words[1])
                elif keyword == "RECT":
                    pin["rects"] += 1
                elif keyword == "ANTENNAGATEAREA":
                    pin["gate"] = float(words[1])
                elif keyword == "ANTENNADIFFAREA":
                    pin["diff"] = float(words[1])
            elif section == "obs" and keyword == "LAYER":
                macro["obstructions"] += 1
    return macro


# Routed DEF

def read_def(path):
    """Die area and the supply pins' layers and shape counts."""
    design = {"die": None, "supplies": {}}
    with open(path) as file:
        inside = False
        pin = None
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                design["die"] = numbers
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "PINS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif inside and words[0] == "-":
                pin = None
                if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                    pin = design["supplies"].setdefault(words[1], {"layers": set(), "rects": 0})
            elif inside and pin is not None and "LAYER" in words:
                pin["layers"].add(words[words.index("LAYER") + 1])
                pin["rects"] += 1
    if design["die"] is None:
        raise SystemExit(f"check_views: {path} has no DIEAREA")
    scale = design.get("units", 1000.0)
    x0, y0, x1, y1 = design["die"]
    design["die"] = ((x1 - x0) / scale, (y1 - y0) / scale)
    return design


# Netlist

def read_netlist(path, top):
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if line.lstrip().startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if match:
                direction, msb, lsb, names = match.groups()
                indices = () if msb is None else tuple(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
                for name in names.split(","):
                    ports[name.strip()] = (direction, indices)
    if not inside:
        raise SystemExit(f"check_views: {path} has no module {top}")
    return ports


def netlist_instances(path, names):
    """Which of these instance names the netlist holds."""
    wanted = {("\\" + name) if re.search(r"[^\w]", name) else name for name in names}
    found = set()
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if len(words) >= 2 and words[1] in wanted:
                found.add(words[1].lstrip("\\"))
    return found


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)


def liberty_group(tokens, at):
    group = {"attrs": {}, "groups": []}
    while tokens[at] != "}":
        name = tokens[at]
        at += 1
        if tokens[at] == ":":
            group["attrs"][name] = tokens[at + 1].strip('"')
            at += 2
        else:
            args = []
            at += 1
            while tokens[at] != ")":
                if tokens[at] != ",":
                    args.append(tokens[at].strip('"'))
                at += 1
            at += 1
            if tokens[at] == "{":
                child, at = liberty_group(tokens, at + 1)
                child["name"] = name
                child["args"] = args
                group["groups"].append(child)
                continue
            group["attrs"][name] = args
        if tokens[at] == ";":
            at += 1
    return group, at + 1


def read_liberty(path):
    with open(path) as file:
        tokens = liberty_tokens(file.read())
    if tokens[:1] != ["library"]:
        raise SystemExit(f"check_views: {path} is no Liberty library")
    at = tokens.index("{") + 1
    library, _ = liberty_group(tokens, at)
    library["name"] = "library"
    return library


def children(group, name):
    return [child for child in group["groups"] if child["name"] == name]


def liberty_ports(library, cell_name):
    """Signal pins of the cell by bit name, its supply pins, and its bus ranges."""
    types = {kind["args"][0]: kind["attrs"] for kind in children(library, "type")}
    cells = [cell for cell in children(library, "cell") if cell["args"][0] == cell_name]
    if not cells:
        return None
    cell = cells[0]
    bits = {}
    pins = {}
    buses = {}
    for bus in children(cell, "bus"):
        kind = types.get(bus["attrs"].get("bus_type"), {})
        low, high = sorted((int(kind.get("bit_from", -1)), int(kind.get("bit_to", -1))))
        buses[bus["args"][0]] = (bus["attrs"].get("direction"), tuple(range(low, high + 1)) if low >= 0 else ())
        for pin in children(bus, "pin"):
            bits[pin["args"][0]] = pin["attrs"].get("direction", bus["attrs"].get("direction"))
            pins[pin["args"][0]] = pin
    for pin in children(cell, "pin"):
        bits[pin["args"][0]] = pin["attrs"].get("direction")
        pins[pin["args"][0]] = pin
    supplies = {pin["args"][0]: pin["attrs"].get("pg_type") for pin in children(cell, "pg_pin")}
    return bits, pins, buses, supplies


def table_value(table, templates, point):
    """A delay table looked up, with linear interpolation, at the reference point."""
    template = templates.get(table["args"][0], {})
    values = [[float(word) for word in row.split(",")] for row in table["attrs"].get("values", [])]
    if not values:
        return None
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        index = table["attrs"].get(f"index_{number}") or template.get(f"index_{number}")
        if variable:
            axes.append((point[variable], [float(word) for word in index[0].split(",")]))
    if not axes:
        return values[0][0]
    if len(axes) == 1:
        values = [values[0]] if len(values) == 1 else [[row[0] for row in values]]
        axes = [(None, [0.0])] + axes

    def weights(value, index):
        if value is None or len(index) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
        share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
        return [(upper - 1, 1.0 - share), (upper, share)]

    return sum(first_weight * second_weight * values[row][column]
               for row, first_weight in weights(axes[0][0], axes[0][1])
               for column, second_weight in weights(axes[1][0], axes[1][1]))


def clock_to_output(library, pins):
    """Latest clock-to-output delay of each output at the reference point."""
    templates = {}
    for template in children(library, "lu_table_template"):
        templates[template["args"][0]] = template["attrs"]
    point = {"input_net_transition": CLOCK_SLEW, "total_output_net_capacitance": OUTPUT_LOAD}
    delays = {}
    for name, pin in pins.items():
        if pin["attrs"].get("direction") != "output":
            continue
        for timing in children(pin, "timing"):
            if timing["attrs"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in children(timing, "cell_rise") + children(timing, "cell_fall"):
                value = table_value(table, templates, point)
                if value is not None:
                    delays[name] = max(delays.get(name, -math.inf), value)
    return delays


def corner_conditions(corner_name):
    """Voltage and temperature from a kit corner name such as fast_1p32V_m40C."""
    match = re.search(r"(\d+)p(\d+)V_(m?)(\d+)C", corner_name)
    if not match:
        return None
    volts = float(f"{match.group(1)}.{match.group(2)}")
    celsius = float(match.group(4)) * (-1 if match.group(3) else 1)
    return volts, celsius


# SPEF

def read_spef(path):
    spef = {"design": None, "ports": set(), "nets": 0, "capacitance": 0.0, "unit": 1.0, "map": {}}
    units = {"PF": 1.0, "FF": 1e-3}
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*D_NET":
                section = None
                spef["nets"] += 1
                spef["capacitance"] += float(words[2])
            elif keyword.startswith("*") and not keyword[1:].isdigit():
                section = keyword
                if keyword == "*DESIGN":
                    spef["design"] = words[1].strip('"')
                elif keyword == "*C_UNIT":
                    spef["unit"] = float(words[1]) * units[words[2].upper()]
            elif section == "*NAME_MAP":
                spef["map"][keyword] = words[1]
            elif section == "*PORTS":
                spef["ports"].add(spef["map"].get(keyword, keyword))
    spef["capacitance"] *= spef["unit"]
    return spef


# Stream

def read_gds(path):
    """Top cells and the first one's outline in um, or None where KLayout's module is missing."""
    try:
        import klayout.db
    except ImportError:
        return None
    layout = klayout.db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    box = tops[0].dbbox() if tops else None
    return [cell.name for cell in tops], (box.width(), box.height()) if box else None


# The checks

class Checks:
    def __init__(self):
        self.failures = []

    def report(self, area, problems, passed):
        for problem in problems:
            print(f"check_views: FAIL {area}: {problem}")
            self.failures.append((area, problem))
        if not problems:
            print(f"check_views: {area}: {passed}")


def compare_ports(views):
    """Problems where two views disagree on a port's name, direction or bus range."""
    problems = []
    names = sorted(views)
    reference = names[0]
    for other in names[1:]:
        for port in sorted(set(views[reference]) | set(views[other])):
            if port not in views[other]:
                problems.append(f"{port} is in {reference} but not in {other}")
            elif port not in views[reference]:
                problems.append(f"{port} is in {other} but not in {reference}")
            else:
                (direction, indices), (other_direction, other_indices) = views[reference][port], views[other][port]
                if direction != other_direction:
                    problems.append(f"{port} is {direction} in {reference} and {other_direction} in {other}")
                if indices != other_indices:
                    width = len(indices) or 1
                    other_width = len(other_indices) or 1
                    problems.append(f"{port} has bits {indices[:1]}..{indices[-1:]} ({width}) in {reference}"
                                    f" and {other_indices[:1]}..{other_indices[-1:]} ({other_width}) in {other}")
    return problems


def run_checks(paths, settings, site_lef, design_name, modes):
    checks = Checks()
    corners = settings["corners"].split()

    # Read the views
    print(f"check_views: reading {paths['lef']}")
    lef = read_lef(paths["lef"])
    print(f"check_views: reading {paths['def']}")
    layout = read_def(paths["def"])
    print(f"check_views: reading {paths['netlist']}")
    netlist = read_netlist(paths["netlist"], design_name)
    libraries = {}
    for corner in corners:
        print(f"check_views: reading {paths['lib'][corner]}")
        libraries[corner] = read_liberty(paths["lib"][corner])

    # Compare ports, directions and bus ranges
    signal_bits = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    views = {"LEF": bus_ranges(signal_bits), "netlist": netlist}
    problems = []
    if lef["name"] != design_name:
        problems.append(f"the LEF's macro is {lef['name']}, not {design_name}")
    cells = {}
    for corner, library in libraries.items():
        found = liberty_ports(library, design_name)
        if found is None:
            problems.append(f"the {corner} Liberty has no cell {design_name}")
            continue
        bits, pins, buses, supplies = found
        cells[corner] = (bits, pins, supplies)
        ranges = bus_ranges(bits)
        for bus, (direction, indices) in buses.items():
            if bus in ranges and ranges[bus][1] != indices:
                problems.append(f"bus {bus} of the {corner} Liberty declares bits {indices[:1]}..{indices[-1:]}"
                                f" but holds {ranges[bus][1][:1]}..{ranges[bus][1][-1:]}")
        views[f"{corner} Liberty"] = ranges
    problems += compare_ports(views)
    count = len(signal_bits)
    checks.report("ports", problems, f"{len(netlist)} ports ({count} bits) agree in the LEF, the netlist"
                  f" and the {' and '.join(corners)} Liberty files")

    # Check the supply pins against the layout
    problems = []
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if set(supplies) != set(layout["supplies"]):
        problems.append(f"the LEF has supply pins {sorted(supplies)}, the layout {sorted(layout['supplies'])}")
    for name, pin in supplies.items():
        placed = layout["supplies"].get(name)
        if placed and (pin["layers"] != placed["layers"] or pin["rects"] != placed["rects"]):
            problems.append(f"{name} has {pin['rects']} shapes on {sorted(pin['layers'])} in the LEF"
                            f" and {placed['rects']} on {sorted(placed['layers'])} in the layout")
        if pin["layers"] != {"TopMetal1"}:
            problems.append(f"{name} is on {sorted(pin['layers'])}, not on TopMetal1")
    for corner, (_, _, liberty_supplies) in cells.items():
        if set(liberty_supplies) != set(supplies):
            problems.append(f"the {corner} Liberty has supply pins {sorted(liberty_supplies)}, the LEF {sorted(supplies)}")
    shapes = ", ".join(f"{name} {pin['rects']}" for name, pin in sorted(supplies.items()))
    checks.report("supplies", problems, f"{shapes} shapes on TopMetal1, as in the layout")

    # Check the outline
    problems = []
    site_width, row_height = site_size(site_lef, settings["site"])
    sites, rows = (int(word) for word in settings["frozen_outline"].split())
    margin = math.ceil(float(settings["core_margin"]) / site_width) * site_width
    frozen = (sites * site_width + 2 * margin, rows * row_height + 2 * margin)
    for source, size in (("frozen outline", frozen), ("layout's die", layout["die"])):
        if lef["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(lef["size"], size)):
            problems.append(f"the LEF's SIZE {lef['size']} is not the {source} {size[0]:.2f} x {size[1]:.2f} um")
    if not lef["obstructions"]:
        problems.append("the LEF has no obstructions")
    checks.report("outline", problems, f"SIZE {frozen[0]:.2f} BY {frozen[1]:.2f} um, the frozen outline"
                  f" of {sites} sites by {rows} rows, with obstructions on {lef['obstructions']} layers")

    # Check the antenna values
    problems = []
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] != "SIGNAL":
            continue
        if pin["direction"] == "input" and not pin["gate"]:
            problems.append(f"input {name} has no ANTENNAGATEAREA")
        if pin["direction"] == "output" and not pin["diff"]:
            problems.append(f"output {name} has no ANTENNADIFFAREA")
    inputs = sum(1 for pin in lef["pins"].values() if pin["use"] == "SIGNAL" and pin["direction"] == "input")
    outputs = sum(1 for pin in lef["pins"].values() if pin["use"] == "SIGNAL" and pin["direction"] == "output")
    checks.report("antennas", problems, f"{inputs} inputs with ANTENNAGATEAREA, {outputs} outputs with ANTENNADIFFAREA")

    # Check that each Liberty file holds its own corner
    problems = []
    delays = {}
    for corner, library in libraries.items():
        expected = corner_conditions(settings.get(f"cell_corner({corner})", ""))
        found = (float(library["attrs"].get("nom_voltage", "nan")), float(library["attrs"].get("nom_temperature", "nan")))
        if expected is None or any(abs(a - b) > 1e-6 for a, b in zip(expected, found)):
            problems.append(f"the {corner} Liberty is at {found[0]} V and {found[1]} C, not at {expected}")
        if corner in cells:
            delays[corner] = clock_to_output(library, cells[corner][1])
            print(f"check_views: {corner} clock-to-output at {CLOCK_SLEW} ns clock slew and {OUTPUT_LOAD} pF:"
                  f" {len(delays[corner])} outputs, {min(delays[corner].values()):.3f} to {max(delays[corner].values()):.3f} ns,"
                  f" median {statistics.median(delays[corner].values()):.3f} ns" if delays[corner] else
                  f"check_views: {corner} Liberty has no clock-to-output arcs")
    slow, fast = corners[0], corners[-1]
    ratios = []
    if slow in delays and fast in delays:
        if not delays[slow]:
            problems.append(f"the {slow} Liberty has no clock-to-output arcs")
        if set(delays[slow]) != set(delays[fast]):
            problems.append(f"clock-to-output arcs differ: {sorted(set(delays[slow]) ^ set(delays[fast]))[:5]}")
        for name in sorted(set(delays[slow]) & set(delays[fast])):
            ratio = delays[fast][name] / delays[slow][name]
            ratios.append(ratio)
            if ratio > FAST_RATIO_LIMIT:
                problems.append(f"{name} takes {delays[fast][name]:.3f} ns at {fast} and {delays[slow][name]:.3f} ns"
                                f" at {slow}, a ratio of {ratio:.2f} (limit {FAST_RATIO_LIMIT})")
    summary = f"ratio {min(ratios):.2f} to {max(ratios):.2f} over {len(ratios)} outputs" if ratios else "no arcs"
    checks.report("corners", problems[:20] + ([f"and {len(problems) - 20} more"] if len(problems) > 20 else []),
                  f"each Liberty file is at its own corner, {fast} clock-to-output against {slow}: {summary}")

    # Check that the mode constraints stand alone
    problems = []
    references = set()
    for mode in modes:
        with open(paths["sdc"][mode]) as file:
            text = file.read()
        if not re.search(r"^# Generated by \S+", text, flags=re.M):
            problems.append(f"{paths['sdc'][mode]} does not say which generator made it")
        for line_number, line in enumerate(text.splitlines(), 1):
            code = line.split("#", 1)[0]
            if re.search(r"^\s*source\b|\bat_mean_arrival\b|\bmean_clock_arrival\b|/opt/signoff", code):
                problems.append(f"{os.path.basename(paths['sdc'][mode])} line {line_number} needs more than the views: {line.strip()}")
        for pin in re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text):
            references.add(pin)
        if "-reference_pin" in text and not references:
            problems.append(f"{paths['sdc'][mode]} has a reference pin that is not a plain get_pins")
    found = netlist_instances(paths["netlist"], {pin.rsplit("/", 1)[0] for pin in references})
    for pin in sorted(references):
        if pin.rsplit("/", 1)[0] not in found:
            problems.append(f"reference pin {pin} is on no instance of the netlist")
    checks.report("constraints", problems, f"{' and '.join(modes)} stand alone, reference pins {sorted(references)} in the netlist")

    # Check the parasitics of each corner
    problems = []
    spefs = {}
    for corner in corners:
        print(f"check_views: reading {paths['spef'][corner]}")
        spefs[corner] = read_spef(paths["spef"][corner])
        spef = spefs[corner]
        if spef["design"] != design_name:
            problems.append(f"the {corner} SPEF is for {spef['design']}")
        bits = {f"{name}[{index}]" if indices else name for name, (_, indices) in netlist.items() for index in (indices or [None])}
        if spef["ports"] != bits:
            problems.append(f"the {corner} SPEF's ports differ from the netlist's: {sorted(spef['ports'] ^ bits)[:5]}")
        print(f"check_views: {corner} SPEF: {spef['nets']} nets, {spef['capacitance']:.2f} pF in all")
    expected = float(settings[f"rc_scale({slow})"]) / float(settings[f"rc_scale({fast})"])
    if slow in spefs and fast in spefs and spefs[fast]["capacitance"] > 0:
        ratio = spefs[slow]["capacitance"] / spefs[fast]["capacitance"]
        if abs(ratio / expected - 1) > 0.01:
            problems.append(f"{slow} over {fast} capacitance is {ratio:.3f}, not the RC scales' {expected:.3f}")
        if spefs[slow]["nets"] != spefs[fast]["nets"]:
            problems.append(f"the {slow} SPEF has {spefs[slow]['nets']} nets and the {fast} one {spefs[fast]['nets']}")
    checks.report("parasitics", problems, f"both corners with the netlist's ports, capacitance in the RC scales' ratio {expected:.3f}")

    # Check the stream's top cell and outline
    problems = []
    print(f"check_views: reading {paths['gds']}")
    stream = read_gds(paths["gds"])
    if stream is None:
        problems.append("KLayout's Python module is missing, so the GDS can't be read")
    else:
        tops, size = stream
        if tops != [design_name]:
            problems.append(f"the GDS has top cells {tops}, not {design_name} alone")
        elif any(abs(a - b) > 0.0005 for a, b in zip(size, layout["die"])):
            problems.append(f"the GDS's {design_name} is {size[0]:.2f} x {size[1]:.2f} um, not the layout's die")
    checks.report("stream", problems, f"one top cell {design_name} of {layout['die'][0]:.2f} x {layout['die'][1]:.2f} um")
    return checks.failures


def view_paths(folder, design, layout, corners, modes):
    return {
        "lef": os.path.join(folder, f"{design}.lef"),
        "netlist": os.path.join(folder, f"{design}.v"),
        "gds": os.path.join(folder, f"{design}.gds"),
        "def": layout,
        "lib": {corner: os.path.join(folder, f"{design}_{corner}.lib") for corner in corners},
        "spef": {corner: os.path.join(folder, f"{design}_{corner}.spef") for corner in corners},
        "sdc": {mode: os.path.join(folder, f"{design}_{mode}.sdc") for mode in modes},
    }


# Self-test on bad copies of the views

def edited_copy(source, target, old, new):
    """A copy of a view with the first match of a pattern replaced."""
    with open(source) as file:
        text = file.read()
    changed, done = re.subn(old, new, text, count=1, flags=re.M)
    if not done:
        raise SystemExit(f"check_views: self-test found no '{old}' in {source}")
    with open(target, "w") as file:
        file.write(changed)


def small_gds(target):
    import klayout.db
    layout = klayout.db.Layout()
    cell = layout.create_cell("other")
    cell.shapes(layout.layer(189, 4)).insert(klayout.db.Box(0, 0, 1000, 1000))
    layout.write(target)


def self_test(folder, paths, arguments):
    os.makedirs(folder, exist_ok=True)
    corners = list(paths["lib"])
    slow, fast = corners[0], corners[-1]
    mode = next(iter(paths["sdc"]))
    bad = lambda name: os.path.join(folder, name)
    cases = [
        ("ports", "lef", "a LEF without one output pin",
         lambda target: edited_copy(paths["lef"], target, r"^  PIN (\S+)\n    DIRECTION OUTPUT ;\n(?:.*\n)*?  END \1\n", "")),
        ("ports", "lef", "a LEF with one input turned into an output",
         lambda target: edited_copy(paths["lef"], target, r"DIRECTION INPUT", "DIRECTION OUTPUT")),
        ("ports", "netlist", "a netlist with one bus a bit narrower",
         lambda target: edited_copy(paths["netlist"], target, r"^(\s*input\s*\[)(\d+)(:0\])", lambda m: f"{m.group(1)}{int(m.group(2)) - 1}{m.group(3)}")),
        ("ports", f"lib:{fast}", f"a {fast} Liberty whose bus type is a bit narrower",
         lambda target: edited_copy(paths["lib"][fast], target, r"bit_width : (\d+);\n(\s*)bit_from : (\d+);",
                                    lambda m: f"bit_width : {int(m.group(1)) - 1};\n{m.group(2)}bit_from : {int(m.group(3)) - 1};")),
        ("outline", "lef", "a LEF one site wider than the frozen outline",
         lambda target: edited_copy(paths["lef"], target, r"^  SIZE (\S+) BY", lambda m: f"  SIZE {float(m.group(1)) + 0.48:.2f} BY")),
        ("antennas", "lef", "a LEF with one input's ANTENNAGATEAREA removed",
         lambda target: edited_copy(paths["lef"], target, r"^\s*ANTENNAGATEAREA .*\n", "")),
        ("antennas", "lef", "a LEF with one output's ANTENNADIFFAREA removed",
         lambda target: edited_copy(paths["lef"], target, r"(DIRECTION OUTPUT ;\n(?:(?!  END ).*\n)*?)\s*ANTENNADIFFAREA .*\n", r"\1")),
        ("supplies", "lef", "a LEF with the VDD pin on Metal5",
         lambda target: edited_copy(paths["lef"], target, r"(  PIN VDD\n(?:.*\n)*?      LAYER )TopMetal1", r"\1Metal5")),
        ("corners", f"lib:{fast}", f"the {slow} Liberty given as the {fast} one",
         lambda target: shutil.copyfile(paths["lib"][slow], target)),
        ("constraints", f"sdc:{mode}", "an SDC that sources the sign-off helper",
         lambda target: edited_copy(paths["sdc"][mode], target, r"^(# Time the built clock tree)", "source /opt/signoff/sdc.tcl\n\\1")),
        ("parasitics", f"spef:{fast}", f"the {slow} SPEF given as the {fast} one", None),
        ("stream", "gds", "a GDS whose top cell has another name", small_gds),
    ]

    # Run the views as they are, which must pass
    print("check_views: self-test on the views as built")
    if run_checks(paths, *arguments):
        print("check_views: self-test FAILED: the views as built do not pass")
        return 1

    missed = 0
    for number, (area, view, label, make) in enumerate(cases, 1):
        print(f"check_views: self-test {number} of {len(cases)}: {label}")
        case = {key: dict(value) if isinstance(value, dict) else value for key, value in paths.items()}
        kind, _, key = view.partition(":")
        if make is None:
            case["spef"][key] = paths["spef"][slow]
        else:
            target = bad(f"case{number}_{os.path.basename(paths[kind][key] if key else paths[kind])}")
            make(target)
            if key:
                case[kind][key] = target
            else:
                case[kind] = target
        failures = run_checks(case, *arguments)
        if any(failed_area == area for failed_area, _ in failures):
            print(f"check_views: self-test {number} failed in '{area}' as it must")
        else:
            print(f"check_views: self-test FAILED: {label} passed '{area}'")
            missed += 1
    return missed


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree with one another and with the layout.")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the block")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings")
    parser.add_argument("--site-lef", required=True, help="cell LEF that holds the core site")
    parser.add_argument("--design", default=os.environ.get("FLOW_DESIGN", "ppu"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--self-test", metavar="FOLDER", help="check bad copies of the views, written to FOLDER")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    paths = view_paths(args.views, args.design, args.layout, settings["corners"].split(), args.modes)
    arguments = (settings, args.site_lef, args.design, args.modes)
    missing = [path for path in [paths["lef"], paths["netlist"], paths["gds"], paths["def"], *paths["lib"].values(),
                                 *paths["spef"].values(), *paths["sdc"].values()] if not os.path.isfile(path)]
    if missing:
        print(f"check_views: FAIL missing views: {' '.join(missing)}")
        sys.exit(1)

    if args.self_test:
        missed = self_test(args.self_test, paths, arguments)
        print(f"check_views: self-test {'PASSED' if not missed else f'FAILED, {missed} bad inputs passed'}")
        sys.exit(1 if missed else 0)

    failures = run_checks(paths, *arguments)
    print(f"check_views: {'PASSED' if not failures else f'FAILED, {len(failures)} problems'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
