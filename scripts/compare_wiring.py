#!/usr/bin/env python3
"""Wiring of a metal-only ECO against its base."""

import argparse
import sys
import time
from collections import Counter

WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_STATUS = ("ROUTED", "FIXED", "COVER", "SHIELD")
SPECIAL_SHAPE_KEYS = ("SHAPE", "MASK", "STYLE")
SPECIAL_OWN_SHAPES = ("POLYGON", "RECT", "VIA")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SHOWN = 20


class DefError(Exception):
    pass


def progress(text):
    print(f"compare_wiring: {text}", flush=True)


class Net:
    __slots__ = ("pins", "wiring", "attributes", "length")

    def __init__(self, pins, wiring, attributes, length):
        self.pins = pins
        self.wiring = wiring
        self.attributes = attributes
        self.length = length


def read_connections(tokens, position, name):
    """Return the (component, pin) pairs from position and the index after them."""
    pins = []
    while position < len(tokens) and tokens[position] == "(":
        try:
            close = tokens.index(")", position)
        except ValueError:
            raise DefError(f"net {name}: connection without ')'")
        inside = tokens[position + 1:close]
        if len(inside) < 2 or (len(inside) > 2 and inside[2:] != ["+", "SYNTHESIZED"]):
            raise DefError(f"net {name}: cannot read connection {' '.join(inside)}")
        pins.append((inside[0], inside[1]))
        position = close + 1
    return pins, position


def show(point):
    return f"({point[0]} {point[1]}" + (f" {point[2]})" if point[2] is not None else ")")


def read_point(tokens, position, last, name):
    """Return (x, y, extension) at position, '*' taken from the last point, and the index after it."""
    if tokens[position] != "(":
        raise DefError(f"net {name}: expected a point but found {tokens[position]}")
    end = position + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    values = tokens[position + 1:end]
    if end >= len(tokens) or len(values) not in (2, 3):
        raise DefError(f"net {name}: cannot read point {' '.join(tokens[position:end + 1])}")
    try:
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
    except (TypeError, ValueError):
        raise DefError(f"net {name}: cannot read point {' '.join(tokens[position:end + 1])}")
    return (x, y, extension), end + 1


def read_path(status, tokens, name):
    """Split one routed path into order-free pieces; return them and the wire length in DBU."""
    pieces = []
    length = 0
    layer = tokens[0]
    position = 1
    options = []
    while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
        width = 1 if tokens[position] == "TAPER" else 2
        options.extend(tokens[position:position + width])
        position += width
    label = " ".join([status, layer] + options)
    point = None
    mask = ""
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            following, position = read_point(tokens, position, point, name)
            if point is not None:
                ends = sorted([point, following], key=lambda end: (end[0], end[1]))
                pieces.append(f"{label} wire {show(ends[0])} {show(ends[1])}{mask}")
                length += abs(following[0] - point[0]) + abs(following[1] - point[1])
            point, mask = following, ""
        elif token == "MASK":
            mask = f" mask {tokens[position + 1]}"
            position += 2
        elif token == "RECT":
            if point is None or tokens[position + 1] != "(" or tokens[position + 6] != ")":
                raise DefError(f"net {name}: cannot read RECT in {layer}")
            offsets = [int(value) for value in tokens[position + 2:position + 6]]
            pieces.append(f"{label} rect {point[0] + offsets[0]} {point[1] + offsets[1]} "
                          f"{point[0] + offsets[2]} {point[1] + offsets[3]}{mask}")
            position += 7
            mask = ""
        elif token == "VIRTUAL":
            following, position = read_point(tokens, position + 1, point, name)
            pieces.append(f"{label} virtual {show(point)} {show(following)}")
            point = following
        else:
            if point is None:
                raise DefError(f"net {name}: via {token} before any point")
            orient = ""
            if position + 1 < len(tokens) and tokens[position + 1] in ORIENTS:
                orient = " " + tokens[position + 1]
                position += 1
            # A via needs no layer: its name and place fix its shapes. Wires after
            # it in the same path are labelled by it, since their layer is the via's other one.
            pieces.append(f"{status} via {token}{orient} {point[0]} {point[1]}{mask}")
            label = f"{status} {layer} after {token}"
            position += 1
            mask = ""
    if point is None:
        raise DefError(f"net {name}: path on {layer} without a point")
    if len(pieces) == 0:
        pieces.append(f"{label} point {show(point)}")
    return pieces, length


def read_wiring(status, tokens, name):
    pieces = []
    length = 0
    path = []
    for token in tokens + ["NEW"]:
        if token != "NEW":
            path.append(token)
            continue
        if not path:
            raise DefError(f"net {name}: empty path in {status} wiring")
        found, path_length = read_path(status, path, name)
        pieces.extend(found)
        length += path_length
        path = []
    return pieces, length


def split_keywords(tokens, position):
    """Return [(keyword, tokens)] for the '+ KEYWORD ...' groups from position."""
    groups = []
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise DefError(f"expected '+' but found {' '.join(tokens[position:position + 4])}")
        end = position + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        groups.append((tokens[position + 1], tokens[position + 2:end]))
        position = end
    return groups


def read_net(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"net statement starts with {' '.join(tokens[:3])}")
    name = tokens[1]
    pins, position = read_connections(tokens, 2, name)
    wiring = []
    attributes = []
    length = 0
    try:
        groups = split_keywords(tokens, position)
    except DefError as error:
        raise DefError(f"net {name}: {error}")
    for keyword, values in groups:
        if keyword in WIRE_STATUS:
            pieces, path_length = read_wiring(keyword, values, name)
            wiring.extend(pieces)
            length += path_length
        elif keyword in ("SUBNET", "VPIN", "MUSTJOIN"):
            raise DefError(f"net {name}: {keyword} is not read by this check")
        else:
            attributes.append(" ".join([keyword] + values))
    return name, Net(frozenset(Counter(pins).items()), Counter(wiring), sorted(attributes), length)


def read_special_net(tokens):
    """Return the net's name and its connections, wires and attributes, each order-free."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"special net statement starts with {' '.join(tokens[:3])}")
    name = tokens[1]
    pins, position = read_connections(tokens, 2, name)
    wires = []
    attributes = []
    status = None
    current = None
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if token == "+" and following in SPECIAL_STATUS:
            width = 3 if following == "SHIELD" else 2
            status = " ".join(tokens[position + 1:position + width])
            current = [status]
            wires.append(current)
            position += width
        elif token == "NEW" and status is not None:
            current = [status]
            wires.append(current)
            position += 1
        elif token == "+" and following in SPECIAL_OWN_SHAPES:
            current = [following]
            wires.append(current)
            position += 2
        elif token == "+" and following in SPECIAL_SHAPE_KEYS and current is not None:
            current.extend(tokens[position:position + 3])
            position += 3
        elif token == "+":
            end = position + 1
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            attributes.append(" ".join(tokens[position + 1:end]))
            status = current = None
            position = end
        elif current is not None:
            current.append(token)
            position += 1
        else:
            raise DefError(f"special net {name}: cannot read {' '.join(tokens[position:position + 4])}")
    return name, (Counter(pins), Counter(" ".join(wire) for wire in wires), sorted(attributes))


def read_def(path):
    """Stream a DEF; return its header facts, nets and special nets."""
    header = {}
    nets = {}
    special = {}
    section = None
    seen = set()
    statement = []
    readers = {"NETS": (read_net, nets), "SPECIALNETS": (read_special_net, special)}
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("DESIGN", "UNITS"):
                    header[words[0]] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] in readers and len(words) >= 2 and words[-1] == ";":
                    section = words[0]
                    if section in seen:
                        raise DefError(f"{path}:{number}: second {section} section")
                    seen.add(section)
                    header[section + " count"] = int(words[1])
                    statement = []
                continue
            if ";" in line:
                line = line.replace(";", " ; ")
            words = line.split()
            if words[:2] == ["END", section]:
                if statement:
                    raise DefError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            reader, found = readers[section]
            for word in words:
                if word != ";":
                    statement.append(word)
                    continue
                try:
                    name, entry = reader(statement)
                except (DefError, ValueError, IndexError) as error:
                    raise DefError(f"{path}:{number}: {error}")
                if name in found:
                    raise DefError(f"{path}:{number}: {section} {name} given twice")
                found[name] = entry
                statement = []
    if section is not None:
        raise DefError(f"{path}: section {section} has no END")
    for required in ("DESIGN", "UNITS", "NETS count", "SPECIALNETS count"):
        if required not in header:
            raise DefError(f"{path}: no {required.replace(' count', ' section')}")
    if len(nets) != header["NETS count"] or len(special) != header["SPECIALNETS count"]:
        raise DefError(f"{path}: {len(nets)} nets and {len(special)} special nets read, "
                       f"the section heads give {header['NETS count']} and {header['SPECIALNETS count']}")
    return header, nets, special


def pin_list(pins):
    names = sorted(f"{component}/{pin}" + (f" x{count}" if count > 1 else "") for (component, pin), count in pins)
    return " ".join(names) if names else "(none)"


def difference(old, new):
    """Return the pieces only in old and only in new, multiplicity kept."""
    return sorted((old - new).elements()), sorted((new - old).elements())


def compare_special(base, new, lines):
    failures = []
    for name in sorted(set(base) | set(new)):
        if name not in new or name not in base:
            failures.append(f"special net {name} only in the {'base' if name in base else 'new'} DEF")
            continue
        old_pins, old_wires, old_attributes = base[name]
        new_pins, new_wires, new_attributes = new[name]
        if old_pins != new_pins:
            failures.append(f"special net {name} connections differ")
        if old_attributes != new_attributes:
            failures.append(f"special net {name} attributes differ: {old_attributes} to {new_attributes}")
        if old_wires != new_wires:
            removed, added = difference(old_wires, new_wires)
            failures.append(f"special net {name} wiring differs: {len(removed)} wires only in the base, "
                            f"{len(added)} only in the new DEF")
            lines.extend(f"  base only: {wire}" for wire in removed[:SHOWN])
            lines.extend(f"  new only:  {wire}" for wire in added[:SHOWN])
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF before the ECO")
    parser.add_argument("--new", required=True, help="routed DEF after the ECO")
    parser.add_argument("--report", help="file for the full list of changed nets")
    args = parser.parse_args()

    start = time.time()
    try:
        progress(f"reading base {args.base}")
        base_header, base_nets, base_special = read_def(args.base)
        progress(f"read {len(base_nets)} nets and {len(base_special)} special nets in {time.time() - start:.1f} s")
        progress(f"reading new {args.new}")
        new_header, new_nets, new_special = read_def(args.new)
        progress(f"read {len(new_nets)} nets and {len(new_special)} special nets in {time.time() - start:.1f} s")
    except DefError as error:
        progress(f"FAIL, {error}")
        return 1

    failures = []
    for key in ("DESIGN", "UNITS"):
        if base_header[key] != new_header[key]:
            failures.append(f"{key} differs: {base_header[key]} to {new_header[key]}")
    dbu = int(base_header["UNITS"].split()[-1])

    # Nets with the same pins keep their wiring
    details = []
    rewired = []
    changed = []
    same = 0
    clock = 0
    for name in sorted(set(base_nets) & set(new_nets)):
        old, new = base_nets[name], new_nets[name]
        if old.pins != new.pins:
            changed.append(name)
            continue
        same += 1
        if any(attribute == "USE CLOCK" for attribute in old.attributes):
            clock += 1
        if old.wiring != new.wiring or old.attributes != new.attributes:
            rewired.append(name)
            removed, added = difference(old.wiring, new.wiring)
            details.append(f"{name}: same pins, wiring differs ({len(removed)} pieces only in the base, "
                           f"{len(added)} only in the new DEF)")
            if old.attributes != new.attributes:
                details.append(f"  attributes {old.attributes} to {new.attributes}")
            details.extend(f"  base only: {piece}" for piece in removed[:SHOWN])
            details.extend(f"  new only:  {piece}" for piece in added[:SHOWN])
    changed.extend(sorted(set(base_nets) ^ set(new_nets)))
    if rewired:
        shown = ", ".join(rewired[:10]) + (f" and {len(rewired) - 10} more" if len(rewired) > 10 else "")
        failures.append(f"unchanged nets rewired ({len(rewired)}): {shown}")

    # Changed nets, their pins and wire length
    rerouted = 0
    changes = []
    for name in sorted(changed):
        old, new = base_nets.get(name), new_nets.get(name)
        if new is None:
            kind, routing = "only in the base", "removed"
        elif old is None:
            kind, routing = "only in the new DEF", "routed" if new.wiring else "not routed"
        else:
            kind, routing = "pins changed", "rerouted" if old.wiring != new.wiring else "wiring kept"
        if routing in ("routed", "rerouted"):
            rerouted += 1
        lengths = " to ".join(f"{net.length / dbu:.2f} um" if net else "none" for net in (old, new))
        changes.append(f"{name}: {kind}, wire length {lengths}, {routing}")
        changes.append(f"  pins before: {pin_list(old.pins) if old else '(no net)'}")
        changes.append(f"  pins after:  {pin_list(new.pins) if new else '(no net)'}")

    # Power grid
    special_details = []
    failures.extend(compare_special(base_special, new_special, special_details))

    summary = (f"{len(set(base_nets) & set(new_nets))} nets in both, {same} with unchanged pins compared "
               f"({clock} clock nets), {len(changed)} changed nets, {rerouted} rerouted, "
               f"{len(rewired)} unchanged nets rewired, {len(base_special)} special nets compared")
    lines = [f"base {args.base}", f"new {args.new}", summary, "", f"Changed nets ({len(changed)})"]
    lines.extend(changes or ["(none)"])
    lines.extend(["", f"Unchanged nets with other wiring ({len(rewired)})"])
    lines.extend(details or ["(none)"])
    lines.extend(["", "Special nets"])
    lines.extend(special_details or ["identical"])
    verdict = "PASS" if not failures else "FAIL, " + "; ".join(failures)
    lines.extend(["", f"compare_wiring: {verdict}"])

    # Print the changed nets and the first rewired ones, the report holds all
    for line in changes[:3 * SHOWN]:
        print(line)
    if len(changes) > 3 * SHOWN:
        print(f"... {len(changed) - SHOWN} more changed nets in the report")
    for line in (details + special_details)[:4 * SHOWN]:
        print(line)
    if args.report:
        try:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            progress(f"FAIL, cannot write {args.report}: {error}")
            return 1
        progress(f"report {args.report}")
    progress(f"{summary} in {time.time() - start:.1f} s")
    progress(verdict)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
