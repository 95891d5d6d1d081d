#!/usr/bin/env python3
"""Functional patch of a routed top: the edits that make the layout's netlist compute what the
patched netlist computes.

Both netlists are simulated bit-parallel from the same random leaves (ports, register and macro
outputs, named alike in both); half the vectors hold input buses to small values, so that address
decodes near 0 are met. The registers that the change touches are listed by name; any other
endpoint that simulates differently stops the script. For each listed endpoint the layout's own
gates are rewired in place where only changed endpoints read them and nothing that an endpoint
relies on lies behind them; elsewhere the patched netlist's gates are copied, reading the layout's
nets that carry the same value. New registers become scan flops. The patched layout is then
simulated against the patched netlist, endpoint by endpoint, before any edit is written. This is
a simulation, not a proof: sign-off's equivalence check proves the result.

Writes an edit list (TSV) for the layout stage and a report. Fails on anything it can't place.
"""
import argparse
import collections
import fnmatch
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, lef_directions  # noqa: E402

WIDTH = 65536
MASK = (1 << WIDTH) - 1
# a vector with fewer ones or zeros than this is not matched against the layout's nets
ENTROPY = WIDTH // 32
SMALL_BITS = 7
LOWER_HALF = (1 << (WIDTH // 2)) - 1


def _python(expr):
    """A Liberty function as a fully parenthesized Python expression on bit vectors."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", expr)
    pos = [0]

    def peek():
        return tokens[pos[0]] if pos[0] < len(tokens) else None

    def take():
        pos[0] += 1
        return tokens[pos[0] - 1]

    def primary():
        t = take()
        if t == "(":
            inner = alternatives()
            if take() != ")":
                raise SystemExit(f"eco cones: FAIL, unread Liberty function {expr}")
            return inner
        if t == "!":
            return f"(MASK ^ {primary()})"
        if t == "1":
            return "MASK"
        if t == "0":
            return "0"
        if t and re.fullmatch(r"[A-Za-z_]\w*", t):
            return t
        raise SystemExit(f"eco cones: FAIL, unread Liberty function {expr}")

    def xors():
        out = primary()
        while peek() == "^":
            take()
            out = f"({out} ^ {primary()})"
        return out

    def products():
        out = xors()
        while peek() == "*" or (peek() not in (None, "+", ")")):
            if peek() == "*":
                take()
            out = f"({out} & {xors()})"
        return out

    def alternatives():
        out = products()
        while peek() == "+":
            take()
            out = f"({out} | {products()})"
        return out

    result = alternatives()
    if pos[0] != len(tokens):
        raise SystemExit(f"eco cones: FAIL, unread Liberty function {expr}")
    return result


def liberty_functions(path):
    """{cell: {output pin: python expression over input pins}} for the combinational cells."""
    functions = {}
    cell = pin = None
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)|function\s*:\s*"([^"]*)"', text):
        if match.group(1):
            cell = match.group(1)
            functions.setdefault(cell, {})
        elif match.group(2):
            pin = match.group(2)
        elif cell and pin:
            expr = match.group(3)
            if re.search(r"IQ|int_|CLK", expr):
                continue
            functions[cell][pin] = _python(expr)
    return functions

FLOP = re.compile(r"sg13g2_s?df\w+")
CLOCK_PINS = {"CLK", "GATE_N"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+")
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}


class Design:
    """A flat netlist with its drivers, loads and bit-parallel simulation from named leaves."""

    def __init__(self, netlist, pins, functions, macros):
        self.n = netlist
        self.pins = pins
        self.functions = functions
        self.macros = macros
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for inst, (cell, conns) in netlist.instances.items():
            directions = self.directions(cell)
            for pin, net in conns.items():
                if net is None:
                    continue
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit(f"eco cones: FAIL, {cell} has no pin {pin} in the LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco cones: FAIL, net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        self.value = {}

    def directions(self, cell):
        if cell not in self.pins:
            raise SystemExit(f"eco cones: FAIL, no LEF for cell {cell}")
        return self.pins[cell]

    def combinational(self, inst):
        cell = self.n.instances[inst][0]
        outputs = [p for p, d in self.directions(cell).items() if d == "OUTPUT"]
        return bool(outputs) and all(p in self.functions.get(cell, {}) for p in outputs)

    def endpoints(self):
        """{(instance, pin): net} for the data inputs of registers, clock gates and macros, and
        {("", port): net} for the outputs."""
        points = {}
        for inst, (cell, conns) in self.n.instances.items():
            if self.combinational(inst):
                continue
            directions = self.directions(cell)
            for pin, net in conns.items():
                if directions.get(pin) != "INPUT" or pin in CLOCK_PINS:
                    continue
                if cell in self.macros and pin == "clk":
                    continue
                if FLOP.fullmatch(cell) and pin in ("SCD", "SCE"):
                    continue
                points[(inst, pin)] = net
        for port, direction in self.n.ports.items():
            if direction == "output":
                points[("", port)] = port
        return points

    def leaf(self, key):
        """The random vector of a leaf, the same in every netlist for the same name. In the upper
        half of the vectors, input buses carry small values (bit 7 and up at 0), so that address
        decodes near 0 are met often enough to tell registers of one map apart."""
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest(), "big")
        out = 0
        block = 0
        while out.bit_length() < WIDTH - 256 or block == 0:
            out |= int.from_bytes(hashlib.sha256(f"{seed}:{block}".encode()).digest(), "big") << (256 * block)
            block += 1
        out &= MASK
        bit = re.fullmatch(r"port:.*\[(\d+)\]", key)
        if bit and int(bit.group(1)) >= SMALL_BITS:
            out &= LOWER_HALF
        return out

    def simulate(self, net):
        if net is None:
            raise SystemExit("eco cones: FAIL, an open input in a cone")
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            inst, pin = self.driver.get(top, (None, None))
            if inst is None:
                raise SystemExit(f"eco cones: FAIL, net {top} has no driver")
            if inst == "":
                self.value[top] = self.leaf(f"port:{pin}")
                stack.pop()
                continue
            if not self.combinational(inst):
                self.value[top] = self.leaf(f"out:{inst}/{pin}")
                stack.pop()
                continue
            cell, conns = self.n.instances[inst]
            directions = self.directions(cell)
            inputs = {p: n for p, n in conns.items() if directions.get(p) != "OUTPUT"}
            missing = [n for n in inputs.values() if n is not None and n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            env = {p: self.value[n] for p, n in inputs.items() if n is not None}
            env["MASK"] = MASK
            self.value[top] = eval(self.functions[cell][pin], {}, env)  # noqa: S307
            stack.pop()
        return self.value[net]

    def input_nets(self, inst):
        cell, conns = self.n.instances[inst]
        directions = self.directions(cell)
        return [n for p, n in conns.items() if n and directions.get(p) != "OUTPUT"]


def informative(vector):
    ones = bin(vector).count("1")
    return ENTROPY <= ones <= WIDTH - ENTROPY


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="cell Liberty, for the cells' functions")
    parser.add_argument("--macro", action="append", default=[], help="macro cell names")
    parser.add_argument("--changed", required=True, help="file of register name patterns the change touches")
    parser.add_argument("--inserted-port", action="append", default=[], help="outputs that layout rewires (scan)")
    parser.add_argument("--reuse-fanout", type=int, default=8,
                        help="a layout net with this many loads is not reused; its gate is copied instead")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    pins = lef_directions(args.lef)
    functions = liberty_functions(args.liberty)
    macros = set(args.macro)
    new = Design(Netlist(args.new), pins, functions, macros)
    lay = Design(Netlist(args.layout), pins, functions, macros)
    # patterns take * alone; brackets are literal
    patterns = [line.split()[0].replace("[", "[[]") for line in open(args.changed) if line.strip() and not line.startswith("#")]
    if not patterns:
        raise SystemExit("eco cones: FAIL, no register patterns")

    if set(new.n.ports) != set(lay.n.ports):
        raise SystemExit("eco cones: FAIL, the ports differ between the patched netlist and the layout")

    # endpoints: listed by the change, or simulated differently from the layout
    new_points = new.endpoints()
    lay_points = lay.endpoints()
    added = sorted({i for i, _ in new_points if i and i not in lay.n.instances})
    for inst in added:
        if new.n.instances[inst][0] not in SCAN_TWIN:
            raise SystemExit(f"eco cones: FAIL, new register {inst} has no scan twin here")
    listed = []
    unlisted = []
    for key, net in sorted(new_points.items()):
        inst, pin = key
        if inst in added:
            continue
        if not inst and any(fnmatch.fnmatchcase(pin, p) for p in args.inserted_port):
            continue
        if key not in lay_points:
            raise SystemExit(f"eco cones: FAIL, endpoint {inst}/{pin} is not in the layout")
        differs = new.simulate(net) != lay.simulate(lay_points[key])
        matched = any(fnmatch.fnmatchcase(inst, p) for p in patterns)
        if matched:
            listed.append(key)
        elif differs:
            unlisted.append(key)
    if unlisted:
        for inst, pin in unlisted[:20]:
            print(f"eco cones: changed but not listed: {inst}/{pin}")
        raise SystemExit(f"eco cones: FAIL, {len(unlisted)} endpoints change but match no listed pattern")

    # Nets of the layout that some unchanged endpoint reads: their driving gates must keep their
    # function, so a patch never rewires them in place.
    public = set()
    listed_set = set(listed)
    stack = [net for key, net in lay_points.items() if key not in listed_set and net]
    stack += [net for inst, (cell, conns) in lay.n.instances.items() if not lay.combinational(inst)
              for pin, net in conns.items() if net and pin in ("SCD", "SCE")]
    while stack:
        net = stack.pop()
        if net in public:
            continue
        public.add(net)
        inst, _ = lay.driver.get(net, (None, None))
        if inst and lay.combinational(inst):
            stack.extend(lay.input_nets(inst))

    # Port buffers stay as they are, and their outputs are what the logic reads of an input
    for inst, (cell, conns) in lay.n.instances.items():
        if BUFFER.fullmatch(cell) and lay.input_nets(inst) and lay.input_nets(inst)[0] in lay.n.ports:
            public.update(n for p, n in conns.items() if n and lay.directions(cell).get(p) == "OUTPUT")

    # the layout's nets by their vectors, for reuse: only nets that keep their function, those that
    # an unchanged endpoint reads or that a register, macro or port drives. A net that only changed
    # endpoints read may be rewired below, and reading it could close a loop.
    by_vector = {}
    for net in list(lay.driver):
        inst, _ = lay.driver[net]
        if net not in public and inst and lay.combinational(inst):
            continue
        if not inst:
            # a port's own net: its loads are the port buffers, which the logic reads behind
            continue
        vector = lay.simulate(net)
        if informative(vector):
            best = by_vector.get(vector)
            if best is None or len(lay.loads[net]) < len(lay.loads[best]):
                by_vector[vector] = net

    gates = []
    gate_name = {}
    netmap = {}
    port_buffers = []

    def layout_net(net):
        """The layout net that carries a net of the patched netlist, copying gates as needed."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in netmap:
                stack.pop()
                continue
            inst, pin = new.driver[top]
            if inst in added:
                netmap[top] = top
                lay.value[top] = new.simulate(top)
                lay.driver[top] = ("eco", "Q")
                stack.pop()
                continue
            vector = new.simulate(top)
            if informative(vector) and vector in by_vector and (inst == "" or len(lay.loads[by_vector[vector]]) < args.reuse_fanout):
                netmap[top] = by_vector[vector]
                stack.pop()
                continue
            if inst == "":
                loads = lay.loads.get(pin, [])
                if loads:
                    raise SystemExit(f"eco cones: FAIL, no layout net carries input {pin}")
                # an input that the release left unread gets a port buffer of its own
                name = "eco_input_" + re.sub(r"[^A-Za-z0-9_]", "_", pin)
                port_buffers.append((name, pin))
                netmap[top] = name + "_net"
                lay.value[netmap[top]] = new.simulate(top)
                lay.driver[netmap[top]] = ("eco", "X")
                stack.pop()
                continue
            if not new.combinational(inst):
                lnet = lay.n.instances.get(inst, (None, {}))[1].get(pin)
                if lnet is None:
                    raise SystemExit(f"eco cones: FAIL, {inst}/{pin} is not in the layout")
                netmap[top] = lnet
                stack.pop()
                continue
            inputs = [n for n in new.input_nets(inst) if n not in netmap]
            if inputs:
                stack.extend(inputs)
                continue
            name = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", inst)
            gate_name[inst] = name
            gates.append(inst)
            netmap[top] = f"eco_net_{len(gates)}"
            lay.value[netmap[top]] = new.simulate(top)
            lay.driver[netmap[top]] = ("eco", pin)
            stack.pop()
        return netmap[net]

    edits = []
    paired = {}

    def driver_gate(design, net):
        inst, pin = design.driver.get(net, (None, None))
        if inst and inst in design.n.instances and design.combinational(inst):
            return inst, pin
        return None, None

    def invalidate(net):
        """Drops the simulated values behind a net whose driver changed."""
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            lay.value.pop(current, None)
            for inst, _ in lay.loads.get(current, []):
                if inst in lay.n.instances and lay.combinational(inst):
                    cell, conns = lay.n.instances[inst]
                    stack.extend(n for p, n in conns.items() if n and lay.directions(cell).get(p) == "OUTPUT")

    def reconnect(inst, pin, net):
        """Rewires a pin of the layout, in the edit list and in the layout's simulation."""
        cell, conns = lay.n.instances[inst]
        old = conns.get(pin)
        if old is not None and (inst, pin) in lay.loads[old]:
            lay.loads[old].remove((inst, pin))
        conns[pin] = net
        lay.loads[net].append((inst, pin))
        edits.append(("reconnect", inst, pin, net))
        if lay.combinational(inst):
            for p, n in conns.items():
                if n and lay.directions(cell).get(p) == "OUTPUT":
                    invalidate(n)

    held = set()

    def hold(net):
        """Keeps a net and the layout gates behind it as they are: an endpoint relies on them."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in held or current in public:
                continue
            held.add(current)
            inst, _ = driver_gate(lay, current)
            if inst:
                stack.extend(lay.input_nets(inst))

    def rectify(lnet, nnet):
        """Makes the layout net lnet carry the function of the patched net nnet, rewiring the
        layout's own gates where only changed endpoints read them and nothing that an endpoint
        relies on lies behind them; returns the net to read."""
        if lay.simulate(lnet) == new.simulate(nnet):
            hold(lnet)
            return lnet
        if lnet in held or lnet in public:
            return layout_net(nnet)
        ninst, npin = driver_gate(new, nnet)
        if ninst and BUFFER.fullmatch(new.n.instances[ninst][0]):
            return rectify(lnet, new.input_nets(ninst)[0])
        linst, lpin = driver_gate(lay, lnet)
        if linst is None or ninst is None:
            return layout_net(nnet)
        lcell, lconns = lay.n.instances[linst]
        if BUFFER.fullmatch(lcell) and len(lay.input_nets(linst)) == 1:
            inner = lay.input_nets(linst)[0]
            result = rectify(inner, nnet)
            if result != inner:
                reconnect(linst, "A", result)
            hold(lnet)
            return lnet
        ncell, nconns = new.n.instances[ninst]
        if lcell.rsplit("_", 1)[0] != ncell.rsplit("_", 1)[0] or lpin != npin:
            return layout_net(nnet)
        paired[linst] = ninst
        directions = lay.directions(lcell)
        for pin, net in sorted(lconns.items()):
            if not net or directions.get(pin) == "OUTPUT":
                continue
            if nconns.get(pin) is None:
                raise SystemExit(f"eco cones: FAIL, {ninst} has no pin {pin}")
            result = rectify(net, nconns[pin])
            if result != net:
                reconnect(linst, pin, result)
        if lay.simulate(lnet) != new.simulate(nnet):
            raise SystemExit(f"eco cones: FAIL, rewiring {linst} did not give the function of {nnet}")
        hold(lnet)
        return lnet

    for key in listed:
        inst, pin = key
        lnet = lay_points[key]
        result = rectify(lnet, new_points[key])
        if result != lnet:
            reconnect(inst, pin, result)
    rewired = len(paired)
    for inst in added:
        cell, conns = new.n.instances[inst]
        edits.append(("inst", inst, SCAN_TWIN[cell], "register"))
        for pin, net in sorted(conns.items()):
            if net is None:
                continue
            if pin in CLOCK_PINS:
                siblings = sorted(i for i, p in new.loads[net] if i not in added and FLOP.fullmatch(new.n.instances[i][0]))
                if not siblings:
                    raise SystemExit(f"eco cones: FAIL, new register {inst} has no old register on its clock")
                edits.append(("clock", inst, pin, siblings[0]))
            elif new.directions(cell).get(pin) == "OUTPUT":
                edits.append(("net", net, "", "register output"))
                edits.append(("connect", inst, pin, net))
            else:
                edits.append(("connect", inst, pin, layout_net(net)))
    gate_edits = []
    for inst in gates:
        cell, conns = new.n.instances[inst]
        gate_edits.append(("inst", gate_name[inst], cell, "gate"))
        for pin, net in sorted(conns.items()):
            if net is None:
                continue
            if new.directions(cell).get(pin) == "OUTPUT":
                gate_edits.append(("net", netmap[net], "", "gate output"))
            gate_edits.append(("connect", gate_name[inst], pin, netmap[net]))
    for name, port in port_buffers:
        gate_edits.append(("inst", name, "sg13g2_buf_1", "port buffer"))
        gate_edits.append(("net", name + "_net", "", "port buffer output"))
        gate_edits.append(("connect", name, "A", port))
        gate_edits.append(("connect", name, "X", name + "_net"))
    # The patched layout against the patched netlist, endpoint by endpoint, by the same simulation
    wrong = []
    for key, net in sorted(new_points.items()):
        inst, pin = key
        if not inst and any(fnmatch.fnmatchcase(pin, p) for p in args.inserted_port):
            continue
        if inst in added:
            patched = netmap.get(net) if new.driver[net][0] not in added else net
            if patched is None:
                wrong.append(key)
            elif lay.simulate(patched) != new.simulate(net):
                wrong.append(key)
            continue
        current = lay.n.instances[inst][1].get(pin) if inst else pin
        if lay.simulate(current) != new.simulate(net):
            wrong.append(key)
    if wrong:
        for inst, pin in wrong[:20]:
            print(f"eco cones: patched layout differs at {inst}/{pin}")
        raise SystemExit(f"eco cones: FAIL, {len(wrong)} endpoints of the patched layout differ from the patched netlist")

    # instances and nets first, then connections
    order = {"inst": 0, "net": 1, "connect": 2, "clock": 3, "reconnect": 4}
    rows = sorted(gate_edits + edits, key=lambda r: order[r[0]])

    with open(args.edits, "w") as handle:
        handle.write("# written by scripts/eco_cones.py: kind, instance or net, cell or pin, net or detail\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    reused = sum(1 for n, m in netmap.items() if not m.startswith("eco_") and new.driver[n][0] not in added)
    by_module = collections.Counter(k[0].split(".")[0] for k in listed)
    cells = collections.Counter(new.n.instances[i][0] for i in gates)
    with open(args.report, "w") as handle:
        handle.write("# written by scripts/eco_cones.py\n")
        handle.write(f"patched endpoints\t{len(listed)}\n")
        handle.write(f"new registers\t{len(added)}\n")
        handle.write(f"copied gates\t{len(gates)}\n")
        handle.write(f"port buffers\t{len(port_buffers)}\n")
        handle.write(f"layout gates rewired in place\t{rewired}\n")
        handle.write(f"pins reconnected\t{sum(1 for r in rows if r[0] == 'reconnect')}\n")
        handle.write(f"layout nets reused\t{reused}\n")
        for module, count in sorted(by_module.items()):
            handle.write(f"endpoints in {module}\t{count}\n")
        for cell, count in sorted(cells.items()):
            handle.write(f"cell {cell}\t{count}\n")
    print(f"eco cones: {len(listed)} patched endpoints, {len(added)} new registers, {len(gates)} copied gates, "
          f"{len(port_buffers)} port buffers")


if __name__ == "__main__":
    main()
