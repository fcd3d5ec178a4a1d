#!/usr/bin/env python3
"""Spare cells of one level."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlists  # noqa: E402

FILL_CLASSES = ("SPACER", "ANTENNACELL")
SRAMS = ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")


class SpareError(Exception):
    pass


def progress(text):
    print(f"check_spares: {text}", flush=True)


def read_lef_masters(paths):
    """Return {master: (width, height, class words, output pins, input pins)} in um."""
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise SpareError(f"cannot read LEF {path}: {error}")
        found = 0
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise SpareError(f"{path}: MACRO {name} has no SIZE or CLASS")
            pins = {pin.group(1): pin.group(2) for pin in
                    re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
                    if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2))}
            outputs = {pin for pin, text in pins.items() if re.search(r"DIRECTION\s+OUTPUT", text)}
            inputs = {pin for pin, text in pins.items() if re.search(r"DIRECTION\s+INPUT", text)}
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1).split(), outputs, inputs)
            found += 1
        if not found:
            raise SpareError(f"{path} defines no MACRO")
        progress(f"read {found} masters from {path}")
    return masters


def read_site(path):
    """Return the width and height in um of the core site of a cell LEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SpareError(f"cannot read LEF {path}: {error}")
    match = re.search(r"^SITE\s+CoreSite\b(.*?)^END\s+CoreSite", text, re.M | re.S)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1)) if match else None
    if not size:
        raise SpareError(f"{path} has no SITE CoreSite with a SIZE")
    return float(size.group(1)), float(size.group(2))


def read_rows(path):
    """Return [(x, y, count, step)] of the DEF's horizontal rows, in DEF units, and the units per micron."""
    rows = []
    dbu = None
    row_pattern = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;")
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS"):
                    match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                    if not match:
                        raise SpareError(f"{path}: cannot read {line.strip()}")
                    dbu = int(match.group(1))
                elif line.startswith("ROW"):
                    match = row_pattern.match(line)
                    if not match:
                        raise SpareError(f"{path}: cannot read {line.strip()}")
                    x, y, count, count_y = (int(value) for value in match.groups()[:4])
                    if count_y != 1:
                        raise SpareError(f"{path}: row is not horizontal: {line.strip()}")
                    rows.append((x, y, count, int(match.group(5) or 0)))
                elif line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error}")
    if dbu is None:
        raise SpareError(f"{path} has no UNITS DISTANCE MICRONS line")
    if not rows:
        raise SpareError(f"{path} has no ROW ahead of its COMPONENTS")
    return rows, dbu


def read_hard_blockages(path):
    """Return the rectangles of the DEF's hard placement blockages, in DEF units."""
    rectangles = []
    inside = False
    statement = ""
    try:
        with open(path) as handle:
            for line in handle:
                if not inside:
                    if re.match(r"^BLOCKAGES\s+\d+\s*;", line):
                        inside = True
                    elif line.startswith(("SPECIALNETS", "NETS", "END DESIGN")):
                        return rectangles
                    continue
                if line.startswith("END BLOCKAGES"):
                    return rectangles
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                if words[:2] == ["-", "PLACEMENT"] and "SOFT" not in words and "PARTIAL" not in words:
                    for numbers in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                              statement):
                        x0, y0, x1, y1 = (int(value) for value in numbers)
                        rectangles.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                statement = ""
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error}")
    if inside:
        raise SpareError(f"{path} has no END BLOCKAGES")
    return rectangles


def read_driven_pins(path):
    """Return the set of (instance, pin) that the DEF's NETS section connects."""
    connected = set()
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if not inside:
                    inside = re.match(r"^NETS\s+\d+\s*;", line) is not None
                    continue
                if line.startswith("END NETS"):
                    return connected
                for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    connected.add((owner, pin))
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error}")
    raise SpareError(f"{path} has no complete NETS section")


def sweep_row(sites, points):
    """Return the Manhattan distance from each of a row's sites to its nearest point.

    sites are the x of the site centres in increasing order; points are (x, vertical distance) in order of x.
    """
    best = [float("inf")] * len(sites)

    # Points on the left of each site, then on the right
    index = 0
    running = float("inf")
    for position, x in enumerate(sites):
        while index < len(points) and points[index][0] <= x:
            running = min(running, points[index][1] - points[index][0])
            index += 1
        best[position] = running + x
    index = len(points) - 1
    running = float("inf")
    for position in range(len(sites) - 1, -1, -1):
        x = sites[position]
        while index >= 0 and points[index][0] >= x:
            running = min(running, points[index][1] + points[index][0])
            index -= 1
        best[position] = min(best[position], running - x)
    return best


def measure_reach(rows, blockages, members, site, dbu, limit):
    """Return (sites, blocked sites, (farthest, (x, y)), sites beyond limit, rows beyond limit) for groups of cell centres."""
    sites = 0
    blocked_sites = 0
    worst = (-1.0, (0.0, 0.0))
    far_sites = 0
    far_rows = []
    for x, y, count, step in rows:
        if count == 0:
            continue
        if count > 1 and step == 0:
            raise SpareError(f"a row at y {y / dbu:.2f} um has no STEP")
        row_y = y / dbu + site[1] / 2
        centres = [(x + (index + 0.5) * (step or site[0] * dbu)) / dbu for index in range(count)]
        reach = []
        for cells in members:
            left = max(abs(y_cell - row_y) - x_cell for x_cell, y_cell in cells)
            right = max(abs(y_cell - row_y) + x_cell for x_cell, y_cell in cells)
            reach.append(((right - left) / 2, (right + left) / 2))
        reach.sort()
        best = sweep_row(centres, reach)
        row_centre = y + round(site[1] * dbu / 2)
        covers = [(box[0], box[2]) for box in blockages if box[1] <= row_centre < box[3]]
        if covers:
            kept = [index for index, centre in enumerate(centres)
                    if not any(left <= centre * dbu < right for left, right in covers)]
            blocked_sites += count - len(kept)
            if not kept:
                continue
            centres = [centres[index] for index in kept]
            best = [best[index] for index in kept]
        worst_index = max(range(len(best)), key=best.__getitem__)
        distance, site_x = best[worst_index], centres[worst_index]
        sites += len(best)
        over = sum(1 for value in best if value > limit + 1e-6)
        if over:
            far_sites += over
            far_rows.append((distance, site_x, row_y, over))
        if distance > worst[0]:
            worst = (distance, (site_x, row_y))
    return sites, blocked_sites, worst, far_sites, far_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of further masters, such as a hardened partition or the SRAMs")
    parser.add_argument("--level", default="", help="name printed in the summary")
    parser.add_argument("--prefix", default="spare_", help="the one name prefix of every spare")
    parser.add_argument("--reach", type=float, default=200.0,
                        help="largest Manhattan distance in um from any site to every cell of its nearest spare group")
    parser.add_argument("--area-limit", type=float, default=2.0,
                        help="largest spare area in percent of the level's standard-cell area")
    parser.add_argument("--show", type=int, default=5, help="names printed for each fault")
    parser.add_argument("--free-reach", action="store_true",
                        help="also report, for each master, how far any site lies from a free spare of it")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2"))
    memories = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, "lef/sg13g2_stdcell.lef")] + [os.path.join(memories, f"{name}.lef") for name in SRAMS]
    lefs += args.lef
    level = f"{args.level}: " if args.level else ""
    group_pattern = re.compile(rf"^{re.escape(args.prefix)}([A-Za-z0-9]+)_\S+$")
    lookalike = re.compile(r"^([A-Za-z0-9]+_)?spares?([_0-9]|$)", re.I)

    try:
        masters = read_lef_masters(lefs)
        site = read_site(lefs[0])
        progress(f"reading {args.def_path}")
        rows, dbu = read_rows(args.def_path)
        blockages = read_hard_blockages(args.def_path)
        components = eco_netlists.read_components(args.def_path)
        connected = read_driven_pins(args.def_path)
    except (SpareError, eco_netlists.ReadError) as error:
        print(f"check_spares: FAIL, {error}")
        return 1
    unknown = sorted({entry[0] for entry in components.values() if entry[0] not in masters})
    if unknown:
        print(f"check_spares: FAIL, masters in no LEF: {', '.join(unknown[:args.show])}")
        return 1
    progress(f"{len(components)} components, {len(rows)} rows, {len(connected)} connected pins")

    # Sort the standard cells into spares, fill and logic
    spares = {}
    logic_area = 0.0
    logic_count = 0
    fill_count = 0
    for name, (master, status, point, orient) in components.items():
        width, height, kind = masters[master][:3]
        if kind[0] != "CORE":
            continue
        if len(kind) > 1 and kind[1] in FILL_CLASSES:
            fill_count += 1
            continue
        if name.replace("\\", "").startswith(args.prefix):
            if point is None:
                print(f"check_spares: FAIL, spare {name} is not placed")
                return 1
            spares[name] = (master, point, width * height)
            continue
        logic_area += width * height
        logic_count += 1
    if logic_count == 0:
        print(f"check_spares: FAIL, {args.def_path} has no standard cells")
        return 1
    progress(f"{logic_count} standard cells of {logic_area:.1f} um2 besides the spares, {fill_count} fill, decap "
             f"and antenna cells left out")
    failures = []

    # Group the spares by the word after the prefix
    groups = defaultdict(list)
    unnamed = []
    for name, entry in spares.items():
        match = group_pattern.match(name.replace("\\", ""))
        if match:
            groups[match.group(1)].append((name, entry))
        else:
            unnamed.append(name)
    if unnamed:
        failures.append(f"{len(unnamed)} spares without a group word ({', '.join(unnamed[:args.show])})")
    if spares and not groups:
        failures.append("no spare group")
    print(f"{'group':<12} {'cells':>5} {'x um':>9} {'y um':>9} {'span um':>8}  masters")
    compositions = Counter()
    members = []
    for group in sorted(groups, key=lambda word: (len(word), word)):
        cells = groups[group]
        centres = []
        for name, (master, point, _) in cells:
            width, height = masters[master][:2]
            centre = (point[0] / dbu + width / 2, point[1] / dbu + height / 2)
            centres.append(centre)
        xs = [centre[0] for centre in centres]
        ys = [centre[1] for centre in centres]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        members.append(centres)
        census = Counter(entry[0] for _, entry in cells)
        text = ", ".join(f"{count} {master.replace('sg13g2_', '')}" for master, count in sorted(census.items()))
        compositions[text] += 1
        print(f"{group:<12} {len(cells):>5} {sum(xs) / len(xs):>9.1f} {sum(ys) / len(ys):>9.1f} {span:>8.1f}  {text}")
    progress(f"{len(spares)} spares in {len(groups)} groups, {len(compositions)} kinds of group")
    for text, count in compositions.most_common():
        progress(f"  {count} groups of {text}")

    # Look for spares under another prefix
    # Only names without hierarchy are taken for spares, because synthesis keeps
    # registers such as u_hist.spare_data. A cell that drives no net is a spare
    # whatever its name, and the base layouts hold none.
    others = []
    for name, (master, status, point, orient) in components.items():
        if name in spares:
            continue
        kind, outputs = masters[master][2:4]
        plain = name.replace("\\", "")
        if not re.search(r"[./]", plain) and lookalike.match(plain):
            others.append(f"{name} ({master}), named like a spare")
        elif kind[0] == "CORE" and outputs and not any((name, pin) in connected for pin in outputs):
            others.append(f"{name} ({master}), drives nothing")
    for text in others[:args.show]:
        print(f"  not {args.prefix}*: {text}")
    if others:
        failures.append(f"{len(others)} cells look like spares without the prefix {args.prefix}")

    # Report spares with an open input, which a metal fix would have to tie
    open_inputs = [name for name, entry in spares.items()
                   if any((name, pin) not in connected for pin in masters[entry[0]][4])]
    progress(f"{len(open_inputs)} spares with an open input" + (f", first {open_inputs[0]}" if open_inputs else ""))

    # Refuse banned masters among the spares
    banned = Counter(entry[0] for entry in spares.values() if entry[0] in eco_netlists.BANNED)
    for master, count in sorted(banned.items()):
        print(f"  banned spare master {master}: {count}")
    if banned:
        failures.append(f"{sum(banned.values())} spares of banned masters")

    # Measure the distance of every site to the farthest cell of its nearest group
    # In one row the distance to a group's farthest cell is |x - v| + h for the
    # group's own v and h, so a sweep along the row finds the nearest group. Sites
    # under a hard placement blockage, such as the top's channels, take no cell and
    # are left out.
    if groups:
        try:
            sites, blocked_sites, worst, far_sites, far_rows = measure_reach(rows, blockages, members, site, dbu,
                                                                             args.reach)
        except SpareError as error:
            print(f"check_spares: FAIL, {error}")
            return 1
        progress(f"{blocked_sites} sites under {len(blockages)} hard placement blockages left out")
        progress(f"{sites} sites in {len(rows)} rows, farthest {worst[0]:.1f} um (Manhattan) from every cell of "
                 f"its nearest group, at ({worst[1][0]:.1f}, {worst[1][1]:.1f}) um, reach {args.reach:g} um")
        for distance, site_x, row_y, over in sorted(far_rows, reverse=True)[:args.show]:
            print(f"  {over} sites of the row at y {row_y:.1f} um beyond reach, farthest {distance:.1f} um "
                  f"at x {site_x:.1f} um")
        if far_sites:
            failures.append(f"{far_sites} of {sites} sites farther than {args.reach:g} um from a group, "
                            f"farthest {worst[0]:.1f} um")
    else:
        failures.append(f"no spare group named {args.prefix}GROUP_CELL")

    # Report the reach of the spares still free, master by master
    # A spare is used once an output drives a net; tie cells are the groups' own.
    # Each free cell counts alone, since a later fix takes cells from several groups.
    if args.free_reach and groups:
        used = sorted(name for name, entry in spares.items() if not entry[0].startswith("sg13g2_tie")
                      and any((name, pin) in connected for pin in masters[entry[0]][3]))
        progress(f"{len(used)} spares used: {', '.join(used) if used else 'none'}")
        free = defaultdict(list)
        for name, (master, point, _) in spares.items():
            if name in used or master.startswith("sg13g2_tie"):
                continue
            width, height = masters[master][:2]
            free[master].append([(point[0] / dbu + width / 2, point[1] / dbu + height / 2)])
        for master in sorted(free):
            try:
                _, _, farthest, beyond, _ = measure_reach(rows, blockages, free[master], site, dbu, args.reach)
            except SpareError as error:
                print(f"check_spares: FAIL, {error}")
                return 1
            progress(f"free {master}: {len(free[master])} cells, farthest site {farthest[0]:.1f} um away at "
                     f"({farthest[1][0]:.1f}, {farthest[1][1]:.1f}) um, {beyond} sites beyond {args.reach:g} um")

    # Weigh the spare area against the rest of the standard cells
    spare_area = sum(entry[2] for entry in spares.values())
    share = 100.0 * spare_area / logic_area
    progress(f"spare area {spare_area:.1f} um2, {share:.2f}% of {logic_area:.1f} um2 of other standard cells, "
             f"limit {args.area_limit:g}%")
    if share > args.area_limit:
        failures.append(f"spare area {share:.2f}% over {args.area_limit:g}%")

    if failures:
        print(f"check_spares: FAIL, {level}{'; '.join(failures)}")
        return 1
    print(f"check_spares: PASS, {level}{len(spares)} spares in {len(groups)} groups, one prefix {args.prefix}, "
          f"none banned, every site within {worst[0]:.1f} um of a group, {share:.2f}% of the standard-cell area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
