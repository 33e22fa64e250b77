# ----------------------------------------------------------------------------
# layout_picture.py
# PNG picture of a placed or routed database
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

database, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# DEF from the database
scratch = tempfile.mkdtemp()
def_file = os.path.join(scratch, "picture.def")
script = os.path.join(scratch, "write_def.tcl")
with open(script, "w") as handle:
    handle.write(f"read_db {database}\nwrite_def {def_file}\n")
subprocess.run(["openroad", "-exit", "-no_init", script], check=True, stdout=subprocess.DEVNULL)

# Layout with the technology, cell and SRAM abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
# Cell outlines, SRAM obstructions, blockages and pins; the grid hides the rest
shown = {"OUTLINE", "Metal4.BLK", "PLACEMENT_BLK", "Metal2.PIN", "Metal3.PIN", "TopMetal1.PIN"}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_name in shown or properties.name in shown
    properties.dither_pattern = 1 if properties.source_name == "Metal4.BLK" else properties.dither_pattern
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 600)
