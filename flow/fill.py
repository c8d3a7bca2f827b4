# Metal and active fill

import os
import sys
import time

import pya

in_file = os.environ["FILL_IN"]
out_file = os.environ["FILL_OUT"]
design = os.environ.get("FILL_TOP", "ppu")
threads = int(os.environ.get("FILL_THREADS", "4"))
table_file = os.path.splitext(out_file)[0] + "_density.tsv"
start = time.time()

# Kit layers and rules (um)
OUTLINE = (189, 4)
TRANS = (26, 0)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
GRID = 0.005
MACRO_SIDE = 20.0
TARGET_MARGIN = 2.0
TILE = 200.0


class Layer:
    def __init__(self, name, number, along, minimum, maximum, keepouts, passes, over_cells=True):
        self.name = name
        self.number = number
        self.along = along
        self.minimum = minimum
        self.maximum = maximum
        self.keepouts = keepouts
        self.passes = passes
        self.over_cells = over_cells


class Pass:
    def __init__(self, long_side, short_side, fill_space, drawn_space, clear_of=None):
        self.long_side = long_side
        self.short_side = short_side
        self.fill_space = fill_space
        self.drawn_space = drawn_space
        self.clear_of = clear_of or {}
        self.key = (drawn_space, tuple(sorted(self.clear_of.items())))

    def __str__(self):
        text = "%gx%g/%g/%g" % (self.long_side, self.short_side, self.fill_space, self.drawn_space)
        return text + "".join(" clear of %d/%d by %g" % (number, datatype, distance)
                              for (number, datatype), distance in sorted(self.clear_of.items()))


# Fill shapes lie with their long side along the layer's routing direction.
# A layer takes its passes in order until its density reaches the kit's
# minimum plus TARGET_MARGIN, and the last pass is thinned evenly to stop
# there. The passes farther from drawn shapes come first, because fill next
# to a wire adds to its capacitance.
metal_passes = [Pass(5.0, 2.0, 0.6, 2.0), Pass(5.0, 2.0, 0.6, 1.0), Pass(5.0, 1.0, 0.42, 1.0),
                Pass(1.0, 1.0, 0.42, 1.0), Pass(5.0, 1.0, 0.42, 0.6), Pass(1.0, 1.0, 0.42, 0.6)]
LAYERS = [
    Layer("Activ", 1, "x", 35.0, 55.0,
          {(5, 0): 1.1, (6, 0): 1.1, (31, 0): 1.0, (32, 0): 1.0, TRANS: 1.0, (46, 21): 1.5},
          [Pass(5.0, 5.0, 0.6, 0.42), Pass(2.0, 2.0, 0.6, 0.42), Pass(1.0, 1.0, 0.6, 0.42)], over_cells=False),
    Layer("GatPoly", 5, "x", 15.0, None,
          {(1, 0): 1.1, (1, 22): 1.1, (6, 0): 1.1, (14, 0): 1.1, (7, 21): 1.1, (28, 0): 1.1,
           (31, 0): 1.1, (32, 0): 1.1, TRANS: 1.1},
          [Pass(5.0, 1.4, 0.8, 1.1), Pass(2.0, 0.7, 0.8, 1.1)], over_cells=False),
    Layer("Metal1", 8, "x", 35.0, 60.0, {TRANS: 1.0}, metal_passes),
    Layer("Metal2", 10, "y", 35.0, 60.0, {TRANS: 1.0}, metal_passes),
    Layer("Metal3", 30, "x", 35.0, 60.0, {TRANS: 1.0}, metal_passes),
    Layer("Metal4", 50, "y", 35.0, 60.0, {TRANS: 1.0}, metal_passes),
    Layer("Metal5", 67, "x", 35.0, 60.0, {TRANS: 1.0}, metal_passes),

    # TopMetal1 plates over Metal5 wires load them most, so they go first
    # where Metal5 is clear.
    Layer("TopMetal1", 126, "y", 25.0, 70.0, {TRANS: 4.9},
          [Pass(10.0, 5.0, 3.0, 3.0, {(67, 0): 1.0}), Pass(10.0, 5.0, 3.0, 3.0), Pass(5.0, 5.0, 3.0, 3.0)]),
]

# Drawn shapes on these datatypes count as the layer's own
DRAWN_DATATYPES = {1: [0, 2, 20], 5: [0, 2]}
DEFAULT_DATATYPES = [0, 2]


class AreaSum(pya.TileOutputReceiver):
    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.total += obj


def log(text):
    print("fill: %s (%.0f s)" % (text, time.time() - start), flush=True)


# KLayout ends with status 0 on sys.exit with a message, so print it and exit with 1.
def fail(text):
    print("fill: %s" % text, flush=True)
    sys.exit(1)


# Read the merged layout
log("reading %s" % in_file)
layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
if top.name != design:
    fail("the top cell is %s, not %s" % (top.name, design))
dbu = layout.dbu
die = top.bbox()
die_area = die.area() * dbu * dbu


def dbu_of(value):
    return int(round(value / dbu))


def layer_index(number, datatype):
    index = layout.find_layer(number, datatype)
    return layout.layer(number, datatype) if index is None else index


def flat(number, datatype, area=None):
    """The layer's shapes through the hierarchy, where given only those touching area."""
    region = pya.Region()
    index = layout.find_layer(number, datatype)
    if index is None:
        return region

    if area is None:
        region.insert(top.begin_shapes_rec(index))
    else:
        region.insert(pya.RecursiveShapeIterator(layout, top, index, area, True))
    return region


# Find cell outlines and macros
# A macro is any placed cell taller and wider than MACRO_SIDE. Standard cells
# are one row high.
outline_index = layout.find_layer(*OUTLINE)
if outline_index is None:
    fail("no cell has an outline on %d/%d" % OUTLINE)
iterator = top.begin_shapes_rec(outline_index)
iterator.min_depth = 1
outlines = pya.Region(iterator)
outlines.merge()
macros = []
for cell in (layout.cell(index) for index in top.each_child_cell()):
    box = cell.dbbox()
    if box.width() > MACRO_SIDE and box.height() > MACRO_SIDE:
        macros += [(cell, parent.child_inst().bbox()) for parent in cell.each_parent_inst()
                   if parent.parent_cell_index() == top.cell_index()]
open_area = pya.Region(die) - outlines
log("%d cell outlines, %d macros, %.2f%% of the die outside every cell"
    % (outlines.count(), len(macros), 100 * open_area.area() / die.area()))


def macro_blocks(number):
    """Outlines of the macros that hold shapes on the layer."""
    blocks = pya.Region()
    for cell, box in macros:
        if any(not cell.bbox_per_layer(index).empty() for index in layout.layer_indexes()
               if layout.get_info(index).layer == number):
            blocks.insert(box)
    return blocks


def add_input(processor, name, region):
    """Add a region as an input. The processor reads it only later, so keep it alive until then."""
    processor.inputs = getattr(processor, "inputs", []) + [region]
    processor.input(name, region)


def keepout_inputs(processor, layer, area=None):
    """Add each keep-out layer as an input and return the expression of their union."""
    terms = []
    for at, ((number, datatype), distance) in enumerate(sorted(layer.keepouts.items())):
        name = "keep%d" % at
        add_input(processor, name, flat(number, datatype, area))
        terms.append("%s.sized(%d)" % (name, dbu_of(distance + GRID)))
    add_input(processor, "nofill", flat(layer.number, NOFILL_DATATYPE, area))
    terms.append("nofill")
    return " + ".join(terms)


def free_regions(layer):
    """Free area for each own-layer spacing of the layer's passes, and the drawn area."""
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.scale_to_dbu = False
    processor.frame = die.to_dtype(dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_border(6.0, 6.0)
    drawn_area = AreaSum()
    processor.output("drawn_area", drawn_area)

    # Count the own layer over the whole die
    datatypes = DRAWN_DATATYPES.get(layer.number, DEFAULT_DATATYPES)
    for at, datatype in enumerate(datatypes):
        processor.input("own%d" % at, layout, top.cell_index(), layer_index(layer.number, datatype))
    own = " + ".join("own%d" % at for at in range(len(datatypes)))
    script = ["var own = (%s).merged" % own, "_output(drawn_area, (own & _tile).area)"]

    # Keep the fill its own spacing inside the die edge, so that the chip's
    # shapes can come up to the edge.
    edge = max(max(step.fill_space, step.drawn_space) for step in layer.passes)
    inside = pya.Region(die.enlarged(-dbu_of(edge), -dbu_of(edge)))

    # Keep metal out of the macros that use the layer, and device layers out of every cell.
    # Device fill can only go outside the cells, so read its neighbours there alone.
    if layer.over_cells:
        add_input(processor, "blocks", macro_blocks(layer.number))
        keep = keepout_inputs(processor, layer)
        spaced = "(own + blocks).merged"
    else:
        inside -= outlines
        near = inside.sized(dbu_of(6.0))
        near_own = pya.Region()
        for datatype in datatypes:
            near_own += flat(layer.number, datatype, near)
        add_input(processor, "near_own", near_own + outlines)
        keep = keepout_inputs(processor, layer, near)
        spaced = "near_own.merged"
    add_input(processor, "inside", inside)
    script.append("var room = (inside & _tile) - (%s)" % keep)
    script.append("var spaced = %s" % spaced)

    # Find the free area of each pass
    regions = {}
    for step in layer.passes:
        if step.key in regions:
            continue
        name = "free%d" % len(regions)
        regions[step.key] = pya.Region()
        processor.output(name, regions[step.key])
        clear = ""
        for at, ((number, datatype), distance) in enumerate(sorted(step.clear_of.items())):
            add_input(processor, "%s_clear%d" % (name, at), flat(number, datatype))
            clear += " - %s_clear%d.sized(%d)" % (name, at, dbu_of(distance + GRID))
        script.append("_output(%s, room - spaced.sized(%d)%s)" % (name, dbu_of(step.drawn_space + GRID), clear))
    processor.queue(";\n".join(script) + ";")
    processor.execute("fill keep-out of %s" % layer.name)
    for region in regions.values():
        region.merge()
    return regions, drawn_area.total * dbu * dbu


def fill_pass(region, layer, step):
    """Fill shapes of one size in region, as plain boxes on the fill layer."""
    if layer.along == "x":
        width, height = step.long_side, step.short_side
    else:
        width, height = step.short_side, step.long_side
    box = pya.Box(0, 0, dbu_of(width), dbu_of(height))
    fill_index = layer_index(layer.number, FILL_DATATYPE)
    shape_cell = layout.create_cell("%s_fill" % layer.name)
    shape_cell.shapes(fill_index).insert(box)
    holder = layout.create_cell("%s_fill_holder" % layer.name)
    holder.fill_region(region, shape_cell.cell_index(), box,
                       pya.Vector(dbu_of(width + step.fill_space + GRID), 0),
                       pya.Vector(0, dbu_of(height + step.fill_space + GRID)), None)
    holder.flatten(False)
    shapes = pya.Region(holder.shapes(fill_index))
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(shape_cell.cell_index())

    # The fill pattern starts at any point, so snap it to the drawing grid.
    # Sizes are on the grid, so a box moves by half a grid step at most.
    return shapes.snapped(dbu_of(GRID), dbu_of(GRID))


def thinned(shapes, fraction):
    """Keep an even share of the shapes, taken in rows from the bottom left."""
    boxes = sorted((polygon.bbox() for polygon in shapes.each()), key=lambda box: (box.bottom, box.left))
    kept = pya.Region()
    for at, box in enumerate(boxes):
        if int((at + 1) * fraction) > int(at * fraction):
            kept.insert(box)
    return kept


def limits(layer):
    if layer.maximum is None:
        return "at least %g%%" % layer.minimum
    return "%g to %g%%" % (layer.minimum, layer.maximum)


def density(drawn, fill):
    return 100 * (drawn + fill.area() * dbu * dbu) / die_area


# Fill each layer
rows = []
for layer in LAYERS:
    log("%s: finding the free area" % layer.name)
    free, drawn = free_regions(layer)
    target = layer.minimum + TARGET_MARGIN
    fill = pya.Region()
    used = []
    for step in layer.passes:
        if density(drawn, fill) >= target:
            break
        shapes = fill_pass(free[step.key] - fill.sized(dbu_of(step.fill_space + GRID)), layer, step)

        # Drop the boxes that stand too close to a neighbour of the same pass
        # Each free polygon is filled from an origin of its own, so boxes of
        # two polygons that meet at a corner or across a narrow gap can stand
        # closer than the fill spacing, which the kit's filler rules forbid.
        close = shapes.space_check(dbu_of(step.fill_space))
        if not close.is_empty():
            crowded = shapes.interacting(close.edges())
            shapes = shapes.not_interacting(close.edges())
            log("%s: %d shapes dropped for %d pairs under %g um apart"
                % (layer.name, crowded.count(), close.count(), step.fill_space))
        needed = (target - density(drawn, fill)) / 100 * die_area / (dbu * dbu)
        full = shapes.area() > needed
        if full:
            shapes = thinned(shapes, needed / shapes.area())
        fill += shapes
        used.append(str(step))
        log("%s: %d shapes of %g x %g um, %g um apart and %g um from drawn shapes%s, now %.2f%%"
            % (layer.name, shapes.count(), step.long_side, step.short_side, step.fill_space, step.drawn_space,
               "".join(" and %g um from %d/%d" % (distance, number, datatype)
                       for (number, datatype), distance in sorted(step.clear_of.items())),
               density(drawn, fill)))
        if full:
            break
    top.shapes(layer_index(layer.number, FILL_DATATYPE)).insert(fill)
    before = 100 * drawn / die_area
    after = density(drawn, fill)
    log("%s: density %.2f%% before and %.2f%% after fill (kit %s)" % (layer.name, before, after, limits(layer)))
    rows.append((layer.name, before, after - before, after, layer.minimum, layer.maximum, fill.count(),
                 ", ".join(used) or "none"))

# Measure TopMetal2, which the block leaves to the chip
drawn = flat(134, 0).area() * dbu * dbu
rows.append(("TopMetal2", 100 * drawn / die_area, 0.0, 100 * drawn / die_area, 25.0, 70.0, 0, "none"))
log("TopMetal2: density %.2f%%, not filled" % (100 * drawn / die_area))

# Write the filled layout and the density table
# Leave out the time stamps, so that the same layout gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
with open(table_file, "w") as table:
    table.write("layer\tdrawn_pct\tfill_pct\ttotal_pct\tkit_min_pct\tkit_max_pct\tfill_shapes\tpasses\n")
    for name, before, added, after, minimum, maximum, count, passes in rows:
        table.write("%s\t%.2f\t%.2f\t%.2f\t%g\t%s\t%d\t%s\n"
                    % (name, before, added, after, minimum, "-" if maximum is None else "%g" % maximum, count, passes))
log("wrote %s and %s" % (out_file, table_file))
