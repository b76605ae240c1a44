#!/usr/bin/env python3
"""Draws the die with its macros and pads, and the ECO's cells over them, as an SVG."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))

units = 1000
die = None
blocks = []
edit = {"patch": [], "repair": []}
with open(args.def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            if master.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "bondpad")):
                width, height = sizes.get(master, (0, 0))
                if match.group(5) in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                blocks.append((x, y, width, height, master.startswith("RM_")))
            elif re.search(r"(^|\.)eco2_timing_", name):
                edit["repair"].append((x, y))
            elif re.search(r"(^|\.)eco2_", name):
                edit["patch"].append((x, y))
if die is None or not edit["patch"]:
    sys.exit("eco2_picture: no die area or no cell of the ECO in " + args.def_file)

scale = 0.25
width, height = die[0] * scale, die[1] * scale
with open(args.out, "w") as svg:
    svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
    svg.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="#202020"/>\n')
    for x, y, block_width, block_height, memory in blocks:
        colour = "#5a6e8c" if memory else "#707070"
        svg.write(f'<rect x="{x * scale:.1f}" y="{(die[1] - y - block_height) * scale:.1f}" '
                  f'width="{block_width * scale:.1f}" height="{block_height * scale:.1f}" fill="{colour}"/>\n')
    for kind, colour in (("patch", "#ff4040"), ("repair", "#ffd040")):
        for x, y in edit[kind]:
            svg.write(f'<circle cx="{x * scale:.1f}" cy="{(die[1] - y) * scale:.1f}" r="1.2" fill="{colour}"/>\n')
    svg.write("</svg>\n")
print(f"eco2_picture: {len(edit['patch'])} cells of the patch, {len(edit['repair'])} of its repair, "
      f"{len(blocks)} macros and pads")
