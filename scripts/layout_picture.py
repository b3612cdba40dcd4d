import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_paths = sys.argv[4:]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_paths
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()

# draw cell outlines and macros, leave routing layers out
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    source = properties.source
    keep = "OUTLINE" in source.upper() or "/0" in source and any(name in source for name in ("M4", "M5"))
    properties.visible = keep
    view.set_layer_properties(iterator, properties)
    iterator.next()

box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_path, width, height)
