#!/usr/bin/env python3
"""Per-layer density of a GDS against the kit's global and windowed density rules."""

import argparse
import math
import sys

import klayout.db as db

# LIMITS
# name: (layers counted, layers taken away, global min, global max, window min, window max), in %
# These are the values of the kit's density deck (AFil.g to AFil.g3, GFil.g, M1.j/k, Mn.j/k,
# MFil.h/k, TM1.c/d and TM2.c/d).
RULES = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], [], 35, 55, 25, 65),
    "GatPoly": ([(5, 0), (5, 22)], [], 15, None, None, None),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)], 35, 60, 25, 75),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)], 35, 60, 25, 75),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)], 35, 60, 25, 75),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)], 35, 60, 25, 75),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)], 35, 60, 25, 75),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)], 25, 70, None, None),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)], 25, 70, None, None),
}
WINDOW = 800.0
STEP = 400.0


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.values[ix, iy] = area * dbu * dbu


def tile_areas(layout, top, counted, removed, origin, counts, threads):
    """Merged area of a layer in each tile of STEP, from origin, in um2: {(ix, iy): area}."""
    processor = db.TilingProcessor()
    processor.dbu, processor.threads = layout.dbu, threads
    processor.tile_size(STEP, STEP)
    processor.tile_origin(*origin)
    processor.tiles(*counts)
    names = {"a": [], "r": []}
    for group, pairs in (("a", counted), ("r", removed)):
        for index in filter(lambda index: index is not None, (layout.find_layer(*pair) for pair in pairs)):
            names[group].append(f"{group}{len(names[group])}")
            processor.input(names[group][-1], layout, top.cell_index(), index)
    if not names["a"]:
        return {(ix, iy): 0.0 for ix in range(counts[0]) for iy in range(counts[1])}
    expression = " + ".join(names["a"])
    if names["r"]:
        expression = f"({expression}) - ({' + '.join(names['r'])})"
    areas = Areas()
    processor.output("areas", areas)
    processor.queue(f"_output(areas, (({expression}) & _tile).area)")
    processor.execute("density")
    return areas.values


def densities(layout, top, counted, removed, die, threads):
    """Global density and the density of each of the deck's windows, in %.

    The deck steps windows of WINDOW by STEP from the lower left corner, and adds a last row and
    column that end on the die's top and right edges. Each window is summed from four tiles.
    """
    count_x = max(1 + int((die.width() - WINDOW) // STEP), 1)
    count_y = max(1 + int((die.height() - WINDOW) // STEP), 1)
    last_x = die.width() > WINDOW + (count_x - 1) * STEP
    last_y = die.height() > WINDOW + (count_y - 1) * STEP
    right, upper = die.right - WINDOW, die.top - WINDOW
    tiles_x, tiles_y = math.ceil(round(die.width() / STEP, 6)), math.ceil(round(die.height() / STEP, 6))

    base = tile_areas(layout, top, counted, removed, (die.left, die.bottom), (tiles_x, tiles_y), threads)
    whole = sum(base.values()) / die.area() * 100

    def window(tiles, ix, iy):
        return sum(tiles[ix + dx, iy + dy] for dx in (0, 1) for dy in (0, 1)) / (WINDOW * WINDOW) * 100

    values = [window(base, ix, iy) for ix in range(count_x) for iy in range(count_y)]
    if last_x:
        column = tile_areas(layout, top, counted, removed, (right, die.bottom), (2, count_y + 1), threads)
        values += [window(column, 0, iy) for iy in range(count_y)]
    if last_y:
        row = tile_areas(layout, top, counted, removed, (die.left, upper), (count_x + 1, 2), threads)
        values += [window(row, ix, 0) for ix in range(count_x)]
    if last_x and last_y:
        values.append(window(tile_areas(layout, top, counted, removed, (right, upper), (2, 2), threads), 0, 0))
    return whole, values


def judge(value, low, high):
    return (low is None or value >= low) and (high is None or value <= high)


def limits(low, high):
    if low is None and high is None:
        return "-"
    return f"{'' if low is None else low}..{'' if high is None else high}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--unjudged", nargs="*", default=[], help="layers that are listed but not judged")
    arguments = parser.parse_args()

    unknown = sorted(set(arguments.unjudged) - set(RULES))
    if unknown:
        sys.exit(f"unknown layers: {', '.join(unknown)}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        sys.exit(f"cannot read {arguments.gds}: {error}")
    if not layout.has_cell(arguments.top):
        sys.exit(f"no cell {arguments.top} in {arguments.gds}")
    top = layout.cell(arguments.top)
    die = top.dbbox()
    if die.width() < WINDOW or die.height() < WINDOW:
        sys.exit(f"{arguments.top} is smaller than one density window")

    lines = [f"{arguments.gds}: {arguments.top}, die {die.width():.2f} x {die.height():.2f} um, "
             f"windows of {WINDOW:.0f} um at a step of {STEP:.0f} um",
             "",
             f"{'layer':<10} {'global %':>9} {'limits':>8} {'window min %':>13} {'window max %':>13} {'limits':>8}  result",
             ""]
    failed = []
    for name, (counted, removed, global_min, global_max, window_min, window_max) in RULES.items():
        whole, values = densities(layout, top, counted, removed, die, arguments.threads)
        missed = [] if judge(whole, global_min, global_max) else ["global"]
        window_text = f"{'-':>13} {'-':>13}"
        if window_min is not None or window_max is not None:
            window_text = f"{min(values):13.2f} {max(values):13.2f}"
            outside = sum(not judge(value, window_min, window_max) for value in values)
            missed += [f"{outside} of {len(values)} windows"] if outside else []
        if name in arguments.unjudged:
            result = "not judged" + (f" (misses {', '.join(missed)})" if missed else "")
        else:
            result = f"FAIL {', '.join(missed)}" if missed else "pass"
            failed += [name] if missed else []
        lines.append(f"{name:<10} {whole:9.2f} {limits(global_min, global_max):>8} {window_text} "
                     f"{limits(window_min, window_max):>8}  {result}")
        print(lines[-1], flush=True)

    judged = [name for name in RULES if name not in arguments.unjudged]
    lines += ["", f"density: {'FAIL ' + ', '.join(failed) if failed else 'pass' if judged else 'not judged'}"]
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
