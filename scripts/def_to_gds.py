#!/usr/bin/env python3
"""Stream a routed DEF to GDS and merge the cells' own layouts."""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--map", required=True, help="DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of every cell and macro")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # LEF paths in the technology file count from the DEF's folder, so they are
    # replaced by absolute ones to keep the vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    # A hardened block's layout holds its own copies of the kit's cells, so a
    # cell read again replaces the earlier copy instead of adding to it.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
    print(f"{merged.cells()} cells, {vias} via cells")
    if vias == 0:
        print("ERROR: no via cells, the LEF files were not read")
        errors += 1
    if errors:
        return 1
    merged.write(args.output)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
