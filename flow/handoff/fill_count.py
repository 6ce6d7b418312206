import os
import sys

import klayout.db as db

# fill shapes on the kit's filler datatype, by drawing layer
fill_layers = {
    "Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22),
    "Metal4": (50, 22), "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22),
}

layout = db.Layout()
layout.read(os.environ["MDS_GDS"])
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"FAIL gds: {len(top)} top cells")
top = top[0]

total = 0
for name, (layer, datatype) in fill_layers.items():
    index = layout.find_layer(layer, datatype)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    total += count
    print(f"FIGURE fill shapes {name}: {count}")
print(f"gds: top cell {top.name}, {total} fill shapes" + ("" if total else "; the layout holds no metal or active fill"))
