"""Writes three small layouts for the GDS antenna check (scripts/check_antenna_gds.sh), each a gate with a
1,000 um Metal2 wire on it: 'bare' has no diode, 'diode' has one joined on Metal1, and 'high' has one that
only Metal3 joins. The stricter deck must flag 'bare' and 'high' and pass 'diode'; the kit's own deck
passes 'high' too. Generated at run time into the folder given; nothing here is committed output.

    python3 scripts/antenna_cases.py OUTPUT_FOLDER
"""
import os
import sys

import klayout.db as db

# The kit's drawing layers (layer, datatype), as the antenna deck reads them.
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    """A rectangle in um."""
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def gate_with_wire(cell, layout):
    """A 0.13 x 1.0 um gate, its poly contacted to Metal1 beside the active area, and a 1,000 um Metal2 wire."""
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, GATPOLY, 0.435, -0.3, 0.565, 1.8)
    box(cell, layout, GATPOLY, 0.3, 1.4, 0.7, 1.8)
    box(cell, layout, CONT, 0.41, 1.51, 0.59, 1.69)
    box(cell, layout, METAL1, 0.3, 1.4, 0.7, 1.8)
    box(cell, layout, VIA1, 0.41, 1.51, 0.6, 1.7)
    box(cell, layout, METAL2, 0.3, 1.4, 0.7, 1001.4)


def diode(cell, layout, x):
    """An n+ diffusion of 1 um2 at x, contacted to Metal1, with Metal1 from the gate's contact to it."""
    box(cell, layout, ACTIV, x, 0.0, x + 1.0, 1.0)
    box(cell, layout, CONT, x + 0.41, 0.41, x + 0.59, 0.59)
    box(cell, layout, METAL1, x + 0.3, 0.3, x + 0.7, 0.7)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for name in ("bare", "diode", "high"):
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(name)
        gate_with_wire(cell, layout)
        if name == "diode":
            diode(cell, layout, 5.0)
            box(cell, layout, METAL1, 0.3, 0.3, 5.7, 1.8)
        elif name == "high":
            # The diode's Metal1 meets the gate's wire only through Via1, Metal2, Via2 and Metal3.
            diode(cell, layout, 5.0)
            box(cell, layout, METAL1, 5.3, 0.3, 5.7, 1.8)
            box(cell, layout, VIA1, 5.41, 1.51, 5.6, 1.7)
            box(cell, layout, METAL2, 5.3, 1.4, 5.7, 1.8)
            box(cell, layout, VIA2, 5.41, 1.51, 5.6, 1.7)
            box(cell, layout, VIA2, 0.41, 1.51, 0.6, 1.7)
            box(cell, layout, METAL3, 0.3, 1.4, 5.7, 1.8)
        layout.write(os.path.join(folder, f"{name}.gds"))


if __name__ == "__main__":
    main()
