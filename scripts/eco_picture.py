# ECO layout picture
#
# Run in KLayout: klayout -zz -r scripts/eco_picture.py with ECO_DEF,
# ECO_ASSIGNMENT (the patch's assignment.json), ECO_NETS (the rerouted nets),
# ECO_LEFS, ECO_PNG and ECO_WIDTH set.
# Draws the die, the macros, the spare pool, the spares in use and the
# routed wires of the nets that the ECO touched.

import json
import os
import re

import pya

def_path = os.environ["ECO_DEF"]
assignment = json.load(open(os.environ["ECO_ASSIGNMENT"]))
png = os.environ["ECO_PNG"]
width = int(os.environ.get("ECO_WIDTH", "2400"))
prefix = os.environ.get("ECO_PREFIX", "spare")

used = set(assignment["gates"].values()) | set(assignment["registers"].values()) | set(assignment["clock_gates"])
touched = {line.strip().replace("\\", "") for line in open(os.environ["ECO_NETS"]) if line.strip()}

# Read the die, the places and the wires of the ECO's nets
units = 1000.0
die = None
components = {}
masters = {}
wires = []
section = None
statement = ""
current = None
with open(def_path) as handle:
    for line in handle:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        statement += line
        if ";" not in line:
            continue
        text, statement = statement, ""
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
        if section == "components" and match:
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if place:
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), int(place.group(1)), int(place.group(2)))
        elif section == "nets" and match:
            name = match.group(1).replace("\\", "")
            if name not in touched:
                continue
            for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                points = []
                last = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                    px = last[0] if x == "*" else int(x)
                    py = last[1] if y == "*" else int(y)
                    last = (px, py)
                    points.append(last)
                if len(points) > 1:
                    wires.append(points)
if die is None:
    raise SystemExit("eco_picture: %s has no DIEAREA" % def_path)

# Find the cell and macro sizes in the LEFs
sizes = {}
for path in os.environ["ECO_LEFS"].split():
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# Draw
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "spare", "used", "wire"], 1)}
top.shapes(layers["die"]).insert(pya.Box(die[0], die[1], die[2], die[3]))
for name, (master, x, y) in components.items():
    if master not in sizes:
        continue
    w, h = (int(size * units) for size in sizes[master])
    box = pya.Box(x, y, x + w, y + h)
    if master.startswith("RM_"):
        top.shapes(layers["macro"]).insert(box)
    elif name in used:
        top.shapes(layers["used"]).insert(box.enlarged(int(6 * units), int(6 * units)))
    elif name.startswith(prefix + "_"):
        top.shapes(layers["spare"]).insert(box.enlarged(int(4 * units), int(4 * units)))
for points in wires:
    top.shapes(layers["wire"]).insert(pya.Path([pya.Point(x, y) for x, y in points], int(3 * units)))

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "eco"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
colours = {"die": 0x000000, "macro": 0x8a9bb0, "spare": 0x2e8b57, "used": 0xd62728, "wire": 0x1f4fd6}
for name, layer in layers.items():
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 0
    if name == "die":
        node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(png, width, height)
print("eco_picture: %d spares, %d in use, %d wire paths, wrote %s" % (
    sum(1 for name in components if name.startswith(prefix + "_")), len(used), len(wires), png))
