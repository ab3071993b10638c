"""Picture of the region that an ECO changed, from the routed DEF, with the added cells filled, drawn by KLayout.

Usage: python3 flow/common/region_image.py DEF PNG WIDTH PATTERN LEF...
PATTERN is a regular expression on component names; the picture spans the matching cells with a margin.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, width, pattern, lefs = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4], sys.argv[5:]
if not os.path.isfile(definition):
    sys.exit(f"region_image: no such file {definition}")
added = re.compile(pattern)

# cell sizes from the LEFs, in um
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# added components and their places
text = open(definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
boxes = []
for entry in components.split(";"):
    found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if not found or not added.search(found.group(1).replace("\\", "")):
        continue
    name, master, x, y, orient = found.groups()
    if master not in sizes:
        sys.exit(f"region_image: no LEF size for {master}")
    cell_width, cell_height = sizes[master]
    if orient in ("R90", "R270", "MX90", "MY90"):
        cell_width, cell_height = cell_height, cell_width
    x0, y0 = int(x) / units, int(y) / units
    boxes.append(db.DBox(x0, y0, x0 + cell_width, y0 + cell_height))
if not boxes:
    sys.exit(f"region_image: no component matches {pattern}")
print(f"region_image: {len(boxes)} added cells")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# the added cells, filled, on a layer of their own
marker = layout.layer(db.LayerInfo(1000, 0, "ADDED"))
for box in boxes:
    top.shapes(marker).insert(box)
view.add_missing_layers()

# The signal layers are stippled so that the added cells, filled in red, stand out. The supply straps on Metal5 and
# TopMetal1 would hide the cells at this scale.
style = {
    "OUTLINE": ("#a0a0a0", 1, 1),
    "Metal2": ("#9db8dc", 2, 1),
    "Metal3": ("#b8d08c", 2, 1),
    "Metal4": ("#e0a8a6", 2, 1),
    "ADDED": ("#e00000", 0, 3),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source.split()[0].split("@")[0]
    properties.visible = name in style
    if name in style:
        colour, dither, frame = style[name]
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = dither
        properties.width = frame
    view.set_layer_properties(layer, properties)
    layer.next()

# window: the added cells with a margin of a fifth of their span
region = boxes[0]
for box in boxes[1:]:
    region = region + box
margin = max(region.width(), region.height()) * 0.2 + 10.0
region = region.enlarged(margin, margin)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(region)
height = max(1, int(width * region.height() / region.width()))
view.save_image(picture, width, height)
print(f"region_image: {picture}, {region.width():.1f} x {region.height():.1f} um from ({region.left:.1f}, "
      f"{region.bottom:.1f})")
