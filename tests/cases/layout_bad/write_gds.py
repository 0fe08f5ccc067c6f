"""Writes the GDS of the layout check's bad case, with shapes on M7 and on M8 (80/0)."""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("layout_bad")
top.shapes(layout.layer(70, 0)).insert(kdb.DBox(2.0, 2.0, 6.0, 2.5))
top.shapes(layout.layer(80, 0)).insert(kdb.DBox(2.0, 2.0, 2.5, 5.0))
layout.write(sys.argv[1])
