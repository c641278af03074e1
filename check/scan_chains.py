#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain lengths and polarities from a netlist
# =============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[(){},.;=]|\[\d+(?::\d+)?\]|\S")


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        statement.append(token)
        if token in (";", "endmodule"):
            yield statement
            statement = []


def connection_bits(tokens):
    if tokens and tokens[0] == "{":
        bits = [t for t in tokens[1:-1] if t != ","]
        return list(reversed(bits))
    return [" ".join(tokens)] if tokens else []


def parse(path):
    modules = {}
    module = None
    with open(path) as handle:
        text = handle.read()
    for statement in statements(text):
        head = statement[0]
        if head == "module":
            module = {"name": statement[1], "cells": [], "assigns": [], "outputs": set(), "widths": {}}
            modules[statement[1]] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "wire", "inout"):
            width = 1
            names = statement[1:-1]
            if names and re.fullmatch(r"\[\d+:\d+\]", names[0]):
                high, low = map(int, names[0][1:-1].split(":"))
                width = high - low + 1
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                module["widths"][name] = width
                if head == "output":
                    if width == 1:
                        module["outputs"].add(name)
                    else:
                        module["outputs"].update(f"{name}[{i}]" for i in range(width))
        elif head == "assign":
            equal = statement.index("=")
            module["assigns"].append((" ".join(statement[1:equal]), " ".join(statement[equal + 1:-1])))
        elif len(statement) > 3 and statement[2] == "(":
            master, name = statement[0], statement[1]
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while True:
                        token = statement[end]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = connection_bits(statement[start:end])
                    index = end + 1
                else:
                    index += 1
            module["cells"].append((master, name, pins))
    return modules


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
# Stages are searched breadth first from a scan output, and the nearest ones
# are taken, since a flop's QN net also feeds its functional logic and
# output ports. Buffers pass the chain on and inverters flip its polarity.
def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.scan_flops = set()
        self.spare_flops = set()
        for master, name, pins in module["cells"]:
            if is_scan_flop(master):
                # A spare flop joins a chain only once a change uses it
                if name.startswith("spare_"):
                    self.spare_flops.add(name)
                else:
                    self.scan_flops.add(name)
                self.add_load(pins.get("SI"), ("flop", name, master, pins))
            elif is_buffer(master) or is_inverter(master):
                self.add_load(pins.get("A"), ("gate", name, master, pins))
            elif master in blocks:
                for index, net in enumerate(pins.get("scan_in", [])):
                    self.add_load([net], ("block", name, master, pins, index))
        for target, source in module["assigns"]:
            self.add_load([source], ("assign", target))

    def add_load(self, bits, load):
        if bits:
            self.loads.setdefault(bits[0], []).append(load)

    def next_stages(self, net):
        frontier = [(net, 0)]
        for _ in range(40):
            found = []
            deeper = []
            for net, inversions in frontier:
                for load in self.loads.get(net, []):
                    kind = load[0]
                    if kind in ("flop", "block"):
                        found.append((load, inversions))
                    elif kind == "gate":
                        master, pins = load[2], load[3]
                        flip = 1 if is_inverter(master) else 0
                        deeper.append((pins["Y"][0], inversions + flip))
                    elif kind == "assign":
                        deeper.append((load[1], inversions))
                if net in self.module["outputs"] and net.startswith("scan_out"):
                    found.append((("port", net), inversions))
            if found:
                return found
            if not deeper:
                return []
            frontier = deeper
        return []

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            stages = self.next_stages(net)
            if len(stages) != 1:
                return flops, inversions, f"{len(stages)} next stages after {len(flops)} flops"
            load, flips = stages[0]
            inversions += flips
            if load[0] == "port":
                wanted = f"scan_out[{chain}]"
                return flops, inversions, None if load[1] == wanted else f"ends on {load[1]}"
            if load[0] == "block":
                _, name, master, pins, index = load
                length, polarity = self.blocks[master][index]
                flops.append((name, length, True))
                inversions += polarity
                net = pins["scan_out"][index]
                continue
            _, name, master, pins = load
            if any(name == flop[0] for flop in flops):
                return flops, inversions, f"loops at {name}"
            flops.append((name, 1, False))
            inversions += 1
            net = pins["QN"][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--package", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(parse(path))

    failures = 0
    blocks = {}
    for name in args.block + [args.top]:
        if name not in modules:
            print(f"FAIL  netlist          module {name} not found")
            return 1
        module = modules[name]
        level = Level(module, blocks)
        chains = module["widths"].get("scan_in", 0)
        results = []
        chained = set()
        for chain in range(chains):
            flops, inversions, error = level.trace(chain)
            length = sum(count for _, count, _ in flops)
            chained.update(flop for flop, _, block in flops if not block)
            invert = inversions % 2
            results.append((length, invert))
            detail = f"{length} flops, {'inverting' if invert else 'non-inverting'}"
            if error:
                failures += 1
                print(f"FAIL  trace {name} chain {chain:<2} {detail}; {error}")
            else:
                print(f"PASS  trace {name} chain {chain:<2} {detail}")
        unchained = len(level.scan_flops - chained)
        spares = f", {len(level.spare_flops)} spare flops apart" if level.spare_flops else ""
        if unchained or chains == 0:
            failures += 1
            print(f"FAIL  trace {name} coverage {chains} chains, {unchained} of {len(level.scan_flops)} scan flops on none{spares}")
        else:
            print(f"PASS  trace {name} coverage {chains} chains hold all {len(level.scan_flops)} scan flops{spares}")
        blocks[name] = results

    chains = blocks[args.top]
    with open(args.package, "w") as handle:
        handle.write("// Generated by check/scan_chains.py from the stitched netlist\n")
        handle.write("package scan_chains_pkg;\n")
        handle.write(f"  localparam bit TOP_LEVEL = {1 if args.block else 0};\n")
        handle.write(f"  localparam int CHAINS    = {len(chains)};\n")
        handle.write("  localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(length) for length, _ in chains))
        handle.write("  localparam bit CHAIN_INVERT [CHAINS] = '{%s};\n" % ", ".join(str(invert) for _, invert in chains))
        handle.write("endpackage\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
