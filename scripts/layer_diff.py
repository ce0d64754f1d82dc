# klayout -zz -r scripts/layer_diff.py -rd before=GDS -rd after=GDS
# the area that differs between two layouts on each layer, for the record of a metal-only change
import klayout.db as db

layouts = []
for path in (before, after):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

store = db.DeepShapeStore()
numbers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
changed = 0
for number in numbers:
    regions = []
    for layout in layouts:
        index = layout.find_layer(*number)
        top = layout.top_cell()
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0].dbu ** 2
    if area > 0:
        changed += 1
    print(f"{number[0]}/{number[1]}: {regions[0].count()} and {regions[1].count()} shapes, {area:.3f} um2 differ")
print(f"{changed} of {len(numbers)} layers differ")
