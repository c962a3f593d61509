# the routed DEF streamed with the layouts of the kit's cells, the SRAM and any hardened block, by KLayout
import os
import sys

import pya


def fail(message):
    # KLayout ends with 0 on SystemExit with a message, so the exit code is given here
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# the reader takes relative LEF and GDS paths from the DEF's folder
def_file = os.path.abspath(globals()["def_file"])
out_file = os.path.abspath(globals()["out_file"])
map_file = os.path.abspath(globals()["map_file"])
lef_files = [os.path.abspath(name) for name in globals()["lef_files"].split()]
gds_files = [os.path.abspath(name) for name in globals()["gds_files"].split()]
top_cell = globals()["top_cell"]
for name in [def_file, map_file] + lef_files + gds_files:
    if not os.path.isfile(name):
        fail(f"missing input {name}")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = gds_files
# every cell takes its drawn layout; a LEF view without one is an error below
config.macro_resolution_mode = 2
config.produce_fills = True
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)

top = layout.cell(top_cell)
if top is None:
    fail(f"no cell {top_cell} in {def_file}")

# a cell with no shapes and no children came from no drawn layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty))}")

# A hardened block's GDS brings its own copies of the kit's cells, which the reader keeps beside the kit's as NAME$1.
# Their instances move to the kit's cell and the copies go, so each cell is defined once. A copy that differs in
# shapes or children is an error.
merged = 0
for cell in list(layout.each_cell()):
    base, mark, suffix = cell.name.rpartition("$")
    if not mark or not suffix.isdigit() or not layout.has_cell(base):
        continue
    original = layout.cell(base)
    same = cell.bbox() == original.bbox() and cell.child_cells() == original.child_cells()
    for layer in layout.layer_indexes():
        same = same and cell.shapes(layer).size() == original.shapes(layer).size()
    if not same:
        fail(f"{cell.name} differs from {base}")
    for parent in list(cell.each_parent_inst()):
        parent.child_inst().cell_index = original.cell_index()
    layout.delete_cell(cell.cell_index())
    merged += 1

# the GDS holds no write time, so a rebuild of one layout gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds: wrote {out_file} with {top.child_cells()} cell masters under {top_cell}, {merged} copies of cells merged")
