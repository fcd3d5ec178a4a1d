#!/usr/bin/env python3
"""Bench copy whose converter model allows a re-arm one cycle early, as release 1.2's bench did"""

import argparse
import shutil
import sys
from pathlib import Path

# The gap from a pixel's last code to its next capture, back to release 1.2's
CHANGES = [
    ("u_bank.rearm_gap[q] = cfg_dead[q] + 5;", "u_bank.rearm_gap[q] = cfg_dead[q] + 4;"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", type=Path, required=True, help="folder of the patched bench")
    parser.add_argument("--out", type=Path, required=True, help="folder for the changed copy")
    args = parser.parse_args()

    # Copy the bench folder whole
    shutil.rmtree(args.out, ignore_errors=True)
    shutil.copytree(args.bench, args.out)

    bench = args.out / "tdca_tb.sv"
    text = bench.read_text()
    for exact, loose in CHANGES:
        if text.count(exact) != 1:
            sys.exit(f"loose_rearm_gap: FAIL, {bench} has {text.count(exact)} lines '{exact}', not one")
        text = text.replace(exact, loose)
    bench.write_text(text)
    print(f"loose_rearm_gap: {bench} allows a capture DEAD_TIME + 4 cycles after a pixel's last code")


if __name__ == "__main__":
    main()
