# Release 1.1 fill on the changed layers alone
import sys
import time

import pya

FILL_DATATYPE = 22
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2",
         30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1",
         126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


# Filler space of the kit's fill rules (MxFil.b), in um
# The base fill keeps 0.6 um between its own shapes, but the kit's extra deck still finds fill
# closer than 0.42 um on Metal2 to Metal5 of release 1.0. On a layer whose fill is redone, every
# fill polygon that takes part in such a pair is taken out.
FILL_SPACE = {8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42}


def layer_name(layer, datatype):
    return f"{NAMES.get(layer, 'layer')} {layer}/{datatype}"


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout, layout.cell(top)


# Placed cells and vias of the top cell
# Vias stream as cells of their own. Every other instance is a placed cell, which the change must
# leave exactly where it was.
def placements(layout, cell):
    placed = set()
    vias = set()
    for inst in cell.each_inst():
        name = layout.cell(inst.cell_index).name
        entry = (name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        if name.upper().startswith("VIA"):
            vias.add(inst.cell_index)
        else:
            placed.add(entry)
    return placed, vias


# Drawn shapes of the top cell with its vias
def drawn(layout, cell, via_cells, index):
    if index is None:
        return pya.Region()
    iterator = cell.begin_shapes_rec(index)
    iterator.unselect_all_cells()
    iterator.select_cells([cell.cell_index()] + sorted(via_cells))
    return pya.Region(iterator)


start = time.time()
print(f"fill_layers: reading {input} and {base}", flush=True)
eco, eco_top = load(input)
ref, ref_top = load(base)
eco_placed, eco_vias = placements(eco, eco_top)
ref_placed, ref_vias = placements(ref, ref_top)
lines = []
if eco_placed != ref_placed:
    moved = len(eco_placed ^ ref_placed)
    sys.exit(f"fill_layers: {moved} placed cells differ from the base, so the change is not metal-only")
lines.append(f"placed cells      {len(eco_placed)}, all as in the base")

# Compare each drawn layer of the top cell
keys = set()
for layout in (eco, ref):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
changed = set()
for layer, datatype in sorted(keys):
    if datatype == FILL_DATATYPE:
        continue
    difference = (drawn(eco, eco_top, eco_vias, eco.find_layer(layer, datatype))
                  ^ drawn(ref, ref_top, ref_vias, ref.find_layer(layer, datatype)))
    if not difference.is_empty():
        changed.add(layer)
        lines.append(f"drawn changed     {layer_name(layer, datatype)}: {difference.count()} shapes, "
                     f"{difference.area() * eco.dbu * eco.dbu:.3f} um2")

# Take the base's fill on every layer whose drawn shapes are unchanged
for layer in sorted({layer for layer, datatype in keys if datatype == FILL_DATATYPE}):
    eco_index = eco.layer(layer, FILL_DATATYPE)
    if layer in changed:
        lines.append(f"fill redone       {layer_name(layer, FILL_DATATYPE)}")
        if layer in FILL_SPACE:
            fill = pya.Region(eco_top.shapes(eco_index))
            fill.merge()
            space = int(round(FILL_SPACE[layer] / eco.dbu))
            pairs = fill.space_check(space)
            close = fill.interacting(pairs.polygons(1))
            if not close.is_empty():
                eco_top.shapes(eco_index).clear()
                eco_top.shapes(eco_index).insert(fill - close)
            left = (fill - close).space_check(space).count()
            lines.append(f"fill space        {layer_name(layer, FILL_DATATYPE)}: {pairs.count()} pairs under "
                         f"{FILL_SPACE[layer]} um, {close.count()} polygons taken out "
                         f"({close.area() * eco.dbu * eco.dbu:.1f} um2), {left} pairs left")
            if left:
                sys.exit(f"fill_layers: {left} fill pairs under {FILL_SPACE[layer]} um left on "
                         f"{layer_name(layer, FILL_DATATYPE)}")
        continue
    eco_top.shapes(eco_index).clear()
    ref_index = ref.find_layer(layer, FILL_DATATYPE)
    if ref_index is not None:
        eco_top.shapes(eco_index).insert(ref_top.shapes(ref_index))
    lines.append(f"fill as released  {layer_name(layer, FILL_DATATYPE)}")

# List the masks that differ from the base
masks = sorted(changed)
lines.append("masks changed     " + (", ".join(NAMES.get(layer, str(layer)) for layer in masks) or "none"))
eco.write(output)
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"fill_layers: wrote {output} in {time.time() - start:.0f} s", flush=True)
