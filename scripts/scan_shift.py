#!/usr/bin/env python3
# Scan chain shift check

import argparse
import os
import random
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_netlist import (Failure, cell_models, read_cell_ports, read_netlists, run_simulator, say,
                         sram_models, write_verilog_from_def)

TAG = "scan shift"
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")
LATCH = re.compile(r"^sg13g2_dl[lh]\w*$")
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
DEFAULT_LEFS = [PLATFORM_LEF / "sg13g2_tech.lef", PLATFORM_LEF / "sg13g2_stdcell.lef",
                SRAM_LEF / "RM_IHPSG13_2P_1024x32_c2_bm_bist.lef",
                SRAM_LEF / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]


class Chain:
    def __init__(self, end, flops, parity, segments, latches, clocks, faults, groups):
        self.end = end
        self.flops = flops
        self.parity = parity
        self.segments = segments
        self.latches = latches
        self.clocks = clocks
        self.faults = faults
        self.groups = groups


class Tracer:
    """Follows each chain from its scan input through buffers, latches, scan flops and blocks."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.views = {}
        self.chains = {}

    def is_scan_flop(self, instance):
        # Judge by the cell's own pins, so that a flop with open pins still counts
        pins = self.cells.get(instance.cell, instance.pins)
        return "SCD" in pins and "SCE" in pins and instance.cell not in self.modules

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        loads = {}
        outputs = {}
        drivers = {}
        for instance in module.instances:
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                for pin, nets in instance.pins.items():
                    if child.directions.get(pin) != "input":
                        continue
                    for index, net in zip(reversed(range(len(nets))), nets):
                        loads.setdefault(find(net), []).append((instance, pin, index))
                continue
            directions = self.cells.get(instance.cell, {})
            for pin, nets in instance.pins.items():
                if directions.get(pin) == "input" and nets:
                    loads.setdefault(find(nets[0]), []).append((instance, pin, None))
                elif directions.get(pin) == "output" and nets:
                    drivers[find(nets[0])] = (instance, pin)
        for bit in module.port_bits("output"):
            if bit.startswith("scan_out["):
                outputs[find(bit)] = bit
        view = (find, loads, outputs, drivers, set(module.port_bits("input")))
        self.views[name] = view
        return view

    def clock_root(self, module_name, net):
        """The input port that a clock net comes from, through buffers, inverters and clock gates."""
        find, _, _, drivers, inputs = self.view(module_name)
        for _ in range(64):
            net = find(net)
            if net in inputs:
                return net
            if net not in drivers:
                return None
            instance, _ = drivers[net]
            pin = "CLK" if "GCLK" in instance.pins else "A" if BUFFER.match(instance.cell) else None
            if pin is None or not instance.pins.get(pin):
                return None
            net = instance.pins[pin][0]
        return None

    def clock_of(self, module_name, instance):
        for pin in ("CLK", "GATE_N", "GATE"):
            if instance.pins.get(pin):
                return self.clock_root(module_name, instance.pins[pin][0])
        return None

    def endpoints(self, module_name, net, what):
        """The chain elements that a net reaches through buffers, inverters and lockup latches."""
        find, loads, outputs, _, _ = self.view(module_name)
        found = []
        queue = deque([(find(net), 0, [])])
        seen = set()
        while queue:
            net, parity, latches = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("out", outputs[net], parity, latches))
            for instance, pin, index in loads.get(net, []):
                if instance.cell in self.modules:
                    if pin == "scan_in":
                        found.append(("block", (instance, index), parity, latches))
                elif pin == "SCD" and self.is_scan_flop(instance):
                    found.append(("flop", instance, parity, latches))
                elif BUFFER.match(instance.cell) and pin == "A":
                    out_pin = "Y" if "_inv_" in instance.cell else "X"
                    if instance.pins.get(out_pin):
                        queue.append((find(instance.pins[out_pin][0]), parity ^ (out_pin == "Y"), latches))
                elif LATCH.match(instance.cell) and pin == "D" and instance.pins.get("Q"):
                    queue.append((find(instance.pins["Q"][0]), parity, latches + [instance.name]))
        if not found:
            raise Failure(f"{module_name}: chain broken after {what}, its data reach no scan flop or scan output")
        if len(found) > 1:
            names = ", ".join(describe(item) for item in found[:4])
            raise Failure(f"{module_name}: chain forks after {what}, to {names}")
        return found[0]

    def trace(self, module_name, chain):
        key = (module_name, chain)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        start = f"scan_in[{chain}]"
        if start not in module.port_bits("input"):
            raise Failure(f"{module_name} has no port {start}")
        net, what = start, start
        flops, segments, latches, parity = [], [], [], 0
        clocks, faults, groups = [], [], []
        visited = set()
        last_clock = None

        # Note each change of clock along the chain, which needs a lockup latch before it
        def clocked(name, first, last, between):
            nonlocal last_clock
            if first is None:
                faults.append(f"{module_name}: clock of {name} not traced to a port")
            elif last_clock is not None and first != last_clock and not between:
                faults.append(f"{module_name}: chain {chain} changes from {last_clock} to {first} "
                              f"at {name} with no lockup latch")
            if not clocks or clocks[-1] != first:
                clocks.append(first)
            if last is not None and last != first:
                clocks.append(last)
            last_clock = last

        while True:
            kind, item, step_parity, step_latches = self.endpoints(module_name, net, what)
            parity ^= step_parity
            latches += step_latches
            if kind == "out":
                end = int(re.fullmatch(r"scan_out\[(\d+)\]", item).group(1))
                break
            if kind == "flop":
                if item.name in visited:
                    raise Failure(f"{module_name}: chain {chain} loops back to {item.name}")
                visited.add(item.name)
                flops.append(item.name)
                if not groups or groups[-1][0] != "own":
                    groups.append(["own", 0])
                groups[-1][1] += 1
                clock = self.clock_of(module_name, item)
                clocked(item.name, clock, clock, step_latches)
                if item.pins.get("Q"):
                    net = item.pins["Q"][0]
                elif item.pins.get("Q_N"):
                    net = item.pins["Q_N"][0]
                    parity ^= 1
                else:
                    raise Failure(f"{module_name}: scan flop {item.name} drives nothing")
                what = item.name
                continue
            instance, index = item
            inner = self.trace(instance.cell, index)
            faults += [f"{instance.name}: {fault}" for fault in inner.faults]
            ends = []
            for port in (inner.clocks[0], inner.clocks[-1]) if inner.clocks else (None, None):
                nets = instance.pins.get(port, []) if port else []
                ends.append(self.clock_root(module_name, nets[0]) if len(nets) == 1 else None)
            clocked(f"{instance.name}/scan_in[{index}]", ends[0], ends[1], step_latches)
            segments.append((instance.name, index, len(inner.flops)))
            groups.append([f"{instance.name}", len(inner.flops)])
            flops += [f"{instance.name}/{name}" for name in inner.flops]
            latches += [f"{instance.name}/{name}" for name in inner.latches]
            parity ^= inner.parity
            outputs = instance.pins.get("scan_out", [])
            if not outputs:
                raise Failure(f"{module_name}: scan_out of {instance.name} is not connected")
            net = outputs[len(outputs) - 1 - inner.end]
            what = f"{instance.name}/scan_out[{inner.end}]"
        result = Chain(end, flops, parity, segments, latches, clocks, faults, groups)
        self.chains[key] = result
        return result

    def scan_flops(self, module_name, prefix=""):
        found, plain = [], []
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                inner, inner_plain = self.scan_flops(instance.cell, f"{prefix}{instance.name}/")
                found += inner
                plain += inner_plain
            elif self.is_scan_flop(instance):
                found.append(prefix + instance.name)
            elif "D" in instance.pins and "CLK" in instance.pins:
                plain.append(prefix + instance.name)
        return found, plain


def describe(item):
    kind, thing = item[0], item[1]
    if kind == "out":
        return thing
    if kind == "flop":
        return f"flop {thing.name}"
    return f"{thing[0].name}/scan_in[{thing[1]}]"


def check_structure(tracer, top, chains, segment_order, spare_prefix=None):
    """Trace every chain; returns the chains found and the list of faults."""
    faults = []
    found = {}
    for chain in range(chains):
        try:
            path = tracer.trace(top, chain)
        except Failure as error:
            faults.append(f"chain {chain}: {error}")
            say(TAG, f"chain {chain}: structure FAILED: {error}")
            continue
        found[chain] = path
        blocks = " -> ".join(f"{name}:{count}" for name, count in path.groups)
        say(TAG, f"chain {chain}: scan_in[{chain}] to scan_out[{path.end}], {len(path.flops)} flops, "
                 f"{len(path.latches)} lockup latches, {'inverting' if path.parity else 'non-inverting'}, "
                 f"clocks {' -> '.join(str(clock) for clock in path.clocks)}"
                 + f", through {blocks}")
        for fault in path.faults:
            faults.append(f"chain {chain}: {fault}")
            say(TAG, f"chain {chain}: structure FAILED: {fault}")
        if path.end != chain:
            faults.append(f"chain {chain}: ends at scan_out[{path.end}]")
        for name, index, _ in path.segments:
            if index != chain:
                faults.append(f"chain {chain}: enters {name} on its chain {index}")
        names = [name for name, _ in path.groups]
        if segment_order is not None and names != segment_order:
            faults.append(f"chain {chain}: runs through {', '.join(names)}, "
                          f"not {', '.join(segment_order)}")

    flops, plain = tracer.scan_flops(top)
    on_chains = {}
    for chain, path in found.items():
        for name in path.flops:
            on_chains.setdefault(name, []).append(chain)

    # Leave out the spare flops, by name
    if spare_prefix:
        spares = [name for name in flops if name not in on_chains
                  and name.rsplit("/", 1)[-1].lstrip("\\").startswith(spare_prefix)]
        chained = [name for name in on_chains if name.rsplit("/", 1)[-1].lstrip("\\").startswith(spare_prefix)]
        say(TAG, f"{len(spares)} spare scan flops named {spare_prefix}* left out, because spares are on no chain"
                 + (f"; {len(chained)} such flops are chained and count, e.g. {chained[0]}" if chained else ""))
        flops = [name for name in flops if name not in set(spares)]
    missing = [name for name in flops if name not in on_chains]
    twice = [name for name, where in on_chains.items() if len(where) > 1]
    say(TAG, f"{len(flops)} scan flops in the netlist, {sum(len(p.flops) for p in found.values())} on "
             f"{len(found)} traced chains, {len(plain)} flops without scan")
    if found and len(found) == chains and missing:
        faults.append(f"{len(missing)} scan flops on no chain, e.g. {', '.join(missing[:3])}")
    if twice:
        faults.append(f"{len(twice)} scan flops on more than one chain, e.g. {', '.join(twice[:3])}")
    return found, flops, faults


def make_patterns(chains, bound):
    """One sequence a chain: zeros to flush, a marker, alternating, walking and random bits, then zeros."""
    lead = bound + 16
    sequences = []
    for chain in range(chains):
        generator = random.Random(1000 + chain)
        body = "0" * 7 + "01" * 32 + "0011" * 16
        body += "".join("0" * i + "1" + "0" * (15 - i) for i in range(16))
        body += "".join("1" * i + "0" + "1" * (15 - i) for i in range(16))
        body += "".join(generator.choice("01") for _ in range(bound + 64))
        sequences.append("0" * lead + "1" + body + "0" * (bound + 16))
    return lead, sequences


def compare(outputs, sequence, lead, parity):
    """Measure a chain's length from the marker and count the bits that come out changed."""
    marker = "0" if parity else "1"
    try:
        first = outputs.index(marker, lead)
    except ValueError:
        return None, None
    length = first - lead
    wrong = []
    for n in range(length, len(outputs)):
        expected = sequence[n - length] if n - length < len(sequence) else "0"
        if parity:
            expected = "1" if expected == "0" else "0"
        if outputs[n] != expected:
            wrong.append(n)
    return length, wrong


def summary_of(outputs):
    counts = {value: outputs.count(value) for value in "01xz"}
    return ", ".join(f"{count} {value}" for value, count in counts.items() if count)


def bench(work, top_module, chains, late):
    template = (Path(__file__).resolve().parent / "scan_shift_tb.sv").read_text()
    lines = []
    delays = []
    for port, delay in late.items():
        if top_module.directions.get(port) != "input":
            raise Failure(f"{top_module.name} has no clock input {port}")
        delays.append(f"  wire {port}_late;\n  assign #({delay}) {port}_late = shift_clock;\n")
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        if port in ("scan_in", "scan_out"):
            lines.append(f"    .{port}({port})")
        elif direction != "input":
            lines.append(f"    .{port}()")
        elif port in ("scan_en", "scan_mode"):
            lines.append(f"    .{port}(1'b1)")
        elif port in late:
            lines.append(f"    .{port}({port}_late)")
        elif port.startswith("clk"):
            lines.append(f"    .{port}(shift_clock)")
        elif port.startswith("rst"):
            lines.append(f"    .{port}(1'b1)")
        else:
            lines.append(f"    .{port}('0)")
    text = template.replace("@CHAINS@", str(chains)).replace("@TOP@", top_module.name)
    text = text.replace("@CONNECTIONS@", ",\n".join(lines)).replace("@LATE_CLOCKS@\n", "".join(delays))
    path = work / "scan_shift_tb.sv"
    path.write_text(text)
    return path


def simulate(args, work, modules, top, netlists, chains, bound, late):
    lead, sequences = make_patterns(chains, bound)
    patterns = work / "patterns.txt"
    with open(patterns, "w") as handle:
        for n in range(len(sequences[0])):
            handle.write("".join(sequences[k][n] for k in reversed(range(chains))) + "\n")
    say(TAG, f"{len(sequences[0])} shift cycles, chains flushed for {lead}")

    masters = {instance.cell for module in modules.values() for instance in module.instances
               if instance.cell.startswith("RM_IHPSG13")}
    files = [*netlists, *cell_models(work), *sram_models(masters), bench(work, modules[top], chains, late)]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    results = work / "results.txt"
    if results.exists():
        results.unlink()
    code = run_simulator(args.simulator, "scan_shift_tb", file_list,
                         [f"+patterns={patterns}", f"+results={results}"], work / "simulation.log", TAG,
                         args.timeout, echo="scan shift bench: ")
    log = (work / "simulation.log").read_text(errors="replace")
    if code != 0 or "scan shift bench: done" not in log:
        raise Failure(f"simulation did not finish (exit {code}), see {work / 'simulation.log'}")
    records = results.read_text().split()
    if len(records) != len(sequences[0]) + 1 or any(len(r) != chains for r in records):
        raise Failure(f"{results} holds {len(records)} records, {len(sequences[0]) + 1} expected")
    outputs = ["".join(r[chains - 1 - k] for r in records).lower() for k in range(chains)]
    return lead, sequences, outputs


def check_shift(found, lead, sequences, outputs, chains):
    faults = []
    lengths = {}
    for chain in range(chains):
        path = found.get(chain)
        after_flush = outputs[chain][lead:]
        if len(set(after_flush)) == 1:
            faults.append(f"chain {chain}: scan_out[{chain}] stuck at {after_flush[0]} after the flush")
            say(TAG, f"chain {chain}: shift FAILED, scan_out[{chain}] stuck at {after_flush[0]}")
            continue
        parities = [path.parity] if path else [0, 1]
        result = None
        for parity in parities:
            length, wrong = compare(outputs[chain], sequences[chain], lead, parity)
            if length is not None and (result is None or len(wrong) < len(result[1])):
                result = (length, wrong, parity)
        if result is None:
            faults.append(f"chain {chain}: the marker never reached scan_out[{chain}] "
                          f"({summary_of(after_flush)} after the flush)")
            say(TAG, f"chain {chain}: shift FAILED, nothing came through: {summary_of(after_flush)}")
            continue
        length, wrong, parity = result
        lengths[chain] = length
        expected = len(path.flops) if path else None
        note = f"{length} cycles" + (f" for {expected} flops" if expected is not None else "")
        if wrong:
            other = [k for k in range(chains) if k != chain
                     and compare(outputs[chain], sequences[k], lead, parity)[1] == []]
            where = f", the data of chain {other[0]}" if other else ""
            faults.append(f"chain {chain}: {len(wrong)} of {len(outputs[chain]) - length} bits changed "
                          f"at scan_out[{chain}]{where}, first at cycle {wrong[0]}")
            say(TAG, f"chain {chain}: shift FAILED, {note}, {len(wrong)} bits changed{where}")
        elif expected is not None and length != expected:
            faults.append(f"chain {chain}: {length} shift cycles but {expected} flops on the chain")
            say(TAG, f"chain {chain}: shift FAILED, {note}")
        else:
            say(TAG, f"chain {chain}: shift ok, {note}, {len(outputs[chain]) - length} bits unchanged")
    return lengths, faults


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", action="append", default=[], help="netlist file, repeatable")
    parser.add_argument("--def", dest="def_file", help="placed DEF to write the netlist from")
    parser.add_argument("--lef", action="append", default=[], help="more LEF for --def, repeatable")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--segment-order",
                        help="block instances each chain must pass, in order, comma-separated, "
                             "with own for the level's own flops")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", default=os.environ.get("GATE_SIM"),
                        help="simulator command with {top} and {files}, default $GATE_SIM")
    parser.add_argument("--late", action="append", default=[], metavar="CLOCK=NS",
                        help="clock input that lags the shift clock, to exercise the lockup latches")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--on-chain", action="append", default=[], metavar="FLOP",
                        help="register that must be on a chain, at this level or in every block")
    parser.add_argument("--spare-prefix",
                        help="leave out the scan flops on no chain whose instance name begins with this")
    parser.add_argument("--chains-out", help="file to write each chain's flops to, in shift order")
    parser.add_argument("--same-chains", help="such a file of an earlier layout, whose chains must be the same")
    args = parser.parse_args()
    late = {}
    for item in args.late:
        port, _, delay = item.partition("=")
        if not re.fullmatch(r"\d+(\.\d+)?", delay) or float(delay) >= 20:
            parser.error(f"--late {item}: give a delay under 20 ns")
        late[port] = delay

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        netlists = [Path(n).resolve() for n in args.netlist]
        if args.def_file:
            lefs = DEFAULT_LEFS + [Path(lef) for lef in args.lef]
            missing = [lef for lef in lefs if not lef.is_file()]
            if missing:
                raise Failure(f"no LEF {missing[0]}")
            netlists.insert(0, write_verilog_from_def(Path(args.def_file).resolve(), lefs,
                                                      work / f"{args.top}_scan.v", work / "write_netlist.log", TAG))
        if not netlists:
            raise Failure("give --netlist or --def")
        modules = read_netlists(netlists)
        if args.top not in modules:
            raise Failure(f"no module {args.top} in the netlists")
        tracer = Tracer(modules, read_cell_ports())
        order = args.segment_order.split(",") if args.segment_order else None
        found, flops, faults = check_structure(tracer, args.top, args.chains, order, args.spare_prefix)
        if not flops:
            raise Failure("the netlist holds no scan flop")

        # Find the flops that must be chained, by register name with or without the cell's suffix
        for wanted in args.on_chain:
            places = [(chain, position + 1, name) for chain, path in sorted(found.items())
                      for position, name in enumerate(path.flops)
                      if name.rsplit("/", 1)[-1].lstrip("\\").split("$")[0] == wanted.split("$")[0]]
            for chain, position, name in places:
                say(TAG, f"{name} is flop {position} of {len(found[chain].flops)} on chain {chain}")
            if not places:
                faults.append(f"{wanted} is on no chain")
        # Write the chains, and compare them with an earlier layout's, flop by flop
        listing = "".join(f"{chain} {position} {name}\n" for chain, path in sorted(found.items())
                          for position, name in enumerate(path.flops))
        if args.chains_out:
            Path(args.chains_out).write_text(listing)
            say(TAG, f"chains written to {args.chains_out}")
        if args.same_chains:
            earlier = Path(args.same_chains).read_text().splitlines()
            now = listing.splitlines()
            if earlier == now:
                say(TAG, f"the same {len(found)} chains, flops and order as {args.same_chains}")
            else:
                first = next((index for index, (a, b) in enumerate(zip(earlier, now)) if a != b),
                             min(len(earlier), len(now)))
                faults.append(f"chains differ from {args.same_chains} at line {first + 1}: "
                              f"'{earlier[first] if first < len(earlier) else 'end'}' before, "
                              f"'{now[first] if first < len(now) else 'end'}' now")
        bound = max([len(path.flops) for path in found.values()] + [0])
        if len(found) < args.chains:
            bound = len(flops)
        lead, sequences, outputs = simulate(args, work, modules, args.top, netlists, args.chains, bound, late)
        lengths, shift_faults = check_shift(found, lead, sequences, outputs, args.chains)
        faults += shift_faults
        measured = sum(lengths.values())
        say(TAG, f"{measured} flops shifted through {len(lengths)} chains, {len(flops)} scan flops in the netlist")
        if len(lengths) == args.chains and measured != len(flops):
            faults.append(f"the chains hold {measured} flops, the netlist {len(flops)}")
    except Failure as error:
        say(TAG, f"FAILED: {error}")
        return 1

    for fault in faults:
        say(TAG, f"fault: {fault}")
    if faults:
        say(TAG, f"FAILED, {len(faults)} faults")
        return 1
    say(TAG, f"passed, {args.chains} chains, lengths {', '.join(str(lengths[k]) for k in range(args.chains))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
