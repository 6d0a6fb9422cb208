#!/usr/bin/env python3
"""Writes the bad input of checks/antenna_strict.py: one gate, 0.5 um of poly over a 0.13 um wide channel, whose
contact joins a 400 um Metal1 wire with no diode. Its Metal1 area is about 1,000 times the gate's, far over the
kit's ratio. Layers are the kit's drawing layers: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
activ = layout.layer(1, 0)
poly = layout.layer(5, 0)
cont = layout.layer(6, 0)
metal1 = layout.layer(8, 0)


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


box(activ, 0.0, 0.0, 1.0, 0.5)          # the transistor's active area
box(poly, 0.435, -0.18, 0.565, 1.2)      # its gate, running off the active area onto field oxide
box(poly, 0.3, 0.9, 0.7, 1.3)            # the poly landing for the contact
box(cont, 0.41, 1.01, 0.57, 1.17)        # the contact
box(metal1, 0.3, 0.94, 400.3, 1.24)      # the long Metal1 wire
layout.write(args.out)
