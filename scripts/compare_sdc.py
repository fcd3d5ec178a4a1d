#!/usr/bin/env python3
"""Compare a build's written constraints with the SHA-256 of a release's constraint files."""

import argparse
import hashlib
import os
import re
import sys

SOURCE = re.compile(r"^source\s+(\S+\.sdc)\s*$", re.MULTILINE)


def expand(text, depth=0):
    """Put each sourced SDC file's text in place of its source line, as a reader sees it."""
    if depth > 4:
        raise OSError("source lines nest too deep")

    def inline(match):
        with open(match.group(1)) as handle:
            return expand(handle.read(), depth + 1).rstrip("\n")

    return SOURCE.sub(inline, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="written constraints, one folder a level")
    parser.add_argument("--expect", action="append", required=True, metavar="LEVEL/FILE:SHA256",
                        help="a file under --dir and the SHA-256 of the release's text")
    parser.add_argument("--release", default="the release", help="name of the release in the report")
    parser.add_argument("--expand", action="store_true",
                        help="compare the text with every sourced SDC file put in place, as sign-off reads it")
    args = parser.parse_args()

    differ = []
    for item in args.expect:
        name, separator, digest = item.partition(":")
        if not separator or len(digest) != 64:
            print(f"compare_sdc: FAIL --expect {item}: expected LEVEL/FILE:SHA256")
            return 1
        path = os.path.join(args.dir, name)
        try:
            with open(path) as handle:
                text = handle.read()
            if args.expand:
                text = expand(text)
            found = hashlib.sha256(text.encode()).hexdigest()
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
