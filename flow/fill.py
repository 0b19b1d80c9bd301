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


# Fill patterns by layer, in um, after the kit's own fill macros
# Each layer takes large squares first and small ones in what is left, on one grid for the
# whole die so that neighbouring tiles keep their spacing. The spacing to drawn shapes is a
# little over the rules (0.42 um for metal, 3 um for the top metals).
FILL_DATATYPE = 22
PATTERNS = [
    # name, layer, large box, small box, fill spacing, spacing to drawn shapes, outlines kept clear
    ("Activ", 1, (3.4, 3.4), None, 1.6, 1.2, "cells"),
    ("Metal1", 8, (3.5, 3.5), (1.0, 1.0), 1.5, 0.45, "cells"),
    ("Metal2", 10, (3.5, 3.5), (1.0, 1.0), 1.5, 0.45, "macros"),
    ("Metal3", 30, (4.0, 4.0), (1.0, 1.0), 2.0, 0.45, "macros"),
    ("Metal4", 50, (4.0, 4.0), (1.0, 1.0), 2.0, 0.45, "macros"),
    ("Metal5", 67, (4.0, 4.0), (1.0, 1.0), 2.0, 0.45, "pads"),
    ("TopMetal1", 126, (5.0, 10.0), None, 3.05, 3.05, "pads"),
    ("TopMetal2", 134, (5.0, 10.0), None, 3.05, 3.05, "pads"),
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
# Active fill and Metal1 fill stay off every cell, whose Metal1 leaves no room for fill anyway.
# Metal2 to Metal4 fill stays off the macros and pads, whose own metal is dense, and Metal5 and
# the top metals only off the pads.
def classes_of(cell):
    name = cell.name
    if name.startswith("RM_IHPSG13"):
        return ("cells", "macros")
    if not name.startswith("sg13g2_") or name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
        return ("cells", "macros", "pads")
    return ("cells",)


classes = {cell.cell_index(): classes_of(cell) for cell in layout.each_cell()}


# Build a grid of boxes over one tile and a pitch beyond it
# Tiles take it shifted by whole pitches, so that the grid is one for the whole die.
def template(size, pitch_x, pitch_y, reach):
    width, height = to_dbu(size[0]), to_dbu(size[1])
    boxes = pya.Region()
    for y in range(0, reach + pitch_y, pitch_y):
        for x in range(0, reach + pitch_x, pitch_x):
            boxes.insert(pya.Box(x, y, x + width, y + height))
    return boxes


def grid(boxes, tile, pitch_x, pitch_y):
    return boxes.moved((tile.left // pitch_x) * pitch_x, (tile.bottom // pitch_y) * pitch_y)


# Prepare each layer's sources and grids
step = to_dbu(tile_size)
layers = []
for name, layer, large, small, spacing, clearance, keep_clear in PATTERNS:
    sources = [layout.find_layer(layer, datatype) for datatype in (0, 2, FILL_DATATYPE, 23, 24)]
    sources += [layout.find_layer(*barrier) for barrier in BARRIERS]
    large_pitch = (to_dbu(large[0] + spacing), to_dbu(large[1] + spacing))
    small_pitch = to_dbu(small[0] + spacing) if small else 0
    layers.append({
        "name": name, "layer": layer, "clear": to_dbu(clearance), "spacing": to_dbu(spacing),
        "keep_clear": keep_clear, "sources": [index for index in sources if index is not None],
        "large_pitch": large_pitch, "large": template(large, *large_pitch, step),
        "small_pitch": small_pitch, "small": template(small, small_pitch, small_pitch, step) if small else None,
        "fill": pya.Region(), "time": 0.0,
    })

# Fill tile by tile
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
        outlines = {"cells": pya.Region(), "macros": pya.Region(), "pads": pya.Region()}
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
            area = barred[key]
            if area.is_empty():
                continue

            # Keep clear of the drawn shapes near the tile
            search = tile.enlarged(clear, clear)
            blocked = pya.Region()
            for index in entry["sources"]:
                blocked.insert(design.begin_shapes_rec_touching(index, search))
            free = area - blocked.sized(clear)

            # Place the large squares, then the small ones between them
            placed = grid(entry["large"], tile, *entry["large_pitch"]).inside(free)
            if entry["small"] is not None:
                rest = free - placed.sized(entry["spacing"])
                placed += grid(entry["small"], tile, entry["small_pitch"], entry["small_pitch"]).inside(rest)
            entry["fill"] += placed
            entry["time"] += time.time() - layer_start
    print(f"fill: row of tiles at {y * dbu:.0f} um done after {time.time() - start:.0f} s", flush=True)

# Add the fill to the top cell
for entry in layers:
    design.shapes(layout.layer(entry["layer"], FILL_DATATYPE)).insert(entry["fill"])
    print(f"fill: {entry['name']} {entry['fill'].count()} shapes in {entry['time']:.0f} s", flush=True)

layout.write(output)
print(f"fill: wrote {output} in {time.time() - start:.0f} s", flush=True)
