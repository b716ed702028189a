#!/usr/bin/env python3
"""Coosa-BRC GDS merge"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    print(f"gds: read {args.def_file}, {top.child_instances()} instances")

    # Empty every cell that the DEF placed, so that the kit's layout replaces
    # the LEF abstract. Generated vias keep their shapes.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    library_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    for name in placed:
        if name in library_cells or (allow and allow.fullmatch(name)):
            layout.cell(name).clear()

    # Merge the cells' layouts into the emptied cells of the same name
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)
        print(f"gds: merged {path}")

    # Drop library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    # Stop on a placed cell that is still empty, unless it may be
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            if allow and allow.fullmatch(name):
                print(f"gds: {name} has no layout and stays empty")
            else:
                missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    layout.write(args.out)
    print(f"gds: wrote {args.out}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
