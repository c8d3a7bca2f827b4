"""Scan chain tracing on a netlist or a DEF."""

import re
import sys
from collections import defaultdict

SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def plain(name):
    """Returns a name without Verilog or DEF escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


class Design:
    """Cells, their pin connections and the ports of one flat level."""

    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.locations = {}
        self.orients = {}
        self.port_places = {}
        self.alias = {}
        self.loads = None

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[second] = first

    def index(self):
        """Builds the table of pins on each net."""
        self.loads = defaultdict(list)
        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads[self.net(net)].append((inst, pin))
        for port, (direction, net) in self.ports.items():
            self.loads[self.net(net)].append((None, port))

    def pin_net(self, inst, pin):
        net = self.pins[inst].get(pin)
        return None if net is None else self.net(net)


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\(|\)|\{|\}|,|;|\.|:|=|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_verilog(path, top=None):
    """Reads a flat structural netlist into a Design."""
    words = tokens(open(path).read())
    design = Design()
    widths = {}
    position = 0
    count = len(words)
    while position < count:
        if words[position] == "module":
            name = words[position + 1]
            if top is None or plain(name) == top:
                break
        position += 1
    position += 1
    while position < count and words[position] != ";":
        position += 1
    position += 1

    def bits(expression):
        """Expands a connection into its bits, most significant first."""
        result = []
        items = [[]]
        depth = 0
        for word in expression:
            if word == "{":
                depth += 1
                if depth == 1:
                    continue
            elif word == "}":
                depth -= 1
                if depth == 0:
                    continue
            if word == "," and depth == 1:
                items.append([])
            else:
                items[-1].append(word)
        for item in items:
            if not item:
                continue
            if "'" in item[0]:
                size, value = item[0].split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                result += ["1'b%d" % ((number >> k) & 1) for k in reversed(range(int(size)))]
            elif len(item) >= 4 and item[1] == "[" and item[3] == "]":
                result.append("%s[%s]" % (plain(item[0]), item[2]))
            elif len(item) >= 6 and item[1] == "[" and item[3] == ":":
                high, low = int(item[2]), int(item[4])
                step = -1 if high >= low else 1
                result += ["%s[%d]" % (plain(item[0]), k) for k in range(high, low + step, step)]
            else:
                name = plain(item[0])
                if name in widths:
                    high, low = widths[name]
                    step = -1 if high >= low else 1
                    result += ["%s[%d]" % (name, k) for k in range(high, low + step, step)]
                else:
                    result.append(name)
        return result

    while position < count and words[position] != "endmodule":
        word = words[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if words[position] == "[":
                width = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = plain(words[position])
                    if width:
                        widths[name] = width
                    if word != "wire":
                        if width:
                            high, low = width
                            step = -1 if high >= low else 1
                            for k in range(high, low + step, step):
                                bit = "%s[%d]" % (name, k)
                                design.ports[bit] = (word, bit)
                        else:
                            design.ports[name] = (word, name)
                position += 1
            position += 1
        elif word == "assign":
            end = words.index(";", position)
            equal = words.index("=", position)
            left = bits(words[position + 1:equal])
            right = bits(words[equal + 1:end])
            for target, source in zip(left, right):
                design.join(source, target)
            position = end + 1
        else:
            master = plain(word)
            inst = plain(words[position + 1])
            position += 2
            if words[position] == "(":
                position += 1
            design.masters[inst] = master
            while words[position] != ";":
                if words[position] == ".":
                    pin = words[position + 1]
                    start = position + 3
                    depth = 1
                    end = start
                    while depth:
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            depth -= 1
                        end += 1
                    expression = words[start:end - 1]
                    connected = bits(expression)
                    if len(connected) == 1:
                        design.pins[inst][pin] = connected[0]
                    elif not connected:
                        design.pins[inst][pin] = None
                    else:
                        for k, net in enumerate(reversed(connected)):
                            design.pins[inst]["%s[%d]" % (pin, k)] = net
                    position = end
                else:
                    position += 1
            position += 1
    design.index()
    return design


# DEF

def read_def(path):
    """Reads components, pins and nets of a DEF into a Design."""
    design = Design()
    section = None
    units = 1000
    statement = []
    design.die = None
    for line in open(path):
        if not statement and line.split()[:1] == ["END"]:
            section = None
            continue
        for word in line.split():
            statement.append(word)
            if word != ";":
                continue
            head = statement[0]
            if section is None:
                if head == "UNITS":
                    units = int(statement[3])
                elif head == "DIEAREA":
                    numbers = [int(w) for w in statement if re.fullmatch(r"-?\d+", w)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
                elif head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
            elif head == "-":
                parse_def_statement(design, section, statement, units)
            statement = []
    design.units = units
    design.index()
    return design


def parse_def_statement(design, section, words, units):
    if section == "COMPONENTS":
        inst, master = plain(words[1]), words[2]
        design.masters[inst] = master
        design.pins[inst]
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                design.locations[inst] = (int(words[k + 2]) / units, int(words[k + 3]) / units)
                design.orients[inst] = words[k + 5]
    elif section == "PINS":
        name = plain(words[1])
        net = plain(words[words.index("NET") + 1]) if "NET" in words else name
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else "input"
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            return
        design.ports[name] = (direction, net)
        place = {}
        for k, word in enumerate(words):
            if word == "LAYER":
                place["layer"] = words[k + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                place["at"] = (int(words[k + 2]) / units, int(words[k + 3]) / units)
        design.port_places[name] = place
    elif section == "NETS":
        net = plain(words[1])
        k = 2
        while k < len(words) and words[k] == "(":
            first, second = words[k + 1], words[k + 2]
            if first == "PIN":
                design.join(net, plain(second))
            else:
                design.pins[plain(first)][second] = net
            k += 4


# Chains

def pass_through(master):
    """Returns the input and output pins of a cell that a scan path may cross."""
    name = master.lower()
    if "_buf_" in name or "dlygate" in name:
        return "A", "X", False
    if "_inv_" in name:
        return "A", "Y", True
    if "_dll" in name or "_dlh" in name:
        return "D", "Q", False
    return None


def scan_targets(design, net):
    """Follows a net through buffers and lockup latches to SCD pins and scan outputs."""
    found = []
    latches = []
    seen = set()
    todo = [(net, False)]
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.loads.get(net, []):
            if inst is None:
                if design.ports[pin][0] == "output" and SCAN_PORT.match(pin):
                    found.append((None, pin, inverted))
                continue
            if pin == "SCD":
                found.append((inst, pin, inverted))
                continue
            through = pass_through(design.masters[inst])
            if through and pin == through[0]:
                output = design.pin_net(inst, through[1])
                if output is not None:
                    if through[1] == "Q":
                        latches.append(inst)
                    todo.append((output, inverted ^ through[2]))
    return found, latches


def trace_chains(design, report=print):
    """Returns {k: chain} with the flops, latches, polarity and end of each chain."""
    chains = {}
    inputs = sorted((int(SCAN_PORT.match(p).group(2)), p) for p, (d, n) in design.ports.items()
                    if d == "input" and SCAN_PORT.match(p) and p.startswith("scan_in"))
    for k, port in inputs:
        flops, latches, inverted, end, fault = [], [], False, None, None
        net = design.net(design.ports[port][1])
        visited = set()
        while True:
            found, crossed = scan_targets(design, net)
            latches += crossed
            if len(found) != 1:
                fault = "%d scan loads after %s" % (len(found), flops[-1] if flops else port)
                break
            inst, pin, flip = found[0]
            inverted ^= flip
            if inst is None:
                end = pin
                break
            if inst in visited:
                fault = "loop at %s" % inst
                break
            visited.add(inst)
            flops.append(inst)
            net = design.pin_net(inst, "Q")
            if net is None:
                fault = "%s has no Q net" % inst
                break
        chains[k] = {"flops": flops, "latches": latches, "inverted": inverted, "end": end, "fault": fault}
        report("chain %d: %d flops, %s" % (k, len(flops), fault or "ends on %s" % end))
    return chains


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_trace.py NETLIST.v|LAYOUT.def")
    path = sys.argv[1]
    design = read_def(path) if path.endswith(".def") else read_verilog(path)
    for k, chain in trace_chains(design).items():
        if chain["flops"]:
            print("  first %s, last %s" % (chain["flops"][0], chain["flops"][-1]))


if __name__ == "__main__":
    main()
