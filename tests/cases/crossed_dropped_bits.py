#!/usr/bin/env python3
# Netlist with two counter bits crossed

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Swap the D inputs of ctl_dropped[1] and ctl_dropped[2] in a netlist, "
                                             "in place.")
parser.add_argument("netlist")
args = parser.parse_args()

text = open(args.netlist).read()

# Find the data net of each flop
nets = {}
for bit in (1, 2):
    pattern = re.compile(r"(\\ctl_dropped\[" + str(bit) + r"\]\$_DFF_PP0_\s*\((?:[^;]*?))\.D\(([^)]*)\)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"crossed dropped bits: no flop of ctl_dropped[{bit}] in {args.netlist}")
    nets[bit] = match.group(2).strip()

# Swap them
for bit, other in ((1, 2), (2, 1)):
    pattern = re.compile(r"(\\ctl_dropped\[" + str(bit) + r"\]\$_DFF_PP0_\s*\((?:[^;]*?))\.D\(([^)]*)\)", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + f".D({nets[other]})", text, count=1)
    if count != 1:
        sys.exit(f"crossed dropped bits: ctl_dropped[{bit}] not rewired")
open(args.netlist, "w").write(text)
print(f"crossed dropped bits: ctl_dropped[1] now takes {nets[2]} and ctl_dropped[2] takes {nets[1]}")
