# Netlist reading and cell models for simulation

import os
import re
import shlex
import subprocess
import threading
import time
from pathlib import Path

KIT_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT_REF / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               KIT_REF / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODEL_DIR = KIT_REF / "sg13g2_sram/verilog"
SRAM_CORE_MODEL = SRAM_MODEL_DIR / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Output delay of every flop and latch in the model copy, in ns
CLOCK_TO_Q = "0.01"


class Failure(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def cell_models(work_dir):
    """Write a copy of the kit's cell models in which flops and latches drive Q after a delay.

    With zero-delay models a flop behind a clock gate or a clock buffer is clocked a
    few delta cycles late and can take its neighbour's new value, losing a shifted bit.
    """
    for model in CELL_MODELS:
        if not model.is_file():
            raise Failure(f"no cell model {model}")
    text = CELL_MODELS[0].read_text()
    patched, count = re.subn(r"^(\s*)buf\s*\(\s*(Q|Q_N)\s*,", rf"\1buf #({CLOCK_TO_Q}) (\2,",
                             text, flags=re.MULTILINE)
    if count < 20:
        raise Failure(f"only {count} flop outputs found in {CELL_MODELS[0].name}")
    work_dir.mkdir(parents=True, exist_ok=True)
    copy = work_dir / "sg13g2_stdcell_delayed.v"
    copy.write_text(patched)
    return [copy, CELL_MODELS[1]]


def sram_models(masters):
    files = []
    for master in sorted(masters):
        model = SRAM_MODEL_DIR / f"{master}.v"
        if not model.is_file():
            raise Failure(f"no memory model {model}")
        files.append(model)
    if files:
        files.append(SRAM_CORE_MODEL)
    return files


def run_simulator(template, top, file_list, plusargs, log_path, tag, timeout, echo=None):
    """Run a simulator command line whose template holds {top} and {files}.

    Lines of the log that begin with echo are shown as they come.
    """
    if not template:
        raise Failure("no simulator command: set it with --simulator or the environment")
    command = shlex.split(template.format(top=top, files=file_list)) + list(plusargs)
    say(tag, "running " + " ".join(command))
    started = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
    except FileNotFoundError as error:
        raise Failure(f"simulator not found: {error}")
    expired = threading.Event()
    timer = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
    timer.start()
    try:
        with open(log_path, "w") as log:
            for line in process.stdout:
                log.write(line)
                if echo and line.startswith(echo):
                    say(tag, line[len(echo):].strip())
        code = process.wait()
    finally:
        timer.cancel()
    if expired.is_set():
        raise Failure(f"simulator stopped after {timeout} s, log {log_path}")
    say(tag, f"simulator exit {code} after {time.time() - started:.0f} s, log {log_path}")
    return code


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(c * 4 if c in "xXzZ?" else f"{int(c, 16):04b}" for c in digits)
    elif base == "o":
        text = "".join(f"{int(c, 8):03b}" if c not in "xXzZ?" else c * 3 for c in digits)
    else:
        text = f"{int(digits):b}"
    text = text.rjust(width, "0")[-width:]
    return ["1'b" + c.lower() for c in text]


class Parser:
    def __init__(self, text, source):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
        text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
        text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure(f"{self.source}: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            raise Failure(f"{self.source}: parameters on module {module.name} are not read")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.peek()
                if token in ("input", "output", "inout"):
                    self.declaration(module, in_header=True)
                    continue
                if token == ",":
                    self.take()
                    continue
                module.ports.append(self.name())
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise Failure(f"{self.source}: module {module.name} has no end")
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise Failure(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module, in_header=False):
        kind = self.take()
        if self.peek() in ("wire", "logic", "reg"):
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if in_header:
                    module.ports.append(name)
            if in_header:
                if self.peek() == "," and self.tokens[self.position + 1] not in ("input", "output", "inout"):
                    self.take(",")
                    continue
                return
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if re.fullmatch(r"\d+", self.peek()) and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            raise Failure(f"{self.source}: parameters on instance of {cell} in {module.name} are not read")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise Failure(f"{self.source}: instance {name} of {cell} connects by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise Failure(f"no netlist {path}")
        say("netlist", f"reading {path}")
        modules.update(Parser(path.read_text(), path).modules())
    return modules


def read_cell_ports():
    """Pin directions of every kit cell, from the declarations in the cell models."""
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", CELL_MODELS[0].read_text(),
                             flags=re.MULTILINE | re.DOTALL):
        name, _, body = match.groups()
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, flags=re.MULTILINE):
            for pin in names.split(","):
                pins[pin.strip()] = direction
        cells[name] = pins
    if not cells:
        raise Failure(f"no cells read from {CELL_MODELS[0]}")
    return cells


def write_verilog_from_def(def_path, lefs, output, log_path, tag):
    """Write a netlist from a placed DEF with OpenROAD."""
    script = output.with_suffix(".tcl")
    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {def_path}", f"write_verilog {output}"]
    script.write_text("\n".join(lines) + "\n")
    command = ["openroad", "-exit", "-no_splash", "-threads", "4", str(script)]
    say(tag, "running " + " ".join(command))
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    except FileNotFoundError:
        raise Failure("openroad not found")
    if result.returncode != 0 or not output.is_file():
        raise Failure(f"openroad could not write {output}, see {log_path}")
    return output

