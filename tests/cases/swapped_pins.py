#!/usr/bin/env python3
"""Swap the first two pins of a pin-order file in place"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", required=True, help="pin-order file written by scripts/pin_order.py")
    args = parser.parse_args()

    lines = open(args.csv).read().splitlines()
    rows = [index for index, line in enumerate(lines) if line and not line.startswith("#") and "," in line][1:3]
    if len(rows) < 2:
        print(f"swapped_pins: FAIL, fewer than two pins in {args.csv}")
        return 1
    first, second = (lines[index].split(",", 1) for index in rows)
    lines[rows[0]] = f"{second[0]},{first[1]}"
    lines[rows[1]] = f"{first[0]},{second[1]}"
    open(args.csv, "w").write("\n".join(lines) + "\n")
    print(f"swapped_pins: {first[0]} and {second[0]} swapped in {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
