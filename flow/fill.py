# Metal and active fill in tiles
import math
import sys
import time

import pya

start = time.time()


# Stop with an error
# KLayout ends with status 0 when sys.exit is given a message, and does not print it, so the
# message goes to stderr and the status is given as a number.
def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


print(f"fill: reading {input}", flush=True)
layout = pya.Layout()
layout.read(input)
design = layout.cell(top)
dbu = layout.dbu
tile_size = float(globals().get("tile", "200"))


def to_dbu(value):
    return int(round(value / dbu))


# Fill patterns by layer, in um
# Each layer takes its large shapes first, then bars along its routing direction and small
# squares in what the routes leave. Each pass shifts its pattern until nothing more fits, so fill
# reaches between the routes. The large squares keep the kit's own spacing except on Metal2,
# which needs denser fill because it gets none over the macros. The spacing to drawn shapes is
# a little over the rules (0.42 um for metal, 3 um for the top metals), and fill keeps at least
# 0.6 um from other fill. The last column is the kit's filler space (AFil.b, MxFil.b, TMxFil.b),
# which the check at the end holds the fill to.
FILL_DATATYPE = 22
HORIZONTAL_BAR = (4.0, 1.0)
RAIL_BAR = (4.0, 2.0)
VERTICAL_BAR = (1.0, 4.0)
SMALL = (1.0, 1.0)
PATTERNS = [
    # name, layer, shapes with their spacing, spacing to drawn shapes, outlines kept clear, filler space
    ("Activ", 1, [((3.4, 3.4), 1.6)], 1.2, "cells", 0.42),
    ("Metal1", 8, [((3.5, 3.5), 1.5), (RAIL_BAR, 0.6), (HORIZONTAL_BAR, 0.6), (SMALL, 0.6)], 0.45, "logic", 0.42),
    ("Metal2", 10, [((3.5, 3.5), 0.8), (VERTICAL_BAR, 0.6), (SMALL, 0.6)], 0.45, "macros", 0.42),
    ("Metal3", 30, [((4.0, 4.0), 2.0), (HORIZONTAL_BAR, 0.6), (SMALL, 0.6)], 0.45, "macros", 0.42),
    ("Metal4", 50, [((4.0, 4.0), 2.0), (VERTICAL_BAR, 0.6), (SMALL, 0.6)], 0.45, "macros", 0.42),
    ("Metal5", 67, [((4.0, 4.0), 2.0), (HORIZONTAL_BAR, 0.6), (SMALL, 0.6)], 0.45, "pads", 0.42),
    ("TopMetal1", 126, [((5.0, 10.0), 3.05)], 3.05, "pads", 3.0),
    ("TopMetal2", 134, [((5.0, 10.0), 3.05)], 3.05, "pads", 3.0),
]

# Shapes that every fill keeps clear of
# Datatypes 23 and 24 are the kit's no-fill and slit marks; TRANS and NoMetFiller bar fill too.
BARRIERS = [(26, 0), (160, 0)]

# Read the selftest's fault
# With -rd fault=LAYER, every pass on that layer after the first keeps only 0.2 um from the shapes
# of the passes before it, so the spacing check at the end must fail on that layer.
fault = globals().get("fault", "")
if fault and fault not in [pattern[0] for pattern in PATTERNS]:
    fail(f"fill: no layer named {fault} for the selftest's fault")
if fault:
    print(f"fill: selftest fault on {fault}, later passes 0.2 um from earlier ones", flush=True)

# Find the area inside the seal ring
seal_layer = layout.find_layer(39, 0)
if seal_layer is None:
    fail("fill: the layout has no seal ring (EdgeSeal 39/0)")
inside = pya.Region(design.begin_shapes_rec(seal_layer)).merged().holes()
if inside.is_empty():
    fail("fill: the seal ring encloses no area")
print(f"fill: filling inside the seal ring, {inside.bbox().width() * dbu:.0f} x {inside.bbox().height() * dbu:.0f} um",
      flush=True)


# Sort a cell's instances into the outline classes
# The router's vias are cells too, and take no class.
# Active fill stays off every cell, and Metal1 fill off every cell but the filler cells, which
# hold only their rails on Metal1 and leave a 2.4 um band between them. Filler cells cover most
# of the core between the logic, which alone leaves Metal1 under its density limits.
# Metal2 to Metal4 fill stays off the macros and pads, whose own metal is dense, and Metal5 and
# the top metals only off the pads.
def classes_of(cell):
    name = cell.name
    if name.startswith("VIA"):
        return ()
    if name.startswith("RM_IHPSG13"):
        return ("cells", "logic", "macros")
    if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        return ("cells", "logic", "macros", "pads")
    if name.startswith("sg13g2_fill_"):
        return ("cells",)
    return ("cells", "logic")


classes = {cell.cell_index(): classes_of(cell) for cell in layout.each_cell()}


# Measure the Euclidean distance between two boxes
# The fill is rectilinear, so the distance between two of its edges is that between their boxes.
def distance(first, second):
    dx = max(0, first.left - second.right, second.left - first.right)
    dy = max(0, first.bottom - second.top, second.bottom - first.top)
    return math.hypot(dx, dy)


# Keep the shapes of one fill iteration apart
# The fill tool cuts each free polygon where it is narrower than the shape, and gives every part
# a pattern origin of its own. Its fill margin only holds between iterations, so two parts closer
# than the spacing get shapes closer than the spacing, as do two free polygons that meet at a
# narrow corner. Shapes within the spacing of another are kept from the bottom left while they
# clear every shape kept before them. The others are dropped, and the next iteration fills their
# place again at an origin of its own.
def keep_apart(placed, spacing):
    boxes = placed.dup()
    boxes.merged_semantics = False
    reach = boxes.sized(spacing - 1)
    reach.merged_semantics = False
    near = sorted((polygon.bbox() for polygon in boxes.interacting(reach, 2).each()),
                  key=lambda box: (box.bottom, box.left))
    if not near:
        return placed, 0
    kept = []
    dropped = pya.Region()
    for box in near:
        if all(distance(box, other) >= spacing for other in kept):
            kept.append(box)
        else:
            dropped.insert(box)
    return boxes - dropped, dropped.count()


# Prepare each layer's sources and fill cells
# The fill cells are placed in a small layout of their own, which is much faster than placing
# them beside the design's hierarchy.
step = to_dbu(tile_size)
grid = to_dbu(0.005)
work = pya.Layout()
work.dbu = dbu
scratch = work.create_cell("FILL_SCRATCH")
layers = []
for name, layer, passes, clearance, keep_clear, filler_space in PATTERNS:
    sources = [layout.find_layer(layer, datatype) for datatype in (0, 2, FILL_DATATYPE, 23, 24)]
    sources += [layout.find_layer(*barrier) for barrier in BARRIERS]
    work_layer = work.layer(layer, FILL_DATATYPE)
    shapes = []
    for (width, height), spacing in passes:
        cell = work.create_cell(f"FILL_{name}_{width}x{height}")
        box = pya.Box(0, 0, to_dbu(width), to_dbu(height))
        cell.shapes(work_layer).insert(box)
        shapes.append((cell.cell_index(), box, to_dbu(spacing)))
    # Keep half the largest spacing inside each tile, on the manufacturing grid
    widest = max(spacing for _, _, spacing in shapes)
    layers.append({
        "name": name, "layer": layer, "work_layer": work_layer, "clear": to_dbu(clearance), "keep_clear": keep_clear,
        "sources": [index for index in sources if index is not None], "shapes": shapes,
        "border": grid * math.ceil(widest / 2 / grid), "filler_space": to_dbu(filler_space),
        "fill": pya.Region(), "time": 0.0, "iterations": 0, "dropped": 0,
    })

# Fill tile by tile
# Fill stays half its largest spacing inside each tile, so that fill of neighbouring tiles keeps
# apart.
die = design.bbox()
margin = max(entry["clear"] for entry in layers)
fault_spread = to_dbu(0.2)
for y in range(die.bottom, die.top, step):
    for x in range(die.left, die.right, step):
        tile = pya.Box(x, y, min(x + step, die.right), min(y + step, die.top))
        tile_area = inside & pya.Region(tile)
        if tile_area.is_empty():
            continue

        # Collect the outlines of the instances near the tile
        window = tile.enlarged(margin, margin)
        outlines = {"cells": pya.Region(), "logic": pya.Region(), "macros": pya.Region(), "pads": pya.Region()}
        for instance in design.each_overlapping_inst(window):
            for kind in classes[instance.cell_index]:
                outlines[kind].insert(instance.bbox())

        barred = {}
        for entry in layers:
            layer_start = time.time()
            clear = entry["clear"]
            key = (entry["keep_clear"], clear)
            if key not in barred:
                barred[key] = tile_area - outlines[entry["keep_clear"]].sized(clear)
            area = barred[key] & pya.Region(tile.enlarged(-entry["border"], -entry["border"]))
            if area.is_empty():
                continue

            # Keep clear of the drawn shapes near the free area
            # Only shapes that touch the area are read, which leaves out the inside of the macros.
            search = area.sized(clear)
            blocked = pya.Region()
            for index in entry["sources"]:
                blocked.insert(pya.RecursiveShapeIterator(layout, design, index, search, False))
            free = area - blocked.sized(clear)

            # Place each shape in what the previous ones left
            # Each iteration lets the fill tool choose a pattern origin for every free polygon,
            # and the next iteration gets what is left of the polygons that took fill, less the
            # spacing around it. The shifted patterns land on any database unit, so each shape is
            # moved onto the 5 nm manufacturing grid before it is spaced. That takes at most 2 nm
            # from the margins above the rules.
            for cell_index, box, spacing in entry["shapes"]:
                spread = fault_spread if entry["name"] == fault else spacing
                row_step = pya.Vector(box.width() + spacing, 0)
                column_step = pya.Vector(0, box.height() + spacing)
                region = free
                while not region.is_empty():
                    scratch.fill_region(region, cell_index, box, row_step, column_step, None)
                    scratch.flatten(False)
                    placed = pya.Region(scratch.shapes(entry["work_layer"])).snapped(grid, grid)
                    scratch.clear()
                    if placed.is_empty():
                        break
                    placed, dropped = keep_apart(placed, spacing)
                    entry["iterations"] += 1
                    entry["dropped"] += dropped
                    entry["fill"] += placed
                    spaced = placed.sized(spacing)
                    region = region.interacting(spaced) - spaced
                    free -= placed.sized(spread)
            entry["time"] += time.time() - layer_start
    print(f"fill: row of tiles at {y * dbu:.0f} um done after {time.time() - start:.0f} s", flush=True)

# Check the spacing between fill shapes on every layer
# The fill is merged with touching corners joined and measured with the Euclidean metric, as
# the kit's extra rules measure it. Any pair under the kit's filler space, any two shapes that
# touch or overlap, and a layer without fill stop the stage.
inside_area = inside.area()
failures = []
for entry in layers:
    fill = entry["fill"]
    shapes = fill.count()
    if shapes == 0:
        failures.append(f"{entry['name']} has no fill")
        continue
    outline = fill.merged(True, 0)
    joined = shapes - outline.count()
    share = 100.0 * outline.area() / inside_area
    checked = fill.dup()
    checked.min_coherence = True
    measured = max(entry["filler_space"], min(spacing for _, _, spacing in entry["shapes"]))
    close = checked.space_check(measured, False, pya.Region.Euclidian, 90)
    closest = min((distance(pair.first.bbox(), pair.second.bbox()) for pair in close.each()), default=None)
    under = 0
    if closest is not None:
        under = checked.space_check(entry["filler_space"], False, pya.Region.Euclidian, 90).count()
    closest_text = f"closest pair {closest * dbu:.3f} um" if closest is not None \
        else f"no pair under {measured * dbu:.2f} um"
    print(f"fill: {entry['name']} {shapes} shapes ({share:.1f}% of the area) in {entry['time']:.0f} s, "
          f"{entry['iterations']} iterations, {entry['dropped']} shapes dropped and refilled, {closest_text}, "
          f"{under} pairs under the filler space of {entry['filler_space'] * dbu:.2f} um", flush=True)
    if under:
        failures.append(f"{entry['name']} has {under} pairs under {entry['filler_space'] * dbu:.2f} um")
    if joined:
        failures.append(f"{entry['name']} has {joined} shapes that touch or overlap another")
if failures:
    fail("fill: FAIL " + "; ".join(failures))

# Add the fill to the top cell
for entry in layers:
    design.shapes(layout.layer(entry["layer"], FILL_DATATYPE)).insert(entry["fill"])

layout.write(output)
print(f"fill: wrote {output} in {time.time() - start:.0f} s", flush=True)
