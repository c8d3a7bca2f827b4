#!/usr/bin/env python3
"""Metal-only ECO patch"""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Library, fail, read_def, read_verilog  # noqa: E402
import scan_trace  # noqa: E402

TAG = "eco_patch"
SPARE = re.compile(r"^(\w+)_(\d+)_(\d+)_(\d+)$")


def odb(name):
    """An instance name as the database holds it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def say(message):
    print("%s: %s" % (TAG, message), flush=True)


def read_libraries(paths):
    library = Library()
    for path in paths:
        library.read(path)
    return library


def sequential(library, cell):
    return library.has(cell) and library.kind(cell) in ("flop", "latch")


def verilog_expression(function, pins):
    """A Liberty function as a Verilog expression of the given pin nets."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: pins[match.group(0)], text)


def data_input(netlist, library, register):
    """Where a changed register of the routed netlist best takes its difference.

    A register with an enable is fed by a mux whose select comes late, often
    from a port. The difference then enters at the mux's data input, off the
    select's path: the one input of the first gate before D (through buffers
    and inverters) whose cone reaches no port and which is not the
    register's own output. Without exactly one such input it enters at D.
    """
    drivers = netlist.drivers(library)
    cells = netlist.instances
    if register not in cells:
        fail(TAG, "%s is not in the routed netlist" % register)
    own = cells[register][1].get("Q")

    def source(net):
        seen = 0
        while net in drivers and drivers[net][0] != "port" and seen < 20:
            inst, _ = drivers[net]
            cell, pins = cells[inst]
            inputs = [pin for pin in library.inputs(cell) if pins.get(pin)]
            if library.kind(cell) != "logic" or len(inputs) != 1:
                return net
            net = pins[inputs[0]]
            seen += 1
        return net

    def reaches_port(net, depth=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen or depth > 40:
            return False
        seen.add(net)
        if net not in drivers:
            return False
        inst, _ = drivers[net]
        if inst == "port":
            return True
        cell, pins = cells[inst]
        if library.kind(cell) != "logic" or not library.inputs(cell):
            return False
        return any(reaches_port(pins[pin], depth + 1, seen) for pin in library.inputs(cell) if pins.get(pin))

    net = cells[register][1].get("D")
    while net in drivers and drivers[net][0] != "port":
        inst, _ = drivers[net]
        cell, pins = cells[inst]
        inputs = [pin for pin in library.inputs(cell) if pins.get(pin)]
        if library.kind(cell) != "logic" or not inputs:
            break
        if len(inputs) == 1:
            net = pins[inputs[0]]
            continue
        candidates = [pin for pin in inputs if source(pins[pin]) != own and not reaches_port(pins[pin])]
        if len(candidates) == 1:
            return (inst, candidates[0])
        break
    return (register, "D")


def tree_nets(netlist, library, loads, net, limit=400):
    """The nets, with their polarity, that a net's buffer and inverter tree drives."""
    found = []
    todo = [(net, False)]
    seen = set()
    while todo and len(found) < limit:
        current, inverted = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        found.append((current, inverted))
        for inst, pin in loads.get(current, []):
            if inst == "port":
                continue
            cell, pins = netlist.instances[inst]
            if library.kind(cell) != "logic" or len(library.inputs(cell)) != 1:
                continue
            outputs = library.outputs(cell)
            if len(outputs) != 1 or pins.get(outputs[0]) is None:
                continue
            function = (library.function(cell, outputs[0]) or "").replace(" ", "")
            if function == library.inputs(cell)[0]:
                todo.append((pins[outputs[0]], inverted))
            elif function in ("!%s" % library.inputs(cell)[0], "!(%s)" % library.inputs(cell)[0]):
                todo.append((pins[outputs[0]], not inverted))
    return found


def is_buffer(netlist, library, inst):
    """Tells whether a cell passes one input through, inverted or not."""
    cell = netlist.instances[inst][0]
    inputs = library.inputs(cell)
    outputs = library.outputs(cell)
    if library.kind(cell) != "logic" or len(inputs) != 1 or len(outputs) != 1:
        return False
    function = (library.function(cell, outputs[0]) or "").replace(" ", "")
    return function in (inputs[0], "!%s" % inputs[0], "!(%s)" % inputs[0])


def cone_command(args):
    library = read_libraries(args.lib)
    base = read_verilog(args.base_synth)
    new = read_verilog(args.new_synth)
    say("base netlist %s, %d instances; new netlist %s, %d instances"
        % (args.base_synth, len(base.instances), args.new_synth, len(new.instances)))
    for name, (cell, _) in new.instances.items():
        if not library.has(cell):
            fail(TAG, "%s is a %s, which no Liberty file gives" % (name, cell))
    drivers = new.drivers(library)
    loads = new.loads(library)
    for left, right in new.assigns:
        if right.startswith("1'b"):
            drivers[left] = ("constant", right)
        else:
            fail(TAG, "the new netlist joins %s to %s by an assign, which the patch can't follow" % (left, right))

    # Find the new registers
    registers = {name for name, (cell, _) in new.instances.items() if sequential(library, cell)}
    added = sorted(name for name in registers if name not in base.instances)
    removed = sorted(name for name, (cell, _) in base.instances.items()
                     if sequential(library, cell) and name not in new.instances)
    if removed:
        fail(TAG, "the new netlist drops registers, which a metal-only ECO can't leave behind: %s" % removed[:5])
    if not added:
        fail(TAG, "the new netlist adds no register; the patch needs one to find the change")
    say("%d new registers: %s" % (len(added), ", ".join(added)))

    # Find the new clock gates
    # A new gate goes onto the spare clock gate of the cluster that holds its
    # registers. It must take the clock from the clock port and its test
    # enable from an input port, as every gate of the design does; its GATE
    # is a cone of its own, mapped with the rest.
    gates = {}
    base_gates = {name for name, (cell, _) in base.instances.items() if library.kind(cell) == "clock_gate"}
    for name, (cell, pins) in sorted(new.instances.items()):
        if library.kind(cell) != "clock_gate" or name in base_gates:
            continue
        clock = drivers.get(pins.get("CLK"))
        test = drivers.get(pins.get("SCE"))
        if not clock or clock[0] != "port":
            fail(TAG, "new clock gate %s takes its clock from %s, not from a port; not handled" % (name, clock))
        if not test or test[0] != "port":
            fail(TAG, "new clock gate %s takes its test enable from %s, not from a port; not handled" % (name, test))
        if not pins.get("GATE"):
            fail(TAG, "new clock gate %s has no GATE" % name)
        gates[name] = {"clock": clock[1], "test_enable": test[1], "enable_net": pins["GATE"]}
    dropped = sorted(base_gates - set(new.instances))
    if dropped:
        fail(TAG, "the new netlist drops clock gates, which a metal-only ECO can't leave behind: %s" % dropped[:5])
    if gates:
        say("%d new clock gates: %s" % (len(gates), ", ".join(sorted(gates))))

    # Follow the new registers' outputs to the registers and ports that they reach
    points = set(added)
    frontier = [net for name in added for pin, net in new.instances[name][1].items()
                if net and library.direction(new.instances[name][0], pin) == "output"]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if inst == "port":
                fail(TAG, "a new register reaches output %s through logic alone; not handled" % pin)
            cell = new.instances[inst][0]
            kind = library.kind(cell)
            if kind in ("flop", "latch"):
                if pin != "D":
                    fail(TAG, "a new register reaches pin %s of %s; only D pins can change" % (pin, inst))
                points.add(inst)
            elif kind == "clock_gate":
                if inst not in gates or pin != "GATE":
                    fail(TAG, "a new register reaches clock gate %s; not handled" % inst)
            else:
                outs = [p for p, n in new.instances[inst][1].items() if n and library.direction(cell, p) == "output"]
                if not outs or any(not library.function(cell, p) for p in outs):
                    fail(TAG, "a new register reaches %s (%s), a cell without logic functions" % (inst, cell))
                frontier.extend(new.instances[inst][1][p] for p in outs)
    changed = sorted(points - set(added))
    say("%d registers change their next state: %s" % (len(changed), ", ".join(changed)))

    # Take each point's cone back to registers, ports, macros and constants
    cone_cells = set()
    boundary = {}

    def boundary_of(net):
        if net in drivers:
            inst, pin = drivers[net]
            if inst == "constant":
                return {"kind": "constant", "value": pin[-1]}
            if inst == "port":
                return {"kind": "port", "name": pin}
            cell = new.instances[inst][0]
            kind = library.kind(cell)
            if kind in ("flop", "latch"):
                if inst in added:
                    return {"kind": "new", "register": inst, "pin": pin}
                return {"kind": "pin", "instance": inst, "pin": pin}
            if kind == "clock_gate":
                fail(TAG, "data cone reaches clock gate output %s" % net)
            if library.function(cell, pin) in ("0", "1"):
                return {"kind": "constant", "value": library.function(cell, pin)}
            if not library.inputs(cell) or any(not library.cells[cell]["pins"][p]["function"]
                                               for p in library.outputs(cell)):
                return {"kind": "pin", "instance": inst, "pin": pin}
            return None
        fail(TAG, "net %s has no driver in the new netlist" % net)

    def walk(net):
        if net in boundary or net in visited:
            return
        visited.add(net)
        found = boundary_of(net)
        if found is not None:
            boundary[net] = found
            return
        inst, _ = drivers[net]
        cone_cells.add(inst)
        cell, pins = new.instances[inst]
        for pin, input_net in pins.items():
            if input_net and library.direction(cell, pin) == "input":
                walk(input_net)

    def holds_new(net, seen):
        if net in seen:
            return False
        seen.add(net)
        found = boundary_of(net)
        if found is not None:
            return found["kind"] == "new"
        cell, pins = new.instances[drivers[net][0]]
        return any(holds_new(input_net, seen) for pin, input_net in pins.items()
                   if input_net and library.direction(cell, pin) == "input")

    def cone_of(net):
        """The cells and the boundary nets of one net's cone."""
        cells, ends, todo, done = set(), set(), [net], set()
        while todo:
            current = todo.pop()
            if current in done:
                continue
            done.add(current)
            if boundary_of(current) is not None:
                ends.add(current)
                continue
            inst = drivers[current][0]
            cells.add(inst)
            cell, pins = new.instances[inst]
            todo.extend(n for p, n in pins.items() if n and library.direction(cell, p) == "input")
        return cells, ends

    port_memo = {}

    def reaches_port(net):
        """Tells whether a net of the new netlist depends on an input port."""
        if net not in port_memo:
            port_memo[net] = False
            found = boundary_of(net)
            if found is not None:
                port_memo[net] = found["kind"] == "port"
            else:
                cell, pins = new.instances[drivers[net][0]]
                port_memo[net] = any(reaches_port(n) for p, n in pins.items()
                                     if n and library.direction(cell, p) == "input")
        return port_memo[net]

    def select_inputs(point):
        """The inputs of a register's D cone that feed only its load select, or None.

        Ports, the register's own output and the inputs whose every load in
        the cone depends on a port count as the select's.
        """
        d_net = new.instances[point][1]["D"]
        cells, ends = cone_of(d_net)
        readers = {}
        for inst in cells:
            cell, pins = new.instances[inst]
            out = [n for p, n in pins.items() if n and library.direction(cell, p) == "output"]
            for p, n in pins.items():
                if n and library.direction(cell, p) == "input":
                    readers.setdefault(n, []).extend(out)
        chosen = []
        for net in sorted(ends):
            entry = boundary_of(net)
            if entry["kind"] == "constant":
                continue
            own = entry["kind"] == "pin" and entry["instance"] == point
            select = entry["kind"] == "port" or all(reaches_port(n) for n in readers.get(net, []))
            if own or select:
                if entry["kind"] == "new":
                    return None
                chosen.append(net)
        if not chosen or len(chosen) > 6:
            return None
        return chosen

    # Choose where each changed register takes its difference
    # Where the base's register takes it at a data input of its load mux, the
    # difference is formed from the new netlist's matching input, not from D,
    # so that the mux's select, often late from a port, stays off the new
    # logic. Where the new netlist has no such single input, the difference
    # of D is taken with the select's inputs and the register's own output
    # quantified away, which leaves the difference at the data input. Where
    # neither holds, D takes the whole difference.
    routed = read_verilog(args.base_netlist) if args.base_netlist else None
    outputs = {}
    for point in sorted(points):
        cell, pins = new.instances[point]
        if "D" not in pins or pins["D"] is None:
            fail(TAG, "register %s has no D" % point)
        outputs[point] = pins["D"]
    targets = {}
    quantified = {}
    for point in changed:
        target = (point, "D")
        if routed is not None:
            target = data_input(routed, library, point)
        if target != (point, "D"):
            inst, pin = data_input(new, library, point)
            net = new.instances[inst][1][pin]
            if inst != point and holds_new(net, set()):
                outputs[point] = net
            else:
                chosen = select_inputs(point)
                if chosen is None:
                    say("%s: the new registers reach its load mux's select, so D takes the difference" % point)
                    target = (point, "D")
                else:
                    quantified[point] = chosen
                    say("%s: the new netlist merges its load mux, so the difference of D is taken with %s quantified"
                        % (point, ", ".join(chosen)))
        targets[point] = target
    for gate, entry in gates.items():
        outputs[gate] = entry["enable_net"]

    visited = set()
    for point in sorted(outputs):
        walk(outputs[point])

    # Describe the new registers' clocks and resets
    clocks = {}
    for name in added:
        cell, pins = new.instances[name]
        clock_net = pins.get("CLK")
        source = drivers.get(clock_net)
        if source and source[0] == "port":
            clocks[name] = {"kind": "free", "port": source[1]}
        elif source and source[0] in gates:
            clocks[name] = {"kind": "new_gate", "gate": source[0]}
        elif source and library.kind(new.instances[source[0]][0]) == "clock_gate":
            clocks[name] = {"kind": "gated", "gate": source[0]}
        else:
            fail(TAG, "the clock of new register %s comes from %s; not handled" % (name, source))
        for pin, net in pins.items():
            if pin in ("CLK", "D") or library.direction(cell, pin) != "input":
                continue
            found = boundary_of(net) if net in drivers else None
            if not found or found["kind"] != "constant":
                fail(TAG, "pin %s of new register %s is not tied; not handled" % (pin, name))
            clocks[name].setdefault("ties", {})[pin] = found["value"]
    for gate in gates:
        gated = sorted(name for name, clock in clocks.items() if clock.get("gate") == gate)
        if not gated:
            fail(TAG, "new clock gate %s clocks no new register; not handled" % gate)
        gates[gate]["registers"] = gated

    # Write the cone as plain logic for mapping onto the spare cells
    names = {}

    def variable(net):
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    # A changed register keeps its old next state and takes only the difference
    # The old function is the new one with every new register at zero, so the
    # register's old net at the chosen input is reused and the cone adds just
    # what the new registers change there: old ^ (new ^ new with the new
    # registers at zero).
    # The equivalence checks of the result prove that assumption.
    old_d = {}
    insertion = {}
    for point in changed:
        target = targets[point]
        net = "%s/%s (base)" % target
        boundary[net] = {"kind": "pin", "instance": target[0], "pin": target[1]}
        old_d[point] = net
        insertion[point] = {"instance": target[0], "pin": target[1]}
        say("%s takes its difference at %s/%s" % (point, target[0], target[1]))

    # Take a far register's value from the nearest net of its routed tree
    # A register output that the routed base spreads through buffers and
    # inverters, such as a reset, is read from the net of that tree that
    # lies nearest the change, in either polarity; the mapping takes up an
    # inversion.
    taps = {}
    if routed is not None and args.base_def:
        components, _, _ = read_def(args.base_def, lambda inst: False)
        routed_loads = routed.loads(library)
        routed_drivers = routed.drivers(library)

        def place(inst):
            entry = components.get(inst)
            return entry[1] if entry and entry[1] else None

        anchors = [place(entry["instance"]) for entry in boundary.values() if entry["kind"] == "pin"]
        trees = {}
        for net, entry in boundary.items():
            if entry["kind"] != "pin" or entry["pin"] != "Q" or entry["instance"] not in routed.instances:
                continue
            start = routed.instances[entry["instance"]][1].get("Q")
            if start:
                found = tree_nets(routed, library, routed_loads, start)
                if len(found) > 1:
                    trees[net] = found

        # Prefer the polarity in which the new netlist's cone reads the value
        wanted_polarity = {}
        for net in trees:
            counts = [0, 0]
            for branch, inverted in tree_nets(new, library, loads, net):
                for inst, _ in loads.get(branch, []):
                    if inst in cone_cells and not is_buffer(new, library, inst):
                        counts[inverted] += 1
            wanted_polarity[net] = counts[1] > counts[0]
        points_at = [p for net, entry in boundary.items() if net not in trees and entry["kind"] == "pin"
                     for p in [place(entry["instance"])] if p]
        points_at = points_at or [p for p in anchors if p]
        if trees and points_at:
            centre = (sum(x for x, _ in points_at) / len(points_at), sum(y for _, y in points_at) / len(points_at))
            for net, found in sorted(trees.items()):
                best = None
                root = None
                for tap, inverted in found:
                    ends = [routed_drivers.get(tap, ("port", None))[0]] + [inst for inst, _ in routed_loads.get(tap, [])]
                    spots = [place(inst) for inst in ends if inst != "port" and place(inst)]
                    if not spots:
                        continue
                    reach = min(abs(x - centre[0]) + abs(y - centre[1]) for x, y in spots)
                    if inverted != wanted_polarity[net]:
                        reach += args.tap_invert
                    key = (round(reach, 1), inverted, tap)
                    if tap == found[0][0]:
                        root = reach
                    if best is None or key < best[0]:
                        spot = min(spots, key=lambda s: abs(s[0] - centre[0]) + abs(s[1] - centre[1]))
                        best = (key, tap, inverted, spot)
                if best is None or root is None or best[0][0] > root - args.tap_gain:
                    continue
                _, tap, inverted, spot = best
                origin = boundary[net]
                taps[net] = {"kind": "net", "net": tap, "inverted": inverted, "at": list(spot),
                             "value_of": "%s/%s" % (origin["instance"], origin["pin"])}
                say("%s/%s is read from net %s%s of its routed tree, %.0f um from the change where its own net"
                    " comes to %.0f um" % (origin["instance"], origin["pin"], tap, " (inverted)" if inverted else "",
                                           best[0][0], root))

    # Find the outputs that a tapped register forces to a constant
    # Such an input is a synchronous reset, which comes late from its tree,
    # so it enters each such output at a last gate of its own, which the
    # assign step adds after the mapping.
    functions = {}

    def value_of(net, values, memo):
        if net in values:
            return values[net]
        if net not in memo:
            entry = boundary.get(net)
            if entry is not None:
                if entry["kind"] != "constant":
                    raise KeyError(net)
                memo[net] = int(entry["value"])
            else:
                inst, pin = drivers[net]
                cell, pins = new.instances[inst]
                if (inst, pin) not in functions:
                    functions[(inst, pin)] = verilog_expression(
                        library.function(cell, pin), {p: "v[%r]" % n if n else "0" for p, n in pins.items()})
                memo[net] = eval(functions[(inst, pin)], {"v": _Values(values, memo, value_of)}) & 1
        return memo[net]

    kills = {}
    for point in sorted(set(added)) + sorted(gates):
        net = outputs[point]
        _, ends = cone_of(net)
        free = sorted(end for end in ends if boundary[end]["kind"] != "constant")
        for reset in [end for end in free if end in taps]:
            others = [end for end in free if end != reset]
            if len(others) > 14:
                continue
            for kill in (0, 1):
                seen = set()
                for case in range(1 << len(others)):
                    values = {end: (case >> bit) & 1 for bit, end in enumerate(others)}
                    values[reset] = kill
                    seen.add(value_of(net, values, {}))
                    if len(seen) > 1:
                        break
                if len(seen) == 1:
                    kills[point] = {"net": reset, "kill": kill, "value": seen.pop()}
                    break
            if point in kills:
                break
    for point, entry in sorted(kills.items()):
        say("%s is held at %d while %s is %d, so that input enters at its last gate"
            % (point, entry["value"], taps[entry["net"]]["value_of"], entry["kill"]))

    inputs = sorted((net for net, entry in boundary.items() if entry["kind"] != "constant"), key=variable)

    def port_name(net):
        return variable(net) + ("_tap" if net in taps and taps[net]["inverted"] else "")

    lines = ["module eco_cone ("]
    ports = ["  input %s" % port_name(net) for net in inputs]
    gate_names = sorted(gates)
    point_names = sorted(points)
    ports += ["  output p_%d" % index for index, _ in enumerate(point_names)]
    ports += ["  output g_%d" % index for index, _ in enumerate(gate_names)]
    lines.append(",\n".join(ports))
    lines.append(");")
    body = []
    for net in inputs:
        if net in taps and taps[net]["inverted"]:
            body.append("  wire %s = ~%s;" % (variable(net), port_name(net)))
    for net, entry in boundary.items():
        if entry["kind"] == "constant":
            body.append("  wire %s = 1'b%s;" % (variable(net), entry["value"]))
            body.append("  wire %s_z = 1'b%s;" % (variable(net), entry["value"]))
        elif entry["kind"] == "new":
            body.append("  wire %s_z = 1'b0;" % variable(net))
        else:
            body.append("  wire %s_z = %s;" % (variable(net), variable(net)))

    def emit(cells, suffix, zero, forced):
        """Writes the cells once, their own nets with the suffix and the cone's inputs as given."""
        for inst in sorted(cells):
            cell, pins = new.instances[inst]
            for pin in library.outputs(cell):
                if pins.get(pin) is None:
                    continue
                function = library.function(cell, pin)
                if not function:
                    fail(TAG, "%s (%s) pin %s has no function" % (inst, cell, pin))
                mapping = {}
                for p, n in pins.items():
                    if not n:
                        mapping[p] = "1'b0"
                    elif n in forced:
                        mapping[p] = "1'b%d" % forced[n]
                    elif n in boundary:
                        mapping[p] = variable(n) + ("_z" if zero else "")
                    else:
                        mapping[p] = variable(n) + suffix + ("_z" if zero else "")
                body.append("  wire %s%s%s = %s;" % (variable(pins[pin]), suffix, "_z" if zero else "",
                                                    verilog_expression(function, mapping)))

    emit(cone_cells, "", False, {})
    emit(cone_cells, "", True, {})

    # Cells that take a reset at the last gate: (tap value at reset, value held)
    last_gates = {(1, 0): ("sg13g2_nor2_1", True), (1, 1): ("sg13g2_or2_1", False),
                  (0, 0): ("sg13g2_and2_1", False), (0, 1): ("sg13g2_nand2_1", True)}
    gated_outputs = {}

    def output_of(point, name):
        """The expression of an output, or of its part before a reset's last gate."""
        value = variable(outputs[point])
        if point not in kills:
            return value
        entry = kills[point]
        suffix = "_k%s" % name
        cells, _ = cone_of(outputs[point])
        emit(cells, suffix, False, {entry["net"]: 1 - entry["kill"]})
        tap_value = entry["kill"] ^ int(taps[entry["net"]]["inverted"])
        cell, invert = last_gates[(tap_value, entry["value"])]
        gated_outputs[name] = {"cell": cell, "input": port_name(entry["net"]), "kind": "reset"}
        return ("~" if invert else "") + value + suffix

    for index, point in enumerate(point_names):
        value = variable(outputs[point])
        if point in quantified:
            cells, _ = cone_of(outputs[point])
            chosen = quantified[point]
            terms = []
            for case in range(1 << len(chosen)):
                forced = {net: (case >> bit) & 1 for bit, net in enumerate(chosen)}
                suffix = "_q%d_%d" % (index, case)
                emit(cells, suffix, False, forced)
                emit(cells, suffix, True, forced)
                terms.append("(%s%s ^ %s%s_z)" % (value, suffix, value, suffix))
            body.append("  assign p_%d = %s ^ (%s);" % (index, variable(old_d[point]), " | ".join(terms)))
        elif point in old_d:
            # The old net joins the difference at a last XOR that the
            # assignment adds, so that the mapping puts no gate of its own,
            # an inverter for a polarity, on the path that the base timed.
            body.append("  assign p_%d = %s ^ %s_z;" % (index, value, value))
            gated_outputs["p_%d" % index] = {"cell": "sg13g2_xor2_1", "input": port_name(old_d[point]), "kind": "old"}
        else:
            body.append("  assign p_%d = %s;" % (index, output_of(point, "p_%d" % index)))
    for index, gate in enumerate(gate_names):
        body.append("  assign g_%d = %s;" % (index, output_of(gate, "g_%d" % index)))
    lines += body
    lines.append("endmodule")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cone.v"), "w") as handle:
        handle.write("// ECO cone, written by scripts/eco_patch.py from %s\n" % args.new_synth)
        handle.write("\n".join(lines) + "\n")
    # Note the loads of each input's net in the routed base, for the fanout limit
    base_loads = {}
    if routed is not None:
        all_loads = routed.loads(library)
        for net in inputs:
            entry = taps.get(net, boundary[net])
            target = None
            if entry["kind"] == "net":
                target = entry["net"]
            elif entry["kind"] == "pin" and entry["instance"] in routed.instances:
                target = routed.instances[entry["instance"]][1].get(entry["pin"])
            elif entry["kind"] == "port":
                target = entry["name"]
                readers = all_loads.get(target, [])
                if len(readers) == 1 and readers[0][0] != "port" \
                        and "_buf_" in routed.instances[readers[0][0]][0]:
                    cell, pins = routed.instances[readers[0][0]]
                    target = pins.get(library.outputs(cell)[0])
            if target:
                base_loads[net] = [list(load) for load in all_loads.get(target, [])]
    described = {}
    for net in inputs:
        described[port_name(net)] = dict(taps.get(net, boundary[net]))
        if net in base_loads:
            described[port_name(net)]["base_loads"] = base_loads[net]
    description = {
        "insertion": insertion,
        "new_synth": args.new_synth,
        "added": added,
        "changed": changed,
        "clocks": clocks,
        "gates": {gate: {"output": "g_%d" % index, "clock": gates[gate]["clock"],
                         "test_enable": gates[gate]["test_enable"], "registers": gates[gate]["registers"]}
                  for index, gate in enumerate(gate_names)},
        "inputs": described,
        "outputs": {"p_%d" % index: point for index, point in enumerate(point_names)},
        "last_gates": gated_outputs,
        "quantified": {point: [boundary_name(boundary[net]) for net in nets] for point, nets in quantified.items()},
        "cone_cells": len(cone_cells),
    }
    with open(os.path.join(args.out, "cone.json"), "w") as handle:
        json.dump(description, handle, indent=1, sort_keys=True)
    say("cone of %d cells from %d inputs to %d points and %d clock gate enables, written to %s"
        % (len(cone_cells), len(inputs), len(points), len(gates), os.path.join(args.out, "cone.v")))


class _Values:
    """Net values for evaluating a cone, looked up as they are needed."""

    def __init__(self, values, memo, lookup):
        self.values, self.memo, self.lookup = values, memo, lookup

    def __getitem__(self, net):
        return self.lookup(net, self.values, self.memo)


def boundary_name(entry):
    if entry["kind"] == "port":
        return entry["name"]
    if entry["kind"] == "new":
        return "%s/%s" % (entry["register"], entry["pin"])
    return "%s/%s" % (entry.get("instance"), entry.get("pin"))


def read_settings(path):
    values = {}
    with open(path) as handle:
        text = handle.read()
    for name in ("spare_prefix", "spare_cluster", "spare_tie_loads", "diode_cell", "clock_gate_cell"):
        match = re.search(r"^set %s (\{[^}]*\}|\S+)" % name, text, re.M)
        if not match:
            fail(TAG, "%s sets no %s" % (path, name))
        values[name] = match.group(1).strip("{}").split()
    return values


def assign_command(args):
    library = read_libraries(args.lib)
    settings = read_settings(args.settings)
    prefix = settings["spare_prefix"][0]
    cone = json.load(open(os.path.join(args.cone, "cone.json")))
    cone.setdefault("gates", {})
    mapped = read_verilog(args.mapped)
    say("mapped cone %s: %d cells" % (args.mapped, len(mapped.instances)))

    # An output that the mapping joins to an input or a constant by an assign
    # takes that net directly
    joined = {}
    for left, right in mapped.assigns:
        if left not in cone["outputs"] and left not in {g["output"] for g in cone["gates"].values()}:
            fail(TAG, "the mapped cone joins %s to %s without a cell; not handled" % (left, right))
        if right.startswith("1'b"):
            fail(TAG, "the mapped cone ties output %s to %s; not handled" % (left, right))
        if right not in cone["inputs"]:
            fail(TAG, "the mapped cone joins output %s to %s, which is no input" % (left, right))
        joined[left] = right

    # Add the last gates after the mapped logic: those that take a reset, and
    # the XOR that joins a changed register's old net to its difference
    for output, entry in sorted(cone.get("last_gates", {}).items()):
        before = joined.pop(output, None) or "%s_before_reset" % output
        for name, (cell, connections) in mapped.instances.items():
            for pin, net in connections.items():
                if net == output:
                    connections[pin] = before
        out_pin = library.outputs(entry["cell"])[0]
        mapped.instances["eco_last_%s" % output] = (entry["cell"], {"A": entry["input"], "B": before, out_pin: output})
        say("output %s takes input %s at a last %s" % (output, entry["input"], entry["cell"]))

    # Leave out the inputs that the mapped logic no longer reads
    read = {net for _, connections in mapped.instances.values() for net in connections.values() if net}
    read |= set(joined.values())
    unread = sorted(set(cone["inputs"]) - read)
    if unread:
        say("%d cone inputs are read by no mapped cell: %s" % (len(unread), ", ".join(unread)))
    inputs = {variable: entry for variable, entry in cone["inputs"].items() if variable in read}

    gated = {clock["gate"] for clock in cone["clocks"].values() if clock["kind"] == "gated"}
    wanted = set([prefix]) | {entry.get("instance") for entry in inputs.values()} | set(cone["changed"]) | gated
    wanted |= {entry["instance"] for entry in cone["insertion"].values()}
    wanted |= {inst for entry in inputs.values() for inst, _ in entry.get("base_loads", []) if inst != "port"}
    components, pins, nets = read_def(
        args.base_def, lambda inst: inst in wanted or inst.startswith(prefix + "_") or inst == "PIN")
    say("base layout %s: %d components" % (args.base_def, len(components)))

    # Index the spares and the nets on their pins
    pin_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    tie_net = re.compile(r"^%s_\d+_\d+_(low|high)_\d+$" % prefix)
    clusters = {}
    for name, (master, location) in components.items():
        match = SPARE.match(name)
        if not match or match.group(1) != prefix:
            continue
        key = (int(match.group(2)), int(match.group(3)))
        clusters.setdefault(key, []).append(name)
    if not clusters:
        fail(TAG, "the base layout has no spare cells named %s_*" % prefix)

    def cluster_of(name):
        match = SPARE.match(name)
        return (int(match.group(2)), int(match.group(3)))

    def is_free(name):
        master = components[name][0]
        inputs_of = [p for p in library.inputs(master)]
        if master == settings["clock_gate_cell"][0]:
            inputs_of = ["GATE"]
        elif master.startswith("sg13g2_sdf"):
            inputs_of = ["D"]
        return all(tie_net.match(pin_net.get((name, p), "")) for p in inputs_of)

    free = {name for names in clusters.values() for name in names
            if components[name][0] not in ("sg13g2_tielo", "sg13g2_tiehi", settings["diode_cell"][0]) and is_free(name)}
    say("%d spare cells in %d clusters, %d of them free" % (sum(map(len, clusters.values())), len(clusters), len(free)))

    def location(entry):
        if entry["kind"] == "port":
            if entry["name"] not in pins:
                fail(TAG, "port %s is not in the base layout" % entry["name"])
            return pins[entry["name"]]
        if entry["kind"] == "pin":
            if entry["instance"] not in components:
                fail(TAG, "%s is not in the base layout" % entry["instance"])
            return components[entry["instance"]][1]
        if entry["kind"] == "net":
            return tuple(entry["at"])
        return None

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def mean(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Collect the nets of the mapped cone with their fixed ends
    # Registers, old and new, count as cells of the cone, so that the new
    # ones take their place from what they join. A net may have several
    # fixed ends, as a new clock gate's enable has one at each spare clock
    # gate that carries it.
    gate_master = settings["clock_gate_cell"][0]
    cells = sorted(mapped.instances)
    members = {name: {} for name in cells + cone["added"]}
    fixed = {}
    for name in cells:
        for pin, net in mapped.instances[name][1].items():
            if net and not net.startswith("1'b"):
                members[name].setdefault(net, []).append(pin)
    for variable, entry in inputs.items():
        if entry["kind"] == "new":
            members[entry["register"]].setdefault(variable, []).append("Q")
        else:
            place = location(entry)
            if place is None:
                fail(TAG, "input %s has no place" % variable)
            fixed.setdefault(variable, []).append(place)
    for port, point in cone["outputs"].items():
        net = joined.get(port, port)
        if point in members:
            members[point].setdefault(net, []).append("D")
        else:
            fixed.setdefault(net, []).append(components[cone["insertion"][point]["instance"]][1])
    nets_of_cell = {name: sorted(cell_nets) for name, cell_nets in members.items()}
    cells_of_net = {}
    for name, cell_nets in nets_of_cell.items():
        for net in cell_nets:
            cells_of_net.setdefault(net, []).append(name)
    all_fixed = [place for places in fixed.values() for place in places]
    if not all_fixed:
        fail(TAG, "the cone touches nothing placed")
    centre = mean(all_fixed)
    say("the change centres on %.0f %.0f um" % centre)

    # Spread the cells by averaging their neighbours, with the fixed ends held
    place = {name: centre for name in members}

    def settle(movable, rounds=50):
        for _ in range(rounds):
            for name in movable:
                points = []
                for net in nets_of_cell[name]:
                    points.extend(fixed.get(net, []))
                    points.extend(place[other] for other in cells_of_net.get(net, []) if other != name)
                if points:
                    place[name] = mean(points)

    settle(list(members))

    # Put each clock group's registers behind the nearest free spare clock gate
    # A new clock gate of the patched netlist is a group of its own, whose
    # enable cone drives the GATE of each spare clock gate that it takes.
    groups = {}
    for register in cone["added"]:
        clock = cone["clocks"][register]
        groups.setdefault("free" if clock["kind"] == "free" else clock["gate"], []).append(register)
    register_flop = {}
    cluster_gate = {}

    def enable_driver(gate):
        if gate not in components:
            fail(TAG, "clock gate %s is not in the base layout" % gate)
        for inst, pin in nets.get(pin_net.get((gate, "GATE")), []):
            if inst in components and library.has(components[inst][0]) \
                    and library.direction(components[inst][0], pin) == "output":
                return components[inst][1]
        return components[gate][1]

    # Weigh the enable's new wire most, since a spare gate joins the base
    # gate's enable net, and a clock gate's enable is timed to the early edge
    # at the gate.
    for key in sorted(groups, key=lambda k: (-len(groups[k]), k)):
        waiting = sorted(groups[key])
        enable = None if key == "free" or key in cone["gates"] else enable_driver(key)
        while waiting:
            target = mean([place[name] for name in waiting])
            ranked = []
            for cluster, names in clusters.items():
                gates = [n for n in names if components[n][0] == gate_master and n in free]
                flops = [n for n in names if components[n][0].startswith("sg13g2_sdf") and n in free]
                if gates and flops:
                    cost = distance(components[gates[0]][1], target)
                    if enable is not None:
                        cost += 10.0 * distance(components[gates[0]][1], enable)
                    ranked.append((cost, cluster, gates[0], sorted(flops)))
            if not ranked:
                fail(TAG, "no free spare flops behind a free clock gate are left for %s" % ", ".join(waiting))
            _, cluster, gate, flops = min(ranked)
            free.discard(gate)
            cluster_gate[gate] = key
            if key in cone["gates"]:
                output = cone["gates"][key]["output"]
                fixed.setdefault(joined.get(output, output), []).append(components[gate][1])
            taken = sorted(waiting, key=lambda name: distance(place[name], components[flops[0]][1]))[:len(flops)]
            for register, flop in zip(taken, flops):
                register_flop[register] = flop
                free.discard(flop)
                waiting.remove(register)
                place[register] = components[flop][1]
            say("cluster %d %d takes %d registers clocked by %s" % (cluster[0], cluster[1], len(taken), key))

    # Plan the scan edits of every cluster whose flops the ECO uses
    # Each such cluster gives one spare buffer to scan_en, taken before the
    # logic takes its gates, so the plan comes first.
    scan = plan_scan(args, prefix, components, clusters, free, register_flop, cluster_gate, distance, mean)

    # Give each gate the nearest free spare of its type, then improve by moves and swaps
    settle(cells)

    def net_length(net):
        points = list(fixed.get(net, []))
        points += [place[name] for name in cells_of_net.get(net, [])]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Weigh long nets most, since a spare gate drives its wire weakly
    # The old net at a changed register's insertion point, its D pin or an
    # input of its load mux, and that point lie on a path that the base has
    # already timed, so the gate between them stands beside the point. A new
    # clock gate's enable is timed to the early edge at the gate, so its cone
    # stands beside the gate.
    points = {(entry["instance"], entry["pin"]) for entry in cone["insertion"].values()}
    anchored = {net for net, entry in inputs.items()
                if entry["kind"] == "pin" and (entry["instance"], entry["pin"]) in points}
    critical = set(anchored)
    critical |= {joined.get(port, port) for port, point in cone["outputs"].items() if point in cone["changed"]}

    # Weigh the whole difference logic of a changed register too
    # Its path runs from the base's registers through the spares to a point
    # that the base timed for its own logic alone, where the logic of a new
    # register feeds only new flops and keeps more slack. The gates of the
    # difference then take the nearest spares first.
    driver_of = {}
    for name in cells:
        master, connections = mapped.instances[name]
        for pin, net in connections.items():
            if net and library.direction(master, pin) == "output":
                driver_of[net] = name
    waiting = [joined.get(port, port) for port, point in cone["outputs"].items() if point in cone["changed"]]
    difference = set()
    while waiting:
        net = waiting.pop()
        if net in difference:
            continue
        difference.add(net)
        if net in driver_of:
            master, connections = mapped.instances[driver_of[net]]
            waiting.extend(other for pin, other in connections.items()
                           if other and library.direction(master, pin) == "input")
    critical |= difference

    # Weigh the logic of a new register too
    # A new register's logic runs from spare flops through spare gates back
    # to spare flops, so every wire on it is a spare's weak drive, and each
    # hop to another cluster is a wire of some 400 um. The whole cone behind
    # its D, up to the flops and the base's nets, stands beside its flops.
    # The reset taps of the last gates stay out: the reset comes from across
    # the die through its own buffer, and has time to spare.
    resets = {entry["input"] for entry in cone.get("last_gates", {}).values() if entry.get("kind", "reset") == "reset"}
    waiting = [joined.get(port, port) for port, point in cone["outputs"].items() if point in cone["added"]]
    grown = set()
    while waiting:
        net = waiting.pop()
        if net in grown or net in resets:
            continue
        grown.add(net)
        if net in driver_of:
            master, connections = mapped.instances[driver_of[net]]
            waiting.extend(other for pin, other in connections.items()
                           if other and library.direction(master, pin) == "input")
    critical |= grown
    critical |= {joined.get(gate["output"], gate["output"]) for gate in cone["gates"].values()}
    critical |= {joined.get(port, port) for port, point in cone["outputs"].items() if point in cone["added"]}
    weight = {net: (10.0 if net in critical else 1.0) for net in set(cells_of_net) | set(fixed)}

    def cell_length(name):
        return sum(weight[net] * net_length(net) ** 2 for net in nets_of_cell[name])

    cell_spare = {}
    for name in sorted(cells, key=lambda n: distance(place[n], centre)):
        master = mapped.instances[name][0]
        options = [(distance(components[spare][1], place[name]), spare) for spare in free
                   if components[spare][0] == master]
        if not options:
            fail(TAG, "no free spare %s is left for %s" % (master, name))
        _, spare = min(options)
        cell_spare[name] = spare
        free.discard(spare)
        place[name] = components[spare][1]
    before = sum(net_length(net) for net in set(cells_of_net) | set(fixed))
    for _ in range(30):
        improved = False
        for name in cells:
            master = mapped.instances[name][0]
            current = cell_length(name)
            best = None
            for spare in sorted(free):
                if components[spare][0] != master:
                    continue
                saved = place[name]
                place[name] = components[spare][1]
                gain = current - cell_length(name)
                place[name] = saved
                if gain > 1e-6 and (best is None or gain > best[0]):
                    best = (gain, spare)
            for other in cells:
                if other == name or mapped.instances[other][0] != master:
                    continue
                saved = (place[name], place[other])
                start = cell_length(name) + cell_length(other)
                place[name], place[other] = saved[1], saved[0]
                gain = start - cell_length(name) - cell_length(other)
                place[name], place[other] = saved
                if gain > 1e-6 and (best is None or gain > best[0]):
                    best = (gain, ("swap", other))
            if best is None:
                continue
            improved = True
            if isinstance(best[1], tuple):
                other = best[1][1]
                cell_spare[name], cell_spare[other] = cell_spare[other], cell_spare[name]
                place[name], place[other] = place[other], place[name]
            else:
                free.add(cell_spare[name])
                cell_spare[name] = best[1]
                free.discard(best[1])
                place[name] = components[best[1]][1]
        if not improved:
            break
    after = sum(net_length(net) for net in set(cells_of_net) | set(fixed))
    say("estimated new wire %.0f um after moves (%.0f um before)" % (after, before))

    # Buffer a cone input whose driver stands far from its new loads
    # A spare buffer beside the driver takes the long wire, which the
    # driver's own pin would else see added to its load.
    buffer_master = "sg13g2_buf_2"
    for variable in sorted(inputs):
        if variable not in fixed or variable not in cells_of_net or variable in anchored:
            continue
        loads = [place[name] for name in cells_of_net[variable]]
        reach = distance(fixed[variable][0], mean(loads))
        if reach < args.buffer_reach:
            continue
        options = [(distance(components[spare][1], fixed[variable][0]), spare) for spare in free
                   if components[spare][0] == buffer_master]
        if not options or min(options)[0] > reach / 3:
            say("input %s drives %.0f um to its loads, and no spare buffer stands near its driver" % (variable, reach))
            continue
        _, spare = min(options)
        name = "eco_buffer_%s" % variable
        buffered = "%s_buffered" % variable
        for cell in list(cells_of_net[variable]):
            connections = mapped.instances[cell][1]
            for pin, net in connections.items():
                if net == variable:
                    connections[pin] = buffered
        mapped.instances[name] = (buffer_master, {"A": variable, "X": buffered})
        cells.append(name)
        cell_spare[name] = spare
        free.discard(spare)
        say("input %s drives %.0f um to its loads: buffered by %s beside its driver" % (variable, reach, spare))
    # Keep every base net that the cone reads within the fanout limit
    # A net that the new loads would take over the limit feeds them through
    # a free spare buffer on the way to them. Where the net has no room for
    # even that one load, the buffer takes over the base load nearest it.
    limit = scan_trace_fanout()
    moved_loads = []
    inserted = {(entry["instance"], entry["pin"]) for entry in cone["insertion"].values()}
    for variable in sorted(inputs):
        entry = inputs[variable]
        if "base_loads" not in entry or variable not in fixed:
            continue
        base = [tuple(load) for load in entry["base_loads"]]
        leaving = [load for load in base if load in inserted]
        readers = [(name, pin) for name in cells for pin, net in mapped.instances[name][1].items() if net == variable]
        if len(base) - len(leaving) + len(readers) <= limit:
            continue
        if len(readers) > limit:
            fail(TAG, "input %s has %d new loads, over the fanout limit of %d" % (variable, len(readers), limit))
        spots = [place[name] for name, _ in readers]
        target = mean([fixed[variable][0], mean(spots)])
        options = [(distance(components[spare][1], target), spare) for spare in free
                   if components[spare][0] == buffer_master]
        if not options:
            fail(TAG, "input %s would drive %d loads, and no spare buffer is free"
                 % (variable, len(base) - len(leaving) + len(readers)))
        _, spare = min(options)
        name = "eco_fanout_%s" % variable
        buffered = "%s_fanout" % variable
        for cell, pin in readers:
            mapped.instances[cell][1][pin] = buffered
        mapped.instances[name] = (buffer_master, {"A": variable, "X": buffered})
        cells.append(name)
        cell_spare[name] = spare
        free.discard(spare)
        place[name] = components[spare][1]
        moved = None
        if len(base) - len(leaving) + 1 > limit:
            candidates = [(distance(components[inst][1], components[spare][1]), inst, pin) for inst, pin in base
                          if inst != "port" and (inst, pin) not in inserted and inst in components
                          and components[inst][1] and pin not in ("CLK", "GATE")]
            if not candidates:
                fail(TAG, "input %s has %d base loads and no load that a buffer can take over" % (variable, len(base)))
            _, inst, pin = min(candidates)
            moved = (inst, pin)
            moved_loads.append((inst, pin, buffered))
        say("input %s: %d base loads and %d new ones, so %s buffers the new ones%s"
            % (variable, len(base) - len(leaving), len(readers), spare,
               " and takes over %s/%s" % moved if moved else ""))
    worst = sorted(((net_length(net), net) for net in set(cells_of_net) | set(fixed)), reverse=True)[:5]
    say("longest nets: %s" % ", ".join("%s %.0f um" % (net, length) for length, net in worst))

    # Offer each new shift path the free spares nearest its capture pin as delays
    # The ECO stage times the routed paths and takes one only where a path's
    # hold slack falls under the margin. A delay is a spare buffer or a pair
    # of spare inverters of one cluster, which the chain tracing follows.
    offers = [(components[spare][1], "%s:A:X" % spare) for spare in free if components[spare][0] == buffer_master]
    for key, names in clusters.items():
        inverters = sorted(n for n in names if n in free and components[n][0] == "sg13g2_inv_1")
        for first, second in zip(inverters[0::2], inverters[1::2]):
            offers.append((components[first][1], "%s:A:Y,%s:A:Y" % (first, second)))
    for path in scan["paths"]:
        spot = components[path["capture"]][1]
        options = sorted((distance(place, spot), offer) for place, offer in offers)
        path["delays"] = [offer for reach, offer in options[:args.delay_offers] if reach <= args.delay_reach]

    # Write the edits as database commands
    tcl = ["# ECO edits, written by scripts/eco_patch.py from %s and %s" % (args.mapped, args.base_def), ""]
    tcl.append("set block [ord::get_db_block]")
    tcl.append("set touched {}")
    tcl.append("proc eco_net_of {inst pin} {")
    tcl.append("    set found [[ord::get_db_block] findInst $inst]")
    tcl.append("    if {$found eq \"NULL\"} { error \"eco: no instance $inst\" }")
    tcl.append("    set iterm [$found findITerm $pin]")
    tcl.append("    set net [$iterm getNet]")
    tcl.append("    if {$net eq \"NULL\"} { error \"eco: $inst/$pin is on no net\" }")
    tcl.append("    return $net")
    tcl.append("}")
    tcl.append("proc eco_find_net {name} {")
    tcl.append("    set net [[ord::get_db_block] findNet $name]")
    tcl.append("    if {$net eq \"NULL\"} { error \"eco: no net $name\" }")
    tcl.append("    return $net")
    tcl.append("}")
    tcl.append("proc eco_output_net {inst pin} {")
    tcl.append("    set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]")
    tcl.append("    set net [$iterm getNet]")
    tcl.append("    if {$net eq \"NULL\"} {")
    tcl.append("        set net [odb::dbNet_create [ord::get_db_block] \"${inst}_[string tolower $pin]\"]")
    tcl.append("        [$iterm getInst] setDoNotTouch 0")
    tcl.append("        $iterm connect $net")
    tcl.append("        [$iterm getInst] setDoNotTouch 1")
    tcl.append("        lappend ::touched [$net getName]")
    tcl.append("    }")
    tcl.append("    return $net")
    tcl.append("}")
    tcl.append("proc eco_port_net {port} {")
    tcl.append("    set net [[[ord::get_db_block] findBTerm $port] getNet]")
    tcl.append("    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]")
    tcl.append("    if {[llength $loads] == 1 && [string match *_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {")
    tcl.append("        return [[[lindex $loads 0] getInst] findITerm X] getNet]")
    tcl.append("    }")
    tcl.append("    return $net")
    tcl.append("}")
    tcl.append("# Rewire one pin, lifting the spares' dont_touch for the edit alone")
    tcl.append("proc eco_connect {name pin net} {")
    tcl.append("    set inst [[ord::get_db_block] findInst $name]")
    tcl.append("    if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }")
    tcl.append("    set iterm [$inst findITerm $pin]")
    tcl.append("    set old [$iterm getNet]")
    tcl.append("    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]")
    tcl.append("    if {$old ne \"NULL\"} { lappend held $old [$old isDoNotTouch] }")
    tcl.append("    foreach {object flag} $held { $object setDoNotTouch 0 }")
    tcl.append("    if {$old ne \"NULL\"} { lappend ::touched [$old getName]; $iterm disconnect }")
    tcl.append("    $iterm connect $net")
    tcl.append("    lappend ::touched [$net getName]")
    tcl.append("    foreach {object flag} $held { $object setDoNotTouch $flag }")
    tcl.append("}")
    tcl.append("")
    tcl.append("# Nets of the cone's inputs")
    for variable, entry in sorted(inputs.items()):
        if entry["kind"] == "port":
            expression = "[eco_port_net {%s}]" % entry["name"]
        elif entry["kind"] == "pin":
            expression = "[eco_net_of {%s} %s]" % (odb(entry["instance"]), entry["pin"])
        elif entry["kind"] == "net":
            expression = "[eco_find_net {%s}]" % odb(entry["net"])
        elif entry["kind"] == "new":
            expression = "[eco_output_net {%s} Q]" % register_flop[entry["register"]]
        else:
            fail(TAG, "input %s of kind %s" % (variable, entry["kind"]))
        tcl.append("set net(%s) %s" % (variable, expression))
    for output, variable in sorted(joined.items()):
        tcl.append("set net(%s) $net(%s)" % (output, variable))
    tcl.append("")
    tcl.append("# New nets inside the cone and at its outputs")
    internal = set()
    for name in cells:
        cell, connections = mapped.instances[name]
        for pin, net in connections.items():
            if net and net not in cone["inputs"] and not net.startswith("1'b"):
                internal.add(net)
    for index, net in enumerate(sorted(internal)):
        tcl.append("set net(%s) [odb::dbNet_create $block eco_net_%d]" % (net, index))
    tcl.append("")
    tcl.append("# Wire the spare gates")
    used = []
    for name in cells:
        cell, connections = mapped.instances[name]
        spare = cell_spare[name]
        used.append((spare, cell, name))
        for pin, net in sorted(connections.items()):
            if net is None:
                fail(TAG, "mapped cell %s leaves pin %s open" % (name, pin))
            if net == "1'b0":
                continue
            if net == "1'b1":
                high = [n for n in nets if re.match(r"^%s_%s_%s_high_\d+$" % ((prefix,) + SPARE.match(spare).groups()[1:3]), n)]
                tcl.append("eco_connect {%s} %s [$block findNet {%s}]" % (spare, pin, high[0]))
                continue
            tcl.append("eco_connect {%s} %s $net(%s)" % (spare, pin, net))
    if moved_loads:
        tcl.append("")
        tcl.append("# Move a base load behind each buffer that keeps a net within the fanout limit")
        for inst, pin, net in moved_loads:
            tcl.append("eco_connect {%s} %s $net(%s)" % (odb(inst), pin, net))
    tcl.append("")
    tcl.append("# Move the changed registers and the new ones onto the cone's outputs")
    for port, point in sorted(cone["outputs"].items()):
        if point in cone["insertion"]:
            entry = cone["insertion"][point]
            tcl.append("eco_connect {%s} %s $net(%s)" % (odb(entry["instance"]), entry["pin"], port))
        else:
            tcl.append("eco_connect {%s} D $net(%s)" % (odb(register_flop.get(point, point)), port))
    tcl.append("")
    tcl.append("# Open the clock gates of the flops in use")
    tcl.append("# A new clock gate's enable comes from its cone, and every enable opens in reset.")
    for gate, key in sorted(cluster_gate.items()):
        if key == "free":
            cluster = SPARE.match(gate).groups()[1:3]
            high = sorted(n for n in nets if re.match(r"^%s_%s_%s_high_\d+$" % ((prefix,) + cluster), n))
            if not high:
                fail(TAG, "cluster of %s has no high tie net" % gate)
            tcl.append("eco_connect {%s} GATE [$block findNet {%s}]" % (gate, high[0]))
        elif key in cone["gates"]:
            tcl.append("eco_connect {%s} GATE $net(%s)  ;# enable of %s" % (gate, cone["gates"][key]["output"], key))
        else:
            tcl.append("eco_connect {%s} GATE [eco_net_of {%s} GATE]" % (gate, odb(key)))
    tcl.append("")
    tcl.append("# The timing ends that the ECO's logic reaches, for the stage's report")
    tcl.append("set eco_endpoints {}")
    ends = []
    for point in sorted(cone["changed"]):
        ends.append("%s/D" % odb(point))
    for register in sorted(register_flop):
        ends.append("%s/D" % register_flop[register])
    for gate, key in sorted(cluster_gate.items()):
        if key in cone["gates"]:
            ends.append("%s/GATE" % gate)
    for end in ends:
        tcl.append("lappend eco_endpoints {%s}" % end)
    tcl.append("")
    tcl += scan_edits(scan)
    tcl.append("")
    tcl.append("# Cut the logic that no register reads any more")
    tcl.append("set dead 0")
    tcl.append("foreach name [lsort -unique $touched] {")
    tcl.append("    set cut [$block findNet $name]")
    tcl.append("    if {$cut eq \"NULL\" || [$cut isSpecial]} continue")
    tcl.append("    set loads [llength [lmap iterm [$cut getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]")
    tcl.append("    if {$loads == 0 && [llength [$cut getBTerms]] == 0 && ![string match {%s_*} $name]} {" % prefix)
    tcl.append("        $cut setDoNotTouch 0")
    tcl.append("        foreach iterm [$cut getITerms] { [$iterm getInst] setDoNotTouch 0; $iterm disconnect; incr dead }")
    tcl.append("    }")
    tcl.append("}")
    tcl.append("set touched [lsort -unique $touched]")
    tcl.append("puts \"eco: [llength $touched] nets touched, $dead dead outputs cut\"")
    with open(os.path.join(args.out, "edits.tcl"), "w") as handle:
        handle.write("\n".join(tcl) + "\n")

    # Report the spares in use and the scan plan
    report = {"registers": register_flop, "gates": {name: cell_spare[name] for name in cells},
              "clock_gates": cluster_gate,
              "scan": {"buffers": {item["buffer"]: item["cluster"] for item in scan["clusters"]},
                       "delays": sorted({cell.split(":")[0] for path in scan["paths"] for offer in path["delays"]
                                         for cell in offer.split(",")})}}
    with open(os.path.join(args.out, "assignment.json"), "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    with open(os.path.join(args.out, "scan.json"), "w") as handle:
        json.dump(scan, handle, indent=1, sort_keys=True)
    for register, flop in sorted(register_flop.items()):
        say("register %s on %s at %.0f %.0f um" % ((register, flop) + components[flop][1]))
    for item in scan["clusters"]:
        say("cluster %s: scan_en through %s in place of %s/%s on %s; %s into chain %d before %s"
            % (item["cluster"], item["buffer"], item["moved"][0], item["moved"][1], item["leaf"],
               ", ".join(item["flops"]), item["chain"], item["before"]))
    counts = {}
    for spare, cell, _ in used:
        counts[cell] = counts.get(cell, 0) + 1
    say("spare gates in use: %s" % ", ".join("%s %d" % item for item in sorted(counts.items())))
    say("edits written to %s" % os.path.join(args.out, "edits.tcl"))


def plan_scan(args, prefix, components, clusters, free, register_flop, cluster_gate, distance, mean):
    """Plans how the ECO's registers join the scan chains, a run of flops for each cluster."""
    design = scan_trace.read_def(args.base_def)
    chains = scan_trace.trace_chains(design, lambda line: None)
    broken = [k for k, chain in chains.items() if chain["fault"] or not chain["end"]]
    if broken or not chains:
        fail(TAG, "the base's scan chains don't trace (broken: %s), so no register can join one" % (broken or "none"))
    spare = re.compile(r"^%s_\d+_\d+_\d+$" % re.escape(prefix))
    position = {}
    for k, chain in chains.items():
        for index, flop in enumerate(chain["flops"]):
            position[flop] = (k, index)

    # The chain bands, from the places of their flops
    bands = {}
    for k, chain in chains.items():
        xs = sorted(design.locations[flop][0] for flop in chain["flops"] if flop in design.locations)
        if xs:
            bands[k] = (xs[len(xs) // 100], xs[-1 - len(xs) // 100])

    # The scan_en tree and its loads
    # Repair may have rebuffered it with inverter pairs, so only the loads of
    # nets that carry scan_en itself, not its inverse, can be taken over.
    port_net = design.net(design.ports["scan_en"][1])
    tree, sinks, todo = set(), [], [(port_net, False)]
    while todo:
        net, inverted = todo.pop()
        if net in tree:
            continue
        tree.add(net)
        for inst, pin in design.loads.get(net, []):
            if inst is None:
                continue
            through = scan_trace.pass_through(design.masters[inst])
            if through and pin == through[0] and through[1] != "Q":
                output = design.pin_net(inst, through[1])
                if output is not None:
                    todo.append((output, inverted ^ through[2]))
                    continue
            if pin not in ("X", "Y", "Q", "GCLK") and not inverted and "antenna" not in design.masters[inst]:
                sinks.append((inst, pin, net))
    loads = {}
    for net in tree:
        loads[net] = len([1 for inst, pin in design.loads.get(net, []) if inst is not None
                          and pin not in ("X", "Y", "Q", "GCLK")])
    widest = max(loads.values()) if loads else 0
    say("base scan_en tree: %d nets, %d loads, widest net %d loads; %d chains of %s flops"
        % (len(tree), len(sinks), widest, len(chains), "/".join(str(len(c["flops"])) for c in chains.values())))

    # Group the used flops by cluster
    used = {}
    for register, flop in sorted(register_flop.items()):
        match = SPARE.match(flop)
        used.setdefault((int(match.group(2)), int(match.group(3))), []).append((register, flop))
    gate_of = {}
    for gate in cluster_gate:
        match = SPARE.match(gate)
        gate_of[(int(match.group(2)), int(match.group(3)))] = gate

    plan = {"clusters": [], "paths": [], "chains": {}}
    taken_sinks = set()
    taken_before = set()
    orders = {k: list(chain["flops"]) for k, chain in chains.items()}
    buffer_master = "sg13g2_buf_2"
    for key in sorted(used):
        flops = [flop for _, flop in used[key]]
        names = [register for register, _ in used[key]]
        label = "%d_%d" % key
        gate = gate_of.get(key)
        if gate is None:
            fail(TAG, "registers %s on cluster %s have no clock gate of theirs; they can't join a chain"
                 % (", ".join(names), label))
        spot = mean([components[flop][1] for flop in flops])

        # A spare buffer of the cluster for scan_en
        options = sorted((distance(components[name][1], spot), name) for name in clusters[key]
                         if name in free and components[name][0] == buffer_master)
        if not options:
            options = sorted((distance(components[name][1], spot), name) for name in free
                             if components[name][0] == buffer_master)
            if not options or options[0][0] > args.delay_reach:
                fail(TAG, "registers %s on cluster %s can't join a chain: no free spare buffer for scan_en"
                     % (", ".join(names), label))
        buffer = options[0][1]
        free.discard(buffer)
        at = components[buffer][1]

        # The scan_en load nearest the buffer, a design flop's SCE where one is near
        ranked = []
        for inst, pin, net in sinks:
            if (inst, pin) in taken_sinks or inst not in design.locations or spare.match(inst):
                continue
            cost = distance(design.locations[inst], at)
            if pin != "SCE" or inst not in position:
                cost += 50.0
            ranked.append((cost, inst, pin, net))
        if not ranked:
            fail(TAG, "registers %s on cluster %s can't join a chain: no scan_en load to take over"
                 % (", ".join(names), label))
        _, moved_inst, moved_pin, leaf = min(ranked)
        taken_sinks.add((moved_inst, moved_pin))
        if 2 + len(flops) > scan_trace_fanout():
            fail(TAG, "registers %s on cluster %s can't join a chain: the scan_en buffer would drive %d loads"
                 % (", ".join(names), label, 2 + len(flops)))

        # The chain whose band holds the cluster, and its flop nearest the run
        holding = [k for k, (low, high) in bands.items() if low <= spot[0] <= high]
        candidates = []
        for k in holding or list(chains):
            for flop in orders[k]:
                if flop in taken_before or spare.match(flop) or flop not in design.locations:
                    continue
                scd = design.pin_net(flop, "SCD")
                driver = [inst for inst, pin in design.loads.get(scd, []) if inst is not None
                          and pin in ("Q", "X", "Y")]
                source = design.locations.get(driver[0]) if driver else None
                cost = distance(design.locations[flop], spot) + (distance(source, spot) if source else 0.0)
                candidates.append((cost, k, flop))
        if not candidates:
            fail(TAG, "registers %s on cluster %s can't join a chain: no chain flop near them"
                 % (", ".join(names), label))
        _, chain, before = min(candidates)
        taken_before.add(before)
        index = orders[chain].index(before)
        previous = orders[chain][index - 1] if index > 0 else "scan_in[%d]" % chain
        orders[chain][index:index] = flops
        plan["clusters"].append({"cluster": label, "gate": gate, "buffer": buffer, "leaf": leaf,
                                 "moved": [moved_inst, moved_pin], "flops": flops, "registers": names,
                                 "chain": chain, "before": before, "after": previous})
        # The new shift paths: into the run, along it and out of it
        links = [previous] + flops + [before]
        for launch, capture in zip(links, links[1:]):
            plan["paths"].append({"launch": launch, "capture": capture, "pin": "SCD", "chain": chain})
    plan["chains"] = {str(k): order for k, order in orders.items()}
    plan["base_lengths"] = {str(k): len(chain["flops"]) for k, chain in chains.items()}
    plan["registers"] = {flop: register for register, flop in register_flop.items()}
    return plan


def scan_trace_fanout():
    """The most loads that a scan_en net may drive (design review finding 20)."""
    return 8


def scan_edits(scan):
    """The database commands of the scan plan."""
    tcl = ["# Put the ECO's registers on the scan chains"]
    tcl.append("# Each cluster's spare buffer takes one load of a scan_en leaf and drives it,")
    tcl.append("# the cluster's clock gate's test enable and the used flops' scan enables;")
    tcl.append("# the used flops are cut into a chain as one run before a chain flop.")
    for item in scan["clusters"]:
        label = item["cluster"]
        tcl.append("# cluster %s: %s" % (label, ", ".join(item["registers"])))
        tcl.append("set leaf [eco_net_of {%s} %s]" % (odb(item["moved"][0]), item["moved"][1]))
        tcl.append("set scan_net [odb::dbNet_create $block {eco_scan_en_%s}]" % label)
        tcl.append("eco_connect {%s} A $leaf" % item["buffer"])
        tcl.append("eco_connect {%s} X $scan_net" % item["buffer"])
        tcl.append("eco_connect {%s} %s $scan_net" % (odb(item["moved"][0]), item["moved"][1]))
        tcl.append("eco_connect {%s} SCE $scan_net" % item["gate"])
        for flop in item["flops"]:
            tcl.append("eco_connect {%s} SCE $scan_net" % flop)
        tcl.append("set chain_net [eco_net_of {%s} SCD]" % odb(item["before"]))
        for flop in item["flops"]:
            tcl.append("eco_connect {%s} SCD $chain_net" % flop)
            tcl.append("set chain_net [eco_output_net {%s} Q]" % flop)
        tcl.append("eco_connect {%s} SCD $chain_net" % odb(item["before"]))
    tcl.append("")
    tcl.append("# The new shift paths, each with the spare buffers that may serve as its hold delay")
    tcl.append("set eco_shift_paths {}")
    for path in scan["paths"]:
        tcl.append("lappend eco_shift_paths [list {%s} {%s} {%s} {%s}]"
                   % (odb(path["launch"]), odb(path["capture"]), path["pin"], " ".join(path["delays"])))
    return tcl


def types_command(args):
    """Names the spare types that the mapped cone needs more of than the clusters near the change hold."""
    settings = read_settings(args.settings)
    prefix = settings["spare_prefix"][0]
    cone = json.load(open(os.path.join(args.cone, "cone.json")))
    mapped = read_verilog(args.mapped)
    components, _, _ = read_def(args.base_def, lambda inst: False)
    places = []
    for entry in cone["inputs"].values():
        if entry["kind"] == "pin" and entry["instance"] in components:
            places.append(components[entry["instance"]][1])
        elif entry["kind"] == "net":
            places.append(tuple(entry["at"]))
    places += [components[entry["instance"]][1] for entry in cone["insertion"].values()
               if entry["instance"] in components]
    if not places:
        fail(TAG, "the cone touches nothing placed")
    centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    clusters = {}
    for name, (master, location) in components.items():
        match = SPARE.match(name)
        if match and match.group(1) == prefix:
            clusters.setdefault((int(match.group(2)), int(match.group(3))), []).append((master, location))
    near = sorted(clusters, key=lambda key: min(abs(x - centre[0]) + abs(y - centre[1])
                                                for _, (x, y) in clusters[key]))[:args.clusters]
    supply = {}
    for key in near:
        for master, _ in clusters[key]:
            supply[master] = supply.get(master, 0) + 1
    # The assignment adds a last gate after the mapped logic for each output
    # that takes a reset and each changed register's XOR, so those count
    # with the mapped cells.
    demand = {}
    for cell, _ in mapped.instances.values():
        demand[cell] = demand.get(cell, 0) + 1
    for entry in cone.get("last_gates", {}).values():
        demand[entry["cell"]] = demand.get(entry["cell"], 0) + 1
    kept = set(args.keep or [])
    short = sorted(cell for cell, count in demand.items() if count > supply.get(cell, 0) and cell not in kept)
    say("the mapped cone needs %s; the %d clusters nearest %.0f %.0f um (%s) hold %s"
        % (", ".join("%s %d" % item for item in sorted(demand.items())), len(near), centre[0], centre[1],
           ", ".join("%d_%d" % key for key in near),
           ", ".join("%s %d" % (cell, supply.get(cell, 0)) for cell in sorted(demand))))
    if short:
        say("short of %s" % ", ".join(short))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("".join(cell + "\n" for cell in short))


def chains_command(args):
    """Traces the ECO layout's chains and holds them to the stage's scan plan."""
    plan = json.load(open(args.plan))
    settings = read_settings(args.settings)
    prefix = settings["spare_prefix"][0]
    design = scan_trace.read_def(args.layout)
    chains = scan_trace.trace_chains(design, lambda line: say(line))
    faults = []
    broken = [k for k, chain in chains.items() if chain["fault"] or chain["end"] != "scan_out[%d]" % k]
    if broken:
        faults.append("chains %s are broken" % broken)
    if len(chains) != len(plan["chains"]):
        faults.append("%d chains traced where the base has %d" % (len(chains), len(plan["chains"])))
    chained = {flop: k for k, chain in chains.items() for flop in chain["flops"]}
    for flop, register in sorted(plan["registers"].items()):
        if flop not in chained:
            faults.append("register %s on %s is on no scan chain" % (register, flop))
    for k, chain in chains.items():
        if chain["flops"] != plan["chains"].get(str(k)):
            faults.append("chain %d does not follow the plan's order" % k)
    spare = re.compile(r"^%s_\d+_\d+_\d+$" % re.escape(prefix))
    unused = sorted(flop for flop in chained if spare.match(flop) and flop not in plan["registers"])
    if unused:
        faults.append("unused spare flops on a chain: %s" % ", ".join(unused[:5]))
    lengths = [len(chain["flops"]) for chain in chains.values()]
    spread = max(lengths) - min(lengths) if lengths else 0
    allowed = max(1, int(0.02 * max(lengths))) if lengths else 0
    if spread > allowed:
        faults.append("chain lengths %d to %d differ by more than %d" % (min(lengths), max(lengths), allowed))

    # scan_en: no net of its tree over the design's fanout limit
    todo, seen, widest = [design.net(design.ports["scan_en"][1])], set(), (0, None)
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = [(inst, pin) for inst, pin in design.loads.get(net, []) if inst is not None
                 and pin not in ("X", "Y", "Q", "GCLK")]
        widest = max(widest, (len(loads), net))
        for inst, pin in loads:
            through = scan_trace.pass_through(design.masters[inst])
            if through and pin == through[0] and through[1] != "Q":
                todo.append(design.pin_net(inst, through[1]))
    if widest[0] > scan_trace_fanout():
        faults.append("scan_en net %s drives %d loads, over %d" % (widest[1], widest[0], scan_trace_fanout()))

    # Write the chain order
    os.makedirs(args.out, exist_ok=True)
    lines = ["%-6s %7s %7s %5s  %-40s %s" % ("chain", "length", "base", "eco", "first", "last")]
    for k, chain in sorted(chains.items()):
        flops = chain["flops"]
        ours = [flop for flop in flops if flop in plan["registers"]]
        lines.append("%-6s %7d %7d %5d  %-40s %s" % (k, len(flops), plan["base_lengths"].get(str(k), 0), len(ours),
                                                   flops[0] if flops else "-", flops[-1] if flops else "-"))
    lines.append("")
    lines.append("scan flops: %d, %d of them ECO registers on spare flops" % (len(chained), len(plan["registers"])))
    for item in plan["clusters"]:
        lines.append("cluster %s: %s into chain %d between %s and %s; scan_en through %s in place of %s/%s"
                     % (item["cluster"], " ".join("%s (%s)" % (flop, plan["registers"][flop]) for flop in item["flops"]),
                        item["chain"], item["after"], item["before"], item["buffer"], item["moved"][0], item["moved"][1]))
    lines.append("scan_en widest net: %d loads" % widest[0])
    with open(os.path.join(args.out, "scan_chains.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "scan_chains.order"), "w") as handle:
        handle.write("# chain position flop, from scan_in[k] to scan_out[k], traced on %s\n" % args.layout)
        for k, chain in sorted(chains.items()):
            for index, flop in enumerate(chain["flops"]):
                handle.write("%d %d %s%s\n" % (k, index, flop,
                                                 " eco %s" % plan["registers"][flop] if flop in plan["registers"] else ""))
    for line in lines:
        say(line)
    if faults:
        for fault in faults:
            say("FAIL, %s" % fault)
        sys.exit(1)
    say("every ECO register is on a scan chain as planned; chain order in %s"
        % os.path.join(args.out, "scan_chains.order"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cone = commands.add_parser("cone", help="find the changed logic and write its cone")
    cone.add_argument("--base-synth", required=True)
    cone.add_argument("--new-synth", required=True)
    cone.add_argument("--lib", action="append", required=True)
    cone.add_argument("--macro", action="append")
    cone.add_argument("--base-netlist", help="the routed netlist of the start database, to place each difference")
    cone.add_argument("--base-def", help="the routed DEF of the start database, to read a far register from its tree")
    cone.add_argument("--tap-invert", type=float, default=150.0,
                      help="count a tap of the other polarity than the cone reads as this much farther (um)")
    cone.add_argument("--tap-gain", type=float, default=100.0,
                      help="read a register from a net of its routed tree that comes this much nearer the change (um)")
    cone.add_argument("--out", required=True)
    assign = commands.add_parser("assign", help="map the mapped cone onto spare cells")
    assign.add_argument("--cone", required=True)
    assign.add_argument("--mapped", required=True)
    assign.add_argument("--base-def", required=True)
    assign.add_argument("--lib", action="append", required=True)
    assign.add_argument("--settings", default="flow/settings.tcl")
    assign.add_argument("--buffer-reach", type=float, default=300.0,
                        help="buffer a cone input whose loads lie farther than this from its driver (um)")
    assign.add_argument("--delay-offers", type=int, default=8,
                        help="free spare buffers offered to each new shift path as a hold delay")
    assign.add_argument("--delay-reach", type=float, default=800.0,
                        help="farthest that a spare buffer for scan_en or a hold delay may stand (um)")
    assign.add_argument("--out", required=True)
    types = commands.add_parser("types", help="name the spare types that the clusters near the change lack")
    types.add_argument("--cone", required=True)
    types.add_argument("--mapped", required=True)
    types.add_argument("--base-def", required=True)
    types.add_argument("--settings", default="flow/settings.tcl")
    types.add_argument("--clusters", type=int, default=3, help="how many clusters nearest the change to count")
    types.add_argument("--keep", action="append", help="a type never to name, as the mapping needs it")
    types.add_argument("--out", help="file for the types named, one a line")
    chains = commands.add_parser("chains", help="trace the ECO layout's chains against the scan plan")
    chains.add_argument("--layout", required=True, help="the ECO's routed DEF")
    chains.add_argument("--plan", required=True, help="scan.json of the assign step")
    chains.add_argument("--settings", default="flow/settings.tcl")
    chains.add_argument("--out", required=True, help="folder for scan_chains.rpt and scan_chains.order")
    args = parser.parse_args()
    try:
        if args.command == "cone":
            cone_command(args)
        elif args.command == "types":
            types_command(args)
        elif args.command == "chains":
            chains_command(args)
        else:
            assign_command(args)
    except (KeyError, ValueError, OSError) as error:
        fail(TAG, str(error))


if __name__ == "__main__":
    main()
