# ----------------------------------------------------------------------------
# layout_picture.py
# PNG picture of a placed or routed database by unit
# ----------------------------------------------------------------------------

import json
import os
import subprocess
import sys
import tempfile

# ----------------------------------------------------------------------------
# Cell boxes, read inside OpenROAD
# ----------------------------------------------------------------------------

# OpenROAD's Python has odb but no KLayout, and $PYTHON_EXE the reverse, so
# the script runs once in each
if len(sys.argv) == 4 and sys.argv[1] == "--boxes":
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[2])
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        name = inst.getName()
        if master.isBlock():
            unit = "macro"
        elif name.startswith("u_"):
            unit = name.split(".")[0].split("/")[0]
        elif name.startswith(("clkbuf", "delaybuf")):
            unit = "clock"
        else:
            unit = "top"
        box = inst.getBBox()
        boxes.append([unit] + [value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
    with open(sys.argv[3], "w") as handle:
        json.dump({"die": [value / units for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())],
                   "cells": boxes}, handle)
    sys.exit(0)

# ----------------------------------------------------------------------------
# Picture, drawn in KLayout
# ----------------------------------------------------------------------------

import klayout.db as db
import klayout.lay as lay

database, picture = sys.argv[1], sys.argv[2]
scratch = tempfile.mkdtemp()
boxes_file = os.path.join(scratch, "boxes.json")
subprocess.run(["openroad", "-python", "-exit", __file__, "--boxes", database, boxes_file],
               check=True, stdout=subprocess.DEVNULL)
with open(boxes_file) as handle:
    data = json.load(handle)

colors = {
    "macro":           0x909090,
    "u_input_buffer":  0xd4b000,
    "u_window":        0x4daf4a,
    "u_regfile":       0xe41a1c,
    "u_butterfly":     0x377eb8,
    "u_fft_sequencer": 0x984ea3,
    "u_power":         0xff7f00,
    "u_tile_buffer":   0xa65628,
    "u_detector":      0xf781bf,
    "u_cluster":       0x999900,
    "u_accumulator":   0x66c2a5,
    "u_record_out":    0xfc8d62,
    "u_config_ring":   0x8da0cb,
    "clock":           0x000000,
    "top":             0x555555,
}

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("rfix")
layers = {unit: layout.layer(number + 1, 0) for number, unit in enumerate(colors)}
for unit, x0, y0, x1, y1 in data["cells"]:
    top.shapes(layers.get(unit, layers["top"])).insert(db.DBox(x0, y0, x1, y1))
outline = layout.layer(100, 0)
top.shapes(outline).insert(db.DBox(*data["die"]))
gds = os.path.join(scratch, "units.gds")
layout.write(gds)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
for number, unit in enumerate(colors):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = colors[unit]
    properties.frame_color = colors[unit]
    properties.dither_pattern = 5 if unit == "macro" else 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "100/0@1"
properties.frame_color = 0x000000
properties.dither_pattern = 1
properties.width = 2
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 600)
