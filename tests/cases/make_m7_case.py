#!/usr/bin/env python3
"""Write a small GDS with one M7 wire on a free track and one on reserved track k = 3.

usage: make_m7_case.py OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("m7_case")
m7 = layout.layer(70, 0)
boundary = layout.layer(235, 5)
top.shapes(boundary).insert(db.DBox(0, 0, 4.0, 4.0))

# Free track k = 1 and reserved track k = 3
for track in (1, 3):
    centre = 0.016 + track * 0.064
    top.shapes(m7).insert(db.DBox(centre - 0.016, 0.5, centre + 0.016, 3.5))

layout.write(sys.argv[1])
