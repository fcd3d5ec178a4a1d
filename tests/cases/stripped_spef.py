#!/usr/bin/env python3
"""Flat timing and edge paths against quadrant parasitics without the edge switch."""

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quadrant-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--quadrant-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--sdc-dir", required=True, help="the written constraints, with quadrant/ and tdca/ in it")
    parser.add_argument("--out", required=True, help="where to write the stripped quadrant SPEF")
    parser.add_argument("--timer", default="sta -no_splash -exit")
    args = parser.parse_args()

    # Drop every net that a cell of the edge switch drives
    with open(args.quadrant_spef) as handle:
        text = handle.read()
    # Instances may be written by their number in the name map
    names = {"u_edge_switch"}
    section = re.search(r"(?ms)^\*NAME_MAP\s*\n(.*?)^\*(?:PORTS|D_NET|POWER_NETS|GROUND_NETS)\b", text)
    if section:
        for number, name in re.findall(r"(?m)^(\*\d+) (\S+)", section.group(1)):
            if name.startswith("u_edge_switch"):
                names.add(number)
    blocks = re.split(r"(?m)^(?=\*D_NET )", text)

    def edge_driven(block):
        for instance in re.findall(r"(?m)^\*I (\S+):\S+ O ", block):
            if instance in names or instance.startswith("u_edge_switch"):
                return True
        return False

    kept = [block for block in blocks if not edge_driven(block)]
    dropped = len(blocks) - len(kept)
    if dropped == 0:
        print("stripped SPEF: no net of the edge switch in the SPEF")
        return 2
    print(f"stripped SPEF: writing {args.out} without {dropped} nets of the edge switch")
    with open(args.out, "w") as handle:
        handle.write("".join(kept))

    # Expect the check to name the bare drivers
    environment = dict(os.environ, CORNER="slow", MODE="func",
                       QUADRANT_NETLIST=args.quadrant_netlist, TOP_NETLIST=args.top_netlist,
                       QUADRANT_SPEF=args.out, TOP_SPEF=args.top_spef,
                       FLAT_SDC_DIR=os.path.join(args.sdc_dir, "tdca"))
    result = subprocess.run(args.timer.split() + ["scripts/flat_timing.tcl"], env=environment,
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("flat_timing:"):
            print(line)
    flat_caught = result.returncode == 1 and re.search(r"(?m)^ u_quadrant0/u_edge_switch\S*/X$", result.stdout) is not None

    # Expect the edge path check to refuse the quadrant alone
    result = subprocess.run([sys.executable, "scripts/edge_paths.py", "--level", "quadrant", "--budget", "update",
                             "--quadrant-netlist", args.quadrant_netlist,
                             "--sdc", os.path.join(args.sdc_dir, "quadrant", "func.sdc"),
                             "--spef", args.out, "--corners", "slow", "--tool", args.timer],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if "FAIL" in line:
            print(line)
    edge_caught = result.returncode == 1 and "nets of the edge paths have no or partial parasitics" in result.stdout

    passed = int(flat_caught) + int(edge_caught)
    print(f"stripped SPEF: {passed} passed, {2 - passed} failed")
    return 0 if passed == 2 else 1


if __name__ == "__main__":
    sys.exit(main())
