#!/usr/bin/env python3
# ============================================================================
# eco_nets.py : find nets of a flat netlist by their logic function
# ============================================================================
"""Simulate a flat gate-level netlist with random register states and find the
nets whose function equals a given expression of register states and ports,
or its complement. Used to choose the existing nets that a metal fix joins.
Random vectors only nominate nets: prove() then compares a net with the
expression over every value of the registers and ports that either reads
(a full truth table), since a rare case, such as a write to one register
address, can hide from random vectors.

    eco_nets.py NETLIST --lib LIB [--lib LIB ...] --target NAME=EXPR [...]

EXPR is Python over reg("instance prefix") and port("name"), with &, |, ~.
"""

import argparse
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ---------------------------------------------------------------- liberty
def read_functions(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bfunction\s*:\s*\"([^\"]+)\"", body, re.S):
                if "timing" in pin.group(2) and "direction : output" not in pin.group(2):
                    continue
                outputs[pin.group(1)] = pin.group(3)
            cells[name] = outputs
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|").replace("^", "^")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, "<function>", "eval")


# ---------------------------------------------------------------- netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    instances = []
    assigns = []
    ports = []
    for match in re.finditer(r"\b(input|output)\s+(\[[^\]]+\]\s*)?([^;]+);", text):
        for name in match.group(3).split(","):
            name = name.strip()
            if match.group(2):
                high, low = [int(x) for x in re.findall(r"\d+", match.group(2))]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append((match.group(1), f"{name}[{bit}]"))
            else:
                ports.append((match.group(1), name))
    for match in re.finditer(r"\bassign\s+(\S+)\s*=\s*([^;]+);", text):
        assigns.append((match.group(1).strip(), match.group(2).strip()))
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        instances.append((cell, name.lstrip("\\"), pins))
    return ports, assigns, instances


class Simulation:
    """Values of every net over WIDTH random vectors, and the register states."""

    def __init__(self, netlist, libs, biases=(), seed=1):
        self.functions = read_functions(libs)
        self.ports, self.assigns, self.instances = read_netlist(netlist)
        self.generator = random.Random(seed)
        self.biases = [(prefix, float(p)) for prefix, p in (item.rsplit("=", 1) for item in biases)]
        self.value = {}
        self.registers = {}
        self.run()

    def fresh(self, name=""):
        for prefix, probability in self.biases:
            if name.startswith(prefix):
                bits = 0
                for index in range(WIDTH):
                    if self.generator.random() < probability:
                        bits |= 1 << index
                return bits
        return self.generator.getrandbits(WIDTH)

    def run(self):
        value = self.value
        for direction, name in self.ports:
            if direction == "input":
                value[name] = self.fresh(name)
        value["1'b0"] = 0
        value["1'b1"] = MASK

        # Registers, latches, clock gates and macros start each vector at random.
        combinational = []
        self.sources = {}  # net: (kind, name, inverted) for register outputs, ports and free nets
        for direction, name in self.ports:
            if direction == "input":
                self.sources[name] = ("port", name, False)
        for cell, name, pins in self.instances:
            outputs = self.functions.get(cell)
            if re.match(r"(DFF|SDF|DHL|DLL|ICG|fakeram|TAP|FILL|DECAP)", cell) or outputs is None:
                state = self.fresh(name)
                self.registers[name] = state
                for pin, net in pins.items():
                    if pin == "QN":
                        value[net] = ~state & MASK
                        self.sources[net] = ("reg", name, True)
                    elif pin == "Q":
                        value[net] = state
                        self.sources[net] = ("reg", name, False)
                    elif pin == "GCLK" or pin.startswith("rd_out"):
                        value[net] = self.fresh()
                        self.sources[net] = ("free", net, False)
                continue
            combinational.append((cell, name, pins, {pin: compile_function(text) for pin, text in outputs.items()}))

        # A net that nothing drives is free.
        driven = set(value)
        for cell, name, pins, outputs in combinational:
            driven.update(pins[pin] for pin in outputs if pin in pins)
        driven.update(target for target, source in self.assigns)
        for cell, name, pins, outputs in combinational:
            for pin, net in pins.items():
                if pin not in outputs and net not in driven:
                    value[net] = self.fresh()
                    self.sources[net] = ("free", net, False)
                    driven.add(net)
        self.drivers = {pins[pin]: (cell, name, pins, outputs, pin)
                        for cell, name, pins, outputs in combinational for pin in outputs if pin in pins}
        self.assigned = dict(self.assigns)

        # Evaluate in passes until nothing is left.
        pending = combinational
        while pending:
            left = []
            for entry in pending:
                cell, name, pins, outputs = entry
                inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
                if any(net not in value for net in inputs.values()):
                    left.append(entry)
                    continue
                v = {pin: value[net] for pin, net in inputs.items()}
                for pin, code in outputs.items():
                    if pin in pins:
                        value[pins[pin]] = eval(code, {}, {"v": v}) & MASK
            for target, source in self.assigns:
                if source in value and target not in value:
                    value[target] = value[source]
            if len(left) == len(pending):
                raise SystemExit(f"eco_nets: {len(left)} cells could not be evaluated, first {left[0][1]}")
            pending = left
        self.classes = {}
        for net, bits in value.items():
            self.classes.setdefault(bits, []).append(net)

    def reg(self, prefix):
        hits = [name for name in self.registers if name == prefix or name.startswith(prefix + "$")]
        if len(hits) != 1:
            raise SystemExit(f"eco_nets: register '{prefix}' matches {hits[:4]}")
        return self.registers[hits[0]]

    def port(self, name):
        return self.value[name]

    def evaluate(self, expression):
        return eval(expression, {"reg": self.reg, "port": self.port}) & MASK

    def nets_equal(self, bits):
        """Nets equal to bits, and nets equal to its complement"""
        return sorted(self.classes.get(bits, [])), sorted(self.classes.get(~bits & MASK, []))

    def support(self, net):
        """The sources (register outputs, input ports, free nets) that a net's cone reads."""
        found, seen, stack = set(), set(), [net]
        while stack:
            one = stack.pop()
            if one in seen or one in ("1'b0", "1'b1"):
                continue
            seen.add(one)
            if one in self.sources:
                kind, name, _ = self.sources[one]
                found.add((kind, name))
            elif one in self.drivers:
                cell, name, pins, outputs, pin = self.drivers[one]
                stack.extend(n for p, n in pins.items() if p not in outputs)
            elif one in self.assigned:
                stack.append(self.assigned[one])
            else:
                raise SystemExit(f"eco_nets: net {one} has no driver and no value")
        return found

    def prove(self, net, expression, limit=24):
        """True if the net equals the expression for every value of the sources
        that either reads, False if some value tells them apart, and None
        (undecided, never taken as equal) if they read more than limit sources."""
        used = set()

        def record_reg(prefix):
            hits = [name for name in self.registers if name == prefix or name.startswith(prefix + "$")]
            if len(hits) != 1:
                raise SystemExit(f"eco_nets: register '{prefix}' matches {hits[:4]}")
            used.add(("reg", hits[0]))
            return 0

        def record_port(name):
            used.add(("port", name))
            return 0

        eval(expression, {"reg": record_reg, "port": record_port})
        variables = sorted(used | self.support(net))
        if len(variables) > limit:
            return None
        size = 1 << len(variables)
        mask = (1 << size) - 1
        table = {}
        for index, variable in enumerate(variables):
            run = 1 << index
            bits, length = ((1 << run) - 1) << run, 2 * run
            while length < size:
                bits |= bits << length
                length *= 2
            table[variable] = bits & mask

        memo = {"1'b0": 0, "1'b1": mask}

        def value_of(one):
            if one in memo:
                return memo[one]
            if one in self.sources:
                kind, name, inverted = self.sources[one]
                bits = table[(kind, name)]
                result = ~bits & mask if inverted else bits
            elif one in self.drivers:
                cell, name, pins, outputs, pin = self.drivers[one]
                v = {p: value_of(n) for p, n in pins.items() if p not in outputs}
                result = eval(outputs[pin], {}, {"v": v}) & mask
            else:
                result = value_of(self.assigned[one])
            memo[one] = result
            return result

        def by_table_reg(prefix):
            return table[("reg", [name for name in self.registers if name == prefix or name.startswith(prefix + "$")][0])]

        wanted = eval(expression, {"reg": by_table_reg, "port": lambda name: table[("port", name)]}) & mask
        return value_of(net) == wanted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--target", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bias", action="append", default=[],
                        help="PREFIX=P: registers and inputs whose name starts with PREFIX are 1 with probability P")
    options = parser.parse_args()

    simulation = Simulation(options.netlist, options.lib, options.bias, options.seed)
    for request in options.target:
        label, expression = request.split("=", 1)
        same, inverse = simulation.nets_equal(simulation.evaluate(expression))
        print(f"{label}: equal {same[:12]}{' ...' if len(same) > 12 else ''}; "
              f"complement {inverse[:12]}{' ...' if len(inverse) > 12 else ''}")


if __name__ == "__main__":
    main()
