#!/usr/bin/env python3
"""Edge path trace between two layouts."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
POINTS_SCRIPT = os.path.join(SCRIPTS, "edge_trace.tcl")
EXTRACT_SCRIPT = os.path.join(SCRIPTS, "edge_trace_extract.tcl")
SEGMENTS = ("south", "mux", "gate", "north")
QUADRANT_PREFIX = re.compile(r"^u_quadrant(\d)/")
TOP_COUNT = 5
SWAPPED = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbp_1")


class TraceError(Exception):
    pass


def progress(text):
    print(f"edge_trace: {text}", flush=True)


def run(command, environment, log_path):
    progress(" ".join(command))
    try:
        result = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True, text=True)
    except OSError as error:
        raise TraceError(f"cannot start {command[0]}: {error}")
    os.makedirs(os.path.dirname(log_path) or ".", exist_ok=True)
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        raise TraceError(f"{command[0]} failed (exit {result.returncode}), log {log_path}:\n{tail}")


# Extraction of one level with given rules, scaled to the slow corner
def extract(args):
    raw = args.out + ".raw"
    run(shlex.split(args.tool) + [EXTRACT_SCRIPT],
        {"TRACE_DB": args.db, "TRACE_RULES": args.rules, "TRACE_SPEF": raw}, args.out + ".log")
    with open(raw) as handle:
        text = handle.read()
    if "*C_UNIT 1 PF\n" not in text:
        raise TraceError(f"{raw} has no '*C_UNIT 1 PF' line to scale")
    with open(args.out, "w") as handle:
        handle.write(text.replace("*C_UNIT 1 PF\n", f"*C_UNIT {args.scale:g} PF\n", 1))
    os.remove(raw)
    progress(f"wrote {args.out}, capacitance times {args.scale:g}")


# Every point of every edge path, from the timer
def points(args):
    environment = {"EDGE_LEVEL": args.level, "CORNER": args.corner, "TRACE_OUT": args.out,
                   "QUADRANT_NETLIST": args.quadrant_netlist, "QUADRANT_SPEF": args.spef,
                   "TOP_NETLIST": args.top_netlist or "", "TOP_SPEF": args.top_spef or ""}
    run(shlex.split(args.tool) + [POINTS_SCRIPT], environment, args.out + ".log")
    progress(f"wrote {args.out}")


def read_trace(path):
    paths = {}
    current = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0] == "#":
                    continue
                if fields[0] == "path" and len(fields) == 4:
                    current = tuple(int(field) for field in fields[1:])
                    paths[current] = []
                elif fields[0] == "point" and len(fields) == 6 and current is not None:
                    pin, master, arrival, slew, net = fields[1:]
                    paths[current].append((pin, master, float(arrival), float(slew), net))
                else:
                    raise TraceError(f"{path}:{number}: cannot parse '{line.strip()}'")
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error}")
    if not paths or len(paths) % 1024:
        raise TraceError(f"{path}: {len(paths)} paths, not a multiple of 1024")
    return paths


def local(name):
    return QUADRANT_PREFIX.sub("", name)


def boundaries(path_points):
    """Return the indices of the first mux input, the hold cell input and the gate output."""
    first = hold = gate = None
    for index, (pin, *_rest) in enumerate(path_points):
        name = local(pin)
        if first is None and name.startswith("u_edge_switch.") and ".g_level1[" in name:
            first = index
        elif name.endswith("u_gate.u_hold/A"):
            hold = index
        elif name.endswith("u_gate.u_cell/GCLK"):
            gate = index
    if None in (first, hold, gate) or not first < hold < gate:
        raise TraceError(f"path through {path_points[0][0]} has no switch, hold cell or gate")
    return first, hold, gate


def segments(path_points):
    first, hold, gate = boundaries(path_points)
    arrival = [point[2] for point in path_points]
    figures = {"south": arrival[first] - arrival[0], "mux": arrival[hold] - arrival[first],
               "gate": arrival[gate] - arrival[hold], "north": arrival[-1] - arrival[gate]}
    figures["total"] = arrival[-1] - arrival[0]
    return figures


def net_role(pin):
    """Name the part of the path that a driver pin belongs to."""
    for pattern, role in ((".g_level1[", "level 1"), (".g_level2[", "level 2"), (".u_level3.", "level 3"),
                          ("u_gate.u_hold/", "hold cell"), ("u_gate.u_cell/", "gate"),
                          ("edge_in", "edge_in buffer"), ("edge_out", "edge_out buffer")):
        if pattern in pin:
            return role
    return "other buffer"


def arcs(path_points):
    """Return (kind, instance or net, from pin, to pin, delay, output slew, net) for each step."""
    steps = []
    for before, after in zip(path_points, path_points[1:]):
        from_instance = before[0].rsplit("/", 1)[0]
        to_instance = after[0].rsplit("/", 1)[0]
        if from_instance == to_instance and before[1] != "port":
            steps.append(("cell", from_instance, before[0], after[0], after[2] - before[2], after[3], after[4]))
        else:
            steps.append(("wire", before[4], before[0], after[0], after[2] - before[2], after[3], after[4]))
    return steps


# Layout data of the cells and nets on the paths
def def_unescape(name):
    return name.replace("\\", "")


def read_def(path, wanted_nets):
    """Return ({cell: (master, x, y, orient)}, {net: routing summary}, dbu)."""
    cells = {}
    routes = {}
    dbu = None
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    statement = stripped.split()
                else:
                    statement += stripped.split()
                if statement and statement[-1] == ";":
                    name, master = def_unescape(statement[1]), statement[2]
                    place = None
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in statement:
                            at = statement.index(keyword)
                            place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                    cells[name] = (master,) + (place or (None, None, None))
                    statement = []
            else:
                if stripped.startswith("- "):
                    statement = [stripped]
                elif statement:
                    statement.append(stripped)
                if statement and stripped.endswith(";"):
                    name = def_unescape(statement[0].split()[1])
                    if wanted_nets is None or name in wanted_nets:
                        text = " ".join(statement)
                        routes[name] = summarize_routing(text)
                        routes[name]["cells"] = [def_unescape(cell) for cell in
                                                 re.findall(r"\( (\S+) \S+ \)", text.split(" + ", 1)[0])]
                    statement = []
    if dbu is None or not cells:
        raise TraceError(f"{path}: no UNITS or COMPONENTS")
    return cells, routes, dbu


def summarize_routing(text):
    """Return wire length per layer in DEF units, via count per via name and the raw route text."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    lengths = defaultdict(int)
    vias = defaultdict(int)
    if "ROUTED" not in tokens:
        return {"length": {}, "vias": {}, "text": "", "cells": []}
    start = tokens.index("ROUTED")
    route_text = " ".join(tokens[start:])
    position = start
    layer = None
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[position + 1]
            last = None
            position += 2
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            position = end + 1
        elif token == "RECT":
            position = tokens.index(")", position) + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif token in ("TAPER", "VIRTUAL"):
            position += 1
        elif token in ("+", ";"):
            break
        else:
            vias[token] += 1
            position += 1
    return {"length": dict(lengths), "vias": dict(vias), "text": route_text, "cells": []}


def read_spef(path, wanted_nets):
    """Return {net: (total pF, total ohm, {partner net: coupling pF})} for the wanted nets."""
    names = {}
    totals = {}
    couplings = defaultdict(list)
    pin_nets = {}
    scale = 1.0
    current = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error}")

    def resolve(token):
        head, _, tail = token.partition(":")
        return def_unescape(names.get(head, head)) + (":" + tail if tail else "")

    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
            elif line.startswith("*D_NET"):
                fields = line.split()
                current = resolve(fields[1])
                totals[current] = [float(fields[2]) * scale, 0.0] if current in wanted_nets else None
                section = None
            elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                section = line.split()[0]
            elif line.startswith("*END"):
                current = section = None
            elif current is None and line.startswith("*") and line[1:2].isdigit():
                fields = line.split(None, 1)
                names[fields[0]] = fields[1].strip()
            elif current is not None and section == "*CONN" and line.startswith(("*I", "*P")):
                pin_nets[resolve(line.split()[1])] = current
            elif current is not None and section == "*CAP":
                fields = line.split()
                if len(fields) == 4:
                    couplings[current].append((resolve(fields[2]), float(fields[3]) * scale))
            elif current is not None and section == "*RES" and totals[current] is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[current][1] += float(fields[3])

    def owner(node):
        if node in pin_nets:
            return pin_nets[node]
        head = node.rsplit(":", 1)[0]
        return head if head in totals else node

    partners = {name: defaultdict(float) for name in wanted_nets if totals.get(name) is not None}
    for net, entries in couplings.items():
        for node, value in entries:
            other = owner(node)
            if net in partners:
                partners[net][other] += value
            if other in partners and other != net:
                partners[other][net] += value
    return {name: (totals[name][0], totals[name][1], dict(partners[name])) for name in partners}


class Layout:
    """The DEFs and SPEFs of one build, quadrant and optionally top."""

    def __init__(self, quadrant_def, quadrant_spef, top_def=None, top_spef=None):
        self.paths = {"quadrant": (quadrant_def, quadrant_spef), "top": (top_def, top_spef)}

    def load(self, nets):
        self.cells, self.routes, self.parasitics = {}, {}, {}
        for level in ("quadrant", "top"):
            layout, parasitics = self.paths[level]
            if not layout:
                continue
            wanted = {name for where, name in nets if where == level}
            progress(f"reading {layout}")
            self.cells[level], self.routes[level], self.dbu = read_def(layout, None)
            progress(f"reading {parasitics}")
            self.parasitics[level] = read_spef(parasitics, wanted)


def where(name):
    """Return (level, name at that level) of a cell or net named in a trace."""
    if QUADRANT_PREFIX.match(name):
        return "quadrant", local(name)
    return ("top" if TOP_LEVEL[0] else "quadrant"), name


TOP_LEVEL = [False]


# Report
def spread_figures(paths):
    by_quadrant = defaultdict(dict)
    for key, path_points in paths.items():
        by_quadrant[key[0]][key] = segments(path_points)
    result = {}
    for quadrant, figures in by_quadrant.items():
        longest = max(figures, key=lambda key: figures[key]["total"])
        shortest = min(figures, key=lambda key: figures[key]["total"])
        result[quadrant] = (figures, longest, shortest)
    return result


def name_path(key):
    return f"q{key[0]} pixel {key[1]:2d} to converter {key[2]:2d}"


def format_ms(value):
    return f"{1000 * value:7.1f}"


def report(args):
    TOP_LEVEL[0] = args.level == "top"
    cases = [("frozen", args.frozen), ("after", args.eco)]
    if args.frozen_update:
        cases.append(("frozen layout, updated rules", args.frozen_update))
    if args.eco_kit:
        cases.append(("ECO layout, kit rules", args.eco_kit))
    traces = {label: read_trace(path) for label, path in cases}
    figures = {label: spread_figures(paths) for label, paths in traces.items()}
    lines = []
    emit = lines.append
    before, after = figures["frozen"], figures["after"]

    # Worst delay and spread of each case
    emit(f"Edge paths, level {args.level}, slow corner, delays in ps")
    emit("")
    emit(f"{'case':32} {'quadrant':>8} {'longest':>8} {'shortest':>8} {'spread':>7}  longest path / shortest path")
    for label, per_quadrant in figures.items():
        for quadrant, (table, longest, shortest) in sorted(per_quadrant.items()):
            emit(f"{label:32} {quadrant:>8} {format_ms(table[longest]['total']):>8} "
                 f"{format_ms(table[shortest]['total']):>8} "
                 f"{format_ms(table[longest]['total'] - table[shortest]['total']):>7}  "
                 f"{name_path(longest)} / {name_path(shortest)}")
    emit("")

    # Top paths at each end, before and after
    for quadrant in sorted(before):
        table_before, _, _ = before[quadrant]
        table_after, _, _ = after[quadrant]
        for title, order in (("longest", True), ("shortest", False)):
            for label, table in (("frozen", table_before), ("after", table_after)):
                ranked = sorted(table, key=lambda key: table[key]["total"], reverse=order)[:TOP_COUNT]
                emit(f"Quadrant {quadrant}, {TOP_COUNT} {title} paths {label}, frozen and after the ECO")
                for key in ranked:
                    emit(f"  {name_path(key)}  {format_ms(table_before[key]['total'])} "
                         f"{format_ms(table_after[key]['total'])}  change {format_ms(table_after[key]['total'] - table_before[key]['total'])}")
            emit("")

    # Segments of the paths that set the spread
    defining = {}
    for quadrant in sorted(before):
        _, longest_before, shortest_before = before[quadrant]
        _, longest_after, shortest_after = after[quadrant]
        for role, key in (("longest frozen", longest_before), ("shortest frozen", shortest_before),
                          ("longest after", longest_after), ("shortest after", shortest_after)):
            defining.setdefault(key, []).append(role)
    emit("Segments of the paths that set the spread, frozen / after / change")
    emit(f"{'path':34} {'role':30} " + " ".join(f"{segment:>22}" for segment in SEGMENTS + ("total",)))
    for key, roles in defining.items():
        cells = []
        for segment in SEGMENTS + ("total",):
            old = before[key[0]][0][key][segment]
            new = after[key[0]][0][key][segment]
            cells.append(f"{1000 * old:6.1f} {1000 * new:6.1f} {1000 * (new - old):+6.1f}".rjust(22))
        emit(f"{name_path(key):34} {', '.join(roles):30} " + " ".join(cells))
    emit("")

    # Every segment over all paths
    emit("Each segment over all paths of quadrant 0: range frozen, range after, mean change, change range")
    table_before, _, _ = before[0]
    table_after, _, _ = after[0]
    for segment in SEGMENTS + ("total",):
        old = [table_before[key][segment] for key in table_before]
        new = [table_after[key][segment] for key in table_before]
        change = [b - a for a, b in zip(old, new)]
        emit(f"  {segment:6} {format_ms(min(old))}..{format_ms(max(old))}  {format_ms(min(new))}..{format_ms(max(new))}"
             f"  mean {format_ms(sum(change) / len(change))}  {format_ms(min(change))}..{format_ms(max(change))}")
    emit("")

    # Converter and pixel shares of the change
    emit("Converter share (gate and north leg, same for every pixel), quadrant 0: frozen, after, change")
    for converter in range(16):
        key = (0, 0, converter)
        old = table_before[key]["gate"] + table_before[key]["north"]
        new = table_after[key]["gate"] + table_after[key]["north"]
        emit(f"  converter {converter:2d}  gate {format_ms(table_before[key]['gate'])} {format_ms(table_after[key]['gate'])}"
             f"  north {format_ms(table_before[key]['north'])} {format_ms(table_after[key]['north'])}"
             f"  sum {format_ms(old)} {format_ms(new)} {format_ms(new - old)}")
    emit("Pixel share (south leg, same for every converter up to the fan-out wire), quadrant 0: "
         "frozen, after, change, mean over converters")
    for pixel in range(64):
        old = sum(table_before[(0, pixel, converter)]["south"] for converter in range(16)) / 16
        new = sum(table_after[(0, pixel, converter)]["south"] for converter in range(16)) / 16
        emit(f"  pixel {pixel:2d}  south {format_ms(old)} {format_ms(new)} {format_ms(new - old)}")
    emit("")

    # Arcs of the defining paths, with layout and parasitics
    # Cells and nets of every path, and of the paths that set the spread
    all_cells, all_nets = set(), set()
    for paths in (traces["frozen"], traces["after"]):
        for path_points in paths.values():
            for pin, master, _arrival, _slew, net in path_points:
                if master != "port":
                    all_cells.add(where(pin.rsplit("/", 1)[0]))
                all_nets.add(where(net))
    defining_cells, defining_nets = set(), set()
    for key in defining:
        for path_points in (traces["frozen"][key], traces["after"][key]):
            for pin, master, _arrival, _slew, net in path_points:
                if master != "port":
                    defining_cells.add(where(pin.rsplit("/", 1)[0]))
                defining_nets.add(where(net))
    frozen_layout = Layout(args.frozen_def, args.frozen_spef, args.frozen_top_def, args.frozen_top_spef)
    eco_layout = Layout(args.eco_def, args.eco_spef, args.eco_top_def, args.eco_top_spef)
    frozen_layout.load(all_nets)
    eco_layout.load(all_nets)
    dbu = frozen_layout.dbu

    def cell_text(layout, level, name):
        entry = layout.cells.get(level, {}).get(name)
        if entry is None:
            return "absent"
        return f"{entry[0]} ({entry[1] / dbu:.2f}, {entry[2] / dbu:.2f}) {entry[3]}"

    def route_text(layout, level, name):
        route = layout.routes.get(level, {}).get(name)
        if route is None:
            return "no route"
        length = sum(route["length"].values()) / dbu
        layers = " ".join(f"{layer[-1]}:{value / dbu:.1f}" for layer, value in sorted(route["length"].items()))
        return f"{length:7.1f} um [{layers}] vias {sum(route['vias'].values())}"

    def rerouted(level, name):
        old = frozen_layout.routes.get(level, {}).get(name)
        new = eco_layout.routes.get(level, {}).get(name)
        if old is None or new is None:
            return "new" if old is None and new is not None else "gone" if new is None and old is not None else "none"
        return "rerouted" if old["text"] != new["text"] else "kept"

    def partner_kind(level, name):
        state = rerouted(level, name)
        if state not in ("rerouted", "new", "gone"):
            return "kept"
        route = eco_layout.routes.get(level, {}).get(name) or frozen_layout.routes.get(level, {}).get(name)
        old_cells = frozen_layout.cells.get(level, {})
        new_cells = eco_layout.cells.get(level, {})
        for cell in route["cells"]:
            old, new = old_cells.get(cell), new_cells.get(cell)
            if old and new and old[0] != new[0] and old[0] in SWAPPED:
                return "swapped flop"
        for cell in route["cells"]:
            old, new = old_cells.get(cell), new_cells.get(cell)
            if old is None or new is None or old[0] != new[0]:
                return "repair"
        for cell in route["cells"]:
            old, new = old_cells.get(cell), new_cells.get(cell)
            if old and new and old[1:] != new[1:]:
                return "moved cell"
        return "other"

    emit("Arcs of the paths that set the spread: delay frozen, after, change in ps; worst rising slew frozen, after")
    for key in defining:
        emit(f"{name_path(key)} ({', '.join(defining[key])})")
        old_arcs = arcs(traces["frozen"][key])
        new_arcs = arcs(traces["after"][key])
        old_by_pins = {(arc[2], arc[3]): arc for arc in old_arcs}
        for arc in new_arcs:
            old = old_by_pins.get((arc[2], arc[3]))
            old_delay = f"{1000 * old[4]:6.1f}" if old else "   new"
            change = f"{1000 * (arc[4] - old[4]):+6.1f}" if old else "      "
            old_slew = f"{1000 * old[5]:5.1f}" if old else "  new"
            emit(f"  {arc[0]:4} {arc[2]} -> {arc[3]}  {old_delay} {1000 * arc[4]:6.1f} {change}  "
                 f"slew {old_slew} {1000 * arc[5]:5.1f}")
        new_pins = {(arc[2], arc[3]) for arc in new_arcs}
        for arc in old_arcs:
            if (arc[2], arc[3]) not in new_pins:
                emit(f"  {arc[0]:4} {arc[2]} -> {arc[3]}  {1000 * arc[4]:6.1f}   gone")
    emit("")

    emit("Cells of those paths: frozen / after")
    for level, name in sorted(defining_cells):
        old = cell_text(frozen_layout, level, name)
        new = cell_text(eco_layout, level, name)
        emit(f"  {level:8} {name}: {old} / {new}{'' if old == new else '  CHANGED'}")
    emit("")

    emit("Nets of those paths: capacitance in fF, resistance, route frozen / after, and the couplings that changed most")
    for level, name in sorted(defining_nets):
        old = frozen_layout.parasitics.get(level, {}).get(name)
        new = eco_layout.parasitics.get(level, {}).get(name)
        if old is None or new is None:
            emit(f"  {level:8} {name}: no parasitics")
            continue
        emit(f"  {level:8} {name} ({rerouted(level, name)}): {1000 * old[0]:.2f} -> {1000 * new[0]:.2f} fF "
             f"({new[0] / old[0]:.2f}x), {old[1]:.1f} -> {new[1]:.1f} ohm")
        emit(f"    route frozen {route_text(frozen_layout, level, name)}")
        emit(f"    route after  {route_text(eco_layout, level, name)}")
        partners = set(old[2]) | set(new[2])
        changes = sorted(partners, key=lambda other: -abs(new[2].get(other, 0.0) - old[2].get(other, 0.0)))
        for other in changes[:4]:
            before_value, after_value = old[2].get(other, 0.0), new[2].get(other, 0.0)
            if abs(after_value - before_value) < 2e-4:
                continue
            emit(f"    coupling to {other} ({partner_kind(level, other)}): {1000 * before_value:.2f} -> {1000 * after_value:.2f} fF")
    emit("")

    # Every net and cell of the edge paths
    emit("Every net of the edge paths, by level: count, routes kept, capacitance frozen and after")
    rows = []
    for level, name in sorted(all_nets):
        old = frozen_layout.parasitics.get(level, {}).get(name)
        new = eco_layout.parasitics.get(level, {}).get(name)
        if old is None or new is None:
            continue
        by_kind = defaultdict(float)
        for other in set(old[2]) | set(new[2]):
            by_kind[partner_kind(level, other)] += new[2].get(other, 0.0) - old[2].get(other, 0.0)
        rows.append((level, name, rerouted(level, name), old[0], new[0], by_kind))
    for level in sorted({row[0] for row in rows}):
        mine = [row for row in rows if row[0] == level]
        kept = sum(1 for row in mine if row[2] == "kept")
        old_total = sum(row[3] for row in mine)
        new_total = sum(row[4] for row in mine)
        kinds = defaultdict(float)
        for row in mine:
            for kind, value in row[5].items():
                kinds[kind] += value
        emit(f"  {level}: {len(mine)} nets, {kept} routes kept, capacitance {1000 * old_total:.1f} -> "
             f"{1000 * new_total:.1f} fF ({new_total / old_total:.3f}x)")
        emit("    coupling change by neighbour: " + ", ".join(
            f"{kind} {1000 * value:+.1f} fF" for kind, value in sorted(kinds.items(), key=lambda item: -item[1])))
    emit("  Nets whose capacitance grew most: fF frozen, after, ratio, coupling change to nets of swapped flops")
    for row in sorted(rows, key=lambda row: row[3] - row[4])[:20]:
        emit(f"    {row[0]:8} {row[1]:48} {row[2]:8} {1000 * row[3]:7.2f} {1000 * row[4]:7.2f} "
             f"{row[4] / row[3]:5.2f}x {1000 * row[5].get('swapped flop', 0.0):+7.2f}")
    emit("")

    # Capacitance by the role of the net on the path
    roles = {}
    for path_points in traces["frozen"].values():
        for pin, _master, _arrival, _slew, net in path_points:
            level, name = where(net)
            if name.startswith("pixel_edge"):
                roles[(level, name)] = f"{level} pixel line"
            elif name.startswith("tdc_edge"):
                roles[(level, name)] = f"{level} converter line"
            elif pin.endswith(("/X", "/GCLK")):
                roles[(level, name)] = f"{level} output of {net_role(local(pin))}"
    emit("Capacitance by the role of the net: nets, fF frozen, after, ratio")
    totals = defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        role = roles.get((row[0], row[1]), f"{row[0]} other")
        totals[role][0] += 1
        totals[role][1] += row[3]
        totals[role][2] += row[4]
    for role, (count, old, new) in sorted(totals.items()):
        emit(f"  {role:40} {count:4d} {1000 * old:9.1f} {1000 * new:9.1f} {new / old:6.3f}x")
    emit("")

    changed_cells = []
    for level, name in sorted(all_cells):
        old = cell_text(frozen_layout, level, name)
        new = cell_text(eco_layout, level, name)
        if old != new:
            changed_cells.append(f"    {level:8} {name}: {old} / {new}")
    emit(f"Every cell of the edge paths: {len(all_cells)} cells, {len(changed_cells)} moved, resized or replaced")
    lines.extend(changed_cells)
    emit("")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    progress(f"wrote {args.out}")
    for quadrant in sorted(before):
        table_before, longest_before, shortest_before = before[quadrant]
        table_after, longest_after, shortest_after = after[quadrant]
        old = table_before[longest_before]["total"] - table_before[shortest_before]["total"]
        new = table_after[longest_after]["total"] - table_after[shortest_after]["total"]
        progress(f"quadrant {quadrant}: spread {1000 * old:.0f} ps -> {1000 * new:.0f} ps, "
                 f"longest {name_path(longest_before)} -> {name_path(longest_after)}, "
                 f"shortest {name_path(shortest_before)} -> {name_path(shortest_after)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("extract", help="extract a routed database with given rules")
    command.add_argument("--db", required=True)
    command.add_argument("--rules", required=True)
    command.add_argument("--scale", type=float, default=1.12, help="capacitance spread of the corner")
    command.add_argument("--out", required=True)
    command.add_argument("--tool", default="openroad -no_splash -exit -threads 4")

    command = commands.add_parser("points", help="write every point of every edge path")
    command.add_argument("--level", choices=("quadrant", "top"), default="quadrant")
    command.add_argument("--corner", default="slow")
    command.add_argument("--quadrant-netlist", required=True)
    command.add_argument("--spef", required=True, help="quadrant parasitics")
    command.add_argument("--top-netlist")
    command.add_argument("--top-spef")
    command.add_argument("--out", required=True)
    command.add_argument("--tool", default="sta -no_splash -exit")

    command = commands.add_parser("report", help="compare the frozen and the ECO'd paths")
    command.add_argument("--level", choices=("quadrant", "top"), default="quadrant")
    command.add_argument("--frozen", required=True, help="points of the frozen layout")
    command.add_argument("--eco", required=True, help="points after the ECO")
    command.add_argument("--frozen-update", help="points of the frozen layout on the updated rules")
    command.add_argument("--eco-kit", help="points after the ECO on the kit's rules")
    command.add_argument("--frozen-def", required=True)
    command.add_argument("--frozen-spef", required=True)
    command.add_argument("--eco-def", required=True)
    command.add_argument("--eco-spef", required=True)
    command.add_argument("--frozen-top-def")
    command.add_argument("--frozen-top-spef")
    command.add_argument("--eco-top-def")
    command.add_argument("--eco-top-spef")
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        {"extract": extract, "points": points, "report": report}[args.command](args)
    except TraceError as error:
        progress(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
