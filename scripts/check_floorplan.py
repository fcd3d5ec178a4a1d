#!/usr/bin/env python3
"""Floorplan and scan check of a placed quadrant."""

import argparse
import os
import re
import sys
from collections import defaultdict

SRAM_MASTER = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SOUTH_PORTS = re.compile(r"^pixel_edge(\[\d+\])?$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FILLERS = re.compile(r"^sg13g2_(fill|decap)_")
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate)")
NORTH_SOUTH_ORIENTATION = {"north": "N", "south": "FS"}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"check: {name}: {'pass' if ok else 'FAIL'} ({detail})", flush=True)
        if not ok:
            self.failures += 1


def progress(text):
    print(f"check: {text}", flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    needed = ["utilization_target", "utilization_tolerance", "macro_halo", "max_routing_layer",
              "scan_chains", "scan_padding"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return settings


def read_lef(paths):
    """Masters with size, class and pin directions; layers in stack order; the core site."""
    masters = {}
    layers = []
    site = None
    for path in paths:
        progress(f"reading {path}")
        text = read_text(path)
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)", text, re.M):
            layers.append(match.group(1))
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if match.group(1) == "CoreSite" and size:
                site = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            if not size:
                raise CheckError(f"master {match.group(1)} in {path} has no size")
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    if not layers or site is None:
        raise CheckError("the LEF files give no routing layers or no CoreSite")
    return masters, layers, site


def def_section(text, name, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        if required:
            raise CheckError(f"the DEF has no {name} section")
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    progress(f"reading {path}")
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError("the DEF has no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale))
    if not rows:
        raise CheckError("the DEF has no rows")
    design["rows"] = rows

    components = {}
    for item in def_section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         item, re.S)
        if not match:
            raise CheckError(f"unplaced or unreadable component: {item[:80]}")
        name, master, status, x, y, orientation = match.groups()
        components[name] = {"master": master, "status": status, "x": int(x) / scale,
                            "y": int(y) / scale, "orientation": orientation}
    design["components"] = components

    pins = {}
    for item in def_section(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not layers or not places:
            raise CheckError(f"pin {name} is not placed")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers,
                      "places": [(int(x) / scale, int(y) / scale) for x, y in places]}
    design["pins"] = pins

    nets = {}
    wired_layers = set()
    for item in def_section(text, "NETS"):
        name = item.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        nets[name] = [(owner, pin) for owner, pin in connections if not owner.lstrip("-").isdigit()]
        wired_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    design["nets"] = nets
    design["wired_layers"] = wired_layers
    design["special_layers"] = set()
    for item in def_section(text, "SPECIALNETS", required=False):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    progress(f"read {len(components)} components, {len(pins)} pins, {len(nets)} nets")
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(design, masters, settings, report):
    halo = float(settings["macro_halo"])
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    srams = {name: item for name, item in design["components"].items() if item["master"] == SRAM_MASTER}
    report.result("four SRAMs", len(srams) == 4, f"{len(srams)} found")
    if not srams:
        raise CheckError(f"no {SRAM_MASTER} in the DEF")
    master = masters[SRAM_MASTER]
    boxes = {}
    for name, item in sorted(srams.items()):
        width, height = master["width"], master["height"]
        if item["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (item["x"], item["y"], item["x"] + width, item["y"] + height)
        boxes[name] = box
        side = "north" if (box[1] + box[3]) / 2 > middle else "south"
        wanted = NORTH_SOUTH_ORIENTATION[side]
        report.result(f"{name} orientation", item["orientation"] == wanted,
                      f"{side} pair, {item['orientation']}, wants {wanted}")
        report.result(f"{name} fixed", item["status"] in ("FIXED", "FIRM"), item["status"])
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        report.result(f"{name} inside the die", inside, f"{box}")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.result("SRAMs apart", not clashes, f"{len(clashes)} overlapping pairs")

    # Keep standard cells out of the halos
    intruders = []
    for name, item in design["components"].items():
        cell = masters.get(item["master"])
        if cell is None:
            raise CheckError(f"master {item['master']} of {name} is in no LEF")
        if cell["class"] == "BLOCK":
            continue
        box = (item["x"], item["y"], item["x"] + cell["width"], item["y"] + cell["height"])
        for sram_box in boxes.values():
            kept = (sram_box[0] - halo, sram_box[1] - halo, sram_box[2] + halo, sram_box[3] + halo)
            if overlaps(box, kept):
                intruders.append(name)
                break
    report.result(f"halo of {halo:g} um clear", not intruders,
                  f"{len(intruders)} cells inside" + (f", first {intruders[0]}" if intruders else ""))
    return boxes


def check_utilization(design, masters, site, settings, boxes, report):
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + site[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    cell_area = 0.0
    for item in design["components"].values():
        cell = masters[item["master"]]
        if cell["class"] != "BLOCK" and not FILLERS.match(item["master"]):
            cell_area += cell["width"] * cell["height"]
    utilization = 100 * cell_area / (core_area - macro_area)
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    report.result("utilization", abs(utilization - target) <= tolerance,
                  f"{utilization:.1f}% of {(core_area - macro_area) / 1e6:.3f} mm2, cells {cell_area / 1e6:.4f} mm2, "
                  f"target {target:g} +/- {tolerance:g}")


def check_pins(design, layers, settings, boxes, report):
    die = design["die"]
    north_pair = sorted((box for box in boxes.values() if (box[1] + box[3]) / 2 > (die[1] + die[3]) / 2),
                        key=lambda box: box[0])
    if len(north_pair) != 2:
        raise CheckError("cannot find the column between the north SRAMs")
    column = (north_pair[0][2], north_pair[1][0])
    top = layers.index(settings["max_routing_layer"])
    misplaced = []
    high = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer != "TopMetal1" for layer in pin["layers"]):
                misplaced.append(f"{name} on {pin['layers']}")
            continue
        x, y = pin["places"][0]
        south = SOUTH_PORTS.match(name) is not None
        on_edge = abs(y - (die[1] if south else die[3])) < 5.0
        if not on_edge or not column[0] <= x <= column[1]:
            misplaced.append(f"{name} at ({x:.2f}, {y:.2f})")
        high += [name for layer in pin["layers"] if layers.index(layer) > top]
    report.result("pin sides", not misplaced,
                  f"column {column[0]:.2f} to {column[1]:.2f} um, {len(misplaced)} misplaced"
                  + (f", first {misplaced[0]}" if misplaced else ""))
    report.result("pin layers", not high, f"{len(high)} signal pins above {settings['max_routing_layer']}")


def check_layers(design, layers, settings, report):
    top = settings["max_routing_layer"]
    report.result("routing layer setting", layers.index(top) <= layers.index("Metal5"), f"top layer {top}")
    above = sorted(layer for layer in design["wired_layers"] if layer in layers and layers.index(layer) > layers.index(top))
    report.result("signal wires", not above, f"layers above {top}: {above or 'none'}")
    grid = sorted(layer for layer in design["special_layers"] if layer in layers)
    allowed = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"}
    report.result("grid layers", set(grid) <= allowed, f"{', '.join(grid) or 'none'}")


def check_scan(design, masters, site, settings, report, spare_prefix=None):
    components = design["components"]
    flops = {name for name, item in components.items() if SCAN_FLOP.match(item["master"])}
    loads = defaultdict(list)
    drivers = {}
    port_of_net = defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                port_of_net[net].append(pin)
                continue
            if owner not in components:
                raise CheckError(f"net {net} names a missing instance {owner}")
            direction = masters[components[owner]["master"]]["pins"].get(pin)
            if direction is None:
                raise CheckError(f"{owner} ({components[owner]['master']}) has no pin {pin}")
            if direction == "OUTPUT":
                drivers[(owner, pin)] = net
            else:
                loads[net].append((owner, pin))
    output_net = {owner: net for (owner, pin), net in drivers.items()}

    def reach(net, target_pin):
        """Scan pins and ports reached from a net through buffers and inverters."""
        found, ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += port_of_net.get(current, [])
            for owner, pin in loads.get(current, []):
                master = components[owner]["master"]
                if owner in flops and pin == target_pin:
                    found.append(owner)
                elif PASSING.match(master) and owner in output_net:
                    todo.append(output_net[owner])
        return found, ports

    chains = int(settings["scan_chains"])
    lengths = []
    chained = set()
    broken = []
    for index in range(chains):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        net = next((net for net, ports in port_of_net.items() if start in ports), None)
        if net is None:
            broken.append(f"{start} has no net")
            continue
        length = 0
        while True:
            found, ports = reach(net, "SCD")
            if end in ports and not found:
                break
            if len(found) != 1 or found[0] in chained:
                broken.append(f"chain {index} forks or loops after {length} flops ({len(found)} next)")
                break
            flop = found[0]
            chained.add(flop)
            length += 1
            net = drivers.get((flop, "Q"))
            if net is None:
                broken.append(f"chain {index} stops at {flop}, whose Q drives nothing")
                break
        lengths.append(length)
    report.result("scan chains", not broken and len(lengths) == chains,
                  f"{chains} wanted" + (f", {broken[0]}" if broken else ""))
    if lengths:
        report.result("scan chain lengths", max(lengths) - min(lengths) <= 1,
                      f"{min(lengths)} to {max(lengths)} flops")

    # Leave out the spare flops, by name
    spares = set()
    if spare_prefix:
        spares = {name for name in flops - chained if name.replace("\\", "").startswith(spare_prefix)}
        progress(f"{len(spares)} spare scan flops named {spare_prefix}* left out, because spares are on no chain")
        flops = flops - spares
    unchained = sorted(flops - chained)
    report.result("every scan flop chained", chained == flops, f"{len(chained)} of {len(flops)}"
                  + (f", first unchained {unchained[0]}" if unchained else ""))

    # Drive scan enable through a buffer tree
    enable_net = next((net for net, ports in port_of_net.items() if "scan_en" in ports), None)
    if enable_net is None:
        report.result("scan enable tree", False, "scan_en has no net")
    else:
        enabled, _ = reach(enable_net, "SCE")
        enabled = [name for name in enabled if name not in spares]
        direct = sum(1 for owner, pin in loads[enable_net] if pin == "SCE")
        report.result("scan enable tree", set(enabled) == flops and direct < len(flops),
                      f"{len(set(enabled))} of {len(flops)} SCE pins reached, {direct} on the port's own net")

    # Keep the padding that the drive-2 scan flops will need
    padding = dict(zip(settings["scan_padding"].split()[::2], map(int, settings["scan_padding"].split()[1::2])))
    by_row = defaultdict(list)
    for name, item in components.items():
        cell = masters[item["master"]]
        if cell["class"] != "BLOCK":
            by_row[item["y"]].append((item["x"], item["x"] + cell["width"], name))
    short = []
    for cells in by_row.values():
        cells.sort()
        for (left, right, name), following in zip(cells, cells[1:] + [None]):
            need = padding.get(components[name]["master"])
            if need and following and following[0] - right < need * site[0] - 1e-6:
                short.append(name)
    padded = sum(1 for item in components.values() if item["master"] in padding)
    report.result("scan flop padding", not short, f"{padded} padded flops, {len(short)} without room"
                  + (f", first {short[0]}" if short else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the quadrant")
    parser.add_argument("--settings", required=True, help="the quadrant flow's settings.tcl")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's and the SRAMs')")
    parser.add_argument("--spare-prefix", help="leave out the scan flops on no chain whose name begins with this")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        lefs = args.lef
        if not lefs:
            platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2"))
            srams = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
            lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef", f"{srams}/{SRAM_MASTER}.lef"]
        masters, layers, site = read_lef(lefs)
        design = read_def(args.def_path)
        boxes = check_macros(design, masters, settings, report)
        check_utilization(design, masters, site, settings, boxes, report)
        check_pins(design, layers, settings, boxes, report)
        check_layers(design, layers, settings, report)
        check_scan(design, masters, site, settings, report, args.spare_prefix)
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print(f"check: ERROR: {error}", flush=True)
        print("check: floorplan check failed", flush=True)
        return 2
    if report.failures:
        print(f"check: floorplan check failed ({report.failures} failing)", flush=True)
        return 1
    print("check: floorplan check passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
