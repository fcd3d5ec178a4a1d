#!/usr/bin/env python3
"""Clock latency of a block's timing views against its base."""

import argparse
import os
import re
import sys

KINDS = ("min_clock_tree_path", "max_clock_tree_path")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)
TIME_UNITS = {"ns": 1000.0, "ps": 1.0, "us": 1e6}


class LibertyError(Exception):
    pass


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def parse(text, path):
    """Return the library group of a Liberty file."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//", "\\"))]
    root = Group("file", [])
    stack = [root]
    position = 0

    def fail(message):
        near = " ".join(tokens[max(0, position - 3):position + 4])
        raise LibertyError(f"{path}: {message} near '{near}'")

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail("unbalanced '}'")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes.setdefault(token, []).append(" ".join(unquote(value) for value in tokens[position + 2:end]))
            position = end
        elif following == "(":
            try:
                close = tokens.index(")", position + 2)
            except ValueError:
                fail("'(' without ')'")
            args = [unquote(value) for value in tokens[position + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
                position = close + 1
        else:
            fail(f"cannot read '{token}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} groups not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(strings, what):
    try:
        return [float(value) for string in strings for value in string.split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"cannot read the numbers of {what}")


def latency_tables(library, path):
    """Return the time unit in ps and {(cell, pin, kind, condition, table): (index, values)}."""
    unit = library.attributes.get("time_unit", ["1ns"])[0]
    found = re.match(r"^\s*([\d.]+)\s*(ns|ps|us)\s*$", unit)
    if not found:
        raise LibertyError(f"{path}: cannot read time_unit {unit}")
    scale = float(found.group(1)) * TIME_UNITS[found.group(2)]
    templates = {}
    for template in library.children("lu_table_template"):
        if template.args and "index_1" in template.attributes:
            templates[template.args[0]] = numbers(template.attributes["index_1"][0], f"template {template.args[0]}")
    tables = {}
    for cell in library.children("cell"):
        for pin in cell.children("pin"):
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type", [""])[0]
                if kind not in KINDS:
                    continue
                condition = " ".join(timing.attributes.get("when", []) + timing.attributes.get("sdf_cond", []))
                for table in timing.groups:
                    what = f"{cell.args[0]} {pin.args[0]} {kind} {table.kind}"
                    if "values" not in table.attributes:
                        raise LibertyError(f"{path}: {what} has no values")
                    values = numbers(table.attributes["values"][0], what)
                    if "index_1" in table.attributes:
                        index = numbers(table.attributes["index_1"][0], what)
                    elif table.args and table.args[0] in templates:
                        index = templates[table.args[0]]
                    elif table.args and table.args[0] == "scalar":
                        index = [0.0]
                    else:
                        raise LibertyError(f"{path}: {what} has no index")
                    key = (cell.args[0], pin.args[0], kind, condition, table.kind)
                    if key in tables:
                        raise LibertyError(f"{path}: {what} given twice")
                    tables[key] = (index, values)
    return scale, tables


def resample(index, values, points):
    """Interpolate a one-dimensional table at other points, linearly past its ends."""
    result = []
    for point in points:
        upper = next((number for number in range(1, len(index)) if index[number] >= point), len(index) - 1)
        low, high = index[upper - 1], index[upper]
        share = (point - low) / (high - low) if high != low else 0.0
        result.append(values[upper - 1] + share * (values[upper] - values[upper - 1]))
    return result


def read_view(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")
    library = parse(text, path)
    return library.args[0] if library.args else path, latency_tables(library, path)


def corner_of(path, library):
    found = re.search(r"_(slow|typ|fast)\.lib$", os.path.basename(path))
    return found.group(1) if found else library


def row(label, numbers_shown, form):
    return f"    {label:<16}" + " ".join(form.format(number) for number in numbers_shown)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-lib", action="append", required=True, help="base view, one a corner")
    parser.add_argument("--new-lib", action="append", required=True, help="new view of the same corner, in order")
    parser.add_argument("--max-ps", type=float, default=5.0, help="largest change allowed at any table point")
    parser.add_argument("--clock", action="append", default=None, help="clock pins that must have latency tables")
    parser.add_argument("--report", help="file for the values and changes")
    args = parser.parse_args()

    clocks = args.clock or ["clk_core"]
    if len(args.base_lib) != len(args.new_lib):
        print(f"clock_latency: FAIL, {len(args.base_lib)} base views and {len(args.new_lib)} new views")
        return 1

    lines = []
    failures = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    for base_path, new_path in zip(args.base_lib, args.new_lib):
        try:
            say(f"clock_latency: reading {base_path} and {new_path}")
            base_library, (base_scale, base_tables) = read_view(base_path)
            new_library, (new_scale, new_tables) = read_view(new_path)
        except LibertyError as error:
            say(f"clock_latency: FAIL, {error}")
            return 1
        corner = corner_of(base_path, base_library)
        say(f"clock_latency: corner {corner}, {len(base_tables)} base and {len(new_tables)} new latency tables")
        for clock in clocks:
            for tables, path in ((base_tables, base_path), (new_tables, new_path)):
                for kind in KINDS:
                    if not any(key[1] == clock and key[2] == kind for key in tables):
                        failures.append(f"{corner}: no {kind} table of {clock} in {path}")
                        say(f"  {corner}: no {kind} table of {clock} in {path}")

        for key in sorted(set(base_tables) | set(new_tables)):
            cell, pin, kind, condition, table = key
            title = f"  {corner} {pin} {kind} {table}" + (f" when {condition}" if condition else "")
            if key not in new_tables or key not in base_tables:
                where = new_path if key not in new_tables else base_path
                failures.append(f"{corner}: {pin} {kind} {table} missing in {where}")
                say(f"{title}: missing in {where}")
                continue
            base_index, base_values = base_tables[key]
            new_index, new_values = new_tables[key]
            note = ""
            if new_index != base_index or len(new_values) != len(base_values):
                if len(base_values) != len(base_index) or len(new_values) != len(new_index) or len(new_index) < 2:
                    failures.append(f"{corner}: {pin} {kind} {table} has another index that cannot be resampled")
                    say(f"{title}: index differs and the table is not one-dimensional")
                    continue
                new_values = resample(new_index, new_values, base_index)
                note = ", new table resampled at the base index"
            changes = [(new * new_scale) - (old * base_scale) for old, new in zip(base_values, new_values)]
            worst = max(changes, key=abs)
            state = "OVER" if abs(worst) > args.max_ps else "ok"
            say(f"{title}: largest change {worst:+.2f} ps, {state}{note}")
            if len(base_values) == len(base_index):
                say(row("transition ns", base_index, "{:>9.4f}"))
            say(row("base ns", [value * base_scale / 1000 for value in base_values], "{:>9.5f}"))
            say(row("new ns", [value * new_scale / 1000 for value in new_values], "{:>9.5f}"))
            say(row("change ps", changes, "{:>+9.2f}"))
            if state == "OVER":
                failures.append(f"{corner}: {pin} {kind} {table} changed by {worst:+.2f} ps")

    verdict = "PASS" if not failures else "FAIL, " + "; ".join(failures)
    lines.append(f"clock_latency: {verdict}")
    if args.report:
        try:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"clock_latency: FAIL, cannot write {args.report}: {error}")
            return 1
        print(f"clock_latency: report {args.report}")
    print(f"clock_latency: {verdict}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
