#!/usr/bin/env python3
"""Signal nets whose routed wires cross the mouth of each junction channel, from a routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

CHANNELS = {
    # channel: turned SRAM, strip SRAM, side of the strip where the mouth lies
    "V0-V2": ("u_vlift/u_line0/u_macro", "u_vlift/u_line2/u_macro", "south"),
    "V1-V3": ("u_vlift/u_line1/u_macro", "u_vlift/u_line3/u_macro", "north"),
    "P0-P2": ("u_pbuf/u_bank2/u_macro", "u_pbuf/u_bank0/u_macro", "south"),
    "P1-P3": ("u_pbuf/u_bank3/u_macro", "u_pbuf/u_bank1/u_macro", "north"),
}
SRAM_SIZE = (784.48, 336.46)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--inset", type=float, default=5.0, help="line this far inside the mouth, um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, x, y, orient in re.findall(r"\n\s*- (\S+) RM_IHPSG13_1P_1024x64_c2_bm_bist .*?\( (-?\d+) (-?\d+) \) (\S+)", text):
        places[name] = (int(x) / units, int(y) / units, orient)
    if len(places) != 8:
        sys.exit(f"found {len(places)} SRAMs in {args.def_file}, expected 8")

    def box(name):
        x, y, orient = places[name]
        w, h = SRAM_SIZE if orient in ("N", "S", "FN", "FS") else SRAM_SIZE[::-1]
        return x, y, x + w, y + h

    lines = {}
    for channel, (turned, strip, side) in CHANNELS.items():
        t, s = box(turned), box(strip)
        x0, x1 = (t[2], s[0]) if t[2] <= s[0] else (s[2], t[0])
        y = s[1] - args.halo + args.inset if side == "south" else s[3] + args.halo - args.inset
        lines[channel] = (x0, x1, y)

    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    crossing = defaultdict(set)
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split()[0]
        for route in re.findall(r"(?:ROUTED|NEW) (\w+)((?: \( [^)]*\))+)", block):
            points, last = [], None
            for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route[1]):
                x = last[0] if px == "*" else int(px) / units
                y = last[1] if py == "*" else int(py) / units
                points.append((x, y))
                last = (x, y)
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if ax != bx:
                    continue
                for channel, (x0, x1, y) in lines.items():
                    if x0 < ax < x1 and min(ay, by) < y < max(ay, by):
                        crossing[channel].add(name)
    for channel, (x0, x1, y) in lines.items():
        print(f"{channel}: {len(crossing[channel])} nets cross y {y:.2f} um between x {x0:.2f} and {x1:.2f} um")


if __name__ == "__main__":
    main()
