#!/usr/bin/env python3
"""Quadrant GDS with one standard cell moved by a site."""

import argparse
import sys

import klayout.db as db

FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="quadrant GDS")
    parser.add_argument("--out", required=True, help="copy with the cell moved")
    parser.add_argument("--top", default="tdca_quadrant")
    parser.add_argument("--site", type=float, default=0.48, help="site width, um")
    parser.add_argument("--active", default="1/0", help="layer that the moved cell must draw")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        print(f"moved_cell_gds: no cell {args.top} in {args.gds}")
        return 1
    top = layout.cell(args.top)
    number, datatype = (int(value) for value in args.active.split("/"))
    active = layout.find_layer(number, datatype)

    # Move the first logic cell that draws active area one site to the right
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not name.startswith(FILL_PREFIXES) and active is not None \
                and not instance.cell.shapes(active).is_empty():
            chosen = instance
            break
    if chosen is None:
        print(f"moved_cell_gds: no standard cell with shapes on {args.active} in {args.top}")
        return 1
    before = chosen.dcplx_trans.disp
    chosen.transform(db.DTrans(args.site, 0))
    after = chosen.dcplx_trans.disp
    print(f"moved_cell_gds: {chosen.cell.name} at ({before.x:.3f}, {before.y:.3f}) um moved {args.site} um "
          f"to ({after.x:.3f}, {after.y:.3f}) um")
    layout.update()
    layout.write(args.out)
    print(f"moved_cell_gds: wrote {args.out}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
