#!/usr/bin/env python3
# gate under a Metal1 plate, a ratio of 500 on Metal1
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_case")
for layer, box in [(1, (0, 0, 2, 1)), (5, (0.9, -0.5, 1.1, 3)), (6, (0.92, 2.2, 1.08, 2.36)), (8, (0, 2, 10, 12))]:
    cell.shapes(layout.layer(layer, 0)).insert(db.DBox(*box))
layout.write(sys.argv[1])
