import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: congestion_picture.py LAYOUT.def CONGESTION.rpt PICTURE.png [SIZE]
# the die, the macros and the pads from the DEF, and every gcell edge that the
# global router reports over its capacity, shaded by its excess tracks

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
lefs = [
    "sg13g2_io/lef/sg13g2_io.lef",
    "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
]
layout_file, report, picture = sys.argv[1], sys.argv[2], sys.argv[3]
size = int(sys.argv[4]) if len(sys.argv) > 4 else 700

# sizes of the macros and pads
sizes = {}
for path in lefs:
    name = None
    for line in open(os.path.join(kit, path)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif name and words[:1] == ["SIZE"]:
            sizes[name] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("congestion_picture: no macro size read from the kit's LEF")

text = open(layout_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    sys.exit(f"congestion_picture: {layout_file} has no units or die area")
scale = float(units.group(1))

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("map")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
pad_layer = layout.layer(3, 0)
bands = [layout.layer(900, band) for band in range(3)]

x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
top.shapes(die_layer).insert(db.DBox(x0, y0, x1, y1))

placed = re.compile(r"- (\S+) (\S+)\s+.*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
count = 0
for match in placed.finditer(text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]):
    master = match.group(2)
    if master not in sizes:
        continue
    width, height = sizes[master]
    if match.group(5) in ("W", "E", "FW", "FE"):
        width, height = height, width
    x = int(match.group(3)) / scale
    y = int(match.group(4)) / scale
    layer = macro_layer if master.startswith("RM_") else pad_layer
    top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))
    count += 1
if count == 0:
    sys.exit(f"congestion_picture: no macro or pad placed in {layout_file}")

# overflow boxes by their excess, in three bands
pattern = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
content = open(report).read()
if "bbox" in content and not pattern.search(content):
    sys.exit(f"congestion_picture: no box could be read from {report}")
edges = 0
tracks = 0
for match in pattern.finditer(content):
    excess = int(match.group(1))
    bx0, by0, bx1, by1 = (float(value) for value in match.groups()[1:])
    band = 0 if excess <= 2 else 1 if excess <= 5 else 2
    # a gcell is a few microns; each is drawn 16 um wide so that it shows at the picture's scale
    cx, cy = (bx0 + bx1) / 2, (by0 + by1) / 2
    top.shapes(bands[band]).insert(db.DBox(cx - 8, cy - 8, cx + 8, cy + 8))
    edges += 1
    tracks += excess

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, True)
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()
for source, frame, fill, dither in (("1/0", 0x404040, 0xffffff, 1), ("2/0", 0x2050a0, 0xa8c0e8, 0),
                                     ("3/0", 0x808080, 0xc8c8c8, 0), ("900/0", 0xf2b233, 0xf2b233, 0),
                                     ("900/1", 0xe0601c, 0xe0601c, 0), ("900/2", 0xb00000, 0xb00000, 0)):
    node = lay.LayerPropertiesNode()
    node.source = f"{source}@{index + 1}"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(picture, size, size)
print(f"congestion_picture: {edges} gcell edges over capacity, {tracks} tracks, written to {picture}")
