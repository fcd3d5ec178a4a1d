#!/usr/bin/env python3
"""Release 1.4's new tests on release 1.3's RTL"""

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


def revision_of(rtl_files):
    """REVISION of the RTL under test, from its status module."""
    for name in rtl_files:
        if name.endswith("/tdca_status.sv"):
            found = re.search(REVISION_LINE, (REPO / name).read_text())
            if not found:
                raise Failure(f"no REVISION in {name}")
            return found.group(2)
    raise Failure("no tdca_status.sv among the RTL files")


def copy_bench(bench_dir, work, revision):
    """Copy the bench and let it expect the REVISION of the RTL under test."""
    target = work / "bench"
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(bench_dir, target)
    bench = target / "tdca_tb.sv"
    text, count = re.subn(REVISION_LINE, rf"\g<1>{revision};", bench.read_text())
    if count != 1:
        raise Failure(f"{count} REVISION lines in the bench, expected 1")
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
    parser.add_argument("--rtl-design", default=OLD_DESIGN, help="design file whose RTL is run")
    parser.add_argument("--bench", type=Path, default=REPO / PATCHED_BENCH)
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    try:
        args.work.mkdir(parents=True, exist_ok=True)
        design = design_of(DESIGN)
        rtl = design_of(args.rtl_design)["files"]
        revision = revision_of(rtl)
        bench_dir = copy_bench(args.bench, args.work, revision)
        files = design["bench"]["files"]
        if any(not name.startswith(PATCHED_BENCH + "/") for name in files):
            raise Failure(f"{DESIGN} lists bench files outside {PATCHED_BENCH}")
        bench = [bench_dir / name[len(PATCHED_BENCH) + 1:] for name in files]
        file_list = args.work / "files.f"
        write_file_list(file_list, [REPO / name for name in rtl], bench)
        plusargs = design["bench"]["plusargs"]
        missing = sorted({run for run, _ in FAULTS.values() if run not in plusargs})
        if missing:
            raise Failure(f"{DESIGN} does not run {', '.join(missing)}")
        period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
        say(TAG, f"release 1.4's bench, expecting REVISION {revision}, on the RTL of {args.rtl_design}")

        failed = []
        for run in sorted({run for run, _ in FAULTS.values()}):
            name = run.replace("+test=", "")
            log_path = args.work / f"{name}.log"
            code = run_simulator(args.simulator, "tdca_tb", file_list, [run, period], log_path, TAG, args.timeout)
            log = log_path.read_text(errors="replace").splitlines()
            last = log[-1].strip() if log else ""
            passed = code == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in log)
            for fault, (host, pattern) in FAULTS.items():
                if host != run:
                    continue
                seen = [line.strip() for line in log if re.search(pattern, line)]
                if passed:
                    failed.append(f"{run} passed, so its test of the {fault} did not fail")
                elif not seen:
                    failed.append(f"{run} failed without the message of the {fault} ({pattern})")
                else:
                    say(TAG, f"{run}, {fault}: failed as it must: {seen[0]}")
        if failed:
            say(TAG, f"FAIL, on the RTL of {args.rtl_design}: " + "; ".join(failed))
            return 1
        say(TAG, f"PASS, the test of each of the {len(FAULTS)} faults fails on the RTL of {args.rtl_design} with its message")
        return 0
    except Failure as error:
        say(TAG, f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
