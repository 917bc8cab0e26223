import sys

import pya as db

# deliberate test fault: one Activ rectangle added to the top cell of the change's GDS, at a place
# with no Activ near it, which a metal-only change must never draw
if "in_gds" not in globals():
    in_gds, out_gds = sys.argv[1:3]
layout = db.Layout()
layout.read(in_gds)
top = layout.top_cell()
activ = layout.layer(1, 0)
size = int(round(0.5 / layout.dbu))
step = int(round(7.0 / layout.dbu))
center = top.bbox().center()
for k in range(1000):
    box = db.Box(center.x + k * step, center.y + k * step, center.x + k * step + size, center.y + k * step + size)
    if db.RecursiveShapeIterator(layout, top, activ, box.enlarged(size, size), True).at_end():
        break
else:
    raise RuntimeError("eco fault: no free place for the Activ shape")
top.shapes(activ).insert(box)
layout.write(out_gds)
print(f"eco fault: one Activ shape of 0.5 x 0.5 um at ({box.left * layout.dbu:.1f}, {box.bottom * layout.dbu:.1f}) um")
