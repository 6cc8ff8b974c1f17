#!/usr/bin/env python3
"""Trace every scan chain of a placed netlist, then shift patterns through all of them."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts"))
import simulate  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\].,;:=#]")
DIRECTION = re.compile(r"\b(input|output|inout)\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\))", re.S)
ENGINE = "psel_engine"
ENGINES = 6


class ChainError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def port_directions(paths):
    """Output pins of every module in the given model files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\b(?:module|primitive)\s+(\w+)(.*?)\bend(?:module|primitive)\b", text, re.S):
            names = outputs.setdefault(match.group(1), set())
            for declaration in DIRECTION.finditer(match.group(2)):
                if declaration.group(1) != "output":
                    continue
                body = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", declaration.group(2))
                for piece in body.split(","):
                    words = re.findall(r"[A-Za-z_]\w*", piece)
                    if words:
                        names.add(words[-1])
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}


def read_netlist(path):
    """Modules of a flat structural netlist: ports, instances with their pins, and assigns."""
    try:
        with open(path) as handle:
            tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S))
    except OSError as error:
        raise ChainError(f"cannot read {path}: {error.strerror}")
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise ChainError(f"{path}: '{token}' expected near token {position}, found '{tokens[position]}'")
        position += 1

    def net_expression():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            parts = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                parts.extend(net_expression())
            position += 1
            return parts
        if tokens[position] == ")":
            return []
        name = plain(tokens[position])
        position += 1
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                raise ChainError(f"{path}: part select of {name} is not handled")
            position += 3
            name = f"{name}[{index}]"
        return [name]

    def declared_width():
        nonlocal position
        if tokens[position] != "[":
            return 1, 0
        high, low = int(tokens[position + 1]), int(tokens[position + 3])
        position += 5
        return abs(high - low) + 1, min(high, low)

    try:
        while position < len(tokens):
            if tokens[position] != "module":
                raise ChainError(f"{path}: 'module' expected, found '{tokens[position]}'")
            module = Module(plain(tokens[position + 1]))
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                position += 1
            position += 1
            while tokens[position] != "endmodule":
                word = tokens[position]
                if word in ("input", "output", "inout", "wire"):
                    position += 1
                    width, low = declared_width()
                    while tokens[position] != ";":
                        if tokens[position] != ",":
                            name = plain(tokens[position])
                            if word != "wire":
                                module.ports[name] = word
                                module.widths[name] = (width, low)
                        position += 1
                    position += 1
                elif word == "assign":
                    position += 1
                    left = net_expression()
                    expect("=")
                    right = net_expression()
                    expect(";")
                    if len(left) != len(right):
                        raise ChainError(f"{path}: assign of unequal widths at {left[0]}")
                    for a, b in zip(left, right):
                        module.aliases[a] = b
                else:
                    cell = plain(word)
                    name = plain(tokens[position + 1])
                    position += 2
                    if tokens[position] == "#":
                        raise ChainError(f"{path}: parameters on instance {name} are not handled")
                    expect("(")
                    pins = {}
                    while tokens[position] != ")":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        expect(".")
                        pin = tokens[position]
                        position += 1
                        expect("(")
                        pins[pin] = net_expression()
                        expect(")")
                    position += 1
                    expect(";")
                    module.instances[name] = (cell, pins)
            position += 1
    except IndexError:
        raise ChainError(f"{path}: the netlist ends inside a statement")
    if not modules:
        raise ChainError(f"{path}: no module")
    return modules


class Connectivity:
    """Driver of every net of one module, and the net on every pin, bus pins split into bits."""

    def __init__(self, module, outputs):
        self.module = module
        self.root = {}
        for a, b in module.aliases.items():
            self.join(a, b)
        self.drivers = {}
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            if cell not in outputs:
                raise ChainError(f"no model for cell {cell} of instance {name}")
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    key = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    net = self.find(net)
                    self.pins[(name, key)] = net
                    if pin in outputs[cell]:
                        self.drivers.setdefault(net, []).append((name, key))
        for port, direction in module.ports.items():
            width, low = module.widths[port]
            for bit in range(low, low + width):
                key = port if width == 1 else f"{port}[{bit}]"
                if direction == "input":
                    self.drivers.setdefault(self.find(key), []).append((None, key))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.root[a] = b

    def net(self, instance, pin):
        if (instance, pin) not in self.pins:
            raise ChainError(f"pin {pin} of {instance} is not connected")
        return self.pins[(instance, pin)]

    def driver(self, net):
        found = self.drivers.get(self.find(net), [])
        if len(found) != 1:
            raise ChainError(f"net {net} has {len(found)} drivers")
        return found[0]


def trace(links, chain, engine_chains=None):
    """Flops of one chain, from scan_in to scan_out, and whether the output is inverted."""
    module = links.module
    net = f"scan_out[{chain}]"
    flops = []
    inverted = False
    steps = 0
    while True:
        steps += 1
        if steps > 4 * len(module.instances) + 10:
            raise ChainError(f"chain {chain} loops near net {net}")
        try:
            name, pin = links.driver(net)
        except ChainError as error:
            raise ChainError(f"chain {chain}: {error}")
        if name is None:
            if pin != f"scan_in[{chain}]":
                raise ChainError(f"chain {chain} starts at port {pin}")
            break
        cell = module.instances[name][0]
        if cell.startswith("SDF"):
            if pin != "QN":
                raise ChainError(f"chain {chain} leaves flop {name} by {pin}")
            flops.append(name)
            inverted = not inverted
            net = links.net(name, "SI")
        elif cell.startswith(("BUF", "HB")):
            net = links.net(name, "A")
        elif cell.startswith("INV"):
            inverted = not inverted
            net = links.net(name, "A")
        elif cell == ENGINE and engine_chains is not None:
            index = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not index:
                raise ChainError(f"chain {chain} leaves engine {name} by {pin}")
            inner, inner_inverted = engine_chains[int(index.group(1))]
            flops.extend(f"{name}/{flop}" for flop in reversed(inner))
            inverted ^= inner_inverted
            net = links.net(name, f"scan_in[{index.group(1)}]")
        else:
            raise ChainError(f"chain {chain} runs into {cell} {name} (pin {pin})")
    flops.reverse()
    return flops, inverted


def chain_count(module):
    width, _ = module.widths.get("scan_in", (0, 0))
    if width == 0 or module.widths.get("scan_out", (0, 0))[0] != width:
        raise ChainError(f"{module.name} has no matching scan_in and scan_out buses")
    return width


def read_level(path, skip=()):
    modules = {name: module for name, module in read_netlist(path).items() if name not in skip}
    if len(modules) != 1:
        raise ChainError(f"{path} should hold one module, holds {len(modules)}")
    return next(iter(modules.values()))


def stitched_order(path, chains, label):
    """Lengths of the chains as stitched, and where the traced chains differ from them."""
    problems = []
    with open(path) as handle:
        stitched = [[plain(name) for name in line.split()] for line in handle if line.strip()]
    if len(stitched) != len(chains):
        problems.append(f"{len(stitched)} chains stitched, {len(chains)} traced")
    for chain, (order, (flops, _)) in enumerate(zip(stitched, chains)):
        if order != flops:
            first = next((i for i, (a, b) in enumerate(zip(order, flops)) if a != b), min(len(order), len(flops)))
            problems.append(f"{label} {chain}: {len(flops)} flops traced, {len(order)} stitched, "
                            f"first difference at flop {first}")
    return [len(order) for order in stitched], problems


def stitched_lengths(path, chains, engine_lengths):
    """Lengths of the top's chains as stitched, the engines' from their own order, and the differences."""
    placed = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"chain \w+, (\d+) flops from scan_in\[(\d+)\]", line)
            if match:
                placed[int(match.group(2))] = int(match.group(1))
    if not placed:
        return [], [f"{path} gives no chain lengths"]
    lengths = []
    problems = []
    width = len(engine_lengths)
    for chain, (flops, _) in enumerate(chains):
        if chain < ENGINES * width:
            length = engine_lengths[chain % width]
            if not all(flop.startswith(f"u_eng{chain // width}/") for flop in flops):
                problems.append(f"chain {chain}: runs outside u_eng{chain // width}")
        elif chain in placed:
            length = placed[chain]
        else:
            problems.append(f"chain {chain}: no stitched length")
            length = len(flops)
        if len(flops) != length:
            problems.append(f"chain {chain}: {len(flops)} flops traced, {length} stitched")
        lengths.append(length)
    return lengths, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["psel_engine", "psel_top"])
    parser.add_argument("--netlist", required=True, help="placed netlist of the level")
    parser.add_argument("--engine", help="engine netlist, for the top")
    parser.add_argument("--order", required=True,
                        help="the engine's chains as stitched, one a line, flops from scan_in on")
    parser.add_argument("--lengths", help="top: placement log with a 'chain' line for each chain of its own")
    parser.add_argument("--design", required=True, help="design description, for the macro models")
    parser.add_argument("--out", required=True, help="build folder of this run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        cells = simulate.write_cell_models(os.path.join(args.out, "cells.v"))
        macros = simulate.macro_models(args.design)
        outputs = port_directions([cells] + macros)
        engine_chains = None
        if args.level == "psel_top":
            if not args.engine or not args.lengths:
                raise ChainError("the top needs --engine and --lengths")
            engine = read_level(args.engine)
            outputs[ENGINE] = {port for port, direction in engine.ports.items() if direction == "output"}
            links = Connectivity(engine, outputs)
            engine_chains = [trace(links, chain) for chain in range(chain_count(engine))]
        module = read_level(args.netlist, skip=(ENGINE,) if engine_chains else ())
        if module.name != args.level:
            raise ChainError(f"{args.netlist} holds {module.name}, not {args.level}")
        links = Connectivity(module, outputs)
        chains = [trace(links, chain, engine_chains) for chain in range(chain_count(module))]

        traced = [len(flops) for flops, _ in chains]
        print(f"{args.level}: {len(chains)} chains of {min(traced)} to {max(traced)} flops traced, "
              f"{sum(int(flag) for _, flag in chains)} of them inverted, {sum(traced)} flops in all")
        lengths, problems = stitched_order(args.order, engine_chains or chains,
                                           "engine chain" if engine_chains else "chain")
        if engine_chains:
            lengths, more = stitched_lengths(args.lengths, chains, lengths)
            problems += more
    except (ChainError, simulate.SimulationError, OSError, ValueError) as error:
        print(f"SCAN FAIL {args.level}: {error}")
        return 1
    for problem in problems:
        print(f"  {problem}")
    if len(lengths) != len(chains):
        print(f"SCAN FAIL {args.level}: {len(lengths)} chains stitched, {len(chains)} in the netlist")
        return 1

    # lengths as stitched, inversion as traced in the netlist
    expect = os.path.abspath(os.path.join(args.out, "chains.hex"))
    with open(expect, "w") as handle:
        for length, (_, inverted) in zip(lengths, chains):
            handle.write(f"{length * 2 + int(inverted):08x}\n")
    here = os.path.dirname(os.path.abspath(__file__))
    bench = f"scan_{args.level.removeprefix('psel_')}_tb"
    files = [cells] + macros + ([args.engine] if args.engine else []) + [args.netlist]
    files += [os.path.join(here, "scan_check.sv"), os.path.join(here, f"{bench}.sv")]
    try:
        code, log = simulate.run("SIM_TWO_STATE", files, bench, os.path.join(args.out, "sim"), [f"+expect={expect}"])
    except simulate.SimulationError as error:
        print(f"SCAN FAIL {args.level}: {error}")
        return 1
    for line in log:
        if line.startswith(("scan_check:", "SCAN ")) or "SCAN FAIL" in line:
            print(f"  {line.strip()}")
    shifted = code == 0 and any(line.startswith("SCAN PASS") for line in log)
    if not shifted:
        print(f"  simulation exit code {code}; log in {os.path.join(args.out, 'sim', 'sim.log')}")
    if problems or not shifted:
        print(f"SCAN FAIL {args.level}: {len(problems)} differences from the stitched chains, shift "
              f"{'passed' if shifted else 'failed'}")
        return 1
    print(f"SCAN PASS {args.level}: {len(chains)} chains traced as stitched and shifted at their length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
