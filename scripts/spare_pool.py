"""Spare cell pool."""

import argparse
import math
import os
import re
import sys

TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
BUFFER_LEVELS = 8
PARSE_REPORT_LIMIT = 10
SETTINGS = ("spare_prefix", "spare_columns", "spare_rows", "spare_cluster", "spare_tie_loads",
            "spare_reach", "spare_box", "spare_share")
PHYSICAL = re.compile(r"fill|filler|decap|tap", re.IGNORECASE)
SKIPPED_SECTIONS = {"VIAS", "PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES",
                    "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY"}
ROTATED = {"E", "W", "FE", "FW"}

lines = []
failures = []
parse_errors = []


def say(text):
    line = "spare_pool: " + text
    print(line, flush=True)
    lines.append(line)


def parse_error(text):
    parse_errors.append(text)


# Settings

def tcl_word(text, start):
    """Returns the Tcl word at start, a braced list or the rest of the line."""
    if text.startswith("{", start):
        depth = 0
        for position in range(start, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    return text[start + 1:position]
        return None
    return text[start:].split("\n", 1)[0].split(";", 1)[0].strip()


def positive(value, kind, name):
    try:
        number = kind(value)
    except ValueError:
        number = 0
    if not number > 0 or not math.isfinite(number):
        raise ValueError("setting %s '%s' is not a positive %s" % (name, value, "integer" if kind is int else "number"))
    return number


def read_rule(path):
    # Settings that source a block's own file take its values after their own
    try:
        text = open(path).read()
        if re.search(r"^source .*\bblocks\b", text, re.MULTILINE):
            block = os.path.join(os.path.dirname(path), "blocks", os.environ.get("FLOW_DESIGN", "ppu") + ".tcl")
            text += "\n" + open(block).read()
    except OSError as error:
        failures.append("can't read the settings %s (%s)" % (error.filename, error.strerror))
        return None
    raw = {}
    for name in SETTINGS:
        matches = list(re.finditer(r"^[ \t]*set[ \t]+%s[ \t]+" % name, text, re.MULTILINE))
        if not matches:
            failures.append("setting %s is missing from %s" % (name, path))
            continue
        value = tcl_word(text, matches[-1].end())
        if not value:
            failures.append("setting %s in %s has no value or an open brace" % (name, path))
            continue
        raw[name] = value
    if len(raw) < len(SETTINGS):
        return None

    try:
        rule = {"prefix": raw["spare_prefix"]}
        if not re.fullmatch(r"[A-Za-z][A-Za-z0-9]*", rule["prefix"]):
            raise ValueError("setting spare_prefix '%s' is not a plain word" % rule["prefix"])
        for key in ("columns", "rows", "tie_loads"):
            rule[key] = positive(raw["spare_" + key], int, "spare_" + key)
        rule["reach"] = positive(raw["spare_reach"], float, "spare_reach")
        rule["box"] = positive(raw["spare_box"], float, "spare_box")
        words = raw["spare_cluster"].split()
        if not words or len(words) % 2:
            raise ValueError("setting spare_cluster is not a list of cells and counts")
        rule["cluster"] = {}
        for master, count in zip(words[0::2], words[1::2]):
            if master in rule["cluster"]:
                raise ValueError("setting spare_cluster names %s twice" % master)
            rule["cluster"][master] = positive(count, int, "spare_cluster")
        share = [positive(value, float, "spare_share") for value in raw["spare_share"].split()]
        if len(share) != 2 or not share[0] < share[1]:
            raise ValueError("setting spare_share '%s' is not a low and a high percentage" % raw["spare_share"])
        rule["share"] = share
    except ValueError as error:
        failures.append("%s in %s" % (error, path))
        return None
    return rule


# Cell library

def read_lef(paths):
    """Returns {master: {class, size, pins: {name: direction}}}, without supply pins."""
    masters = {}
    supplies = set()
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            failures.append("can't read the LEF %s (%s)" % (path, error.strerror))
            continue
        name = master = pin = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                master = {"class": "", "size": None, "pins": {}}
                masters[name] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                supplies.add((name, pin))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                master = None
        handle.close()
    for name, master in masters.items():
        master["pins"] = {pin: direction for pin, direction in master["pins"].items() if (name, pin) not in supplies}
        master["inputs"] = sorted(pin for pin, direction in master["pins"].items() if direction == "INPUT")
        master["outputs"] = sorted(pin for pin, direction in master["pins"].items() if direction == "OUTPUT")
    return masters


def role(name, master):
    """Sorts a master into macro, physical, diode, tie, gate, flop or logic."""
    kind = master["class"]
    if kind.split(" ")[0] in ("BLOCK", "PAD", "RING", "COVER"):
        return "macro"
    if kind in ("CORE SPACER", "CORE WELLTAP") or kind.startswith("ENDCAP") or PHYSICAL.search(name):
        return "physical"
    if kind == "CORE ANTENNACELL":
        return "diode"
    if name in (TIE_LOW, TIE_HIGH) or kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    if "GCLK" in master["pins"]:
        return "gate"
    if {"D", "CLK", "RESET_B"} <= set(master["pins"]):
        return "flop"
    return "logic"


# DEF

def read_def(path, masters, prefix, label="DEF"):
    """Reads rows, components and nets in one pass."""
    design = {"units": None, "rows": [], "cells": {}, "physical": 0, "nets": {}, "pins": {},
              "component_count": None, "net_count": None, "sections": set(), "ended": False}
    tracked = set()
    spare_head = prefix + "_"
    section = None
    skip_end = None
    statement = []
    statement_line = 0
    in_route = False
    components = nets = 0
    number = 0

    try:
        handle = open(path)
    except OSError as error:
        failures.append("can't read the DEF %s (%s)" % (path, error.strerror))
        return None

    for number, line in enumerate(handle, 1):
        if skip_end is not None:
            if line.lstrip().startswith("END ") and line.split()[:2] == ["END", skip_end]:
                skip_end = None
            continue

        # Skip wiring quickly
        if section == "NETS" and in_route:
            if ";" in line:
                in_route = False
                statement = []
            continue

        words = line.split()
        if not words:
            continue

        if section is None:
            if words[0] == "END" and words[1:] == ["DESIGN"]:
                design["ended"] = True
                break
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[1].isdigit() and words[2] == ";":
                section = words[0]
                design["sections"].add(section)
                design["component_count" if section == "COMPONENTS" else "net_count"] = int(words[1])
                continue
            if words[0] in SKIPPED_SECTIONS:
                skip_end = words[0]
                continue
            if words[0] in HEADER_STATEMENTS and words[-1] == ";":
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and words[3].isdigit():
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    try:
                        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                        design["rows"].append((x, y, x + count * step))
                    except (IndexError, ValueError):
                        parse_error(label + " line %d: ROW not understood" % number)
                continue
            parse_error(label + " line %d: '%s' not understood" % (number, line.strip()[:60]))
            continue

        if words[0] == "END" and words[1:] == [section]:
            if statement:
                parse_error(label + " line %d: %s ends inside a statement" % (number, section))
            section = None
            statement = []
            continue

        if not statement:
            if words[0] != "-":
                parse_error(label + " line %d: %s line '%s' not understood" % (number, section, line.strip()[:60]))
                continue
            statement_line = number

        # Components
        if section == "COMPONENTS":
            statement.extend(words)
            if statement[-1] != ";":
                continue
            components += 1
            tokens, statement = statement, []
            if len(tokens) < 4:
                parse_error(label + " line %d: component not understood" % statement_line)
                continue
            name, master_name = tokens[1], tokens[2]
            master = masters.get(master_name)
            if master is None:
                parse_error(label + " line %d: master %s of %s is in no LEF" % (statement_line, master_name, name))
                continue
            kind = role(master_name, master)
            if kind == "physical":
                design["physical"] += 1
                continue
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in tokens:
                    at = tokens.index(status)
                    try:
                        if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                            raise ValueError
                        place = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                    except (IndexError, ValueError):
                        parse_error(label + " line %d: placement of %s not understood" % (statement_line, name))
                    break
            spare = name.replace("\\", "").startswith(spare_head)
            design["cells"][name] = (master_name, kind, place, spare)
            if spare or (kind == "logic" and len(master["inputs"]) == 1 and len(master["outputs"]) == 1):
                tracked.add(name)
            continue

        # Nets
        statement.extend(words)
        if "+" not in statement and statement[-1] != ";":
            continue
        nets += 1
        end = statement.index("+") if "+" in statement else len(statement) - 1
        tokens = statement[2:end]
        connections = []
        position = 0
        while position < len(tokens):
            if tokens[position] != "(" or ")" not in tokens[position:]:
                parse_error(label + " line %d: connections of net %s not understood" % (statement_line, statement[1]))
                connections = []
                break
            close = tokens.index(")", position)
            if close - position < 3 or tokens[position + 1] == "*":
                parse_error(label + " line %d: connection of net %s not understood" % (statement_line, statement[1]))
            else:
                connections.append((tokens[position + 1], tokens[position + 2]))
            position = close + 1
        if any(inst in tracked for inst, pin in connections):
            design["nets"][statement[1]] = connections
            for inst, pin in connections:
                if inst in tracked:
                    design["pins"].setdefault(inst, {})[pin] = statement[1]
        in_route = statement[-1] != ";"
        statement = []
    handle.close()

    # Check the frame of the file
    for name, count, seen in (("COMPONENTS", design["component_count"], components),
                              ("NETS", design["net_count"], nets)):
        if name not in design["sections"]:
            parse_error(label + " has no %s section" % name)
        elif count != seen:
            parse_error(label + " declares %d %s and holds %d" % (count, name, seen))
    if section is not None or skip_end is not None:
        parse_error(label + " ends inside %s" % (section or skip_end))
    elif not design["ended"]:
        parse_error(label + " has no END DESIGN after line %d" % number)
    if design["units"] is None:
        parse_error(label + " has no UNITS DISTANCE MICRONS")
    if not design["rows"]:
        parse_error(label + " has no ROW")
    return design


# Pool rules

class Netlist:
    """Drivers and loads of the nets that touch the pool."""

    def __init__(self, design, masters):
        self.cells = design["cells"]
        self.nets = design["nets"]
        self.pins = design["pins"]
        self.masters = masters

    def direction(self, inst, pin):
        return self.masters[self.cells[inst][0]]["pins"].get(pin) if inst in self.cells else None

    def drivers(self, net):
        return [inst for inst, pin in self.nets.get(net, ()) if self.direction(inst, pin) == "OUTPUT"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, ())
                if inst == "PIN"
                or (self.direction(inst, pin) in ("INPUT", "INOUT") and self.cells[inst][1] != "diode")]

    def net(self, inst, pin):
        return self.pins.get(inst, {}).get(pin)

    def sources(self, net):
        """Returns the drivers of a net, with a port counted as one."""
        return [inst for inst, pin in self.nets.get(net, ()) if inst == "PIN" or self.direction(inst, pin) == "OUTPUT"]

    def tie_of(self, net):
        ties = [inst for inst in self.sources(net) if inst != "PIN" and self.cells[inst][1] == "tie"] if net else []
        return ties[0] if ties else None

    def tied(self, net, tie_master, names):
        sources = self.drivers(net) if net else []
        return len(sources) == 1 and sources[0] in names and self.cells[sources[0]][0] == tie_master

    def clock_source(self, net):
        """Follows a clock back through buffers that the clock tree added."""
        for _ in range(BUFFER_LEVELS + 1):
            sources = self.drivers(net)
            if len(sources) != 1:
                return None
            inst = sources[0]
            master_name, kind, place, spare = self.cells[inst]
            inputs = self.masters[master_name]["inputs"]
            if spare or kind != "logic" or len(inputs) != 1:
                return inst
            net = self.net(inst, inputs[0])
        return None

    def gate_open(self, gate, names):
        """Tells whether a clock gate's GATE is on a design net or its cluster's tie-high net."""
        net = self.net(gate, "GATE")
        sources = self.sources(net) if net else []
        if not sources:
            return False
        if self.tie_of(net):
            return self.tied(net, TIE_HIGH, names)
        return True


def unused_faults(name, names, gates, netlist, masters):
    """Returns how a spare departs from the rule for an unused spare."""
    master_name, kind = netlist.cells[name][0], netlist.cells[name][1]
    master = masters[master_name]
    where = "%s (%s)" % (name, master_name)
    faults = []
    if kind == "logic":
        for pin in master["inputs"]:
            net = netlist.net(name, pin)
            if not netlist.tied(net, TIE_LOW, names) and not netlist.tied(net, TIE_HIGH, names):
                faults.append("%s input %s is not tied by its cluster" % (where, pin))
        for pin in master["outputs"]:
            count = len(netlist.loads(netlist.net(name, pin)))
            if count:
                faults.append("%s output %s drives %s" % (where, pin, plural(count, "input")))
    elif kind == "flop":
        if not netlist.tied(netlist.net(name, "D"), TIE_LOW, names):
            faults.append("%s D is not tied low by its cluster" % where)
        if not netlist.tied(netlist.net(name, "RESET_B"), TIE_HIGH, names):
            faults.append("%s RESET_B is not tied high by its cluster" % where)
        if netlist.clock_source(netlist.net(name, "CLK")) not in gates:
            faults.append("%s CLK does not come from the clock gate of its cluster" % where)
    elif kind == "gate":
        if not netlist.tied(netlist.net(name, "GATE"), TIE_LOW, names):
            faults.append("%s GATE is not tied low by its cluster" % where)
        if netlist.net(name, "CLK") is None:
            faults.append("%s CLK is on no net" % where)
    elif kind == "diode":
        for pin in master["pins"]:
            if netlist.net(name, pin) is not None:
                faults.append("%s pin %s is on net %s" % (where, pin, netlist.net(name, pin)))
    return faults


def used_faults(name, names, gates, netlist, masters):
    """Returns how a spare that an ECO took departs from the rule for a used spare."""
    master_name, kind = netlist.cells[name][0], netlist.cells[name][1]
    master = masters[master_name]
    where = "%s (%s) is used, and" % (name, master_name)
    faults = []
    for pin in master["inputs"]:
        net = netlist.net(name, pin)
        if net is None:
            faults.append("%s its input %s is on no net" % (where, pin))
        elif not netlist.sources(net):
            faults.append("%s its input %s is on net %s, which has no driver" % (where, pin, net))
    if kind in ("logic", "gate"):
        for pin in master["outputs"]:
            if not netlist.loads(netlist.net(name, pin)):
                faults.append("%s its output %s drives no input" % (where, pin))

    # A used flop's Q may feed the scan chain alone, so only D and the clock are judged
    if kind == "flop":
        tie = netlist.tie_of(netlist.net(name, "D"))
        if tie:
            faults.append("%s its D is held by the tie cell %s" % (where, tie))
        gate = netlist.clock_source(netlist.net(name, "CLK"))
        if gate not in gates:
            faults.append("%s its CLK does not come from the clock gate of its cluster" % where)
        elif not netlist.gate_open(gate, names):
            faults.append("%s the clock gate %s of its cluster is held closed" % (where, gate))
    elif kind == "gate" and not netlist.gate_open(name, names):
        faults.append("%s its GATE is on neither a design net nor the tie-high net of its cluster" % where)
    return faults


def check_cluster(label, names, netlist, rule, masters, eco):
    """Checks one cluster and returns the spares that no longer meet the unused rule."""
    cells = netlist.cells
    by_type = {}
    for name in names:
        by_type.setdefault(cells[name][0], []).append(name)

    # Check the types and counts
    for master_name, count in rule["cluster"].items():
        found = len(by_type.get(master_name, []))
        if found == 0:
            failures.append("cluster %s has no %s" % (label, master_name))
        elif found != count:
            failures.append("cluster %s has %d %s, the rule %d" % (label, found, master_name, count))
    for master_name in sorted(set(by_type) - set(rule["cluster"]) - {TIE_LOW, TIE_HIGH}):
        failures.append("cluster %s holds %s, which the rule doesn't list" % (label, master_name))

    # Check the ties
    # After an ECO a tie drives fewer inputs than the pool was built with,
    # so only the limit of each tie still holds.
    for tie_master, level in ((TIE_LOW, "low"), (TIE_HIGH, "high")):
        ties = by_type.get(tie_master, [])
        inputs = 0
        for tie in sorted(ties):
            count = len(netlist.loads(netlist.net(tie, masters[tie_master]["outputs"][0])))
            inputs += count
            if count > rule["tie_loads"]:
                failures.append("%s (%s) drives %s, over the limit of %d"
                                % (tie, tie_master, plural(count, "input"), rule["tie_loads"]))
        needed = math.ceil(inputs / rule["tie_loads"])
        if not eco and len(ties) != needed:
            failures.append("cluster %s has %d %s for %d tied-%s inputs, which need %d"
                            % (label, len(ties), tie_master, inputs, level, needed))

    # Check the connections
    gates = [name for name in names if cells[name][1] == "gate"]
    used = []
    for name in sorted(names):
        if cells[name][1] == "tie":
            continue
        faults = unused_faults(name, names, gates, netlist, masters)
        if faults and eco:
            used.append(name)
            faults = used_faults(name, names, gates, netlist, masters)
        failures.extend(faults)
    return used


def compare_base(base, design):
    """Holds the ECO layout's pool to the base's: same cells, masters, places and orientations."""
    base_spares = {name: cell for name, cell in base["cells"].items() if cell[3]}
    eco_spares = {name: cell for name, cell in design["cells"].items() if cell[3]}
    if not base_spares:
        failures.append("the base has no pool")
        return
    if base["units"] != design["units"]:
        failures.append("the base has %d database units per micron and the ECO layout %d"
                        % (base["units"], design["units"]))
        return

    def where(place):
        if place is None:
            return "no place"
        return "%.3f %.3f %s" % (place[0] / base["units"], place[1] / base["units"], place[2])

    faults = {"missing": [], "added": [], "with another master": [], "moved or turned": []}
    unchanged = 0
    for name in sorted(set(base_spares) | set(eco_spares)):
        if name not in eco_spares:
            faults["missing"].append("%s (%s) of the base is not in the ECO layout" % (name, base_spares[name][0]))
        elif name not in base_spares:
            faults["added"].append("%s (%s) is not in the base" % (name, eco_spares[name][0]))
        elif base_spares[name][0] != eco_spares[name][0]:
            faults["with another master"].append("%s is %s in the base and %s in the ECO layout"
                                                 % (name, base_spares[name][0], eco_spares[name][0]))
        elif base_spares[name][2] != eco_spares[name][2]:
            faults["moved or turned"].append("%s (%s) stands at %s in the base and at %s in the ECO layout"
                                             % (name, base_spares[name][0], where(base_spares[name][2]),
                                                where(eco_spares[name][2])))
        else:
            unchanged += 1
    say("base pool %d cells, ECO layout %d, %d unchanged, %s"
        % (len(base_spares), len(eco_spares), unchanged,
           ", ".join("%d %s" % (len(items), kind) for kind, items in faults.items())))
    for kind, items in faults.items():
        failures.extend(items[:PARSE_REPORT_LIMIT])
        if len(items) > PARSE_REPORT_LIMIT:
            failures.append("%d more spares %s" % (len(items) - PARSE_REPORT_LIMIT, kind))


# Report helpers

def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def outline(cell, masters, units):
    """Returns the placed box of a cell in um."""
    master_name, kind, place, spare = cell
    width, height = masters[master_name]["size"] or (0.0, 0.0)
    x, y, orient = place
    if orient in ROTATED:
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files")
    parser.add_argument("--eco", metavar="BASE", help="routed DEF that a metal-only ECO of this layout started from")
    parser.add_argument("--out", help="file for a copy of the report")
    args = parser.parse_args()

    rule = read_rule(args.settings)
    lefs = args.lef
    if not lefs and os.environ.get("FLOW_HOME"):
        lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")]
    if not lefs:
        failures.append("no LEF given and no FLOW_HOME to find the cell LEF")
    masters = read_lef(lefs or [])
    if rule and masters:
        for name in list(rule["cluster"]) + [TIE_LOW, TIE_HIGH]:
            if name not in masters:
                failures.append("spare cell %s is in no LEF" % name)
    if failures:
        finish(args.out)

    say("reading %s" % args.def_file)
    design = read_def(args.def_file, masters, rule["prefix"])
    check_read(design, args.out)
    units = design["units"]
    cells = design["cells"]

    # Read the base of an ECO
    base = None
    if args.eco:
        say("reading the base %s" % args.eco)
        base = read_def(args.eco, masters, rule["prefix"], "base DEF")
        check_read(base, args.out)

    # Find the core and the grid
    row_ys = sorted({y for x, y, right in design["rows"]})
    row_height = min((upper - lower for lower, upper in zip(row_ys, row_ys[1:])), default=0)
    if row_height <= 0:
        failures.append("DEF has rows at one height only, so the top of the core is unknown")
        finish(args.out)
    core = (min(row[0] for row in design["rows"]) / units, row_ys[0] / units,
            max(row[2] for row in design["rows"]) / units, (row_ys[-1] + row_height) / units)
    pitch_x = (core[2] - core[0]) / rule["columns"]
    pitch_y = (core[3] - core[1]) / rule["rows"]
    say("core %.1f %.1f %.1f %.1f um, grid %d x %d, pitch %.1f x %.1f um"
        % (core + (rule["columns"], rule["rows"], pitch_x, pitch_y)))

    # Sort the spare instances into clusters
    clusters = {}
    pattern = re.compile(r"%s_(\d+)_(\d+)_(\d+)" % re.escape(rule["prefix"]))
    for name, cell in cells.items():
        if not cell[3]:
            continue
        match = pattern.fullmatch(name.replace("\\", ""))
        if not match:
            failures.append("%s bears the spare prefix but not the form %s_COLUMN_ROW_INDEX" % (name, rule["prefix"]))
            continue
        column, row, index = (int(group) for group in match.groups())
        if column >= rule["columns"] or row >= rule["rows"]:
            failures.append("%s lies outside the %d x %d grid" % (name, rule["columns"], rule["rows"]))
            continue
        if cell[2] is None:
            failures.append("%s is not placed" % name)
            continue
        clusters.setdefault((column, row), {})[index] = name
    spare_count = sum(len(members) for members in clusters.values())

    # Compare the pool with the base
    eco = base is not None
    if eco:
        compare_base(base, design)

    # Check the cells of each cluster
    netlist = Netlist(design, masters)
    order = sorted(clusters, key=lambda key: (key[1], key[0]))
    used = {}
    for key in order:
        used[key] = check_cluster("%d_%d" % key, set(clusters[key].values()), netlist, rule, masters, eco)
    used_names = {name for names in used.values() for name in names}

    # Tabulate the types
    types = list(rule["cluster"]) + [TIE_LOW, TIE_HIGH]
    types += sorted({cells[name][0] for members in clusters.values() for name in members.values()} - set(types))
    tied = {"low": 0, "high": 0}
    for master_name, count in rule["cluster"].items():
        kind = role(master_name, masters[master_name])
        if kind == "logic":
            tied["low"] += count * len(masters[master_name]["inputs"])
        elif kind == "gate":
            tied["low"] += 2 * count
        elif kind == "flop":
            tied["low"] += 3 * count
            tied["high"] += count
    per_cluster = dict(rule["cluster"])
    per_cluster[TIE_LOW] = math.ceil(tied["low"] / rule["tie_loads"])
    per_cluster[TIE_HIGH] = math.ceil(tied["high"] / rule["tie_loads"])
    columns = ("%-18s %6s %12s" % ("type", "count", "per cluster")) + (" %6s %6s" % ("used", "free") if eco else "")
    say(columns + " %10s" % "area um2")
    total_area = 0.0
    for master_name in types:
        members = [name for names in clusters.values() for name in names.values() if cells[name][0] == master_name]
        width, height = masters[master_name]["size"] or (0.0, 0.0)
        total_area += len(members) * width * height
        row = "%-18s %6d %12s" % (master_name, len(members), per_cluster.get(master_name, "none"))
        if eco and master_name in (TIE_LOW, TIE_HIGH):
            row += " %6s %6s" % ("-", "-")
        elif eco:
            taken = sum(1 for name in members if name in used_names)
            row += " %6d %6d" % (taken, len(members) - taken)
        say(row + " %10.1f" % (len(members) * width * height))
    row = "%-18s %6d %12d" % ("total", spare_count, sum(per_cluster.values()))
    if eco:
        row += " %6d %6s" % (len(used_names), "")
    say(row + " %10.1f" % total_area)
    say("%d clusters of %d" % (len(clusters), rule["columns"] * rule["rows"]))

    # List the used spares by cluster and type
    if eco:
        say("%d spares used in %d clusters" % (len(used_names), sum(1 for names in used.values() if names)))
        if used_names:
            say("%-7s %-18s %4s  %s" % ("cluster", "type", "used", "cells"))
        for key in order:
            index = {name: number for number, name in clusters[key].items()}
            for master_name in types:
                names = sorted((name for name in used[key] if cells[name][0] == master_name), key=index.get)
                if names:
                    say("%-7s %-18s %4d  %s" % ("%d_%d" % key, master_name, len(names), " ".join(names)))

    if not clusters:
        failures.append("no pool, no instance named %s_COLUMN_ROW_INDEX" % rule["prefix"])
        finish(args.out)

    # Measure the spread of each cluster
    centres = {}
    for column in range(rule["columns"]):
        for row in range(rule["rows"]):
            if (column, row) not in clusters:
                failures.append("no cluster at column %d row %d" % (column, row))
    for key in order:
        label = "%d_%d" % key
        names = set(clusters[key].values())
        if sorted(clusters[key]) != list(range(len(names))):
            failures.append("cluster %s has indices other than 0 to %d" % (label, len(names) - 1))
        boxes = [outline(cells[name], masters, units) for name in names]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        centres[label] = centre
        grid = (core[0] + (key[0] + 0.5) * pitch_x, core[1] + (key[1] + 0.5) * pitch_y)
        say("cluster %-5s centre %7.1f %7.1f um, box %5.1f x %5.1f um, %2d cells, %6.1f um off its grid point"
            % (label, centre[0], centre[1], box[2] - box[0], box[3] - box[1], len(names),
               abs(centre[0] - grid[0]) + abs(centre[1] - grid[1])))
        if box[2] - box[0] > rule["box"] or box[3] - box[1] > rule["box"]:
            failures.append("cluster %s spans %.1f x %.1f um, over %.0f x %.0f um"
                            % (label, box[2] - box[0], box[3] - box[1], rule["box"], rule["box"]))

    # Check the distance between clusters
    spacing = min(pitch_x, pitch_y) / 4
    labels = sorted(centres)
    closest = None
    for first in range(len(labels)):
        for second in range(first + 1, len(labels)):
            a, b = centres[labels[first]], centres[labels[second]]
            distance = math.hypot(a[0] - b[0], a[1] - b[1])
            if closest is None or distance < closest[0]:
                closest = (distance, labels[first], labels[second])
            if distance < spacing:
                failures.append("clusters %s and %s are %.1f um apart, under %.1f um"
                                % (labels[first], labels[second], distance, spacing))
    if closest:
        say("closest clusters %s and %s, %.1f um apart (at least %.1f um)" % (closest[1], closest[2], closest[0],
                                                                            spacing))

    # Measure the reach of the design logic
    points = list(centres.values())
    worst = (0.0, None, 0.0, 0.0)
    beyond = 0
    logic = 0
    for name, cell in cells.items():
        if cell[3] or cell[1] not in ("logic", "flop", "gate"):
            continue
        logic += 1
        if cell[2] is None:
            failures.append("logic cell %s is not placed" % name)
            continue
        left, bottom, right, top = outline(cell, masters, units)
        x, y = (left + right) / 2, (bottom + top) / 2
        distance = min(abs(x - px) + abs(y - py) for px, py in points)
        if distance > rule["reach"]:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, x, y)
    say("worst reach %.1f um at %s, %.1f %.1f um (at most %.1f um)" % (worst[0], worst[1], worst[2], worst[3],
                                                                       rule["reach"]))
    if beyond:
        failures.append("%d logic cells lie over %.1f um from every cluster, the worst %s at %.1f um"
                        % (beyond, rule["reach"], worst[1], worst[0]))

    # Measure the share
    spare_logic = sum(1 for members in clusters.values() for name in members.values()
                      if cells[name][1] in ("logic", "flop", "gate"))
    share = 100.0 * spare_logic / logic if logic else float("inf")
    say("share %d spare logic cells of %d logic cells, %.2f %% (%.1f to %.1f %%)"
        % (spare_logic, logic, share, rule["share"][0], rule["share"][1]))
    if not rule["share"][0] <= share <= rule["share"][1]:
        failures.append("share %.2f %% is outside %.1f to %.1f %%" % (share, rule["share"][0], rule["share"][1]))

    if not failures:
        say("PASS, %d clusters, %d cells, %sworst reach %.1f um, share %.2f %%"
            % (len(clusters), spare_count, "%d used, " % len(used_names) if eco else "", worst[0], share))
    finish(args.out)


def check_read(design, out):
    """Stops at a DEF that can't be read or is not understood."""
    if design is None:
        finish(out)
    failures.extend(parse_errors[:PARSE_REPORT_LIMIT])
    if len(parse_errors) > PARSE_REPORT_LIMIT:
        failures.append("%d more DEF lines are not understood" % (len(parse_errors) - PARSE_REPORT_LIMIT))
    if parse_errors:
        finish(out)
    say("%d components, %d nets, %d fill and decap cells" % (design["component_count"], design["net_count"],
                                                             design["physical"]))


def finish(out):
    for text in failures:
        say("FAIL, " + text)
    if out:
        with open(out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
