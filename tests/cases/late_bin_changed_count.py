#!/usr/bin/env python3
"""Committed window cases with one late-bin count changed"""

import argparse
import shutil
from pathlib import Path

CASES = Path(__file__).resolve().parent

# Quadrant 0, pixel 5: bank 1, frame 17 of 64, bins 124 to 127 in its last word
FRAME = 16 * 1 + 1
WORD = 33 * FRAME + 32


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder for the changed copy")
    args = parser.parse_args()

    # Copy every window and cuts case
    args.out.mkdir(parents=True, exist_ok=True)
    for path in sorted(CASES.glob("*.hex")):
        if path.name.startswith(("window_", "cuts_", "late_bin_window_")):
            shutil.copy(path, args.out / path.name)

    # Lower the count of bin 127 by one, below the title line
    readout = args.out / "late_bin_window_readout.hex"
    lines = readout.read_text().splitlines()
    word = int(lines[1 + WORD], 16)
    count = (word >> 48) - 1 & 0xFFFF
    lines[1 + WORD] = f"{(word & (1 << 48) - 1) | count << 48:016x}"
    readout.write_text("\n".join(lines) + "\n")
    print(f"late_bin_changed_count: bin 127 of pixel 5 set to {count} in {readout}")


if __name__ == "__main__":
    main()
