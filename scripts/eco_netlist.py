"""Gate-level netlist, Liberty and DEF readers for the ECO scripts"""

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []

    def drivers(self, library):
        """Map each net to the (instance, pin) or port that drives it."""
        driven = {}
        for port in self.inputs:
            driven[port] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None and library.direction(cell, pin) == "output":
                    driven[net] = (name, pin)
        return driven

    def loads(self, library):
        """Map each net to the (instance, pin) list that it feeds."""
        fed = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None and library.direction(cell, pin) == "input":
                    fed.setdefault(net, []).append((name, pin))
        for port in self.outputs:
            fed.setdefault(port, []).append(("port", port))
        return fed


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _expand_range(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def read_verilog(path):
    """Reads a flat structural netlist of one module."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    ranges = {}
    position = 0

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def expression():
        """A net, a bit, a constant or a concatenation, as a list of bits, MSB first."""
        token = take()
        if token == "{":
            bits = []
            while peek() != "}":
                bits.extend(expression())
                if peek() == ",":
                    take()
            take()
            return bits
        if "'" in token:
            value = token.split("'")[1]
            base, digits = value[0].lower(), value[1:].replace("_", "")
            width = int(token.split("'")[0])
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return ["1'b%d" % ((number >> bit) & 1) for bit in range(width - 1, -1, -1)]
        name = _name(token)
        if peek() == "[":
            take()
            msb = int(take())
            if peek() == ":":
                take()
                lsb = int(take())
                take()
                return _expand_range(name, msb, lsb)
            take()
            return ["%s[%d]" % (name, msb)]
        if name in ranges:
            return _expand_range(name, *ranges[name])
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            netlist.module = _name(take())
            while take() != ";":
                pass
        elif token in ("input", "output", "wire", "inout"):
            width = None
            if peek() == "[":
                take()
                msb = int(take())
                take()
                lsb = int(take())
                take()
                width = (msb, lsb)
            while True:
                name = _name(take())
                if width:
                    ranges[name] = width
                bits = _expand_range(name, *width) if width else [name]
                if token == "input":
                    netlist.inputs.extend(bits)
                elif token == "output":
                    netlist.outputs.extend(bits)
                separator = take()
                if separator == ";":
                    break
        elif token == "assign":
            left = expression()
            take()
            right = expression()
            take()
            netlist.assigns.extend(zip(left, right))
        elif token == "endmodule":
            break
        else:
            cell = _name(token)
            name = _name(take())
            take()
            pins = {}
            while peek() != ")":
                if take() != ".":
                    raise ValueError("%s: unexpected text in instance %s" % (path, name))
                pin = _name(take())
                take()
                bits = [] if peek() == ")" else expression()
                take()
                if len(bits) <= 1:
                    pins[pin] = bits[0] if bits else None
                else:
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                if peek() == ",":
                    take()
            take()
            take()
            netlist.instances[name] = (cell, pins)
    if netlist.module is None:
        raise ValueError("%s: no module" % path)
    return netlist


class Library:
    """Pin directions and functions of Liberty cells."""

    def __init__(self):
        self.cells = {}

    def read(self, path):
        cell = None
        pin = None
        bus = None
        depth = 0
        cell_depth = pin_depth = bus_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and cell is None:
                    cell = {"pins": {}, "kind": "logic", "area": 0.0}
                    self.cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match_pin = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                    match_bus = re.match(r"bus\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                    if match_bus and pin is None:
                        bus = {"name": match_bus.group(1), "direction": None}
                        bus_depth = depth
                    elif match_pin and pin is None:
                        name = match_pin.group(1)
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                        if bus is not None and bus["direction"]:
                            pin["direction"] = bus["direction"]
                        pin_depth = depth
                    elif re.match(r"(ff|ff_bank)\s*\(", stripped):
                        cell["kind"] = "flop"
                    elif re.match(r"latch\s*\(", stripped):
                        cell["kind"] = "latch" if cell["kind"] == "logic" else cell["kind"]
                    elif "clock_gating_integrated_cell" in stripped:
                        cell["kind"] = "clock_gate"
                    elif stripped.startswith("area") and pin is None:
                        cell["area"] = float(re.findall(r"[\d.]+", stripped)[0])
                    else:
                        match_direction = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                        if match_direction:
                            if pin is not None:
                                pin["direction"] = match_direction.group(1)
                            elif bus is not None:
                                bus["direction"] = match_direction.group(1)
                                cell.setdefault("buses", {})[bus["name"]] = bus["direction"]
                        match_function = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                        if match_function and pin is not None:
                            pin["function"] = match_function.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if bus is not None and depth <= bus_depth:
                    bus = None
                if cell is not None and depth <= cell_depth:
                    cell = None
        return self

    def has(self, cell):
        return cell in self.cells

    def kind(self, cell):
        if cell not in self.cells:
            raise KeyError("no Liberty cell %s" % cell)
        return self.cells[cell]["kind"]

    def direction(self, cell, pin):
        cell_entry = self.cells.get(cell)
        if cell_entry is None:
            raise KeyError("no Liberty cell %s" % cell)
        entry = cell_entry["pins"].get(pin)
        if entry is None or entry["direction"] is None:
            base = re.sub(r"\[[\d:]+\]$", "", pin)
            for name, value in cell_entry["pins"].items():
                if re.sub(r"\[[\d:]+\]$", "", name) == base and value["direction"]:
                    return value["direction"]
            if base in cell_entry.get("buses", {}):
                return cell_entry["buses"][base]
            raise KeyError("cell %s has no pin %s" % (cell, pin))
        return entry["direction"]

    def function(self, cell, pin):
        return self.cells[cell]["pins"][pin]["function"]

    def outputs(self, cell):
        return [name for name, entry in self.cells[cell]["pins"].items() if entry["direction"] == "output"]

    def inputs(self, cell):
        return [name for name, entry in self.cells[cell]["pins"].items() if entry["direction"] == "input"]


def read_def(path, nets_of=None):
    """Components with master and place, pins, and the nets of the instances asked for.

    nets_of: a function of an instance name that says whether its nets are wanted;
    None reads every net.
    """
    components = {}
    pins = {}
    nets = {}
    section = None
    units = 1000.0
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                statement = ""
                continue
            statement += line
            if ";" not in line:
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    name = match.group(1).replace("\\", "")
                    location = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
                    components[name] = (match.group(2), location)
            elif section == "pins":
                match = re.match(r"\s*-\s+(\S+)", text)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match and place:
                    pins[match.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    continue
                head = text.split("+")[0]
                members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                if nets_of is None or any(nets_of(inst) for inst, _ in members):
                    nets[match.group(1).replace("\\", "")] = members
    if not components:
        raise ValueError("%s: no COMPONENTS section" % path)
    return components, pins, nets


def fail(tag, message):
    print("%s: FAIL, %s" % (tag, message), flush=True)
    sys.exit(1)
