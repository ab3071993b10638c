"""Picture of a placed or routed level from its DEF or its GDS, drawn by KLayout.

Usage: python3 flow/common/layout_image.py [--routed] [--spares] DEF PNG WIDTH LEF...
       python3 flow/common/layout_image.py --gds GDS PNG WIDTH

--spares draws a box round each cluster of spare cells (the DEF's components spare_<cluster>_*).
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
flags = set()
while arguments and arguments[0] in ("--routed", "--gds", "--spares"):
    flags.add(arguments.pop(0))
from_gds = "--gds" in flags
routed = "--routed" in flags or from_gds
spares = "--spares" in flags
if len(arguments) < 3:
    sys.exit(__doc__)
definition, picture, width, lefs = arguments[0], arguments[1], int(arguments[2]), arguments[3:]
if not os.path.isfile(definition):
    sys.exit(f"layout_image: no such file {definition}")
if spares and from_gds:
    sys.exit("layout_image: the spare cells are found by their names in a DEF, which a GDS does not carry")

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

# spare clusters: the box round each cluster's cells, grown by a few um so that it shows at the picture's scale
SPARE_COMPONENT = re.compile(r"^\s*-\s+(spare_(r\d+c\d+)_\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             re.M)
SPARE_MARGIN_UM = 6.0
if spares:
    layout = view.cellview(0).layout()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", open(definition).read(), re.M).group(1))
    clusters = {}
    for match in SPARE_COMPONENT.finditer(open(definition).read()):
        name, cluster, master, x, y = match.groups()
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"layout_image: no LEF macro {master} for {name}")
        size = cell.dbbox()
        x1, y1 = int(x) / units, int(y) / units
        box = db.DBox(x1, y1, x1 + size.width(), y1 + size.height())
        clusters[cluster] = clusters.get(cluster, db.DBox()) + box
    if not clusters:
        sys.exit(f"layout_image: {definition} places no spare cell")
    marks = layout.layer(db.LayerInfo(1000, 0, "SPARES"))
    top = layout.top_cell()
    for box in clusters.values():
        top.shapes(marks).insert(box.enlarged(SPARE_MARGIN_UM, SPARE_MARGIN_UM))
    properties = lay.LayerPropertiesNode()
    properties.source = "SPARES 1000/0@1"
    properties.fill_color = properties.frame_color = 0xe00000
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
    print(f"{picture}: {len(clusters)} spare clusters, {sum(1 for _ in SPARE_COMPONENT.finditer(open(definition).read()))} "
          f"spare cells")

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
