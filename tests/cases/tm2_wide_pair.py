"""Writes a TopMetal2 layout with one wide-line spacing fault and three near misses."""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_wide_pair")
metal = layout.layer(134, 0)


def line(x0, y0, x1, y1):
    top.shapes(metal).insert(kdb.DBox(x0, y0, x1, y1))


# Fault: 4.5 um beside a 6 um line over a 60 um run
line(0, 0, 200, 6)
line(0, 10.5, 60, 14.5)

# Near misses: a 40 um run, two narrow lines 3 um apart, and exactly 5 um beside an 8 um line
line(100, -8.5, 140, -4.5)
line(300, 0, 400, 4)
line(300, 7, 400, 11)
line(500, 0, 600, 8)
line(500, 13, 600, 17)

layout.write(sys.argv[1])
