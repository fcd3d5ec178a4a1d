#!/usr/bin/env python3
"""Channel widths between the quadrants of a placed top."""

import argparse
import re
import sys

ROTATED = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


def progress(text):
    print(f"channels: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def read_sizes(paths, master):
    for path in paths:
        text = read_text(path)
        match = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\s*$",
                          text, re.M | re.S)
        if not match:
            continue
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(1), re.M)
        if not size:
            raise CheckError(f"{path}: macro {master} has no SIZE")
        return float(size.group(1)), float(size.group(2))
    raise CheckError(f"no LEF among {', '.join(paths)} defines {master}")


def read_placements(path, master):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    placements = []
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.M | re.S):
        name, cell, rest = entry.groups()
        if cell != master:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if not place:
            raise CheckError(f"{path}: {name} is not placed")
        placements.append((name, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)))
    return placements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the quadrant's outline")
    parser.add_argument("--master", default="tdca_quadrant")
    parser.add_argument("--limit", type=float, default=40.0, help="widest channel in um")
    parser.add_argument("--count", type=int, default=4, help="quadrants expected")
    args = parser.parse_args()

    try:
        width, height = read_sizes(args.lef, args.master)
        progress(f"{args.master} is {width:.2f} x {height:.2f} um")
        placements = read_placements(args.def_path, args.master)
    except CheckError as error:
        progress(f"FAIL, {error}")
        return 2
    progress(f"{len(placements)} instances of {args.master} in {args.def_path}")
    if len(placements) != args.count:
        progress(f"FAIL, expected {args.count} instances")
        return 2

    # Outline of each instance, turned where its orientation says so
    boxes = []
    for name, x, y, orientation in placements:
        w, h = (height, width) if orientation in ROTATED else (width, height)
        boxes.append((x, y, x + w, y + h, name))
    boxes.sort()

    # Each instance's channel to the next one east in the same row
    failures = 0
    channels = 0
    for index, (lx, ly, ux, uy, name) in enumerate(boxes):
        neighbours = [box for box in boxes[index + 1:] if box[1] < uy and box[3] > ly]
        if not neighbours:
            continue
        east = min(neighbours)
        gap = east[0] - ux
        ok = 0.0 <= gap <= args.limit
        channels += 1
        failures += not ok
        progress(f"{name} to {east[4]}: {gap:.2f} um, {'pass' if ok else 'FAIL'}")
    if channels != args.count - 1:
        progress(f"FAIL, {channels} channels found for {args.count} instances in a row")
        return 1
    progress(f"{channels - failures} of {channels} channels within {args.limit:.2f} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
