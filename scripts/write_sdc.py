#!/usr/bin/env python3
"""Write one build's SDC from a constraints file and the build's values."""

import argparse
import os
import re
import sys

# A constraints file opens its values with this label; the block ends at the next blank line.
BLOCK_LABEL = "# Build values"
DEFAULT = re.compile(r"^if \{!\[info exists (\w+)\]\} \{set \1 (.+)\}$")
COMMENT = re.compile(r"^#")


class SdcError(Exception):
    pass


def unbrace(text):
    if text.startswith("{") and text.endswith("}"):
        return text[1:-1]
    return text


def read_template(path):
    """Return the lines outside the values block and the block's defaults."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise SdcError(f"cannot read {path}: {error}")
    if BLOCK_LABEL not in lines:
        return lines, {}
    start = lines.index(BLOCK_LABEL)
    end = start + 1
    defaults = {}
    while end < len(lines) and lines[end] != "":
        line = lines[end]
        match = DEFAULT.match(line)
        if match:
            defaults[match.group(1)] = unbrace(match.group(2))
        elif not COMMENT.match(line):
            raise SdcError(f"{path}:{end + 1}: line in the values block is neither a default nor a comment: {line}")
        end += 1
    if not defaults:
        raise SdcError(f"{path}: the values block names no value")
    return lines[:start] + lines[end + 1:], defaults


def fill(lines, values, path):
    """Put each value in place of its variable, and refuse a variable left unfilled."""
    names = sorted(values, key=len, reverse=True)
    pattern = re.compile(r"\$\{?(" + "|".join(re.escape(name) for name in names) + r")\b\}?")
    text = "\n".join(lines)
    text = pattern.sub(lambda match: values[match.group(1)].replace("\\n", "\n"), text)
    for name in values:
        if re.search(r"\$\{?" + re.escape(name) + r"\b", text):
            raise SdcError(f"{path}: ${name} is still in the written text")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--template", action="append", required=True,
                        help="a constraints file of the level, with or without a values block")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a build value in place of the files' default")
    args = parser.parse_args()

    try:
        templates = [(path, *read_template(path)) for path in args.template]
        known = set().union(*(defaults for _, _, defaults in templates))
        given = {}
        for item in args.set:
            name, separator, value = item.partition("=")
            if not separator:
                raise SdcError(f"--set {item}: expected NAME=VALUE")
            if name not in known:
                raise SdcError(f"--set {name}: no file of this level has that value")
            given[name] = value
        written = []
        for path, lines, defaults in templates:
            values = {name: given.get(name, default) for name, default in defaults.items()}
            written.append((path, fill(lines, values, path), len(values)))
    except SdcError as error:
        print(f"write_sdc: FAIL {error}")
        return 1

    for path, text, count in written:
        out = os.path.join(args.out_dir, os.path.basename(path))
        os.makedirs(args.out_dir, exist_ok=True)
        if os.path.exists(out) and open(out).read() == text:
            continue
        with open(out, "w") as handle:
            handle.write(text)
        print(f"write_sdc: wrote {out} from {path} with {count} values")
    return 0


if __name__ == "__main__":
    sys.exit(main())
