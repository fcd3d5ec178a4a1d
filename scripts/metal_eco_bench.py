#!/usr/bin/env python3
"""Release 1.3's bench on old RTL and on mutants"""

import argparse
import importlib.util
import json
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_netlist import Failure, run_simulator, say  # noqa: E402

TAG = "metal_eco_bench"
REPO = Path(__file__).resolve().parent.parent
KIT_CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
DESIGN = "designs/tdca_metal_eco.json"
OLD_DESIGN = "designs/tdca_late_bin.json"
PATCHED_RTL = "build/metal_eco/src/rtl"
PATCHED_BENCH = "build/metal_eco/src/tb"
PATCHED_MODEL = "build/metal_eco/src/model/tdca_model.py"
OLD_MODEL = "build/late_bin/src/model/tdca_model.py"

# The run of each check and the start of its failure message
CHECKS = {
    "dead_time": ("+test=timeout", r"dead time from reset: quadrant \d: pixel 0 granted"),
    "dead_time_written": ("+test=timeout", r"dead time [46]: quadrant \d: pixel 0 granted"),
    "status": ("+test=readout", r"REVISION in bits 55:48 is"),
}

# Written dead times, whose runs must pass on release 1.2's RTL
OLD_RTL_FORBIDDEN = {"dead_time": r"dead time [46]: quadrant", "status": None}

# Changed 8-bit constants: file, pattern of the line, and whether it is in hex
CONSTANTS = {
    "dead_time": ("quadrant/tdca_config.sv", r"(DEAD_TIME_RESET\s*=\s*8'd)(\d+);", False),
    "revision": ("top/tdca_status.sv", r"(REVISION\s*=\s*8'h)([0-9a-fA-F]+);", True),
}
# One use of DEAD_TIME_RESET alone, as an ECO that misses one of its two
# inverters would leave it: the store of a written value, or the output
USES = {
    "dead_time_write": ("quadrant/tdca_config.sv", r"(dead_time_stored <= cfg_data\[7:0\] \^ )DEAD_TIME_RESET;", "dead_time"),
    "dead_time_read": ("quadrant/tdca_config.sv", r"(assign dead_time = dead_time_stored \^ )DEAD_TIME_RESET;", "dead_time"),
}
CHECK_OF = {"dead_time": "dead_time", "revision": "status", "dead_time_write": "dead_time_written",
            "dead_time_read": "dead_time"}


def file_of(kind):
    return (CONSTANTS[kind] if kind in CONSTANTS else USES[kind])[0]


def load_model(name, path):
    if not (REPO / path).is_file():
        raise Failure(f"no model {path}")
    spec = importlib.util.spec_from_file_location(name, REPO / path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


def model_values(model):
    """Reset dead time and status word 0's REVISION field of a reference model."""
    return {"dead_time": model.QuadrantConfig().dead_time, "revision": model.Status().frame()[1] >> 48 & 0xFF}


def old_rtl_messages():
    """What each check must say on release 1.2's RTL, by the two releases' models."""
    new = load_model("patched_model", PATCHED_MODEL)
    wanted = model_values(new)
    found = model_values(load_model("old_model", OLD_MODEL))
    return {
        "dead_time": [rf"dead time from reset: quadrant 0: pixel 0 granted {new.next_grant_cycle(0, found['dead_time'])} "
                      rf"cycles after its collection, expected {new.next_grant_cycle(0, wanted['dead_time'])} "],
        "status": [rf"REVISION in bits 55:48 is {found['revision']:02x}, expected {wanted['revision']:02x}",
                   rf"status 0 is 00{found['revision']:02x}\w+, expected 00{wanted['revision']:02x}"],
    }


def design_of(name):
    path = REPO / name
    if not path.is_file():
        raise Failure(f"no design file {name}")
    return json.loads(path.read_text())


def write_file_list(path, rtl, bench):
    sources = [KIT_CELLS / "sg13g2_stdcell.v", KIT_CELLS / "sg13g2_udp.v", *rtl, *bench]
    missing = [str(source) for source in sources if not Path(source).is_file()]
    if missing:
        raise Failure("missing " + ", ".join(missing))
    path.write_text("".join(f"{source}\n" for source in sources))


def bench_files(bench_dir):
    """The bench files of the release 1.3 design, taken from bench_dir."""
    files = design_of(DESIGN)["bench"]["files"]
    if any(not name.startswith(PATCHED_BENCH + "/") for name in files):
        raise Failure(f"{DESIGN} lists bench files outside {PATCHED_BENCH}")
    return [REPO / name.replace(PATCHED_BENCH, str(bench_dir), 1) for name in files]


def period_of(design):
    return f"+period_ns={design['clocks'][0]['period_ns']:g}"


def simulate(args, work, name, file_list, plusargs):
    """Run once; return whether the run passed, and its log lines."""
    log_path = work / f"{name}.log"
    code = run_simulator(args.simulator, "tdca_tb", file_list, plusargs.split() + [period_of(design_of(DESIGN))],
                         log_path, TAG, args.timeout)
    log = log_path.read_text(errors="replace").splitlines()
    last = log[-1].strip() if log else ""
    passed = code == 0 and last == "BENCH PASS" and not any("BENCH FAIL" in line for line in log)
    return passed, log


def matches(log, pattern):
    return [match.group(0) for line in log if (match := re.search(pattern + ".*", line))]


def old_rtl(args, work):
    old = design_of(OLD_DESIGN)
    file_list = work / "files.f"
    write_file_list(file_list, [REPO / name for name in old["files"]], bench_files(args.bench))
    say(TAG, f"bench of {args.bench} on the RTL of {OLD_DESIGN}")

    messages = old_rtl_messages()
    failed = []
    for check in OLD_RTL_FORBIDDEN:
        plusargs = CHECKS[check][0]
        passed, log = simulate(args, work, check, file_list, plusargs)
        seen = {pattern: matches(log, pattern) for pattern in messages[check]}
        for pattern, lines in seen.items():
            for line in lines[:1]:
                say(TAG, f"{check} run {plusargs} saw: {line}")
        for line in matches(log, r"DEAD_TIME \d+: pixel 0 granted again") if check == "dead_time" else []:
            say(TAG, f"{check} run {plusargs} summary: {line}")
        forbidden = matches(log, OLD_RTL_FORBIDDEN[check]) if OLD_RTL_FORBIDDEN[check] else []
        if passed:
            failed.append(f"{check} run {plusargs} passed")
        elif not all(seen.values()):
            failed.append(f"{check} run {plusargs} failed without "
                          + ", ".join(pattern for pattern, lines in seen.items() if not lines))
        elif forbidden:
            failed.append(f"{check} run {plusargs} also failed on a written value: {forbidden[0]}")
        else:
            say(TAG, f"{check} run {plusargs}: failed as it must")
    return failed


def mutant_rtl(work, name, kind, bit, value):
    """Copy the patched RTL, with one bit of one changed constant inverted."""
    rtl = work / name / "rtl"
    shutil.rmtree(work / name, ignore_errors=True)
    shutil.copytree(REPO / PATCHED_RTL, rtl)
    if kind is None:
        return rtl, ""
    if kind in USES:
        file, pattern, _ = USES[kind]
        path = rtl / file
        text = path.read_text()
        if len(re.findall(pattern, text)) != 1:
            raise Failure(f"{PATCHED_RTL}/{file}: expected one line of the {kind} use of DEAD_TIME_RESET")
        written = f"8'd{value ^ (1 << bit)}"
        path.write_text(re.sub(pattern, lambda match: f"{match.group(1)}{written};", text))
        return rtl, written
    file, pattern, hexadecimal = CONSTANTS[kind]
    path = rtl / file
    text = path.read_text()
    found = [int(match.group(2), 16 if hexadecimal else 10) for match in re.finditer(pattern, text)]
    if found != [value]:
        raise Failure(f"{PATCHED_RTL}/{file}: expected one {kind} constant of {value}, as the model has, found {found}")
    mutated = value ^ (1 << bit)
    written = f"{mutated:02x}" if hexadecimal else str(mutated)
    path.write_text(re.sub(pattern, lambda match: f"{match.group(1)}{written};", text))
    return rtl, written


def mutants(args, work):
    design = design_of(DESIGN)
    bench = bench_files(args.bench)
    if any(not name.startswith(PATCHED_RTL + "/") for name in design["files"]):
        raise Failure(f"{DESIGN} lists RTL outside {PATCHED_RTL}")
    say(TAG, f"bench of {args.bench}, one-bit mutants of the changed constants in copies of {PATCHED_RTL}")
    values = model_values(load_model("patched_model", PATCHED_MODEL))

    cases = [("none", None, 0)] + [(f"{kind}_bit{bit}", kind, bit) for kind in [*CONSTANTS, *USES] for bit in range(8)]
    rows = []
    failed = []
    for name, kind, bit in cases:
        rtl, value = mutant_rtl(work, name, kind, bit, values.get(USES[kind][2] if kind in USES else kind))
        file_list = work / name / "files.f"
        write_file_list(file_list, [rtl / Path(file).relative_to(PATCHED_RTL) for file in design["files"]], bench)
        checks = list(OLD_RTL_FORBIDDEN) if kind is None else [CHECK_OF[kind]]
        for check in checks:
            plusargs, pattern = CHECKS[check]
            passed, log = simulate(args, work / name, check, file_list, plusargs)
            seen = matches(log, pattern)
            if kind is None:
                result = "pass" if passed else "FAILED"
                if not passed:
                    failed.append(f"{plusargs} fails with no mutant")
            elif not passed and seen:
                result = "caught"
            else:
                result = "MISSED" if passed else "failed elsewhere"
                failed.append(f"{name} ({value}) not caught by the {check} check")
            rows.append((name, file_of(kind) if kind else "", value, plusargs, result,
                         seen[0] if seen else ""))

    say(TAG, "mutants of the changed constants")
    header = ("mutant", "file", "value", "run", "result", "first message of the check")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(5)]
    for row in [header] + rows:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[5], flush=True)
    return failed


# A gate enable that opens with the select, one cycle early: the requirements
# have it rise one cycle after the arm table entry is written
EARLY_ENABLE = ("quadrant/tdca_converter.sv", "            select <= arm_pixel;\n", "            gate_enable <= 1'b1;\n")
EARLY_ENABLE_CATCH = r"captured on converter \d+ \d+ cycles after its last code"
OLD_BENCH = "build/late_bin/src/tb"
OLD_RTL = "build/late_bin/src/rtl"


def early_enable_rtl(work, name, source):
    """Copy an RTL tree, with the converter's gate enable rising in the cycle after the grant."""
    rtl = work / name / "rtl"
    shutil.rmtree(work / name, ignore_errors=True)
    shutil.copytree(REPO / source, rtl)
    file, anchor, added = EARLY_ENABLE
    text = (rtl / file).read_text()
    if text.count(anchor) != 1:
        raise Failure(f"{source}/{file}: expected one line '{anchor.strip()}'")
    (rtl / file).write_text(text.replace(anchor, anchor + added))
    return rtl


def early_enable(args, work):
    """Release 1.3's bench must catch an early gate enable; release 1.2's bench is reported."""
    failed = []
    for label, design_name, source, bench_dir, required in (
            ("release 1.3", DESIGN, PATCHED_RTL, args.bench, True),
            ("release 1.2", OLD_DESIGN, OLD_RTL, OLD_BENCH, False)):
        design = design_of(design_name)
        rtl = early_enable_rtl(work, label.replace(" ", "_"), source)
        bench = [REPO / name for name in design["bench"]["files"]]
        if required:
            bench = bench_files(bench_dir)
        file_list = work / label.replace(" ", "_") / "files.f"
        write_file_list(file_list, [rtl / Path(file).relative_to(source) for file in design["files"]], bench)
        caught = []
        for index, plusargs in enumerate(design["bench"]["plusargs"]):
            passed, log = simulate(args, work / label.replace(" ", "_"), f"run{index}", file_list, plusargs)
            seen = matches(log, EARLY_ENABLE_CATCH)
            if not passed:
                caught.append(plusargs)
                say(TAG, f"{label} bench, {plusargs}: fails: {seen[0] if seen else 'another message'}")
            else:
                say(TAG, f"{label} bench, {plusargs}: passes")
            if required and not passed and not seen:
                failed.append(f"{label} bench, {plusargs} failed without the re-arm message")
        runs = len(design["bench"]["plusargs"])
        if required and not caught:
            failed.append(f"early gate enable not caught by the {label} bench")
        verdict = f"caught in {len(caught)} of {runs} runs" if caught else f"MISSED in all {runs} runs"
        say(TAG, f"early gate enable: {verdict} of the {label} bench"
            + ("" if required else " (reported, not judged: that bench is frozen)"))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["old-rtl", "mutants", "early-enable"],
                        help="release 1.2's RTL, the mutant table, or an early gate enable")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder")
    parser.add_argument("--bench", default=PATCHED_BENCH, help="folder of the bench, default the patched copy's")
    parser.add_argument("--simulator", default=os.environ.get("BENCH_SIM"),
                        help="simulator command with {top} and {files}, default $BENCH_SIM")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    args = parser.parse_args()

    # The bench reads its cases from the project's root
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    os.chdir(REPO)
    try:
        failed = {"old-rtl": old_rtl, "mutants": mutants, "early-enable": early_enable}[args.what](args, work)
    except Failure as error:
        say(TAG, f"FAIL {error}")
        return 1
    for failure in failed:
        say(TAG, f"FAIL {failure}")
    if failed:
        return 1
    say(TAG, {"old-rtl": "PASS, both checks fail on release 1.2's RTL",
              "mutants": f"PASS, every one of {8 * (len(CONSTANTS) + len(USES))} mutants caught, and no run fails without one",
              "early-enable": "PASS, release 1.3's bench catches an early gate enable"}[args.what])
    return 0


if __name__ == "__main__":
    sys.exit(main())
