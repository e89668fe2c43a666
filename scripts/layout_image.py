# Layout picture of a placed level
#
# usage: klayout -zz -rd def_file=DEF -rd lef_files="LEF ..." -rd png_file=PNG [-rd wires=M2,M3,...]
#        -r scripts/layout_image.py

import json
import os

import pya

# Read the spare cell prefix from the plan
plan = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common", "spares.json")
with open(plan) as handle:
    spare_prefix = json.load(handle)["prefix"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = 1
source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# Redraw the placement as plain boxes: cells, macros, blockages, M7 straps, pins and spare cells
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placed")
styles = {
    "cells": (0x8fb0dc, 0xa9c4ea, 0),
    "macros": (0x303030, 0x8c8c8c, 0),
    "blockages": (0xd08a2c, 0xf2c894, 5),
    "straps": (0x2f8f4e, 0x2f8f4e, 0),
    "pins": (0xc0282d, 0xc0282d, 0),
}
names = {"cells": "standard cells", "spares": "spare cells", "macros": "RAMs", "blockages": "placement blockages",
         "straps": "M7 supply straps", "pins": "pins"}

# Routed signal wires, drawn over the cells, when their layers are given
wire_colors = [0x6a3d9a, 0x1f78b4, 0x33a02c, 0xe31a1c, 0xff7f00, 0xb15928]
wire_layers = wires.split(",") if "wires" in globals() and wires else []
for index, name in enumerate(wire_layers):
    color = wire_colors[index % len(wire_colors)]
    styles[name] = (color, color, 0)
    names[name] = f"{name} wires"

# Draw the spare cells last, over the straps and wires
styles["spares"] = (0xff00ff, 0xff00ff, 0)
layers = {name: picture.layer(index + 1, 0) for index, name in enumerate(styles)}
counts = {"cells": 0, "spares": 0}
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        kind = "macros"
    elif str(instance.property(1) or "").startswith(spare_prefix):
        kind = "spares"
    else:
        kind = "cells"
    counts[kind] = counts.get(kind, 0) + 1
    canvas.shapes(layers[kind]).insert(instance.bbox())
for index in source.layer_indexes():
    name = source.get_info(index).name
    kind = {"PLACEMENT_BLK": "blockages", "M7": "straps", "M7.PIN": "straps"}.get(name)
    if name in wire_layers:
        kind = name
    if name.endswith(".PIN") and kind is None:
        kind = "pins"
    if kind:
        for shape in top.shapes(index).each():
            if not shape.is_text():
                canvas.shapes(layers[kind]).insert(shape.bbox())
names["spares"] = f"spare cells ({counts['spares']}, tie cells included)"

# Add a legend under the die
die = canvas.dbbox()
line = die.height() / 28
ink = picture.layer(len(styles) + 1, 0)
for row, name in enumerate(styles):
    y = die.bottom - (row + 1.5) * line
    swatch = pya.DBox(die.left, y, die.left + 0.7 * line, y + 0.7 * line)
    canvas.shapes(layers[name]).insert(swatch)
    label = pya.DText(names[name], pya.DTrans(pya.DVector(die.left + 1.1 * line, y)))
    label.size = 0.6 * line
    canvas.shapes(ink).insert(label)

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("default-text-size", "1")
view.set_config("text-color", "#000000")
view.clear_layers()
for name, (frame, fill, pattern) in list(styles.items()) + [("ink", (0xffffff, 0xffffff, 0))]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{len(styles) + 1 if name == 'ink' else list(styles).index(name) + 1}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 600, 1000)
print(f"wrote {png_file}, {counts['spares']} spare and tie cells in their own colour")
