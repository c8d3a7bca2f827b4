"""Spare pool test layouts."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import spare_pool

UNITS = 1000
SITE = 0.48
ROW_HEIGHT = 3.78
CORE_ORIGIN = (30.24, 30.24)
SITES = 2500
ROWS = 127
COLUMNS = 4
GRID_ROWS = 2
TIE_LOADS = 7
CLUSTER = [
    ("sg13g2_inv_1", 1), ("sg13g2_buf_2", 1), ("sg13g2_nand2_1", 2), ("sg13g2_nor2_1", 2),
    ("sg13g2_and2_1", 1), ("sg13g2_or2_1", 1), ("sg13g2_xor2_1", 1), ("sg13g2_xnor2_1", 1),
    ("sg13g2_mux2_1", 2), ("sg13g2_a21oi_1", 1), ("sg13g2_o21ai_1", 1), ("sg13g2_a22oi_1", 1),
    ("sg13g2_nand3_1", 1), ("sg13g2_slgcp_1", 1), ("sg13g2_sdfrbpq_1", 4), ("sg13g2_antennanp", 1),
]
CLUSTER_WIDTH = 40.0
DESIGN_MASTERS = ["sg13g2_nand2_1", "sg13g2_inv_1", "sg13g2_buf_1", "sg13g2_sdfrbpq_1", "sg13g2_a21oi_1"]
BLOCK = "spare_test_block"
BLOCK_BOX = (400.32, 332.64, 600.32, 453.6)
MOVED_CLUSTER = (1, 1)
MOVED_ORIGIN = (330.24, 385.56)
BUFFERED_CLUSTER = (3, 0)
CHAIN_LENGTH = 2000


def snap(value, step, origin):
    return origin + round((value - origin) / step) * step


def dbu(value):
    return int(round(value * UNITS))


class Layout:
    """Cells, nets and ports of one test layout."""

    def __init__(self, masters):
        self.masters = masters
        self.cells = []
        self.nets = {}
        self.order = []

    def add(self, name, master, x, y, orient="N"):
        self.cells.append((name, master, x, y, orient))

    def connect(self, net, inst, pin):
        if net not in self.nets:
            self.nets[net] = []
            self.order.append(net)
        self.nets[net].append((inst, pin))

    def rewire(self, inst, pin, net):
        """Moves a pin to another net, or leaves it open when net is None."""
        for connections in self.nets.values():
            if (inst, pin) in connections:
                connections.remove((inst, pin))
        if net is not None:
            self.connect(net, inst, pin)

    def change(self, name, master=None, move=(0.0, 0.0), orient=None):
        cell = [cell for cell in self.cells if cell[0] == name][0]
        self.cells[self.cells.index(cell)] = (name, master or cell[1], cell[2] + move[0], cell[3] + move[1],
                                              orient or cell[4])

    def drop(self, name):
        self.cells = [cell for cell in self.cells if cell[0] != name]
        for connections in self.nets.values():
            connections[:] = [connection for connection in connections if connection[0] != name]


def build_cluster(layout, column, row, changes):
    """Adds one cluster as the flow builds it, with the changes of a bad case."""
    key = (column, row)
    stem = "spare_%d_%d" % key
    counts = [(master, changes.get("counts", {}).get((key, master), count)) for master, count in CLUSTER]
    counts = [(master, count) for master, count in counts if count > 0]
    if key in changes.get("origin", {}):
        origin_x, origin_y = changes["origin"][key]
    elif key == MOVED_CLUSTER:
        origin_x, origin_y = MOVED_ORIGIN
    else:
        grid_x = CORE_ORIGIN[0] + (column + 0.5) * SITES * SITE / COLUMNS
        grid_y = CORE_ORIGIN[1] + (row + 0.5) * ROWS * ROW_HEIGHT / GRID_ROWS
        origin_x = snap(grid_x - CLUSTER_WIDTH / 2, SITE, CORE_ORIGIN[0])
        origin_y = snap(grid_y - 2 * ROW_HEIGHT, ROW_HEIGHT, CORE_ORIGIN[1])

    # Name the cells in the order of the rule, ties last
    names = []
    for master, count in counts:
        for _ in range(count):
            names.append(("%s_%d" % (stem, len(names)), master))
    low_pins, high_pins, flops = [], [], []
    gate = None
    for name, master in names:
        kind = spare_pool.role(master, layout.masters[master])
        if kind == "gate":
            gate = name
            low_pins.append((name, "GATE"))
            layout.connect("scan_en", name, "SCE")
            layout.connect("clk", name, "CLK")
        elif kind == "flop":
            flops.append(name)
            low_pins.append((name, "D"))
            high_pins.append((name, "RESET_B"))
            layout.connect("scan_en", name, "SCE")
        elif kind == "logic":
            low_pins += [(name, pin) for pin in layout.masters[master]["inputs"]]

    # Clock the flops from the gate
    clock_net = stem + "_clock"
    layout.connect(clock_net, gate, "GCLK")
    if key == BUFFERED_CLUSTER:
        buffer = "clkbuf_0_" + clock_net
        layout.connect(clock_net, buffer, "A")
        clock_net = "clknet_0_" + clock_net
        layout.connect(clock_net, buffer, "X")
    for flop in flops:
        layout.connect(clock_net, flop, "CLK")
    layout.connect("scan_in", flops[0], "SCD")
    for first, second in zip(flops, flops[1:]):
        layout.connect(first + "_scan", first, "Q")
        layout.connect(first + "_scan", second, "SCD")

    # Tie the inputs in groups
    for pins, master, pin_name, label in ((low_pins, "sg13g2_tielo", "L_LO", "low"),
                                          (high_pins, "sg13g2_tiehi", "L_HI", "high")):
        sizes = changes.get("tie_groups", {}).get((key, label))
        if sizes is None:
            sizes = [min(TIE_LOADS, len(pins) - first) for first in range(0, len(pins), TIE_LOADS)]
        first = 0
        for group, size in enumerate(sizes):
            tie = "%s_%d" % (stem, len(names))
            names.append((tie, master))
            net = "%s_%s_%d" % (stem, label, group)
            layout.connect(net, tie, pin_name)
            for inst, pin in pins[first:first + size]:
                layout.connect(net, inst, pin)
            first += size

    # Place the cells in rows from the origin
    x, y = origin_x, origin_y
    boxes = []
    for name, master in names:
        width = layout.masters[master]["size"][0]
        if x + width > origin_x + CLUSTER_WIDTH:
            x, y = origin_x, y + ROW_HEIGHT
        layout.add(name, master, x, y)
        boxes.append((x, y, x + width, y + ROW_HEIGHT))
        x += width
    if key == BUFFERED_CLUSTER:
        layout.add("clkbuf_0_" + stem + "_clock", "sg13g2_buf_16", origin_x, y + ROW_HEIGHT)
    if key == changes.get("spread"):
        moved = [cell for cell in layout.cells if cell[0] == names[20][0]][0]
        layout.cells[layout.cells.index(moved)] = (moved[0], moved[1], moved[2] + 200.0, moved[3], moved[4])
    return (min(box[0] for box in boxes) - 5, min(box[1] for box in boxes) - 5,
            max(box[2] for box in boxes) + 5, max(box[3] for box in boxes) + 5)


def build(masters, changes):
    layout = Layout(masters)
    layout.connect("clk", "PIN", "clk")
    layout.connect("scan_en", "PIN", "scan_en")
    layout.connect("scan_in", "PIN", "scan_in")
    core_right = CORE_ORIGIN[0] + SITES * SITE

    # Place the macro and the pool
    layout.add("u_test.u_block", BLOCK, BLOCK_BOX[0], BLOCK_BOX[1])
    keep_out = [BLOCK_BOX]
    if not changes.get("no_pool"):
        for row in range(GRID_ROWS):
            for column in range(COLUMNS):
                if (column, row) != changes.get("skip"):
                    keep_out.append(build_cluster(layout, column, row, changes))

    # Spread the design logic over the rest of the core
    spacing = changes.get("spacing", 4.8)
    logic = []
    for row in range(0, ROWS, 2):
        y = CORE_ORIGIN[1] + row * ROW_HEIGHT
        x = CORE_ORIGIN[0] + SITE
        while x + 6.0 < core_right:
            if not any(box[0] - 6 < x < box[2] and box[1] - ROW_HEIGHT < y < box[3] for box in keep_out):
                index = len(logic)
                master = DESIGN_MASTERS[index % len(DESIGN_MASTERS)]
                name = "u_core.g_part\\[%d\\]._%06d_" % (index % 4, index) if index % 3 else "_%06d_" % index
                layout.add(name, master, snap(x, SITE, CORE_ORIGIN[0]), y, "N")
                logic.append((name, master))
            x += spacing

    # Wire a chain of the design cells, the flops on the clock
    previous = None
    for index, (name, master) in enumerate(logic):
        pins = masters[master]
        if master == "sg13g2_sdfrbpq_1":
            layout.connect("clk", name, "CLK")
            layout.connect("scan_en", name, "SCE")
        if index >= CHAIN_LENGTH:
            continue
        if previous is not None:
            layout.connect(previous, name, pins["inputs"][0])
        previous = "net_%06d" % index
        layout.connect(previous, name, pins["outputs"][0])
    if changes.get("loaded_output"):
        spare, pin = changes["loaded_output"]
        name, master = logic[CHAIN_LENGTH + 5]
        layout.connect("eco_net", spare, pin)
        layout.connect("eco_net", name, masters[master]["inputs"][0])

    # Add ties, diodes, fill and decap outside the pool
    for index in range(40):
        x = snap(CORE_ORIGIN[0] + 25.0 * index + 3.0, SITE, CORE_ORIGIN[0])
        y = CORE_ORIGIN[1] + ROW_HEIGHT * (1 + 2 * (index % 60))
        layout.add("tie_%d" % index, "sg13g2_tiehi" if index % 2 else "sg13g2_tielo", x, y, "FS")
        layout.add("ANTENNA_%d" % index, "sg13g2_antennanp", x + 2.4, y, "FS")
        layout.add("FILLER_%d" % index, "sg13g2_fill_2", x + 4.8, y, "FS")
        layout.add("DECAP_%d" % index, "sg13g2_decap_4", x + 6.24, y, "FS")
        layout.connect(logic[index][0] + "_tie", "tie_%d" % index, "L_HI" if index % 2 else "L_LO")
        layout.connect(logic[index][0] + "_tie", "ANTENNA_%d" % index, "A")
    if changes.get("unknown_master"):
        layout.add("u_core.stray", "sg13g2_unknown_1", CORE_ORIGIN[0], CORE_ORIGIN[1])
    for name in changes.get("extra_cells", []):
        layout.add(name, "sg13g2_inv_1", MOVED_ORIGIN[0], MOVED_ORIGIN[1] - ROW_HEIGHT)
    for inst, pin, net in changes.get("rewire", []):
        layout.rewire(inst, pin, net)

    # Give spares of an ECO new loads, then move or resize cells
    for number, (spare, pin) in enumerate(changes.get("eco_outputs", [])):
        name, master = logic[CHAIN_LENGTH + 10 + number]
        layout.rewire(spare, pin, "eco_net_%d" % number)
        layout.connect("eco_net_%d" % number, name, masters[master]["inputs"][0])
    for name, change in changes.get("change", {}).items():
        layout.change(name, **change)
    for name in changes.get("drop", []):
        layout.drop(name)
    extra = 1 if BUFFERED_CLUSTER != changes.get("skip") and not changes.get("no_pool") else 0
    return layout, len(logic) + extra


def write_def(layout, path, garbage=False):
    core_right = CORE_ORIGIN[0] + SITES * SITE
    core_top = CORE_ORIGIN[1] + ROWS * ROW_HEIGHT
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spare_test ;\n")
        out.write("UNITS DISTANCE MICRONS %d ;\n" % UNITS)
        die = (dbu(core_right + CORE_ORIGIN[0]), dbu(core_top + CORE_ORIGIN[1]))
        out.write("DIEAREA ( 0 0 ) ( %d %d ) ;\n" % die)
        for row in range(ROWS):
            out.write("ROW ROW_%d CoreSite %d %d %s DO %d BY 1 STEP %d 0 ;\n"
                      % (row, dbu(CORE_ORIGIN[0]), dbu(CORE_ORIGIN[1] + row * ROW_HEIGHT), "FS" if row % 2 else "N",
                         SITES, dbu(SITE)))
        out.write("TRACKS X 480 DO 2600 STEP 480 LAYER Metal2 ;\n")
        out.write("VIAS 1 ;\n    - via_test\n      + RECT Metal1 ( -100 -100 ) ( 100 100 ) ;\nEND VIAS\n")

        # Components
        out.write("COMPONENTS %d ;\n" % len(layout.cells))
        for position, (name, master, x, y, orient) in enumerate(layout.cells):
            status = "FIXED" if master == BLOCK else "PLACED"
            source = "+ SOURCE DIST " if name.startswith(("FILLER", "DECAP")) else ""
            if garbage and position == 10:
                out.write("    + PLACED ( 0 0 ) N ;\n")
            out.write("    - %s %s %s+ %s ( %d %d ) %s ;\n" % (name, master, source, status, dbu(x), dbu(y), orient))
        out.write("END COMPONENTS\n")
        out.write("PINS 3 ;\n    - clk + NET clk + DIRECTION INPUT + USE SIGNAL\n"
                  "      + PORT\n        + LAYER Metal2 ( -150 0 ) ( 150 300 )\n        + PLACED ( 600000 0 ) N ;\n"
                  "    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;\n"
                  "    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;\nEND PINS\n")
        out.write("SPECIALNETS 1 ;\n    - VDD ( * VDD ) + USE POWER\n      + ROUTED Metal1 440 + SHAPE FOLLOWPIN"
                  " ( 30240 30240 ) ( 1230240 * ) ;\nEND SPECIALNETS\n")

        # Nets, a long one on several lines and some with wires
        out.write("NETS %d ;\n" % len(layout.order))
        for position, net in enumerate(layout.order):
            connections = ["( %s %s )" % connection for connection in layout.nets[net]]
            text = "    - %s" % net
            for first in range(0, len(connections), 6):
                text += " " + " ".join(connections[first:first + 6]) + "\n     "
            if position % 5 == 0:
                text += " + USE SIGNAL\n      + ROUTED Metal2 ( 100 200 ) ( * 900 )\n"
                text += "      NEW Metal2 ( 100 900 ) RECT ( -100 45 100 565 )\n"
                text += "      NEW Metal1 ( 100 200 ) Via1_YY ;\n"
            else:
                text += " + USE SIGNAL ;\n"
            out.write(text)
        out.write("END NETS\nEND DESIGN\n")


def write_settings(path, skip=None):
    values = [("spare_prefix", "spare"), ("spare_columns", str(COLUMNS)), ("spare_rows", str(GRID_ROWS)),
              ("spare_cluster", "{\n    " + " ".join("%s %d" % item for item in CLUSTER) + "\n}"),
              ("spare_tie_loads", str(TIE_LOADS)), ("spare_reach", "400.0"), ("spare_box", "80.0"), ("spare_share", "{0.8 1.5}")]
    with open(path, "w") as out:
        out.write("# Layout settings\n\nset design spare_test\n\n# Spare cells\n")
        for name, value in values:
            if name != skip:
                out.write("set %s %s\n" % (name, value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dir")
    parser.add_argument("--lef", required=True, help="the kit's cell LEF")
    args = parser.parse_args()
    os.makedirs(args.dir, exist_ok=True)

    # Write the macro and the settings
    block_lef = os.path.join(args.dir, "block.lef")
    with open(block_lef, "w") as out:
        out.write("VERSION 5.8 ;\nMACRO %s\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE %.2f BY %.2f ;\n"
                  % (BLOCK, BLOCK_BOX[2] - BLOCK_BOX[0], BLOCK_BOX[3] - BLOCK_BOX[1]))
        out.write("END %s\nEND LIBRARY\n" % BLOCK)
    masters = spare_pool.read_lef([args.lef, block_lef])
    if spare_pool.failures:
        raise SystemExit("make_cases: " + "; ".join(spare_pool.failures))
    write_settings(os.path.join(args.dir, "settings.tcl"))
    write_settings(os.path.join(args.dir, "no_reach.tcl"), skip="spare_reach")

    # Write the layouts
    cases = {
        "good": {},
        "no_pool": {"no_pool": True},
        "missing_type": {"counts": {((1, 0), "sg13g2_a22oi_1"): 0}},
        "wrong_count": {"counts": {((2, 1), "sg13g2_nand2_1"): 3}},
        "loaded_output": {"loaded_output": ("spare_0_1_2", "Y")},
        "tie_over_limit": {"tie_groups": {((0, 0), "low"): [8, 7, 7, 7, 7, 6]}},
        "spread": {"spread": (2, 0)},
        "missing_cluster": {"skip": (3, 1)},
        "high_share": {"spacing": 9.6},
        "unknown_master": {"unknown_master": True},
        "untied_input": {"rewire": [("spare_2_0_4", "A", "net_000100")]},
        "flop_clock": {"rewire": [("spare_1_1_17", "CLK", "clk")]},
        "diode_on_net": {"rewire": [("spare_3_1_21", "A", "net_000010")]},
        "extra_tie": {"tie_groups": {((0, 1), "low"): [7, 7, 7, 7, 7, 6, 1]}},
        "close_clusters": {"origin": {(1, 1): (200.16, 385.56)}},
        "bad_name": {"extra_cells": ["spare_x_0_0"]},
        "outside_grid": {"extra_cells": ["spare_4_0_0"]},
    }

    # Metal-only ECOs of the good layout
    # eco_used takes five gates of cluster 0_0, which then needs one tie-low
    # less than it has, a partly used multiplexer, a diode and two flops,
    # one behind a gate opened by its cluster's tie-high and one behind a
    # gate on a design net.
    used_gate = [("spare_0_0_2", "A", "net_000100"), ("spare_0_0_2", "B", "net_000101")]
    used = used_gate + [
        ("spare_0_0_3", "A", "net_000102"), ("spare_0_0_3", "B", "net_000103"),
        ("spare_0_0_4", "A", "net_000104"), ("spare_0_0_4", "B", "net_000105"),
        ("spare_0_0_5", "A", "net_000106"), ("spare_0_0_5", "B", "net_000107"),
        ("spare_0_0_8", "A", "net_000108"), ("spare_0_0_8", "B", "net_000109"),
        ("spare_0_1_10", "A0", "net_000500"), ("spare_0_1_10", "A1", "net_000501"),
        ("spare_1_0_17", "D", "net_000200"), ("spare_1_0_16", "GATE", "spare_1_0_high_0"),
        ("spare_2_0_18", "D", "net_000300"), ("spare_2_0_16", "GATE", "net_000301"),
        ("spare_3_0_21", "A", "net_000400"),
    ]
    outputs = [("spare_0_0_2", "Y"), ("spare_0_0_3", "Y"), ("spare_0_0_4", "Y"), ("spare_0_0_5", "Y"),
               ("spare_0_0_8", "X"), ("spare_0_1_10", "X")]
    cases.update({
        "eco_used": {"rewire": used, "eco_outputs": outputs},
        "eco_moved": {"rewire": used, "eco_outputs": outputs, "change": {"spare_2_1_5": {"move": (SITE, 0.0)}}},
        "eco_turned": {"rewire": used, "eco_outputs": outputs, "change": {"spare_3_1_13": {"orient": "FN"}}},
        "eco_master": {"rewire": used, "eco_outputs": outputs,
                       "change": {"spare_0_1_3": {"master": "sg13g2_nand2_2"}}},
        "eco_added": {"rewire": used, "eco_outputs": outputs, "extra_cells": ["spare_0_0_29"]},
        "eco_missing": {"rewire": used, "eco_outputs": outputs, "drop": ["spare_3_1_21"]},
        "eco_open_input": {"rewire": [("spare_0_0_2", "A", "net_000100"), ("spare_0_0_2", "B", None)],
                           "eco_outputs": [("spare_0_0_2", "Y")]},
        "eco_floating_input": {"rewire": [("spare_0_0_2", "A", "net_000100"), ("spare_0_0_2", "B", "eco_floating")],
                               "eco_outputs": [("spare_0_0_2", "Y")]},
        "eco_unloaded": {"rewire": used_gate},
        "eco_closed_gate": {"rewire": [("spare_1_0_17", "D", "net_000200")]},
        "eco_tied_gate": {"rewire": [("spare_1_0_17", "D", "net_000200"),
                                     ("spare_1_0_16", "GATE", "spare_0_0_high_0")]},
        "eco_tied_flop": {"rewire": [("spare_1_0_17", "RESET_B", "net_000200"),
                                     ("spare_1_0_16", "GATE", "spare_1_0_high_0")]},
    })
    for name, changes in cases.items():
        layout, logic = build(masters, changes)
        write_def(layout, os.path.join(args.dir, name + ".def"))
        print("make_cases: %s.def, %d cells, %d nets, %d logic cells outside the pool"
              % (name, len(layout.cells), len(layout.order), logic), flush=True)
        if name == "good":
            with open(os.path.join(args.dir, "good_logic.txt"), "w") as out:
                out.write("%d\n" % logic)
            write_def(layout, os.path.join(args.dir, "unparsed.def"), garbage=True)
            text = open(os.path.join(args.dir, "good.def")).read()
            nets = text.index("\nNETS ")
            with open(os.path.join(args.dir, "truncated.def"), "w") as out:
                out.write(text[:nets + (len(text) - nets) // 2])
            print("make_cases: unparsed.def and truncated.def from good.def", flush=True)


if __name__ == "__main__":
    main()
