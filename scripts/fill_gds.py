# GDS fill for the kit's density rules
#
# klayout -b -r scripts/fill_gds.py -rd input=IN.gds -rd output=OUT.gds -rd topcell=NAME [-rd blocks=FILLED.gds,...]
#   [-rd keepout=X1,Y1,X2,Y2] [-rd keepout_layers=metal|all] [-rd metals=Metal1,...,TopMetal1] [-rd tile=50]
#   [-rd abstract=BLOCK.lef] [-rd under=TOP.gds] [-rd threads=4] [-rd report=FILL.json]
#
# A hardened block's routing layers are filled only inside its abstract's obstructions (abstract=), since the level
# above routes over the rest of its outline: the fourth pass's top ran Metal2 to Metal5 wires over the lane's margins
# beside the lane's fill there (1,415 fill-to-metal markers). The flow's fill outside them is taken out too.
# A block whose TopMetal2 the level above covers with its straps (under=, the level above's GDS before fill) gets its
# TopMetal2 fill only under those straps, at every place where the level above uses it, 0.5 um inside their edges,
# in squares of at most 9.9 um 3.05 um apart: the straps then cover it wholly, and the block alone meets TopMetal2's
# density (TM2.c). With blocks=, the level above checks that every block's TopMetal2 fill lies under its TopMetal2.
#
# Fill goes into the top cell as plain shapes on the kit's filler datatype, so that the cells and wiring still match
# the database. Sign-off rejects Activ or GatPoly over any placed cell, filler cells included, so device fill only
# reaches the area that no cell covers. A hardened block takes no fill from the level above, so each block named in
# blocks= is first replaced by its own filled GDS.
import json
import sys
import time

import klayout.db as db

def fail(message):
    """Print the failure and end with status 1. Under klayout -r, sys.exit with a message ends with status 0 and
    prints nothing: until the fifth pass this script's failures could not stop a build. Each earlier run whose log
    ends with its 'wrote' line reached no failure."""
    print(message, flush=True)
    sys.exit(1)


# read the arguments from -rd or from the command line
arguments = dict(argument.split("=", 1) for argument in sys.argv[1:] if "=" in argument)
for name in ("input", "output", "topcell", "blocks", "keepout", "keepout_layers", "metals", "tile", "threads",
             "report", "abstract", "under"):
    if name in globals() and name not in arguments:
        arguments[name] = globals()[name]
for name in ("input", "output", "topcell"):
    if name not in arguments:
        fail(f"FAIL: missing argument {name}")
started = time.time()

# layers as (layer, datatype)
DRAWN, PIN, MASK, FILLER, NOFILL, SLIT = 0, 2, 20, 22, 23, 24
ACTIV, GATPOLY, CONT, PSD, TRANS, SALBLOCK, NWELL, NBULAY = 1, 5, 6, 14, 26, 28, 31, 32
NSD_BLOCK, PWELL_BLOCK, NO_METAL_FILLER = (7, 21), (46, 21), (160, 0)
PR_BOUNDARY, DIE_AREA = (189, 0), (189, 4)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
KEEPOUT_METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

# margins on the kit's figures, in um and in density
SPACE_MARGIN = 0.05
DENSITY_MARGIN = 0.03
EDGE_MARGIN = 1.0

# fill layers in the order they are filled
# Each fill shape is the free area inside one square of a grid, so its size is at most the square's and the grid's
# gap separates shapes of neighbouring squares. The squares stay under the largest fill width (AFil.a, GFil.a and
# MFil.a2 5 um, TM1Fil.a1 and TM2Fil.a1 10 um), and width is the least (AFil.a1, GFil.b, MFil.a1, TM1Fil.a,
# TM2Fil.a). Spacings are the kit's rules, named beside each value.
FILL_LAYERS = {
    "Activ": {
        "layer": ACTIV, "square": 4.4, "gap": 0.6, "width": 1.0, "space": 0.42,
        "minimum": (0.35, 0.25), "maximum": (0.55, 0.65), "measured": [(ACTIV, DRAWN), (ACTIV, MASK)],
        "avoid": {(ACTIV, DRAWN): 0.42,                   # AFil.c1
                  (ACTIV, FILLER): 0.42,                  # AFil.b
                  (CONT, DRAWN): 1.1,                     # AFil.c
                  (GATPOLY, DRAWN): 1.1,                  # AFil.c
                  (GATPOLY, FILLER): 1.1,                 # apart from GatPoly fill
                  (NWELL, DRAWN): 1.0,                    # AFil.d
                  (NBULAY, DRAWN): 1.0,                   # AFil.d
                  (TRANS, DRAWN): 1.0,                    # AFil.e
                  PWELL_BLOCK: 1.5,                       # AFil.i
                  (ACTIV, NOFILL): 0.0}},
    "GatPoly": {
        "layer": GATPOLY, "square": 4.0, "gap": 1.0, "width": 0.7, "space": 0.8,
        "minimum": (0.15, None), "maximum": (None, None), "measured": [(GATPOLY, DRAWN)],
        "avoid": {(ACTIV, DRAWN): 1.1,                    # GFil.d
                  (GATPOLY, DRAWN): 1.1,                  # GFil.d
                  (CONT, DRAWN): 1.1,                     # GFil.d
                  (PSD, DRAWN): 1.1,                      # GFil.d
                  NSD_BLOCK: 1.1,                         # GFil.d
                  (SALBLOCK, DRAWN): 1.1,                 # GFil.d
                  (NWELL, DRAWN): 1.1,                    # GFil.e
                  (NBULAY, DRAWN): 1.1,                   # GFil.e
                  (TRANS, DRAWN): 1.1,                    # GFil.f
                  (ACTIV, FILLER): 1.1,                   # apart from Activ fill
                  (GATPOLY, FILLER): 0.8,                 # GFil.c
                  (GATPOLY, NOFILL): 0.0}},
}
for name, number in METALS.items():
    top_metal = name.startswith("Top")
    space = 3.0 if top_metal else 0.42                    # TM1Fil.c, TM2Fil.c, TM1Fil.b, TM2Fil.b; MFil.c, MFil.b
    FILL_LAYERS[name] = {
        "layer": number, "square": 9.0 if top_metal else 4.4, "gap": 3.5 if top_metal else 0.6,
        "width": 5.0 if top_metal else 1.0, "space": space,
        "minimum": (0.25, None) if top_metal else (0.35, 0.25), "maximum": (0.70, None) if top_metal else (0.60, 0.75),
        "measured": [(number, DRAWN)],
        "avoid": {(number, DRAWN): space, (number, PIN): space, (number, FILLER): space, (number, SLIT): space,
                  (TRANS, DRAWN): 4.9 if top_metal else 1.0,   # TM1Fil.d, TM2Fil.d; MFil.d
                  (number, NOFILL): 0.0, NO_METAL_FILLER: 0.0}}
# every fill pitch (5 and 12.5 um) divides this
PITCH_GRID = 25.0
# inside a block's abstract obstructions by this much (um): the level above's wires stand at the obstructions' edge
ABSTRACT_CLEARANCE = 1.0
# TopMetal2 fill under the level above's straps: inset from their edges, largest square (TM2Fil.a1 10 um), gap
# (TM2Fil.b 3 um) and least width (TM2Fil.a 5 um), with margins
UNDER_INSET, UNDER_SQUARE, UNDER_GAP, UNDER_WIDTH = 0.5, 9.9, 3.05, 5.05


def box_list(text):
    """Boxes in um from 'x1,y1,x2,y2;...'."""
    boxes = []
    for part in filter(None, text.split(";")):
        x1, y1, x2, y2 = (float(value) for value in part.split(","))
        boxes.append(db.DBox(x1, y1, x2, y2))
    return boxes


def find(spec):
    """The layer index of (layer, datatype), or None when the layout has no such layer."""
    return layout.find_layer(*spec)


def to_dbu(value):
    return int(round(value / layout.dbu))


class TileValues(db.TileOutputReceiver):
    """The value that each tile gives, by tile index."""

    def __init__(self):
        self.values = {}

    def put(self, column, row, tile, value, dbu, clip):
        self.values[(column, row)] = value


# read the layout and find the top cell
layout = db.Layout()
layout.read(arguments["input"])
top = layout.cell(arguments["topcell"])
if top is None:
    fail(f"FAIL: no cell {arguments['topcell']} in {arguments['input']}")

# replace each hardened block by its filled layout
for path in filter(None, arguments.get("blocks", "").split(",")):
    block = db.Layout()
    block.read(path)
    names = [cell.name for cell in block.top_cells()]
    if len(names) != 1 or layout.cell(names[0]) is None:
        fail(f"FAIL: {path} must have one top cell that {top.name} uses, found {names}")
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, options)
    print(f"replaced {names[0]} by {path}")

# every block's TopMetal2 fill must lie under this level's TopMetal2 wherever the block is placed under any
if arguments.get("blocks"):
    block_names = set()
    for path in filter(None, arguments["blocks"].split(",")):
        block = db.Layout()
        block.read(path)
        block_names.add(block.top_cell().name)
    index_drawn = layout.find_layer(METALS["TopMetal2"], DRAWN)
    index_fill = layout.find_layer(METALS["TopMetal2"], FILLER)
    covers = db.Region(top.begin_shapes_rec(index_drawn)) if index_drawn is not None else db.Region()
    covers.merge()
    for instance in top.each_inst():
        if instance.cell.name not in block_names or index_fill is None:
            continue
        fill = db.Region(instance.cell.begin_shapes_rec(index_fill)).transformed(instance.cplx_trans)
        if (covers & db.Region(instance.bbox())).is_empty():
            # a block under no TopMetal2 of this level keeps its own fill there
            print(f"{instance.cell.name} at {instance.dcplx_trans}: no TopMetal2 of this level over it")
            continue
        outside = fill - covers
        if not outside.is_empty():
            fail(f"FAIL: {outside.count()} pieces of {instance.cell.name}'s TopMetal2 fill at "
                     f"{instance.dcplx_trans} lie outside this level's TopMetal2, first at "
                     f"{outside.bbox().to_dtype(layout.dbu)}")
        if not fill.is_empty():
            print(f"{instance.cell.name} at {instance.dcplx_trans}: its {fill.count()} TopMetal2 fill shapes lie "
                  f"under this level's TopMetal2")

# find the area that the density deck measures and the die that fill stays in
# The deck divides by the prBoundary where the top cell has one, and otherwise by the layout's extent.
index = find(PR_BOUNDARY)
chip = top.bbox_per_layer(index) if index is not None and not top.shapes(index).is_empty() else top.bbox()
index = find(DIE_AREA)
die = top.bbox_per_layer(index) & chip if index is not None and not top.shapes(index).is_empty() else chip
usable = db.Region(die.enlarged(-to_dbu(EDGE_MARGIN), -to_dbu(EDGE_MARGIN)))
print(f"read {arguments['input']}: top cell {top.name}, die {die.to_dtype(layout.dbu)}, "
      f"density measured over {chip.to_dtype(layout.dbu)}")

# find the keep-out and the layers that it bars
keepout = db.Region()
for box in box_list(arguments.get("keepout", "")):
    keepout.insert(box.to_itype(layout.dbu))
# The plan reserves the keep-out's cells and Metal1 to Metal5 only, so by default the other fill layers may enter it.
barred = set(KEEPOUT_METALS)
keepout_layers = arguments.get("keepout_layers", "metal")
if keepout_layers == "all":
    barred |= {"Activ", "GatPoly", "TopMetal1", "TopMetal2"}
elif keepout_layers != "metal":
    fail("FAIL: keepout_layers must be metal or all")
where = keepout.bbox().to_dtype(layout.dbu) if not keepout.is_empty() else "none"
print(f"keep-out: {where}, barred to {sorted(barred)}")

# the margins outside the block's abstract obstructions, by metal layer
margins = {}
if arguments.get("abstract"):
    obstructions, layer_name, in_macro, in_obs = {}, None, False, False
    with open(arguments["abstract"]) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == top.name
            elif in_macro and words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                layer_name = words[1]
            elif in_obs and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                obstructions.setdefault(layer_name, db.Region()).insert(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
    if not obstructions:
        fail(f"FAIL: no obstructions of {top.name} in {arguments['abstract']}")
    for name, region in obstructions.items():
        if name in METALS:
            margins[name] = db.Region(die) - region.sized(-to_dbu(ABSTRACT_CLEARANCE))
            print(f"{name}: fill only inside the abstract's obstructions, {ABSTRACT_CLEARANCE} um in; "
                  f"{margins[name].area() * layout.dbu ** 2:.0f} um2 of margin")

# remove the flow's metal fill from the keep-out and the margins, in the top cell or in the cell that the DEF reader
# made for it
removed = 0
removed_margins = 0
for name in METALS:
    index = find((METALS[name], FILLER))
    area = db.Region()
    if name in KEEPOUT_METALS:
        area += keepout
    if name in margins:
        area += margins[name]
    if index is None or area.is_empty():
        continue
    doomed = []
    shapes = db.RecursiveShapeIterator(layout, top, index, area.bbox(), False)
    while not shapes.at_end():
        owner = layout.cell(shapes.cell_index())
        placed = db.Region(shapes.shape().polygon.transformed(shapes.trans()))
        if (owner.cell_index() == top.cell_index() or owner.name.endswith("_DEF_FILL")) and \
                not (placed & area).is_empty():
            doomed.append((owner, shapes.shape()))
            if name in KEEPOUT_METALS and not (placed & keepout).is_empty():
                removed += 1
            else:
                removed_margins += 1
        shapes.next()
    for owner, shape in doomed:
        owner.shapes(index).erase(shape)
print(f"removed {removed} flow fill shapes of Metal1 to Metal5 from the keep-out")
if margins:
    print(f"removed {removed_margins} flow fill shapes from the margins outside the abstract's obstructions")

# find every instance whose cell has an outline or device layers, since no device fill may lie over a cell
device_layers = [index for index in (find((ACTIV, DRAWN)), find((GATPOLY, DRAWN)), find(DIE_AREA), find(PR_BOUNDARY))
                 if index is not None]
outlined = set()
for cell in layout.each_cell():
    if any(not cell.bbox_per_layer(index).empty() for index in device_layers):
        outlined.add(cell.cell_index())
cell_outlines = db.Region()
large_cells = {}
for instance in top.each_inst():
    if instance.cell_index in outlined:
        cell_outlines.insert(instance.bbox())
        if instance.bbox().area() * layout.dbu ** 2 > 10000:
            large_cells.setdefault(instance.cell_index, []).append(instance.bbox())
# The outlines stay unmerged: a tile then reads only the few boxes that touch it.
print(f"{cell_outlines.count()} placed cells from {len(outlined)} cells with devices, "
      f"{sum(len(boxes) for boxes in large_cells.values())} macros or blocks")

# find the macros that use each metal layer, whose inside stays free of added metal
macro_areas = {}
for name, number in METALS.items():
    macro_areas[name] = db.Region()
    for spec in ((number, DRAWN), (number, PIN)):
        index = find(spec)
        if index is None:
            continue
        for cell_index, boxes in large_cells.items():
            if not layout.cell(cell_index).bbox_per_layer(index).empty():
                for box in boxes:
                    macro_areas[name].insert(box)
    macro_areas[name].merge()

# lay out the tiles from the measured area's lower-left corner
# A tile is a whole number of every fill grid's pitch wide, so that no grid square crosses a tile's edge.
threads = int(arguments.get("threads", 4))
tile_size = max(PITCH_GRID, round(float(arguments.get("tile", 50)) / PITCH_GRID) * PITCH_GRID)
columns = int(-(-chip.width() * layout.dbu // tile_size))
rows = int(-(-chip.height() * layout.dbu // tile_size))
print(f"{columns} x {rows} tiles of {tile_size:g} um, {threads} threads")


def tile_box(column, row):
    return db.Box(chip.left + to_dbu(column * tile_size), chip.bottom + to_dbu(row * tile_size),
                  chip.left + to_dbu((column + 1) * tile_size), chip.bottom + to_dbu((row + 1) * tile_size)) & chip


def window_starts(low, high):
    """The deck's 800 um windows along one axis: a step of 400 from the low edge, and one flush with the high edge."""
    size, step = 800.0 / layout.dbu, 400.0 / layout.dbu
    count = max(1 + int((high - low - size) // step), 1)
    starts = [low + number * step for number in range(count)]
    if high - low > size + (count - 1) * step:
        starts.append(high - size)
    return [(start, min(start + size, high)) for start in starts]


# group the tiles into the deck's windows, each tile by its centre
windows = []
for x1, x2 in window_starts(chip.left, chip.right):
    for y1, y2 in window_starts(chip.bottom, chip.top):
        keys = [(column, row) for column in range(columns) for row in range(rows)
                if x1 <= tile_box(column, row).center().x <= x2 and y1 <= tile_box(column, row).center().y <= y2]
        windows.append(((x1 * layout.dbu, y1 * layout.dbu, x2 * layout.dbu, y2 * layout.dbu), keys))
tile_area = {(column, row): tile_box(column, row).area() for column in range(columns) for row in range(rows)}
print(f"{len(windows)} density windows of 800 um")

# order a 4 x 4 block of squares so that any fraction of it is spread evenly
DITHER = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]


def tiling(border):
    """A tiling processor on the tiles above."""
    processor = db.TilingProcessor()
    processor.frame = chip.to_dtype(layout.dbu)
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(tile_size, tile_size)
    processor.tile_origin(chip.left * layout.dbu, chip.bottom * layout.dbu)
    processor.tiles(columns, rows)
    processor.tile_border(border, border)
    return processor


def present_areas(rules):
    """Each tile's area of the layer as the density deck adds it up: drawn and filler shapes, less slits."""
    processor = tiling(0.0)
    number = rules["layer"]
    measured = []
    for spec in rules["measured"] + [(number, FILLER)]:
        index = find(spec)
        if index is not None:
            processor.input(f"measured{len(measured)}", layout, top.cell_index(), index)
            measured.append(f"measured{len(measured)}")
    processor.input("nothing", db.Region())
    present = "(" + " + ".join(measured) + ")" if measured else "nothing"
    slit = find((number, SLIT))
    if slit is not None:
        processor.input("slit", layout, top.cell_index(), slit)
        present = f"({present} - slit)"
    areas = TileValues()
    processor.output("areas", areas)
    processor.queue(f"_output(areas, (_tile & {present}).area)")
    processor.execute(f"density of {number}")
    return areas.values


def candidates(name, rules):
    """The fill shapes that fit on one layer, and each tile's area of them and count of shapes dropped."""
    processor = tiling(max(rules["avoid"].values()) + SPACE_MARGIN + 1.0)

    # blocked area: macros, cells and the keep-out, and every neighbour near the rest grown by its spacing
    blocked = []
    for at, (spec, space) in enumerate(rules["avoid"].items()):
        index = find(spec)
        if index is None:
            continue
        processor.input(f"avoid{at}", layout, top.cell_index(), index)
        grow = to_dbu(space + SPACE_MARGIN) if space > 0 else 0
        blocked.append(f"avoid{at}.interacting(near).sized({grow})" if grow else f"avoid{at}")
    fixed = db.Region()
    if name in ("Activ", "GatPoly"):
        fixed += cell_outlines
    else:
        fixed += macro_areas[name]
    if name in barred:
        fixed += keepout
    if name in margins:
        fixed += margins[name]
    processor.input("fixed", fixed)
    processor.input("nothing", db.Region())
    blocked = blocked or ["nothing"]

    # one grid square for each fill shape, on the pitch from the tiles' corner
    pitch = rules["square"] + rules["gap"]
    half_gap = to_dbu(rules["gap"] / 2)
    squares = db.Region()
    for column in range(int(chip.width() * layout.dbu // pitch) + 1):
        for row in range(int(chip.height() * layout.dbu // pitch) + 1):
            x, y = chip.left + to_dbu(column * pitch), chip.bottom + to_dbu(row * pitch)
            square = db.Box(x, y, x + to_dbu(pitch), y + to_dbu(pitch))
            squares.insert(square.enlarged(-half_gap, -half_gap))
    processor.input("squares", squares)
    processor.input("usable", usable)

    # The free part of each square is opened to the least width, snapped to the kit's 5 nm grid and checked. A shape
    # that a narrow neck or a diagonal corner would still leave too thin or too close is dropped.
    processor.var("reach", to_dbu(max(rules["avoid"].values()) + SPACE_MARGIN))
    processor.var("opening", to_dbu(rules["width"] / 2))
    processor.var("width", to_dbu(rules["width"]) + 10)
    processor.var("space", to_dbu(rules["space"] + SPACE_MARGIN))
    processor.var("grid", to_dbu(0.005))
    fill_shapes, areas = db.Region(), TileValues()
    processor.output("fill_shapes", fill_shapes)
    processor.output("areas", areas)
    processor.queue(f"""
        var free = (_tile & usable) - fixed;
        var near = free.sized(reach);
        free = free - ({" + ".join(blocked)});
        var shapes = (free & squares).sized(-opening).sized(opening).snapped(grid, grid);
        var faults = shapes.width_check(width).polygons(1) + shapes.space_check(space).polygons(1);
        shapes = shapes.not_interacting(faults);
        _output(fill_shapes, shapes);
        _output(areas, [shapes.area, faults.count]);
    """)
    processor.execute(f"fill candidates on {name}")
    return areas.values, fill_shapes


def densities(present, added):
    """[global density, lowest window density, highest window density], and each window's (density, box)."""
    total = sum(present.values()) + sum(added.values())
    results = [total / chip.area()]
    ratios = [(sum(present[key] + added[key] for key in keys) / sum(tile_area[key] for key in keys), box)
              for box, keys in windows if keys]
    results += [min(ratios)[0], max(ratios)[0]] if ratios else [None, None]
    return results, ratios


def targets(rules):
    """The global and window densities that fill aims at: the kit's minimum and a margin."""
    return [value + DENSITY_MARGIN if value is not None else None for value in rules["minimum"]]


def below_target(rules, present):
    """Whether the layer is under its target over the die or in any window."""
    low_global, low_window = targets(rules)
    density, ratios = densities(present, {key: 0 for key in present})
    return density[0] < low_global or (low_window is not None and any(ratio < low_window for ratio, _ in ratios))


def fractions(rules, present, possible):
    """The share of the possible fill that each tile takes: evenly to the global target, more in short windows."""
    low_global, low_window = targets(rules)
    need = low_global * chip.area() - sum(present.values())
    available = sum(possible.values())
    share = {key: min(1.0, max(0.0, need / available)) if available else 0.0 for key in present}
    if low_window is not None:
        for box, keys in windows:
            window_area = sum(tile_area[key] for key in keys)
            have = sum(present[key] + share[key] * possible[key] for key in keys)
            if keys and have < low_window * window_area:
                short = low_window * window_area - sum(present[key] for key in keys)
                window_possible = sum(possible[key] for key in keys)
                raised = min(1.0, short / window_possible) if window_possible else 1.0
                for key in keys:
                    share[key] = max(share[key], raised)
    return share


def under_candidates(rules):
    """TopMetal2 fill under the level above's straps: each tile's area of it, and the shapes."""
    above = db.Layout()
    above.read(arguments["under"])
    above_tops = above.top_cells()
    if len(above_tops) != 1:
        fail(f"FAIL: {arguments['under']} must have one top cell, found {[cell.name for cell in above_tops]}")
    above_top = above_tops[0]
    index = above.find_layer(rules["layer"], DRAWN)
    if index is None:
        fail(f"FAIL: {arguments['under']} has no TopMetal2")
    straps = db.Region(above_top.begin_shapes_rec(index))
    straps.merge()
    scale = above.dbu / layout.dbu
    allowed, places = db.Region(chip), 0
    outline = db.Box(0, 0, to_dbu(chip.width() * layout.dbu), to_dbu(chip.height() * layout.dbu))
    for instance in above_top.each_inst():
        if instance.cell.name != top.name:
            continue
        if instance.is_regular_array():
            fail(f"FAIL: {top.name} is placed as an array in {arguments['under']}")
        local = (straps & db.Region(instance.bbox())).transformed(instance.cplx_trans.inverted())
        allowed &= local.transformed(db.ICplxTrans(scale)) if scale != 1 else local
        places += 1
    if places == 0:
        fail(f"FAIL: {arguments['under']} does not place {top.name}")
    allowed = allowed.sized(-to_dbu(UNDER_INSET))
    # keep the block's own TopMetal2 and the rest of the layer's neighbours at their spacing
    for spec, space in rules["avoid"].items():
        index = find(spec)
        if index is not None:
            allowed -= db.Region(top.begin_shapes_rec(index)).sized(to_dbu(space + SPACE_MARGIN) if space else 0)
    allowed.merge()
    print(f"TopMetal2 under the straps of {places} places in {arguments['under']}: "
          f"{100 * allowed.area() / chip.area():.2f}% of the block, {UNDER_INSET} um inside their edges")
    # cut each piece of the allowed area into squares; a side that another piece continues gets half a gap
    square, gap, least = to_dbu(UNDER_SQUARE), to_dbu(UNDER_GAP), to_dbu(UNDER_WIDTH)
    grid = to_dbu(0.005)
    shapes = db.Region()
    for polygon in allowed.each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = piece.bbox()
            sides = []
            for probe in (db.Box(box.left - 1, box.bottom, box.left, box.top),
                          db.Box(box.right, box.bottom, box.right + 1, box.top),
                          db.Box(box.left, box.bottom - 1, box.right, box.bottom),
                          db.Box(box.left, box.top, box.right, box.top + 1)):
                sides.append(gap // 2 if not (allowed & db.Region(probe)).is_empty() else 0)
            x1, x2 = box.left + sides[0], box.right - sides[1]
            y1, y2 = box.bottom + sides[2], box.top - sides[3]

            def spans(low, high):
                count = max(1, -(-(high - low + gap) // (square + gap)))
                size = ((high - low - (count - 1) * gap) // count) // grid * grid
                return [(low + number * (size + gap), low + number * (size + gap) + size) for number in range(count)] \
                    if size >= least else []
            for sx1, sx2 in spans(x1, x2):
                for sy1, sy2 in spans(y1, y2):
                    shapes.insert(db.Box(sx1, sy1, sx2, sy2))
    faults = shapes.space_check(gap - 10).polygons(1) + shapes.width_check(least).polygons(1)
    if not faults.is_empty():
        fail(f"FAIL: {faults.count()} TopMetal2 fill squares under the straps break their width or spacing")
    areas = {}
    for polygon in shapes.each():
        centre = polygon.bbox().center() - chip.p1
        key = (int(centre.x * layout.dbu // tile_size), int(centre.y * layout.dbu // tile_size))
        areas[key] = areas.get(key, 0) + polygon.area()
    return {key: [areas.get(key, 0), 0] for key in tile_area}, shapes


# fill each layer in turn
summary_layers = {}
missed_layers = []
for name, rules in FILL_LAYERS.items():
    if name in METALS and "metals" in arguments and name not in arguments["metals"].split(","):
        continue
    layer_started = time.time()
    present = present_areas(rules)
    before, _ = densities(present, {key: 0 for key in present})
    possible_shapes, possible, dropped = db.Region(), {key: 0 for key in present}, 0
    share = {key: 0.0 for key in present}
    if name == "TopMetal2" and arguments.get("under"):
        tile_values, possible_shapes = under_candidates(rules)
        possible = {key: value[0] for key, value in tile_values.items()}
        share = fractions(rules, present, possible)
    elif below_target(rules, present):
        tile_values, possible_shapes = candidates(name, rules)
        possible = {key: value[0] for key, value in tile_values.items()}
        dropped = sum(value[1] for value in tile_values.values())
        share = fractions(rules, present, possible)

    # keep the squares of each tile in the dither's order until the tile has its share
    # The order only ranks the squares that are free, so a pattern that a block's own fill has left is still used.
    pitch = to_dbu(rules["square"] + rules["gap"])
    by_tile = {}
    for polygon in possible_shapes.each():
        centre = polygon.bbox().center()
        offset = centre - chip.p1
        column, row = offset.x // pitch, offset.y // pitch
        key = (int(offset.x * layout.dbu // tile_size), int(offset.y * layout.dbu // tile_size))
        corner = polygon.bbox().p1
        by_tile.setdefault(key, []).append((DITHER[column % 4][row % 4], column, row, corner.x, corner.y, polygon))
    kept = db.Region()
    added = {key: 0 for key in present}
    for key, shapes in sorted(by_tile.items()):
        wanted = share.get(key, 0.0) * possible.get(key, 0)
        for *order, polygon in sorted(shapes, key=lambda entry: entry[:5]):
            if added[key] >= wanted:
                break
            kept.insert(polygon)
            added[key] += polygon.area()
    top.shapes(layout.layer(rules["layer"], FILLER)).insert(kept)
    after, ratios = densities(present, added)

    # report the layer against the kit's limits
    low_global, low_window = rules["minimum"]
    high_global, high_window = rules["maximum"]
    problems = []
    if after[0] < low_global:
        problems.append(f"global {100 * after[0]:.2f}% under {100 * low_global:.0f}%")
    if high_global is not None and after[0] > high_global:
        problems.append(f"global {100 * after[0]:.2f}% over {100 * high_global:.0f}%")
    if low_window is not None:
        problems += [f"window at {box[0]:.0f},{box[1]:.0f} {100 * ratio:.2f}% under {100 * low_window:.0f}%"
                     for ratio, box in ratios if ratio < low_window]
    if high_window is not None:
        problems += [f"window at {box[0]:.0f},{box[1]:.0f} {100 * ratio:.2f}% over {100 * high_window:.0f}%"
                     for ratio, box in ratios if ratio > high_window]
    window_text = f", windows {100 * after[1]:.2f}% to {100 * after[2]:.2f}%" if after[1] is not None else ""
    print(f"{name}: {100 * before[0]:.2f}% before fill, {100 * after[0]:.2f}% after{window_text}; "
          f"added {kept.count()} of {possible_shapes.count()} possible shapes ({dropped} dropped by the width and "
          f"space checks) in {time.time() - layer_started:.0f} s")
    for problem in problems:
        print(f"{name} misses the kit's limit: {problem}")
    if problems:
        missed_layers.append(name)
    summary_layers[name] = {
        "before_pct": round(100 * before[0], 3), "after_pct": round(100 * after[0], 3),
        "lowest_window_pct": round(100 * after[1], 3) if after[1] is not None else None,
        "highest_window_pct": round(100 * after[2], 3) if after[2] is not None else None,
        "shapes": kept.count(), "area_um2": round(kept.area() * layout.dbu ** 2, 1), "problems": problems}

# check that no added shape lies in the keep-out on a barred layer
for name in barred:
    number = {"Activ": ACTIV, "GatPoly": GATPOLY}.get(name, METALS.get(name))
    index = find((number, FILLER))
    if index is not None and not keepout.is_empty():
        inside = db.Region(top.shapes(index)) & keepout
        if not inside.is_empty():
            fail(f"FAIL: {inside.count()} fill shapes of {name} lie in the keep-out")

# check that no added shape lies in a margin outside the abstract's obstructions
for name, margin in margins.items():
    index = find((METALS[name], FILLER))
    if index is not None:
        inside = db.Region(top.shapes(index)) & margin
        if not inside.is_empty():
            fail(f"FAIL: {inside.count()} fill shapes of {name} lie outside the abstract's obstructions")

# write the layout and the summary
# without the writer's timestamps, so that the same fill gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(arguments["output"], save_options)
summary = {"generator": "scripts/fill_gds.py", "input": arguments["input"], "output": arguments["output"],
           "top": top.name, "removed_from_keepout": removed, "removed_from_margins": removed_margins,
           "layers": summary_layers, "missed": missed_layers,
           "seconds": round(time.time() - started, 1)}
if "report" in arguments:
    with open(arguments["report"], "w") as report:
        json.dump(summary, report, indent=2)
print(f"wrote {arguments['output']} after {time.time() - started:.0f} s")
