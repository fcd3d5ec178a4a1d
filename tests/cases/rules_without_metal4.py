#!/usr/bin/env python3
"""Extraction rules with no Metal4."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True, help="the kit's OpenRCX rules")
    parser.add_argument("--out", required=True, help="where to write the copy without Metal4")
    args = parser.parse_args()

    # Drop every line from the first Metal 4 header up to the first header of another layer
    try:
        with open(args.rules) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"rules without Metal4: cannot read {args.rules}: {error}")
        return 2
    kept = []
    layer = None
    for line in lines:
        match = re.match(r"^Metal\s+(\d+)\s", line)
        if match:
            layer = int(match.group(1))
        if layer != 4:
            kept.append(line)
    dropped = len(lines) - len(kept)
    if dropped == 0:
        print(f"rules without Metal4: {args.rules} has no Metal 4 tables to drop")
        return 2

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"rules without Metal4: wrote {args.out}, {dropped} of {len(lines)} lines dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
