#!/usr/bin/env python3
"""Choose places for spare groups so that every row site is within reach

Row sites are sampled from a DEF's ROW statements, leaving out those under
a hard placement blockage. Places are picked greedily
among the samples, each time the one that covers most samples not yet
covered, until all are covered. Reach is counted in x plus y.
"""

import argparse
import re
import sys


def fail(message):
    print(f"spare_places: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--sample-um", type=float, default=20.0)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match is None:
        fail(f"no UNITS in {arguments.def_file}")
    units = int(match.group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail(f"no ROW in {arguments.def_file}")
    samples = set()
    step = arguments.sample_um * units
    for site_name, x, y, count_x, count_y, step_x, step_y in rows:
        x, y, count_x, step_x = int(x), int(y), int(count_x), int(step_x)
        if int(count_y) != 1:
            fail("a ROW with more than one site in y")
        end = x + count_x * step_x
        position = x
        while position < end:
            samples.add((round(position), y))
            position += step
        samples.add((end - step_x, y))
    # Sites under a hard placement blockage can take no cell
    blocked = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            if "PLACEMENT" not in statement or "SOFT" in statement or "PARTIAL" in statement:
                continue
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                blocked.append(tuple(int(value) for value in box))
    samples = sorted((x, y) for x, y in samples
                     if not any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in blocked))
    print(f"spare_places: {len(blocked)} hard placement blockages")
    reach = arguments.reach_um * units
    print(f"spare_places: {len(rows)} rows, {len(samples)} samples, reach {arguments.reach_um} um")

    # Bucket the samples, so that a place finds its neighbours quickly
    bucket = reach
    buckets = {}
    for index, (x, y) in enumerate(samples):
        buckets.setdefault((int(x // bucket), int(y // bucket)), []).append(index)

    def covered_by(index):
        x, y = samples[index]
        found = []
        bx, by = int(x // bucket), int(y // bucket)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in buckets.get((bx + dx, by + dy), ()):
                    ox, oy = samples[other]
                    if abs(ox - x) + abs(oy - y) <= reach:
                        found.append(other)
        return found

    cover = [set(covered_by(index)) for index in range(len(samples))]
    uncovered = set(range(len(samples)))
    chosen = []
    gains = {index: len(cover[index]) for index in range(len(samples))}
    while uncovered:
        best = max(gains, key=lambda index: (gains[index], -index))
        if gains[best] == 0:
            fail("a sample can not be covered")
        chosen.append(best)
        newly = cover[best] & uncovered
        uncovered -= newly
        # Only places that covered a newly covered sample lose gain
        for sample in newly:
            for other in cover[sample]:
                if other in gains:
                    gains[other] -= 1
        del gains[best]
    # Drop places that others have made redundant, the latest first
    counts = [0] * len(samples)
    for index in chosen:
        for other in cover[index]:
            counts[other] += 1
    kept = []
    for index in reversed(chosen):
        if all(counts[other] > 1 for other in cover[index]):
            for other in cover[index]:
                counts[other] -= 1
        else:
            kept.append(index)
    places = [samples[index] for index in reversed(kept)]
    print(f"spare_places: {len(chosen)} places chosen, {len(places)} kept")
    with open(arguments.tcl, "w") as handle:
        handle.write("# Spare group places in database units, written by scripts/spare_places.py\n")
        handle.write("set spare_places {\n")
        for x, y in places:
            handle.write(f"  {{{x} {y}}}\n")
        handle.write("}\n")
    print(f"spare_places: PASS, wrote {arguments.tcl}")


if __name__ == "__main__":
    main()
