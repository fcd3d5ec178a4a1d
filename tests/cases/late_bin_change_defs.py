#!/usr/bin/env python3
"""Base and late-bin layouts of 300 cells."""

import argparse
import os

CELLS = 300
SITE = 480
ROW_HEIGHT = 3780
MASTERS = ["sg13g2_nand2_1", "sg13g2_inv_1", "sg13g2_buf_2", "sg13g2_a21oi_1", "sg13g2_nor2_1",
           "sg13g2_sdfrbpq_2"]
SPARES = ["sg13g2_sdfrbpq_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_2"]
MACRO = ("u_sram", "RM_IHPSG13_2P_256x32_c2_bm_bist", "FIXED", (400000, 20000), "N")


def orient(row):
    return "N" if row % 2 == 0 else "FS"


def base_layout():
    """Return [(name, master, status, (x, y), orient)]: logic, one macro and fill."""
    components = []
    for index in range(CELLS):
        row, column = divmod(index, 30)
        components.append((f"u_logic_{index}", MASTERS[index % len(MASTERS)], "PLACED",
                           (column * 20 * SITE, (row + 1) * ROW_HEIGHT), orient(row)))
    components.append(MACRO)
    for row in range(10):
        components.append((f"FILLER_{row}_0", "sg13g2_fill_2", "PLACED", (600 * SITE, (row + 1) * ROW_HEIGHT),
                           orient(row)))
    return components


def with_spares(components):
    """Add two spare groups over the fill, whose cells give way to them."""
    changed = [entry for entry in components if not entry[0].startswith("FILLER_")]
    for group, row in enumerate((2, 7)):
        for offset, master in enumerate(SPARES):
            changed.append((f"spare_{group}_{master.replace('sg13g2_', '')}", master, "PLACED",
                            ((600 + 10 * offset) * SITE, (row + 1) * ROW_HEIGHT), orient(row)))
    return changed


def patched(components, added, resized):
    """Add cells named late_bin_* in row 9 and give the first logic cells another drive."""
    changed = list(components)
    for index in range(added):
        changed.append((f"late_bin_{index}", "sg13g2_o21ai_1", "PLACED", ((620 + 10 * index) * SITE, 10 * ROW_HEIGHT),
                        orient(9)))
    for position, entry in enumerate(changed[:resized]):
        name, master, status, point, direction = entry
        changed[position] = (name, master.replace("_1", "_2"), status, point, direction)
    return changed


def write_def(path, components):
    lines = [
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN late_bin_changes ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 60000 ) ;",
    ]
    for row in range(10):
        lines.append(f"ROW ROW_{row} CoreSite 0 {(row + 1) * ROW_HEIGHT} {orient(row)} DO 800 BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, status, point, direction in components:
        lines.append(f"    - {name} {master} + {status} ( {point[0]} {point[1]} ) {direction} ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"late-bin change layouts: wrote {path}, {len(components)} components")


def write_log(folder, text):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "repair.log"), "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the DEFs and logs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    base = base_layout()
    spared = with_spares(base)
    write_def(os.path.join(args.out, "base.def"), base)

    # Write two new cells and one resized, exactly 1%
    write_def(os.path.join(args.out, "at_limit.def"), patched(spared, 2, 1))

    # Write two new cells and two resized, over 1%
    write_def(os.path.join(args.out, "over.def"), patched(spared, 2, 2))

    # Write one base cell a site to the east, with nothing else changed
    moved = list(spared)
    name, master, status, point, direction = moved[40]
    moved[40] = (name, master, status, (point[0] + SITE, point[1]), direction)
    write_def(os.path.join(args.out, "moved.def"), moved)

    # Write one new cell at a level where only spares may change, and logs with and without a repair
    write_def(os.path.join(args.out, "top_cell.def"), patched(spared, 1, 0))
    write_log(os.path.join(args.out, "logs_plain"), "eco: 16 spares placed\neco: repair changed 0 cells\n")
    write_log(os.path.join(args.out, "logs_repair"), "slow: setup WNS -0.042\neco: repair changed 1 cells\n")


if __name__ == "__main__":
    main()
