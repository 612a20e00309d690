import sys

import klayout.db as kdb

source, target, top_name = sys.argv[1:4]

layout = kdb.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source} has no cell {top_name}")

# PIN SHAPES
# The stream puts the block pins on the pin datatype (16) alone. A copy on the drawing
# datatype (20) makes them real metal, so wires of the level above end on metal.
copied = 0
for gds_layer in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(gds_layer, 16)
    if pin is None:
        continue
    drawing = layout.layer(gds_layer, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
print(f"copied {copied} pin shapes from datatype 16 to 20")

# VIAS
# A stream whose LEF paths do not resolve loses the router's vias with only a warning,
# so the cut shapes under the top cell are counted outside the library cells.
library_cells = {index for index in range(layout.cells()) if layout.cell(index).name.startswith("sky130_")}
missing = []
for name, gds_layer in (("mcon", 67), ("via", 68), ("via2", 69), ("via3", 70), ("via4", 71)):
    layer = layout.find_layer(gds_layer, 44)
    count = 0
    if layer is not None:
        shapes = top.begin_shapes_rec(layer)
        shapes.unselect_cells(list(library_cells))
        while not shapes.at_end():
            count += 1
            shapes.next()
    print(f"{name:5s} {count:8d} cuts outside the library cells")
    if count == 0 and name != "via4":
        missing.append(name)
if missing:
    sys.exit(f"no routed cuts on {', '.join(missing)}: the stream lost its vias")

layout.write(target)
print(f"wrote {target}")
