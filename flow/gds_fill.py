import math

import klayout.db as db

TILE_UM = 200.0
BORDER_UM = 15.0

FILLER, NOFILL, SLIT = 22, 23, 24
ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, TRANS, SALBLOCK, NWELL, NBULAY, PWELL_BLOCK, NO_METAL_FILLER = (
    (1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21), (160, 0))
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
# the memories' LEFs block these layers over the whole macro
MACRO_BLOCKED = ("Metal1", "Metal2", "Metal3", "Metal4")

# metal fill aims at this share of each tile on Metal1 to Metal5 and of the die on the top metals, where it covers
# between these shares of the free area; this keeps the global density inside the kit's 35 to 60% and an 800 um window
# under its 75%
METAL_TARGET = 0.5
METAL_COVER = (0.2, 0.6)
TOP_METAL_SHAPES = [(5.0, 10.0), (5.0, 5.0)]
VERTICAL = ("TopMetal1",)
# thinning order of Metal1 to Metal5 pieces within each 4 x 4 block of cut cells (an ordered dither), so that a tile
# that needs only part of its pieces keeps them evenly spread
THINNING = ((0, 8, 2, 10), (12, 4, 14, 6), (3, 11, 1, 9), (15, 7, 13, 5))
FRONT_END_SMALL = (2.0, 1.0)


def um(value):
    return round(value * 1000)


def keep(value):
    """A keep-out distance in database units, 10 nm over the rule, which slanted edges round below."""
    return um(value + 0.01)


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def free_areas(layout, top, scripts, threads):
    """For each script, the part of its candidate area that its keep-outs leave, and the area of its layer before fill."""
    processor = db.TilingProcessor()
    processor.frame = top.dbbox()
    processor.dbu = layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_border(BORDER_UM, BORDER_UM)
    processor.threads = threads
    free, before = {}, {}
    for name, script in scripts.items():
        # only shapes near the candidate area are read, which keeps the memories' dense layers out of the front-end scripts
        near = script["candidate"].sized(um(BORDER_UM))
        processor.input(f"{name}_candidate", script["candidate"])
        for key, layer in script["inputs"].items():
            processor.input(f"{name}_{key}", db.RecursiveShapeIterator(layout, top, layout.layer(*layer), near, False))
        free[name] = db.Region()
        processor.output(f"{name}_free", free[name])
        blocked = " + ".join(script["blocked"]).format(**{key: f"{name}_{key}" for key in script["inputs"]})
        processor.queue(f"_output({name}_free, (_tile & {name}_candidate) - ({blocked}))")

        number = script["layer"][0]
        processor.input(f"{name}_drawn_shapes", layout, top.cell_index(), layout.layer(number, 0))
        processor.input(f"{name}_filler_shapes", layout, top.cell_index(), layout.layer(number, FILLER))
        before[name] = Total()
        processor.output(f"{name}_before", before[name])
        processor.queue(f"_output({name}_before, (_tile & ({name}_drawn_shapes + {name}_filler_shapes)).area)")
    processor.execute("fill areas")
    return free, {name: total.value for name, total in before.items()}


def fill_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(db.Box(0, 0, width, height))
    return cell


def place(top, region, cell, step, origin, margin=0, shifts=1):
    """Fill region with cell on a grid of pitch step from origin, then, for shifts over 1, on grids moved by fractions
    of the step in what is left. Returns the part of region that stays free, margin away from the fill."""
    for shift_x in range(shifts):
        for shift_y in range(shifts):
            # moves stay on the 10 nm grid, which keeps every fill shape on the kit's 5 nm manufacturing grid
            move = db.Vector(step[0] * shift_x // shifts // 10 * 10, step[1] * shift_y // shifts // 10 * 10)
            # polygons that take no copy at all come back apart from the rest, and would otherwise be lost to the
            # smaller shapes
            remaining, untouched = db.Region(), db.Region()
            top.fill_region(region, cell.cell_index(), cell.bbox(), db.Vector(step[0], 0), db.Vector(0, step[1]), origin + move,
                            remaining, db.Vector(margin, margin), untouched, db.Box())
            region = remaining + untouched
    return region


def area(cells):
    """The area of every placed copy of the cells."""
    return sum(cell.bbox().area() * parent.inst().size() for cell in cells for parent in cell.each_parent_inst())


def placed(layout, top, layer):
    return db.Region(top.begin_shapes_rec(layout.layer(layer[0], FILLER)))


def front_end_scripts(rules, candidate, pad_clearance):
    def band(name, distance):
        return f"({{{name}}}.sized({keep(distance)}) - {{{name}}}.sized({-keep(distance)}))"

    activ = {
        "name": "Activ",
        "layer": ACTIV,
        "candidate": candidate - pad_clearance,
        "inputs": {"activ": ACTIV, "poly": GATPOLY, "cont": CONT, "nwell": NWELL, "nbulay": NBULAY, "trans": TRANS,
                   "pwell_block": PWELL_BLOCK, "activ_fill": (1, FILLER), "activ_nofill": (1, NOFILL)},
        "blocked": [f"{{activ}}.sized({keep(rules['AFil_c1'])})", f"({{poly}} + {{cont}}).sized({keep(rules['AFil_c'])})",
                    band("nwell", rules["AFil_d"]), band("nbulay", rules["AFil_d"]), f"{{trans}}.sized({keep(rules['AFil_e'])})",
                    f"{{pwell_block}}.sized({keep(rules['AFil_i'])})", f"{{activ_fill}}.sized({keep(rules['AFil_b'])})", "{activ_nofill}"],
    }
    poly = {
        "name": "GatPoly",
        "layer": GATPOLY,
        "candidate": candidate,
        "inputs": {"activ": ACTIV, "poly": GATPOLY, "cont": CONT, "psd": PSD, "nsd_block": NSD_BLOCK, "salblock": SALBLOCK,
                   "nwell": NWELL, "nbulay": NBULAY, "trans": TRANS, "poly_fill": (5, FILLER), "poly_nofill": (5, NOFILL)},
        "blocked": [f"({{activ}} + {{poly}} + {{cont}} + {{psd}} + {{nsd_block}} + {{salblock}}).sized({keep(rules['GFil_d'])})",
                    band("nwell", rules["GFil_e"]), band("nbulay", rules["GFil_e"]), f"{{trans}}.sized({keep(rules['GFil_f'])})",
                    f"{{poly_fill}}.sized({keep(rules['GFil_c'])})", "{poly_nofill}"],
    }
    return {"activ": activ, "poly": poly}


def metal_scripts(rules, zone, macros):
    scripts = {}
    for name, number in METALS.items():
        key = name.lower()
        if name.startswith("TopMetal"):
            prefix = name.replace("TopMetal", "TM")
            space, space_fill, space_trans = (rules[f"{prefix}Fil_{rule}"] for rule in "cbd")
        else:
            space, space_fill, space_trans = (rules[f"MFil_{rule}"] for rule in "cbd")
        inputs = {key: (number, 0), f"{key}_fill": (number, FILLER), f"{key}_nofill": (number, NOFILL), f"{key}_slit": (number, SLIT),
                  "trans": TRANS, "no_metal_filler": NO_METAL_FILLER}
        blocked = [f"{{{key}}}.sized({keep(space)})", f"{{{key}_fill}}.sized({keep(space_fill)})", f"{{{key}_nofill}}", f"{{{key}_slit}}",
                   f"{{trans}}.sized({keep(space_trans)})", "{no_metal_filler}"]
        candidate = zone - macros if name in MACRO_BLOCKED else zone
        scripts[key] = {"name": name, "layer": (number, 0), "candidate": candidate, "inputs": inputs, "blocked": blocked,
                        "space_fill": space_fill}
    return scripts


class Tiles(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        # the processor frees its regions after this call
        self.values[(ix, iy)] = value.dup() if isinstance(value, db.Region) else value


def fill_metal(layout, top, script, free, rules, threads):
    """Every part of the free area that is at least the minimum fill width wide, cut by lines one fill space wide into
    pieces no longer than the maximum fill width, and thinned where a tile would pass METAL_TARGET. Returns the
    pieces and the lowest and highest density of a tile before fill."""
    width, longest, space = um(rules["MFil_min_width"]), um(rules["MFil_a2"]), um(script["space_fill"])
    step = longest + space
    die = top.bbox()

    # tiles are a whole number of cut steps with a cut line centred on each tile edge, so that no piece crosses one
    cuts = db.Region()
    for x in range(die.left, die.right + step, step):
        cuts.insert(db.Box(x - space // 2, die.bottom - step, x - space // 2 + space, die.top + step))
    for y in range(die.bottom, die.top + step, step):
        cuts.insert(db.Box(die.left - step, y - space // 2, die.right + step, y - space // 2 + space))
    tile = step * max(1, round(um(TILE_UM) / step))

    processor = db.TilingProcessor()
    processor.frame = die.to_dtype(layout.dbu)
    processor.dbu = layout.dbu
    processor.tile_size(tile * layout.dbu, tile * layout.dbu)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.threads = threads
    number = script["layer"][0]
    processor.input("free", free)
    processor.input("cuts", cuts)
    processor.input("drawn", layout, top.cell_index(), layout.layer(number, 0))
    drawn, found = Tiles(), Tiles()
    processor.output("drawn_area", drawn)
    processor.output("found", found)
    # pieces with slanted edges (seal ring and pad corners) are dropped, which keeps every piece on the 5 nm grid;
    # the width and space checks drop pieces whose parts meet only at a corner
    processor.queue(f"""
        _output(drawn_area, (_tile & drawn).area);
        var pieces = ((free & _tile) - cuts).sized({-(width // 2)}).sized({width // 2}).rectilinear;
        var faults = pieces.width_check({width}).polygons(1) + pieces.space_check({space}).polygons(1);
        _output(found, pieces.not_interacting(faults));
    """)
    processor.execute(f"{script['name']} fill")

    pieces, densities = db.Region(), []
    for (ix, iy), region in found.values.items():
        box = db.Box(die.left + ix * tile, die.bottom + iy * tile, die.left + (ix + 1) * tile, die.bottom + (iy + 1) * tile) & die
        densities.append(drawn.values[(ix, iy)] / box.area())
        need = METAL_TARGET * box.area() - drawn.values[(ix, iy)]
        if need <= 0 or region.is_empty():
            continue
        share = need / region.area()
        if share >= 1:
            pieces += region
            continue
        keep = round(16 * share)
        for piece in region.each():
            corner = piece.bbox().p1 - die.p1
            if THINNING[corner.x // step % 4][corner.y // step % 4] < keep:
                pieces.insert(piece)
    return pieces, (min(densities), max(densities))


def pitch(size, cover, space):
    """The grid step that gives a shape of this size the cover wanted, on a 10 nm grid and at least space apart."""
    return max(size + space, math.ceil(size / math.sqrt(cover) / 10) * 10)


def fill(layout, top, inside, bond_pads, rows, rules, threads, log):
    """Fill inside the seal ring on every layer with a density rule. Returns (before, added) areas in um2 for each layer."""
    zone = inside.sized(-keep(rules["Seal_b"]))
    origin = db.Point(top.bbox().left, top.bbox().bottom)
    die_area = top.bbox().area()

    # front-end fill stays out of every cell with devices and out of the rows, which hold filler cells; GatPoly may
    # pass under a bond pad, but Activ keeps the kit's distance to the pad, so that no gate forms there
    cells, macros = db.Region(), db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_") or name == "sealring":
            continue
        cells.insert(instance.bbox())
        if name.startswith("RM_IHPSG13"):
            macros.insert(instance.bbox())
    for row in rows:
        cells.insert(row)
    cells = (cells - bond_pads).merged()
    macros.merge()

    front_end = front_end_scripts(rules, zone - cells, bond_pads.sized(keep(rules["Pad_d1R"])))
    metals = metal_scripts(rules, zone - bond_pads, macros)
    scripts = {**front_end, **metals}
    free, before = free_areas(layout, top, scripts, threads)

    # the grids need whole polygons; the metal pieces are cut in tiles and take the free area as the tiles left it
    for key in ("activ", "poly", "topmetal1", "topmetal2"):
        free[key].merge()

    # Activ and GatPoly squares in rows, two of Activ to one of GatPoly, since the cells leave Activ nearer its
    # minimum density; the two never cross
    square, gap = um(min(rules["AFil_a"], rules["GFil_a"])), um(max(rules["GFil_c"], rules["AFil_b"]))
    step = square + gap
    activ_cell = fill_cell(layout, f"{top.name}_fill_activ", (1, FILLER), square, square)
    poly_cell = fill_cell(layout, f"{top.name}_fill_poly", (5, FILLER), square, square)
    for row in (0, 1):
        place(top, free["activ"], activ_cell, (step, 3 * step), origin + db.Vector(0, row * step))
    activ_fill = placed(layout, top, ACTIV)
    place(top, free["poly"] - activ_fill.sized(gap), poly_cell, (step, 3 * step), origin + db.Vector(0, 2 * step))
    poly_fill = placed(layout, top, GATPOLY)

    # smaller squares where the rows left room
    size, space = (um(value) for value in FRONT_END_SMALL)
    activ_small = fill_cell(layout, f"{top.name}_fill_activ_small", (1, FILLER), size, size)
    place(top, free["activ"] - activ_fill.sized(max(space, keep(rules["AFil_b"]))) - poly_fill.sized(gap), activ_small,
          (size + space, size + space), origin, space, 2)
    activ_fill = placed(layout, top, ACTIV)
    poly_small = fill_cell(layout, f"{top.name}_fill_poly_small", (5, FILLER), size, size)
    place(top, free["poly"] - poly_fill.sized(max(space, keep(rules["GFil_c"]))) - activ_fill.sized(gap), poly_small,
          (size + space, size + space), origin, space, 2)
    added = {"activ": area([activ_cell, activ_small]), "poly": area([poly_cell, poly_small])}

    # Metal1 to Metal5 in pieces from each tile's own free area, the top metals on a grid whose cover brings the
    # layer to the target
    for key, script in metals.items():
        if not script["name"].startswith("TopMetal"):
            pieces, (low, high) = fill_metal(layout, top, script, free[key], rules, threads)
            cell = layout.create_cell(f"{top.name}_fill_{key}")
            cell.shapes(layout.layer(script["layer"][0], FILLER)).insert(pieces)
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
            added[key] = pieces.area()
            log(f"  {script['name']}: {pieces.count()} pieces, tiles at {100 * low:.0f} to {100 * high:.0f}% before fill")
            continue

        cover = (METAL_TARGET * die_area - before[key]) / max(free[key].area(), 1)
        cover = min(max(cover, METAL_COVER[0]), METAL_COVER[1])
        region, cells = free[key], []
        for level, (width, height) in enumerate(TOP_METAL_SHAPES):
            if script["name"] in VERTICAL:
                width, height = height, width
            width, height, space = um(width), um(height), um(script["space_fill"])
            grid = (pitch(width, cover, space), pitch(height, cover, space))
            cells.append(fill_cell(layout, f"{top.name}_fill_{key}_{level}", (script["layer"][0], FILLER), width, height))
            region = place(top, region, cells[-1], grid, origin, min(grid[0] - width, grid[1] - height), 1 if level == 0 else 2)
        added[key] = area(cells)
        log(f"  {script['name']}: fill covers {100 * cover:.0f}% of the free area")
    scale = layout.dbu ** 2
    return {scripts[key]["name"]: (before[key] * scale, added[key] * scale) for key in scripts}
