#!/usr/bin/env python3
"""Unused spare flops off a netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w*d[fl]\w*)[ \t]+(spare_\w+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
OUTPUT_PIN = re.compile(r"\.(Q|Q_N)\s*\(\s*[^\s)]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist, edited in place")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Refuse a spare flop that the ECO has put to use
    used = [match.group(2) for match in INSTANCE.finditer(text) if OUTPUT_PIN.search(match.group(3))]
    if used:
        sys.exit(f"drop_spare_flops: {len(used)} spare flops drive a net, first {used[0]}; they are no longer spares")

    # Remove the rest
    text, count = INSTANCE.subn("", text)
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"drop_spare_flops: {count} spare flops without a connected output taken off {args.netlist}")


if __name__ == "__main__":
    main()
