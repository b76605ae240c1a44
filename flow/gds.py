#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gds_fill  # noqa: E402

PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
SRAM = KIT / "libs.ref/sg13g2_sram"
KLAYOUT_TECH = KIT / "libs.tech/klayout"
RULES = KLAYOUT_TECH / "tech/drc/rule_decks/sg13g2_tech_default.json"
RULES_OVERRIDE = KLAYOUT_TECH / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
FULL_DECK = KLAYOUT_TECH / "tech/drc/rule_decks/sg13g2_maximal.drc"

LIBRARIES = [
    (PLATFORM / "lef/sg13g2_stdcell.lef", PLATFORM / "gds/sg13g2_stdcell.gds"),
    (PLATFORM / "lef/sg13g2_io.lef", PLATFORM / "gds/sg13g2_io.gds"),
    (PLATFORM / "lef/bondpad_70x70.lef", PLATFORM / "gds/bondpad_70x70.gds"),
]

# the kit's SRAM layouts place these bit-kit edge, tap and corner cells but draw nothing in them
EMPTY_IN_KIT = {
    "RM_IHPSG13_1P_BITKIT_16x2_CORNER", "RM_IHPSG13_1P_BITKIT_16x2_EDGE_TB", "RM_IHPSG13_1P_BITKIT_16x2_LE_con_corner",
    "RM_IHPSG13_1P_BITKIT_16x2_LE_con_edge_lr", "RM_IHPSG13_1P_BITKIT_16x2_LE_con_tap_lr", "RM_IHPSG13_1P_BITKIT_16x2_POWER_ramtap",
    "RM_IHPSG13_1P_BITKIT_16x2_TAP", "RM_IHPSG13_1P_BITKIT_16x2_TAP_LR",
    "RM_IHPSG13_2P_BITKIT_16x2_CORNER", "RM_IHPSG13_2P_BITKIT_16x2_EDGE_TB", "RM_IHPSG13_2P_BITKIT_16x2_LE_con_corner",
    "RM_IHPSG13_2P_BITKIT_16x2_LE_con_edge_lr", "RM_IHPSG13_2P_BITKIT_16x2_LE_con_tap_lr", "RM_IHPSG13_2P_BITKIT_16x2_POWER_ramtap",
    "RM_IHPSG13_2P_BITKIT_16x2_TAP", "RM_IHPSG13_2P_BITKIT_16x2_TAP_LR",
}

# words that can follow a routing point in NETS and SPECIALNETS and are no via
ROUTING_WORDS = {"NEW", "RECT", "VIRTUAL", "+", ";", "("}

EDGE_SEAL = (39, 0)
BOND_PAD = (41, 0)


class StageError(Exception):
    pass


def log(message):
    print(message, flush=True)


def kit_rules():
    rules = json.loads(RULES.read_text())["drc_rules"]
    if RULES_OVERRIDE.exists():
        rules.update(json.loads(RULES_OVERRIDE.read_text()).get("drc_rules", {}))
    rules = {name: float(value) for name, value in rules.items() if isinstance(value, (int, float))}

    # the minimum width of metal fill stands only in the kit's full deck, as the text of rules M1Fil.a1 to M5Fil.a1
    widths = re.findall(r'"Min\. Metal[1-5]:filler width = ([\d.]+)"', FULL_DECK.read_text())
    if len(widths) != 5 or len(set(widths)) != 1:
        raise StageError(f"{FULL_DECK} does not give one minimum width for Metal1 to Metal5 fill: {widths}")
    rules["MFil_min_width"] = float(widths[0])
    return rules


def lef_facts(paths):
    """Macro names and site sizes (um) of the LEF files."""
    macros, sites = {}, {}
    for path in paths:
        text = path.read_text()
        for name in re.findall(r"^\s*MACRO\s+(\S+)", text, re.M):
            macros[name] = path
        for name, width, height in re.findall(r"^\s*SITE\s+(\S+)\s*\n(?:.*\n)*?\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M):
            sites.setdefault(name, (float(width), float(height)))
    return macros, sites


def def_facts(path):
    """What the check after reading needs from the DEF: design, units, die, masters, rows and via uses."""
    facts = {"masters": collections.Counter(), "rows": [], "vias": collections.Counter()}
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "PINS", "FILLS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] == "DESIGN":
                    facts["design"] = words[1]
                elif words[0] == "UNITS":
                    facts["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    facts["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    facts["rows"].append(words)
                continue
            if section == "COMPONENTS" and words[0] == "-":
                facts["masters"][words[2]] += 1
            elif section in ("NETS", "SPECIALNETS"):
                # a via is the name after a routing point, whether a LEF defines it or not
                for at in range(1, len(words)):
                    if words[at - 1] != ")":
                        continue
                    if words[at] == "MASK":
                        at += 2
                    if at >= len(words) or words[at] in ROUTING_WORDS:
                        continue
                    count = 1
                    if at + 4 < len(words) and words[at + 1] == "DO" and words[at + 3] == "BY":
                        count = int(words[at + 2]) * int(words[at + 4])
                    facts["vias"][words[at]] += count
    for key in ("design", "units", "die"):
        if key not in facts:
            raise StageError(f"{path} has no {key.upper()} statement")
    return facts


def row_boxes(rows, sites, units, dbu):
    """The rows as boxes in the layout's units."""
    boxes = []
    for words in rows:
        site = words[2]
        if site not in sites:
            raise StageError(f"row {words[1]} stands on site {site}, which no LEF defines")
        x, y, step_x, step_y = (int(words[at]) / units for at in (3, 4, 11, 12))
        count_x, count_y = int(words[7]), int(words[9])
        width, height = sites[site]
        box = db.DBox(x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)
        boxes.append(box.to_itype(dbu))
    return boxes


def sources(masters):
    """LEF and GDS files for the masters in the DEF. Every master must have a layout to merge."""
    lefs = [PLATFORM / "lef/sg13g2_tech.lef"] + [lef for lef, _ in LIBRARIES]
    gdss = [gds for _, gds in LIBRARIES]
    macros, _ = lef_facts(lefs[1:])
    for master in sorted(masters):
        if master not in macros and (SRAM / "lef" / f"{master}.lef").exists():
            lefs.append(SRAM / "lef" / f"{master}.lef")
            gdss.append(SRAM / "gds" / f"{master}.gds")
    layouts, drawn, pads = [], {}, set()
    for gds in gdss:
        if not gds.exists():
            raise StageError(f"the kit has no layout file {gds}")
        layout = db.Layout()
        layout.read(str(gds))
        layouts.append(layout)
        for cell in layout.each_cell():
            drawn.setdefault(cell.name, gds)
            if gds.stem in ("sg13g2_io", "bondpad_70x70") and cell.name in masters:
                pads.add(cell.name)
    missing = sorted(master for master in masters if master not in drawn)
    if missing:
        raise StageError(f"no GDS holds a layout of {len(missing)} masters of the DEF: {', '.join(missing[:10])}")
    return lefs, layouts, pads


def read_def(path, lefs, layouts):
    technology = db.Technology()
    technology.load(str(PLATFORM / "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # absolute paths, so that the reader never looks for LEFs next to the DEF
    config.map_file = str(PLATFORM / Path(config.map_file).name)
    config.lef_files = [str(lef) for lef in lefs]
    config.read_lef_with_def = False
    # cells come from the GDS files alone; a master without one stays empty and fails below
    config.macro_resolution_mode = 2
    config.macro_layouts = layouts
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(str(path), options)
    return layout


def check_merge(layout, top, facts):
    empty = sorted({re.sub(r"\$\d+$", "", cell.name) for cell in map(layout.cell, [top.cell_index(), *top.called_cells()])
                    if cell.bbox().empty()} - EMPTY_IN_KIT)
    if empty:
        raise StageError(f"{len(empty)} cells have no layout after the merge: {', '.join(empty[:10])}")

    placed = collections.Counter()
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            placed[instance.cell.name] += instance.size()
    lost = []
    for via, count in sorted(facts["vias"].items()):
        cell = layout.cell(f"VIA_{via}")
        found = placed[f"VIA_{via}"] if cell is not None and not cell.bbox().empty() else 0
        if found != count:
            lost.append(f"{via} ({found} of {count})")
    if lost:
        raise StageError(f"vias of the DEF are missing from the layout, as when the technology LEF was not read: {', '.join(lost[:10])}")
    return sum(facts["vias"].values())


def seal_ring(layout, top, die, work):
    """The kit's seal ring, generated for the die's size and placed over its outline."""
    output = work / "sealring.gds"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KLAYOUT_TECH), KLAYOUT_HOME=str(work / "klayout"))
    width, height = die.width() * layout.dbu, die.height() * layout.dbu
    # the PCell draws its w along y and its l along x, so the die's height goes in as the width
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(KLAYOUT_TECH / "tech/scripts/sealring.py"),
               "-rd", f"width={height:.3f}", "-rd", f"height={width:.3f}", "-rd", f"output={output}"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=300)
    (work / "sealring.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not output.exists():
        raise StageError(f"the kit's sealring.py failed (exit {result.returncode}); see {work / 'sealring.log'}")

    ring = db.Layout()
    ring.read(str(output))
    if not ring.has_cell("sealring"):
        raise StageError(f"{output} holds no cell sealring")
    outline = ring.cell("sealring").bbox()
    if outline != db.Box(0, 0, die.width(), die.height()):
        raise StageError(f"the seal ring's outline {outline} is not the die's {die}")
    cell = layout.create_cell("sealring")
    cell.copy_tree(ring.cell("sealring"))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(die.left, die.bottom)))
    return cell


def check_pads(layout, top, seal, pad_masters, rules):
    """Every pad cell inside the seal ring, bond pads at the kit's recommended distance from it."""
    ring = db.Region(seal.begin_shapes_rec(layout.layer(*EDGE_SEAL))).transformed(db.Trans(top.bbox().left, top.bbox().bottom))
    ring.merge()
    inside = ring.holes()
    if inside.count() != 1:
        raise StageError(f"the seal ring encloses {inside.count()} areas, not one")
    opening = inside.bbox()
    dbu = layout.dbu
    nearest = {}
    bond_pads = db.Region()
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_") or cell.name == "sealring":
            continue
        pad = cell.bbox(layout.layer(*BOND_PAD))
        if not pad.empty():
            box = pad.transformed(instance.cplx_trans)
            bond_pads.insert(box)
            kind = "bond pad"
        elif cell.name in pad_masters:
            box = instance.bbox()
            kind = "pad cell"
        else:
            continue
        distance = min(box.left - opening.left, box.bottom - opening.bottom, opening.right - box.right, opening.top - box.top) * dbu
        if kind not in nearest or distance < nearest[kind][0]:
            nearest[kind] = (distance, instance.cell.name, box.to_dtype(dbu))
    if "bond pad" not in nearest:
        raise StageError("the layout holds no bond pad")
    limits = {"bond pad": rules["Pad_dR"], "pad cell": rules["Seal_b"]}
    for kind, (distance, name, box) in sorted(nearest.items()):
        log(f"  nearest {kind} to the seal ring: {distance:.2f} um ({name} at {box}), limit {limits[kind]:.2f} um")
        if distance < limits[kind]:
            raise StageError(f"a {kind} ({name} at {box}) stands {distance:.2f} um from the seal ring, under {limits[kind]:.2f} um")
    return inside, bond_pads.merged()


def main():
    parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS with the cells' layouts, the seal ring and fill.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--until", choices=["merge", "seal", "fill"], default="fill",
                        help="last step to run; only a run through fill writes the GDS")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    if arguments.until == "fill":
        arguments.out.unlink(missing_ok=True)
    start = time.time()

    try:
        facts = def_facts(arguments.def_file)
        log(f"read {arguments.def_file}: {sum(facts['masters'].values())} components of {len(facts['masters'])} masters, "
            f"{sum(facts['vias'].values())} vias, {time.time() - start:.0f} s")

        # merge
        lefs, layouts, pad_masters = sources(facts["masters"])
        layout = read_def(arguments.def_file, lefs, layouts)
        if not layout.has_cell(facts["design"]):
            raise StageError(f"the DEF's design {facts['design']} was not read")
        top = layout.cell(facts["design"])
        vias = check_merge(layout, top, facts)
        log(f"merged {len(lefs)} LEF and {len(layouts)} GDS files, every cell drawn, {vias} vias placed, {time.time() - start:.0f} s")
        if arguments.until == "merge":
            return 0

        # seal ring
        rules = kit_rules()
        scale = facts["units"] * layout.dbu
        die = db.Box(*(round(value / scale) for value in facts["die"]))
        seal = seal_ring(layout, top, die, arguments.work)
        inside, bond_pads = check_pads(layout, top, seal, pad_masters, rules)
        log(f"seal ring placed over the die {die.to_dtype(layout.dbu)}, {time.time() - start:.0f} s")
        if arguments.until == "seal":
            return 0

        # fill
        _, sites = lef_facts(lefs[1:])
        rows = row_boxes(facts["rows"], sites, facts["units"], layout.dbu)
        areas = gds_fill.fill(layout, top, inside, bond_pads, rows, rules, arguments.threads, log)
        die_area = die.to_dtype(layout.dbu).area()
        log(f"filled, {time.time() - start:.0f} s")
        log("  layer      before   fill  (% of the die)")
        for name, (before, added) in areas.items():
            log(f"  {name:10} {100 * before / die_area:6.2f} {100 * added / die_area:6.2f}")

        # write through a temporary file, so that a failed run leaves no GDS behind
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        partial = arguments.out.with_suffix(".partial.gds")
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.write_context_info = False
        options.select_all_layers()
        options.clear_cells()
        options.add_cell(top.cell_index())
        layout.write(str(partial), options)
        partial.replace(arguments.out)
        log(f"wrote {arguments.out}, {time.time() - start:.0f} s")
    except StageError as error:
        log(f"ERROR: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
