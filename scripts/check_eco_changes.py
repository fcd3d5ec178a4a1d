#!/usr/bin/env python3
"""Changes of the ECO against the frozen layout."""

import argparse
import os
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="the frozen level's DEF")
    parser.add_argument("--eco", required=True, help="the ECO'd level's DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings, for scan_padding")
    parser.add_argument("--level", default="", help="name printed in the summary")
    parser.add_argument("--limit", type=float, default=5.0, help="changes allowed, in percent of the frozen cells")
    parser.add_argument("--show", type=int, default=5, help="names printed for each class")
    args = parser.parse_args()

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
