# ----------------------------------------------------------------------------
# damage_gds.py
# Final GDS with a TopMetal2 box for check_floorplan.py
# ----------------------------------------------------------------------------

import sys

import klayout.db

source, target = sys.argv[1:3]

layout = klayout.db.Layout()
layout.read(source)
tops = [cell for cell in layout.top_cells() if cell.name == "rfix"]
if len(tops) != 1:
    sys.exit(f"{source} has no single top cell rfix")
top = tops[0]

# TopMetal2 drawing is 134/0 in the kit's layer map. The box is 10 um square
# at the middle of the block.
box = top.bbox()
centre = box.center()
half = int(5.0 / layout.dbu)
top.shapes(layout.layer(134, 0)).insert(klayout.db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

layout.write(target)
