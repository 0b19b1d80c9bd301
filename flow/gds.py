# GDS of the finished layout
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"]

# Read the DEF, with the kit's layer map for the GDS layers
print(f"gds: reading {globals()['def']}")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", lef) for lef in lefs]
config.read_lef_with_def = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(globals()["def"], options)
design = layout.cell(top)

# Replace the abstracts by the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    print(f"gds: merging {path}")
    layout.read(path)

# Add the seal ring
if globals().get("seal"):
    print(f"gds: adding the seal ring from {seal}")
    before = {cell.name for cell in layout.each_cell()}
    layout.read(seal)
    ring = next(cell for cell in layout.top_cells() if cell.name not in before and cell.name != top)
    design.insert(pya.CellInstArray(ring.cell_index(), pya.Trans()))

# Copy the design's tree alone and check for empty cells
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(design)
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    raise SystemExit(f"gds: cells without layout: {', '.join(sorted(empty)[:10])}")
result.write(output)
print(f"gds: wrote {output}")
