#!/usr/bin/env python3
"""TopMetal2 spacing beside wide lines (IHP SG13G2 rule TM2.bR), measured on a GDS or a DEF."""

import argparse
import json
import os
import sys
import xml.etree.ElementTree

import klayout.db as db

KLAYOUT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_TABLE = os.path.join(KLAYOUT_TECH, "sg13g2.lyp")
LAYER_MAP = os.path.join(KLAYOUT_TECH, "sg13g2.map")
RULE_VALUES = os.path.join(KLAYOUT_TECH, "drc", "rule_decks", "sg13g2_tech_default.json")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")


class CannotRun(Exception):
    pass


def kit_layer(name):
    """GDS layer and datatype of a layer named in the kit's layer table, such as TopMetal2.drawing."""
    try:
        table = xml.etree.ElementTree.parse(LAYER_TABLE)
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the layer table {LAYER_TABLE}: {error}")
    for entry in table.iter("properties"):
        if entry.findtext("name") == name:
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise CannotRun(f"no layer {name} in {LAYER_TABLE}")


def kit_rule():
    """Space, width and parallel run of TM2.bR in um, as the kit's rule deck takes them."""
    try:
        with open(RULE_VALUES) as handle:
            rules = json.load(handle)["drc_rules"]
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"cannot read TM2.bR from {RULE_VALUES}: {error}")


def load(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path}: no such file")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def") or path.endswith(".def.gz"):
        # the special nets' own shapes only, because cell views are not read
        options.lefdef_config.map_file = LAYER_MAP
        options.lefdef_config.lef_files = [TECH_LEF]
        options.lefdef_config.read_lef_with_def = False
        options.warn_level = 0
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise CannotRun(f"{path}: {error}")
    return layout


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CannotRun(f"no cell {name} in the layout")
        return cell
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        names = " ".join(layout.cell(index).name for index in tops)
        raise CannotRun(f"{len(tops)} top cells ({names}), name one with --top")
    return layout.cell(tops[0])


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def spacings(lines, wide, distance, least_run):
    # Every TopMetal2 edge is checked against the wide parts without shielding. A shielded check, as the
    # kit's deck writes it, lets each wide line's own copy hide it, so two wide lines are never flagged.
    return lines.separation_check(wide, distance, False, db.Metrics.Euclidian, None, least_run, None, False)


def microns(layout, value):
    return value * layout.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="GDS, OASIS or DEF")
    parser.add_argument("--top", help="top cell, where the file has several")
    parser.add_argument("--search", type=float, default=50.0,
                        help="distance in um within which the closest spacing is looked for")
    parser.add_argument("--list", type=int, default=10, help="violations listed")
    arguments = parser.parse_args()

    try:
        space, width, run = kit_rule()
        metal = kit_layer("TopMetal2.drawing")
        inductor = kit_layer("IND.drawing")
        layout = load(arguments.layout)
        cell = top_cell(layout, arguments.top)
    except CannotRun as error:
        print(f"ERROR: {error}")
        print("tm2_spacing: cannot run")
        return 2

    def units(value):
        return int(round(value / layout.dbu))

    lines = region(layout, cell, metal)
    lines.merge()
    if lines.is_empty():
        print(f"ERROR: no TopMetal2 shapes on {metal[0]}/{metal[1]} in {cell.name}")
        print("tm2_spacing: cannot run")
        return 2

    # lines wider than the rule's width survive shrinking by half of it and growing back
    half = units(width / 2)
    wide = (lines - region(layout, cell, inductor)).sized(-half).sized(half)
    print(f"{arguments.layout}: {cell.name}, TopMetal2 on {metal[0]}/{metal[1]}, {lines.count()} merged shapes, "
          f"{wide.count()} of them with parts wider than {width:g} um")

    # the deck asks for a run of more than the rule's length, to within one nanometre
    least_run = units(run + 0.001)
    violations = spacings(lines, wide, units(space), least_run)
    nearby = spacings(lines, wide, units(arguments.search), least_run)
    pairs = list(nearby.each())
    if pairs:
        pair = min(pairs, key=lambda pair: pair.distance())
        center = pair.bbox().center()
        print(f"closest spacing beside a wide line over a run of more than {run:g} um: {microns(layout, pair.distance()):.3f} um "
              f"at ({microns(layout, center.x):.1f}, {microns(layout, center.y):.1f})")
    else:
        print(f"no TopMetal2 within {arguments.search:g} um of a wide line over a run of more than {run:g} um")

    # both sides of one gap are reported, so the markers are merged into places
    places = violations.polygons().merged()
    for place in list(places.each())[:arguments.list]:
        box = place.bbox()
        gap = min(pair.distance() for pair in violations.interacting(db.Region(place)).each())
        print(f"  {microns(layout, gap):.3f} um between ({microns(layout, box.left):.1f}, {microns(layout, box.bottom):.1f}) "
              f"and ({microns(layout, box.right):.1f}, {microns(layout, box.top):.1f})")
    count = places.count()
    verdict = "pass" if count == 0 else "FAIL"
    print(f"{verdict}: {count} TM2.bR violations (space under {space:g} um beside lines wider than {width:g} um "
          f"over a parallel run of more than {run:g} um)")
    print(f"tm2_spacing: {0 if count == 0 else 1} failed")
    return 0 if count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
