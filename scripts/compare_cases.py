#!/usr/bin/env python3
"""Compare regenerated case files with the committed ones"""

import argparse
import sys
from pathlib import Path


def first_difference(committed, generated):
    old = committed.read_text().splitlines()
    new = generated.read_text().splitlines()
    for number, (old_line, new_line) in enumerate(zip(old, new), start=1):
        if old_line != new_line:
            return f"line {number} is {old_line}, the generator writes {new_line}"
    return f"{len(old)} lines committed, {len(new)} generated"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", type=Path, required=True, help="folder of the committed cases")
    parser.add_argument("--generated", type=Path, required=True, help="folder the generator wrote")
    parser.add_argument("--owned", action="append", default=[],
                        help="pattern of committed names that the generator must write")
    args = parser.parse_args()

    generated = sorted(args.generated.glob("*.hex"))
    if not generated:
        sys.exit(f"compare_cases: FAIL, no case file in {args.generated}")
    names = {path.name for path in generated}
    failures = []

    # Committed files that the generator no longer writes
    for pattern in args.owned:
        for path in sorted(args.committed.glob(pattern)):
            if path.name not in names:
                failures.append(f"{path} is no longer generated")

    for path in generated:
        committed = args.committed / path.name
        if not committed.is_file():
            failures.append(f"{committed} is missing")
        elif committed.read_bytes() != path.read_bytes():
            failures.append(f"{committed} differs: {first_difference(committed, path)}")
        else:
            print(f"compare_cases: {committed} matches")

    for failure in failures:
        print(f"compare_cases: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print(f"compare_cases: PASS, {len(generated)} files equal to the generator's")


if __name__ == "__main__":
    main()
