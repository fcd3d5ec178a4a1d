#!/usr/bin/env python3
"""Cut lane 0's bin_valid register off its input cone in a netlist copy

The net search must then fail for lane 0, since no net of the cone is left
to carry the sign.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.netlist).read()
pattern = re.compile(r"(\\u_hist_path\.g_lane\[0\]\.u_lane\.bin_valid\$_DFF_PP0_\s+\([^;]*?\.D\()([^)]*)(\))")
text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    print("cut_lane_cone: FAIL, no bin_valid register of lane 0 with a D pin")
    sys.exit(1)
open(arguments.out, "w").write(text)
print(f"cut_lane_cone: wrote {arguments.out}, lane 0's bin_valid input tied low")
