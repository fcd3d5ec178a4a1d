#!/usr/bin/env python3
"""Points where the base quadrant differs from the late-bin RTL."""

import argparse
import json
import re
import sys

LATE_BIN_POINTS = [
    re.compile(r"^u_hist_path\.g_lane\[\d+\]\.u_lane\.(bin_valid|bin_half|bin_address\[[0-5]\])$"),
    re.compile(r"^u_config\.late_bin$"),
]
GOLDEN_REGISTER = re.compile(r"^(_\d+_)\[(\d+)\](:\w+)?$")


def progress(text):
    print(f"late_bin_points: {text}", flush=True)


def read_golden_registers(path):
    """Return {cell: (width, Q name, low bit or None)} of the reference's registers."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    registers = {}
    for match in re.finditer(r"\.WIDTH\(32'd(\d+)\)\s*\)\s*(_\d+_)\s*\((.*?)\n\s*\);", text, re.S):
        width, cell, body = int(match.group(1)), match.group(2), match.group(3)
        output = re.search(r"\.Q\(\s*\\?([^\s()\[]+)\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)", body)
        if output:
            low = output.group(3) or output.group(2)
            registers[cell] = (width, output.group(1), int(low) if low is not None else None)
    if not registers:
        raise ValueError(f"{path} holds no register with a WIDTH and a Q")
    return registers


def golden_name(point, registers):
    """Return the register bit that a golden point such as _16051_[3]:data names, or the point itself."""
    match = GOLDEN_REGISTER.match(point)
    if not match or match.group(1) not in registers:
        return point
    width, name, low = registers[match.group(1)]
    bit = int(match.group(2))
    if low is not None:
        return f"{name}[{low + bit}]"
    return f"{name}[{bit}]" if width > 1 else name


def candidate_name(point):
    """Return the register that a candidate point such as bin_valid$_DFF_PP0_:data names."""
    return re.sub(r"(\$_\w+)?(:\w+)?$", "", point.lstrip("\\"))


def is_late_bin(names):
    return any(pattern.match(name) for name in names for pattern in LATE_BIN_POINTS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the equivalence checker's report.json")
    parser.add_argument("--reference", required=True, help="the reference netlist of the late-bin RTL")
    parser.add_argument("--show", type=int, default=20, help="points printed")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        registers = read_golden_registers(args.reference)
    except (OSError, ValueError) as error:
        print(f"late_bin_points: FAIL, {error}")
        return 1
    progress(f"{len(registers)} registers read from {args.reference}")

    # Ask for a refuted comparison
    verdict = report.get("verdict")
    kind = report.get("comparison", {}).get("difference_kind")
    progress(f"verdict {verdict}, exit {report.get('exit_code')}, difference {kind}: {report.get('why', '')[:160]}")
    if verdict != "NOT-EQUIVALENT" or report.get("exit_code") != 1 or kind != "refuted":
        print("late_bin_points: FAIL, the base netlist was not shown to differ from the late-bin RTL")
        return 1

    # Sort the failing points and the registers without partner
    diagnosis = report.get("diagnosis")
    if not isinstance(diagnosis, dict) or "failing" not in diagnosis or "unmatched" not in diagnosis:
        print("late_bin_points: FAIL, the report holds no diagnosis of the failing points")
        return 1
    inside, outside = [], []
    for point in diagnosis["failing"]:
        names = (candidate_name(point.get("candidate", "")), golden_name(point.get("golden", ""), registers))
        (inside if is_late_bin(names) else outside).append(f"{names[0]} (golden {names[1]})")
    for register in diagnosis["unmatched"]:
        name = register.get("register", "")
        names = (golden_name(name, registers) if register.get("design") == "golden" else candidate_name(name),)
        text = f"{names[0]}, {register.get('design')} register without partner"
        (inside if is_late_bin(names) else outside).append(text)
    print(f"{'points':<30} {'count':>6}")
    print(f"{'late-bin logic':<30} {len(inside):>6}")
    print(f"{'elsewhere':<30} {len(outside):>6}")
    print(f"{'not decided by the diagnosis':<30} {diagnosis.get('undecided', 0):>6}")
    for text in inside[:args.show]:
        print(f"  late bin: {text}")
    for text in outside[:args.show]:
        print(f"  ELSEWHERE: {text}")

    if outside:
        print(f"late_bin_points: FAIL, {len(outside)} points differ outside the late-bin logic, first {outside[0]}")
        return 1
    if not inside:
        print("late_bin_points: FAIL, no failing point names the late-bin logic")
        return 1
    print(f"late_bin_points: PASS, the base differs from the late-bin RTL at {len(inside)} points, every one in "
          f"the late-bin logic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
