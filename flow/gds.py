# GDS from the final DEF: the kit's cell and SRAM layouts replace their LEF views
# Variables (klayout -rd): def_file, gds_file, lef_files, cell_gds_files, map_file, top

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells other than the top and its vias come from the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds_files.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

# The SRAM layouts hold a few empty cells of their own, so only the cells
# that the DEF places are held to having a layout
placed = {result.cell(index) for index in result_top.each_child_cell()}
empty = sorted(cell.name for cell in placed if cell.is_empty())
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
for name in empty:
    print(f"ERROR cell {name} has no layout")
for name in orphans:
    print(f"ERROR cell {name} is not placed")
if empty or orphans:
    raise SystemExit(1)

# The file is written under a temporary name, so its format is given
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(gds_file, save_options)
print(f"GDS {gds_file}: {sum(1 for _ in result.each_cell())} cells")
