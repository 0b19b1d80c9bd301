# Layout picture from a DEF
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
lefs = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"]
def_file = globals()["def"]
width = int(globals().get("width", "900"))

# Read the DEF with the kit's LEFs
print(f"picture: reading {def_file}")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, lef) for lef in lefs]
config.read_lef_with_def = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Draw each instance's box on a layer of its kind, with the top metals, into a flat copy
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
styles = {
    "PAD": (0x606060, 0xd0d0d0),
    "SRAM": (0x806020, 0xe8cc90),
    "CELL": (0x3050a0, 0x90a8e0),
    "Metal2": (0x70a0d0, 0x70a0d0),
    "Metal3": (0x60b070, 0x60b070),
    "Metal4": (0xb070c0, 0xb070c0),
    "Metal5": (0xc08000, 0xc08000),
    "TopMetal1": (0xd04040, 0xd04040),
    "TopMetal2": (0x40a040, 0x40a040),
}
layers = {name: picture.layer(100 + i, 0, name) for i, name in enumerate(styles)}
counts = {"PAD": 0, "SRAM": 0, "CELL": 0}

# Read the macro sizes from the LEFs and the instances from the DEF
sizes = {}
for lef in lefs:
    macro = None
    with open(os.path.join(platform, lef)) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
units = 1000.0
in_components = False
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            break
        elif in_components and words[0] == "-" and "(" in words:
            master = words[2]

            # Leave out decap and fill, which would cover every row
            if master.startswith(("sg13g2_decap", "sg13g2_fill")):
                continue
            at = words.index("(")
            x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
            orient = words[at + 4]
            w, h = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            if master.startswith("RM_IHPSG13"):
                kind = "SRAM"
            elif master.startswith(("sg13g2_IO", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
                kind = "PAD"
            else:
                kind = "CELL"
            canvas.shapes(layers[kind]).insert(pya.DBox(x, y, x + w, y + h))
            counts[kind] += 1
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in layers:
        canvas.shapes(layers[name]).insert(top.shapes(index))
print(f"picture: {counts['CELL']} cells, {counts['SRAM']} SRAMs, {counts['PAD']} pad ring cells")

# Style the layers
view = pya.LayoutView()
view.show_layout(picture, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for layer in view.each_layer():
    style = next((styles[name] for name in styles if layer.source.startswith(name)), None)
    if style:
        layer.frame_color, layer.fill_color = style
        layer.dither_pattern = 0

# Save the picture
bbox = top.dbbox()
view.zoom_box(bbox)
height = int(width * bbox.height() / bbox.width())
view.save_image_with_options(image, width, height, 1, 2, 0, bbox, False)
print(f"picture: wrote {image} ({width} x {height})")
