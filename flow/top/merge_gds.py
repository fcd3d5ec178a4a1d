#!/usr/bin/env python3
# Top GDS merge

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the layouts of its cells and blocks.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, repeatable, technology LEF first")
    parser.add_argument("--cells", action="append", default=[], help="GDS of library cells, repeatable")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block, repeatable")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map and the DEF options from the technology, with every
    # path made absolute, because relative ones count from the DEF's folder
    # and a missed LEF costs the vias with only a warning
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), os.path.basename(lefdef.map_file))
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: read {args.def_file}, top cell {top.name}", flush=True)

    # Empty every cell but the top and the vias, so that only the GDS content stays
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Fill the library cells, then lay each block over its own cell
    # A block's GDS holds copies of the same library cells, which replace
    # those already read rather than adding their shapes twice.
    for path in args.cells:
        layout.read(path)
        print(f"merge_gds: cells from {path}", flush=True)
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.block:
        layout.read(path, overwrite)
        print(f"merge_gds: block from {path}", flush=True)

    # Drop cells that no instance reaches, then check every cell placed in the
    # top has content (the kit's SRAMs hold empty cells of their own)
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
    empty = []
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        print(f"merge_gds: FAIL {len(empty)} cells without content: {' '.join(sorted(empty)[:20])}")
        sys.exit(1)

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, {top.child_cells()} cells placed in {top.name}, all with content")


if __name__ == "__main__":
    main()
