"""Seal ring merge and density fill of the chip GDS."""

import argparse
import math
import multiprocessing
import sys
import time

import klayout.db as db

# Fill patterns
# Sizes in um. A "grid" pass places a fill cell on a grid common to the
# whole die, its boxes given relative to the cell's lower left corner. A
# "pieces" pass cuts what is left into polygons of at least the minimum
# width, at most "size" across, which is what fits between routed wires.
#
# The Activ squares carry a GatPoly bar across their middle that ends 0.25 um
# beyond them (GFil.j asks for 0.18), as in the kit's own fill. The bar is
# 2 um wide, since GatPoly has little else to reach its 15 % (GFil.g).
ACTIV = [
    {"kind": "grid", "pitch": (5.0, 5.0),
     "shapes": [((1, 22), (0.25, 0.0, 3.85, 3.6)), ((5, 22), (0.0, 0.8, 4.1, 2.8))]},
]


# Metal squares of 3.5 um on a 5 um grid cover 49 % of an open area, which
# keeps a lightly routed layer under its 60 % global limit (Mn.k). Pieces
# are at least 1.02 um wide (MFil.a1), at most 4.5 um across (MFil.a2) and
# 0.5 um apart (MFil.b).
def metal(layer):
    return [
        {"kind": "grid", "pitch": (5.0, 5.0), "margin": 0.6, "shapes": [((layer, 22), (0.0, 0.0, 3.5, 3.5))]},
        {"kind": "pieces", "layer": (layer, 22), "width": 1.02, "size": 5.0, "space": 0.5},
    ]


def top_metal(layer):
    return [
        {"kind": "grid", "pitch": (8.1, 13.1), "shapes": [((layer, 22), (0.0, 0.0, 5.0, 10.0))]},
    ]


# Keep-outs: (layer, datatype, distance, kind). A "grow" keep-out is the
# shape sized by the distance, a "band" one the strip of that width on either
# side of its edge, so that fill may sit deep inside an NWell but never near
# its edge (AFil.d, GFil.e).
ACTIV_KEEPOUT = [
    (1, 0, 1.1, "grow"), (1, 20, 1.1, "grow"), (1, 22, 1.0, "grow"), (1, 23, 0.0, "grow"),
    (5, 0, 1.1, "grow"), (5, 22, 1.0, "grow"), (5, 23, 0.0, "grow"),
    (6, 0, 1.1, "grow"), (7, 21, 1.1, "grow"), (14, 0, 1.1, "grow"), (28, 0, 1.1, "grow"),
    (26, 0, 1.1, "grow"), (44, 0, 1.0, "grow"), (46, 21, 1.5, "grow"),
    (31, 0, 1.1, "band"), (32, 0, 1.1, "band"),
]


# Metal fill keeps 0.45 um from metal (MFil.c 0.42), TopMetal fill 3.1 um
# (TM1Fil.c 3.0), and both keep the TRANS spacing (MFil.d, TM1Fil.d).
def metal_keepout(layer, space, trans):
    return [
        (layer, 0, space, "grow"), (layer, 2, space, "grow"), (layer, 20, space, "grow"),
        (layer, 22, space, "grow"), (layer, 23, 0.0, "grow"), (layer, 24, space, "grow"),
        (26, 0, trans, "grow"), (160, 0, 0.0, "grow"),
    ]


# Outlines: the placed cells whose outline is a keep-out of its own. Activ
# and GatPoly fill stays out of every cell, metal fill only out of the SRAMs
# on the layers these use.
GROUPS = [
    {"name": "activ", "passes": ACTIV, "keepout": ACTIV_KEEPOUT, "outlines": "all", "outline_space": 1.1},
    {"name": "metal1", "passes": metal(8), "keepout": metal_keepout(8, 0.45, 1.0),
     "outlines": "macro", "outline_space": 0.45},
    {"name": "metal2", "passes": metal(10), "keepout": metal_keepout(10, 0.45, 1.0),
     "outlines": "macro", "outline_space": 0.45},
    {"name": "metal3", "passes": metal(30), "keepout": metal_keepout(30, 0.45, 1.0),
     "outlines": "macro", "outline_space": 0.45},
    {"name": "metal4", "passes": metal(50), "keepout": metal_keepout(50, 0.45, 1.0),
     "outlines": "macro", "outline_space": 0.45},
    {"name": "metal5", "passes": metal(67), "keepout": metal_keepout(67, 0.45, 1.0),
     "outlines": "macro", "outline_space": 0.45},
    {"name": "topmetal1", "passes": top_metal(126), "keepout": metal_keepout(126, 3.1, 4.9),
     "outlines": "macro", "outline_space": 3.1},
    {"name": "topmetal2", "passes": top_metal(134), "keepout": metal_keepout(134, 3.1, 4.9),
     "outlines": "macro", "outline_space": 3.1},
]

# SRAM macros stay free of fill on the layers they use, so that their bit
# lines carry no load beyond what they were characterized with.
NO_FILL_MACROS = ("RM_IHPSG13_",)

OUTLINE = (189, 4)
EDGE_SEAL = (39, 0)
SEAL_BOUNDARY = (39, 4)
# Fill keeps 5 um inside the seal ring (Seal.b asks 4.9 um for Activ).
SEAL_SPACE = 5.0
TILE = 100.0
# Each tile is worked on with this much of its neighbours, so that fill at
# its edge sees the same keep-outs and earlier passes as the neighbour does.
TILE_OVERLAP = 30.0

# Set before the workers are forked
LAYOUT = None
TOP = None
OUTLINES = None
INNER = None


def find_layer(layout, pair):
    return layout.find_layer(pair[0], pair[1])


def signature(layout):
    result = {}
    for cell in layout.each_cell():
        counts = []
        for index in layout.layer_indexes():
            count = cell.shapes(index).size()
            if count:
                info = layout.get_info(index)
                counts.append((info.layer, info.datatype, count))
        result[cell.name] = (cell.child_instances(), tuple(sorted(counts)))
    return result


def die_box(layout, top, die):
    outline = find_layer(layout, OUTLINE)
    drawn = db.Region(top.shapes(outline)) if outline is not None else db.Region()
    if die is not None:
        box = db.DBox(*die).to_itype(layout.dbu)
        if not drawn.is_empty() and drawn.bbox() != box:
            sys.exit("fill: die %s differs from the outline %s in %s" %
                     (box.to_dtype(layout.dbu), drawn.bbox().to_dtype(layout.dbu), top.name))
        return box
    if drawn.is_empty():
        sys.exit("fill: no die outline (189/4) in %s and no --die given" % top.name)
    return drawn.bbox()


def print_die(gds, top_name):
    """Die from the top cell's outline, reading nothing but that layer."""
    layers = db.LayerMap()
    layers.map("%d/%d" % OUTLINE, 0)
    options = db.LoadLayoutOptions()
    options.set_layer_map(layers, False)
    layout = db.Layout()
    layout.read(gds, options)
    if not layout.has_cell(top_name):
        sys.exit("fill: no cell %s in %s" % (top_name, gds))
    box = die_box(layout, layout.cell(top_name), None).to_dtype(layout.dbu)
    print("%g %g %g %g" % (box.left, box.bottom, box.right, box.top))


def add_seal_ring(layout, top, seal_file, die):
    seal_layout = db.Layout()
    seal_layout.read(seal_file)
    source = [cell for cell in seal_layout.top_cells() if not cell.is_empty()]
    if len(source) != 1:
        sys.exit("fill: expected one top cell in %s, found %d" % (seal_file, len(source)))
    boundary = find_layer(seal_layout, SEAL_BOUNDARY)
    if boundary is None:
        sys.exit("fill: no EdgeSeal boundary (39/4) in %s" % seal_file)
    box = db.Region(source[0].begin_shapes_rec(boundary)).bbox()
    if box != die:
        sys.exit("fill: seal ring boundary %s does not match the die %s" %
                 (box.to_dtype(layout.dbu), die.to_dtype(layout.dbu)))
    name = top.name + "_seal_ring"
    if layout.has_cell(name):
        sys.exit("fill: cell %s already exists" % name)
    seal = layout.create_cell(name)
    seal.copy_tree(source[0])
    top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))

    ring = db.Region(top.begin_shapes_rec(find_layer(layout, EDGE_SEAL))).merged()
    inner = db.Region()
    for polygon in ring.each():
        for hole in range(polygon.holes()):
            inner.insert(db.Polygon(list(polygon.each_point_hole(hole))))
    if inner.count() != 1:
        sys.exit("fill: seal ring has %d inner edges, expected one" % inner.count())
    return inner.sized(-int(round(SEAL_SPACE / layout.dbu)))


def placed_outlines(layout, top):
    """Outlines of the placed cells as a flat layout, one layer per group.

    Cells that came from DEF (the top and the partitions) carry routing vias
    and are walked through; any other cell with an outline counts as placed.
    """
    outline = find_layer(layout, OUTLINE)
    via_parents = set()
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            via_parents.update(cell.each_parent_cell())
    kinds = {}
    for cell in layout.each_cell():
        if outline is None or cell.cell_index() == top.cell_index() or cell.cell_index() in via_parents:
            continue
        own = db.Region(cell.shapes(outline))
        if own.is_empty():
            continue
        used = set()
        for index in layout.layer_indexes():
            if not cell.bbox(index).empty():
                info = layout.get_info(index)
                used.add((info.layer, info.datatype))
        groups = []
        for group in GROUPS:
            drawn = [(pass_layer[0], 0) for pass_layer in fill_layers(group)]
            if group["outlines"] == "all":
                groups.append(group["name"])
            elif cell.name.startswith(NO_FILL_MACROS) and any(pair in used for pair in drawn):
                groups.append(group["name"])
        kinds[cell.cell_index()] = (own, groups)

    aux = db.Layout()
    aux.dbu = layout.dbu
    flat = aux.create_cell("outlines")
    layers = {group["name"]: aux.layer(number + 1, 0) for number, group in enumerate(GROUPS)}
    count = 0
    macros = set()
    stack = [(top.cell_index(), db.ICplxTrans())]
    while stack:
        index, trans = stack.pop()
        for inst in layout.cell(index).each_inst():
            child = inst.cell_index
            for element in inst.cell_inst.each_cplx_trans():
                placed = trans * element
                if child in kinds:
                    own, groups = kinds[child]
                    if layout.cell(child).name.startswith(NO_FILL_MACROS):
                        macros.add(layout.cell(child).name)
                    region = own.transformed(placed)
                    for name in groups:
                        flat.shapes(layers[name]).insert(region)
                    count += 1
                elif not layout.cell(child).is_leaf():
                    stack.append((child, placed))
    return (aux, flat, layers), count, sorted(macros)


def fill_layers(group):
    layers = []
    for fill_pass in group["passes"]:
        if fill_pass["kind"] == "grid":
            layers.extend(pair for pair, _ in fill_pass["shapes"])
        else:
            layers.append(fill_pass["layer"])
    return layers


def grid_cells(layout, prefix):
    """One cell per grid pass, the fill box's lower left at 0,0."""
    cells = {}
    for group in GROUPS:
        for number, fill_pass in enumerate(group["passes"]):
            if fill_pass["kind"] != "grid":
                continue
            name = "%s_%s_%d" % (prefix, group["name"], number)
            if layout.has_cell(name):
                sys.exit("fill: cell %s already exists" % name)
            cell = layout.create_cell(name)
            for (layer, datatype), box in fill_pass["shapes"]:
                cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
            cells[(group["name"], number)] = cell
    return cells


def keepout(group, avail, window, dbu):
    outline_space = int(round(group["outline_space"] / dbu))
    aux, flat, layers = OUTLINES
    outlines = db.Region(flat.begin_shapes_rec_overlapping(layers[group["name"]],
                                                           window.enlarged(outline_space, outline_space)))
    if not outlines.is_empty():
        avail -= outlines.sized(outline_space)
    if avail.is_empty():
        return avail
    reach = max(rule[2] for rule in group["keepout"]) + 0.1
    search = avail.sized(int(round(reach / dbu)))
    for layer, datatype, space, kind in group["keepout"]:
        index = LAYOUT.find_layer(layer, datatype)
        if index is None:
            continue
        found = db.Region(db.RecursiveShapeIterator(LAYOUT, TOP, index, search, True))
        if found.is_empty():
            continue
        distance = int(round(space / dbu))
        if kind == "band":
            found.merge()
            avail -= found.sized(distance) - found.sized(-distance)
        else:
            avail -= found.sized(distance) if distance else found
        if avail.is_empty():
            break
    return avail


def pieces(avail, fill_pass, window, dbu):
    """Polygons of at least the minimum width, cut on a grid into pieces no
    larger than the maximum width, the ones breaking a rule left out."""
    half = int(math.ceil(fill_pass["width"] / 2 / dbu))
    size = int(round(fill_pass["size"] / dbu))
    space = int(round(fill_pass["space"] / dbu))
    # Sizing up again pushes the corners of 45 degree edges outwards, past
    # where the keep-outs ended, so each opening is clipped to the free area.
    result = avail & avail.sized(-half).sized(half)
    if result.is_empty():
        return result
    cuts = db.Region()
    start_x = window.left - window.left % size
    start_y = window.bottom - window.bottom % size
    for x in range(start_x, window.right + size, size):
        cuts.insert(db.Box(x, window.bottom - size, x + space, window.top + size))
    for y in range(start_y, window.top + size, size):
        cuts.insert(db.Box(window.left - size, y, window.right + size, y + space))
    result -= cuts
    result &= result.sized(-half).sized(half)
    # The keep-outs' sized corners leave vertices off the kit's 5 nm drawing
    # grid (run chip-f2: 528 fill shapes off grid), and the cuts can leave
    # pieces smaller than the minimum fill width squared.
    grid = int(round(0.005 / dbu))
    result = result.snapped(grid, grid)
    result = result.with_area(int(round(fill_pass["width"] ** 2 / dbu ** 2)), None, False)
    width = int(round(fill_pass["width"] / dbu))
    bad = result.width_check(width).edges() + result.space_check(space).edges()
    if not bad.is_empty():
        result -= result.interacting(bad)
    return result


def work_tile(tile):
    """Fill of one tile: grid positions and polygons owned by the tile."""
    dbu = LAYOUT.dbu
    scratch = db.Layout()
    scratch.dbu = dbu
    target = scratch.create_cell("target")
    cells = grid_cells(scratch, "scratch")
    inside = db.Box(tile.left, tile.bottom, tile.right - 1, tile.top - 1)
    overlap = int(round(TILE_OVERLAP / dbu))
    window = tile.enlarged(overlap, overlap)
    result = {}
    for group in GROUPS:
        avail = keepout(group, INNER & db.Region(window), window, dbu)
        for number, fill_pass in enumerate(group["passes"]):
            if avail.is_empty():
                break
            key = (group["name"], number)
            if fill_pass["kind"] == "pieces":
                found = pieces(avail, fill_pass, window, dbu)
                result[key] = [str(p) for p in found.each() if inside.contains(p.bbox().center())]
                continue
            cell = cells[key]
            pitch_x, pitch_y = (int(round(p / dbu)) for p in fill_pass["pitch"])
            margin = int(round(fill_pass.get("margin", 0.0) / dbu))
            remaining = db.Region()
            target.clear_insts()
            target.fill_region(avail, cell.cell_index(), cell.bbox(), db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                               db.Point(0, 0), remaining, db.Vector(margin, margin), None)
            positions = []
            for inst in target.each_inst():
                for element in inst.cell_inst.each_trans():
                    if inside.contains(db.Point(element.disp.x, element.disp.y)):
                        positions.append((element.disp.x, element.disp.y))
            result[key] = positions
            avail = remaining
    return result


def tiles(die, dbu):
    step = int(round(TILE / dbu))
    return [db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
            for y in range(die.bottom, die.top, step) for x in range(die.left, die.right, step)]


def insert_runs(container, cell, positions, pitch_x):
    """Grid positions as row arrays, one per run of neighbours in a row."""
    count = 0
    rows = {}
    for x, y in positions:
        rows.setdefault(y, []).append(x)
    for y, xs in rows.items():
        xs.sort()
        start = previous = xs[0]
        run = 1
        for x in xs[1:] + [None]:
            if x is not None and x - previous == pitch_x:
                run += 1
                previous = x
                continue
            trans = db.Trans(db.Vector(start, y))
            if run == 1:
                container.insert(db.CellInstArray(cell.cell_index(), trans))
            else:
                container.insert(db.CellInstArray(cell.cell_index(), trans, db.Vector(pitch_x, 0),
                                                  db.Vector(0, 0), run, 1))
            count += 1
            if x is not None:
                start = previous = x
                run = 1
    return count


def main():
    global LAYOUT, TOP, OUTLINES, INNER
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--seal", help="seal ring GDS from the kit's sealring.py")
    parser.add_argument("--out")
    parser.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--print-die", action="store_true", help="print the die in um and stop")
    args = parser.parse_args()
    if args.print_die:
        print_die(args.gds, args.top)
        return
    if not args.seal or not args.out:
        parser.error("--seal and --out are needed to fill")
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        sys.exit("fill: no cell %s in %s" % (args.top, args.gds))
    top = layout.cell(args.top)
    before = signature(layout)
    edge_seal = find_layer(layout, EDGE_SEAL)
    if edge_seal is not None and not db.Region(top.begin_shapes_rec(edge_seal)).is_empty():
        sys.exit("fill: %s already holds EdgeSeal shapes" % args.gds)
    die = die_box(layout, top, args.die)
    dbu = layout.dbu
    print("fill: read %s, die %s (%.0f s)" % (args.gds, die.to_dtype(dbu), time.time() - start))

    INNER = add_seal_ring(layout, top, args.seal, die)
    OUTLINES, count, macros = placed_outlines(layout, top)
    print("fill: %d placed cells, fill kept out of %s" % (count, ", ".join(macros) or "no macro"))
    LAYOUT, TOP = layout, top
    work = tiles(die, dbu)
    with multiprocessing.get_context("fork").Pool(args.threads) as pool:
        results = pool.map(work_tile, work, chunksize=4)
    print("fill: %d tiles of %g um (%.0f s)" % (len(work), TILE, time.time() - start))

    # Fill cells under one cell of the top
    fill = layout.create_cell(args.top + "_fill")
    cells = grid_cells(layout, fill.name)
    for group in GROUPS:
        for number, fill_pass in enumerate(group["passes"]):
            key = (group["name"], number)
            found = [item for result in results for item in result.get(key, [])]
            if fill_pass["kind"] == "pieces":
                name = "%s_%s_%d" % (fill.name, group["name"], number)
                if layout.has_cell(name):
                    sys.exit("fill: cell %s already exists" % name)
                cell = layout.create_cell(name)
                shapes = cell.shapes(layout.layer(*fill_pass["layer"]))
                for text in found:
                    shapes.insert(db.Polygon.from_s(text))
                fill.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
                area = db.Region(shapes).area() * dbu * dbu
                print("fill: %-9s %d/%d pieces %9d polygons %11.0f um2" %
                      ((group["name"],) + fill_pass["layer"] + (len(found), area)))
                continue
            pitch_x = int(round(fill_pass["pitch"][0] / dbu))
            arrays = insert_runs(fill, cells[key], found, pitch_x)
            for (layer, datatype), box in fill_pass["shapes"]:
                area = db.DBox(*box).area() * len(found)
                print("fill: %-9s %d/%d grid   %9d boxes in %d arrays %11.0f um2" %
                      (group["name"], layer, datatype, len(found), arrays, area))
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans()))

    # Nothing of the input may change: every input cell keeps its shapes and
    # instances, and the top gains exactly the seal ring and the fill.
    after = signature(layout)
    for name, (instances, counts) in before.items():
        expected = (instances + 2 if name == args.top else instances, counts)
        if after.get(name) != expected:
            sys.exit("fill: cell %s changed" % name)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    written = db.Layout()
    written.read(args.out)
    check = signature(written)
    for name, value in after.items():
        if check.get(name) != value:
            sys.exit("fill: cell %s differs in the written %s" % (name, args.out))
    print("fill: wrote %s (%.0f s)" % (args.out, time.time() - start))


if __name__ == "__main__":
    main()
