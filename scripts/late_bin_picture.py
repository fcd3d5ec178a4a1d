#!/usr/bin/env python3
"""Late-bin ECO picture."""

import argparse
import hashlib
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_geometry  # noqa: E402
import top_picture  # noqa: E402
from top_picture import PictureError, block_text, left_text  # noqa: E402

PATCH_PREFIX = "late_bin_"
PATCH_REGISTER = "u_config.late_bin$_DFFE_PP0P_"
SPARE = re.compile(r"^(spare_\d+)_")
FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")

# Marker sizes in pixels of the finished picture
PATCH_RING = 20
PATCH_DOT = 5
SPARE_SYMBOL = 16
# The legend font is about 0.8 of its size wide a character
LEGEND_TEXT = 16
CAPTION_TEXT = 14
TITLE_TEXT = 22
PATCH_LABEL = 16

# DEF orientations as KLayout transformations
ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


def progress(text):
    print(f"late_bin_picture: {text}", flush=True)


def is_patch(name):
    return name.startswith(PATCH_PREFIX) or name == PATCH_REGISTER


def design_name(path):
    for line in def_geometry.read_lines(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "DESIGN":
            return words[1]
    raise PictureError(f"{path} has no DESIGN line")


def read_orientations(path):
    """Return {instance: orientation} of the placed components."""
    orientations = {}
    for statement in top_picture.def_statements(path, "COMPONENTS"):
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER"):
                orientations[statement[1].replace("\\", "")] = statement[index + 5]
                break
    return orientations


def centre(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def check_patch(path, names):
    """Fail on a layout that holds only a part of the patch."""
    gates = sum(1 for name in names if name.startswith(PATCH_PREFIX))
    if gates and PATCH_REGISTER not in names:
        raise PictureError(f"{path} has {gates} {PATCH_PREFIX}* cells but no {PATCH_REGISTER}")
    if PATCH_REGISTER in names and not gates:
        raise PictureError(f"{path} has {PATCH_REGISTER} but no {PATCH_PREFIX}* cell")


def read_block_patches(path, macros):
    """Return the block's name, die and patch cell centres in its own coordinates."""
    _, die, _ = def_geometry.read_pins(path)
    components = top_picture.read_components(path, macros)
    patch = {name: centre(box) for name, (_, box) in components.items() if is_patch(name)}
    check_patch(path, patch)
    progress(f"read {len(patch)} patch cells of {path}")
    return design_name(path), die, patch


def placement(box, die, orient):
    """Transformation from a block's own coordinates to the instance placed in box."""
    rotation = db.Trans(ORIENTATIONS[orient], db.Vector(0, 0))
    turned = rotation * db.Box(*die)
    return db.Trans(db.Vector(box[0] - turned.left, box[1] - turned.bottom)) * rotation


def ring(point, radius, thickness):
    outer = db.Polygon.ellipse(db.Box(point[0] - radius, point[1] - radius,
                                      point[0] + radius, point[1] + radius), 48)
    inner_radius = radius - thickness
    inner = db.Polygon.ellipse(db.Box(point[0] - inner_radius, point[1] - inner_radius,
                                      point[0] + inner_radius, point[1] + inner_radius), 48)
    return db.Region(outer) - db.Region(inner)


def square(point, half, thickness):
    outer = db.Box(point[0] - half, point[1] - half, point[0] + half, point[1] + half)
    return db.Region(outer) - db.Region(outer.enlarged(-thickness, -thickness))


def diamond(point, half):
    x, y = point
    return db.Polygon([db.Point(x - half, y), db.Point(x, y + half), db.Point(x + half, y), db.Point(x, y - half)])


def left_block_text(string, origin, height):
    """Filled capital letters of the given height in dbu, starting at a point and centred on it vertically."""
    region = db.TextGenerator.default_generator().text(string, 0.001, height / 800)
    box = region.bbox()
    return region.moved(origin.x - box.left, origin.y - box.center().y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the quadrant or the top")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology, cell, SRAM and quadrant LEF, repeatable, for the instances' sizes")
    parser.add_argument("--block-def", action="append", default=[],
                        help="routed DEF of a hardened block, repeatable, whose patch cells are marked in its instances")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=2400, help="image width in pixels")
    parser.add_argument("--run", required=True, help="command and commit that drew the picture, for its caption")
    parser.add_argument("--title", help="title line, by default the design name")
    args = parser.parse_args()

    try:
        return draw(args)
    except (PictureError, def_geometry.GeometryError) as error:
        progress(f"FAIL {error}")
        return 1


def draw(args):
    # Read the LEF sizes and the DEF
    macros = top_picture.read_lef_macros(args.lef)
    progress(f"read {len(macros)} masters from {len(args.lef)} LEF files")
    dbu, die, _ = def_geometry.read_pins(args.def_path)
    if dbu != 1000:
        raise PictureError(f"{args.def_path} has {dbu} units per um, this script draws at 1000")
    design = design_name(args.def_path)
    components = top_picture.read_components(args.def_path, macros)
    progress(f"read {len(components)} instances of {design} from {args.def_path}")
    check_patch(args.def_path, [name for name in components if is_patch(name)])

    # Read the blocks whose patch cells are drawn through their instances
    blocks = {}
    for path in args.block_def:
        name, block_die, patch = read_block_patches(path, macros)
        if name not in macros:
            raise PictureError(f"no LEF gives the size of block {name} from {path}")
        if not any(master == name for master, _ in components.values()):
            raise PictureError(f"{args.def_path} has no instance of {name} from {path}")
        blocks[name] = (block_die, patch)

    orientations = read_orientations(args.def_path) if blocks else {}

    # Scale the markers to the picture, in dbu per pixel
    margin = max(die[2] - die[0], die[3] - die[1]) // 40
    pixel = (die[2] - die[0] + 2 * margin) / args.width

    def pixels(count):
        return round(count * pixel)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("late_bin_picture")
    layers = []

    def layer(fill, frame, width=1, dither=0):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((len(layers) + 1, fill, frame, width, dither))
        return top.shapes(index)

    # Define the layers from the bottom up
    cells = layer(0xdcdcdc, 0xdcdcdc)
    blocks_layer = layer(0xf5f5f5, 0x202020, width=3)
    srams = layer(0xf6e7b0, 0x6b5000, width=2)
    spare_cells = layer(0x7fa8ea, 0x7fa8ea)
    outline = layer(0xffffff, 0x000000, width=2, dither=1)
    labels = layer(0x505050, 0x505050)
    spare_marks = layer(0x1f4fc8, 0x0b1f55, width=1)
    patch_cells = layer(0xe0007a, 0xe0007a)
    patch_rings = layer(0xe0007a, 0xe0007a)
    patch_labels = layer(0xe0007a, 0xe0007a)
    text = layer(0x000000, 0xffffff)

    # Draw the instances, macros and blocks
    counts = {"cells": 0, "sram": 0, "block": 0}
    patch_points = []
    register_points = []
    groups = {}
    for name, (master, box) in components.items():
        if master.startswith("RM_IHPSG13_"):
            srams.insert(db.Box(*box))
            counts["sram"] += 1
        elif not master.startswith("sg13g2_"):
            blocks_layer.insert(db.Box(*box))
            counts["block"] += 1
            label_point = db.Vector((box[0] + box[2]) // 2, box[3] - (box[3] - box[1]) // 6)
            labels.insert(block_text(name, label_point, pixels(22)))
            if master in blocks:
                block_die, patch = blocks[master]
                move = placement(box, block_die, orientations[name])
                for cell, point in patch.items():
                    moved = (move * db.Point(*point)).to_v()
                    (register_points if cell == PATCH_REGISTER else patch_points).append(moved)
        elif not FILLER.match(master):
            if is_patch(name):
                patch_cells.insert(db.Box(*box))
                point = db.Vector(*centre(box))
                (register_points if name == PATCH_REGISTER else patch_points).append(point)
                continue
            match = SPARE.match(name)
            if match:
                spare_cells.insert(db.Box(*box))
                groups.setdefault(match.group(1), []).append(centre(box))
                continue
            cells.insert(db.Box(*box))
            counts["cells"] += 1
    progress(f"drew {counts['cells']} cells, {counts['sram']} SRAM macros and {counts['block']} hardened blocks")

    # Check the patch is there before marking it
    if not patch_points:
        raise PictureError(f"no patch cell in {args.def_path}"
                           + ("" if args.block_def else ", give the quadrant's DEF with --block-def at the top"))
    progress(f"marked {len(patch_points)} patch gates and {len(register_points)} of {PATCH_REGISTER}")

    # Mark every patch gate with a ring and every patch register with a square
    half = pixels(PATCH_RING / 2)
    for point in patch_points:
        patch_rings.insert(ring((point.x, point.y), half, pixels(3)))
    for point in register_points:
        patch_rings.insert(square((point.x, point.y), half, pixels(3)))
    for point in patch_points + register_points:
        patch_rings.insert(db.Box(point.x - pixels(PATCH_DOT / 2), point.y - pixels(PATCH_DOT / 2),
                                  point.x + pixels(PATCH_DOT / 2), point.y + pixels(PATCH_DOT / 2)))

    # Label each cluster of marks once
    for cluster in patch_clusters(patch_points + register_points, pixels(150)):
        xs = [point.x for point in cluster]
        ys = [point.y for point in cluster]
        anchor = db.Vector(max(xs) + half + pixels(8), (min(ys) + max(ys)) // 2)
        patch_labels.insert(left_block_text("LATE-BIN PATCH", anchor, pixels(PATCH_LABEL)))

    # Mark every spare group at its mean cell centre
    for group, points in sorted(groups.items()):
        mean = (round(sum(x for x, _ in points) / len(points)), round(sum(y for _, y in points) / len(points)))
        spare_marks.insert(diamond(mean, pixels(SPARE_SYMBOL / 2)))
    sizes = sorted({len(points) for points in groups.values()})
    progress(f"spares: {len(groups)} groups of {' or '.join(map(str, sizes)) or 'no'} cells,"
             f" {sum(len(points) for points in groups.values())} cells")

    # Draw the legend under the die
    outline.insert(db.Box(*die))
    entries = [(f"late_bin_* gate ({len(patch_points)})", "ring"),
               (f"late_bin register ({len(register_points)})", "square"),
               (f"spare group centre ({len(groups)})", "diamond"),
               ("spare cell", spare_cells), ("standard cell", cells), ("SRAM", srams)]
    if counts["block"]:
        entries.append(("hardened block", blocks_layer))
    swatch = pixels(18)
    x = die[0]
    y = die[1] - pixels(40)
    for label, shapes in entries:
        middle = (x + swatch, y + swatch // 2)
        if shapes == "ring":
            patch_rings.insert(ring(middle, half, pixels(3)))
        elif shapes == "square":
            patch_rings.insert(square(middle, half, pixels(3)))
        elif shapes == "diamond":
            spare_marks.insert(diamond(middle, pixels(SPARE_SYMBOL / 2)))
        else:
            shapes.insert(db.Box(x, y, x + swatch * 2, y + swatch))
        text.insert(left_text(label, db.Vector(x + swatch * 2 + pixels(10), y + swatch // 2), pixels(LEGEND_TEXT)))
        x += swatch * 2 + pixels(10 + len(label) * LEGEND_TEXT * 0.8 + 40)

    # Caption with the run and the layout it drew
    sources = []
    for path in [args.def_path] + args.block_def:
        with open(path, "rb") as handle:
            sources.append(f"{path} (sha256 {hashlib.sha256(handle.read()).hexdigest()[:12]})")
    caption = f"{args.run}, from {' and '.join(sources)}"
    bottom = y - pixels(34)
    text.insert(left_text(caption, db.Vector(die[0], bottom + swatch // 2), pixels(CAPTION_TEXT)))

    # Title above the die
    title = args.title or f"{design} routed, late-bin ECO"
    title_y = die[3] + pixels(30)
    text.insert(left_text(f"{title}, {(die[2] - die[0]) / 1000:,.1f} x {(die[3] - die[1]) / 1000:,.1f} um",
                          db.Vector(die[0], title_y), pixels(TITLE_TEXT)))

    # Render the die with its legend
    box = db.DBox((die[0] - margin) / 1000, (bottom - pixels(20)) / 1000,
                  (die[2] + margin) / 1000, (title_y + pixels(30)) / 1000)
    height = render(layout, layers, box, args.width, args.out)
    progress(f"wrote {args.out}, {args.width} x {height} pixels, {os.path.getsize(args.out) // 1024} kB")
    return 0


def render(layout, layers, box, width, out):
    """Save the layout's box as a PNG of the given width, layers as (number, fill, frame, width, dither)."""
    height = round(width * box.height() / box.width())
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-text-size", "1")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, fill, frame, line_width, dither in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = line_width
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    view.save_image_with_options(out, width, height, 0, 1, 0, box, False)
    return height


def patch_clusters(points, reach):
    """Group the marked points that lie within reach of each other, for one label a group."""
    clusters = []
    for point in points:
        near = [cluster for cluster in clusters
                if any(math.hypot(point.x - other.x, point.y - other.y) <= reach for other in cluster)]
        merged = [point]
        for cluster in near:
            merged.extend(cluster)
            clusters.remove(cluster)
        clusters.append(merged)
    return clusters


if __name__ == "__main__":
    sys.exit(main())
