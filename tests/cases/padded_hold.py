#!/usr/bin/env python3
"""Hold buffer check against a layout padded with delay cells."""

import argparse
import re
import subprocess
import sys

# Enough of the largest delay cell (16.3 um2) to pass 10% of a quadrant's cell area
ADDED = 3500


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the quadrant")
    parser.add_argument("--out", required=True, help="where to write the padded DEF")
    args = parser.parse_args()

    # Add delay cells under the router's hold buffer names
    with open(args.def_path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;\n", text, re.M)
    if not match:
        print("padded hold: no COMPONENTS section in the DEF")
        return 2
    count = int(match.group(1)) + ADDED
    cells = "".join(f"    - hold_case{index} sg13g2_dlygate4sd3_1 + PLACED ( 20000 20000 ) N ;\n"
                    for index in range(ADDED))
    print(f"padded hold: writing {args.out} with {ADDED} delay cells added")
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + f"COMPONENTS {count} ;\n" + cells + text[match.end():])

    # Expect the check to miss the 10% target
    result = subprocess.run([sys.executable, "scripts/hold_buffers.py", args.out], capture_output=True, text=True)
    print(result.stdout, end="")
    caught = result.returncode == 1 and re.search(r"share .* MISSED", result.stdout) is not None
    print(f"padded hold: {'1 passed, 0 failed' if caught else '0 passed, 1 failed'}")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
