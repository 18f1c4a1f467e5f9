import sys

import klayout.db as db

# A TopMetal2 plate of 40 by 40 um with no slit, and two 10 um TopMetal2 lines 4 um apart over a
# run of 100 um. The top metal check must fail on Slt.c.TM2 and on TM2.bR.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top_metal_fault")
top_metal2 = layout.layer(134, 0)
top.shapes(top_metal2).insert(db.DBox(0.0, 0.0, 40.0, 40.0))
top.shapes(top_metal2).insert(db.DBox(100.0, 0.0, 200.0, 10.0))
top.shapes(top_metal2).insert(db.DBox(100.0, 14.0, 200.0, 24.0))
layout.write(sys.argv[1])
