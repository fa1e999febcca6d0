"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
parser.add_argument("--map", dest="map_file", required=True, help="the kit's LEF/DEF layer map")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Macros and cells come from the kit's layouts, named by their LEF FOREIGN.
# LEF geometry is never used, so a cell missing from the layouts stays empty.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
lefdef.map_file = arguments.map_file
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = arguments.gds

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

# Keep the design's own tree, drop the libraries' unused cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Every cell placed in the top needs a layout
placed = {}
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    placed[cell.name] = placed.get(cell.name, 0) + 1
empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    # A missing layout would leave an empty cell in the GDS
    sys.exit("merge_gds: placed cells without a layout: " + " ".join(empty))

layout.write(arguments.out)
print(f"merge_gds: {arguments.out}, {sum(placed.values())} instances of {len(placed)} cells")
