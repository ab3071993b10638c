"""Picture of a placed or routed level from its DEF or its GDS, drawn by KLayout.

Usage: python3 flow/common/layout_image.py [--routed] DEF PNG WIDTH LEF...
       python3 flow/common/layout_image.py --gds GDS PNG WIDTH
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
from_gds = arguments[0] == "--gds"
routed = arguments[0] == "--routed" or from_gds
if arguments[0] in ("--routed", "--gds"):
    arguments = arguments[1:]
definition, picture, width, lefs = arguments[0], arguments[1], int(arguments[2]), arguments[3:]
if not os.path.isfile(definition):
    sys.exit(f"layout_image: no such file {definition}")

options = db.LoadLayoutOptions()
# KLayout looks for relative LEF paths from the DEF's folder.
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
# Macros from the LEF files given: the default mode leaves every cell an empty ghost without a GDS.
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()

# Cells and the die in outline, macros filled by their Metal4 obstructions, blockages hatched. The supply straps
# and the cells' own Metal1 would hide the placement at this scale.
style = {
    "OUTLINE": ("#4f81bd", 1),
    "Metal4": ("#c0504d", 0),
    "PLACEMENT_BLK": ("#e0a030", 5),
}
# Routed: the signal layers, each in a colour of its own, without the cell outlines that the fill would turn solid
if routed:
    style = {
        "Metal2": ("#4f81bd", 0),
        "Metal3": ("#9bbb59", 0),
        "Metal4": ("#c0504d", 0),
        "Metal5": ("#8064a2", 0),
        "TopMetal1": ("#f79646", 0),
    }
# The GDS carries layer numbers, and draws the partitions and SRAMs with their own contents, which the DEF's
# abstracts leave empty.
GDS_LAYERS = {"10/0": "Metal2", "30/0": "Metal3", "50/0": "Metal4", "67/0": "Metal5", "126/0": "TopMetal1"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source.split()[0].split("@")[0]
    if from_gds:
        name = GDS_LAYERS.get(name, name)
    properties.visible = name in style or name in ("Metal2.PIN", "Metal3.PIN")
    color, pattern = style.get(name, ("#202020", 0))
    properties.fill_color = properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
die = view.cellview(0).layout().top_cell().dbbox()
height = round(width * die.height() / die.width())
view.resize(width, height)
view.zoom_box(die.enlarged(die.width() * 0.01, die.width() * 0.01))
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height} px")
