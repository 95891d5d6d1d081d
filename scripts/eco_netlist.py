"""Flat gate-level Verilog and LEF pin directions, for the ECO scripts.

Reads the structural netlists that synthesis and the layout tool write: one module, escaped or
plain identifiers, named port connections, no assign statements. Anything else fails.
"""
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[[^\]]*\]|[(),;.:{}]|'[^ ,;)]*|\d+")


def _name(token):
    return token[1:] if token.startswith("\\") else token


def lef_directions(paths):
    """{cell: {pin: 'INPUT'|'OUTPUT'|'INOUT'}} from LEF MACRO sections."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    cells[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return cells


class Netlist:
    """Instances {name: (cell, {pin: net})}, ports {name: direction}."""

    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.module = None
        self.widths = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        self._parse(tokens, path)

    def _parse(self, tokens, path):
        i = 0
        n = len(tokens)
        modules = 0
        while i < n:
            t = tokens[i]
            if t == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit(f"{path}: more than one module")
                self.module = _name(tokens[i + 1])
                while tokens[i] != ";":
                    i += 1
                i += 1
            elif t in ("input", "output", "inout"):
                i += 1
                width = None
                if tokens[i].startswith("["):
                    width = tokens[i]
                    i += 1
                while tokens[i] != ";":
                    if tokens[i] != ",":
                        base = _name(tokens[i])
                        if width:
                            self.widths[base] = width
                            hi, lo = [int(x) for x in width[1:-1].split(":")]
                            for b in range(min(hi, lo), max(hi, lo) + 1):
                                self.ports[f"{base}[{b}]"] = t
                        else:
                            self.ports[base] = t
                    i += 1
                i += 1
            elif t == "wire":
                i += 1
                width = None
                if tokens[i].startswith("["):
                    width = tokens[i]
                    i += 1
                while tokens[i] != ";":
                    if tokens[i] != "," and width:
                        self.widths[_name(tokens[i])] = width
                    i += 1
                i += 1
            elif t == "assign":
                raise SystemExit(f"{path}: assign statements are not read")
            elif t == "endmodule":
                i += 1
            else:
                cell = t
                inst = _name(tokens[i + 1])
                if tokens[i + 2] != "(":
                    raise SystemExit(f"{path}: unread statement at {cell} {tokens[i + 1]}")
                i += 3
                pins = {}
                while tokens[i] != ")":
                    if tokens[i] == ",":
                        i += 1
                        continue
                    if tokens[i] != ".":
                        raise SystemExit(f"{path}: {inst}: only named connections are read")
                    pin = tokens[i + 1]
                    if tokens[i + 2] != "(":
                        raise SystemExit(f"{path}: {inst}.{pin}: bad connection")
                    i += 3
                    net = None
                    depth = 0
                    parts = []
                    while not (tokens[i] == ")" and depth == 0):
                        parts.append(tokens[i])
                        i += 1
                    bits = self._bits(parts, f"{path}: {inst}.{pin}")
                    if len(bits) == 1 and not (len(parts) == 1 and parts[0] in self.widths):
                        pins[pin] = bits[0]
                    elif bits:
                        for k, net in enumerate(reversed(bits)):
                            pins[f"{pin}[{k}]"] = net
                    else:
                        pins[pin] = None
                    i += 1  # the ')' of the pin
                i += 1  # ')' of the instance
                if tokens[i] != ";":
                    raise SystemExit(f"{path}: {inst}: missing ';'")
                i += 1
                self.instances[inst] = (cell, pins)
        if self.module is None:
            raise SystemExit(f"{path}: no module")

    def _bits(self, parts, where):
        """Nets of a connection, most significant first."""
        if not parts:
            return []
        if parts[0] == "{":
            if parts[-1] != "}":
                raise SystemExit(f"{where}: unread concatenation")
            inner = parts[1:-1]
            out = []
            j = 0
            while j < len(inner):
                if inner[j] == ",":
                    j += 1
                    continue
                item = [inner[j]]
                j += 1
                if j < len(inner) and inner[j].startswith("["):
                    item.append(inner[j])
                    j += 1
                out.extend(self._bits(item, where))
            return out
        if len(parts) == 1:
            name = _name(parts[0])
            if re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", parts[0]):
                raise SystemExit(f"{where}: constant connection {parts[0]}")
            if name in self.widths:
                hi, lo = [int(x) for x in self.widths[name][1:-1].split(":")]
                step = -1 if hi >= lo else 1
                return [f"{name}[{b}]" for b in range(hi, lo + step, step)]
            return [name]
        if len(parts) == 2 and parts[1].startswith("["):
            return [_name(parts[0]) + parts[1]]
        raise SystemExit(f"{where}: unread net {' '.join(parts)}")


if __name__ == "__main__":
    net = Netlist(sys.argv[1])
    print(net.module, len(net.instances), len(net.ports))
