#!/usr/bin/env python3
"""Clock gates as register enables"""

import argparse
import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
REGISTERS = ("$dff", "$adff", "$sdff", "$dffe", "$adffe")


def ungate(module, name):
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def new_cell(kind, inputs, width=1):
        nonlocal next_bit
        output = next_bit
        next_bit += 1
        label = "$ungate$%d" % output
        parameters = {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": width}
        cells[label] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                        "port_directions": {"A": "input", "B": "input", "Y": "output"},
                        "connections": {"A": inputs[0], "B": inputs[1], "Y": [output]}}
        return output

    # Find every gate and the enable that its latch holds at the rising edge
    gates = {}
    for label, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        enable = new_cell("$or", [pins["GATE"], pins["SCE"]])
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable)
        del cells[label]
    gated = set(gates)

    # Move each register on a gated clock to the root clock with the gate's enable
    moved = 0
    for label, cell in cells.items():
        pins = cell["connections"]
        clocks = [pin for pin in ("CLK", "WR_CLK", "RD_CLK") if pin in pins and set(pins[pin]) & gated]
        if not clocks:
            for pin, bits in pins.items():
                if cell["port_directions"].get(pin) == "input" and set(bits) & gated:
                    sys.exit("ungate: %s: gated clock reaches pin %s of %s (%s)" % (name, pin, label, cell["type"]))
            continue
        if cell["type"] not in REGISTERS or clocks != ["CLK"]:
            sys.exit("ungate: %s: %s (%s) on a gated clock is not a plain register" % (name, label, cell["type"]))
        root, enable = gates[pins["CLK"][0]]
        if root in gated:
            sys.exit("ungate: %s: gate behind a gate at %s" % (name, label))
        pins["CLK"] = [root]
        parameters = cell["parameters"]
        if "EN" in pins:
            if int(str(parameters["EN_POLARITY"]), 2) == 0:
                enable = new_cell("$and", [[new_cell("$xor", [pins["EN"], ["1"]])], [enable]])
            else:
                enable = new_cell("$and", [pins["EN"], [enable]])
        else:
            cell["type"] = {"$dff": "$dffe", "$adff": "$adffe", "$sdff": "$sdffce"}[cell["type"]]
            cell["port_directions"]["EN"] = "input"
        pins["EN"] = [enable]
        parameters["EN_POLARITY"] = 1
        moved += 1
    return len(gates), moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--rename", help="new name of the top module")
    options = parser.parse_args()
    design = json.load(open(options.source))
    tops = [name for name, module in design["modules"].items() if module["attributes"].get("top")]
    for name, module in list(design["modules"].items()):
        if module["attributes"].get("blackbox"):
            continue
        gates, moved = ungate(module, name)
        print("ungate: %s: %d clock gates, %d registers moved to the root clock" % (name, gates, moved))
    # Drop the cell stubs that no cell uses any more
    used = {cell["type"] for module in design["modules"].values() for cell in module["cells"].values()}
    for name in [name for name, module in design["modules"].items() if module["attributes"].get("blackbox")]:
        if name not in used:
            del design["modules"][name]
    if options.rename:
        design["modules"][options.rename] = design["modules"].pop(tops[0])
    json.dump(design, open(options.out, "w"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
