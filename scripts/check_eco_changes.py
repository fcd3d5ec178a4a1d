#!/usr/bin/env python3
"""Changes of the ECO against the frozen layout."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlists  # noqa: E402

CELL_PREFIX = "sg13g2_"
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
CLASSES = ["replaced", "added", "removed", "resized", "moved"]
CHANGES = ["added", "removed", "resized", "moved"]


def progress(text):
    print(f"check_eco_changes: {text}", flush=True)


def kind(master):
    if master.startswith(FILL_PREFIXES):
        return "fill"
    if master.startswith(CELL_PREFIX):
        return "cell"
    return "macro"


def split(components):
    groups = {"cell": {}, "fill": {}, "macro": {}}
    for name, entry in components.items():
        groups[kind(entry[0])][name] = entry
    return groups


def where(entry, dbu):
    if entry[2] is None:
        return f"{entry[0]} {entry[1]}"
    return f"{entry[0]} {entry[1]} ({entry[2][0] / dbu:.2f}, {entry[2][1] / dbu:.2f}) {entry[3]}"


def compare_cells(frozen, eco, padding, site, dbu):
    """Return {class: [(name, text)]} for the standard cells, and the replacements' largest move in um."""
    found = {name: [] for name in CLASSES}
    largest_move = 0.0
    for name in sorted(set(frozen) - set(eco)):
        found["removed"].append((name, frozen[name][0]))
    for name in sorted(set(eco) - set(frozen)):
        found["added"].append((name, eco[name][0]))
    for name in sorted(set(frozen) & set(eco)):
        old, new = frozen[name], eco[name]
        same_place = (old[2], old[3]) == (new[2], new[3])
        if old[0] == new[0]:
            if not same_place:
                found["moved"].append((name, f"{where(old, dbu)} to {where(new, dbu)}"))
            continue
        if old[0] in eco_netlists.BANNED and new[0] not in eco_netlists.BANNED:
            # A replacement may shift along its row into the padding that its banned master had
            allowed = padding.get(old[0], 0) * site
            shift = None if old[2] is None or new[2] is None or old[2][1] != new[2][1] else abs(new[2][0] - old[2][0])
            if shift is not None and shift <= allowed:
                found["replaced"].append((name, f"{old[0]} to {new[0]}"))
                largest_move = max(largest_move, shift / dbu)
            else:
                found["moved"].append((name, f"{where(old, dbu)} to {where(new, dbu)}, beyond its padding"))
            continue
        found["resized"].append((name, f"{old[0]} to {new[0]}"))
    return found, largest_move


def compare_macros(frozen, eco, dbu):
    """Return a list of the macros' changes."""
    faults = []
    for name in sorted(frozen):
        if name not in eco:
            faults.append(f"{name} ({frozen[name][0]}) is missing")
        elif frozen[name] != eco[name]:
            faults.append(f"{name} was {where(frozen[name], dbu)}, is {where(eco[name], dbu)}")
    for name in sorted(set(eco) - set(frozen)):
        faults.append(f"{name} ({where(eco[name], dbu)}) is new")
    return faults


def compare_late_bin(base, eco, spare_prefix, dbu):
    """Return {class: [(name, text)]} of the standard cells besides the spares, and the spares' changes."""
    found = {name: [] for name in CHANGES}
    spares = {"added": [], "removed": [], "changed": []}

    def is_spare(name):
        return name.replace("\\", "").startswith(spare_prefix)

    for name in sorted(set(base) - set(eco)):
        (spares["removed"] if is_spare(name) else found["removed"]).append((name, base[name][0]))
    for name in sorted(set(eco) - set(base)):
        (spares["added"] if is_spare(name) else found["added"]).append((name, eco[name][0]))
    for name in sorted(set(base) & set(eco)):
        old, new = base[name], eco[name]
        if old == new:
            continue
        if is_spare(name):
            spares["changed"].append((name, f"{where(old, dbu)} to {where(new, dbu)}"))
            continue
        if old[0] != new[0]:
            found["resized"].append((name, f"{old[0]} to {new[0]}"))
        if (old[2], old[3]) != (new[2], new[3]):
            found["moved"].append((name, f"{where(old, dbu)} to {where(new, dbu)}"))
    return found, spares


def find_repairs(folder, pattern):
    """Return the lines of the ECO logs in folder that report a repair."""
    if not os.path.isdir(folder):
        raise eco_netlists.ReadError(f"no ECO log folder {folder}")
    logs = sorted(name for name in os.listdir(folder) if name.endswith(".log"))
    if not logs:
        raise eco_netlists.ReadError(f"no ECO log in {folder}")
    expression = re.compile(pattern)
    lines = []
    for name in logs:
        with open(os.path.join(folder, name), errors="replace") as handle:
            lines += [f"{name}: {line.strip()}" for line in handle if expression.search(line)]
    progress(f"read {len(logs)} ECO logs in {folder}, {len(lines)} lines report a repair")
    return lines


def late_bin_main(args):
    level = f"{args.level}: " if args.level else ""
    limit = 1.0 if args.limit is None else args.limit

    # Read both layouts
    try:
        progress(f"reading {args.frozen}")
        dbu, _ = eco_netlists.read_units_and_site(args.frozen)
        base = split(eco_netlists.read_components(args.frozen))
        progress(f"reading {args.eco}")
        eco_dbu, _ = eco_netlists.read_units_and_site(args.eco)
        if eco_dbu != dbu:
            raise eco_netlists.ReadError(f"{args.eco} has {eco_dbu} units per micron, the base DEF {dbu}")
        eco = split(eco_netlists.read_components(args.eco))
        repairs = find_repairs(args.repair_logs, args.repair_pattern) if args.spares_only else []
    except eco_netlists.ReadError as error:
        print(f"check_eco_changes: FAIL, {error}")
        return 1
    total = len(base["cell"])
    if total == 0:
        print(f"check_eco_changes: FAIL, {args.frozen} has no standard cells")
        return 1
    progress(f"base: {total} standard cells, {len(base['fill'])} fill and decap, {len(base['macro'])} macros")
    progress(f"ECO: {len(eco['cell'])} standard cells, {len(eco['fill'])} fill and decap, {len(eco['macro'])} macros")

    # Sort the standard cells into classes, spares apart
    found, spares = compare_late_bin(base["cell"], eco["cell"], args.spare_prefix, dbu)
    changed = {name for kind in ("added", "removed", "resized") for name, _ in found[kind]}
    share = 100.0 * len(changed) / total
    print(f"{'class':<10} {'count':>7} {'share':>8}")
    print(f"{'base':<10} {total:>7} {100.0:>7.2f}%")
    for name in CHANGES:
        print(f"{name:<10} {len(found[name]):>7} {100.0 * len(found[name]) / total:>7.2f}%")
    print(f"{'changes':<10} {len(changed):>7} {share:>7.2f}%  (cells added, removed or resized; limit {limit:g}%)")
    patch = sum(1 for name, _ in found["added"] if name.replace("\\", "").startswith(args.patch_prefix))
    print(f"  added: {patch} named {args.patch_prefix}*, {len(found['added']) - patch} others")
    for name in CHANGES:
        for instance, text in found[name][:args.show]:
            print(f"  {name} {instance.replace(chr(92), '')}: {text}")
        if len(found[name]) > args.show:
            print(f"  {name}: {len(found[name]) - args.show} more")

    # List the spares and the fill apart
    census = Counter(master for _, master in spares["added"])
    print(f"spares named {args.spare_prefix}*: {len(spares['added'])} added, {len(spares['removed'])} removed, "
          f"{len(spares['changed'])} changed, not counted")
    for master, count in sorted(census.items()):
        print(f"  spare {master}: {count}")
    for kind in ("removed", "changed"):
        for instance, text in spares[kind][:args.show]:
            print(f"  spare {kind} {instance.replace(chr(92), '')}: {text}")
    kept = sum(1 for name, entry in base["fill"].items() if eco["fill"].get(name) == entry)
    print(f"fill and decap: {len(base['fill'])} in the base, {len(eco['fill'])} in the ECO, {kept} kept in place, "
          f"not counted")

    # Judge macros, moves, the share and, where only spares may change, the repair
    faults = compare_macros(base["macro"], eco["macro"], dbu)
    for fault in faults:
        print(f"  macro {fault}")
    print(f"macros: {len(base['macro'])} in the base, {len(faults)} changed")
    failures = []
    if share > limit:
        failures.append(f"changes {len(changed)} of {total} standard cells ({share:.2f}%) over {limit:g}%")
    if found["moved"]:
        failures.append(f"{len(found['moved'])} base cells moved")
    if faults:
        failures.append(f"macros changed or missing: {len(faults)}")
    if args.spares_only and changed:
        for line in repairs[:args.show]:
            print(f"  repair: {line}")
        if repairs:
            progress(f"{len(changed)} changes beside the spares, which the ECO logs' repair accounts for")
        else:
            failures.append(f"{len(changed)} changes beside the spares and no repair in the ECO logs")
    if failures:
        print(f"check_eco_changes: FAIL, {level}{', '.join(failures)}")
        return 1
    print(f"check_eco_changes: PASS, {level}changes {share:.2f}% of {total} standard cells, no base cell moved, "
          f"{len(spares['added'])} spares apart, macros in place")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="the frozen level's DEF")
    parser.add_argument("--eco", required=True, help="the ECO'd level's DEF")
    parser.add_argument("--settings", help="the level's flow settings, for scan_padding")
    parser.add_argument("--level", default="", help="name printed in the summary")
    parser.add_argument("--limit", type=float,
                        help="changes allowed, in percent of the frozen cells (default 5, and 1 for the late-bin ECO)")
    parser.add_argument("--show", type=int, default=5, help="names printed for each class")
    parser.add_argument("--late-bin", action="store_true",
                        help="judge the late-bin ECO against its base: spares apart, no cell moved")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spares, with --late-bin")
    parser.add_argument("--patch-prefix", default="late_bin_", help="name prefix of the new cells, with --late-bin")
    parser.add_argument("--spares-only", action="store_true",
                        help="allow no change beside the spares unless the ECO logs report a repair")
    parser.add_argument("--repair-logs", help="folder of the ECO's logs, with --spares-only")
    parser.add_argument("--repair-pattern", default=r"repair changed [1-9]\d* cells",
                        help="regular expression of a log line that reports a repair")
    args = parser.parse_args()
    if args.late_bin:
        if args.spares_only and not args.repair_logs:
            parser.error("--spares-only needs --repair-logs")
        return late_bin_main(args)
    if not args.settings:
        parser.error("the kit update's ECO needs --settings")
    if args.limit is None:
        args.limit = 5.0

    # Read both layouts
    try:
        padding = eco_netlists.read_scan_padding(args.settings)
        progress(f"reading {args.frozen}")
        dbu, site = eco_netlists.read_units_and_site(args.frozen)
        frozen = split(eco_netlists.read_components(args.frozen))
        progress(f"reading {args.eco}")
        eco_dbu, _ = eco_netlists.read_units_and_site(args.eco)
        if eco_dbu != dbu:
            raise eco_netlists.ReadError(f"{args.eco} has {eco_dbu} units per micron, the frozen DEF {dbu}")
        eco = split(eco_netlists.read_components(args.eco))
    except eco_netlists.ReadError as error:
        print(f"check_eco_changes: FAIL, {error}")
        return 1
    total = len(frozen["cell"])
    if total == 0:
        print(f"check_eco_changes: FAIL, {args.frozen} has no standard cells")
        return 1
    progress(f"frozen: {total} standard cells, {len(frozen['fill'])} fill and decap, {len(frozen['macro'])} macros")
    progress(f"ECO: {len(eco['cell'])} standard cells, {len(eco['fill'])} fill and decap, {len(eco['macro'])} macros")

    # Sort the standard cells into classes
    found, largest_move = compare_cells(frozen["cell"], eco["cell"], padding, site, dbu)
    print(f"{'class':<10} {'count':>7} {'share':>8}")
    print(f"{'frozen':<10} {total:>7} {100.0:>7.2f}%")
    for name in CLASSES:
        print(f"{name:<10} {len(found[name]):>7} {100.0 * len(found[name]) / total:>7.2f}%")
    changes = sum(len(found[name]) for name in CHANGES)
    share = 100.0 * changes / total
    print(f"{'changes':<10} {changes:>7} {share:>7.2f}%  (added, removed, resized and moved; limit {args.limit:g}%)")
    if found["replaced"]:
        masters = Counter(text for _, text in found["replaced"])
        for text, count in sorted(masters.items()):
            print(f"  replaced {count} x {text}")
        print(f"  replacements moved at most {largest_move:.2f} um")
    for name in CLASSES:
        for instance, text in found[name][:args.show]:
            print(f"  {name} {instance.replace(chr(92), '')}: {text}")
        if len(found[name]) > args.show:
            print(f"  {name}: {len(found[name]) - args.show} more")

    # Report fill and decap apart, because the fill step places them anew
    kept = sum(1 for name, entry in frozen["fill"].items() if eco["fill"].get(name) == entry)
    print(f"fill and decap: {len(frozen['fill'])} frozen, {len(eco['fill'])} in the ECO, {kept} kept in place")

    # Judge macros and the share of changes
    faults = compare_macros(frozen["macro"], eco["macro"], dbu)
    for fault in faults:
        print(f"  macro {fault}")
    print(f"macros: {len(frozen['macro'])} frozen, {len(faults)} changed")
    level = f"{args.level}: " if args.level else ""
    failures = []
    if share > args.limit:
        failures.append(f"changes {changes} of {total} standard cells ({share:.2f}%) over {args.limit:g}%")
    if faults:
        failures.append(f"macros changed or missing: {len(faults)}")
    if failures:
        print(f"check_eco_changes: FAIL, {level}{', '.join(failures)}")
        return 1
    print(f"check_eco_changes: PASS, {level}changes {share:.2f}% of {total} standard cells, macros in place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
