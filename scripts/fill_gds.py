#!/usr/bin/env python3
"""Density fill of a merged block GDS, drawn into the block's own top cell."""

import argparse
import multiprocessing
import os
import subprocess
import sys
import time

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0), "TRANS": (26, 0),
    "Metal3": (30, 0), "NWell": (31, 0), "nBuLay": (32, 0), "EdgeSeal": (39, 0), "PWell_block": (46, 21),
    "Metal4": (50, 0), "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0), "NoMetFiller": (160, 0),
    "boundary": (189, 4),
}
PIN, FILLER, NOFILL, SLIT = 2, 22, 23, 24
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TILED = ["Activ"] + METALS
KIT_LAYERS = ["TopMetal1"]
KIT_MACROS = "TopMetal"
GRID = 0.005

# FILL RULES
# Activ and metal fill alike: width 1 to 5 um (AFil.a1, AFil.a, MnFil.a1, MnFil.a2) and 0.42 um
# to other fill (AFil.b, MnFil.b). Metal fill keeps 0.42 um to metal (MnFil.c) and 1 um to TRANS
# (MnFil.d).
MIN_WIDTH, MAX_WIDTH, SPACE, TRANS_SPACE = 1.0, 5.0, 0.42, 1.0
# Activ fill keeps out of every cell, and away from the cells' shapes (AFil.c, AFil.c1, AFil.d,
# AFil.e, AFil.i): {layer: (distance, whether the distance is to both sides of its edges)}.
ACTIV_KEEP_OUT = {"Activ": (0.42, False), "GatPoly": (1.1, False), "Cont": (1.1, False), "NWell": (1.0, True),
                  "nBuLay": (1.0, True), "TRANS": (1.0, False), "PWell_block": (1.5, True)}
# Cell shapes further than this from the open area cannot reach Activ fill.
REACH = 2.0
TILE = 100.0

SOURCE = {}


def layer(layout, name, datatype=None):
    number, default = LAYERS[name]
    return layout.layer(number, default if datatype is None else datatype)


def log(text, start=time.time()):
    print(f"[{time.time() - start:5.0f} s] {text}", flush=True)


def um(value):
    return round(value / SOURCE["dbu"])


def flat(layout, cell, index, box=None, skip=(), depth=None):
    shapes = db.RecursiveShapeIterator(layout, cell, index) if box is None \
        else db.RecursiveShapeIterator(layout, cell, index, box, False)
    if skip:
        shapes.unselect_cells([layout.cell(name).cell_index() for name in skip])
    if depth is not None:
        shapes.max_depth = depth
    region = db.Region()
    region.insert(shapes)
    return region


# KIT FILL
def kit_fill(block, inside, arguments):
    """TopMetal1 fill from the kit's macro, run on a flat working copy.

    The macro fills only the holes of EdgeSeal, so the copy gets a ring around the block. A no-fill
    area covers the whole block on TopMetal2, which is the chip's layer.
    """
    layout = block.layout()
    work = db.Layout()
    work.dbu = layout.dbu
    top = work.create_cell(block.name)
    ring = db.Polygon(block.bbox().enlarged(um(10), um(10)))
    ring.insert_hole(inside)
    top.shapes(layer(work, "EdgeSeal")).insert(ring)
    for name in ("TopMetal1", "TRANS"):
        top.shapes(layer(work, name)).insert(flat(layout, block, layer(layout, name)))
    top.shapes(layer(work, "TopMetal1")).insert(block.shapes(layer(layout, "TopMetal1", PIN)))
    top.shapes(layer(work, "TopMetal2", NOFILL)).insert(block.bbox().enlarged(um(10), um(10)))

    given, filled = os.path.join(arguments.work, "kit_in.gds"), os.path.join(arguments.work, "kit_out.gds")
    work.write(given)
    if os.path.exists(filled):
        os.remove(filled)
    command = [arguments.klayout, "-zz", "-r", os.path.join(os.path.dirname(__file__), "kit_fill.py"),
               "-rd", f"macros={arguments.macros}", "-rd", f"names={KIT_MACROS}", "-rd", f"output={filled}", given]
    with open(os.path.join(arguments.work, "kit_fill.log"), "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(filled):
        sys.exit(f"the kit's fill macro failed (exit {status}); see {arguments.work}/kit_fill.log")
    result = db.Layout()
    result.read(filled)
    top = result.cell(block.name)
    fill = {name: flat(result, top, layer(result, name, FILLER)) for name in KIT_LAYERS + ["TopMetal2"]}
    if not fill.pop("TopMetal2").is_empty():
        sys.exit("the kit's macro drew TopMetal2 fill")
    return fill


# TILED FILL
def fill_tiles(task):
    """Fill of one column of tiles: [(row, polygons as text)].

    Each square of a global grid takes the free area inside it, opened to MIN_WIDTH, and a part that
    is still too narrow or has a notch is dropped. Tile edges lie on the middle of the slots between
    squares, so the tiles need no border.
    """
    name, size, space, column = task
    layout, block, inside = SOURCE["layout"], SOURCE["block"], SOURCE["inside"][name]
    pitch, half, width = um(size + space), um(space / 2), um(size)
    count = max(1, round(TILE / (size + space)))
    step = pitch * count
    opening = um(MIN_WIDTH / 2 - GRID)
    found = []
    for row in range(-(-block.bbox().height() // step)):
        tile = db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step)
        work = tile & inside
        if work.empty():
            continue
        context = tile.enlarged(um(1), um(1))
        free = db.Region(work) - (SOURCE["keep_out"][name] & db.Region(context))
        if name in METALS:
            metal = flat(layout, block, layer(layout, name), context, SOURCE["macro_cells"])
            metal += flat(layout, block, layer(layout, name, PIN), context, depth=0)
            free -= metal.sized(um(SPACE))
        if free.is_empty():
            continue
        squares = db.Region([db.Box(tile.left + x * pitch + half, tile.bottom + y * pitch + half,
                                    tile.left + x * pitch + half + width, tile.bottom + y * pitch + half + width)
                             for x in range(count) for y in range(count)])
        pieces = (free & squares).sized(-opening).sized(opening)
        faults = pieces.width_check(um(MIN_WIDTH)).edges() + pieces.space_check(um(SPACE)).edges()
        pieces = pieces.not_interacting(faults)
        if not pieces.is_empty():
            found.append((row, [str(polygon) for polygon in pieces.each()]))
    return found


def keep_outs(layout, block, cells, macro_cells):
    """The area that each tiled layer keeps free of fill, besides the metal of its own layer."""
    keep = {}
    near = (db.Region(block.bbox()) - cells).sized(um(REACH))
    activ = cells + flat(layout, block, layer(layout, "Activ", NOFILL))
    for name, (distance, both_sides) in ACTIV_KEEP_OUT.items():
        shapes = flat(layout, block, layer(layout, name), near)
        activ += shapes.sized(um(distance)) - (shapes.sized(-um(distance)) if both_sides else db.Region())
    keep["Activ"] = activ.merged()
    trans = flat(layout, block, layer(layout, "TRANS")).sized(um(TRANS_SPACE))
    for name in METALS:
        metal = trans.dup()
        for index in (layer(layout, name, NOFILL), layer(layout, name, SLIT), layer(layout, "NoMetFiller")):
            metal += flat(layout, block, index)
        # A macro's metal is its own: its outline is kept free on each metal that it draws.
        drawn = layer(layout, name)
        for instance in block.each_inst():
            if instance.cell.name in macro_cells and not instance.cell.bbox_per_layer(drawn).empty():
                metal.insert(db.Box(instance.bbox()).enlarged(um(SPACE), um(SPACE)))
        keep[name] = metal.merged()
    return keep


def tiled_fill(layout, block, cells, inside, specs, macro_cells, threads):
    SOURCE.update(layout=layout, block=block, inside=inside, macro_cells=macro_cells,
                  keep_out=keep_outs(layout, block, cells, macro_cells))
    fill = {}
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        for name, size, space in specs:
            step = um(size + space) * max(1, round(TILE / (size + space)))
            columns = -(-block.bbox().width() // step)
            region = db.Region()
            for found in pool.map(fill_tiles, [(name, size, space, column) for column in range(columns)]):
                for row, polygons in found:
                    region.insert([db.Polygon.from_s(text) for text in polygons])
            fill[name] = region
            log(f"{name}: {region.count()} fill shapes of up to {size} um at {space} um")
    return fill


# CHECKS
def check(fill, cells, inside, dbu):
    problems = []
    for name, region in fill.items():
        if region.is_empty():
            problems.append(f"no {name} fill")
            continue
        if not (region - db.Region(inside[name])).is_empty():
            problems.append(f"{name} fill outside the block's outline less the margin")
        if name == "Activ" and not (region & cells).is_empty():
            problems.append(f"{name} fill over a cell")
        if not region.non_rectilinear().is_empty():
            problems.append(f"{name} fill that is not Manhattan")
        grid = round(GRID / dbu)
        if any(point.x % grid or point.y % grid for polygon in region.each() for point in polygon.each_point_hull()):
            problems.append(f"{name} fill off the {GRID} um grid")
        if name in TILED:
            if not region.with_bbox_max(um(MAX_WIDTH) + 1, None, False).is_empty():
                problems.append(f"{name} fill wider than {MAX_WIDTH} um")
            if not region.width_check(um(MIN_WIDTH)).is_empty():
                problems.append(f"{name} fill narrower than {MIN_WIDTH} um")
            if not region.space_check(um(SPACE)).is_empty():
                problems.append(f"{name} fill closer than {SPACE} um")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the merged GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True, help="folder for the working copies")
    parser.add_argument("--macros", required=True, help="the kit's folder of filler macros")
    parser.add_argument("--macro-cells", nargs="*", default=[], help="hard macros, whose metal is theirs")
    parser.add_argument("--tiled", nargs="+", required=True, help="NAME:SIZE:SPACE for Activ and each metal, in um")
    parser.add_argument("--margin", type=float, default=3.0, help="fill-free band inside the outline, in um")
    parser.add_argument("--activ-margin", type=float, default=1.5, help="the same for Activ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()

    specs = []
    for text in arguments.tiled:
        name, size, space = text.split(":")
        size, space = float(size), float(space)
        if name not in TILED or not MIN_WIDTH <= size <= MAX_WIDTH or space < SPACE:
            sys.exit(f"bad fill {text}: Activ or a metal, a size of {MIN_WIDTH} to {MAX_WIDTH} um and a space of {SPACE} um or more")
        specs.append((name, size, space))
    if sorted(name for name, _, _ in specs) != sorted(TILED):
        sys.exit(f"--tiled must give each of {', '.join(TILED)} once")
    os.makedirs(arguments.work, exist_ok=True)

    # INPUT
    layout = db.Layout()
    layout.read(arguments.gds)
    if not layout.has_cell(arguments.top):
        sys.exit(f"no cell {arguments.top} in {arguments.gds}")
    block = layout.cell(arguments.top)
    SOURCE["dbu"] = layout.dbu
    missing = [name for name in arguments.macro_cells if not layout.has_cell(name)]
    if missing:
        sys.exit(f"no cell {', '.join(missing)} in {arguments.gds}")
    for name in ["GatPoly", "TopMetal2"] + KIT_LAYERS + TILED:
        if not block.bbox_per_layer(layer(layout, name, FILLER)).empty():
            sys.exit(f"{arguments.gds} holds {name} fill already")

    # OUTLINES
    # Placed cells and macros carry a boundary shape, vias do not.
    boundary = layer(layout, "boundary")
    cells = db.Region([instance.bbox() for instance in block.each_inst()
                       if not instance.cell.bbox_per_layer(boundary).empty()]).merged()
    if cells.is_empty():
        sys.exit(f"no placed cells in {arguments.top}")
    margins = {name: arguments.margin for name in KIT_LAYERS + TILED} | {"Activ": arguments.activ_margin}
    inside = {name: block.bbox().enlarged(-um(margin), -um(margin)) for name, margin in margins.items()}
    log(f"{arguments.gds}: {arguments.top}, {(db.Region(inside['Activ']) - cells).area() * layout.dbu**2:.0f} um2 "
        f"outside the cells and {arguments.activ_margin} um inside the outline")

    # FILL
    fill = kit_fill(block, inside["TopMetal1"], arguments)
    log("kit's macro: " + ", ".join(f"{name} {region.count()} fill shapes" for name, region in fill.items()))
    fill.update(tiled_fill(layout, block, cells, inside, specs, arguments.macro_cells, arguments.threads))

    problems = check(fill, cells, inside, layout.dbu)
    if problems:
        sys.exit("; ".join(problems))

    # OUTPUT
    for name in KIT_LAYERS + TILED:
        block.shapes(layer(layout, name, FILLER)).insert(fill[name])
        log(f"{name} fill: {fill[name].area() * layout.dbu**2 / block.dbbox().area() * 100:.2f}% of the block")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    log(f"{arguments.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
