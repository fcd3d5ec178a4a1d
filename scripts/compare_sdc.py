#!/usr/bin/env python3
"""Compare a build's written constraints with the SHA-256 of a release's constraint files."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="written constraints, one folder a level")
    parser.add_argument("--expect", action="append", required=True, metavar="LEVEL/FILE:SHA256",
                        help="a file under --dir and the SHA-256 of the release's text")
    parser.add_argument("--release", default="the release", help="name of the release in the report")
    args = parser.parse_args()

    differ = []
    for item in args.expect:
        name, separator, digest = item.partition(":")
        if not separator or len(digest) != 64:
            print(f"compare_sdc: FAIL --expect {item}: expected LEVEL/FILE:SHA256")
            return 1
        path = os.path.join(args.dir, name)
        try:
            with open(path, "rb") as handle:
                found = hashlib.sha256(handle.read()).hexdigest()
        except OSError as error:
            print(f"compare_sdc: FAIL cannot read {path}: {error}")
            return 1
        same = found == digest
        print(f"compare_sdc: {path} {'equals' if same else 'DIFFERS from'} {args.release} ({found[:12]}, expected {digest[:12]})")
        if not same:
            differ.append(path)
    if differ:
        print(f"compare_sdc: FAIL {len(differ)} of {len(args.expect)} files differ")
        return 1
    print(f"compare_sdc: PASS {len(args.expect)} files equal those of {args.release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
