# GDS of a routed block: its DEF streamed with the kit's layer map, and the
# standard cells' own layouts merged in.
#
#   klayout -b -r scripts/merge_gds.py -rd lyt=TECH.lyt -rd def_file=BLOCK.def
#     -rd lefs="A.lef B.lef" -rd cells="A.gds B.gds" -rd empty=REGEX -rd out=BLOCK.gds
#
# Macros that match empty (the fakerams, which ship no layout) stay empty
# cells. Any other cell without a layout stops the merge.

import re
import sys

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.lef_files = lefs.split()
config.macro_layout_files = cells.split()
# Macros come from their layouts alone, never from LEF shapes
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells that stayed empty
allowed = re.compile(empty)
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or allowed.match(cell.name):
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
if missing:
    print("merge_gds: no layout for %d cells, such as %s" % (len(missing), missing[0]))
    sys.exit(1)

# Each port's name also goes on the drawn metal as a label (the wires
# already cover every pin shape)
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != config.pins_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1

layout.write(out)
print("merge_gds: %s, top cell %s, %d cells, %d pin shapes drawn" % (out, top.name, layout.cells(), copied))
