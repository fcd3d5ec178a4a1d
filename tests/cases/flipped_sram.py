#!/usr/bin/env python3
"""Floorplan check against a flipped SRAM."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the quadrant")
    parser.add_argument("--settings", default="flow/quadrant/settings.tcl")
    parser.add_argument("--out", required=True, help="where to write the DEF with one SRAM flipped")
    args = parser.parse_args()

    # Turn the first north SRAM (R0, "N" in DEF) upside down
    with open(args.def_path) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*-\s+(\S+)\s+RM_IHPSG13_2P_1024x32_c2_bm_bist\s.*?\)\s+)N(\s*;)", re.M)
    match = pattern.search(text)
    if not match:
        print("flipped SRAM: no SRAM in R0 found in the DEF")
        return 2
    print(f"flipped SRAM: writing {args.out} with {match.group(2)} in FS")
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + match.group(1) + "FS" + match.group(3) + text[match.end():])

    # Expect the check to fail on that SRAM's orientation
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", args.out,
                             "--settings", args.settings], capture_output=True, text=True)
    print(result.stdout, end="")
    caught = result.returncode == 1 and f"check: {match.group(2)} orientation: FAIL" in result.stdout
    print(f"flipped SRAM: {'1 passed, 0 failed' if caught else '0 passed, 1 failed'}")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
