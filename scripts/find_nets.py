#!/usr/bin/env python3
"""Find nets of a routed netlist by their function

Each hit lane's late-bin patch needs the sign of its stage-2 difference,
which synthesis left as an unnamed net. The netlist is simulated with random
values on every register and memory output, and the nets whose values equal
the reference function (or its complement) are reported. The found names are
written as Tcl for the ECO's patch stage.
"""

import argparse
import random
import re
import sys

VECTORS = 4096


def fail(message):
    print(f"find_nets: FAIL, {message}")
    sys.exit(1)


# Liberty functions
def tokenize(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unparsed function {text!r}")
    return tokens


def parse_function(text):
    """Return a Python expression over pin names, MASK for all ones"""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = or_expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            value = f"({inner})"
        elif token == "!":
            value = f"(MASK ^ {primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            value = f"v[{token!r}]"
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def and_expression():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and (re.match(r"[A-Za-z_(!01]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms) if len(terms) > 1 else terms[0]

    def xor_expression():
        terms = [and_expression()]
        while peek() == "^":
            take()
            terms.append(and_expression())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def or_expression():
        terms = [xor_expression()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor_expression())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    result = or_expression()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return result


def read_liberty(path):
    """Return {cell: {output: expression}} for combinational outputs, and the sequential cells"""
    cells = {}
    sequential = set()
    cell = pin = None
    direction = function = None
    depth = 0
    pin_depth = cell_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match and depth == 1:
                cell = match.group(1)
                cells[cell] = {}
                cell_depth = depth
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match and cell is not None:
                pin, direction, function = match.group(1), None, None
                pin_depth = depth
            if cell is not None and re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text):
                sequential.add(cell)
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and pin is not None:
                direction = match.group(1)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin is not None:
                function = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                if direction == "output" and function is not None:
                    cells[cell][pin] = function
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    compiled = {}
    for name, outputs in cells.items():
        compiled[name] = {}
        for output, function in outputs.items():
            try:
                compiled[name][output] = parse_function(function)
            except ValueError as error:
                fail(f"{name}.{output}: {error}")
    return compiled, sequential


# Netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if module is None:
        fail(f"no module in {path}")
    body = module.group(1)
    instances = []
    ports = set()
    for match in re.finditer(r"\b(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]+);", body):
        for name in match.group(3).split(","):
            ports.add(match.group(1) + " " + name.strip())
    pattern = re.compile(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\)\s*;", re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name, connections))
    assigns = re.findall(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body)
    return instances, ports, [(left.strip(), right.strip()) for left, right in assigns]


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def simulate(instances, assigns, cells, sequential, seed):
    """Return a net evaluator over VECTORS random vectors, registers and memories free"""
    mask = (1 << VECTORS) - 1
    generator = random.Random(seed)
    values = {"1'b0": 0, "1'b1": mask}
    alias = {unescape(left): unescape(right) for left, right in assigns}
    drivers = {}
    for index, (master, name, connections) in enumerate(instances):
        if master in sequential or not cells.get(master):
            continue
        for output in cells[master]:
            if connections.get(output):
                drivers[unescape(connections[output])] = index

    def value_of(net):
        # Evaluate by an explicit stack, since cones can be deep; nets with
        # no combinational driver (register, latch and memory outputs, ports)
        # take random values
        order = [(unescape(net), False)]
        while order:
            current, expanded = order.pop()
            if current in values:
                continue
            if current in alias:
                target = alias[current]
                if target in values:
                    values[current] = values[target]
                elif expanded:
                    fail(f"assignment loop at {current}")
                else:
                    order.extend([(current, True), (target, False)])
                continue
            if current not in drivers:
                values[current] = generator.getrandbits(VECTORS)
                continue
            master, name, connections = instances[drivers[current]]
            inputs = {pin: unescape(pin_net) for pin, pin_net in connections.items()
                      if pin_net and pin not in cells[master]}
            missing = [pin_net for pin_net in inputs.values() if pin_net not in values]
            if missing:
                if expanded:
                    fail(f"combinational loop at {current}")
                order.append((current, True))
                order.extend((pin_net, False) for pin_net in missing)
                continue
            scope = {pin: values[pin_net] for pin, pin_net in inputs.items()}
            for output, expression in cells[master].items():
                if connections.get(output):
                    values[unescape(connections[output])] = eval(expression, {"MASK": mask, "v": scope})
        return values[unescape(net)]

    return value_of, mask


def bits_of(value_of, known, name_format, width):
    names = [name_format.format(bit) for bit in range(width)]
    missing = [name for name in names if name not in known]
    if missing:
        fail(f"no net named {missing[0]}")
    return [value_of(name) for name in names]


def vector_word(bit_values, vector):
    return sum(((value >> vector) & 1) << bit for bit, value in enumerate(bit_values))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells, sequential = read_liberty(arguments.liberty)
    if not cells:
        fail(f"no cells in {arguments.liberty}")
    instances, ports, assigns = read_netlist(arguments.netlist)
    print(f"find_nets: {len(instances)} instances, {len(cells)} library cells")
    unknown = sorted({master for master, name, connections in instances
                      if master not in cells and not master.startswith("RM_IHPSG13")})
    if unknown:
        fail(f"cells without a library function: {' '.join(unknown)}")
    known = {unescape(net) for master, name, connections in instances for net in connections.values() if net}
    value_of, mask = simulate(instances, assigns, cells, sequential, arguments.seed)

    drivers = {}
    for master, name, connections in instances:
        if master in sequential or not cells.get(master):
            continue
        for output in cells[master]:
            if connections.get(output):
                drivers[unescape(connections[output])] = (master, connections)
    registers = {unescape(name): connections for master, name, connections in instances if master in sequential}

    lines = ["# Nets found by function in the base netlist, written by scripts/find_nets.py"]
    for lane in range(arguments.lanes):
        prefix = f"u_hist_path.g_lane[{lane}].u_lane."
        code = bits_of(value_of, known, prefix + "stage_code_from_window[{}]", 15)
        offset = bits_of(value_of, known, prefix + "stage_offset[{}]", 12)

        # Sign of the stage-2 difference: relative = sext(code) - offset, bit 15
        sign = 0
        for vector in range(VECTORS):
            word = vector_word(code, vector)
            if word & (1 << 14):
                word -= 1 << 15
            relative = (word - vector_word(offset, vector)) & 0xFFFF
            sign |= (relative >> 15) << vector
        if sign in (0, mask):
            fail(f"lane {lane}: the random vectors never change the sign")

        # Candidates: the fan-in cone of the lane's bin_valid register, and its leaves
        flop = registers.get(prefix + "bin_valid$_DFF_PP0_")
        if flop is None or not flop.get("D"):
            fail(f"lane {lane}: no register {prefix}bin_valid$_DFF_PP0_ with a D pin")
        cone = []
        seen = set()
        stack = [unescape(flop["D"])]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            cone.append(net)
            if net in drivers:
                master, connections = drivers[net]
                stack.extend(unescape(pin_net) for pin, pin_net in connections.items()
                             if pin_net and pin not in cells[master])
        cone = [net for net in cone if net in known]
        print(f"find_nets: lane {lane}: {len(cone)} nets in the cone of bin_valid")

        # One net of either polarity, else the OR of two
        literals = [(net, "true", value_of(net)) for net in cone] + \
                   [(net, "complement", mask ^ value_of(net)) for net in cone]
        terms = None
        for literal in literals:
            if literal[2] == sign:
                terms = [literal]
                break
        if terms is None:
            for first in range(len(literals)):
                for second in range(first + 1, len(literals)):
                    if literals[first][2] | literals[second][2] == sign:
                        terms = [literals[first], literals[second]]
                        break
                if terms:
                    break
        if terms is None:
            fail(f"lane {lane}: no net and no OR of two nets in the cone carries the sign")
        described = " | ".join(net if polarity == "true" else f"!{net}" for net, polarity, value in terms)
        print(f"find_nets: lane {lane}: sign = {described}")
        lines.append(f"set lane_sign_terms({lane}) {{" +
                     " ".join(f"{{{net} {polarity}}}" for net, polarity, value in terms) + "}")

    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"find_nets: PASS, wrote {arguments.tcl}")


if __name__ == "__main__":
    main()
