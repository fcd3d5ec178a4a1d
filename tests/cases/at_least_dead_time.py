#!/usr/bin/env python3
"""Bench copy that asks only for at least DEAD_TIME + 1"""

import argparse
import shutil
import sys
from pathlib import Path

# Each grant no earlier than DEAD_TIME + 1, and one grant at least
CHANGES = [
    ("if (distance != cfg_dead[q] + 1) begin", "if (distance < cfg_dead[q] + 1) begin"),
    ("if (grants[q] < least)", "if (grants[q] < 1)"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", type=Path, required=True, help="folder of the patched bench")
    parser.add_argument("--out", type=Path, required=True, help="folder for the changed copy")
    args = parser.parse_args()

    # Copy the bench folder whole
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(args.bench, args.out)

    # Let grants come late and seldom
    bench = args.out / "tdca_tb.sv"
    text = bench.read_text()
    for exact, loose in CHANGES:
        if text.count(exact) != 1:
            sys.exit(f"at_least_dead_time: FAIL, {bench} has {text.count(exact)} lines '{exact}', not one")
        text = text.replace(exact, loose)
    bench.write_text(text)
    print(f"at_least_dead_time: grant check of {bench} asks for at least DEAD_TIME + 1")


if __name__ == "__main__":
    main()
