import sys

import klayout.db as db

# A small block with one box on M7 (70/0), which is allowed, and one each on
# V7 (75/0) and M8 (80/0), which the layer check must refuse.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("upper_layers")
for layer, box in ((70, (0, 0, 1000, 200)), (75, (400, 0, 600, 200)), (80, (0, 0, 200, 1000))):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(*box))
layout.write(sys.argv[1])
