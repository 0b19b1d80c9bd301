# Metal and active fill in tiles
import sys
import time

import pya

start = time.time()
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
# 0.6 um from other fill (0.42 um in the rules).
FILL_DATATYPE = 22
HORIZONTAL_BAR = (4.0, 1.0)
RAIL_BAR = (4.0, 2.0)
VERTICAL_BAR = (1.0, 4.0)
SMALL = (1.0, 1.0)
PATTERNS = [
    # name, layer, shapes with their spacing, spacing to drawn shapes, outlines kept clear
    ("Activ", 1, [((3.4, 3.4), 1.6)], 1.2, "cells"),
    ("Metal1", 8, [((3.5, 3.5), 1.5), (RAIL_BAR, 0.6), (HORIZONTAL_BAR, 0.6), (SMALL, 0.6)], 0.45, "logic"),
    ("Metal2", 10, [((3.5, 3.5), 0.8), (VERTICAL_BAR, 0.6), (SMALL, 0.6)], 0.45, "macros"),
    ("Metal3", 30, [((4.0, 4.0), 2.0), (HORIZONTAL_BAR, 0.6), (SMALL, 0.6)], 0.45, "macros"),
    ("Metal4", 50, [((4.0, 4.0), 2.0), (VERTICAL_BAR, 0.6), (SMALL, 0.6)], 0.45, "macros"),
    ("Metal5", 67, [((4.0, 4.0), 2.0), (HORIZONTAL_BAR, 0.6), (SMALL, 0.6)], 0.45, "pads"),
    ("TopMetal1", 126, [((5.0, 10.0), 3.05)], 3.05, "pads"),
    ("TopMetal2", 134, [((5.0, 10.0), 3.05)], 3.05, "pads"),
]

# Shapes that every fill keeps clear of
# Datatypes 23 and 24 are the kit's no-fill and slit marks; TRANS and NoMetFiller bar fill too.
BARRIERS = [(26, 0), (160, 0)]

# Find the area inside the seal ring
seal_layer = layout.find_layer(39, 0)
if seal_layer is None:
    sys.exit("fill: the layout has no seal ring (EdgeSeal 39/0)")
inside = pya.Region(design.begin_shapes_rec(seal_layer)).merged().holes()
if inside.is_empty():
    sys.exit("fill: the seal ring encloses no area")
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


# Prepare each layer's sources and fill cells
# The fill cells are placed in a small layout of their own, which is much faster than placing
# them beside the design's hierarchy.
step = to_dbu(tile_size)
grid = to_dbu(0.005)
work = pya.Layout()
work.dbu = dbu
scratch = work.create_cell("FILL_SCRATCH")
layers = []
for name, layer, passes, clearance, keep_clear in PATTERNS:
    sources = [layout.find_layer(layer, datatype) for datatype in (0, 2, FILL_DATATYPE, 23, 24)]
    sources += [layout.find_layer(*barrier) for barrier in BARRIERS]
    work_layer = work.layer(layer, FILL_DATATYPE)
    shapes = []
    for (width, height), spacing in passes:
        cell = work.create_cell(f"FILL_{name}_{width}x{height}")
        box = pya.Box(0, 0, to_dbu(width), to_dbu(height))
        cell.shapes(work_layer).insert(box)
        shapes.append((cell.cell_index(), box, to_dbu(spacing)))
    layers.append({
        "name": name, "layer": layer, "work_layer": work_layer, "clear": to_dbu(clearance), "keep_clear": keep_clear,
        "sources": [index for index in sources if index is not None], "shapes": shapes,
        "border": max(spacing for _, _, spacing in shapes) // 2 + 1,
        "fill": pya.Region(), "time": 0.0,
    })

# Fill tile by tile
# Fill stays half its spacing inside each tile, so that fill of neighbouring tiles keeps apart.
die = design.bbox()
margin = max(entry["clear"] for entry in layers)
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
            # The shifted patterns land on any database unit, so each shape is moved onto the
            # 5 nm manufacturing grid. That takes at most 2 nm from the margins above the rules.
            for cell_index, box, spacing in entry["shapes"]:
                if free.is_empty():
                    break
                pitch = (box.width() + spacing, box.height() + spacing)
                scratch.fill_region_multi(free, cell_index, box, pya.Vector(pitch[0], 0), pya.Vector(0, pitch[1]),
                                          pya.Vector(spacing, spacing), None, pya.Box())
                scratch.flatten(False)
                placed = pya.Region(scratch.shapes(entry["work_layer"])).snapped(grid, grid)
                scratch.clear()
                entry["fill"] += placed
                free -= placed.sized(spacing)
            entry["time"] += time.time() - layer_start
    print(f"fill: row of tiles at {y * dbu:.0f} um done after {time.time() - start:.0f} s", flush=True)

# Add the fill to the top cell
for entry in layers:
    design.shapes(layout.layer(entry["layer"], FILL_DATATYPE)).insert(entry["fill"])
    print(f"fill: {entry['name']} {entry['fill'].count()} shapes in {entry['time']:.0f} s", flush=True)

layout.write(output)
print(f"fill: wrote {output} in {time.time() - start:.0f} s", flush=True)
