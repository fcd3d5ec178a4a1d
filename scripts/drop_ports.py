#!/usr/bin/env python3
"""Scan-out ports off a copy of a netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        # Turn the output into a plain wire and take it off the port list
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(text):
            sys.exit(f"drop_ports: no output {port} in {args.netlist}")
        text = declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
        header_end = text.index(");")
        header = re.sub(r",\s*" + re.escape(port) + r"\b|\b" + re.escape(port) + r"\s*,", "", text[:header_end], count=1)
        text = header + text[header_end:]
        print(f"drop_ports: {port} is now an inner wire")

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
