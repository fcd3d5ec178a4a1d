#!/usr/bin/env python3
"""Routed DEF with one clock wire moved by a track."""

import argparse
import re
import sys

SEGMENT = re.compile(r"^(\s*(?:NEW|\+ ROUTED)\s+)(\S+)(\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s+\(\s*)(\*|-?\d+)\s+(\*|-?\d+)"
                     r"(\s*\)\s*;?\s*)$")
TRACKS = re.compile(r"^TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)")


def clock_net(lines, prefix, wanted):
    """Return the net's name if the statement is a wanted clock net that feeds a CLK pin."""
    head = lines[0].split()
    if len(head) < 2 or head[0] != "-":
        return None
    name = head[1]
    if wanted:
        return name if name == wanted else None
    if not name.startswith(prefix):
        return None
    text = " ".join(lines)
    return name if re.search(r"\(\s*\S+\s+CLK\s*\)", text) else None


def shift(lines, pitches):
    """Move the first straight two-point segment by one track across its direction; return its description."""
    for index, line in enumerate(lines):
        match = SEGMENT.match(line)
        if not match:
            continue
        layer, x, y, x2, y2 = match.group(2), int(match.group(4)), int(match.group(5)), match.group(7), match.group(8)
        if x2 == "*" and y2 != "*":
            axis, step = "x", pitches.get((layer, "X"))
        elif y2 == "*" and x2 != "*":
            axis, step = "y", pitches.get((layer, "Y"))
        else:
            continue
        if not step:
            continue
        if axis == "x":
            x += step
        else:
            y += step
        lines[index] = (match.group(1) + layer + match.group(3) + f"{x} {y}" + match.group(6) + f"{x2} {y2}"
                        + match.group(9))
        return f"{layer} segment at line {index + 1} of the net moved {step} in {axis} (one {layer} track)"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="copy with the clock wire moved")
    parser.add_argument("--prefix", default="clknet_", help="names of the clock tree's nets")
    parser.add_argument("--net", help="take this net in place of the first clock net")
    args = parser.parse_args()

    # Copy line by line, holding one net statement at a time
    pitches = {}
    section = None
    statement = []
    moved = None
    with open(args.def_path) as source, open(args.out, "w") as target:
        for line in source:
            if section is None:
                found = TRACKS.match(line)
                if found:
                    pitches[(found.group(3), found.group(1))] = int(found.group(2))
                if line.startswith("NETS "):
                    section = "NETS"
                target.write(line)
                continue
            if line.startswith("END NETS"):
                section = None
                target.write(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            name = None if moved else clock_net(statement, args.prefix, args.net)
            if name:
                change = shift(statement, pitches)
                if change:
                    moved = (name, change)
            target.writelines(statement)
            statement = []

    if not moved:
        print(f"moved_clock_wire: no clock net with a straight segment found in {args.def_path}")
        return 1
    print(f"moved_clock_wire: net {moved[0]}")
    print(f"moved_clock_wire: {moved[1]}, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
