#!/usr/bin/env python3
# ============================================================================
# lu_ties.py
# Abutted well ties for checking the lu_c group
# ============================================================================

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Write a GDS of abutted well ties with and without their own contact. The bad layout "
                "must give one LU.c and two LU.c1 markers, the clean layout none.")
parser.add_argument("out")
parser.add_argument("--clean", action="store_true", help="every tie with a contact of its own")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("biwa_cac")
layers = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "pSD": (14, 0), "NWell": (31, 0)}


def box(name, x1, y1, x2, y2):
    top.shapes(layout.layer(*layers[name])).insert(db.DBox(x1, y1, x2, y2))


def contact(x, y):
    box("Cont", x, y, x + 0.16, y + 0.16)


# Substrate tie abutting an nMOS source, 11 um long
box("Activ", -2, 0, 12, 1)
box("GatPoly", -1.2, -0.5, -1.07, 1.5)
box("pSD", 1, -0.3, 12.3, 1.3)
contact(0.4, 0.42)

# NWell tie abutting a pMOS source, 11 um long
box("NWell", -3, 18.5, 13.5, 22.5)
box("Activ", -2, 20, 12, 21)
box("GatPoly", -1.2, 19.5, -1.07, 21.5)
box("pSD", -2.3, 19.7, 1, 21.3)
contact(0.4, 20.42)

# Substrate tie abutting n+ Activ at one end and touching another at a corner
box("Activ", 0, 40, 14, 41)
box("pSD", 0, 39.7, 12, 41)
contact(13, 40.42)
box("Activ", -1, 41, 0, 42)
contact(-0.6, 41.4)

if args.clean:
    for y in (0.42, 20.42, 40.42):
        contact(10, y)

layout.write(args.out)
