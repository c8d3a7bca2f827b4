"""Floorplan and scan targets."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_trace

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 2.0
DIE_AREA_MAX_UM2 = 7.0e6
ASPECT = (2.7, 3.3)
CHAIN_COUNT = 8
SIGNAL_LAYERS = "Metal1-Metal5"
UPPER_LAYERS = ("TopMetal1", "TopMetal2")
FANOUT_MAX = 8
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
UNROTATED = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
PORT_SIDES = [
    ("s_axis_*", "south"),
    ("m_axis_*", "north"),
    ("bist_*", "north"),
    ("scan_*", "north east"),
    ("clk", "south"),
    ("rst_n", "south"),
]

failures = []


def check(ok, text):
    print("check_floorplan: %s %s" % ("pass" if ok else "FAIL", text), flush=True)
    if not ok:
        failures.append(text)


def read_settings(path):
    """Sources the flow's settings in Tcl and returns its scalar variables."""
    script = (
        "source {%s}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || [string match tcl_* $name] || $name in {argv argv0 argc env auto_path}} continue\n"
        "  puts [list $name [set $name]]\n"
        "}\n" % path
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit("check_floorplan: can't read %s: %s" % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.strip("{}")
    return settings


def read_lef(paths):
    """Returns {master: {size, class, pins: {name: (use, [rects])}}} from LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append((layer, [float(w) for w in words[1:5]]))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters:
                master = None
    return masters


def pin_side(master, orient):
    """Returns the edge, as placed, along which a macro's signal pins lie."""
    width, height = master["size"]
    ys = [(rect[1] + rect[3]) / 2 for name, pin in master["pins"].items() if pin["use"] == "SIGNAL"
          for layer, rect in pin["rects"]]
    if not ys:
        return "none"
    south = sum(ys) / len(ys) < height / 2
    if orient in ("FS", "S"):
        south = not south
    return "south" if south else "north"


def spare_used(design, flop):
    """Tells whether an ECO uses a spare flop: its D is on a net that no tie cell drives."""
    net = design.pin_net(flop, "D")
    if net is None:
        return False
    return not any(inst is not None and re.search(r"_tie(lo|hi)$", design.masters[inst])
                   for inst, _ in design.loads.get(net, []))


def read_def_extras(path):
    """Returns rows, blockages and the layers of signal wires in a DEF."""
    rows, blockages, layers = [], [], set()
    section = None
    net_is_special = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step, words[2]))
        elif words[0] in ("BLOCKAGES", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "BLOCKAGES" and words[0] == "-":
            blockages.append(" ".join(words))
        elif section == "NETS":
            if words[0] == "-":
                net_is_special = False
            if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND", "CLOCK"):
                net_is_special = words[words.index("USE") + 1] != "CLOCK"
            for key in ("ROUTED", "NEW", "FIXED"):
                if key in words and not net_is_special:
                    layers.add(words[words.index(key) + 1])
    return rows, blockages, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement or later")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [settings.get("cell_lef") or os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram_ref = settings.get("sram_ref", os.path.join(kit, "sg13g2_sram"))
    srams = settings.get("sram_masters", "").split()
    lefs += [os.path.join(sram_ref, "lef", name + ".lef") for name in srams]
    views = read_lef(lefs)
    print("check_floorplan: %d masters from %d LEF files" % (len(views), len(lefs)), flush=True)

    # Flow settings
    check(settings.get("signal_layers") == SIGNAL_LAYERS, "signal layers %s" % settings.get("signal_layers"))
    check(abs(float(settings.get("core_utilization", 0)) * 100 - UTILIZATION) < 0.01,
          "set utilization %s" % settings.get("core_utilization"))
    pin_layers = settings.get("pin_layers", "").split()
    check(set(pin_layers) <= {"Metal2", "Metal4"} and "Metal4" in pin_layers, "pin layers %s" % pin_layers)

    # Utilization at the floorplan
    floorplan = scan_trace.read_def(args.floorplan)
    rows, blockages, layers = read_def_extras(args.floorplan)
    units = floorplan.units
    core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[2] for r in rows) / units, max(r[1] for r in rows) / units + ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    for inst, master in floorplan.masters.items():
        if master not in views:
            missing.add(master)
            continue
        if fnmatch.fnmatch(master, "*fill*"):
            continue
        width, height = views[master]["size"]
        used += width * height
    check(not missing, "every master has a LEF view%s" % (": missing %s" % sorted(missing) if missing else ""))
    utilization = 100.0 * used / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          "floorplan utilization %.1f%% (target %.0f%%, core %.0f x %.0f um)"
          % (utilization, UTILIZATION, core[2] - core[0], core[3] - core[1]))

    # Outline frozen for the block
    frozen = settings.get("frozen_outline", "").split()
    check(len(frozen) == 2, "outline of %s frozen in its settings (%s)" % (settings.get("design"), frozen or "none"))
    if len(frozen) == 2:
        sites, row_count = (int(word) for word in frozen)
        check(abs(core[2] - core[0] - sites * SITE_WIDTH) < 0.01 and abs(core[3] - core[1] - row_count * ROW_HEIGHT) < 0.01,
              "core %.2f x %.2f um on the frozen %d sites and %d rows" % (core[2] - core[0], core[3] - core[1],
                                                                       sites, row_count))

    # Die
    x0, y0, x1, y1 = floorplan.die
    width, height = x1 - x0, y1 - y0
    check(width * height < DIE_AREA_MAX_UM2, "die %.0f x %.0f um, %.3f mm2" % (width, height, width * height / 1e6))
    aspect = max(width, height) / min(width, height)
    check(ASPECT[0] <= aspect <= ASPECT[1] and width > height, "die aspect %.2f with the long axis east to west" % aspect)

    # Macros, halos and channel blockages
    placed = scan_trace.read_def(args.placed)
    rows, blockages, layers = read_def_extras(args.placed)
    halo = float(settings.get("macro_halo", 0))
    macros = sorted(inst for inst, master in placed.masters.items()
                    if master in views and views[master]["class"] == "BLOCK")
    check(len(macros) == 12, "%d SRAM macros" % len(macros))
    for group, pattern in (("ring", "ring_pattern"), ("basis", "basis_pattern"), ("map", "map_pattern")):
        names = sorted((m for m in macros if fnmatch.fnmatch(m, settings.get(pattern, "*%s*" % group))),
                       key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
        check(len(names) == {"ring": 4, "basis": 6, "map": 2}[group], "%d %s banks" % (len(names), group))
        for index, name in enumerate(names):
            orient = placed.orients.get(name, "?")
            side = pin_side(views[placed.masters[name]], orient)
            want = {"ring": "north", "map": "south"}.get(group) or ("north" if index < 3 else "south")
            check(orient in UNROTATED and side == want,
                  "%s %s %s %s, pins %s (want %s)" % (group, index, name, UNROTATED.get(orient, orient), side, want))
    for name in macros:
        x, y = placed.locations[name]
        w, h = views[placed.masters[name]]["size"]
        box = (x - halo + 0.01, y - halo + 0.01, x + w + halo - 0.01, y + h + halo - 0.01)
        cut = not any(r[0] / units < box[2] and r[2] / units > box[0] and r[1] / units < box[3]
                      and r[1] / units + ROW_HEIGHT > box[1] for r in rows)
        check(cut, "rows clear of %s by its %.1f um halo" % (name, halo))
    soft = [b for b in blockages if "PLACEMENT" in b and "SOFT" in b]
    check(len(soft) >= 2, "%d soft placement blockages in the spine channels" % len(soft))

    # Pin sides
    x0, y0, x1, y1 = placed.die
    sides = {}
    for port, place in placed.port_places.items():
        if "at" not in place:
            sides[port] = "unplaced"
            continue
        x, y = place["at"]
        edges = []
        if abs(y - y1) < 5:
            edges.append("north")
        if abs(y - y0) < 5:
            edges.append("south")
        if abs(x - x0) < 5:
            edges.append("west")
        if abs(x - x1) < 5:
            edges.append("east")
        half = "east" if x > (x0 + x1) / 2 else "west"
        sides[port] = (edges[0] if edges else "inside", half, place.get("layer"))
    for pattern, want in PORT_SIDES:
        ports = [p for p in sides if fnmatch.fnmatch(p, pattern)]
        edge, _, half = want.partition(" ")
        wrong = [p for p in ports if sides[p] == "unplaced" or sides[p][0] != edge or (half and sides[p][1] != half)]
        wrong_layer = [p for p in ports if sides[p] != "unplaced" and sides[p][2] not in ("Metal2", "Metal4")]
        check(ports and not wrong and not wrong_layer,
              "%d ports %s on the %s edge%s" % (len(ports), pattern, want,
                                                ": %s" % (wrong + wrong_layer)[:4] if wrong or wrong_layer else ""))

    # Scan chains
    chains = scan_trace.trace_chains(placed, lambda line: print("check_floorplan: " + line, flush=True))
    lengths = [len(c["flops"]) for c in chains.values()]
    broken = [k for k, c in chains.items() if c["fault"] or c["end"] != "scan_out[%d]" % k]
    check(len(chains) == CHAIN_COUNT and not broken, "%d scan chains, broken %s" % (len(chains), broken or "none"))
    if lengths:
        spread = max(lengths) - min(lengths)
        check(min(lengths) > 0 and spread <= max(1, 0.02 * max(lengths)),
              "chain lengths %d to %d" % (min(lengths), max(lengths)))
    # The spare pool's unused flops stay off the chains by the pool's rule,
    # and every spare flop that an ECO uses joins one with the design's flops
    spare = re.compile(r"^%s_\d+_\d+_\d+$" % re.escape(settings.get("spare_prefix", "spare")))
    flops = [i for i, m in placed.masters.items() if "SCD" in placed.pins[i] or fnmatch.fnmatch(m, "*_sdf*")]
    spares = {i for i in flops if spare.match(i)}
    used = {i for i in spares if spare_used(placed, i)}
    wanted = (set(flops) - spares) | used
    chained = {i for c in chains.values() for i in c["flops"]}
    check(chained == wanted, "%d of %d scan flops on a chain, %d of them used spare flops, beside %d unused spare flops"
          % (len(chained & wanted), len(wanted), len(chained & used), len(spares - used)))
    off = sorted(used - chained)
    check(not off, "%d used spare flops off the chains%s" % (len(off), ": %s" % ", ".join(off[:4]) if off else ""))
    check(not chained & (spares - used), "%d unused spare flops on a chain" % len(chained & (spares - used)))
    unscanned = [i for i, m in placed.masters.items() if re.match(r"sg13g2_df", m)]
    check(not unscanned, "%d flops without scan" % len(unscanned))

    # Scan enable tree
    net = placed.net(placed.ports["scan_en"][1])
    todo, widest, buffers = [net], 0, 0
    while todo:
        net = todo.pop()
        loads = [(i, p) for i, p in placed.loads.get(net, []) if i is not None and p not in ("X", "Y", "Q")]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            through = scan_trace.pass_through(placed.masters[inst])
            if through and pin == through[0]:
                buffers += 1
                todo.append(placed.pin_net(inst, through[1]))
    check(widest <= FANOUT_MAX, "scan_en tree of %d buffers, widest net %d loads" % (buffers, widest))

    # Signal layers of a routed layout
    upper = sorted(layers & set(UPPER_LAYERS))
    check(not upper, "signal wires on %s" % (", ".join(sorted(layers)) or "no layer yet (not routed)"))

    print("check_floorplan: %s, %d failed" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
