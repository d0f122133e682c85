# Shapes per GDS layer that differ between two layouts of one cell, counted
# as polygons of the XOR of each layer, flattened below the top cell.
# klayout -b -r scripts/gds_layer_diff.py -rd old=A.gds -rd new=B.gds -rd top=CELL -rd out=FILE
#   [-rd flat=0] keeps to the top cell's own shapes (instances left out)
import klayout.db as db

old_layout = db.Layout()
old_layout.read(old)
new_layout = db.Layout()
new_layout.read(new)
keep_flat = globals().get('flat', '1') != '0'

def region(layout, index):
    cell = layout.cell(top)
    if keep_flat:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))

layers = {}
for layout in (old_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = True

lines = ['layer datatype old_polygons new_polygons differing_polygons']
total = 0
for layer, datatype in sorted(layers):
    counts = []
    regions = []
    for layout in (old_layout, new_layout):
        index = layout.find_layer(layer, datatype)
        shapes = region(layout, index) if index is not None else db.Region()
        shapes.merge()
        regions.append(shapes)
        counts.append(shapes.count())
    differ = (regions[0] ^ regions[1]).count()
    total += differ
    lines.append(f'{layer} {datatype} {counts[0]} {counts[1]} {differ}')
lines.append(f'total_differing_polygons {total}')
with open(out, 'w') as handle:
    handle.write('\n'.join(lines) + '\n')
print('\n'.join(lines))
