#!/usr/bin/env python3
"""Nets of a routed netlist that carry the signals a functional change needs.

Both netlists (the routed one and the one synthesized from the changed RTL)
are simulated on the same random register and port values, with registers
matched by name. Every net of the changed netlist that lies in the fan-in of
the listed registers is printed with the routed nets that carry the same
function, or its complement, on every vector.

usage: eco_taps.py ROUTED.v CHANGED.v LIBERTY... --registers NAME... [--bias PATTERN BITS]...
"""

import argparse
import gzip
import random
import re
import sys

import numpy as np


def read_liberty(paths):
    """Output functions and sequential flags of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                char = text[position]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body))
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                chunk = body[pin_start:pin_start + 3000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin.group(1))
            cells[name] = {"sequential": sequential, "outputs": outputs, "inputs": inputs}
    return cells


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"pins['\1']", expression)
    expression = re.sub(r"\)\s*(pins|\(|~)", r") & \1", expression)
    expression = re.sub(r"(\])\s+(pins|\(|~)", r"\1 & \2", expression)
    return expression


def read_netlist(path):
    """Instances as (cell, name, {pin: net}), with assigns as buffers."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire", "inout"):
            continue
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, ports = match.groups()
        pins = {}
        for port in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", ports):
            pins[port.group(1)] = port.group(2).strip()
        instances.append((cell, name.lstrip("\\").strip(), pins))
    return instances, assigns


class Simulator:
    def __init__(self, path, cells, words):
        self.instances, self.assigns = read_netlist(path)
        self.cells = cells
        self.words = words
        self.values = {}
        self.drivers = {}
        self.registers = {}
        self.combinational = []
        for cell, name, pins in self.instances:
            info = cells.get(cell)
            if info is None:
                # Macros: every output is a free input
                for pin, net in pins.items():
                    self.drivers.setdefault(net, ("macro", name, pin))
                continue
            for pin in info["outputs"]:
                if pin in pins and pins[pin]:
                    self.drivers[pins[pin]] = (cell, name, pin)
            if not info["outputs"]:
                continue
            if info["sequential"] or any(function is None for function in info["outputs"].values()):
                self.registers[name] = (cell, pins)
            else:
                self.combinational.append((cell, name, pins))

    aliases = {}

    def register_key(self, name):
        key = re.sub(r"\$[A-Za-z0-9_]+$", "", name)
        return self.aliases.get(key, key)

    def run(self, register_values, port_values):
        values = {"1'b0": np.zeros(self.words, np.uint64), "1'b1": ~np.zeros(self.words, np.uint64)}
        for net, value in port_values.items():
            values[net] = value
        for name, (cell, pins) in self.registers.items():
            key = self.register_key(name)
            stored = register_values(key)
            for pin, function in self.cells[cell]["outputs"].items():
                if pin in pins and pins[pin]:
                    if pin == "QN":
                        values[pins[pin]] = ~stored
                    elif pin == "Q":
                        values[pins[pin]] = stored
                    else:
                        values[pins[pin]] = register_values(f"{key}/{pin}")
        # Levelized evaluation by repeated passes
        pending = list(self.combinational)
        for left, right in self.assigns:
            pending.append(("assign", left, {"A": right, "Y": left}))
        while pending:
            left_over = []
            for cell, name, pins in pending:
                if cell == "assign":
                    source = pins["A"]
                    if source in values:
                        values[pins["Y"]] = values[source]
                    elif source not in self.drivers and not source.startswith("1'b"):
                        values[source] = self.free(source)
                        values[pins["Y"]] = values[source]
                    else:
                        left_over.append((cell, name, pins))
                    continue
                info = self.cells[cell]
                inputs = {}
                ready = True
                for pin in info["inputs"]:
                    net = pins.get(pin)
                    if net is None or net == "":
                        inputs[pin] = np.zeros(self.words, np.uint64)
                        continue
                    if net not in values:
                        if net not in self.drivers:
                            values[net] = self.free(net)
                        else:
                            ready = False
                            break
                    inputs[pin] = values[net]
                if not ready:
                    left_over.append((cell, name, pins))
                    continue
                for pin, function in info["outputs"].items():
                    if function is None or pin not in pins or not pins[pin]:
                        continue
                    result = eval(to_python(function), {}, {"pins": inputs})
                    if not isinstance(result, np.ndarray):
                        result = np.full(self.words, np.uint64(0xFFFFFFFFFFFFFFFF) if int(result) else 0, np.uint64)
                    values[pins[pin]] = result
            if len(left_over) == len(pending):
                for cell, name, pins in left_over[:5]:
                    print(f"unresolved: {cell} {name}", file=sys.stderr)
                raise SystemExit("eco_taps: a combinational loop or an undriven input stops the simulation")
            pending = left_over
        for net, (cell, name, pin) in self.drivers.items():
            if cell == "macro" and net not in values:
                values[net] = self.free(net)
        self.values = values
        return values

    def free(self, net):
        key = ("net", net)
        if key not in free_values:
            free_values[key] = random_word(self.words)
        return free_values[key]

    def fanin(self, start_nets):
        """Combinational nets behind the given nets, up to registers and ports."""
        seen = set()
        stack = list(start_nets)
        gate_of = {}
        for cell, name, pins in self.combinational:
            for pin in self.cells[cell]["outputs"]:
                if pin in pins:
                    gate_of[pins[pin]] = (cell, name, pins)
        assign_of = {left: right for left, right in self.assigns}
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in gate_of:
                cell, name, pins = gate_of[net]
                for pin in self.cells[cell]["inputs"]:
                    if pins.get(pin):
                        stack.append(pins[pin])
            elif net in assign_of:
                stack.append(assign_of[net])
        return seen, gate_of


free_values = {}


def random_word(words):
    return np.frombuffer(random.getrandbits(64 * words).to_bytes(8 * words, "little"), dtype=np.uint64).copy()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--bias", nargs=3, action="append", default=[],
                        metavar=("PREFIX", "WIDTH", "FIELD"),
                        help="registers PREFIX[0..WIDTH-1] hold fields of FIELD bits, each a number of random length or a run of ones at a random place")
    parser.add_argument("--often", nargs=4, action="append", default=[],
                        metavar=("PREFIX", "WIDTH", "VALUE", "PERCENT"),
                        help="registers PREFIX[0..WIDTH-1] hold VALUE in PERCENT of the vectors, else a random value")
    parser.add_argument("--alias", nargs=2, action="append", default=[], metavar=("ROUTED", "CHANGED"),
                        help="a register of the routed netlist that stands for one of the changed netlist")
    parser.add_argument("--changes", help="a change list whose register lines name the cells that hold registers")
    parser.add_argument("--compare", action="store_true",
                        help="compare the listed registers' next states in both netlists, and fail on a difference")
    parser.add_argument("--words", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    words = arguments.words

    cells = read_liberty(arguments.liberty)
    Simulator.aliases = {routed: changed for routed, changed in arguments.alias}
    if arguments.changes:
        with open(arguments.changes) as handle:
            for line in handle:
                tokens = line.split("#", 1)[0].split()
                if tokens and tokens[0] == "register":
                    Simulator.aliases[tokens[2]] = tokens[1]
                    if tokens[1] not in arguments.registers:
                        arguments.registers.append(tokens[1])
    routed = Simulator(arguments.routed, cells, words)
    changed = Simulator(arguments.changed, cells, words)

    # Biased registers: per vector, a value of random length, so that
    # compares and clamps see both outcomes
    biased = {}
    for prefix, width, field in arguments.bias:
        width = int(width)
        field = int(field)
        bits = np.zeros((width, words), np.uint64)
        for word in range(words):
            for lane in range(64):
                for low in range(0, width, field):
                    if random.random() < 0.5:
                        length = random.randint(0, field)
                        value = random.getrandbits(length) if length else 0
                    else:
                        # a run of ones, as a value just under or over a
                        # power of two after a shift
                        start = random.randint(0, 31)
                        run = random.randint(6, 8)
                        value = ((1 << run) - 1) << start | random.getrandbits(start) if start else (1 << run) - 1
                        value = (value + random.randint(0, 1)) & ((1 << field) - 1)
                    for bit in range(field):
                        if (value >> bit) & 1:
                            bits[low + bit, word] |= np.uint64(1 << lane)
        for bit in range(width):
            biased[f"{prefix}[{bit}]"] = bits[bit]

    for prefix, width, value, percent in arguments.often:
        width = int(width)
        value = int(value, 0)
        bits = np.zeros((width, words), np.uint64)
        for word in range(words):
            for lane in range(64):
                number = value if random.random() * 100 < float(percent) else random.getrandbits(width)
                for bit in range(width):
                    if (number >> bit) & 1:
                        bits[bit, word] |= np.uint64(1 << lane)
        for bit in range(width):
            biased[f"{prefix}[{bit}]"] = bits[bit]

    stored = {}

    def register_values(key):
        if key in biased:
            return biased[key]
        if key not in stored:
            stored[key] = random_word(words)
        return stored[key]

    ports = {}
    for simulator in (routed, changed):
        for cell, name, pins in simulator.instances:
            pass
    routed_values = routed.run(register_values, ports)
    changed_values = changed.run(register_values, ports)

    if arguments.compare:
        failed = 0
        for name in arguments.registers:
            d_nets = []
            for simulator, values in ((changed, changed_values), (routed, routed_values)):
                found = [pins.get("D") for register, (cell, pins) in simulator.registers.items()
                         if simulator.register_key(register) == name]
                if len(found) != 1:
                    raise SystemExit(f"eco_taps: {len(found)} registers {name} in one netlist")
                d_nets.append(values[found[0]])
            same = np.array_equal(d_nets[0], d_nets[1])
            ones = int(sum(bin(int(word)).count("1") for word in d_nets[0]))
            print(f"{name}: next state {'equal' if same else 'DIFFERS'} on {64 * words} vectors ({ones} ones)")
            failed += not same
        raise SystemExit(1 if failed else 0)

    # Signatures of the routed nets
    table = {}
    for net, value in routed_values.items():
        table.setdefault(value.tobytes(), []).append(net)

    missing = [name for name in arguments.registers if not any(
        re.sub(r"\$[A-Za-z0-9_]+$", "", register) == name for register in changed.registers)]
    if missing:
        raise SystemExit(f"eco_taps: no register {' '.join(missing)} in {arguments.changed}")
    starts = []
    for register, (cell, pins) in changed.registers.items():
        if re.sub(r"\$[A-Za-z0-9_]+$", "", register) in arguments.registers:
            starts.append(pins["D"])
    cone, gate_of = changed.fanin(starts)
    print(f"# {len(cone)} nets in the fan-in of {' '.join(arguments.registers)}")
    for net in sorted(cone):
        value = changed_values.get(net)
        if value is None:
            continue
        same = table.get(value.tobytes(), [])
        inverse = table.get((~value).tobytes(), [])
        gate = gate_of.get(net)
        described = f"{gate[0]} {gate[1]}" if gate else "input"
        ones = int(sum(bin(int(word)).count("1") for word in value))
        print(f"{net}\t{described}\tones {ones}/{64 * words}\tsame {' '.join(same[:6]) or '-'}\tinverted {' '.join(inverse[:6]) or '-'}")


if __name__ == "__main__":
    main()
