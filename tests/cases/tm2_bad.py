#!/usr/bin/env python3
# TopMetal2 lines for the spacing check: one pair breaks the wide-line rule, three pairs pass
import sys

import klayout.db as kdb

TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)

layout = kdb.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tm2_bad")
tm2 = layout.layer(*TOPMETAL2)
tm1 = layout.layer(*TOPMETAL1)


def line(layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))


# 10 um line with a 2 um line 4 um away over 100 um: breaks the rule
line(tm2, 0, 0, 10, 200)
line(tm2, 14, 50, 16, 150)

# 6 um away: passes
line(tm2, 100, 0, 110, 200)
line(tm2, 116, 50, 118, 150)

# 4 um away but only 40 um side by side: passes
line(tm2, 200, 0, 210, 200)
line(tm2, 214, 50, 216, 90)

# Two 4 um lines 3 um apart: neither is wide, passes
line(tm2, 300, 0, 304, 200)
line(tm2, 307, 0, 311, 200)

# TopMetal1 under the lines is not judged
line(tm1, 12, 0, 13, 200)

layout.write(sys.argv[1])
