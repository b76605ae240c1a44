#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

from handoff_doc import fail, splice, table

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SIDE_ORDER = ["west", "north", "east", "south"]


def lef_size(path, master):
    """Width and height in um of a LEF macro."""
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    fail(f"no SIZE of {master} in {path}")


def read_def(path, pad_master):
    """Die box, units and the bond pads of a DEF, each with its placement and the nets on it."""
    units = None
    die = None
    components = {}
    pads = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS":
                placed = PLACED.match(line)
                if placed:
                    name, master, x, y, orient = placed.groups()
                    components[name] = master
                    if master == pad_master:
                        pads[name] = {"x": int(x), "y": int(y), "orient": orient, "nets": [], "cells": []}
            elif section in ("SPECIALNETS", "NETS"):
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                net = statement.split()[1]
                members = CONNECTION.findall(statement.split("+", 1)[0])
                statement = ""
                on_pads = [instance for instance, _ in members if instance in pads]
                for instance in on_pads:
                    pads[instance]["nets"].append(net)
                    pads[instance]["cells"] += [components[other] for other, _ in members
                                                if other in components and other not in pads]
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    return units, die, components, pads


def side(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def micron(value, units, grouped=False):
    text = f"{value / units:{',' if grouped else ''}.3f}"
    return text.rstrip("0").rstrip(".")


def pad_rows(def_path, lef_path, pad_master):
    units, die, components, pads = read_def(def_path, pad_master)
    if not pads:
        fail(f"no {pad_master} in {def_path}")
    width, height = lef_size(lef_path, pad_master)
    rows = []
    for name, pad in pads.items():
        if len(set(pad["nets"])) != 1:
            fail(f"bond pad {name} is on {len(set(pad['nets']))} nets ({' '.join(pad['nets'])}), not one")
        cells = sorted(set(pad["cells"]))
        if not cells:
            # supply pads join their bond pads through a global connection, which names no instance
            owner = name.removeprefix("IO_BOND_")
            cells = [components[owner]] if owner != name and owner in components else []
        if len(cells) != 1:
            fail(f"bond pad {name} belongs to {len(cells)} pad cells ({' '.join(cells)}), not one")
        turned = pad["orient"] in ("W", "E", "FW", "FE")
        box_width, box_height = (height, width) if turned else (width, height)
        # centres are counted from the die's lower left corner
        x = pad["x"] + box_width * units / 2 - die[0]
        y = pad["y"] + box_height * units / 2 - die[1]
        rows.append((side(x + die[0], y + die[1], die), x, y, pad["nets"][0], cells[0]))
    order = {name: number for number, name in enumerate(SIDE_ORDER)}
    rows.sort(key=lambda row: (order[row[0]], row[1] if row[0] in ("north", "south") else row[2]))
    return units, die, rows


def main():
    parser = argparse.ArgumentParser(description="bond pads of a DEF as a reStructuredText table")
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="LEF of the bond pad cell")
    parser.add_argument("--pad-master", default="bondpad_70x70")
    parser.add_argument("--doc", help="document whose generated pad table is written or checked")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    units, die, rows = pad_rows(arguments.def_file, arguments.lef, arguments.pad_master)
    count = {name: sum(1 for row in rows if row[0] == name) for name in SIDE_ORDER}
    numbered = []
    for row in rows:
        position = sum(1 for other in numbered if other[0] == row[0]) + 1
        numbered.append((row[0], position, row[3], row[4], micron(row[1], units), micron(row[2], units)))
    summary = (f"The die is {micron(die[2] - die[0], units, True)} um wide and {micron(die[3] - die[1], units, True)} um "
               f"tall. It carries {len(rows)} bond pads: "
               + ", ".join(f"{count[name]} {name}" for name in SIDE_ORDER) + ".")
    block = textwrap.fill(summary, 79) + "\n\n" + table(("side", "no.", "signal or supply", "pad cell", "x (um)", "y (um)"), numbered)

    if arguments.doc:
        return splice(arguments.doc, "pad table", block, arguments.check, "pad-table")
    print(block)
    return 0


if __name__ == "__main__":
    sys.exit(main())
