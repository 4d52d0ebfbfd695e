# Picture of the final layout, about 1000 pixels wide
# Variables (klayout -rd): gds_file, png_file, layer_properties

import pya

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cells inside the SRAMs and standard cells are drawn as their outlines only
view.max_hier_levels = 1
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
width = 1000
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"picture {png_file}: {width} x {height}")
