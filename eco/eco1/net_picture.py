# ----------------------------------------------------------------------------
# net_picture.py
# PNG picture of the ECO's changed nets at the register
# ----------------------------------------------------------------------------

# Usage: $PYTHON_EXE net_picture.py FINAL_ODB FINAL_DEF NETS_TXT PICTURE.png
# The boxes are read inside OpenROAD, which has odb but no KLayout, and
# drawn here in KLayout.

import json
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

database, def_file, nets_file, picture = sys.argv[1:5]
scratch = tempfile.mkdtemp()
boxes_file = os.path.join(scratch, "boxes.json")
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco1_wires.py")
env = dict(os.environ, ECO1_STEP="boxes", ECO1_ODB=database, ECO1_DEF=def_file, ECO1_NETS=nets_file,
           ECO1_OUT_JSON=boxes_file)
subprocess.run(["openroad", "-python", "-exit", script], env=env, check=True, stdout=subprocess.DEVNULL)
with open(boxes_file) as handle:
    data = json.load(handle)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

net_colors = [0xe41a1c, 0x377eb8, 0x4daf4a, 0x984ea3]
cell_colors = {"changed": 0xffd92f, "other": 0xd9d9d9}

layout = db.Layout()
layout.dbu = 1.0 / data["units"]
top = layout.create_cell("eco1")
cells_other = layout.layer(1, 0)
cells_changed = layout.layer(2, 0)
for cell in data["cells"]:
    layer = cells_changed if cell["changed"] else cells_other
    top.shapes(layer).insert(db.Box(*cell["box"]))
    if cell["changed"]:
        x0, y0, x1, y1 = cell["box"]
        label = cell["name"].replace("\\", "").split("$")[0].replace("u_config_ring.", "").replace("u_detector.", "detector.")
        top.shapes(layout.layer(3, 0)).insert(db.Text(label, db.Trans(db.Vector((x0 + x1) // 2, y1))))
# Nets in name order take red, blue, green
for number, (name, shapes) in enumerate(sorted(data["nets"].items())):
    wires = layout.layer(10 + number, 0)
    for _, x0, y0, x1, y1 in shapes:
        top.shapes(wires).insert(db.Box(x0, y0, x1, y1))
gds = os.path.join(scratch, "nets.gds")
layout.write(gds)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("default-text-size", "1.2")
view.set_config("apply-text-trans", "false")
view.load_layout(gds, True)
sources = [("1/0@1", cell_colors["other"], 0), ("2/0@1", cell_colors["changed"], 0), ("3/0@1", 0x000000, 1)]
for number in range(len(data["nets"])):
    color = net_colors[number % len(net_colors)]
    sources.append((f"{10 + number}/0@1", color, 0))
for source, color, dither in sources:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.text_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

# The view is centred on the register, since the changed nets can run far
# from it (the shadow bit's buffered net at rfix16)
view.max_hier()
registers = [cell for cell in data["cells"] if cell["changed"] and cell["name"].startswith("u_config_ring.pending")]
if len(registers) != 1:
    sys.exit(f"ECO1 PICTURE FAIL: {len(registers)} cells named u_config_ring.pending in the window")
margin = 25 * data["units"]
x0, y0, x1, y1 = registers[0]["box"]
x0, y0, x1, y1 = x0 - margin, y0 - margin, x1 + margin, y1 + margin
view.zoom_box(db.DBox(x0 * layout.dbu, y0 * layout.dbu, x1 * layout.dbu, y1 * layout.dbu))
view.save_image(picture, 900, 700)
print(f"ECO1 PICTURE: {picture}")
