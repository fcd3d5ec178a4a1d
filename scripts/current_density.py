#!/usr/bin/env python3
"""Current density of the power grid."""

import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_geometry  # noqa: E402

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
SAMPLES = (0.0, 0.25, 0.5, 0.75, 1.0)

# The solver merges close nodes, so a via's two nodes can sit a few um off its cuts.
VIA_SEARCH_UM = 10.0


class CheckError(Exception):
    pass


def progress(text):
    print(f"current_density: {text}", flush=True)


def read_limits(path):
    """Return the LEF's layers in order as (name, type) and {layer: limit}, in mA per um or per cut."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    order = []
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        if not kind:
            continue
        order.append((name, kind.group(1)))
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+(.*?);", body, re.M | re.S)
        if density is None:
            continue
        value = density.group(1).split()
        if len(value) != 1:
            raise CheckError(f"{path}: {name} gives its DC limit as a table, which this check does not read")
        limits[name] = float(value[0])
    if not limits:
        raise CheckError(f"{path} gives no DCCURRENTDENSITY")
    return order, limits


class Index:
    """Rectangles of one layer, bucketed on a coarse grid."""

    def __init__(self, dbu):
        self.size = int(BUCKET_UM * dbu)
        self.buckets = defaultdict(list)

    def add(self, rect, item):
        for bx in range(rect[0] // self.size, rect[2] // self.size + 1):
            for by in range(rect[1] // self.size, rect[3] // self.size + 1):
                self.buckets[bx, by].append((rect, item))

    def at(self, x, y):
        for rect, item in self.buckets.get((x // self.size, y // self.size), ()):
            if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                yield rect, item

    def near(self, x, y, radius):
        seen = set()
        for bx in range((x - radius) // self.size, (x + radius) // self.size + 1):
            for by in range((y - radius) // self.size, (y + radius) // self.size + 1):
                for rect, item in self.buckets.get((bx, by), ()):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield rect, item


def distance(rect, point):
    return (max(rect[0] - point[0], 0, point[0] - rect[2]) +
            max(rect[1] - point[1], 0, point[1] - rect[3]))


def cross_width(index, x, y, horizontal):
    """Width of the net's metal across the current's direction at one point, or None outside it."""
    spans = [(rect[1], rect[3]) if horizontal else (rect[0], rect[2]) for rect, _ in index.at(x, y)]
    if not spans:
        return None
    centre = y if horizontal else x
    spans.sort()
    low, high = None, None
    for start, end in spans:
        if high is None or start > high:
            if high is not None and low <= centre <= high:
                break
            low, high = start, end
        else:
            high = max(high, end)
    return high - low


def read_rows(path, layers):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        header = [column.strip() for column in header]
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise CheckError(f"{path} has no column {', '.join(missing)}")
        where = [header.index(column) for column in COLUMNS]
        rows = []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                values = [row[position].strip() for position in where]
                parsed = (values[0], float(values[1]), float(values[2]),
                          values[3], float(values[4]), float(values[5]), abs(float(values[6])))
            except (IndexError, ValueError):
                raise CheckError(f"{path} line {number} cannot be read: {','.join(row)}")
            for layer in (parsed[0], parsed[3]):
                if layer not in layers:
                    raise CheckError(f"{path} line {number}: layer {layer} is not in the technology LEF")
            rows.append(parsed)
    if not rows:
        raise CheckError(f"{path} holds no segments")
    return rows


def check_net(net, rows, order, limits, dbu, wires, vias):
    """Return per-layer results {layer: [count, worst ratio, row, width or cuts]} and the segments in pin metal."""
    indexes = defaultdict(lambda: Index(dbu))
    for layer, rect in wires:
        indexes[layer].add(rect, None)
    via_indexes = defaultdict(lambda: Index(dbu))
    for via in vias:
        via_indexes[via[1], via[2]].add(via[4], via)

    cut_between = {}
    for position, (layer, kind) in enumerate(order):
        if kind == "CUT" and 0 < position < len(order) - 1:
            cut_between[order[position - 1][0], order[position + 1][0]] = layer
    order = [layer for layer, _ in order]

    # Assign each via row to the via it lies in
    via_rows = defaultdict(list)
    results = {}
    in_pins = []
    for count, row in enumerate(rows, start=1):
        if count % 50000 == 0:
            progress(f"{net}: {count} of {len(rows)} rows")
        layer0, x0, y0, layer1, x1, y1, current = row
        p0 = (round(x0 * dbu), round(y0 * dbu))
        p1 = (round(x1 * dbu), round(y1 * dbu))
        if layer0 != layer1:
            bottom, top = sorted((layer0, layer1), key=order.index)
            if (bottom, top) not in cut_between:
                raise CheckError(f"{net}: via from {bottom} to {top} spans more than one cut layer")
            if cut_between[bottom, top] not in limits:
                raise CheckError(f"{net}: {cut_between[bottom, top]} has no DC limit in the technology LEF")
            middle = ((p0[0] + p1[0]) // 2, (p0[1] + p1[1]) // 2)
            radius = abs(p1[0] - p0[0]) + abs(p1[1] - p0[1]) + int(VIA_SEARCH_UM * dbu)
            found = list(via_indexes[bottom, top].near(*middle, radius))
            if not found:
                raise CheckError(f"{net}: no via of the layout from {bottom} to {top} near ({x0}, {y0})")
            via = min(found, key=lambda item: distance(item[0], p0) + distance(item[0], p1))[1]
            via_rows[id(via)].append((row, via, cut_between[bottom, top]))
            continue
        if layer0 not in limits:
            raise CheckError(f"{net}: {layer0} has no DC limit in the technology LEF")
        # Take the narrowest cross-section of the net's metal along the segment as its width,
        # because the file gives none. A segment outside the grid's shapes runs in a cell's pin.
        horizontal = abs(p1[0] - p0[0]) >= abs(p1[1] - p0[1])
        widths = [cross_width(indexes[layer0], round(p0[0] + (p1[0] - p0[0]) * share),
                              round(p0[1] + (p1[1] - p0[1]) * share), horizontal) for share in SAMPLES]
        if None in widths or min(widths) <= 0:
            in_pins.append(row)
            continue
        width = min(widths) / dbu
        ratio = current * 1000.0 / (limits[layer0] * width)
        record(results, layer0, ratio, row, f"{width:.2f} um")

    # Split each via's current evenly over its cuts, row by row
    for entries in via_rows.values():
        share = entries[0][1][3] / len(entries)
        for row, via, cut in entries:
            ratio = row[6] * 1000.0 / (limits[cut] * share)
            record(results, cut, ratio, row, f"{share:g} cuts of {via[0]}")
    return results, in_pins


def record(results, layer, ratio, row, size):
    entry = results.setdefault(layer, [0, -1.0, None, None, 0])
    entry[0] += 1
    if ratio > 1.0:
        entry[4] += 1
    if ratio > entry[1]:
        entry[1:4] = [ratio, row, size]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder, or one NET.current.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that sign-off analysed")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--level", default="", help="name printed in the summary")
    args = parser.parse_args()

    try:
        if os.path.isdir(args.ir):
            files = sorted(glob.glob(os.path.join(args.ir, "*.current.csv")))
        elif os.path.isfile(args.ir) and args.ir.endswith(".current.csv"):
            files = [args.ir]
        else:
            raise CheckError(f"{args.ir} is neither an ir folder nor a NET.current.csv")
        if not files:
            raise CheckError(f"no NET.current.csv in {args.ir}")
        nets = {os.path.basename(path)[:-len(".current.csv")]: path for path in files}
        progress(f"reading {args.tech_lef}")
        order, limits = read_limits(args.tech_lef)
        progress(f"reading the grid of {', '.join(nets)} from {args.def_path}")
        dbu, wires, vias = def_geometry.read_supply_geometry(args.def_path, args.tech_lef, list(nets))
        failures = 0
        worst = (-1.0, "", "")
        header = (f"{'net':<6} {'layer':<10} {'checked':>8} {'over':>5} {'worst':>7}  {'current mA':>10}  "
                  f"{'size':<34} where (um)")
        for net, path in nets.items():
            if not wires[net]:
                raise CheckError(f"{args.def_path} has no wires of net {net}")
            progress(f"reading {path}")
            rows = read_rows(path, {layer for layer, _ in order})
            progress(f"{net}: {len(rows)} rows, {len(wires[net])} shapes and {len(vias[net])} vias in the layout")
            results, in_pins = check_net(net, rows, order, limits, dbu, wires[net], vias[net])
            print(header)
            names = [layer for layer, _ in order]
            for layer in sorted(results, key=names.index):
                count, ratio, row, size, over = results[layer]
                failures += over
                if ratio > worst[0]:
                    worst = (ratio, net, layer)
                print(f"{net:<6} {layer:<10} {count:>8} {over:>5} {ratio:>7.3f}  {row[6] * 1000:>10.4f}  "
                      f"{size:<34} ({row[1]:.2f}, {row[2]:.2f}) to ({row[4]:.2f}, {row[5]:.2f})")
            if in_pins:
                largest = max(in_pins, key=lambda row: row[6])
                progress(f"{net}: {len(in_pins)} segments lie in cell or macro pins, not in the grid, and are "
                         f"left to the cells' own rules (largest {largest[6] * 1000:.4f} mA on {largest[0]})")
    except (CheckError, def_geometry.GeometryError) as error:
        progress(f"FAIL {error}")
        return 2
    except (ValueError, IndexError, KeyError) as error:
        progress(f"FAIL cannot parse the layout: {error!r}")
        return 2
    level = f"{args.level} " if args.level else ""
    figure = f"worst {worst[0]:.3f} of the limit on {worst[1]} {worst[2]}"
    if failures:
        progress(f"{level}FAIL: {failures} segments or vias over the DC limit, {figure}")
        return 1
    progress(f"{level}PASS: every segment and via within the DC limit, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
