#!/usr/bin/env python3
"""Writes small GDS files of TopMetal2 lines for the TM2.bR check, one per case, into the given folder."""

import os
import sys

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from tm2_spacing import kit_layer  # noqa: E402

# rectangles in um: left, bottom, right, top
CASES = {
    # two 6 um lines 3 um apart over 60 um
    "tm2_close": [(0, 0, 60, 6), (0, 9, 60, 15)],
    # a 2 um line 3 um from a 6 um line over 60 um
    "tm2_narrow_beside_wide": [(0, 0, 60, 6), (0, 9, 60, 11)],
    # one polygon, two 6 um arms 3 um apart over 60 um joined at one end
    "tm2_notch": [(0, 0, 66, 6), (0, 9, 66, 15), (60, 0, 66, 15)],
    # the same lines exactly 5 um apart
    "tm2_spaced": [(0, 0, 60, 6), (0, 11, 60, 17)],
    # 3 um apart over 40 um only
    "tm2_short_run": [(0, 0, 40, 6), (0, 9, 40, 15)],
    # two 4 um lines 3 um apart over 60 um
    "tm2_narrow": [(0, 0, 60, 4), (0, 7, 60, 11)],
}


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    layer, datatype = kit_layer("TopMetal2.drawing")
    for name, boxes in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(name)
        index = layout.layer(layer, datatype)
        for box in boxes:
            cell.shapes(index).insert(db.DBox(*box))
        layout.write(os.path.join(folder, f"{name}.gds"))


if __name__ == "__main__":
    main()
