#!/usr/bin/env python3
"""Traces the scan chains of a routed netlist from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
# Cells that pass the chain on unchanged or inverted
THROUGH = [(re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", 0),
           (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", 1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def parse(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                position = tokens.index(";", position) + 1
            elif word == "endmodule":
                module = None
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                width = 1
                if words and words[0] == "[":
                    width = abs(int(words[1]) - int(words[3])) + 1
                    words = words[5:]
                if word != "wire":
                    for name in words:
                        if name != ",":
                            module.ports[name] = (word, width)
                position = end + 1
            elif word == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                module.assigns.append((bits(tokens[position + 1:equal]), bits(tokens[equal + 1:end])))
                position = end + 1
            elif module is not None:
                master, name = word, tokens[position + 1]
                position += 2
                if tokens[position] == "#":
                    raise SystemExit(f"unparsed parameters on {name} in {path}")
                if tokens[position] != "(":
                    raise SystemExit(f"unparsed statement at {master} {name} in {path}")
                depth = 0
                connections = {}
                pin = None
                start = None
                while True:
                    token = tokens[position]
                    if token == "(":
                        depth += 1
                        if depth == 2:
                            start = position + 1
                    elif token == ")":
                        depth -= 1
                        if depth == 1:
                            connections[pin] = bits(tokens[start:position])
                        elif depth == 0:
                            break
                    elif token == "." and depth == 1:
                        pin = tokens[position + 1]
                    position += 1
                if tokens[position + 1] != ";":
                    raise SystemExit(f"unparsed instance {name} in {path}")
                module.instances.append((master, name, connections))
                position += 2
            else:
                raise SystemExit(f"unparsed token {word} in {path}")
    return modules


def bits(tokens):
    """Net names of an expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        names = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                names += bits(part)
                part = []
            else:
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
        return names + bits(part)
    if len(tokens) == 1:
        return [tokens[0]]
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{tokens[0]}[{tokens[2]}]"]
    raise SystemExit(f"unparsed expression {' '.join(tokens)}")


class Level:
    """Loads of every net of one module, with the port bits of hierarchical instances."""

    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.loads = defaultdict(list)
        for master, instance, connections in self.module.instances:
            for pin, nets in connections.items():
                for index, net in enumerate(reversed(nets)):
                    label = f"{pin}[{index}]" if master in modules and modules[master].ports[pin][1] > 1 else pin
                    self.loads[net].append((master, instance, label))
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                self.loads[source].append(("assign", target, "A"))
        self.outputs = {}
        for master, instance, connections in self.module.instances:
            for pin, nets in connections.items():
                for index, net in enumerate(reversed(nets)):
                    self.outputs[(instance, pin if len(nets) == 1 else f"{pin}[{index}]")] = net


def terminals(level, net, inverted, seen):
    """Chain loads reached from a net through buffers and inverters."""
    found = []
    for master, instance, pin in level.loads.get(net, []):
        if master == "assign":
            found += terminals(level, instance, inverted, seen)
            continue
        if SCAN_FLOP.match(master) and pin == "SCD":
            found.append(("flop", instance, inverted))
        elif master in level.modules and pin.startswith("scan_in"):
            found.append(("block", (master, instance, pin), inverted))
        for pattern, input_pin, output_pin, flip in THROUGH:
            if pattern.match(master) and pin == input_pin and instance not in seen:
                seen.add(instance)
                found += terminals(level, level.outputs[(instance, output_pin)], inverted ^ flip, seen)
    return found


def trace(modules, name, chain, lengths_of):
    level = Level(modules, name)
    width = level.module.ports["scan_in"][1]
    net = f"scan_in[{chain}]" if width > 1 else "scan_in"
    target = f"scan_out[{chain}]" if width > 1 else "scan_out"
    length = 0
    inverted = 0
    flops = []
    while True:
        found = terminals(level, net, inverted, set())
        if not found and net_reaches(level, net, target):
            return length, inverted, flops, None
        if len(found) != 1:
            where = f"after {flops[-1]}" if flops else f"at {net}"
            kind = "ends" if not found else f"forks into {len(found)}"
            return length, inverted, flops, f"chain {chain} {kind} {where}"
        kind, what, inverted = found[0]
        if kind == "flop":
            length += 1
            flops.append(what)
            net = level.outputs[(what, "Q")]
        else:
            master, instance, pin = what
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            block_length, block_inverted, _, problem = lengths_of(master, inner)
            if problem:
                return length, inverted, flops, f"{instance}: {problem}"
            length += block_length
            inverted ^= block_inverted
            flops.append(f"{instance}/chain{inner}")
            net = level.outputs[(instance, f"scan_out[{inner}]")]
        if len(flops) > 100000:
            return length, inverted, flops, f"chain {chain} loops"


def net_reaches(level, net, target):
    """True where the net reaches the output port through buffers alone."""
    if net == target:
        return True
    for master, instance, pin in level.loads.get(net, []):
        if master == "assign" and instance == target:
            return True
        for pattern, input_pin, output_pin, flip in THROUGH:
            if pattern.match(master) and pin == input_pin and net_reaches(level, level.outputs[(instance, output_pin)], target):
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="module whose chains are traced")
    parser.add_argument("netlists", nargs="+", help="netlists, blocks included")
    parser.add_argument("--plusargs", help="write the lengths as simulator plusargs to this file")
    args = parser.parse_args()

    modules = parse(args.netlists)
    if args.top not in modules:
        print(f"scan chains: FAIL, no module {args.top} in {' '.join(args.netlists)}")
        return 1
    cache = {}

    def lengths_of(name, chain):
        if (name, chain) not in cache:
            cache[(name, chain)] = trace(modules, name, chain, lengths_of)
        return cache[(name, chain)]

    width = modules[args.top].ports["scan_in"][1]
    problems = []
    words = []
    chained = set()
    for chain in range(width):
        length, inverted, flops, problem = lengths_of(args.top, chain)
        chained.update(flops)
        print(f"chain {chain:2d}: {length:5d} flops{', inverted' if inverted else ''}{'  ' + problem if problem else ''}")
        if problem:
            problems.append(problem)
        words.append(f"+length{chain}={length if not problem else 0}")
        words.append(f"+inverted{chain}={inverted}")

    scan_flops = [name for master, name, _ in modules[args.top].instances if SCAN_FLOP.match(master)]
    outside = [name for name in scan_flops if name not in chained]
    print(f"scan flops of {args.top} outside every chain: {len(outside)} of {len(scan_flops)}"
          + (f" (first {outside[0]})" if outside else ""))

    if args.plusargs:
        with open(args.plusargs, "w") as file:
            file.write(f"+chains={width}\n" + "\n".join(words) + "\n")
    if problems:
        print(f"scan chains: FAIL, {'; '.join(problems)}")
        return 1
    print(f"scan chains: {width} chains traced in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
