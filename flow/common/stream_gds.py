# GDS of a routed layout

import os
import sys

import pya


def env(name):
    value = os.environ.get(name, "").strip()
    if not value:
        print(f"gds: FAIL {name} is not set")
        sys.exit(1)
    return value


def_file = env("FLOW_DEF")
out_file = env("FLOW_GDS")
lef_files = env("FLOW_LEFS").split()
cell_gds = env("FLOW_CELL_GDS").split()
layer_map = env("FLOW_LAYER_MAP")

# read the routed DEF with the kit's layer map
# Cells are drawn from their GDS, so LEF shapes stand only where a cell has none.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.macro_resolution_mode = 0
config.macro_layout_files = cell_gds
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# move the fill into the top cell
# The DEF reader puts fill into a cell of its own, and sign-off takes fill only in the top cell.
fill_cells = [layout.cell(index) for index in top.each_child_cell() if layout.cell(index).name == f"{top.name}_DEF_FILL"]
for cell in fill_cells:
    for instance in list(top.each_inst()):
        if instance.cell_index == cell.cell_index():
            instance.flatten()
    cell.delete()
if fill_cells:
    print(f"gds: fill moved into {top.name}")

# every placed cell drawn from GDS
drawn = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
placed = set()
for index in top.each_child_cell():
    placed.add(layout.cell(index).name)
missing = sorted(name for name in placed if not name.startswith("VIA_") and name not in drawn)
if missing:
    print(f"gds: FAIL {len(missing)} placed cells have no GDS: {' '.join(missing[:8])}")
    sys.exit(1)
print(f"gds: {len(placed)} cells placed, all drawn")

# write the top cell and its hierarchy
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"gds: wrote {out_file}")
