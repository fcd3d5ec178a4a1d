#!/usr/bin/env python3
"""Release 1.4's new tests on the RTL before the mends"""

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_netlist import Failure, run_simulator, say  # noqa: E402

TAG = "stream_fixes_bench"
REPO = Path(__file__).resolve().parent.parent
KIT_CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
DESIGN = "designs/tdca_stream_fixes.json"
OLD_DESIGN = "designs/tdca_metal_eco.json"
PATCHED_BENCH = "build/stream_fixes/src/tb"
REVISION_LINE = r"(localparam logic \[7:0\] REVISION = 8'h)([0-9a-fA-F]+);"

# Each fault: the run that holds its test, and the failure that the test must
# give on release 1.3's RTL
FAULTS = {
    "refusal after a BIST": ("+test=core_reset", r"(START|CLEAR) of (quadrant \d|all) on the edge after a BIST refused because"),
    "START after a STOP": ("+test=readout", r"then START of (quadrant \d|all) \d+ cycles after the STOP: status 0 is"),
    "status frame cut": ("+test=fmt_reset", r"status frame cut after \d words: the cut status frame was not sent again"),
    "readout cut in the FIFO": ("+test=cuts", r"READOUT of quadrants [01]+ cut with \d+ words left: status 0 is"),
}


def design_of(name):
    path = REPO / name
    if not path.is_file():
        raise Failure(f"no design file {name}")
    return json.loads(path.read_text())


def revision_of(rtl_files, expected):
    """REVISION of the RTL under test, from its status module, or None for RTL without one."""
    for name in rtl_files:
        if name.endswith("/tdca_status.sv"):
            found = re.search(REVISION_LINE, (REPO / name).read_text())
            if expected and not found:
                raise Failure(f"no REVISION in {name}")
            if not expected and found:
                raise Failure(f"{name} has a REVISION, and --no-revision was given")
            return found.group(2) if found else None
    raise Failure("no tdca_status.sv among the RTL files")


def copy_bench(bench_dir, work, revision):
    """Copy the bench and let it expect the REVISION of the RTL under test."""
    target = work / "bench"
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(bench_dir, target)
    bench = target / "tdca_tb.sv"
    text, count = re.subn(REVISION_LINE, rf"\g<1>{revision};", bench.read_text()) if revision else (None, 0)
    if count != (1 if revision else 0):
        raise Failure(f"{count} REVISION lines in the bench, expected {1 if revision else 0}")
    if revision:
        bench.write_text(text)
    return target


def write_file_list(path, rtl, bench):
    sources = [KIT_CELLS / "sg13g2_stdcell.v", KIT_CELLS / "sg13g2_udp.v", *rtl, *bench]
    missing = [str(source) for source in sources if not Path(source).is_file()]
    if missing:
        raise Failure("missing " + ", ".join(missing))
    path.write_text("".join(f"{source}\n" for source in sources))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="command line with {top} and {files}")
    parser.add_argument("--design", default=DESIGN, help="design file whose bench is run")
    parser.add_argument("--rtl-design", default=OLD_DESIGN, help="design file whose RTL is run")
    parser.add_argument("--bench", default=PATCHED_BENCH, help="folder of the patched bench, as the design file names it")
    parser.add_argument("--no-revision", action="store_true", help="neither RTL nor bench has a REVISION field")
    parser.add_argument("--period", action="append", default=[],
                        help="clk_core period in ns, repeated; default the design file's")
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    try:
        args.work.mkdir(parents=True, exist_ok=True)
        design = design_of(args.design)
        rtl = design_of(args.rtl_design)["files"]
        revision = revision_of(rtl, not args.no_revision)
        bench_dir = copy_bench(REPO / args.bench, args.work, revision)
        files = design["bench"]["files"]
        if any(not name.startswith(args.bench + "/") for name in files):
            raise Failure(f"{args.design} lists bench files outside {args.bench}")
        bench = [bench_dir / name[len(args.bench) + 1:] for name in files]
        file_list = args.work / "files.f"
        write_file_list(file_list, [REPO / name for name in rtl], bench)
        plusargs = design["bench"]["plusargs"]
        missing = sorted({run for run, _ in FAULTS.values() if run not in plusargs})
        if missing:
            raise Failure(f"{args.design} does not run {', '.join(missing)}")
        periods = args.period or [f"{design['clocks'][0]['period_ns']:g}"]
        expecting = f"expecting REVISION {revision}" if revision else "with no REVISION"
        say(TAG, f"the bench of {args.design}, {expecting}, on the RTL of {args.rtl_design}, "
                 f"clk_core at {' and '.join(periods)} ns")

        failed = []
        for run, period in ((run, period) for period in periods for run in sorted({run for run, _ in FAULTS.values()})):
            name = f"{run.replace('+test=', '')}_{period}"
            log_path = args.work / f"{name}.log"
            code = run_simulator(args.simulator, "tdca_tb", file_list, [run, f"+period_ns={period}"], log_path, TAG,
                                 args.timeout)
            log = log_path.read_text(errors="replace").splitlines()
            last = log[-1].strip() if log else ""
            passed = code == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in log)
            for fault, (host, pattern) in FAULTS.items():
                if host != run:
                    continue
                seen = [line.strip() for line in log if re.search(pattern, line)]
                if passed:
                    failed.append(f"{run} passed at {period} ns, so its test of the {fault} did not fail")
                elif not seen:
                    failed.append(f"{run} failed at {period} ns without the message of the {fault} ({pattern})")
                else:
                    say(TAG, f"{run} at {period} ns, {fault}: failed as it must: {seen[0]}")
        if failed:
            say(TAG, f"FAIL, on the RTL of {args.rtl_design}: " + "; ".join(failed))
            return 1
        say(TAG, f"PASS, the test of each of the {len(FAULTS)} faults fails on the RTL of {args.rtl_design} "
                 f"with its message, at {' and '.join(periods)} ns")
        return 0
    except Failure as error:
        say(TAG, f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
