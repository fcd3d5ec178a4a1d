#!/usr/bin/env python3
"""Cells banned by the kit update."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlists  # noqa: E402


def progress(text):
    print(f"check_banned: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="the level's DEF")
    parser.add_argument("--netlist", help="the level's Verilog netlist")
    parser.add_argument("--level", default="", help="name printed in the summary")
    args = parser.parse_args()
    if not args.def_path and not args.netlist:
        parser.error("give --def, --netlist or both")

    # Count every master in each file
    censuses = []
    try:
        if args.def_path:
            progress(f"reading {args.def_path}")
            components = eco_netlists.read_components(args.def_path)
            masters = Counter(entry[0] for entry in components.values())
            progress(f"{args.def_path}: {len(components)} components of {len(masters)} masters")
            censuses.append(("DEF", masters))
        if args.netlist:
            progress(f"reading {args.netlist}")
            modules = eco_netlists.read_verilog_instances(args.netlist)
            masters = Counter(master for instances in modules.values() for master in instances.values())
            if not masters:
                raise eco_netlists.ReadError(f"{args.netlist} has no instances")
            progress(f"{args.netlist}: {sum(masters.values())} instances of {len(masters)} masters "
                     f"in {len(modules)} modules ({', '.join(modules)})")
            censuses.append(("netlist", masters))
        else:
            progress("no netlist given, the DEF alone is counted")
    except eco_netlists.ReadError as error:
        print(f"check_banned: FAIL, {error}")
        return 1

    # Print each banned master's count, zeros included
    print(f"{'master':<24}" + "".join(f"{kind:>10}" for kind, _ in censuses))
    for master in eco_netlists.BANNED:
        print(f"{master:<24}" + "".join(f"{masters[master]:>10}" for _, masters in censuses))
    totals = [sum(masters[master] for master in eco_netlists.BANNED) for _, masters in censuses]
    print(f"{'total':<24}" + "".join(f"{total:>10}" for total in totals))

    level = f"{args.level}: " if args.level else ""
    if any(totals):
        found = ", ".join(f"{total} in the {kind}" for (kind, _), total in zip(censuses, totals))
        print(f"check_banned: FAIL, {level}banned cells remain ({found})")
        return 1
    print(f"check_banned: PASS, {level}no banned cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
