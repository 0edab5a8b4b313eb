#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layout of every cell taken from GDS libraries."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS libraries of the cells and hardened blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--out", required=True, help="GDS written")
    args = parser.parse_args()

    # LEF and DEF read with the layer map of the technology. The LEF paths are given here in full,
    # because the .lyt's own paths count from the DEF's folder.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"ERROR: {args.def_file} has no cell {args.top}")
        return 1

    # CELL LAYOUT
    # The DEF reader fills each cell with its LEF abstract. Those are cleared, and the GDS libraries
    # then fill the cells of the same name. Via cells made from the LEF stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for library in args.gds:
        layout.read(library)

    # Only the top's tree is written, so cells that the GDS libraries bring but the block doesn't
    # use are left behind.
    result = kdb.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
            continue
        if allowed is not None and allowed.fullmatch(cell.name):
            print(f"INFO: cell {cell.name} has no layout, allowed by '{args.allow_empty}'")
        else:
            print(f"ERROR: cell {cell.name} has no layout in any GDS library")
            errors += 1
    for cell in result.each_cell():
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is not placed under {args.top}")
            errors += 1
    if errors:
        print(f"ERROR: {errors} faults, {args.out} not written")
        return 1

    result.write(args.out)
    print(f"INFO: wrote {args.out} with {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
