#!/usr/bin/env python3
"""Spare groups added to a placed DEF."""

import argparse
import bisect
import re
import sys

GROUP = ["sg13g2_sdfrbpq_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_2", "sg13g2_buf_2",
         "sg13g2_a21oi_1", "sg13g2_mux2_1", "sg13g2_xor2_1"]
ANCHOR = re.compile(r"^sg13g2_(nand|nor|inv|buf|a2|o2|xor|xnor|and|or)\w*$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF to copy")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--pitch", type=float, default=360.0,
                        help="spacing in um of the groups in each row of the checkerboard")
    parser.add_argument("--drop-near", type=float, nargs=2, metavar=("X", "Y"),
                        help="leave out every group within 150 um of this point, in um")
    parser.add_argument("--banned-group", type=int, action="append", default=[],
                        help="group whose flop is the banned drive-1 scan flop")
    parser.add_argument("--other-prefix", help="name of one more spare inverter, under another prefix")
    parser.add_argument("--unchained-flop", help="name of one more scan flop, on no chain and not a spare")
    parser.add_argument("--copies", type=int, default=1, help="cells of each master in a group")
    parser.add_argument("--on-rows", action="store_true",
                        help="anchor on the nearest row site rather than on a logic cell, for a sparse top")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)",
                                              text, re.M).groups()]
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.index("\nEND COMPONENTS", header.end())

    # Anchor each group on a plain logic cell with another 15 to 40 um to its right in
    # the same row, so that the group lies clear of every macro halo
    cells = []
    for line in text[header.end():end].splitlines():
        match = COMPONENT.match(line)
        if match and ANCHOR.match(match.group(2)):
            cells.append((int(match.group(3)), int(match.group(4)), match.group(5)))
    by_row = {}
    for x, y, _ in cells:
        by_row.setdefault(y, []).append(x)
    for xs in by_row.values():
        xs.sort()
    anchors = []
    for x, y, orient in cells:
        xs = by_row[y]
        following = xs[bisect.bisect_left(xs, x + 15 * units):bisect.bisect_right(xs, x + 40 * units)]
        if following:
            anchors.append((x, y, orient))
    if not anchors:
        sys.exit(f"add spares: no logic cell to anchor on in {args.def_path}")
    rows = [(int(x), int(y), orient, int(count) * int(step))
            for x, y, orient, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1"
                                                         r"\s+STEP\s+(\d+)\s+0", text, re.M)]
    pitch = round(args.pitch * units)
    targets = []
    for row, y in enumerate(range(die[1] + pitch // 4, die[3], pitch // 2)):
        for x in range(die[0] + (pitch // 4 if row % 2 == 0 else 3 * pitch // 4), die[2], pitch):
            targets.append((x, y))

    lines = []
    groups = 0
    for number, (x, y) in enumerate(targets):
        if args.on_rows:
            row = min(rows, key=lambda row: abs(row[1] - y) + max(0, row[0] - x, x - row[0] - row[3]))
            site = 480 * round(min(max(x, row[0]), row[0] + row[3] - 8 * 480 * args.copies) / 480)
            anchor = (site, row[1], row[2])
        else:
            anchor = min(anchors, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
        if args.drop_near and abs(anchor[0] / units - args.drop_near[0]) + abs(anchor[1] / units - args.drop_near[1]) < 150:
            continue
        groups += 1
        for master in GROUP:
            if master == "sg13g2_sdfrbpq_2" and number in args.banned_group:
                master = "sg13g2_sdfrbpq_1"
            for copy in range(args.copies):
                short = master.replace("sg13g2_", "") + (f"_{copy}" if copy else "")
                lines.append(f"    - spare_{number}_{short} {master} + PLACED ( {anchor[0]} {anchor[1]} ) {anchor[2]} ;")
    place = anchors[len(anchors) // 2]
    if args.other_prefix:
        lines.append(f"    - {args.other_prefix} sg13g2_inv_2 + PLACED ( {place[0]} {place[1]} ) {place[2]} ;")
    if args.unchained_flop:
        lines.append(f"    - {args.unchained_flop} sg13g2_sdfrbpq_2 + PLACED ( {place[0]} {place[1]} ) {place[2]} ;")

    count = int(header.group(1)) + len(lines)
    text = text[:header.start()] + f"COMPONENTS {count} ;" + text[header.end():end] + "\n" + "\n".join(lines) + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"add spares: wrote {args.out}, {groups} groups of {len(GROUP) * args.copies} cells at {args.pitch:g} um, "
          f"{len(lines)} components added")


if __name__ == "__main__":
    main()
