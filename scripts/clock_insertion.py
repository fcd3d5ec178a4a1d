#!/usr/bin/env python3
"""Print the clock insertion delays of a block's Liberty views, for the integration notes."""

import argparse
import hashlib
import re
import sys

CLOCKS = ("clk_core", "clk_fmt")
KINDS = ("min_clock_tree_path", "max_clock_tree_path")


def read_tables(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]+)"\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    return templates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="a timing view, one a corner")
    parser.add_argument("--transition", type=float, default=0.1, help="take the table point nearest this, ns")
    args = parser.parse_args()

    for path in args.lib:
        try:
            with open(path, "rb") as handle:
                data = handle.read()
        except OSError as error:
            print(f"clock_insertion: FAIL cannot read {path}: {error}")
            return 1
        text = data.decode()
        templates = read_tables(text)
        figures = []
        for clock in CLOCKS:
            start = text.find(f'pin("{clock}")')
            if start < 0:
                print(f"clock_insertion: FAIL no pin {clock} in {path}")
                return 1
            block = text[start:text.find("pin(", start + 5)]
            for kind in KINDS:
                found = re.search(kind + r'.*?cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)', block, re.S)
                if not found or found.group(1) not in templates:
                    print(f"clock_insertion: FAIL no {kind} table for {clock} in {path}")
                    return 1
                index = templates[found.group(1)]
                values = [float(value) for value in found.group(2).split(",")]
                point = min(range(len(index)), key=lambda i: abs(index[i] - args.transition))
                figures.append(f"{clock} {kind.split('_')[0]} {values[point]:.2f} ns at {index[point]} ns")
        digest = hashlib.sha256(data).hexdigest()[:12]
        print(f"clock_insertion: {path} ({digest}): " + ", ".join(figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
