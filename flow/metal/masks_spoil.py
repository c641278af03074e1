# =============================================================================
# masks_spoil.py : a GDS with one M4 shape moved
# =============================================================================

import sys

import klayout.db as db

source, spoiled = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
m4 = layout.find_layer(40, 0)
shape = next(iter(top.shapes(m4).each()), None) if m4 is not None else None
if shape is None:
    sys.exit("%s: no M4 shape in %s" % (source, top.name))
shape.transform(db.Trans(db.Vector(round(0.036 / layout.dbu), 0)))
print("moved %s on M4 by 36 nm" % shape)
layout.write(spoiled)
