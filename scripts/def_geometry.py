"""DEF and LEF geometry for the grid and pin scripts."""

import re


class GeometryError(Exception):
    pass


# Orientation transforms of a pin or via shape about its placement point
def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def place_rect(rect, point, orient):
    corners = [transform(orient, rect[0], rect[1]), transform(orient, rect[2], rect[3])]
    xs = [corner[0] + point[0] for corner in corners]
    ys = [corner[1] + point[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise GeometryError(f"cannot read {path}: {error}")


def sections(path, names):
    """Return {section: token list} for the named DEF sections, plus UNITS and DIEAREA."""
    found = {}
    current = None
    tokens = []
    for line in read_lines(path):
        stripped = line.strip()
        if current is None:
            word = stripped.split(" ", 1)[0]
            if word == "UNITS":
                found["UNITS"] = stripped.split()
            elif word == "DIEAREA":
                found["DIEAREA"] = stripped.split()
            elif word in names and stripped.endswith(";"):
                current, tokens = word, []
            continue
        if stripped.startswith("END " + current):
            found[current] = tokens
            current = None
            continue
        tokens.extend(stripped.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split())
    if current is not None:
        raise GeometryError(f"{path}: section {current} has no END")
    return found


def statements(tokens):
    """Split a section's tokens into its '- name ... ;' statements."""
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise GeometryError("statement without a closing ';'")


def dbu_per_micron(found, path):
    units = found.get("UNITS")
    if not units or len(units) < 4:
        raise GeometryError(f"{path} has no UNITS DISTANCE MICRONS line")
    return int(units[3])


def die_area(found, path):
    numbers = [int(token) for token in found.get("DIEAREA", []) if re.fullmatch(r"-?\d+", token)]
    if len(numbers) < 4:
        raise GeometryError(f"{path} has no DIEAREA")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_pins(path):
    """Return the DEF's dbu, die area and pins (name, net, direction, use, shapes [(layer, rect)])."""
    found = sections(path, {"PINS"})
    if "PINS" not in found:
        raise GeometryError(f"{path} has no PINS section")
    return dbu_per_micron(found, path), die_area(found, path), read_pins_from(found["PINS"])


def read_pins_from(tokens):
    pins = []
    for statement in statements(tokens):
        if statement[0] != "-":
            continue
        pin = {"name": statement[1].replace("\\", ""), "net": None, "direction": None,
               "use": "SIGNAL", "shapes": []}
        ports = [[]]
        position = 2
        while position < len(statement):
            token = statement[position]
            following = statement[position + 1] if position + 1 < len(statement) else None
            if token == "+" and following == "NET":
                pin["net"] = statement[position + 2]
                position += 3
            elif token == "+" and following == "DIRECTION":
                pin["direction"] = statement[position + 2]
                position += 3
            elif token == "+" and following == "USE":
                pin["use"] = statement[position + 2]
                position += 3
            elif token == "+" and following == "PORT":
                if ports[-1]:
                    ports.append([])
                position += 2
            elif token == "+" and following == "LAYER":
                opening = statement.index("(", position + 3)
                numbers = tuple(int(statement[opening + offset]) for offset in (1, 2, 5, 6))
                ports[-1].append(("LAYER", statement[position + 2], numbers))
                position = opening + 8
            elif token == "+" and following in ("PLACED", "FIXED", "COVER"):
                point = (int(statement[position + 3]), int(statement[position + 4]))
                ports[-1].append(("PLACE", point, statement[position + 6]))
                position += 7
            else:
                position += 1
        for port in ports:
            places = [item for item in port if item[0] == "PLACE"]
            if not places:
                continue
            point, orient = places[0][1], places[0][2]
            for item in port:
                if item[0] == "LAYER":
                    pin["shapes"].append((item[1], place_rect(item[2], point, orient)))
        pins.append(pin)
    return pins


def read_lef_layers(path):
    """Return the technology LEF's layers in order: [(name, type)]."""
    layers = []
    for line in read_lines(path):
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layers.append([match.group(1), None])
            continue
        match = re.match(r"^\s*TYPE\s+(\S+)\s*;", line)
        if match and layers and layers[-1][1] is None:
            layers[-1][1] = match.group(1)
    return [(name, kind) for name, kind in layers]


def read_lef_vias(path, dbu):
    """Return {via: (bottom, top, cut layer, cut rects, metal rects)} of the LEF's fixed vias, in DEF units."""
    vias = {}
    kinds = dict(read_lef_layers(path))
    name = layer = None
    shapes = []
    for line in read_lines(path):
        match = re.match(r"^\s*VIA\s+(\S+)", line)
        if match and name is None:
            name, shapes = match.group(1), []
            continue
        if name is None:
            continue
        if re.match(rf"^\s*END\s+{re.escape(name)}\s*$", line):
            routing = [item for item in shapes if kinds.get(item[0]) == "ROUTING"]
            cuts = [item for item in shapes if kinds.get(item[0]) == "CUT"]
            order = [entry for entry in kinds]
            metals = sorted({item[0] for item in routing}, key=order.index)
            if len(metals) == 2 and cuts:
                vias[name] = (metals[0], metals[1], cuts[0][0],
                              [item[1] for item in cuts], routing)
            name = None
            continue
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer:
            numbers = [round(float(value) * dbu) for value in match.groups()]
            shapes.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
    return vias


def read_def_vias(tokens, lef_vias, order):
    """Return {via: (bottom, top, cuts, cut box, {layer: [rects]})} from the DEF's VIAS section and the LEF's vias."""
    vias = {}
    for name, (bottom, top, cut_layer, cut_rects, metals) in lef_vias.items():
        shapes = {}
        for layer, rect in metals:
            shapes.setdefault(layer, []).append(rect)
        vias[name] = (bottom, top, len(cut_rects), bounding(cut_rects), shapes)
    for statement in statements(tokens):
        if statement[0] != "-":
            continue
        name = statement[1]
        fields = {}
        rects = []
        position = 2
        while position < len(statement):
            if statement[position] != "+":
                position += 1
                continue
            key = statement[position + 1]
            if key in ("RECT", "POLYGON"):
                layer = statement[position + 2]
                position += 3
                if statement[position] == "+" and statement[position + 1] == "MASK":
                    position += 3
                points = []
                while position < len(statement) and statement[position] == "(":
                    points.append((int(statement[position + 1]), int(statement[position + 2])))
                    position += 4
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                continue
            values = []
            position += 2
            while position < len(statement) and statement[position] != "+":
                values.append(statement[position])
                position += 1
            fields[key] = values
        if "PATTERN" in fields:
            raise GeometryError(f"via {name} has a cut PATTERN, which this reader does not count")
        if "VIARULE" in fields:
            bottom, cut_layer, top = fields["LAYERS"]
            cut_width, cut_height = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            enclosure = [int(value) for value in fields["ENCLOSURE"]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_width + (columns - 1) * space_x) // 2
            half_y = (rows * cut_height + (rows - 1) * space_y) // 2
            cut_box = (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)
            shapes = {
                bottom: [(cut_box[0] - enclosure[0] + offset[0], cut_box[1] - enclosure[1] + offset[1],
                          cut_box[2] + enclosure[0] + offset[0], cut_box[3] + enclosure[1] + offset[1])],
                top: [(cut_box[0] - enclosure[2] + offset[2], cut_box[1] - enclosure[3] + offset[3],
                       cut_box[2] + enclosure[2] + offset[2], cut_box[3] + enclosure[3] + offset[3])],
            }
            vias[name] = (bottom, top, rows * columns, cut_box, shapes)
        elif rects:
            layers = sorted({layer for layer, _ in rects}, key=lambda layer: order.get(layer, -1))
            if any(layer not in order for layer in layers) or len(layers) != 3:
                raise GeometryError(f"via {name} does not span two metals and a cut")
            bottom, cut_layer, top = layers
            cuts = [rect for layer, rect in rects if layer == cut_layer]
            shapes = {}
            for layer, rect in rects:
                if layer != cut_layer:
                    shapes.setdefault(layer, []).append(rect)
            vias[name] = (bottom, top, len(cuts), bounding(cuts), shapes)
        else:
            raise GeometryError(f"via {name} has neither a VIARULE nor shapes")
    return vias


def bounding(rects):
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


def read_supply_geometry(def_path, tech_lef, nets):
    """Return dbu, {net: [(layer, rect)]} of wires and pins, {net: [(name, bottom, top, cuts, cut box, point)]}."""
    layers = read_lef_layers(tech_lef)
    order = {name: index for index, (name, _) in enumerate(layers)}
    found = sections(def_path, {"VIAS", "SPECIALNETS", "PINS"})
    dbu = dbu_per_micron(found, def_path)
    if "SPECIALNETS" not in found:
        raise GeometryError(f"{def_path} has no SPECIALNETS section")
    vias = read_def_vias(found.get("VIAS", []), read_lef_vias(tech_lef, dbu), order)
    wires = {net: [] for net in nets}
    placed = {net: [] for net in nets}

    def add_via(net, name, point):
        if name not in vias:
            raise GeometryError(f"{def_path}: net {net} uses via {name}, which no VIAS section or LEF defines")
        bottom, top, cuts, cut_box, shapes = vias[name]
        box = (cut_box[0] + point[0], cut_box[1] + point[1], cut_box[2] + point[0], cut_box[3] + point[1])
        placed[net].append((name, bottom, top, cuts, box, point))
        for layer, rects in shapes.items():
            for rect in rects:
                wires[net].append((layer, (rect[0] + point[0], rect[1] + point[1],
                                           rect[2] + point[0], rect[3] + point[1])))

    for statement in statements(found["SPECIALNETS"]):
        if statement[0] != "-" or statement[1] not in wires:
            continue
        net = statement[1]
        tokens = statement
        position = 2
        while position < len(tokens):
            token = tokens[position]
            starts_path = token == "NEW" or (token == "+" and position + 1 < len(tokens)
                                             and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"))
            if token == "+" and position + 1 < len(tokens) and tokens[position + 1] in ("RECT", "POLYGON"):
                layer = tokens[position + 2]
                position += 3
                if tokens[position] == "+" and tokens[position + 1] == "MASK":
                    position += 3
                points = []
                while position < len(tokens) and tokens[position] == "(":
                    points.append((int(tokens[position + 1]), int(tokens[position + 2])))
                    position += 4
                wires[net].append((layer, bounding([(x, y, x, y) for x, y in points])))
                continue
            if not starts_path:
                position += 1
                continue
            if token == "NEW":
                position += 1
            else:
                position += 3 if tokens[position + 1] == "SHIELD" else 2
            layer, width = tokens[position], int(tokens[position + 1])
            position += 2
            while position + 1 < len(tokens) and tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            current = None
            while position < len(tokens) and tokens[position] not in ("NEW", "+"):
                token = tokens[position]
                if token == "(":
                    closing = tokens.index(")", position)
                    values = tokens[position + 1:closing]
                    x = current[0] if values[0] == "*" else int(values[0])
                    y = current[1] if values[1] == "*" else int(values[1])
                    if current is not None and width > 0:
                        half = width // 2
                        wires[net].append((layer, (min(current[0], x) - (half if current[0] == x else 0),
                                                   min(current[1], y) - (half if current[1] == y else 0),
                                                   max(current[0], x) + (half if current[0] == x else 0),
                                                   max(current[1], y) + (half if current[1] == y else 0))))
                    current = (x, y)
                    position = closing + 1
                elif token == "MASK":
                    position += 2
                elif token == "DO":
                    columns, rows = int(tokens[position + 1]), int(tokens[position + 3])
                    step_x, step_y = int(tokens[position + 5]), int(tokens[position + 6])
                    name = placed[net][-1][0]
                    for row in range(rows):
                        for column in range(columns):
                            if row or column:
                                add_via(net, name, (current[0] + column * step_x, current[1] + row * step_y))
                    position += 7
                else:
                    if current is None:
                        raise GeometryError(f"{def_path}: via {token} of net {net} has no point")
                    add_via(net, token, current)
                    position += 1
    for pin in read_pins_from(found.get("PINS", [])):
        if pin["net"] in wires:
            wires[pin["net"]].extend(pin["shapes"])
    return dbu, wires, placed
