# GDS of the finished layout
import os
import re
import sys
import time

import pya

start = time.time()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"]

# Read the DEF with the platform's reader settings and the kit's layer map
# The LEF files are named by full path, since the technology's own list counts from the DEF's folder.
print(f"gds: reading {globals()['def']}", flush=True)
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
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
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Copy the design's tree alone and check for cells without layout
# The SRAM's bit cell kit holds a few cells that are empty by design.
result = pya.Layout()
result.dbu = layout.dbu
design_copy = result.create_cell(top)
design_copy.copy_tree(design)
empty = sorted(cell.name for cell in result.each_cell()
               if cell.is_empty() and not re.match(r"RM_IHPSG13_1P_BITKIT_", cell.name))
# KLayout ends with status 0 when sys.exit is given a message, so the message is printed first.
if empty:
    print(f"gds: cells without layout: {', '.join(empty[:10])}", file=sys.stderr, flush=True)
    sys.exit(1)
orphans = [cell.name for cell in result.top_cells() if cell.name != top]
if orphans:
    print(f"gds: cells outside the design: {', '.join(orphans[:10])}", file=sys.stderr, flush=True)
    sys.exit(1)

# Add the seal ring's shapes to the top cell
# The ring goes in as shapes, not as a cell, so that the layout holds exactly the database's cells.
if globals().get("seal"):
    print(f"gds: adding the seal ring from {seal}", flush=True)
    ring_layout = pya.Layout()
    ring_layout.read(seal)
    ring = ring_layout.top_cell()
    ring.flatten(True)
    for index in ring_layout.layer_indexes():
        target = result.layer(ring_layout.get_info(index))
        design_copy.shapes(target).insert(ring.shapes(index))

result.write(output)
print(f"gds: wrote {output} in {time.time() - start:.0f} s", flush=True)
