#!/usr/bin/env python3
"""List a level's spare cells with their places, for a metal-only fix"""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="tab-separated list of the spares that a fix used, with their purpose")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if units is None or section is None:
        print(f"spare_list: FAIL, no UNITS or COMPONENTS in {arguments.def_file}")
        sys.exit(1)
    units = int(units.group(1))
    rows = []
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, re.S)
        if match is None or not match.group(1).startswith(arguments.prefix):
            continue
        name, master, x, y, orient = match.groups()
        group = re.match(r"(" + re.escape(arguments.prefix) + r"\d+)_", name)
        rows.append([name, group.group(1) if group else "", master,
                     f"{int(x) / units:.3f}", f"{int(y) / units:.3f}", orient])
    if not rows:
        print(f"spare_list: FAIL, no placed cell named {arguments.prefix}* in {arguments.def_file}")
        sys.exit(1)
    header = ["instance", "group", "cell", "x_um", "y_um", "orientation"]

    # Mark the spares whose output drives a net, and check them against the fix's list
    if arguments.used:
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        if nets is None:
            print(f"spare_list: FAIL, no NETS in {arguments.def_file}")
            sys.exit(1)
        driving = set()
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", nets.group(1)):
            if owner.startswith(arguments.prefix) and pin in ("X", "Y", "Q") and "_tie" not in owner:
                driving.add(owner)
        purposes = {}
        with open(arguments.used) as handle:
            for line in handle.read().splitlines()[1:]:
                fields = line.split("\t")
                if len(fields) != 5:
                    print(f"spare_list: FAIL, cannot read '{line}' in {arguments.used}")
                    sys.exit(1)
                purposes[fields[0]] = f"{fields[2]}, {fields[4]} um from {fields[3]}"
        if set(purposes) != driving:
            print(f"spare_list: FAIL, spares driving a net {sorted(driving)} differ from the list {sorted(purposes)}")
            sys.exit(1)
        header.append("used_for")
        rows = [row + [purposes.get(row[0], "")] for row in rows]
        print(f"spare_list: {len(purposes)} spares marked as used")
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(sorted(rows))
    groups = len({row[1] for row in rows})
    print(f"spare_list: {len(rows)} spare cells in {groups} groups, wrote {arguments.out}")


if __name__ == "__main__":
    main()
