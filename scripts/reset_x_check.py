#!/usr/bin/env python3
# Reset X check

import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_netlist import Failure, cell_models, run_simulator, say, sram_models

TAG = "reset x"
REPO = Path(__file__).resolve().parent.parent
MEMORIES = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
STATUS_FRAME_WORDS = 4


def rtl_files(root):
    design = root / "design.json"
    if not design.is_file():
        raise Failure(f"no {design}")
    files = [root / name for name in json.loads(design.read_text())["files"]]
    missing = [path for path in files if not path.is_file()]
    if missing:
        raise Failure(f"no source {missing[0]}")
    return files


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output of tdca is unknown "
                                                 "after reset.")
    parser.add_argument("--level", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--rtl-root", default=str(REPO), help="folder holding design.json and the RTL")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist file, repeatable; default the top's and the quadrant's synthesis netlists")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", help="simulator command with {top} and {files}, "
                                            "default $RTL_SIM or $GATE_SIM by level")
    parser.add_argument("--cycles", type=int, default=300, help="clk_core cycles checked after the status command")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    simulator = args.simulator or os.environ.get("RTL_SIM" if args.level == "rtl" else "GATE_SIM")
    try:
        if args.level == "rtl":
            design = rtl_files(Path(args.rtl_root).resolve())
            say(TAG, f"RTL: {len(design)} sources from {Path(args.rtl_root).resolve()}")
        else:
            names = args.netlist or [REPO / "build/tdca/synth.v", REPO / "build/quadrant/synth.v"]
            design = [Path(name).resolve() for name in names]
            for path in design:
                if not path.is_file():
                    raise Failure(f"no netlist {path}")
            say(TAG, "netlists: " + ", ".join(str(path) for path in design))

        files = [*cell_models(work), *sram_models(MEMORIES), *design, REPO / "scripts/reset_x_tb.sv"]
        file_list = work / "files.f"
        file_list.write_text("".join(f"{path}\n" for path in files))
        log_path = work / "simulation.log"
        code = run_simulator(simulator, "reset_x_tb", file_list, [f"+cycles={args.cycles}"], log_path, TAG,
                             args.timeout, echo="reset x bench: ")

        log = log_path.read_text(errors="replace")
        done = re.search(r"reset x bench: done, (\d+) samples, (\d+) unknown, (\d+) status words, "
                         r"(\d+) idle samples with readout_data unknown", log)
        if code != 0 or not done:
            raise Failure(f"simulation did not finish (exit {code}), see {log_path}")
        samples, unknown, words, idle = (int(value) for value in done.groups())
        if samples == 0:
            raise Failure("no output was sampled")
        if idle:
            say(TAG, f"note: readout_data unknown in {idle} samples while readout_valid was low, "
                     "which the interface allows")
        faults = []
        if unknown:
            faults.append(f"{unknown} samples with an unknown control output")
        if words < STATUS_FRAME_WORDS:
            faults.append(f"{words} readout words after STATUS, {STATUS_FRAME_WORDS} expected, "
                          "so readout_data went unchecked")
    except Failure as error:
        say(TAG, f"FAILED: {error}")
        return 1

    for fault in faults:
        say(TAG, f"fault: {fault}")
    if faults:
        say(TAG, f"FAILED on the {args.level}")
        return 1
    say(TAG, f"passed on the {args.level}: {samples} samples of cmd_ready, readout_valid, tdc_edge and "
             f"intensity_out, all known, and {words} readout words with known data")
    return 0


if __name__ == "__main__":
    sys.exit(main())
