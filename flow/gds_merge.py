#!/usr/bin/env python3
# ==============================================================================
# gds_merge.py
# Final DEF and cell layouts merged into one GDS
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # The technology's layer map, with the LEF files given by full path,
    # since its own paths count from the folder of the DEF.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top_index = layout.cell(arguments.top).cell_index()

    # Cells read from the DEF hold only their LEF views: they are emptied
    # and filled again from the cell layouts. Vias stay as the DEF drew them.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
            cell.clear()
    for gds_file in arguments.gds:
        layout.read(gds_file)

    # The design's own tree alone, so that unused library cells stay out
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(arguments.top)
    top.copy_tree(layout.cell(arguments.top))

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    empty_allowed = []
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            empty_allowed.append(cell.name)
        else:
            missing.append(cell.name)
    for name in sorted(empty_allowed):
        print(f"gds_merge: {name} has no layout, kept as an empty cell")
    if missing:
        print(f"gds_merge: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
        return 1

    merged.write(arguments.out)
    print(f"gds_merge: wrote {arguments.out}, {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
