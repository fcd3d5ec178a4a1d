#!/usr/bin/env python3
"""Hold buffer area against standard-cell area."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile

LIMIT_PERCENT = 10.0
SRAM_MASTERS = ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")

# Masters that hold repair inserts
HOLD_MASTERS = re.compile(r"^sg13g2_(buf|dlygate|dlyb)\w*$")


def fail(message):
    print(f"hold_buffers: FAIL {message}")
    sys.exit(1)


def read_lef_cells(paths):
    """Return {master: (area in um2, class)} for every MACRO of the LEF files."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                fail(f"{path}: MACRO {name} has no SIZE or CLASS")
            cells[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1).split())
        print(f"hold_buffers: read {path}")
    if not cells:
        fail("no cells in the LEF files")
    return cells


def read_def_instances(path):
    """Return {instance: master} from the COMPONENTS section of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    instances = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        instances[match.group(1).replace("\\", "")] = match.group(2)
    if len(instances) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components, {len(instances)} parsed")
    return instances


def read_verilog_instances(path, masters):
    """Return {instance: master} for the instances of known masters in a netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master in masters:
            instances[name] = master
    if not instances:
        fail(f"{path} has no instance of a known cell")
    return instances


def read_instances(path, masters):
    if path.endswith(".def"):
        return read_def_instances(path)
    if path.endswith(".v"):
        return read_verilog_instances(path, masters)
    fail(f"{path} is neither a DEF nor a Verilog netlist")


# Clock arrivals of each bank's macro and registers, slow corner
ARRIVALS_TCL = r"""
source flow/common.tcl
read_platform_lef
read_def $::env(HOLD_DEF)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {$::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^u_hist_path\.g_bank\[(\d+)\]} $name -> bank]} {
    set kind [expr {[string match *u_sram.u_macro/* $name] ? "macro" : "register"}]
    puts [format "arrival %s %d %.4f %s" $kind $bank [get_property $pin arrival_max_rise] $name]
  }
}
exit 0
"""


def report_arrivals(layout, sdc, spef):
    """Print each bank's macro clock arrival against its registers'."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(ARRIVALS_TCL)
    command = shlex.split(os.environ.get("OPENROAD", "openroad")) + ["-no_splash", "-exit", "-threads", "4", script.name]
    environment = dict(os.environ, CORNER="slow", HOLD_DEF=layout, HOLD_SDC=sdc, HOLD_SPEF=spef or "")
    print(f"hold_buffers: clock arrivals at the slow corner, {'extracted' if spef else 'placement estimate'}", flush=True)
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot start the timer: {error}")
    finally:
        os.unlink(script.name)
    arrivals = {}
    for line in run.stdout.splitlines():
        match = re.match(r"^arrival (macro|register) (\d+) (-?[\d.]+) ", line)
        if match:
            arrivals.setdefault((int(match.group(2)), match.group(1)), []).append(float(match.group(3)))
    if run.returncode != 0 or not arrivals:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        fail("no clock arrivals from the timer")
    print(f"{'bank':>4} {'macro pins':>10} {'macro ns':>9} {'registers':>9} {'mean ns':>8} {'early by ns':>11}")
    for bank in sorted({bank for bank, _ in arrivals}):
        macro = arrivals.get((bank, "macro"))
        registers = arrivals.get((bank, "register"))
        if not macro or not registers:
            fail(f"bank {bank} lacks macro or register clock pins")
        mean = sum(registers) / len(registers)
        print(f"{bank:>4} {len(macro):>10} {max(macro):>9.3f} {len(registers):>9} {mean:>8.3f} {mean - max(macro):>11.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or Verilog netlist after hold repair")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of further cells, such as a hardened partition")
    parser.add_argument("--before", help="DEF or netlist of the same level before hold repair")
    parser.add_argument("--prefix", default="hold",
                        help="instance name prefix of the router's hold buffers (default: hold)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT,
                        help="largest share of the standard-cell area in percent")
    parser.add_argument("--clock-arrivals", action="store_true",
                        help="also report the banks' macro clock arrivals against their registers (quadrant DEF)")
    parser.add_argument("--sdc", help="functional constraints, for --clock-arrivals")
    parser.add_argument("--spef", help="slow-corner parasitics for the arrivals (default: placement estimate)")
    args = parser.parse_args()

    # Read the cell sizes
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2"))
    memories = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    lefs = [os.path.join(platform, "lef/sg13g2_stdcell.lef")]
    lefs += [os.path.join(memories, f"{name}.lef") for name in SRAM_MASTERS]
    cells = read_lef_cells(lefs + args.lef)
    standard = {name for name, (_, kind) in cells.items() if kind[0] == "CORE"}

    # Read the instances
    instances = read_instances(args.layout, cells)
    print(f"hold_buffers: {len(instances)} instances in {args.layout}")

    # Sum the standard-cell area
    # Fill, decap and antenna cells carry no logic, so they count in neither sum.
    total_area = 0.0
    logic_count = 0
    others = {}
    for name, master in instances.items():
        if master in standard:
            area, kind = cells[master]
            if len(kind) > 1 and kind[1] in ("SPACER", "ANTENNACELL"):
                continue
            total_area += area
            logic_count += 1
        else:
            others[master] = others.get(master, 0) + 1
    for master, count in sorted(others.items()):
        if master not in cells:
            fail(f"{count} instances of {master}, which no LEF defines")
        print(f"hold_buffers: {count} x {master} left out ({' '.join(cells[master][1])})")
    if total_area <= 0:
        fail("no standard-cell area")

    # Find the hold buffers
    if args.before:
        before = read_instances(args.before, cells)
        print(f"hold_buffers: {len(before)} instances in {args.before}")
        added = [name for name in instances if name not in before]
        method = f"added since {os.path.basename(args.before)}"
    else:
        added = [name for name in instances if name.startswith(args.prefix)]
        method = f"named {args.prefix}*"
    hold = [name for name in added if HOLD_MASTERS.match(instances[name])]
    hold_area = sum(cells[instances[name]][0] for name in hold)
    for name in added:
        if name not in hold:
            print(f"hold_buffers: {name} ({instances[name]}) is new but not a buffer or delay cell")

    # Report the share
    share = 100.0 * hold_area / total_area
    print(f"hold_buffers: {len(hold)} hold buffers ({method}), {hold_area:.1f} um2")
    print(f"hold_buffers: {logic_count} standard cells, {total_area:.1f} um2")
    verdict = "met" if share < args.limit else "MISSED"
    print(f"hold_buffers: share {share:.2f}% target under {args.limit:.0f}% {verdict}")
    if verdict != "met":
        fail(f"hold buffers take {share:.2f}% of the standard-cell area")
    if args.clock_arrivals:
        if not args.sdc:
            fail("--clock-arrivals needs --sdc")
        report_arrivals(args.layout, args.sdc, args.spef)
    print("hold_buffers: PASS")


if __name__ == "__main__":
    main()
