import os
import re
import sys

import pya

# Merges the routed DEF with the layouts of the kit's cells and of the tile. The SRAM has no layout and
# stays an empty cell, as a black box.
def_path = os.environ["TOP_GDS_DEF"]
gds_path = os.environ["TOP_GDS_OUT"]
tech_path = os.environ["TOP_GDS_TECH"]
lef_paths = os.environ["TOP_GDS_LEFS"].split()
cell_gds_paths = os.environ["TOP_GDS_CELLS"].split()
empty_cells = os.environ.get("TOP_GDS_EMPTY", "").split()

# DEF WITH THE PLATFORM'S LAYER MAP
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_paths]
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that a layout file holds replaces the LEF's view of it.
replaced = set()
for path in cell_gds_paths:
    library = pya.Layout()
    library.read(path)
    for library_cell in library.each_cell():
        target_index = layout.cell_by_name(library_cell.name) if layout.has_cell(library_cell.name) else None
        if target_index is None or library_cell.name in replaced:
            continue
        target = layout.cell(target_index)
        target.clear()
        target.copy_tree(library_cell)
        replaced.add(library_cell.name)

macros = set()
for path in lef_paths:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
used = {layout.cell(index).name for index in top.each_child_cell()} & macros
for name in empty_cells:
    if layout.has_cell(name):
        layout.cell(layout.cell_by_name(name)).clear()
        replaced.add(name)
missing = sorted(used - replaced)
if missing:
    sys.exit(f"no layout for {', '.join(missing)}")

# PIN SHAPES
# The DEF's pins land on datatype 251, which the DRC deck does not read, so they are drawn on the metal too.
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 251 and info.layer in (19, 20, 30, 40, 50, 60, 70, 80, 90):
        metal = layout.layer(info.layer, 0)
        top.shapes(metal).insert(top.shapes(layer_index))

# No timestamps, so that the same DEF always gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_path, options)
print(f"{gds_path}: {len(replaced)} cell layouts, top cell {top.name}")
