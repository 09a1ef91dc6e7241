#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_gds_bad.py: hand-off GDS broken for the GDS read-back
# -----------------------------------------------------------------------------
# $PYTHON_EXE tests/cases/handoff_gds_bad.py GOOD_GDS BAD_GDS
#
# The faults: the smp_ready label is gone, the cmd_valid label sits 50 um
# south of its pin, and a met5 square stands between two supply straps.

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
dbu = layout.dbu

for number in (69, 70):
    shapes = top.shapes(layout.layer(number, 5))
    for shape in list(shapes.each()):
        if not shape.is_text():
            continue
        if shape.text_string == "smp_ready":
            shapes.erase(shape)
        elif shape.text_string == "cmd_valid":
            text = shape.text
            shape.text = text.moved(db.Vector(0, round(-50 / dbu)))

# Straps are 1.6 um wide on a 13.6 um pitch, so a 2 um square at a strap
# centre plus 6.8 um touches neither net.
centre = top.bbox().center()
between = 13.6 * round(centre.y * dbu / 13.6) + 6.8
met5 = top.shapes(layout.layer(72, 20))
met5.insert(db.Box(round(2 / dbu), round(2 / dbu)).moved(db.Vector(centre.x, round(between / dbu))))

layout.write(sys.argv[2])
print(f"{sys.argv[2]}: smp_ready label removed, cmd_valid label moved, met5 square added")
