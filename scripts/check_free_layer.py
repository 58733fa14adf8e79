#!/usr/bin/env python3
"""Holds a GDS to a layer that the block leaves to the chip: any shape of any datatype fails.

Prints one line, FREE or TAKEN, with the shape count, the drawn area and the first shape's place.
Exits 0 when the layer is free, 1 when it holds a shape, 2 when the GDS or its top cell can't be
read.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="the block's top cell")
    parser.add_argument("--layer", required=True, help="NAME:NUMBER, every datatype of NUMBER is held")
    arguments = parser.parse_args()

    name, number = arguments.layer.split(":")
    number = int(number)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"ERROR {arguments.gds} could not be read: {error}")
        return 2
    if not layout.has_cell(arguments.top):
        print(f"ERROR {arguments.gds} has no cell {arguments.top}")
        return 2
    top = layout.cell(arguments.top)
    outline = top.dbbox()

    count = 0
    region = db.Region()
    first = None
    datatypes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        shapes = top.begin_shapes_rec(index)
        found = 0
        while not shapes.at_end():
            shape = shapes.shape()
            box = shape.bbox().transformed(shapes.trans())
            if first is None:
                first = box.to_dtype(layout.dbu).center()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                region.insert(shape.polygon.transformed(shapes.trans()))
            found += 1
            shapes.next()
        if found:
            datatypes.append(f"{number}/{info.datatype} {found}")
        count += found

    area = region.merged().area() * layout.dbu * layout.dbu
    share = area / (outline.width() * outline.height()) * 100
    where = f"{name} (layer {number}, any datatype) in {arguments.top}, outline {outline.width():.2f} x " \
            f"{outline.height():.2f} um"
    if count:
        print(f"TAKEN {count} shape{'s' if count != 1 else ''} on {where}: {', '.join(datatypes)}; {area:.2f} um2 drawn "
              f"({share:.3f}%), the first at ({first.x:.2f}, {first.y:.2f})")
        return 1
    print(f"FREE 0 shapes on {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
