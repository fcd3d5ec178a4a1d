#!/usr/bin/env python3
"""Edge path check against a displaced gate cell."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the quadrant")
    parser.add_argument("--out", required=True, help="where to write the DEF with the gate cell moved")
    args = parser.parse_args()

    # Move converter 0's gate cell to the south-west corner of the die
    with open(args.def_path) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*-\s+u_edge_switch\.g_converter\\\[0\\\]\.u_gate\.u_cell\s+sg13g2_lgcp_1\s+\+\s+PLACED\s+)"
                         r"\(\s*\d+\s+\d+\s*\)", re.M)
    match = pattern.search(text)
    if not match:
        print("displaced gate: no placed gate cell of converter 0 in the DEF")
        return 2
    print(f"displaced gate: writing {args.out} with the gate cell of converter 0 at (20, 20) um")
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + match.group(1) + "( 20000 20000 )" + text[match.end():])

    # Expect the check to miss the spread at the slow corner
    result = subprocess.run([sys.executable, "scripts/edge_paths.py", "--def", args.out, "--corners", "slow"],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    caught = result.returncode == 1 and re.search(r"spread .* MISSED", result.stdout) is not None
    print(f"displaced gate: {'1 passed, 0 failed' if caught else '0 passed, 1 failed'}")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
