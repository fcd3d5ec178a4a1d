#!/usr/bin/env python3
"""Frozen and ECO'd layouts of 100 cells."""

import argparse
import os

CELLS = 100
SCAN_FLOPS = 10
SITE = 480
ROW_HEIGHT = 3780
MASTERS = ["sg13g2_nand2_1", "sg13g2_inv_1", "sg13g2_buf_2", "sg13g2_a21oi_1", "sg13g2_nor2_1"]
RESIZED = {"sg13g2_nand2_1": "sg13g2_nand2_2", "sg13g2_inv_1": "sg13g2_inv_2", "sg13g2_buf_2": "sg13g2_buf_4",
           "sg13g2_a21oi_1": "sg13g2_a21o_1", "sg13g2_nor2_1": "sg13g2_nor2_2"}
MACRO = ("u_sram", "RM_IHPSG13_2P_256x32_c2_bm_bist", "FIXED", (100000, 20000), "N")


def frozen_layout():
    """Return [(name, master, status, (x, y), orient)]: ten scan flops, then logic, one macro and fill."""
    components = []
    for index in range(CELLS):
        row, column = divmod(index, 10)
        master = "sg13g2_sdfrbpq_1" if index < SCAN_FLOPS else MASTERS[index % len(MASTERS)]
        name = f"u_flop\\[{index}\\]" if index < SCAN_FLOPS else f"u_logic_{index}"
        components.append((name, master, "PLACED", (column * 20 * SITE, (row + 1) * ROW_HEIGHT),
                           "N" if row % 2 == 0 else "FS"))
    components.append(MACRO)
    for row in range(10):
        components.append((f"FILLER_{row}_0", "sg13g2_fill_2", "PLACED", (19 * SITE, (row + 1) * ROW_HEIGHT),
                           "N" if row % 2 == 0 else "FS"))
    return components


def replace_flops(components):
    """Swap every banned scan flop for its drive-2 form, three of them a site to the right."""
    changed = []
    for index, (name, master, status, point, orient) in enumerate(components):
        if master == "sg13g2_sdfrbpq_1":
            if index < 3:
                point = (point[0] + SITE, point[1])
            master = "sg13g2_sdfrbpq_2"
        changed.append((name, master, status, point, orient))
    return changed


def resize(components, count, skip=0):
    """Give the first count logic cells after skip their other drive."""
    changed = list(components)
    logic = [index for index, entry in enumerate(changed) if entry[1] in RESIZED][skip:skip + count]
    for index in logic:
        name, master, status, point, orient = changed[index]
        changed[index] = (name, RESIZED[master], status, point, orient)
    return changed


def write_def(path, design, components):
    lines = [
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 300000 60000 ) ;",
    ]
    for row in range(10):
        lines.append(f"ROW ROW_{row} CoreSite 0 {(row + 1) * ROW_HEIGHT} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO 200 BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, status, point, orient in components:
        lines.append(f"    - {name} {master} + {status} ( {point[0]} {point[1]} ) {orient} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco change layouts: wrote {path}, {len(components)} components")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the DEFs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    frozen = frozen_layout()
    replaced = replace_flops(frozen)
    write_def(os.path.join(args.out, "frozen.def"), "eco_changes", frozen)

    # Write six resized cells, over the limit of five
    write_def(os.path.join(args.out, "resized.def"), "eco_changes", resize(replaced, 6))

    # Write the macro 10 um to the east, with no cell changed
    moved = [entry if entry[0] != MACRO[0] else entry[:3] + ((MACRO[3][0] + 10000, MACRO[3][1]),) + entry[4:]
             for entry in replaced]
    write_def(os.path.join(args.out, "macro_moved.def"), "eco_changes", moved)

    # Write four resized cells and a flop moved beyond its padding, which is exactly at the limit
    beyond = resize(replaced, 4)
    name, master, status, point, orient = beyond[5]
    beyond[5] = (name, master, status, (point[0] + 3 * SITE, point[1]), orient)
    write_def(os.path.join(args.out, "at_limit.def"), "eco_changes", beyond)


if __name__ == "__main__":
    main()
