# ============================================================================
# bad_gate.py : a layout that the strict antenna check must refuse
# ============================================================================

# Run with klayout -b -r bad_gate.py -rd gds=OUT.gds. Draws one gate of
# 0.2 um2 (GatPoly across Activ) whose poly is contacted on field oxide and
# joined to 200 um2 of Metal1 with no diode: a Metal1 ratio near 1,000
# against the kit's limit of 200.

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_gate")


def box(layer, datatype, x1, y1, x2, y2):
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(pya.DBox(x1, y1, x2, y2))


box(1, 0, 0.0, 0.0, 2.0, 1.0)      # Activ
box(5, 0, 0.9, -0.5, 1.1, 3.0)     # GatPoly across it, out onto field oxide
box(6, 0, 0.92, 2.0, 1.08, 2.16)   # Cont on the field poly
box(8, 0, 0.0, 1.8, 20.0, 11.8)    # Metal1 over the contact

layout.write(gds)  # noqa: F821 (given by klayout's -rd)
