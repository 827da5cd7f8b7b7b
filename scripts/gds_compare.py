# Layer-by-layer GDS comparison
#
# klayout -b -r gds_compare.py -rd before=A.gds -rd after=B.gds -rd map=LAYER.map -rd allowed="8 19 10"

import re
import sys

import pya

# Name each GDS layer and datatype from the kit's stream map
names = {}
for line in open(map):
    fields = line.split()
    if len(fields) >= 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
        names.setdefault((int(fields[2]), int(fields[3])), fields[0])


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def cell_shapes(layout, cell):
    """Shapes of one cell by layer, and its instances, without flattening."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        texts = sorted(str(shape) for shape in cell.shapes(index).each())
        if texts:
            shapes[(info.layer, info.datatype)] = texts
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}"
                       for instance in cell.each_inst())
    return shapes, instances


def cell_layers(layout, name):
    """Layers that a cell and its children draw on."""
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


print(f"gds: reading {before}")
layout_before = read(before)
print(f"gds: reading {after}")
layout_after = read(after)

cells_before = {cell.name: cell for cell in layout_before.each_cell()}
cells_after = {cell.name: cell for cell in layout_after.each_cell()}
failures = []
for name in sorted(set(cells_before) ^ set(cells_after)):
    failures.append(f"cell {name} is in one GDS only")

# Compare every cell's own shapes layer by layer, and its instances
changed = {}
for name in sorted(set(cells_before) & set(cells_after)):
    shapes_before, instances_before = cell_shapes(layout_before, cells_before[name])
    shapes_after, instances_after = cell_shapes(layout_after, cells_after[name])
    # A differing instance of a via cell changes that via's layers; any
    # other instance that differs is a change of the base layers
    if instances_before != instances_after:
        old = set(instances_before)
        new = set(instances_after)
        for text, side in [(text, 0) for text in old - new] + [(text, 1) for text in new - old]:
            child = text.split()[0]
            layout = layout_before if side == 0 else layout_after
            layers = cell_layers(layout, child)
            if cells_before.get(child) is None or cells_after.get(child) is None or not child.lower().startswith("via"):
                failures.append(f"cell {name}: instance of {child} {'removed' if side == 0 else 'added'}")
                continue
            for key in layers:
                entry = changed.setdefault(key, [0, 0, set()])
                entry[side] += 1
                entry[2].add(name)
    for key in set(shapes_before) | set(shapes_after):
        old = set(shapes_before.get(key, []))
        new = set(shapes_after.get(key, []))
        if old != new:
            entry = changed.setdefault(key, [0, 0, set()])
            entry[0] += len(old - new)
            entry[1] += len(new - old)
            entry[2].add(name)

print(f"gds: {len(cells_before)} cells compared")
for failure in failures[:20]:
    print(f"gds: FAIL {failure}")
for key in sorted(changed):
    removed, added, cells = changed[key]
    print(f"CHANGED {key[0]}/{key[1]} {names.get(key, 'unnamed')}: {removed} shapes or vias removed, {added} added, in {', '.join(sorted(cells))}")
if not changed:
    print("gds: no layer differs")

# Hold the changes to the layers that the change may touch
allowed_layers = {int(number) for number in allowed.split()}
for key in sorted(changed):
    if key[0] not in allowed_layers:
        failures.append(f"layer {key[0]}/{key[1]} {names.get(key, 'unnamed')} changed")
for failure in failures[:20]:
    print(f"gds: FAIL {failure}")
print(f"gds: {len(changed)} layers changed" + ("" if failures else ", all of them allowed"))
sys.exit(1 if failures else 0)
