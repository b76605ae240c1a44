#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

from pad_table import pad_rows

parser = argparse.ArgumentParser(description="the hand-off GDS against the final DEF")
parser.add_argument("gds")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="LEF of the bond pad cell")
parser.add_argument("--pad-master", default="bondpad_70x70")
parser.add_argument("--top", default="pji_chip")
arguments = parser.parse_args()

failures = 0


def verdict(ok, text):
    global failures
    print(("pass: " if ok else "FAIL: ") + text)
    failures += 0 if ok else 1


def finish():
    print(f"GDS FAIL: {failures} checks failed" if failures else "GDS PASS")
    sys.exit(1 if failures else 0)


if not os.path.isfile(arguments.gds):
    verdict(False, f"{arguments.gds} is there")
    finish()

units, die, rows = pad_rows(arguments.def_file, arguments.lef, arguments.pad_master)

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    verdict(False, f"KLayout reads {arguments.gds}: {error}")
    finish()

tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [arguments.top], f"one top cell, {arguments.top} (found: {' '.join(tops) or 'none'})")
top = layout.cell(arguments.top)
if top is None:
    finish()

box = top.dbbox()
expected = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
verdict(box == expected, f"bounding box {box} equals the die {expected}")

# bond pads placed in the top cell, by their centres
centres = sorted((round(instance.dbbox().center().x, 3), round(instance.dbbox().center().y, 3))
                 for instance in top.each_inst() if instance.cell.name == arguments.pad_master)
verdict(len(centres) == len(rows), f"{len(centres)} bond pads ({arguments.pad_master}), the DEF has {len(rows)}")
placed = sorted((round((row[1] + die[0]) / units, 3), round((row[2] + die[1]) / units, 3)) for row in rows)
moved = [centre for centre in centres if centre not in placed]
verdict(not moved, f"every bond pad where the DEF places it (elsewhere: {' '.join(map(str, moved[:5]))})")

finish()
