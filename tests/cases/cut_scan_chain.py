#!/usr/bin/env python3
# Broken scan chain netlist

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a scan-stitched netlist with one scan data input cut, "
                                             "or with two scan outputs swapped.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--flop", type=int, default=1000, help="which scan flop, in file order, loses its scan input")
parser.add_argument("--swap-outputs", action="store_true", help="swap scan_out[0] and scan_out[1] instead")
parser.add_argument("--bypass-lockup", action="store_true", help="replace the first lockup latch by a buffer instead")
args = parser.parse_args()

text = Path(args.netlist).read_text()

if args.bypass_lockup:
    # Put a buffer where the latch was, so that the chain changes clock with nothing to hold its data
    latch = re.search(r"^(\s*)sg13g2_dl\w+\s+(\S+)\s*\((.*?)\);", text, flags=re.MULTILINE | re.DOTALL)
    if not latch:
        sys.exit("cut scan chain: no lockup latch in the netlist")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", latch.group(3)))
    if not pins.get("D") or not pins.get("Q"):
        sys.exit(f"cut scan chain: lockup latch {latch.group(2)} has no D or Q")
    buffer = f"{latch.group(1)}sg13g2_buf_2 {latch.group(2)} (.A({pins['D']}),\n    .X({pins['Q']}));"
    changed = text[:latch.start()] + buffer + text[latch.end():]
    note = f"lockup latch {latch.group(2)} replaced by a buffer"
elif args.swap_outputs:
    # Exchange the drivers of the first two scan outputs, so that each carries the other chain
    ends = {}
    for match in re.finditer(r"^\s*assign\s+scan_out\[([01])\]\s*=\s*(\S+)\s*;", text, flags=re.MULTILINE):
        ends[match.group(1)] = match
    if set(ends) != {"0", "1"}:
        sys.exit("cut scan chain: scan_out[0] and scan_out[1] are not driven by assign statements")
    first, second = ends["0"], ends["1"]
    pieces = [text[:first.start(2)], second.group(2), text[first.end(2):second.start(2)], first.group(2),
              text[second.end(2):]]
    if first.start() > second.start():
        sys.exit("cut scan chain: scan_out[1] is assigned before scan_out[0]")
    changed = "".join(pieces)
    note = f"scan_out[0] now driven by {second.group(2)}, scan_out[1] by {first.group(2)}"
else:
    flops = list(re.finditer(r"^\s*sg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", text, flags=re.MULTILINE | re.DOTALL))
    print(f"cut scan chain: {len(flops)} scan flops in {args.netlist}")
    if len(flops) <= args.flop:
        sys.exit(f"cut scan chain: no scan flop number {args.flop}")

    # Tie the chosen flop's scan data input low, as if its stitch were lost
    flop = flops[args.flop]
    pins = flop.group(2)
    cut, count = re.subn(r"\.SCD\(([^()]*)\)", ".SCD(1'b0)", pins)
    if count != 1:
        sys.exit(f"cut scan chain: {flop.group(1)} has no scan data net to cut")
    start, end = flop.span(2)
    changed = text[:start] + cut + text[end:]
    note = f"scan data input of {flop.group(1)} tied low"

Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(changed)
print(f"cut scan chain: {note}, written to {args.output}")
