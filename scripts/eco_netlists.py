"""Instances of a DEF or a Verilog netlist for the ECO checks."""

import re

import def_geometry

# Masters that the kit update bans
BANNED = [
    "sg13g2_dlygate4sd1_1",
    "sg13g2_dlygate4sd2_1",
    "sg13g2_dlygate4sd3_1",
    "sg13g2_buf_16",
    "sg13g2_inv_16",
    "sg13g2_sdfrbpq_1",
    "sg13g2_sdfrbp_1",
    "sg13g2_sdfbbp_1",
]

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "tri", "tri0", "tri1", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "integer", "real", "genvar",
}
BLOCKS = {"function": "endfunction", "task": "endtask", "specify": "endspecify",
          "generate": "endgenerate", "primitive": "endprimitive", "table": "endtable"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|[\d.]+(?:[eE][-+]?\d+)?|\"(?:\\.|[^\"])*\"|\S")


class ReadError(Exception):
    pass


def read_components(path):
    """Return {name: (master, status, (x, y) or None, orient or None)} from a DEF's COMPONENTS section."""
    try:
        found = def_geometry.sections(path, {"COMPONENTS"})
    except def_geometry.GeometryError as error:
        raise ReadError(str(error))
    if "COMPONENTS" not in found:
        raise ReadError(f"{path} has no COMPONENTS section")

    # Read the declared count from the section's header line
    declared = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
                break

    components = {}
    try:
        for statement in def_geometry.statements(found["COMPONENTS"]):
            if statement[0] != "-" or len(statement) < 3:
                raise ReadError(f"{path}: component statement cannot be read: {' '.join(statement[:8])}")
            name, master = statement[1], statement[2]
            status, point, orient = "UNPLACED", None, None
            position = 3
            while position < len(statement):
                if statement[position] == "+" and position + 1 < len(statement) and \
                        statement[position + 1] in ("PLACED", "FIXED", "COVER"):
                    try:
                        if statement[position + 2] != "(" or statement[position + 5] != ")":
                            raise ValueError
                        status = statement[position + 1]
                        point = (int(statement[position + 3]), int(statement[position + 4]))
                        orient = statement[position + 6]
                    except (IndexError, ValueError):
                        raise ReadError(f"{path}: placement of {name} cannot be read")
                    position += 7
                elif statement[position] == "+" and statement[position + 1:position + 2] == ["UNPLACED"]:
                    status = "UNPLACED"
                    position += 2
                else:
                    position += 1
            if name in components:
                raise ReadError(f"{path}: component {name} appears twice")
            components[name] = (master, status, point, orient)
    except def_geometry.GeometryError as error:
        raise ReadError(f"{path}: {error}")
    if not components:
        raise ReadError(f"{path} has no components")
    if declared != len(components):
        raise ReadError(f"{path} declares {declared} components, {len(components)} read")
    return components


def read_verilog_instances(path):
    """Return {module: {instance: master}} of a structural Verilog netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    text = re.sub(r"\(\*(?!\)).*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)

    modules = {}
    module = None
    statement = []
    depth = 0
    skip_until = None
    for token in tokens:
        if skip_until:
            if token == skip_until:
                skip_until = None
            continue

        # Open a module and take its name
        if module is None:
            if token not in ("module", "macromodule"):
                raise ReadError(f"{path}: text outside a module: {token}")
            module = ""
            continue
        if module == "":
            module = token.lstrip("\\")
            if module in modules:
                raise ReadError(f"{path}: module {module} appears twice")
            modules[module] = {}
            statement = ["module"]
            continue

        # Close it, or step over a block that holds no instance
        if token == "endmodule":
            if statement or depth:
                raise ReadError(f"{path}: module {module} ends inside a statement: {' '.join(statement[:8])}")
            module = None
            continue
        if token in BLOCKS and not statement:
            skip_until = BLOCKS[token]
            continue

        # Collect a statement up to its semicolon
        if token in ("(", "[", "{"):
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        if token != ";" or depth:
            statement.append(token)
            continue
        read_statement(path, module, statement, modules[module])
        statement = []
    if module is not None or statement:
        raise ReadError(f"{path} ends inside module {module or 'header'}")
    if not modules:
        raise ReadError(f"{path} holds no module")
    return modules


def read_statement(path, module, statement, instances):
    """Add the instances of one statement; module headers and declarations add none."""
    first = statement[0]
    if first == "module" or first in KEYWORDS:
        return
    if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", first):
        raise ReadError(f"{path}: module {module}: statement cannot be read: {' '.join(statement[:8])}")
    master = first.lstrip("\\")
    position = 1

    # Step over parameter values
    if statement[position:position + 2] == ["#", "("]:
        position = closing(statement, position + 1) + 1

    # Read each 'name [range] ( connections )' of the statement
    while True:
        if position >= len(statement) or not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", statement[position]):
            raise ReadError(f"{path}: module {module}: instance of {master} cannot be read: "
                            f"{' '.join(statement[:8])}")
        name = statement[position].lstrip("\\")
        position += 1
        if position < len(statement) and statement[position] == "[":
            position = closing(statement, position) + 1
        if position >= len(statement) or statement[position] != "(":
            raise ReadError(f"{path}: module {module}: instance {name} of {master} has no connections")
        position = closing(statement, position) + 1
        if name in instances:
            raise ReadError(f"{path}: module {module}: instance {name} appears twice")
        instances[name] = master
        if position == len(statement):
            return
        if statement[position] != ",":
            raise ReadError(f"{path}: module {module}: text after instance {name}: {statement[position]}")
        position += 1


def closing(tokens, position):
    """Return the position of the bracket that closes the one at position."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    depth = 0
    for index in range(position, len(tokens)):
        if tokens[index] in pairs:
            depth += 1
        elif tokens[index] in pairs.values():
            depth -= 1
            if depth == 0:
                return index
    raise ReadError(f"bracket at token {position} is not closed")


def read_units_and_site(path):
    """Return the DEF's units per micron and the x step of its first row, in DEF units."""
    dbu = site = None
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    dbu = int(match.group(1))
                match = re.match(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+1\s+"
                                 r"STEP\s+(\d+)\s+0\s*;", line)
                if match and site is None:
                    site = int(match.group(1))
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    if dbu is None:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS line")
    if site is None:
        raise ReadError(f"{path} has no horizontal ROW ahead of its COMPONENTS")
    return dbu, site


def read_scan_padding(path):
    """Return {master: padding sites} from the flow settings' scan_padding."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    match = re.search(r"^\s*set\s+scan_padding\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise ReadError(f"{path} sets no scan_padding")
    words = match.group(1).split()
    if len(words) % 2 or not all(word.isdigit() for word in words[1::2]):
        raise ReadError(f"{path}: scan_padding is not a list of masters and site counts")
    return {master: int(sites) for master, sites in zip(words[0::2], words[1::2])}
