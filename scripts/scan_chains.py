#!/usr/bin/env python3
"""Scan chains of a gate-level netlist"""

import argparse
import json
import os
import re
import sys

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
AND_GATE = re.compile(r"^AND2x")
TIE_LOW = re.compile(r"^TIELO")
CONSTANT = re.compile(r"^\d*'[bB][01xXzZ]$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[{},]")
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*?)\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


class ChainError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.vectors = {}
        self.directions = {}
        self.port_bits = {}
        self.aliases = {}
        self.instances = []
        self.drivers = {}

    def bits(self, expression):
        bits = []
        for token in TOKEN.findall(expression):
            if token in "{},":
                continue
            if token.startswith("\\"):
                bits.append(token[1:])
            elif "'" in token:
                bits.extend(constant_bits(token))
            else:
                token = re.sub(r"\s+", "", token)
                if token in self.vectors:
                    msb, lsb = self.vectors[token]
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{token}[{index}]" for index in range(msb, lsb + step, step))
                else:
                    bits.append(token)
        return bits

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10}[base])
        digits = format(number, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_netlist(path, modules):
    with open(path) as handle:
        text = strip_comments(handle.read())
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        port_order = [name.strip().lstrip("\\") for name in match.group(2).split(",") if name.strip()]
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in [name.strip().lstrip("\\") for name in names.split(",") if name.strip()]:
                    if msb is not None:
                        module.vectors[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.directions[name] = kind
                continue
            if re.match(r"assign\b", statement):
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(module.bits(left), module.bits(right)):
                    module.aliases[target] = source
                continue
            head = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not head:
                raise ChainError(f"{path}: cannot read statement: {statement[:80]}")
            connections = {pin: module.bits(expression) for pin, expression in PIN.findall(head.group(3))}
            module.instances.append(Instance(head.group(1), head.group(2).lstrip("\\"), connections))
        for name in port_order:
            if name in module.vectors:
                msb, lsb = module.vectors[name]
                step = -1 if msb >= lsb else 1
                module.port_bits[name] = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                module.port_bits[name] = [name]
        modules[module.name] = module


def parse_outputs(path, outputs):
    with open(path) as handle:
        text = strip_comments(handle.read())
    keywords = {"input", "output", "inout", "wire", "reg", "logic"}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        pins = outputs.setdefault(match.group(1), set())
        for names in re.findall(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]+\]\s*)?([\w\s,]+)", match.group(2)):
            pins.update(name for name in re.split(r"[\s,]+", names) if name and name not in keywords)


class Design:
    def __init__(self, modules, outputs, top):
        self.modules = modules
        self.outputs = outputs
        self.top = modules[top]
        for module in modules.values():
            self.connect(module)
        self.sources = {}

    def connect(self, module):
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            for pin, bits in instance.connections.items():
                if child is not None:
                    names = child.port_bits.get(pin)
                    if names is None or len(names) != len(bits):
                        raise ChainError(f"{instance.name}: pin {pin} does not match module {child.name}")
                    output = child.directions.get(pin) == "output"
                else:
                    if instance.cell not in self.outputs:
                        raise ChainError(f"{instance.name}: no model for cell {instance.cell}")
                    names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                    output = pin in self.outputs[instance.cell]
                for name, bit in zip(names, bits):
                    instance.pins[name] = bit
                    if output:
                        module.drivers[bit] = (instance, name)

    # Follow a net back through buffers, inverters, clock gates and hierarchy to a top port
    def source(self, path, net):
        key = (tuple(instance.name for _, instance in path[1:]), net)
        if key in self.sources:
            return self.sources[key]
        path = list(path)
        inversions = 0
        while True:
            module = path[-1][0]
            net = module.resolve(net)
            if module.directions.get(net.split("[")[0]) == "input" and net not in module.drivers:
                if len(path) == 1:
                    result = (net, inversions)
                    break
                _, instance = path.pop()
                net = instance.pins[net]
                continue
            driver = module.drivers.get(net)
            if driver is None:
                result = (None, inversions)
                break
            instance, pin = driver
            if instance.cell in self.modules:
                path.append((self.modules[instance.cell], instance))
                net = pin
            elif BUFFER.match(instance.cell):
                net = instance.pins["A"]
            elif INVERTER.match(instance.cell):
                inversions += 1
                net = instance.pins["A"]
            elif CLOCK_GATE.match(instance.cell):
                net = instance.pins["CLK"]
            else:
                result = (None, inversions)
                break
        self.sources[key] = result
        return result

    def trace(self, index):
        path = [(self.top, None)]
        net = f"scan_out[{index}]"
        flops = []
        clocks = set()
        inversions = 0
        seen = set()
        while True:
            module = path[-1][0]
            net = module.resolve(net)
            key = (tuple(instance.name for _, instance in path[1:]), net)
            if key in seen:
                raise ChainError(f"loop at {net}")
            seen.add(key)
            if CONSTANT.match(net):
                raise ChainError(f"tied to {net} after {len(flops)} flops from the output")
            if module.directions.get(net.split("[")[0]) == "input" and net not in module.drivers:
                if len(path) > 1:
                    _, instance = path.pop()
                    net = instance.pins[net]
                    continue
                start = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if not start:
                    raise ChainError(f"reaches input {net} after {len(flops)} flops from the output")
                if int(start.group(1)) != index:
                    raise ChainError(f"starts at {net}")
                break
            driver = module.drivers.get(net)
            if driver is None:
                raise ChainError(f"net {net} has no driver, {len(flops)} flops from the output")
            instance, pin = driver
            hierarchy = ".".join(instance.name for _, instance in path[1:])
            if instance.cell in self.modules:
                path.append((self.modules[instance.cell], instance))
                net = pin
            elif SCAN_FLOP.match(instance.cell):
                flops.append(f"{hierarchy}.{instance.name}" if hierarchy else instance.name)
                inversions += 1
                clock, clock_inversions = self.source(path, instance.pins["CLK"])
                clocks.add(clock if clock_inversions % 2 == 0 else f"inverted {clock}")
                net = instance.pins["SI"]
            elif BUFFER.match(instance.cell):
                net = instance.pins["A"]
            elif INVERTER.match(instance.cell):
                inversions += 1
                net = instance.pins["A"]
            elif AND_GATE.match(instance.cell):
                data = [pin for pin in ("A", "B") if self.source(path, instance.pins[pin]) != ("scan_en", 0)]
                if len(data) != 1:
                    raise ChainError(f"{instance.name} is not gated by scan_en alone")
                net = instance.pins[data[0]]
            else:
                raise ChainError(f"{instance.cell} {instance.name} on the path, {len(flops)} flops from the output")
        flops.reverse()
        return flops, inversions, clocks

    def scan_flops(self, module, prefix=""):
        """Every scan flop below a module as (hierarchical name, module, instance)."""
        found = []
        for instance in module.instances:
            name = f"{prefix}{instance.name}"
            if instance.cell in self.modules:
                found.extend(self.scan_flops(self.modules[instance.cell], f"{name}."))
            elif SCAN_FLOP.match(instance.cell):
                found.append((name, module, instance))
        return found

    def tied_low(self, module, net):
        """True when a net inside one module is driven by a tie-low cell."""
        driver = module.drivers.get(module.resolve(net))
        return driver is not None and bool(TIE_LOW.match(driver[0].cell))


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain from scan_out back to scan_in")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--spares", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow",
                                                         "common", "spares.json"),
                        help="spare cell plan, for the name prefix of the spare flops")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # Read the netlists, the models and the spare cell prefix
    modules = {}
    outputs = {}
    try:
        with open(arguments.spares) as handle:
            spare_prefix = json.load(handle)["prefix"]
        for path in arguments.netlists:
            parse_netlist(path, modules)
        for path in arguments.models:
            parse_outputs(path, outputs)
        if arguments.top not in modules:
            raise ChainError(f"module {arguments.top} is not in the netlists")
        design = Design(modules, outputs, arguments.top)
    except (ChainError, OSError, ValueError, KeyError) as error:
        print(f"scan chains: cannot read the design: {error}")
        return 2

    chains = len(design.top.port_bits.get("scan_out", []))
    if chains == 0 or len(design.top.port_bits.get("scan_in", [])) != chains:
        print(f"scan chains: {arguments.top} has {chains} scan_out and {len(design.top.port_bits.get('scan_in', []))} scan_in ports")
        return 1

    # Trace each chain and write its length, inversions and clock
    failed = 0
    chained = set()
    clock_index = {"core_clk": 0, "reg_clk": 1}
    with open(arguments.table, "w") as table:
        for index in range(chains):
            try:
                flops, inversions, clocks = design.trace(index)
                if not flops:
                    raise ChainError("holds no flop")
                if len(clocks) != 1 or next(iter(clocks)) not in clock_index:
                    raise ChainError(f"clocked by {', '.join(sorted(str(clock) for clock in clocks))}")
                clock = next(iter(clocks))
                overlap = chained.intersection(flops)
                if overlap:
                    raise ChainError(f"shares {len(overlap)} flops with another chain")
                chained.update(flops)
                print(f"scan chains: chain {index}: {len(flops)} flops on {clock}, {inversions} inversions, "
                      f"{flops[0]} to {flops[-1]}")
                table.write(f"{index} {len(flops)} {inversions % 2} {clock_index[clock]}\n")
            except ChainError as error:
                failed += 1
                print(f"scan chains: chain {index}: BROKEN, {error}")
                table.write(f"{index} 0 0 0\n")

    # Every scan flop but the spares must sit on a chain
    all_flops = design.scan_flops(design.top)
    spares = [(name, module, instance) for name, module, instance in all_flops if instance.name.startswith(spare_prefix)]
    flops = [name for name, _, instance in all_flops if not instance.name.startswith(spare_prefix)]
    missing = [name for name in flops if name not in chained]
    print(f"scan chains: {len(flops)} scan flops, {len(chained.intersection(flops))} on the chains, "
          f"{len(spares)} spare flops ({spare_prefix}*) left out")
    for name in missing[:10]:
        print(f"scan chains: reaches no scan_out: {name}")
    if missing:
        failed += 1

    # Check that the spare flops stay off the chains, with SE and SI on a tie-low cell
    misplaced = []
    for name, module, instance in spares:
        if name in chained:
            misplaced.append(f"{name} is on a chain")
        for pin in ("SE", "SI"):
            if pin not in instance.pins or not design.tied_low(module, instance.pins[pin]):
                misplaced.append(f"{name}/{pin} is not on a tie-low cell")
    for text in misplaced[:10]:
        print(f"scan chains: spare flop: {text}")
    if misplaced:
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
