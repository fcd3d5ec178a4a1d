#!/usr/bin/env python3
"""Routed top picture."""

import argparse
import hashlib
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_geometry  # noqa: E402

ROTATED = {"E", "W", "FE", "FW"}
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
FILLER = re.compile(r"^sg13g2_(fill|decap)_\d+$")

# Drawing sizes in um, about 2.8 um to a pixel at 2400 pixels
TRUNK_WIDTH = 12.0
LEAF_WIDTH = 3.0
BUS_WIDTH = 3.0
PIN_DEPTH = 36.0
PIN_MIN_WIDTH = 3.0

# Port groups in legend order: label, ports, colour, marker depth
# The four clock and reset pins sit right beside the east intensity group, so
# their markers reach twice as far out to stay visible.
PIN_GROUPS = [
    ("tdc_* pins", re.compile(r"^tdc_(edge|valid|code)\["), 0x2ca02c, PIN_DEPTH),
    ("pixel_edge pins", re.compile(r"^pixel_edge\["), 0x17becf, PIN_DEPTH),
    ("intensity_* pins", re.compile(r"^intensity_(in|out)\["), 0x1f77b4, PIN_DEPTH),
    ("readout_* pins", re.compile(r"^readout_"), 0xff7f0e, PIN_DEPTH),
    ("cmd_* pins", re.compile(r"^cmd_"), 0x8c564b, PIN_DEPTH),
    ("scan_* pins", re.compile(r"^scan_"), 0x555555, PIN_DEPTH),
    ("clock and reset pins", re.compile(r"^(clk|rst)_"), 0xd62728, 2 * PIN_DEPTH),
]


def progress(text):
    print(f"top_picture: {text}", flush=True)


class PictureError(Exception):
    pass


def read_lef_macros(paths):
    """Return {macro: (width, height, {pin: direction})} in um."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in def_geometry.read_lines(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                macros[name] = [0.0, 0.0, {}]
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name][0], macros[name][1] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name][2][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return {name: tuple(value) for name, value in macros.items()}


def def_statements(path, section):
    """Yield the statements of one DEF section as token lists, without reading the others."""
    inside = False
    statement = []
    for line in def_geometry.read_lines(path):
        stripped = line.strip()
        if not inside:
            inside = stripped.startswith(section + " ") and stripped.endswith(";")
            continue
        if stripped == "END " + section:
            if statement:
                raise PictureError(f"{path}: last statement of {section} has no ';'")
            return
        tokens = stripped.replace("(", " ( ").replace(")", " ) ").split()
        if tokens and tokens[-1].endswith(";"):
            tokens[-1] = tokens[-1][:-1]
            if not tokens[-1]:
                tokens.pop()
            statement.extend(tokens)
            yield statement
            statement = []
        else:
            statement.extend(tokens)
    raise PictureError(f"{path} has no complete {section} section")


def read_components(path, macros):
    """Return {instance: (master, box in dbu)}."""
    components = {}
    for statement in def_statements(path, "COMPONENTS"):
        if statement[0] != "-":
            raise PictureError(f"{path}: unparsed component statement {' '.join(statement[:4])}")
        name, master = statement[1].replace("\\", ""), statement[2]
        if master not in macros:
            raise PictureError(f"{path}: no LEF gives the size of {master} ({name})")
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
                break
        else:
            raise PictureError(f"{path}: component {name} is not placed")
        width, height = round(macros[master][0] * 1000), round(macros[master][1] * 1000)
        if orient in ROTATED:
            width, height = height, width
        components[name] = (master, (x, y, x + width, y + height))
    return components


def read_nets(path):
    """Return {net: ([(instance or 'PIN', pin)], route tokens)}."""
    nets = {}
    for statement in def_statements(path, "NETS"):
        if statement[0] != "-":
            raise PictureError(f"{path}: unparsed net statement {' '.join(statement[:4])}")
        connections = []
        position = 2
        while position < len(statement) and statement[position] == "(":
            connections.append((statement[position + 1].replace("\\", ""), statement[position + 2]))
            position += 4
        nets[statement[1].replace("\\", "")] = (connections, statement[position:])
    return nets


def route_segments(tokens):
    """Return the wire segments of a routed net as (x0, y0, x1, y1) in dbu."""
    segments = []
    previous = None
    routing = False
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            routing = position + 1 < len(tokens) and tokens[position + 1] in ("ROUTED", "FIXED", "COVER")
            position += 1 if routing else 2
        elif not routing:
            position += 1
        elif token in ("ROUTED", "FIXED", "COVER", "NEW"):
            previous = None
            position += 2
        elif token == "(":
            closing = tokens.index(")", position)
            values = tokens[position + 1:closing]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and (x, y) != previous:
                segments.append(previous + (x, y))
            previous = (x, y)
            position = closing + 1
        elif token == "RECT":
            position = tokens.index(")", position) + 1
        elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            position += 2
        elif token == "VIRTUAL":
            previous = None
            position += 1
        else:
            position += 1
    return segments


class Netlist:
    """Connections of the top, for walking through repeaters."""

    def __init__(self, components, nets, macros):
        self.components = components
        self.macros = macros
        self.nets = nets
        self.pins_of = {}
        for net, (connections, _) in nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.pins_of.setdefault(instance, []).append((pin, net))

    def direction(self, instance, pin):
        master = self.components[instance][0]
        return self.macros[master][2].get(pin, "INOUT")

    def is_repeater(self, instance):
        return instance in self.components and bool(REPEATER.match(self.components[instance][0]))

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets[net][0]
                if instance != "PIN" and self.direction(instance, pin) == "INPUT"]

    def forward(self, net):
        """Nets reached from a net through repeaters, the net included."""
        found, pending = [], [net]
        while pending:
            current = pending.pop()
            if current in found:
                continue
            found.append(current)
            for instance, _ in self.loads(current):
                if self.is_repeater(instance):
                    pending.extend(other for pin, other in self.pins_of[instance]
                                   if self.direction(instance, pin) == "OUTPUT")
        return found

    def backward(self, net):
        """Nets that drive a net through repeaters, the net included."""
        found, pending = [], [net]
        while pending:
            current = pending.pop()
            if current in found:
                continue
            found.append(current)
            for instance, pin in self.nets[current][0]:
                if instance != "PIN" and self.is_repeater(instance) and self.direction(instance, pin) == "OUTPUT":
                    pending.extend(other for other_pin, other in self.pins_of[instance]
                                   if self.direction(instance, other_pin) == "INPUT")
        return found


def group_of(port):
    for group in PIN_GROUPS:
        if group[1].match(port):
            return group
    return None


def pin_marker(rect, edge, die, depth):
    """Box that stands for one pin, drawn outside the die so the pins of a group form a bar."""
    depth = round(depth * 1000)
    if edge in ("north", "south"):
        centre = (rect[0] + rect[2]) // 2
        half = max(rect[2] - rect[0], round(PIN_MIN_WIDTH * 1000)) // 2
        if edge == "north":
            return db.Box(centre - half, die[3], centre + half, die[3] + depth)
        return db.Box(centre - half, die[1] - depth, centre + half, die[1])
    centre = (rect[1] + rect[3]) // 2
    half = max(rect[3] - rect[1], round(PIN_MIN_WIDTH * 1000)) // 2
    if edge == "east":
        return db.Box(die[2], centre - half, die[2] + depth, centre + half)
    return db.Box(die[0] - depth, centre - half, die[0], centre + half)


def pin_edge(rect, die):
    touching = [edge for edge, hit in (("north", rect[3] >= die[3]), ("south", rect[1] <= die[1]),
                                       ("east", rect[2] >= die[2]), ("west", rect[0] <= die[0])) if hit]
    return touching[0] if len(touching) == 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True,
                        help="cell, SRAM and quadrant LEF, repeatable, for the instances' sizes")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=2400, help="image width in pixels")
    parser.add_argument("--run", required=True, help="command and commit that drew the picture, for its caption")
    args = parser.parse_args()

    try:
        return draw(args)
    except (PictureError, def_geometry.GeometryError) as error:
        progress(f"FAIL {error}")
        return 1


def draw(args):
    # Read the LEF sizes and the DEF
    macros = read_lef_macros(args.lef)
    progress(f"read {len(macros)} masters from {len(args.lef)} LEF files")
    dbu, die, pins = def_geometry.read_pins(args.def_path)
    if dbu != 1000:
        raise PictureError(f"{args.def_path} has {dbu} units per um, this script draws at 1000")
    components = read_components(args.def_path, macros)
    nets = read_nets(args.def_path)
    progress(f"read {len(components)} instances, {len(nets)} nets and {len(pins)} pins of {args.def_path}")
    netlist = Netlist(components, nets, macros)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tdca_picture")
    layers = []

    def layer(fill, frame, width=1, dither=0):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((len(layers) + 1, fill, frame, width, dither))
        return top.shapes(index)

    # Define the layers from the bottom up
    cells = layer(0xc4c4c4, 0xc4c4c4)
    quadrants = layer(0xf3f3f3, 0x202020, width=3)
    bus_layer = layer(0x1f77b4, 0x1f77b4)
    leaf_core = layer(0xf2a0a0, 0xf2a0a0)
    leaf_fmt = layer(0xc9b3e6, 0xc9b3e6)
    trunk_fmt = layer(0x9467bd, 0x9467bd)
    trunk_core = layer(0xd62728, 0xd62728)
    fifos = layer(0xe6b422, 0x6b5000, width=2)
    outline = layer(0xffffff, 0x000000, width=2, dither=1)
    pin_layers = {label: layer(colour, colour) for label, _, colour, _ in PIN_GROUPS}
    labels = layer(0x303030, 0x303030)
    text = layer(0x000000, 0xffffff)

    # Draw the instances, macros and quadrants
    counts = {"cells": 0, "fifo": 0, "quadrant": 0}
    quadrant_boxes = []
    for name, (master, box) in components.items():
        if master == "tdca_quadrant":
            quadrants.insert(db.Box(*box))
            quadrant_boxes.append(box)
            counts["quadrant"] += 1
        elif master.startswith("RM_IHPSG13_"):
            fifos.insert(db.Box(*box))
            counts["fifo"] += 1
            centre = db.Vector((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            labels.insert(block_text("FIFO", centre, 50000))
        elif not FILLER.match(master):
            cells.insert(db.Box(*box))
            counts["cells"] += 1
    if counts["quadrant"] != 4 or counts["fifo"] != 2:
        raise PictureError(f"expected 4 quadrants and 2 FIFO macros, found {counts['quadrant']} and {counts['fifo']}")
    for index, box in enumerate(sorted(quadrant_boxes)):
        labels.insert(block_text(f"Q{index}", db.Vector((box[0] + box[2]) // 2, (box[1] + box[3]) // 2), 200000))
    progress(f"drew {counts['cells']} cells, {counts['fifo']} FIFO macros and {counts['quadrant']} quadrants")

    # Collect the intensity nets from the pins through their repeaters
    port_nets = {pin["name"]: pin["net"] for pin in pins}
    bus = set()
    for port, net in port_nets.items():
        if port.startswith("intensity_in["):
            bus.update(netlist.forward(net))
        elif port.startswith("intensity_out["):
            bus.update(netlist.backward(net))
    if not bus:
        raise PictureError("no intensity net found")

    # Collect each clock tree and split its trunk from its leaves
    # A net that drives a repeater or a quadrant's clock pin counts as trunk,
    # so the last nets to the quadrants are drawn bold although the tree
    # builder names them leaves.
    trees = {}
    for clock in ("clk_core", "clk_fmt"):
        if clock not in port_nets:
            raise PictureError(f"{args.def_path} has no {clock} port")
        trunk, leaves = [], []
        for net in netlist.forward(port_nets[clock]):
            loads = netlist.loads(net)
            feeds = any(netlist.is_repeater(instance) or components[instance][0] == "tdca_quadrant"
                        for instance, _ in loads)
            (trunk if feeds else leaves).append(net)
        trees[clock] = (trunk, leaves)

    # Draw the selected nets' wires
    def draw_nets(selected, shapes, width):
        count = 0
        for net in selected:
            for x0, y0, x1, y1 in route_segments(nets[net][1]):
                shapes.insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], round(width * 1000)))
                count += 1
        return count

    progress(f"intensity bus: {len(bus)} nets, {draw_nets(bus, bus_layer, BUS_WIDTH)} segments")
    for clock, trunk_shapes, leaf_shapes in (("clk_core", trunk_core, leaf_core), ("clk_fmt", trunk_fmt, leaf_fmt)):
        trunk, leaves = trees[clock]
        segments = draw_nets(trunk, trunk_shapes, TRUNK_WIDTH)
        leaf_segments = draw_nets(leaves, leaf_shapes, LEAF_WIDTH)
        progress(f"{clock}: {len(trunk)} trunk nets ({segments} segments), {len(leaves)} leaf nets ({leaf_segments} segments)")

    # Draw the pins by group
    outline.insert(db.Box(*die))
    per_group = {group[0]: 0 for group in PIN_GROUPS}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = group_of(pin["name"])
        if group is None:
            raise PictureError(f"port {pin['name']} belongs to no pin group")
        label, _, _, depth = group
        if not pin["shapes"]:
            raise PictureError(f"port {pin['name']} has no shape")
        rect = pin["shapes"][0][1]
        edge = pin_edge(rect, die)
        if edge is None:
            raise PictureError(f"port {pin['name']} is not on exactly one edge")
        pin_layers[label].insert(pin_marker(rect, edge, die, depth))
        per_group[label] += 1
    progress("pins: " + ", ".join(f"{label} {count}" for label, count in per_group.items()))

    # Draw the legend under the die, layout in one row and pins in the next
    rows = [
        [("quadrant", quadrants), ("FIFO SRAM", fifos), ("top cells", cells), ("intensity bus", bus_layer),
         ("clk_core trunk", trunk_core), ("clk_core leaves", leaf_core),
         ("clk_fmt trunk", trunk_fmt), ("clk_fmt leaves", leaf_fmt)],
        [(label, pin_layers[label]) for label, _, _, _ in PIN_GROUPS],
    ]
    row_height, swatch, step = 75000, 40000, 830000
    y = die[1] - round((PIN_DEPTH + 40) * 1000)
    for row in rows:
        y -= row_height
        for index, (label, shapes) in enumerate(row):
            x = die[0] + index * step
            shapes.insert(db.Box(x, y, x + swatch * 2, y + swatch))
            text.insert(left_text(label, db.Vector(x + swatch * 2 + 20000, y + swatch // 2), 38000))
    with open(args.def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    caption = f"{args.run}, from {args.def_path} (sha256 {digest[:12]})"
    bottom = y - row_height
    text.insert(left_text(caption, db.Vector(die[0], bottom + swatch // 2), 32000))

    # Title above the pins
    title_y = die[3] + round((PIN_DEPTH + 60) * 1000)
    text.insert(left_text(f"tdca routed, {(die[2] - die[0]) / 1000:,.1f} x {(die[3] - die[1]) / 1000:,.1f} um",
                          db.Vector(die[0], title_y), 45000))

    # Render, a little wider than the die and its pins
    margin = 60000
    box = db.DBox((die[0] - margin) / 1000, (bottom - 40000) / 1000,
                  (die[2] + margin) / 1000, (title_y + 60000) / 1000)
    height = round(args.width * box.height() / box.width())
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
    for number, fill, frame, width, dither in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, box, False)
    progress(f"wrote {args.out}, {args.width} x {height} pixels, {os.path.getsize(args.out) // 1024} kB")
    return 0


def block_text(string, centre, height):
    """Filled capital letters of the given height in dbu, centred on a point."""
    region = db.TextGenerator.default_generator().text(string, 0.001, height / 800)
    box = region.bbox()
    return region.moved(centre.x - box.center().x, centre.y - box.center().y)


def left_text(string, origin, size):
    item = db.Text(string, db.Trans(origin), size, 2)
    item.valign = db.Text.VAlignCenter
    return item


if __name__ == "__main__":
    sys.exit(main())
