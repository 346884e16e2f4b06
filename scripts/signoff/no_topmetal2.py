# No shapes on TopMetal2

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"no_topmetal2: FAIL, {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("give the GDS as the only argument")
layout_file = sys.argv[1]
if not os.path.isfile(layout_file):
    fail(f"layout not found: {layout_file}")

# Take TopMetal2's layer numbers from the kit's layer map
kit_root = os.environ.get("PDK_ROOT")
if not kit_root:
    fail("PDK_ROOT is not set")
layer_map = os.path.join(kit_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
if not os.path.isfile(layer_map):
    fail(f"layer map not found: {layer_map}")
barred = {}
with open(layer_map) as map_file:
    for line in map_file:
        fields = line.split()
        name = fields[1] if fields and fields[0] == "NAME" else (fields[0] if fields else "")
        if len(fields) >= 4 and re.fullmatch(r"TopMetal2(/\w+)?", name):
            barred.setdefault(int(fields[-2]), set()).add(int(fields[-1]))
if not barred:
    fail(f"no TopMetal2 entry in {layer_map}")
for number, datatypes in sorted(barred.items()):
    print(f"no_topmetal2: TopMetal2 is layer {number}, datatypes {sorted(datatypes)} in the kit's map")

# Read the layout
print(f"no_topmetal2: reading {layout_file}")
layout = db.Layout()
try:
    layout.read(layout_file)
except RuntimeError as error:
    fail(f"layout not read: {error}")
tops = layout.top_cells()
if not tops:
    fail("the layout has no top cell")
print(f"no_topmetal2: top cells {', '.join(cell.name for cell in tops)}, {layout.cells()} cells, "
      f"{len(layout.layer_indexes())} layers")

# Count the shapes of every cell, and those that the top cells reach on the barred layers in any datatype
total = 0
barred_total = 0
places = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    total += sum(cell.shapes(index).size() for cell in layout.each_cell())
    if info.layer not in barred:
        continue
    count = 0
    for top in tops:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            if len(places) < 10:
                box = shapes.shape().bbox().transformed(shapes.trans())
                places.append(f"{info.layer}/{info.datatype} in {shapes.cell().name} at {box.to_dtype(layout.dbu)}")
            shapes.next()
    print(f"no_topmetal2: layer {info.layer}/{info.datatype} holds {count} shapes")
    barred_total += count
if total == 0:
    fail("the layout holds no shapes")

if barred_total:
    for place in places:
        print(f"    {place}")
    fail(f"{barred_total} shapes on TopMetal2")
print(f"no_topmetal2: PASS, none of the {total} shapes drawn in its cells lies on TopMetal2")
