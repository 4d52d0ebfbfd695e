# Picture of a placed database's DEF, about 1000 pixels wide
# Variables (klayout -rd): def_file, png_file, lef_files (space separated)

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
config.produce_routing_blockages = False

view = pya.LayoutView()
view.load_layout(def_file, options, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
view.zoom_box(box)
width = 1000
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"picture {png_file}: {width} x {height}")
