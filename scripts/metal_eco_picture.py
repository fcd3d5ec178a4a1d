#!/usr/bin/env python3
"""Metal-only ECO picture."""

import argparse
import hashlib
import math
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_geometry  # noqa: E402
import top_picture  # noqa: E402
from late_bin_picture import (FILLER, SPARE, centre, design_name, diamond, patch_clusters,  # noqa: E402
                              placement, read_orientations, render, ring)
from top_picture import PictureError, block_text, left_text  # noqa: E402

# Marker and text sizes in pixels of the finished picture
WIRE = 4
ZOOM_WIRE = 5
SPARE_SYMBOL = 10
USED_RING = 3
LEGEND_TEXT = 16
CAPTION_TEXT = 14
TITLE_TEXT = 22
USED_LABEL = 16
ZOOM_LABEL = 18
NET_LABEL = 15
# The label font is about 0.9 of its size wide a character
CHARACTER_WIDTH = 0.9
# Distances in pixels beyond the nearest label spots, tried in turn
FAR_STEPS = (40, 90, 150, 220)

# Zoom window margin around the changed wiring, as a share of its size
ZOOM_PADDING = 0.18


def progress(text):
    print(f"metal_eco_picture: {text}", flush=True)


def read_changed_nets(path):
    names = [line.strip().replace("\\", "") for line in def_geometry.read_lines(path) if line.strip()]
    if not names:
        raise PictureError(f"{path} names no changed net")
    return names


def read_used_spares(path):
    """Return the spare instances of a used-spares table, whose first column is the spare."""
    lines = [line.split("\t") for line in def_geometry.read_lines(path) if line.strip()]
    if not lines or lines[0][0] != "spare":
        raise PictureError(f"{path} does not start with a 'spare' column")
    spares = [fields[0].replace("\\", "") for fields in lines[1:]]
    if not spares:
        raise PictureError(f"{path} lists no used spare")
    return spares


def read_changed_routes(path, names):
    """Return {net: (connected instances, wire segments)} of the named nets, failing on one missing or unrouted."""
    wanted = set(names)
    routes = {}
    for statement in top_picture.def_statements(path, "NETS"):
        name = statement[1].replace("\\", "")
        if name not in wanted:
            continue
        instances = []
        position = 2
        while position < len(statement) and statement[position] == "(":
            if statement[position + 1] != "PIN":
                instances.append(statement[position + 1].replace("\\", ""))
            position += 4
        segments = top_picture.route_segments(statement[position:])
        if not segments:
            raise PictureError(f"{path}: changed net {name} has no routed wire")
        routes[name] = (instances, segments)
    missing = [name for name in names if name not in routes]
    if missing:
        raise PictureError(f"{path} has no net {', '.join(missing)}")
    return routes


def check_used_spares(path, spares, components, routes):
    """Fail on a used spare that is not placed, not a spare or on no changed net."""
    joined = {instance for instances, _ in routes.values() for instance in instances}
    for spare in spares:
        if spare not in components:
            raise PictureError(f"{path} has no instance {spare}")
        if not SPARE.match(spare):
            raise PictureError(f"used spare {spare} is not named as a spare cell")
        if spare not in joined:
            raise PictureError(f"used spare {spare} has no pin on a changed net of {path}")


def spare_groups(spares, boxes):
    """Return {group: [boxes]} of the used spares."""
    groups = {}
    for spare in spares:
        groups.setdefault(SPARE.match(spare).group(1), []).append(boxes[spare])
    return groups


def group_label(group, spares):
    members = [spare for spare in spares if SPARE.match(spare).group(1) == group]
    if len(members) == 1:
        return members[0]
    return f"{group}: " + ", ".join(member[len(group) + 1:] for member in members)


def ring_around(boxes, least):
    """Centre and radius of a ring around a group of cell boxes."""
    xs = [x for box in boxes for x in (box[0], box[2])]
    ys = [y for box in boxes for y in (box[1], box[3])]
    middle = ((min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2)
    radius = max(least, round(((max(xs) - min(xs)) ** 2 + (max(ys) - min(ys)) ** 2) ** 0.5 / 2) + least // 2)
    return middle, radius


def segment_paths(segments, width):
    return [db.Path([db.Point(x0, y0), db.Point(x1, y1)], width) for x0, y0, x1, y1 in segments]


def wire_region(segments, width):
    region = db.Region()
    for path in segment_paths(segments, width):
        region.insert(path)
    return region.merged()


def zoom_window(routes, spare_boxes, span):
    """Box around the used spares and every changed net no wider or taller than span, with a margin."""
    boxes = list(spare_boxes)
    for _, segments in routes.values():
        xs = [x for segment in segments for x in (segment[0], segment[2])]
        ys = [y for segment in segments for y in (segment[1], segment[3])]
        if max(xs) - min(xs) <= span and max(ys) - min(ys) <= span:
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    window = db.Box()
    for box in boxes:
        window += db.Box(*box)
    pad = round(max(window.width(), window.height()) * ZOOM_PADDING)
    return window.enlarged(pad, pad)


class Labels:
    """Text labels put at the first spot clear of the wires, the rings and each other."""

    def __init__(self, shapes, leaders, bounds, pixel, taken):
        self.shapes = shapes
        self.leaders = leaders
        self.bounds = bounds
        self.pixel = pixel
        self.taken = taken
        self.boxes = db.Region()
        self.count = 0
        self.crowded = 0

    def place(self, label, size, spots, bounds=None):
        width = round(len(label) * size * CHARACTER_WIDTH * self.pixel)
        height = round(size * 1.6 * self.pixel)
        chosen = None
        for x, y, side, anchor in spots:
            box = label_box(x, y, side, width, height)
            if not box.inside(bounds or self.bounds) or not (self.taken & db.Region(box)).is_empty():
                continue
            leader = anchor and leader_path(anchor, box, round(1.5 * self.pixel))
            if leader and not (self.boxes & db.Region(leader)).is_empty():
                continue
            chosen = (box, leader)
            break
        if chosen is None:
            self.crowded += 1
            chosen = (label_box(*spots[0][:3], width, height), None)
        box, leader = chosen
        self.taken.insert(box)
        self.boxes.insert(box)
        if leader:
            self.leaders.insert(leader)
            self.taken.insert(leader)
        self.shapes.insert(left_text(label, db.Vector(box.left, box.center().y), round(size * self.pixel)))
        self.count += 1


def leader_path(anchor, box, width):
    """Line from a point, less a clearance, to the nearest point of a label box."""
    (x, y), clearance = anchor
    end_x = min(max(x, box.left), box.right)
    end_y = min(max(y, box.bottom), box.top)
    length = math.hypot(end_x - x, end_y - y)
    if length <= clearance:
        return None
    start_x = x + (end_x - x) * clearance / length
    start_y = y + (end_y - y) * clearance / length
    return db.Path([db.Point(round(start_x), round(start_y)), db.Point(end_x, end_y)], width)


def spots_around(point, reach, clearance, pixel):
    """Label spots beside a point, then further out with a leader back to it."""
    x, y = point
    sides = [(1, 0, "east"), (-1, 0, "west")]
    sides += [(0, sign, side + align) for sign, side in ((1, "north"), (-1, "south"))
              for align in ("", "west", "east")]
    spots = [(x + dx * reach, y + dy * reach, side, None) for dx, dy, side in sides]
    for step in FAR_STEPS:
        distance = reach + round(step * pixel)
        diagonal = round(distance * 0.7)
        spots += [(x + dx * distance, y + dy * distance, side, ((x, y), clearance)) for dx, dy, side in sides]
        spots += [(x + dx * diagonal, y + dy * diagonal, side, ((x, y), clearance))
                  for dx, dy, side in ((1, 1, "east"), (-1, 1, "west"), (1, -1, "east"), (-1, -1, "west"))]
    return spots


def label_box(x, y, side, width, height):
    """Box of a label that starts at, ends at, stands on or hangs from a point."""
    if side == "east":
        return db.Box(x, y - height // 2, x + width, y + height // 2)
    if side == "west":
        return db.Box(x - width, y - height // 2, x, y + height // 2)
    bottom, top = (y, y + height) if side.startswith("north") else (y - height, y)
    if side.endswith("west"):
        return db.Box(x - width, bottom, x, top)
    if side.endswith("east"):
        return db.Box(x, bottom, x + width, top)
    return db.Box(x - width // 2, bottom, x + width // 2, top)


def scale_length(width_um):
    """Round length for a scale bar of about a sixth of the window."""
    for length in (1, 2, 5, 10, 20, 25, 50, 100, 200, 500):
        if length >= width_um / 6:
            return length
    return 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the quadrant or the top")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology, cell, SRAM and quadrant LEF, repeatable, for the instances' sizes")
    parser.add_argument("--changed-nets", required=True, help="changed nets, one a line")
    parser.add_argument("--used-spares", required=True, help="used spares table, the spare in its first column")
    parser.add_argument("--block-def", help="routed DEF of a hardened block whose changes are drawn in its instances")
    parser.add_argument("--block-changed-nets", help="the block's changed nets")
    parser.add_argument("--block-used-spares", help="the block's used spares")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=3000, help="image width in pixels")
    parser.add_argument("--zoom-span", type=float, default=300.0,
                        help="um, a changed net wider or taller than this is cut by the zoom instead of sizing it")
    parser.add_argument("--run", required=True, help="command and commit that drew the picture, for its caption")
    parser.add_argument("--title", help="title line, by default the design name")
    args = parser.parse_args()
    block_args = [args.block_def, args.block_changed_nets, args.block_used_spares]
    if any(block_args) and not all(block_args):
        parser.error("--block-def, --block-changed-nets and --block-used-spares go together")

    try:
        return draw(args)
    except (PictureError, def_geometry.GeometryError) as error:
        progress(f"FAIL {error}")
        return 1


def read_level(def_path, changed_path, spares_path, macros):
    """Read one level's instances, changed nets and used spares, checked against each other."""
    components = top_picture.read_components(def_path, macros)
    names = read_changed_nets(changed_path)
    routes = read_changed_routes(def_path, names)
    spares = read_used_spares(spares_path)
    check_used_spares(def_path, spares, components, routes)
    segments = sum(len(segments) for _, segments in routes.values())
    progress(f"read {len(components)} instances of {def_path}, {len(routes)} changed nets"
             f" ({segments} wire segments) and {len(spares)} used spares")
    return components, routes, spares


def draw(args):
    # Read the LEF sizes, the layout and its change lists
    macros = top_picture.read_lef_macros(args.lef)
    progress(f"read {len(macros)} masters from {len(args.lef)} LEF files")
    dbu, die, _ = def_geometry.read_pins(args.def_path)
    if dbu != 1000:
        raise PictureError(f"{args.def_path} has {dbu} units per um, this script draws at 1000")
    design = design_name(args.def_path)
    components, routes, spares = read_level(args.def_path, args.changed_nets, args.used_spares, macros)
    boxes = {name: box for name, (_, box) in components.items()}
    joined = {instance for instances, _ in routes.values() for instance in instances} - set(spares)

    # Read the block whose changes are drawn in each of its instances
    block = None
    if args.block_def:
        block_name = design_name(args.block_def)
        if block_name not in macros:
            raise PictureError(f"no LEF gives the size of block {block_name} from {args.block_def}")
        instances = [name for name, (master, _) in components.items() if master == block_name]
        if not instances:
            raise PictureError(f"{args.def_path} has no instance of {block_name} from {args.block_def}")
        _, block_die, _ = def_geometry.read_pins(args.block_def)
        block_components, block_routes, block_spares = read_level(
            args.block_def, args.block_changed_nets, args.block_used_spares, macros)
        orientations = read_orientations(args.def_path)
        block = (block_name, instances, block_die, orientations, block_routes, block_spares,
                 {spare: block_components[spare][1] for spare in block_spares})
        del block_components

    # Place the zoom beside a squarish die and under a wide one
    window = zoom_window(routes, [boxes[spare] for spare in spares], round(args.zoom_span * 1000))
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    beside = die_width < 2 * die_height
    inset_gap = max(die_width, die_height) // 25
    if beside:
        inset_height = die_height
        inset_width = round(inset_height * window.width() / window.height())
        inset = db.Box(die[2] + inset_gap, die[1], die[2] + inset_gap + inset_width, die[3])
    else:
        inset_height = round(2 * die_height)
        inset_width = min(round(inset_height * window.width() / window.height()), die_width)
        inset_height = round(inset_width * window.height() / window.width())
        left = min(max(window.center().x - inset_width // 2, die[0]), die[2] - inset_width)
        inset = db.Box(left, die[1] - inset_gap - inset_height, left + inset_width, die[1] - inset_gap)
    magnification = inset.width() / window.width()
    zoom = db.ICplxTrans(magnification, 0, False, inset.left - window.left * magnification,
                         inset.bottom - window.bottom * magnification)
    progress(f"zoom on {window.width() / 1000:.1f} x {window.height() / 1000:.1f} um at"
             f" ({window.left / 1000:.1f}, {window.bottom / 1000:.1f}) um, x{magnification:.1f}")

    # Scale the markers to the picture, in dbu per pixel
    margin = max(die_width, die_height) // 40
    extent = db.Box(*die) + inset
    pixel = (extent.width() + 2 * margin) / args.width

    def pixels(count):
        return round(count * pixel)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("metal_eco_picture")
    layers = []

    def layer(fill, frame, width=1, dither=0):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((len(layers) + 1, fill, frame, width, dither))
        return top.shapes(index)

    # Define the layers from the bottom up
    cells = layer(0xe6e6e6, 0xe6e6e6)
    zoom_cells = layer(0xe6e6e6, 0xbdbdbd)
    blocks_layer = layer(0xf7f7f7, 0x202020, width=3)
    srams = layer(0xf8eec8, 0x8a7a40, width=2)
    spare_cells = layer(0xa9c4f0, 0x7fa8ea)
    joined_cells = layer(0xb0b0b0, 0x505050)
    outline = layer(0xffffff, 0x000000, width=2, dither=1)
    leaders = layer(0x808080, 0x808080)
    labels = layer(0x505050, 0x505050)
    spare_marks = layer(0x7fa8ea, 0x3f68b8)
    wires = layer(0xe41a1c, 0xe41a1c)
    zoom_wires = layer(0xe41a1c, 0x7a0000)
    used_cells = layer(0x0b3d91, 0x0b3d91)
    used_rings = layer(0x0b3d91, 0x0b3d91)
    text = layer(0x000000, 0xffffff)

    # Draw the instances, macros and blocks, and their parts inside the zoom window
    counts = {"cells": 0, "sram": 0, "block": 0}
    groups = {}
    window_region = db.Region(window)

    def zoomed(region):
        return (region & window_region).transformed(zoom)

    for name, (master, box) in components.items():
        shape = db.Box(*box)
        inside = shape.overlaps(window)
        if master.startswith("RM_IHPSG13_"):
            srams.insert(shape)
            counts["sram"] += 1
            if inside:
                srams.insert(zoomed(db.Region(shape)))
            continue
        if not master.startswith("sg13g2_"):
            blocks_layer.insert(shape)
            counts["block"] += 1
            labels.insert(block_text(name, db.Vector(shape.center().x, box[3] - shape.height() // 6), pixels(22)))
            if inside:
                blocks_layer.insert(zoomed(db.Region(shape)))
            continue
        if FILLER.match(master):
            continue
        if name in spares:
            target = used_cells
        elif name in joined:
            target = joined_cells
        elif SPARE.match(name):
            target = spare_cells
            groups.setdefault(SPARE.match(name).group(1), []).append(centre(box))
        else:
            target = cells
            counts["cells"] += 1
        target.insert(shape)
        if inside:
            (zoom_cells if target is cells else target).insert(zoomed(db.Region(shape)))
    progress(f"drew {counts['cells']} cells, {counts['sram']} SRAM macros and {counts['block']} hardened blocks")

    # Draw the changed nets' wires, whole in the die and cut to the window in the zoom
    zoom_width = round(pixels(ZOOM_WIRE) / magnification)
    die_taken = db.Region()
    zoom_taken = db.Region()
    for net, (_, segments) in routes.items():
        region = wire_region(segments, pixels(WIRE))
        wires.insert(region)
        die_taken += region
        region = zoomed(wire_region(segments, zoom_width))
        zoom_wires.insert(region)
        zoom_taken += region

    # Draw the block's changes in each of its instances
    block_rings = []
    if block:
        block_name, instances, block_die, orientations, block_routes, block_spares, block_boxes = block
        for instance in instances:
            move = placement(components[instance][1], block_die, orientations[instance])
            for _, segments in block_routes.values():
                region = wire_region(segments, pixels(WIRE)).transformed(move)
                wires.insert(region)
                die_taken += region
            moved = {spare: db.Box(*box).transformed(move) for spare, box in block_boxes.items()}
            for box in moved.values():
                used_cells.insert(box)
            for group, group_boxes in spare_groups(block_spares, moved).items():
                middle, radius = ring_around([(box.left, box.bottom, box.right, box.top) for box in group_boxes],
                                             pixels(14))
                used_rings.insert(ring(middle, radius, pixels(USED_RING)))
                block_rings.append((instance, middle, radius, group_label(group, block_spares)))
        progress(f"drew {len(block_routes)} changed nets and {len(block_spares)} used spares of {block_name}"
                 f" in {len(instances)} instances")

    # Mark the spare groups left unused
    used_groups = spare_groups(spares, boxes)
    unused = {group: points for group, points in groups.items() if group not in used_groups}
    for group, points in sorted(unused.items()):
        mean = (round(sum(x for x, _ in points) / len(points)), round(sum(y for _, y in points) / len(points)))
        spare_marks.insert(diamond(mean, pixels(SPARE_SYMBOL / 2)))
    progress(f"spares: {len(used_groups)} groups used, {len(unused)} left")

    # Ring the used spare groups in the die and in the zoom
    die_rings = []
    zoom_rings = []
    for group, group_boxes in sorted(used_groups.items()):
        middle, radius = ring_around(group_boxes, pixels(14))
        used_rings.insert(ring(middle, radius, pixels(USED_RING)))
        die_rings.append((middle, radius, group))
        moved = [db.Box(*box).transformed(zoom) for box in group_boxes]
        middle, radius = ring_around([(box.left, box.bottom, box.right, box.top) for box in moved], pixels(22))
        used_rings.insert(ring(middle, radius, pixels(USED_RING)))
        zoom_rings.append((middle, radius, group))
    for middle, radius, _ in die_rings + [entry[1:3] + (None,) for entry in block_rings]:
        die_taken.insert(db.Box(middle[0] - radius, middle[1] - radius, middle[0] + radius, middle[1] + radius))
    for middle, radius, _ in zoom_rings:
        zoom_taken.insert(db.Box(middle[0] - radius, middle[1] - radius, middle[0] + radius, middle[1] + radius))

    # Frame the zoom window and its inset, joined at their near corners
    outline.insert(db.Box(*die))
    outline.insert(window)
    outline.insert(inset)
    if beside:
        corners = [(window.right, window.top, inset.left, inset.top),
                   (window.right, window.bottom, inset.left, inset.bottom)]
    else:
        corners = [(window.left, window.bottom, inset.left, inset.top),
                   (window.right, window.bottom, inset.right, inset.top)]
    for x0, y0, x1, y1 in corners:
        leaders.insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], pixels(1.5)))

    # Put the scale bar in the first corner of the zoom clear of wires
    length = scale_length(window.width() / 1000)
    bar_length = round(length * 1000 * magnification)
    area_width, area_height = bar_length + pixels(100), pixels(30)
    corners = [(inset.left + pixels(15), inset.bottom + pixels(10)),
               (inset.right - pixels(15) - area_width, inset.bottom + pixels(10)),
               (inset.left + pixels(15), inset.top - pixels(10) - area_height),
               (inset.right - pixels(15) - area_width, inset.top - pixels(10) - area_height)]
    areas = [db.Box(x, y, x + area_width, y + area_height) for x, y in corners]
    area = next((area for area in areas if (zoom_taken & db.Region(area)).is_empty()), areas[0])
    zoom_taken.insert(area)
    bar = db.Box(area.left, area.bottom + pixels(12), area.left + bar_length, area.bottom + pixels(18))
    text.insert(bar)
    text.insert(left_text(f"{length} um", db.Vector(bar.right + pixels(10), bar.center().y), pixels(LEGEND_TEXT)))

    # Head the zoom with its scale and place
    text.insert(left_text(f"zoom x{magnification:.1f} on the changed wiring, {window.width() / 1000:.0f} x"
                          f" {window.height() / 1000:.0f} um from ({window.left / 1000:,.1f}, "
                          f"{window.bottom / 1000:,.1f}) um",
                          db.Vector(inset.left, inset.top + pixels(18)), pixels(LEGEND_TEXT)))

    # Label the used spare groups in the zoom, then the nets from the shortest
    zoom_labels = Labels(text, leaders, inset, pixel, zoom_taken)
    label_gap = pixels(8)
    for middle, radius, group in zoom_rings:
        zoom_labels.place(group_label(group, spares), ZOOM_LABEL,
                          spots_around(middle, radius + label_gap, radius, pixel))
    pieces_of = {}
    for net, (_, segments) in routes.items():
        pieces = [(db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)) & window).transformed(zoom)
                  for x0, y0, x1, y1 in segments]
        pieces_of[net] = sorted((piece for piece in pieces if not piece.empty()),
                                key=lambda piece: piece.width() + piece.height(), reverse=True)
    reach = pixels(ZOOM_WIRE / 2) + label_gap // 2
    for net, pieces in sorted(pieces_of.items(), key=lambda item: sum(piece.width() + piece.height()
                                                                     for piece in item[1])):
        if not pieces:
            continue
        spots = []
        for piece in pieces:
            for share in (0.5, 0.25, 0.75):
                x = round(piece.left + share * piece.width())
                y = round(piece.bottom + share * piece.height())
                if piece.width() >= piece.height():
                    spots += [(x, y + reach, "north", None), (x, y - reach, "south", None)]
                else:
                    spots += [(x + reach, y, "east", None), (x - reach, y, "west", None)]
        middle = pieces[0].center()
        spots += [spot for spot in spots_around((middle.x, middle.y), reach, 0, pixel) if spot[3]]
        zoom_labels.place(net, NET_LABEL, spots)
    progress(f"labelled {zoom_labels.count} spare groups and nets in the zoom,"
             f" {zoom_labels.crowded} over other drawing")

    # Label the used spares in the die, a cluster of rings once
    die_labels = Labels(text, leaders, db.Box(*die), pixel, die_taken)
    centres = [db.Vector(*middle) for middle, _, _ in die_rings]
    for cluster in patch_clusters(centres, pixels(200)):
        members = [entry for entry, point in zip(die_rings, centres) if point in cluster]
        names = sorted(group for _, _, group in members)
        label = group_label(names[0], spares) if len(names) == 1 else "used spares of " + ", ".join(names)
        around = db.Box()
        for middle, radius, _ in members:
            around += db.Box(middle[0] - radius, middle[1] - radius, middle[0] + radius, middle[1] + radius)
        middle = around.center()
        die_labels.place(label, USED_LABEL,
                         [(middle.x, around.top + label_gap, "north", None),
                          (around.right + label_gap, middle.y, "east", None),
                          (around.left - label_gap, middle.y, "west", None),
                          (middle.x, around.bottom - label_gap, "south", None)])
    for instance, middle, radius, label in block_rings:
        die_labels.place(label, USED_LABEL, spots_around(middle, radius + label_gap, radius, pixel),
                         bounds=db.Box(*components[instance][1]))

    # Draw the legend under everything
    net_count = f"{len(routes)} nets"
    spare_count = f"{len(spares)}"
    if block:
        net_count += f", {len(block_routes)} in each {block_name}"
        spare_count += f", {len(block_spares)} in each {block_name}"
    entries = [(f"changed net wiring ({net_count})", wires), (f"used spare ({spare_count})", "ring"),
               (f"unused spare group ({len(unused)})", "diamond"), ("spare cell", spare_cells),
               ("cell on a changed net", joined_cells), ("standard cell", cells), ("SRAM", srams)]
    if counts["block"]:
        entries.append(("hardened block", blocks_layer))
    swatch = pixels(18)
    x = extent.left
    y = extent.bottom - pixels(40)
    for label, shapes in entries:
        step = swatch * 2 + pixels(10 + len(label) * LEGEND_TEXT * 0.8 + 40)
        if x > extent.left and x + step > extent.right:
            x = extent.left
            y -= pixels(30)
        middle = (x + swatch, y + swatch // 2)
        if shapes == "ring":
            used_rings.insert(ring(middle, pixels(9), pixels(USED_RING)))
        elif shapes == "diamond":
            spare_marks.insert(diamond(middle, pixels(SPARE_SYMBOL / 2)))
        else:
            shapes.insert(db.Box(x, y, x + swatch * 2, y + swatch))
        text.insert(left_text(label, db.Vector(x + swatch * 2 + pixels(10), y + swatch // 2), pixels(LEGEND_TEXT)))
        x += step

    # Caption with the run and the layouts and lists it drew
    sources = []
    for path in [args.def_path] + ([args.block_def] if args.block_def else []):
        with open(path, "rb") as handle:
            sources.append(f"{path} (sha256 {hashlib.sha256(handle.read()).hexdigest()[:12]})")
    levels = [(args.def_path, args.changed_nets, args.used_spares)]
    if args.block_def:
        levels.append((args.block_def, args.block_changed_nets, args.block_used_spares))
    names = {(os.path.basename(nets), os.path.basename(used)) for _, nets, used in levels}
    beside_def = all(os.path.dirname(nets) == os.path.dirname(used) == os.path.dirname(path)
                     for path, nets, used in levels)
    if beside_def and len(names) == 1:
        lists = [" and ".join(names.pop()) + " beside each DEF"]
    else:
        lists = [path for _, nets, used in levels for path in (nets, used)]
    caption_y = y - pixels(30)
    text.insert(left_text(f"{args.run}, from {' and '.join(sources)}",
                          db.Vector(extent.left, caption_y + swatch // 2), pixels(CAPTION_TEXT)))
    caption_y -= pixels(24)
    text.insert(left_text(f"changed nets and used spares from {', '.join(lists)}",
                          db.Vector(extent.left, caption_y + swatch // 2), pixels(CAPTION_TEXT)))

    # Title above the die
    title = args.title or f"{design} routed, metal-only ECO"
    title_y = extent.top + pixels(30)
    text.insert(left_text(f"{title}, {die_width / 1000:,.1f} x {die_height / 1000:,.1f} um",
                          db.Vector(die[0], title_y), pixels(TITLE_TEXT)))

    # Render the die, the zoom and the legend
    box = db.DBox((extent.left - margin) / 1000, (caption_y - pixels(20)) / 1000,
                  (extent.right + margin) / 1000, (title_y + pixels(30)) / 1000)
    height = render(layout, layers, box, args.width, args.out)
    progress(f"wrote {args.out}, {args.width} x {height} pixels, {os.path.getsize(args.out) // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
