#!/usr/bin/env python3
# =============================================================================
# make_layouts.py : small layouts for the GDS check fault cases
# =============================================================================
"""Usage: make_layouts.py OUT_DIR

Run with the klayout module's Python ($PYTHON_EXE). Writes one GDS file per
case, each with a top cell named after the file.
"""

import os
import sys

import klayout.db as db

# Kit layers
ACTIV     = (1, 0)
GATPOLY   = (5, 0)
CONT      = (6, 0)
METAL1    = (8, 0)
METAL2    = (10, 0)
VIA1      = (19, 0)
VIA2      = (29, 0)
METAL3    = (30, 0)
TOPMETAL2 = (134, 0)

# Metal2 wires on a gate of 0.1 um2 with a Metal1 pad of 0.16 um2, for
# cumulative ratios of 601.6 and 210.1
WIRE_WIDTH    = 0.3
LONG_WIRE     = 200.0
STANDING_WIRE = 69.5


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def square(cell, layout, layer, x, y, size):
    box(cell, layout, layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def gate(cell, layout, wire_length):
    """NMOS gate with its poly contact and a Metal2 wire running east."""
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(cell, layout, GATPOLY, 0.4, -0.2, 0.6, 0.9)
    box(cell, layout, GATPOLY, 0.25, 0.9, 0.75, 1.4)
    square(cell, layout, CONT, 0.5, 1.15, 0.16)
    square(cell, layout, METAL1, 0.5, 1.15, 0.4)
    square(cell, layout, VIA1, 0.5, 1.15, 0.19)
    box(cell, layout, METAL2, 0.35, 1.0, 0.35 + wire_length, 1.0 + WIRE_WIDTH)


def diode(cell, layout, x, y):
    """N+ diffusion diode of 1 um2 with its contacts and Metal1 pad."""
    box(cell, layout, ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    for dx in (-0.2, 0.2):
        square(cell, layout, CONT, x + dx, y, 0.16)
    box(cell, layout, METAL1, x - 0.4, y - 0.2, x + 0.4, y + 0.2)


def antenna_long_wire(cell, layout):
    gate(cell, layout, LONG_WIRE)


def antenna_standing(cell, layout):
    gate(cell, layout, STANDING_WIRE)


def antenna_high_diode(cell, layout):
    gate(cell, layout, LONG_WIRE)
    diode(cell, layout, 2.0, -2.5)

    # Diode up to Metal2, then over to the wire on Metal3
    square(cell, layout, VIA1, 2.0, -2.5, 0.19)
    square(cell, layout, METAL2, 2.0, -2.5, 0.4)
    square(cell, layout, VIA2, 2.0, -2.5, 0.19)
    square(cell, layout, VIA2, 2.0, 1.15, 0.19)
    box(cell, layout, METAL3, 1.8, -2.7, 2.2, 1.35)


def antenna_low_diode(cell, layout):
    gate(cell, layout, LONG_WIRE)
    diode(cell, layout, 2.0, 1.15)

    # Diode joined on Metal1 beside the gate
    box(cell, layout, METAL1, 0.5, 1.0, 2.0, 1.3)


def topmetal2_pair(space):
    """Two TopMetal2 lines 14 um wide over a parallel run of 100 um."""
    def draw(cell, layout):
        box(cell, layout, TOPMETAL2, 0.0, 0.0, 14.0, 100.0)
        box(cell, layout, TOPMETAL2, 14.0 + space, 0.0, 28.0 + space, 100.0)
    return draw


CASES = {
    "antenna_long_wire": antenna_long_wire,
    "antenna_standing": antenna_standing,
    "antenna_high_diode": antenna_high_diode,
    "antenna_low_diode": antenna_low_diode,
    "tm2_close": topmetal2_pair(4.0),
    "tm2_apart": topmetal2_pair(5.0),
}


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    for name, draw in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(name)
        draw(cell, layout)
        layout.write(os.path.join(out, name + ".gds"))
        print(f"wrote {name}.gds")


main()
