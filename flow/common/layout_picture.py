# ------------------------------------------------------------------------
# layout_picture.py: PNG picture of a placed DEF in KLayout
# ------------------------------------------------------------------------
#
# klayout -z -rd def=FILE -rd lefs=A.lef,B.lef -rd png=FILE
#         [-rd layers=OUTLINE,REGIONS,M8] [-rd width=2400] -r layout_picture.py

import pya

# ------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs.split(",")
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()

# ------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------

colours = {
    "OUTLINE": 0x404040,
    "REGIONS": 0xd03030,
    "M5":      0x3070d0,
    "M6":      0x30a060,
    "M7":      0xd09030,
    "M8":      0x9050c0,
    "M9":      0x50b0c0,
}
shown = globals().get("layers", "OUTLINE,REGIONS").split(",")

node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = properties.source.split("@")[0].split(" ")[0]
    layer = properties.source_name if properties.source_name else name
    properties.visible = layer in shown
    if layer in colours:
        properties.fill_color = colours[layer]
        properties.frame_color = colours[layer]
        properties.dither_pattern = 1 if layer in ("OUTLINE", "REGIONS") else 5
    view.set_layer_properties(node, properties)
    node.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
width = int(globals().get("width", "2400"))
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
