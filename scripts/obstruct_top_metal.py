#!/usr/bin/env python3
"""Add a TopMetal1 obstruction to a block abstract, over the outline outside its TopMetal1 pins."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

NUMBER = r"[-+]?[0-9]*\.?[0-9]+"
RECT = re.compile(rf"^\s*RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


class ParseError(Exception):
    pass


def statements(path, layer):
    """Statements between LAYER name and END name of a technology LEF, comments removed."""
    text = []
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if words[:2] == ["LAYER", layer] and len(words) == 2:
                inside = True
            elif inside and words == ["END", layer]:
                return " ".join(text).split(";")
            elif inside:
                text += words
    raise ParseError(f"{path}: no LAYER {layer} block")


def layer_rules(path, layer):
    """Minimum width and spacing of a routing layer, in um."""
    width = []
    spacing = []
    for statement in statements(path, layer):
        words = statement.split()
        if not words:
            continue
        if words[0] == "WIDTH":
            width.append(words[1:])
        elif words[0] == "SPACING":
            spacing.append(words[1:])
        elif words[0] == "SPACINGTABLE":
            raise ParseError(f"{path}: {layer} has a spacing table, which the keep-out does not model")
    # A rule with qualifiers (RANGE, ENDOFLINE, ...) would need more than one keep-out distance.
    if len(width) != 1 or len(width[0]) != 1:
        raise ParseError(f"{path}: expected one plain WIDTH on {layer}, found {width}")
    if len(spacing) != 1 or len(spacing[0]) != 1:
        raise ParseError(f"{path}: expected one plain SPACING on {layer}, found {spacing}")
    return Decimal(width[0][0]), Decimal(spacing[0][0])


def to_units(text, scale, where):
    try:
        value = Decimal(text) * scale
    except InvalidOperation:
        raise ParseError(f"{where}: not a number: {text}")
    if value != value.to_integral_value():
        raise ParseError(f"{where}: {text} is off the database grid")
    return int(value)


def to_microns(value, scale):
    text = format((Decimal(value) / scale).normalize(), "f")
    return "0" if text in ("-0", "0") else text


def read_abstract(lines, macro, layer, path):
    """Database units, outline, pin rectangles on the layer and the OBS section's position."""
    scale = None
    size = None
    pins = []
    obs_end = macro_end = None
    section = None  # PIN, PORT or OBS
    port_layer = None
    in_macro = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words:
            continue
        if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and words[3] == ";":
            scale = Decimal(words[2])
            continue
        if words[:2] == ["MACRO", macro]:
            in_macro = True
            continue
        if not in_macro:
            continue
        if words == ["END", macro]:
            macro_end = number - 1
            in_macro = False
        elif section is None and words[0] == "ORIGIN":
            if len(words) != 4 or Decimal(words[1]) != 0 or Decimal(words[2]) != 0:
                raise ParseError(f"{where}: only ORIGIN 0 0 is supported: {line.strip()}")
        elif section is None and words[0] == "SIZE":
            if scale is None:
                raise ParseError(f"{where}: SIZE before UNITS")
            if len(words) != 5 or words[2] != "BY":
                raise ParseError(f"{where}: unparsed line: {line.strip()}")
            size = (to_units(words[1], scale, where), to_units(words[3], scale, where))
        elif section is None and words[0] == "PIN":
            section = "PIN"
        elif section == "PIN" and words[0] == "PORT":
            section, port_layer = "PORT", None
        elif section == "PIN" and words[0] == "END":
            section = None
        elif section == "PORT" and words == ["END"]:
            section = "PIN"
        elif section == "PORT":
            match_layer = LAYER.match(line)
            match_rect = RECT.match(line)
            if match_layer:
                port_layer = match_layer.group(1)
            elif match_rect and port_layer:
                if port_layer == layer:
                    pins.append(tuple(to_units(value, scale, where) for value in match_rect.groups()))
            else:
                raise ParseError(f"{where}: unparsed port geometry: {line.strip()}")
        elif section is None and words == ["OBS"]:
            section = "OBS"
        elif section == "OBS" and words == ["END"]:
            obs_end = number - 1
            section = None
        elif section == "OBS":
            match_layer = LAYER.match(line)
            if match_layer and match_layer.group(1) == layer:
                raise ParseError(f"{where}: the abstract already obstructs {layer}")
            if not match_layer and not RECT.match(line):
                raise ParseError(f"{where}: unparsed obstruction: {line.strip()}")
    if macro_end is None:
        raise ParseError(f"{path}: no complete MACRO {macro}")
    if size is None:
        raise ParseError(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise ParseError(f"{path}: MACRO {macro} has no pin shape on {layer}")
    for rect in pins:
        if rect[0] >= rect[2] or rect[1] >= rect[3]:
            raise ParseError(f"{path}: pin rectangle {rect} is empty or not ordered")
    return scale, size, pins, obs_end, macro_end


def obstruction(size, pins, spacing):
    """Rectangles covering the outline minus the pins grown by the spacing.

    The outline is cut into vertical slabs at every keep-out edge, and equal free intervals of
    neighbouring slabs are joined, so every rectangle is as wide as the keep-outs allow.
    """
    width, height = size
    keepouts = [(max(0, left - spacing), max(0, bottom - spacing),
                 min(width, right + spacing), min(height, top + spacing)) for left, bottom, right, top in pins]
    edges = sorted({0, width} | {box[0] for box in keepouts} | {box[2] for box in keepouts})
    rectangles = []
    running = {}  # free interval -> left edge
    for left, right in zip(edges, edges[1:]):
        covered = sorted((box[1], box[3]) for box in keepouts if box[0] <= left and box[2] >= right)
        free = []
        bottom = 0
        for low, high in covered:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        for interval in sorted(set(running) - set(free)):
            rectangles.append((running.pop(interval), interval[0], left, interval[1]))
        for interval in free:
            running.setdefault(interval, left)
    for interval, left in running.items():
        rectangles.append((left, interval[0], width, interval[1]))
    return sorted(rectangles)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="LEF written by the abstract session")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="wve")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        width, spacing = layer_rules(args.tech_lef, args.layer)
        with open(args.abstract) as stream:
            lines = stream.readlines()
        scale, size, pins, obs_end, macro_end = read_abstract(lines, args.macro, args.layer, args.abstract)
        keepout = to_units(spacing, scale, f"{args.tech_lef}: {args.layer} SPACING")
    except (OSError, ParseError, IndexError, InvalidOperation) as error:
        sys.exit(f"ERROR: {error}")

    rectangles = obstruction(size, pins, keepout)
    if not rectangles:
        sys.exit(f"ERROR: the {args.layer} pins leave no room for an obstruction")
    text = [f"    LAYER {args.layer} ;\n"]
    text += [f"     RECT  {' '.join(to_microns(value, scale) for value in box)} ;\n" for box in rectangles]
    if obs_end is None:
        text = ["  OBS\n", *text, "  END\n"]
        obs_end = macro_end
    lines[obs_end:obs_end] = text

    with open(args.out, "w") as stream:
        stream.writelines(lines)
    print(f"{args.layer} obstruction: {len(rectangles)} rectangles outside {len(pins)} pin shapes, "
          f"keep-out {spacing} um (SPACING of {args.layer}, width {width} um, in {args.tech_lef})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
