#!/usr/bin/env python3
"""Write a copy of a netlist in which one output port loses its driver."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", default="readout_first")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"\.(X|Y|Q)\(" + re.escape(args.port) + r"\)")
    text, count = pattern.subn(lambda match: f".{match.group(1)}({args.port}_cut)", text, count=1)
    if count != 1:
        print(f"cut_output: no cell drives {args.port} in {args.netlist}")
        return 1
    text = text.replace(";\n", f";\n  wire {args.port}_cut;\n", 1)
    open(args.out, "w").write(text)
    print(f"cut_output: wrote {args.out}, {args.port} left undriven")
    return 0


if __name__ == "__main__":
    sys.exit(main())
