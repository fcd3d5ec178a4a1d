#!/usr/bin/env python3
"""Spot check of the updated parasitics."""

import argparse
import math
import re
import sys

FACTOR = 1.12


def read_tables(path):
    """Return {table header: [rows as field lists]} of an OpenRCX rules file."""
    tables = {}
    header = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"^Metal\s+\d+\s+\S+\s+\d+", stripped):
                header = stripped
                tables[header] = []
            elif stripped == "END DIST":
                header = None
            elif header and not stripped.startswith("DIST"):
                tables[header].append(stripped.split())
    return tables


def read_set_rc(path):
    """Return {layer, via or wire kind: {option: value}} of a setRC.tcl."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = {}
            position = 1
            name = None
            while position < len(words):
                if words[position] in ("-layer", "-via"):
                    name = words[position + 1]
                    position += 2
                elif words[position] in ("-signal", "-clock"):
                    name = words[position]
                    position += 1
                else:
                    options[words[position]] = words[position + 1]
                    position += 2
            settings[name] = options
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-rules", required=True)
    parser.add_argument("--rules", required=True, help="the updated rules")
    parser.add_argument("--kit-set-rc", required=True)
    parser.add_argument("--set-rc", required=True, help="the updated setRC.tcl")
    args = parser.parse_args()

    try:
        kit, scaled = read_tables(args.kit_rules), read_tables(args.rules)
        kit_rc, scaled_rc = read_set_rc(args.kit_set_rc), read_set_rc(args.set_rc)
    except OSError as error:
        print(f"parasitics spot check: FAIL, {error}")
        return 1

    checks = []

    def compare(what, old, new, factor):
        try:
            passed = math.isclose(float(new), float(old) * factor, rel_tol=1e-9)
        except (TypeError, ValueError):
            passed = False
        checks.append(passed)
        print(f"parasitics spot check: {what}: kit {old}, updated {new}, "
              f"expected x{factor}: {'PASS' if passed else 'FAIL'}")

    def row(tables, header):
        rows = tables.get(header) or [[None] * 4]
        return rows[0]

    # Compare the first row of a table on each side of the change
    for header, factor in (("Metal 3 OVER 2", FACTOR), ("Metal 1 OVER 0", 1.0), ("Metal 6 OVER 5", 1.0)):
        old, new = row(kit, header), row(scaled, header)
        compare(f"{header} coupling", old[1], new[1], factor)
        compare(f"{header} fringe", old[2], new[2], factor)
        compare(f"{header} resistance", old[3], new[3], 1.0)

    # Compare the layer RC of the platform
    for name, option, factor in (("Metal3", "-capacitance", FACTOR), ("Metal3", "-resistance", 1.0),
                                 ("-signal", "-capacitance", FACTOR), ("Metal1", "-capacitance", 1.0),
                                 ("Via1", "-resistance", 1.0)):
        compare(f"setRC {name} {option}", kit_rc.get(name, {}).get(option),
                scaled_rc.get(name, {}).get(option), factor)

    failed = checks.count(False)
    print(f"parasitics spot check: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
