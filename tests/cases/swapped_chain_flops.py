#!/usr/bin/env python3
"""Write a chain listing with the first two flops of chain 0 swapped"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="listing written by scan_shift.py --chains-out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.chains).read().splitlines()
    first = [index for index, line in enumerate(lines) if line.split()[0] == "0"][:2]
    if len(first) < 2:
        print("swapped_chain_flops: FAIL, chain 0 has fewer than two flops")
        return 1
    a, b = (lines[index].split(" ", 2) for index in first)
    lines[first[0]] = f"{a[0]} {a[1]} {b[2]}"
    lines[first[1]] = f"{b[0]} {b[1]} {a[2]}"
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"swapped_chain_flops: {a[2]} and {b[2]} swapped on chain 0, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
