import os
import sys

import klayout.db as db
import klayout.lay as lay

# usage: picture.py DEF PNG LEF...
def_path, png_path = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()

# placement picture: outlines of cells and macros, rows, and the supply straps
view.add_missing_layers()
cell_view = view.cellview(0)
for props in view.each_layer():
    info = cell_view.layout().get_info(props.layer_index())
    name = info.name or ""
    # outlines only: wires and straps would hide the cells
    props.visible = name == "OUTLINE" or "BLK" in name.upper()
    props.frame_color = 0x203060
    props.dither_pattern = 1
box = view.box()
height = 1000
view.save_image(png_path, max(200, int(height * box.width() / box.height())), height)
print("wrote", png_path, os.path.getsize(png_path), "bytes")
