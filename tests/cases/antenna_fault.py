import sys

import klayout.db as db

# Three gates of 0.15 um2 on Metal1 strips: one far over the ratio, one at 210 with no diode, and
# one far over it with an sg13g2_antennanp-like diffusion joined to its strip. The strict antenna
# check must fail on the first alone.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_fault")
activ = layout.layer(1, 0)
poly = layout.layer(5, 0)
contact = layout.layer(6, 0)
metal1 = layout.layer(8, 0)
nplus = layout.layer(7, 0)


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def gate(y, strip_length, diode):
    box(activ, 0.0, y, 2.0, y + 1.0)
    box(poly, 0.925, y - 0.2, 1.075, y + 1.6)
    box(poly, 0.8, y + 1.4, 1.2, y + 1.8)
    box(contact, 0.92, y + 1.52, 1.08, y + 1.68)
    box(metal1, 0.8, y + 1.4, 0.8 + strip_length, y + 1.8)
    if diode:
        box(activ, 10.0, y + 1.0, 12.0, y + 2.2)
        box(contact, 10.92, y + 1.52, 11.08, y + 1.68)


# ratio = strip area / 0.15 um2
gate(0.0, 400.0, False)
gate(10.0, 78.75, False)
gate(20.0, 400.0, True)
layout.write(sys.argv[1])
