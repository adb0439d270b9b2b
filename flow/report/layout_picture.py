# ------------------------------------------------------------------------------
# layout_picture.py
# Placement picture coloured by unit
# ------------------------------------------------------------------------------

import os
import pya

COLOURS = {
    "macro":      0x404040,
    "u_ingress":  0x1f77b4,
    "u_egress":   0x17becf,
    "u_context":  0xff7f0e,
    "u_lock":     0xd62728,
    "g_lane":     0x2ca02c,
    "u_commit":   0x8c564b,
    "u_mem_port": 0x9467bd,
    "u_regs":     0xe377c2,
    "u_apb":      0xbcbd22,
    "other":      0xa0a0a0,
    "eco":        0xffc000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("amo")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(COLOURS)}
outline = layout.layer(100, 0)

with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        unit, *corners = line.split()
        box = pya.DBox(*[float(value) for value in corners])
        if unit == "die":
            top.shapes(outline).insert(box)
        else:
            top.shapes(layers.get(unit, layers["other"])).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("amo").cell_index(), index)
for unit, colour in list(COLOURS.items()) + [("die", 0x000000)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{100 if unit == 'die' else list(COLOURS).index(unit) + 1}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if unit == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1000, 640)
