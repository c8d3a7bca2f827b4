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

    # Choose where each changed register takes its difference
    # Where the base's register takes it at a data input of its load mux, the
    # difference is formed from the new netlist's matching input, not from D,
    # so that the mux's select, often late from a port, stays off the new
    # logic. Where that input holds no new register, the change comes through
    # the select, and D takes the whole difference.
    routed = read_verilog(args.base_netlist) if args.base_netlist else None
    outputs = {}
    for point in sorted(points):
        cell, pins = new.instances[point]
        if "D" not in pins or pins["D"] is None:
            fail(TAG, "register %s has no D" % point)
        outputs[point] = pins["D"]
    targets = {}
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
                say("%s: the new registers reach its load mux's select, so D takes the difference" % point)
                target = (point, "D")
        targets[point] = target

    visited = set()
    for point in sorted(points):
        walk(outputs[point])

    # Describe the new registers' clocks and resets
    clocks = {}
    for name in added:
        cell, pins = new.instances[name]
        clock_net = pins.get("CLK")
        source = drivers.get(clock_net)
        if source and source[0] == "port":
            clocks[name] = {"kind": "free", "port": source[1]}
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

    inputs = sorted((net for net, entry in boundary.items() if entry["kind"] != "constant"), key=variable)
    lines = ["module eco_cone ("]
    ports = ["  input %s" % variable(net) for net in inputs]
    ports += ["  output p_%d" % index for index, _ in enumerate(sorted(points))]
    lines.append(",\n".join(ports))
    lines.append(");")
    body = []
    for net, entry in boundary.items():
        if entry["kind"] == "constant":
            body.append("  wire %s = 1'b%s;" % (variable(net), entry["value"]))
            body.append("  wire %s_z = 1'b%s;" % (variable(net), entry["value"]))
        elif entry["kind"] == "new":
            body.append("  wire %s_z = 1'b0;" % variable(net))
        else:
            body.append("  wire %s_z = %s;" % (variable(net), variable(net)))
    for inst in sorted(cone_cells):
        cell, pins = new.instances[inst]
        for pin in library.outputs(cell):
            if pins.get(pin) is None:
                continue
            function = library.function(cell, pin)
            if not function:
                fail(TAG, "%s (%s) pin %s has no function" % (inst, cell, pin))
            for suffix in ("", "_z"):
                mapping = {p: variable(n) + suffix if n else "1'b0" for p, n in pins.items()}
                body.append("  wire %s%s = %s;" % (variable(pins[pin]), suffix, verilog_expression(function, mapping)))
    for index, point in enumerate(sorted(points)):
        value = variable(outputs[point])
        if point in old_d:
            body.append("  assign p_%d = %s ^ (%s ^ %s_z);" % (index, variable(old_d[point]), value, value))
        else:
            body.append("  assign p_%d = %s;" % (index, value))
    lines += body
    lines.append("endmodule")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cone.v"), "w") as handle:
        handle.write("// ECO cone, written by scripts/eco_patch.py from %s\n" % args.new_synth)
        handle.write("\n".join(lines) + "\n")
    description = {
        "insertion": insertion,
        "new_synth": args.new_synth,
        "added": added,
        "changed": changed,
        "clocks": clocks,
        "inputs": {variable(net): boundary[net] for net in inputs},
        "outputs": {"p_%d" % index: point for index, point in enumerate(sorted(points))},
        "cone_cells": len(cone_cells),
    }
    with open(os.path.join(args.out, "cone.json"), "w") as handle:
        json.dump(description, handle, indent=1, sort_keys=True)
    say("cone of %d cells from %d inputs to %d points, written to %s"
        % (len(cone_cells), len(inputs), len(points), os.path.join(args.out, "cone.v")))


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
    mapped = read_verilog(args.mapped)
    say("mapped cone %s: %d cells" % (args.mapped, len(mapped.instances)))
    gated = {clock["gate"] for clock in cone["clocks"].values() if clock["kind"] == "gated"}
    wanted = set([prefix]) | {entry.get("instance") for entry in cone["inputs"].values()} | set(cone["changed"]) | gated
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

    def is_free(name):
        master = components[name][0]
        inputs = [p for p in library.inputs(master)]
        if master == settings["clock_gate_cell"][0]:
            inputs = ["GATE"]
        elif master.startswith("sg13g2_sdf"):
            inputs = ["D"]
        return all(tie_net.match(pin_net.get((name, p), "")) for p in inputs)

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
        return None

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def mean(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Collect the nets of the mapped cone with their fixed ends
    # Registers, old and new, count as cells of the cone, so that the new
    # ones take their place from what they join.
    gate_master = settings["clock_gate_cell"][0]
    cells = sorted(mapped.instances)
    members = {name: {} for name in cells + cone["added"]}
    fixed = {}
    for name in cells:
        for pin, net in mapped.instances[name][1].items():
            if net and not net.startswith("1'b"):
                members[name].setdefault(net, []).append(pin)
    for variable, entry in cone["inputs"].items():
        if entry["kind"] == "new":
            members[entry["register"]].setdefault(variable, []).append("Q")
        else:
            place = location(entry)
            if place is None:
                fail(TAG, "input %s has no place" % variable)
            fixed[variable] = place
    for port, point in cone["outputs"].items():
        if point in members:
            members[point].setdefault(port, []).append("D")
        else:
            fixed[port] = components[cone["insertion"][point]["instance"]][1]
    nets_of_cell = {name: sorted(cell_nets) for name, cell_nets in members.items()}
    cells_of_net = {}
    for name, cell_nets in nets_of_cell.items():
        for net in cell_nets:
            cells_of_net.setdefault(net, []).append(name)
    all_fixed = list(fixed.values())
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
                    if net in fixed:
                        points.append(fixed[net])
                    points.extend(place[other] for other in cells_of_net.get(net, []) if other != name)
                if points:
                    place[name] = mean(points)

    settle(list(members))

    # Put each clock group's registers behind the nearest free spare clock gate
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
        enable = None if key == "free" else enable_driver(key)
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
                fail(TAG, "no free spare flops behind a free clock gate are left")
            _, cluster, gate, flops = min(ranked)
            free.discard(gate)
            cluster_gate[gate] = key
            taken = sorted(waiting, key=lambda name: distance(place[name], components[flops[0]][1]))[:len(flops)]
            for register, flop in zip(taken, flops):
                register_flop[register] = flop
                free.discard(flop)
                waiting.remove(register)
                place[register] = components[flop][1]
            say("cluster %d %d takes %d registers clocked by %s" % (cluster[0], cluster[1], len(taken), key))

    # Give each gate the nearest free spare of its type, then improve by moves and swaps
    settle(cells)

    def net_length(net):
        points = [fixed[net]] if net in fixed else []
        points += [place[name] for name in cells_of_net.get(net, [])]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Weigh long nets most, since a spare gate drives its wire weakly
    # The old D net and the D pin of a changed register lie on a path that
    # the base has already timed, so the gate between them stands beside
    # the register.
    critical = {net for net, entry in cone["inputs"].items() if entry["kind"] == "pin" and entry["pin"] == "D"}
    critical |= {port for port, point in cone["outputs"].items() if point in cone["changed"]}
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
    before = sum(net_length(net) for net in cells_of_net) + sum(net_length(net) for net in fixed if net not in cells_of_net)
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
    for variable in sorted(cone["inputs"]):
        if variable not in fixed or variable not in cells_of_net or variable in critical:
            continue
        loads = [place[name] for name in cells_of_net[variable]]
        reach = distance(fixed[variable], mean(loads))
        if reach < args.buffer_reach:
            continue
        options = [(distance(components[spare][1], fixed[variable]), spare) for spare in free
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
    worst = sorted(((net_length(net), net) for net in set(cells_of_net) | set(fixed)), reverse=True)[:5]
    say("longest nets: %s" % ", ".join("%s %.0f um" % (net, length) for length, net in worst))

    # Write the edits as database commands
    tcl = ["# ECO edits, written by scripts/eco_patch.py from %s and %s" % (args.mapped, args.base_def), ""]
    tcl.append("set block [ord::get_db_block]")
    tcl.append("set touched {}")
    tcl.append("proc eco_net_of {inst pin} {")
    tcl.append("    set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]")
    tcl.append("    set net [$iterm getNet]")
    tcl.append("    if {$net eq \"NULL\"} { error \"eco: $inst/$pin is on no net\" }")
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
    net_expression = {}
    for variable, entry in sorted(cone["inputs"].items()):
        if entry["kind"] == "port":
            net_expression[variable] = "[eco_port_net {%s}]" % entry["name"]
        elif entry["kind"] == "pin":
            net_expression[variable] = "[eco_net_of {%s} %s]" % (odb(entry["instance"]), entry["pin"])
        elif entry["kind"] == "new":
            net_expression[variable] = "[eco_output_net {%s} Q]" % register_flop[entry["register"]]
        else:
            fail(TAG, "input %s of kind %s" % (variable, entry["kind"]))
        tcl.append("set net(%s) %s" % (variable, net_expression[variable]))
    tcl.append("")
    tcl.append("# New nets inside the cone and at its outputs")
    internal = set()
    for name in cells:
        cell, connections = mapped.instances[name]
        for pin, net in connections.items():
            if net and net not in cone["inputs"] and not net.startswith("1'b"):
                internal.add(net)
    net_names = {}
    for index, net in enumerate(sorted(internal)):
        net_names[net] = "eco_net_%d" % index
        tcl.append("set net(%s) [odb::dbNet_create $block %s]" % (net, net_names[net]))
    for left, right in mapped.assigns:
        fail(TAG, "the mapped cone joins %s to %s without a cell; not handled" % (left, right))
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
                high = [n for n, members in nets.items() if re.match(r"^%s_%s_%s_high_\d+$" % ((prefix,) + SPARE.match(spare).groups()[1:3]), n)]
                tcl.append("eco_connect {%s} %s [$block findNet {%s}]" % (spare, pin, high[0]))
                continue
            tcl.append("eco_connect {%s} %s $net(%s)" % (spare, pin, net))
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
    for gate, key in sorted(cluster_gate.items()):
        if key == "free":
            cluster = SPARE.match(gate).groups()[1:3]
            high = sorted(n for n in nets if re.match(r"^%s_%s_%s_high_\d+$" % ((prefix,) + cluster), n))
            if not high:
                fail(TAG, "cluster of %s has no high tie net" % gate)
            tcl.append("eco_connect {%s} GATE [$block findNet {%s}]" % (gate, high[0]))
        else:
            tcl.append("eco_connect {%s} GATE [eco_net_of {%s} GATE]" % (gate, odb(key)))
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

    # Report the spares in use
    report = {"registers": register_flop, "gates": {name: cell_spare[name] for name in cells},
              "clock_gates": cluster_gate}
    with open(os.path.join(args.out, "assignment.json"), "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    for register, flop in sorted(register_flop.items()):
        say("register %s on %s at %.0f %.0f um" % ((register, flop) + components[flop][1]))
    counts = {}
    for spare, cell, _ in used:
        counts[cell] = counts.get(cell, 0) + 1
    say("spare gates in use: %s" % ", ".join("%s %d" % item for item in sorted(counts.items())))
    say("edits written to %s" % os.path.join(args.out, "edits.tcl"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cone = commands.add_parser("cone", help="find the changed logic and write its cone")
    cone.add_argument("--base-synth", required=True)
    cone.add_argument("--new-synth", required=True)
    cone.add_argument("--lib", action="append", required=True)
    cone.add_argument("--macro", action="append")
    cone.add_argument("--base-netlist", help="the routed netlist of the start database, to place each difference")
    cone.add_argument("--out", required=True)
    assign = commands.add_parser("assign", help="map the mapped cone onto spare cells")
    assign.add_argument("--cone", required=True)
    assign.add_argument("--mapped", required=True)
    assign.add_argument("--base-def", required=True)
    assign.add_argument("--lib", action="append", required=True)
    assign.add_argument("--settings", default="flow/settings.tcl")
    assign.add_argument("--buffer-reach", type=float, default=300.0,
                        help="buffer a cone input whose loads lie farther than this from its driver (um)")
    assign.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "cone":
            cone_command(args)
        else:
            assign_command(args)
    except (KeyError, ValueError, OSError) as error:
        fail(TAG, str(error))


if __name__ == "__main__":
    main()
