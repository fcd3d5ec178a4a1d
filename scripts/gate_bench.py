#!/usr/bin/env python3
"""Every run of the top's testbench on the top's final netlist, in four states.

The quadrants stand in as RTL and the memories as the project's models, as in
sign-off's gate-level runs. The simulator starts every register unknown, so
each asynchronous reset acts on its first assertion.
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_netlist import Failure, run_simulator, say  # noqa: E402

TAG = "gate_bench"
REPO = Path(__file__).resolve().parent.parent
KIT_CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", help="simulator command with {top} and {files}, default $GATE_SIM")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of one run, repeatable; default every run of design.json")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    parser.add_argument("--design", default="design.json", help="design file of the top, for its bench")
    parser.add_argument("--quadrant-design", default="designs/quadrant.json",
                        help="design file of the quadrant, whose RTL stands in for the quadrants")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failed = []
    try:
        design = json.loads((REPO / args.design).read_text())
        quadrant = json.loads((REPO / args.quadrant_design).read_text())
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            raise Failure(f"no netlist {netlist}")
        cells = [KIT_CELLS / "sg13g2_stdcell.v", KIT_CELLS / "sg13g2_udp.v"]
        sources = [*cells, netlist, *(REPO / name for name in quadrant["files"]),
                   *(REPO / name for name in design["bench"]["files"])]
        missing = [str(path) for path in sources if not path.is_file()]
        if missing:
            raise Failure("missing " + ", ".join(missing))
        file_list = work / "files.f"
        file_list.write_text("".join(f"{path}\n" for path in sources))
        period = design["clocks"][0]["period_ns"]
        runs = args.run or design["bench"]["plusargs"]
        say(TAG, f"{len(runs)} runs of {design['bench']['top']} on {netlist}, quadrants as RTL")
        if args.design != "design.json" or args.quadrant_design != "designs/quadrant.json":
            say(TAG, f"bench and runs of {args.design}, quadrant RTL of {args.quadrant_design}")

        simulator = args.simulator or os.environ.get("GATE_SIM")
        for plusargs in runs:
            name = re.sub(r"[^A-Za-z0-9=]+", "_", plusargs.replace("+", "").strip())
            log_path = work / f"{name}.log"
            code = run_simulator(simulator, design["bench"]["top"], file_list,
                                 [*plusargs.split(), f"+period_ns={period}"], log_path, TAG, args.timeout)
            log = log_path.read_text(errors="replace").splitlines()
            last = log[-1].strip() if log else ""
            if code == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in log):
                say(TAG, f"{plusargs}: pass")
            else:
                errors = [line for line in log if line.startswith("ERROR")]
                say(TAG, f"{plusargs}: FAIL (exit {code}, last line '{last}'"
                         + (f", first error: {errors[0]}" if errors else "") + ")")
                failed.append(plusargs)
    except Failure as error:
        say(TAG, f"FAIL {error}")
        return 1

    if failed:
        say(TAG, f"FAIL {len(failed)} of {len(runs)} runs: {', '.join(failed)}")
        return 1
    say(TAG, f"PASS every one of {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
