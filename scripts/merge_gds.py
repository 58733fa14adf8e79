#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts in place of their LEF views."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's DEF to GDS layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.layout_def, arguments.map, *arguments.lef, *arguments.gds]:
        if not os.path.isfile(path):
            sys.exit(f"missing input: {path}")

    # LEF AND DEF
    # Macros take their geometry from the kit's GDS, never from the LEF abstracts.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_layout_files = arguments.gds
    config.macro_resolution_mode = 0
    config.produce_lef_pins = True
    config.produce_lef_labels = True
    layout = db.Layout()
    layout.read(arguments.layout_def, options)

    # CHECKS
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no top cell {arguments.top} in {arguments.layout_def}")
    children = [layout.cell(index) for index in top.each_child_cell()]
    empty = sorted(cell.name for cell in children if cell.bbox().empty())
    if empty:
        sys.exit(f"cells without layout: {', '.join(empty[:20])}")
    # Layouts of kit cells that the design does not use are dropped.
    for name in [cell.name for cell in layout.top_cells() if cell.name != arguments.top]:
        layout.delete_cell_rec(layout.cell(name).cell_index())

    layout.write(arguments.out)
    print(f"{arguments.out}: {len(children)} cell masters, top {arguments.top}, "
          f"die {top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
