#!/usr/bin/env python3
# Writes the good and bad layouts for the TopMetal2 spacing test
import os
import sys

import klayout.db as db

TOP = "topmetal2_case"


def write_case(path, wide_gap, narrow_lines):
    layout = db.Layout()
    layout.dbu = 0.001
    topmetal2 = layout.layer(134, 0)
    top = layout.create_cell(TOP)

    # Wide straps are placed as instances, so the check must flatten to see them
    strap = layout.create_cell("strap_6x60")
    strap.shapes(topmetal2).insert(db.DBox(0, 0, 6, 60))
    for x in (0, 6 + wide_gap):
        top.insert(db.DCellInstArray(strap.cell_index(), db.DTrans(db.DVector(x, 0))))

    # Narrow lines closer than 5 um, which the rule allows
    for index in range(narrow_lines):
        x = 40 + index * 6
        top.shapes(topmetal2).insert(db.DBox(x, 0, x + 4, 60))

    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write_case(os.path.join(folder, "good.gds"), 6.0, 2)
write_case(os.path.join(folder, "bad.gds"), 3.0, 0)
print(f"wrote good.gds and bad.gds (top cell {TOP}) in {folder}")
