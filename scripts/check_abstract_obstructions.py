#!/usr/bin/env python3
"""Check the obstructions of a block abstract: closed layers, the TopMetal1 keep-out and open layers."""

import argparse
import os
import re
import sys

import klayout.db as db

SPACING = re.compile(r"^SPACING\s+([0-9.]+)$")
WIDTH = re.compile(r"^WIDTH\s+([0-9.]+)$")


class CheckError(Exception):
    pass


def top_metal_rules(path, layer):
    """WIDTH and SPACING of the layer, read on their own from the technology LEF."""
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    block = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\s*$", text, re.M | re.S)
    if block is None:
        raise CheckError(f"{path}: no LAYER {layer}")
    rules = [" ".join(statement.split()) for statement in block.group(1).split(";")]
    spacing = [match.group(1) for match in map(SPACING.match, rules) if match]
    width = [match.group(1) for match in map(WIDTH.match, rules) if match]
    others = [rule for rule in rules if rule.startswith("SPACING") and not SPACING.match(rule)]
    if len(spacing) != 1 or len(width) != 1 or others:
        raise CheckError(f"{path}: {layer} needs one plain SPACING and WIDTH, found {spacing} {width} {others}")
    return float(width[0]), float(spacing[0])


def read_abstract(path, macro):
    """Layout, outline and the PIN and OBS shapes of each layer, as KLayout's LEF reader sees them.

    The regions read their shapes from the layout when first used, and come out empty once it is
    gone, so the caller must keep the layout.
    """
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    options = db.LoadLayoutOptions()
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    layout = db.Layout()
    layout.read(path, options)
    cell = layout.cell(macro)
    if cell is None:
        raise CheckError(f"{path}: no MACRO {macro}")
    shapes = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        shapes[name] = db.Region(cell.begin_shapes_rec(index))
    outline = shapes.pop("OUTLINE", db.Region())
    if outline.count() != 1 or not outline.is_box():
        raise CheckError(f"{path}: MACRO {macro} has no rectangular outline")
    return layout, outline, shapes


def where(region, dbu, count=5):
    text = []
    for polygon in list(region.each_merged())[:count]:
        box = polygon.bbox()
        left, bottom, right, top = (value * dbu for value in (box.left, box.bottom, box.right, box.top))
        text.append(f"({left:.3f} {bottom:.3f} {right:.3f} {top:.3f})")
    return "; ".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="wve")
    parser.add_argument("--closed", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
                        help="layers obstructed over the whole outline")
    parser.add_argument("--keep-out", default="TopMetal1", help="layer obstructed outside its pins")
    parser.add_argument("--open", nargs="*", default=["TopMetal2"], help="layers with no shape in the abstract")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    faults = []
    try:
        width, spacing = top_metal_rules(args.tech_lef, args.keep_out)
        layout, outline, shapes = read_abstract(args.abstract, args.macro)
        dbu = layout.dbu
        if outline.area() <= 0:
            raise CheckError(f"{args.abstract}: empty outline")

        def um2(region):
            return f"{region.area() * dbu * dbu:.3f} um2"

        # CLOSED AND OPEN LAYERS
        for layer in args.closed:
            open_area = outline - shapes.get(f"{layer}.OBS", db.Region())
            lines.append(f"{layer:10} obstructed except {um2(open_area)}")
            if not open_area.is_empty():
                faults.append(f"{layer}: open at {where(open_area, dbu)}")
        for layer in args.open:
            found = [name for name, region in shapes.items()
                     if name.split(".")[0] == layer and not region.is_empty()]
            lines.append(f"{layer:10} shapes: {' '.join(found) or 'none'}")
            if found:
                faults.append(f"{layer}: the abstract has {', '.join(found)}, the layer is the chip's")

        # KEEP-OUT LAYER
        layer = args.keep_out
        pins = shapes.get(f"{layer}.PIN", db.Region())
        obstruction = shapes.get(f"{layer}.OBS", db.Region())
        if pins.is_empty() or obstruction.is_empty():
            raise CheckError(f"{layer}: {pins.count()} pin shapes and {obstruction.count()} obstructions")
        # The default sizing mode keeps right angles square, as the generated keep-out does.
        keep_out = pins.sized(round(spacing / dbu))
        uncovered = outline - keep_out - obstruction
        too_close = obstruction & keep_out
        outside = obstruction - outline
        ring = (keep_out & outline) - pins
        narrow = [shape for shape in pins.each()
                  if min(shape.bbox().width(), shape.bbox().height()) * dbu < width - 1e-6]
        lines += [
            f"{layer:10} spacing {spacing} um, width {width} um (technology LEF)",
            f"{layer:10} {pins.count()} pin shapes, {obstruction.count()} obstruction rectangles",
            f"{layer:10} outline {um2(outline)}: obstruction {um2(obstruction)}, keep-out ring {um2(ring)}, "
            f"pins {um2(pins & outline)}",
            f"{layer:10} open outside the keep-out {um2(uncovered)}, obstruction within {spacing} um of a pin "
            f"{um2(too_close)}, outside the outline {um2(outside)}",
        ]
        if not uncovered.is_empty():
            faults.append(f"{layer}: open outside the pins' keep-out at {where(uncovered, dbu)}")
        if not too_close.is_empty():
            faults.append(f"{layer}: obstruction closer than {spacing} um to a pin at {where(too_close, dbu)}")
        if not outside.is_empty():
            faults.append(f"{layer}: obstruction outside the outline at {where(outside, dbu)}")
        if narrow:
            faults.append(f"{layer}: {len(narrow)} pin shapes narrower than {width} um")
    except (OSError, RuntimeError, CheckError, ValueError) as error:
        faults.append(f"check could not run: {error}")

    lines += [f"FAULT: {fault}" for fault in faults]
    lines.append("abstract obstructions: " + ("FAIL" if faults else "PASS"))
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
