# Release 1.1 picture of the changed nets
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
lefs = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef",
        "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"]
def_file = globals()["def"]
width = int(globals().get("width", "1400"))
with open(nets) as stream:
    routed = {line.strip() for line in stream if line.strip()}
with open(spares) as stream:
    used = {line.split()[0] for line in stream if line.strip()}

# Macro sizes from the LEFs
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

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("eco")
styles = {
    "PAD": (0x808080, 0xe0e0e0),
    "SRAM": (0xa08050, 0xf0e0c0),
    "CELL": (0xb0b8d0, 0xdde2f0),
    "BRANCH": (0xd02020, 0xd02020),
    "SPARE": (0x000000, 0x000000),
}
layers = {name: picture.layer(100 + i, 0, name) for i, name in enumerate(styles)}
print(f"picture: reading {def_file}", flush=True)
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# Cells, SRAMs and pads as boxes, used spares enlarged so that they show
start = text.index("\nCOMPONENTS ")
end = text.index("END COMPONENTS", start)
counts = {name: 0 for name in styles}
for entry in text[start:end].split(";"):
    words = entry.split()
    if len(words) < 3 or words[0] != "-" or "(" not in words:
        continue
    name, master = words[1], words[2]
    if master.startswith(("sg13g2_decap", "sg13g2_fill")):
        continue
    at = words.index("(")
    x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
    w, h = sizes.get(master, (0.0, 0.0))
    if words[at + 4] in ("E", "W", "FE", "FW"):
        w, h = h, w
    if name in used:
        kind = "SPARE"
        box = pya.DBox(x - 8, y - 8, x + w + 8, y + h + 8)
    else:
        kind = ("SRAM" if master.startswith("RM_IHPSG13")
                else "PAD" if master.startswith(("sg13g2_IO", "sg13g2_Filler", "sg13g2_Corner", "bondpad"))
                else "CELL")
        box = pya.DBox(x, y, x + w, y + h)
    canvas.shapes(layers[kind]).insert(box)
    counts[kind] += 1

# Wires of the routed nets, drawn wide enough to see at the picture's scale
start = text.index("\nNETS ")
end = text.index("END NETS", start)
length = 0.0
for entry in text[start:end].split(";"):
    words = entry.split()
    if len(words) < 2 or words[0] != "-" or words[1] not in routed:
        continue
    for path in re.findall(r"(?:ROUTED|NEW)\s+\S+\s+(.*?)(?=\s+NEW\s|\s*$)", entry, re.S):
        points = []
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            x = previous[0] if x == "*" else float(x) / units
            y = previous[1] if y == "*" else float(y) / units
            previous = (x, y)
            points.append(pya.DPoint(x, y))
        if len(points) > 1:
            canvas.shapes(layers["BRANCH"]).insert(pya.DPath(points, 6.0))
            length += sum(points[i].distance(points[i + 1]) for i in range(len(points) - 1))
print(f"picture: {counts['SPARE']} used spare cells, {len(routed)} routed nets, {length / 1000:.1f} mm of wire")

# Style and save
view = pya.LayoutView()
view.show_layout(picture, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer in view.each_layer():
    style = next((styles[name] for name in styles if layer.source.startswith(name)), None)
    if style:
        layer.frame_color, layer.fill_color = style
        layer.dither_pattern = 0
bbox = canvas.dbbox()
view.zoom_box(bbox)
height = int(width * bbox.height() / bbox.width())
view.save_image_with_options(image, width, height, 1, 2, 0, bbox, False)
print(f"picture: wrote {image} ({width} x {height})")
