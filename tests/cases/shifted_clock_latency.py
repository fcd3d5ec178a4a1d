#!/usr/bin/env python3
"""Timing view with one clock latency table raised."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty view of the block")
    parser.add_argument("--out", required=True, help="copy with the table raised")
    parser.add_argument("--pin", default="clk_core")
    parser.add_argument("--kind", default="max_clock_tree_path")
    parser.add_argument("--table", default="cell_rise")
    parser.add_argument("--ps", type=float, default=6.0, help="amount added to every value of the table")
    parser.add_argument("--remove", action="store_true", help="leave the table out in place of raising it")
    args = parser.parse_args()

    with open(args.lib) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"?1(ns|ps)"?', text)
    if not unit:
        print(f"shifted_clock_latency: no time_unit of 1ns or 1ps in {args.lib}")
        return 1
    step = args.ps / 1000 if unit.group(1) == "ns" else args.ps

    # Find the pin, its timing group of that kind and the table's values
    pin = text.find(f'pin("{args.pin}")')
    kind = re.compile(r"timing_type\s*:\s*" + args.kind + r"\s*;").search(text, pin) if pin >= 0 else None
    table = re.compile(args.table + r'\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"').search(text, kind.end()) \
        if kind else None
    if not table or text.find("pin(", pin + 4, table.start()) >= 0:
        print(f"shifted_clock_latency: no {args.kind} {args.table} table of {args.pin} in {args.lib}")
        return 1
    if args.remove:
        end = text.find("}", table.end())
        with open(args.out, "w") as handle:
            handle.write(text[:table.start()] + text[end + 1:])
        print(f"shifted_clock_latency: {args.pin} {args.kind} {args.table} left out, wrote {args.out}")
        return 0
    values = [float(value) for value in table.group(1).split(",")]
    raised = ",".join(f"{value + step:.5f}" for value in values)
    with open(args.out, "w") as handle:
        handle.write(text[:table.start(1)] + raised + text[table.end(1):])
    print(f"shifted_clock_latency: {args.pin} {args.kind} {args.table} raised by {args.ps} ps "
          f"({values[0]} to {values[0] + step:.5f} at the first point), wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
