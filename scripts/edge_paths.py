#!/usr/bin/env python3
"""Edge switch delay and spread at every corner."""

import argparse
import os
import re
import shlex
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "edge_paths.tcl")
FIGURE = re.compile(r"^edge_paths: quadrant (\d) corner (\w+) (delay|spread) ([\d.]+) (ns|ps) "
                    r"target ([\d.]+) (?:ns|ps) limit ([\d.]+) (?:ns|ps) (met|MISSED)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("quadrant", "top"), default="quadrant")
    parser.add_argument("--def", dest="layout", help="quadrant layout (DEF)")
    parser.add_argument("--quadrant-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--spef", help="quadrant parasitics, {corner} standing for the corner")
    parser.add_argument("--top-spef", help="top parasitics, {corner} standing for the corner")
    parser.add_argument("--sdc", help="functional constraints of the level")
    parser.add_argument("--budget", choices=("freeze", "update"), default="freeze")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--tool", default=os.environ.get("OPENROAD", "openroad") + " -no_splash -exit -threads 4",
                        help="timer command line, given the script last")
    parser.add_argument("--log-dir", help="folder for one log per corner")
    args = parser.parse_args()

    figures = []
    failed = []
    for corner in args.corners:
        # Run one corner in a session of its own
        environment = dict(os.environ, CORNER=corner, EDGE_LEVEL=args.level, EDGE_BUDGET=args.budget,
                           EDGE_DEF=args.layout or "", EDGE_SDC=args.sdc or "",
                           QUADRANT_NETLIST=args.quadrant_netlist or "", TOP_NETLIST=args.top_netlist or "")
        if args.level == "quadrant":
            environment["EDGE_SPEF"] = args.spef.format(corner=corner) if args.spef else ""
        else:
            environment["QUADRANT_SPEF"] = args.spef.format(corner=corner) if args.spef else ""
            environment["TOP_SPEF"] = args.top_spef.format(corner=corner) if args.top_spef else ""
        command = shlex.split(args.tool) + [SCRIPT]
        print(f"edge_paths: {args.level} at {corner}: {' '.join(command)}", flush=True)
        try:
            run = subprocess.run(command, env=environment, capture_output=True, text=True)
        except OSError as error:
            print(f"edge_paths: FAIL cannot start the timer: {error}")
            sys.exit(1)
        output = run.stdout + run.stderr
        if args.log_dir:
            os.makedirs(args.log_dir, exist_ok=True)
            with open(os.path.join(args.log_dir, f"edge_paths_{args.level}_{corner}.log"), "w") as log:
                log.write(output)

        # Collect its figures
        found = 0
        for line in output.splitlines():
            if line.startswith("edge_paths:"):
                print(f"  {line}")
            match = FIGURE.match(line)
            if match:
                figures.append(match.groups())
                found += 1
        expected = 2 * (4 if args.level == "top" else 1)
        if run.returncode != 0 or found != expected:
            if found != expected:
                print("\n".join(output.splitlines()[-15:]))
            failed.append(f"{corner} (exit {run.returncode}, {found} of {expected} figures)")

    # Summarize every corner
    print(f"edge_paths: {args.level}, {args.budget} budget")
    print(f"{'quadrant':>8} {'corner':>6} {'figure':>7} {'value':>8} {'target':>7} {'limit':>6}  verdict")
    for quadrant, corner, kind, value, unit, target, limit, verdict in figures:
        print(f"{quadrant:>8} {corner:>6} {kind:>7} {value + ' ' + unit:>8} {target:>7} {limit:>6}  {verdict}")
    if failed:
        print(f"edge_paths: FAIL at {', '.join(failed)}")
        sys.exit(1)
    print("edge_paths: PASS")


if __name__ == "__main__":
    main()
