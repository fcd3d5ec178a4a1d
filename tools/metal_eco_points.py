#!/usr/bin/env python3
"""Points where release 1.2's layouts differ from release 1.3's RTL"""

import argparse
import json
import re
import sys

# DEAD_TIME is stored XORed with its reset value, so the new reset value 6
# (4 before) flips the meaning of stored bit 1 alone. That bit's own next
# state takes cfg_data[1] through the XOR, and dead_time has one reader, the
# pixels' dead counters, which load it on a hit. The netlist counts the 64
# counters of 8 bits over the whole array, so their bit 1 is every index 8k + 1.
QUADRANT_CHANGE = {"u_config.dead_time_stored[1]"} | {f"u_pixel_state.dead_count[{8 * k + 1}]" for k in range(64)}

# REVISION 0x13 sets bits 48, 49 and 52 of status word 0, whose one reader is
# the readout merge's FIFO word register. The readout FIFO's stage register
# and memories read that register, so they stay out of the set.
TOP_CHANGE = {f"u_readout_merge.fifo_data[{bit}]" for bit in (48, 49, 52)}

LEVELS = {
    "quadrant": ("DEAD_TIME change", QUADRANT_CHANGE),
    "tdca": ("REVISION field", TOP_CHANGE),
}

SPARE = re.compile(r"^spare_\d+_\w+$")
LOCKUP = re.compile(r"^scan_lockup_\d+$")
GOLDEN_REGISTER = re.compile(r"^(_\d+_)\[(\d+)\]$")
RESTING = re.compile(r"(\d+) points? rest on registers without partner")


def progress(text):
    print(f"metal_eco_points: {text}", flush=True)


def read_golden_registers(path):
    """Return {cell: (width, Q name, low bit or None)} of the reference's registers."""
    with open(path) as handle:
        text = handle.read()
    registers = {}
    for match in re.finditer(r"\.WIDTH\(32'd(\d+)\)\s*\)\s*(_\d+_)\s*\((.*?)\n\s*\);", text, re.S):
        output = re.search(r"\.Q\(\s*(?:\\(\S+)|([A-Za-z_][\w$.]*))\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)", match.group(3))
        if output:
            low = output.group(4) or output.group(3)
            name = output.group(1) or output.group(2)
            registers[match.group(2)] = (int(match.group(1)), name, int(low) if low is not None else None)
    if not registers:
        raise ValueError(f"{path} holds no register with a WIDTH and a Q")
    return registers


def split_pin(point):
    """Split a point such as _16604_[1]:data into its object and pin."""
    name, _, pin = point.lstrip("\\").rpartition(":")
    return (name, pin) if name and re.fullmatch(r"\w+", pin) else (point.lstrip("\\"), "")


def with_pin(name, pin):
    """Name a data pin by its register alone, so that clear and preset stay apart."""
    return name if pin in ("", "data") else f"{name}:{pin}"


def golden_point(point, registers):
    """Return the register bit that a golden point such as _16604_[1]:data names, or the point itself."""
    name, pin = split_pin(point)
    match = GOLDEN_REGISTER.match(name)
    if match and match.group(1) in registers:
        width, register, low = registers[match.group(1)]
        bit = int(match.group(2))
        if low is not None:
            name = f"{register}[{low + bit}]"
        else:
            name = f"{register}[{bit}]" if width > 1 else register
    return with_pin(name, pin)


def candidate_point(point):
    """Return the register that a candidate point such as dead_count[1]$_DFFE_PP0P_:data names."""
    name, pin = split_pin(point)
    return with_pin(re.sub(r"\$_\w+$", "", name), pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--report", required=True, help="the equivalence checker's report.json")
    parser.add_argument("--reference", required=True, help="the reference netlist of release 1.3's RTL")
    parser.add_argument("--show", type=int, default=70, help="points printed of each kind")
    args = parser.parse_args()
    label, change = LEVELS[args.level]

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        registers = read_golden_registers(args.reference)
    except (OSError, ValueError) as error:
        print(f"metal_eco_points: FAIL, {error}")
        return 1
    progress(f"{len(registers)} registers read from {args.reference}, {len(change)} points in the {label}")

    # Ask for a refuted comparison
    verdict = report.get("verdict")
    comparison = report.get("comparison", {})
    kind = comparison.get("difference_kind")
    progress(f"verdict {verdict}, exit {report.get('exit_code')}, difference {kind}: {report.get('why', '')[:200]}")
    for difference in comparison.get("differences", [])[:4]:
        progress(f"trace differs at {difference.get('candidate')} in frame {difference.get('frames')}")
    if verdict != "NOT-EQUIVALENT" or report.get("exit_code") != 1 or kind != "refuted":
        print("metal_eco_points: FAIL, release 1.2's netlist was not shown to differ from release 1.3's RTL")
        return 1

    # Refuse a diagnosis that lists fewer points than it found
    diagnosis = report.get("diagnosis")
    if not isinstance(diagnosis, dict) or "failing" not in diagnosis or "unmatched" not in diagnosis:
        print("metal_eco_points: FAIL, the report holds no diagnosis of the failing points")
        return 1
    found = diagnosis.get("failing_found", len(diagnosis["failing"]))
    if found > len(diagnosis["failing"]):
        print(f"metal_eco_points: FAIL, the report lists {len(diagnosis['failing'])} of {found} differing points, "
              f"so the rest cannot be judged (raise max_reported_differences)")
        return 1

    # Sort the failing points
    inside, outside = [], []
    for point in diagnosis["failing"]:
        candidate = candidate_point(point.get("candidate", ""))
        golden = golden_point(point.get("golden", ""), registers)
        if candidate == golden:
            text = candidate
        else:
            text = f"{candidate}, paired by behaviour with golden {golden}"
        (inside if candidate in change and golden in change else outside).append(text)

    # Sort the registers without partner
    spares, lockups = [], []
    for register in diagnosis["unmatched"]:
        design = register.get("design")
        cause = register.get("cause")
        if design == "golden":
            name = golden_point(register.get("register", ""), registers)
        else:
            name = candidate_point(register.get("register", ""))
        if design == "candidate" and cause == "dead" and SPARE.match(name):
            spares.append(name)
        elif design == "candidate" and LOCKUP.match(name):
            lockups.append(name)
        else:
            outside.append(f"{name}, {design} register without partner ({cause})")

    # Count what the diagnosis left open
    resting = 0
    for note in diagnosis.get("notes", []):
        match = RESTING.search(note)
        if match:
            resting += int(match.group(1))
        progress(f"note: {note}")
    open_points = diagnosis.get("open", [])
    undecided = diagnosis.get("undecided", 0) + resting + (len(open_points) if isinstance(open_points, list) else 0)

    print(f"{'points':<48} {'count':>6}")
    print(f"{label:<48} {len(inside):>6}")
    print(f"{'outside it':<48} {len(outside):>6}")
    print(f"{'spare registers without partner, unread':<48} {len(spares):>6}")
    print(f"{'scan lockup latches without partner':<48} {len(lockups):>6}")
    print(f"{'not decided by the diagnosis':<48} {undecided:>6}")
    print(f"{'  of them resting on registers without partner':<48} {resting:>6}")
    for text in inside[:args.show]:
        print(f"  changed: {text}")
    for text in lockups:
        print(f"  lockup: {text}")
    for text in outside[:args.show]:
        print(f"  OUTSIDE: {text}")
    missing = sorted(change - {text for text in inside if text in change})
    if missing:
        progress(f"{len(missing)} points of the {label} not named by the diagnosis, first {missing[0]}")

    if outside:
        print(f"metal_eco_points: FAIL, {len(outside)} points differ outside the {label}, first {outside[0]}")
        return 1
    if not inside:
        print(f"metal_eco_points: FAIL, no failing point lies in the {label}")
        return 1
    print(f"metal_eco_points: PASS, release 1.2's {args.level} differs from release 1.3's RTL at {len(inside)} of the "
          f"{len(change)} points of the {label} and at none outside it, with {undecided} points not decided")
    return 0


if __name__ == "__main__":
    sys.exit(main())
