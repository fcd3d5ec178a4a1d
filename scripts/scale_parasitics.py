#!/usr/bin/env python3
"""Parasitics of the kit update."""

import argparse
import os
import re
import sys
from collections import defaultdict

FACTOR = 1.12
SCALED_LAYERS = {2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5"}
LAYER_COUNT = 7

# Keep the kit's file name for the copy, because the sign-off applies its slow and
# fast spread to the kit's rule set, which it recognizes by this name.
RULES_NAME = "IHP_rcx_patterns.rules"
SET_RC_NAME = "setRC.tcl"

GROUP = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
TABLE = re.compile(r"^Metal\s+(\d+)\s+(?:(RESOVER|OVER|UNDER|DIAGUNDER)\s+\d+|OVER\s+\d+\s+UNDER\s+\d+)$")
DIST = re.compile(r"^DIST\s+count\s+(\d+)\s+width\s+\S+$")
PREAMBLE = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL\s+\S+|LayerCount\s+\d+|DensityRate\b.*"
                      r"|DensityModel\s+\d+|END DensityModel\s+\d+|WIDTH Table\s+\d+\s+entries:.*)$")


class CheckError(Exception):
    pass


def progress(text):
    print(f"scale_parasitics: {text}", flush=True)


def read_text(path, what):
    if not path:
        raise CheckError(f"no {what} given, and the variable that locates it is not set")
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error}")


def scale_number(text, factor):
    """Return text times factor, written in the style of text."""
    value = float(text) * factor
    if value == 0.0:
        return text
    if "e" in text.lower():
        mantissa, exponent = f"{value:.8e}".split("e")
        mantissa = mantissa.rstrip("0").rstrip(".")
        marker = "E" if "E" in text else "e"
        return f"{mantissa}{marker}{exponent}"
    return f"{value:.9g}"


def scale_rules(path):
    """Return the scaled rules text and {(layer, kind): [tables, rows, values]}."""
    lines = read_text(path, "extraction rules").splitlines()
    out = []
    counts = defaultdict(lambda: [0, 0, 0])
    layer_count = None
    position = 0
    while position < len(lines):
        line = lines[position]
        stripped = line.strip()
        number = position + 1
        position += 1

        # Pass through the preamble and the group headers
        if not stripped or GROUP.match(stripped):
            out.append(line)
            continue
        if PREAMBLE.match(stripped):
            if stripped.startswith("LayerCount"):
                layer_count = int(stripped.split()[1])
            out.append(line)
            continue

        header = TABLE.match(stripped)
        if not header:
            raise CheckError(f"{path} line {number} cannot be read: {stripped}")
        layer = int(header.group(1))
        kind = header.group(2) or "OVERUNDER"
        out.append(line)

        # Read the table's size
        if position >= len(lines) or not DIST.match(lines[position].strip()):
            raise CheckError(f"{path} line {number}: table '{stripped}' has no DIST line")
        rows = int(DIST.match(lines[position].strip()).group(1))
        out.append(lines[position])
        position += 1

        # Scale coupling and fringe of every row, unless this is a resistance table
        scaled = kind != "RESOVER" and layer in SCALED_LAYERS
        for _ in range(rows):
            if position >= len(lines):
                raise CheckError(f"{path}: table '{stripped}' ends early")
            fields = lines[position].split()
            try:
                if len(fields) != 4:
                    raise ValueError
                [float(field) for field in fields]
            except ValueError:
                raise CheckError(f"{path} line {position + 1} cannot be read as "
                                 f"distance, coupling, fringe and resistance: {lines[position].strip()}")
            if scaled:
                fields[1] = scale_number(fields[1], FACTOR)
                fields[2] = scale_number(fields[2], FACTOR)
                out.append(" ".join(fields))
                counts[layer, kind][1] += 1
                counts[layer, kind][2] += 2
            else:
                out.append(lines[position])
            position += 1
        if position >= len(lines) or lines[position].strip() != "END DIST":
            raise CheckError(f"{path} line {position + 1}: table '{stripped}' holds more than its {rows} rows")
        out.append(lines[position])
        position += 1
        if scaled:
            counts[layer, kind][0] += 1

    if layer_count != LAYER_COUNT:
        raise CheckError(f"{path} gives LayerCount {layer_count}, where Metal1 to TopMetal2 are {LAYER_COUNT}")
    for layer, name in SCALED_LAYERS.items():
        if not any(counts[key][1] for key in counts if key[0] == layer):
            raise CheckError(f"{path} has no capacitance table of {name} (layer {layer})")
    return "\n".join(out) + "\n", counts


def scale_set_rc(path):
    """Return the scaled setRC.tcl text and {name: (old, new)} of the capacitances changed."""
    lines = read_text(path, "layer RC").splitlines()
    out = []
    changed = {}
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            out.append(line)
            continue
        words = stripped.split()
        if words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise CheckError(f"{path} line {number}: command {words[0]} is not known to set or keep capacitance")

        # Pick the capacitances of the signal layers and the wire averages
        name = None
        if words[0] == "set_layer_rc" and "-layer" in words:
            layer = words[words.index("-layer") + 1]
            if layer in SCALED_LAYERS.values():
                name = layer
        elif words[0] == "set_wire_rc":
            kinds = [word for word in ("-signal", "-clock") if word in words]
            if len(kinds) != 1:
                raise CheckError(f"{path} line {number}: set_wire_rc for neither -signal nor -clock")
            name = f"wire {kinds[0][1:]}"
        if name is None:
            out.append(line)
            continue
        if name in changed:
            raise CheckError(f"{path} line {number}: {name} is set twice")
        match = re.search(r"(-capacitance\s+)(\S+)", line)
        if not match:
            raise CheckError(f"{path} line {number}: {name} has no -capacitance")
        try:
            new = scale_number(match.group(2), FACTOR)
        except ValueError:
            raise CheckError(f"{path} line {number}: capacitance {match.group(2)} is not a number")
        changed[name] = (match.group(2), new)
        out.append(line[:match.start(2)] + new + line[match.end(2):])

    missing = [name for name in list(SCALED_LAYERS.values()) + ["wire signal", "wire clock"] if name not in changed]
    if missing:
        raise CheckError(f"{path} sets no capacitance for {', '.join(missing)}")
    return "\n".join(out) + "\n", changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kit_rules = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/librelane/openrcx", RULES_NAME) \
        if os.environ.get("PDK_ROOT") else None
    kit_set_rc = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2", SET_RC_NAME) \
        if os.environ.get("FLOW_HOME") else None
    parser.add_argument("--rules", default=kit_rules, help="OpenRCX rules of the kit")
    parser.add_argument("--set-rc", default=kit_set_rc, help="the flow platform's setRC.tcl")
    parser.add_argument("--out", required=True, help="folder for the updated copies")
    args = parser.parse_args()

    # Remove the outputs of an earlier run, so that a failed run leaves no stale copy to be read
    rules_out = os.path.join(args.out, RULES_NAME)
    set_rc_out = os.path.join(args.out, SET_RC_NAME)
    try:
        for path, source in ((rules_out, args.rules), (set_rc_out, args.set_rc)):
            if source and os.path.exists(path) and os.path.samefile(path, source):
                raise CheckError(f"{path} is the input itself; give another --out")
        for path in (rules_out, set_rc_out):
            if os.path.lexists(path):
                os.remove(path)

        progress(f"reading {args.rules}")
        rules_text, counts = scale_rules(args.rules)
        progress(f"reading {args.set_rc}")
        set_rc_text, changed = scale_set_rc(args.set_rc)

        # Write both copies
        os.makedirs(args.out, exist_ok=True)
        with open(rules_out, "w") as handle:
            handle.write(rules_text)
        with open(set_rc_out, "w") as handle:
            handle.write(set_rc_text)
    except (CheckError, OSError) as error:
        print(f"scale_parasitics: FAIL, {error}")
        return 1

    # Report what was scaled
    print(f"{'layer':<8} {'table':<10} {'tables':>6} {'rows':>6} {'values':>7}")
    for layer, kind in sorted(counts):
        tables, rows, values = counts[layer, kind]
        print(f"{SCALED_LAYERS[layer]:<8} {kind:<10} {tables:>6} {rows:>6} {values:>7}")
    total = sum(entry[2] for entry in counts.values())
    for name, (old, new) in changed.items():
        print(f"setRC    {name:<12} capacitance {old} -> {new}")
    progress(f"wrote {rules_out}, {total} capacitance values times {FACTOR}")
    progress(f"wrote {set_rc_out}, {len(changed)} capacitances times {FACTOR}")
    print("scale_parasitics: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
