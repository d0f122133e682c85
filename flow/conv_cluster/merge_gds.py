# GDS of the routed cluster: its DEF streamed with the kit's layer map, the
# standard cells' layouts merged in, and each hardened block's own GDS in
# place of its abstract.
#
#   klayout -b -r flow/conv_cluster/merge_gds.py -rd lyt=TECH.lyt -rd def_file=TOP.def
#     -rd lefs="A.lef B.lef" -rd cells="A.gds B.gds" -rd blocks="BLOCK.gds"
#     -rd empty=REGEX -rd out=TOP.gds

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
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Blocks: the streamed cell of each is still empty. It is renamed, the
# block's GDS is read beside it, and every instance moves to the real cell.
# Cells that the block shares with the top (kit cells, vias of one name)
# keep the top's copy, which is the same layout.
block_names = []
for path in blocks.split():
    probe = pya.Layout()
    probe.read(path)
    name = probe.top_cell().name
    stand_in = layout.cell(name)
    if stand_in is None:
        print("merge_gds: %s has no instance of %s" % (def_file, name))
        sys.exit(1)
    stand_in.name = name + "_abstract"
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, block_options)
    real = layout.cell(name)
    placed = 0
    parents = set(parent.parent_cell_index() for parent in stand_in.each_parent_inst())
    for parent in parents:
        for inst in list(layout.cell(parent).each_inst()):
            if inst.cell_index == stand_in.cell_index():
                inst.cell_index = real.cell_index()
                placed += 1
    layout.delete_cell(stand_in.cell_index())
    block_names.append(name)
    print("merge_gds: %s placed %d times from %s" % (name, placed, path))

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
print("merge_gds: %s, top cell %s, %d cells, blocks %s, %d pin shapes drawn" %
      (out, top.name, layout.cells(), " ".join(block_names), copied))
