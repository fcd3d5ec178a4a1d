#!/usr/bin/env python3
"""Compare a build's written constraints with those of a commit."""

import argparse
import os
import subprocess
import sys

LEVELS = ("quadrant", "tdca")
MODES = ("func", "shift", "bist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", required=True, help="commit whose constraints/ holds the reference text")
    parser.add_argument("--dir", required=True, help="written constraints, one folder a level")
    args = parser.parse_args()

    differ = []
    for level in LEVELS:
        for mode in MODES:
            path = f"constraints/{level}/{mode}.sdc"
            result = subprocess.run(["git", "show", f"{args.commit}:{path}"], capture_output=True, text=True)
            if result.returncode != 0:
                print(f"compare_sdc: FAIL cannot read {path} at {args.commit}: {result.stderr.strip()}")
                return 1
            written = os.path.join(args.dir, level, f"{mode}.sdc")
            try:
                with open(written) as handle:
                    text = handle.read()
            except OSError as error:
                print(f"compare_sdc: FAIL cannot read {written}: {error}")
                return 1
            same = text == result.stdout
            print(f"compare_sdc: {written} {'equals' if same else 'DIFFERS from'} {path} at {args.commit}")
            if not same:
                differ.append(written)
    if differ:
        print(f"compare_sdc: FAIL {len(differ)} of {len(LEVELS) * len(MODES)} files differ")
        return 1
    print(f"compare_sdc: PASS {len(LEVELS) * len(MODES)} files equal those of {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
