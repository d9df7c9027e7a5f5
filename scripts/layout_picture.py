# Layout picture from placed instance boxes

import json
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0x4060c0,
    "u_datapath": 0xe05050,
    "u_control": 0x40a040,
    "u_lanes": 0xe0a020,
    "launch": 0xff00ff,
    "u_observation": 0x00c0c0,
    "u_regs": 0x8060e0,
    "u_axi": 0x806040,
    "pins": 0xffffff,
    "other": 0x505050,
}

with open(sys.argv[1]) as handle:
    data = json.load(handle)

# Draw one layer for each unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dpd")
outline = layout.layer(0, 0)
x0, y0, x1, y1 = data["die"]
top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
layers = {}
order = sorted(data["groups"], key=lambda unit: (unit != "other", unit == "macro", unit))
for number, unit in enumerate(order, start=1):
    boxes = data["groups"][unit]
    layers[unit] = layout.layer(number, 0)
    for box in boxes:
        top.shapes(layers[unit]).insert(db.DBox(*box))
layers["pins"] = layout.layer(100, 0)
for box in data["pins"]:
    top.shapes(layers["pins"]).insert(db.DBox(*box).enlarged(0.6))

# Render the view
view = lay.LayoutView()
view.set_config("default-stipple", "0")
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
node = lay.LayerPropertiesNode()
node.source = "0/0@1"
node.frame_color = 0xc0c0c0
node.fill_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
for unit, layer in layers.items():
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    colour = COLOURS.get(unit, 0x808080)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2))
view.save_image(sys.argv[2], 800, 420)
print(f"layout_picture: wrote {sys.argv[2]}")
