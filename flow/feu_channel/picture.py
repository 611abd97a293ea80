# ------------------------------------------------------------------------
# picture.py: PNG of the placed partition, coloured by unit
# ------------------------------------------------------------------------

import os

import pya

colours = {
    "sram":        0x505050,
    "tap":         0x303030,
    "top":         0xd0d0d0,
    "u_capture":   0xe6194b,
    "u_sequencer": 0x3cb44b,
    "u_nco":       0xffe119,
    "u_mixer":     0x4363d8,
    "u_bins":      0xf58231,
    "u_update":    0x911eb4,
    "u_canceller": 0x46f0f0,
    "pin":         0x000000,
    "strap":       0x20a020,
}

# Shapes
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("feu_channel")
layers = {}
regions = {}

for line in open(os.environ["DUMP"]):
    fields = line.split()
    kind = fields[1] if fields[0] == "inst" else fields[0]
    if fields[0] == "die":
        kind = "die"
        x0, y0, x1, y1 = [int(value) for value in fields[1:5]]
    else:
        x0, y0, x1, y1 = [int(value) for value in fields[2:6]]
    if fields[0] == "inst" and kind not in colours:
        kind = "top"

    # Pins are tiny: draw them as short ticks
    if kind == "pin":
        x0 -= 30
        x1 += 30
        if y0 > 1000:
            y0 -= 800
        else:
            y1 += 800
    regions.setdefault(kind, pya.Region()).insert(pya.Box(x0, y0, x1, y1))

for kind, region in regions.items():
    layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    shapes = region if kind in ("strap", "die") else region.merged()
    top.shapes(layers[kind]).insert(shapes)

# View
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("feu_channel"), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

for kind in ["die", "top", "u_capture", "u_sequencer", "u_nco", "u_mixer", "u_bins",
             "u_update", "u_canceller", "tap", "sram", "strap", "pin"]:
    if kind not in layers:
        continue
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (layout.get_info(layers[kind]).layer, index + 1)
    colour = colours.get(kind, 0x000000)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if kind == "die" else 0
    node.transparent = kind == "strap"
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "500")), int(os.environ.get("HEIGHT", "1000")))
