# =============================================================================
# masks_spoil.py : a GDS with one metal shape moved
# =============================================================================

import sys

import klayout.db as db

# The layer is M4 (GDS layer 40) unless a GDS layer and its name follow
source, spoiled = sys.argv[1:3]
number, name = (int(sys.argv[3]), sys.argv[4]) if len(sys.argv) > 4 else (40, "M4")
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
layer = layout.find_layer(number, 0)
shape = next(iter(top.shapes(layer).each()), None) if layer is not None else None
if shape is None:
    sys.exit("%s: no %s shape in %s" % (source, name, top.name))
shape.transform(db.Trans(db.Vector(round(0.036 / layout.dbu), 0)))
print("moved %s on %s by 36 nm" % (shape, name))
layout.write(spoiled)
