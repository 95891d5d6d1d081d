#!/usr/bin/env python3
"""Spacing of wide TopMetal2 lines (the kit's TM2.bR) in the special nets of a DEF."""

import argparse
import os
import re
import sys

LAYER = "TopMetal2"
WIDE = 5.0
SPACING = 5.0
RUN = 50.0
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unparsed(Exception):
    pass


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match.group(1) if match else None


def statements(body):
    """Tokens of each '- NAME ... ;' statement of a section."""
    tokens = TOKEN.findall(body)
    found = []
    current = None
    for token in tokens:
        if current is None:
            if token != "-":
                raise Unparsed(f"statement starts with {token}")
            current = []
        elif token == ";":
            found.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        raise Unparsed("statement without ';'")
    return found


def point(tokens, position):
    """A point ( x y [ext] ) at position; returns the coordinates, '*' kept, and the next position."""
    if tokens[position] != "(":
        raise Unparsed(f"point expected at {' '.join(tokens[position:position + 4])}")
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    if len(values) not in (2, 3):
        raise Unparsed(f"point {' '.join(values)}")
    return values, end + 1


def via_shapes_def(body, units):
    """TopMetal2 rectangles of each via of the DEF's VIAS section, in microns about its origin."""
    vias = {}
    for words in statements(body or ""):
        name = words[0]
        rects = []
        rule = {}
        position = 1
        while position < len(words):
            if words[position] != "+":
                raise Unparsed(f"via {name}: {words[position]}")
            key = words[position + 1]
            position += 2
            if key == "RECT":
                layer = words[position]
                first, position = point(words, position + 1)
                second, position = point(words, position)
                if layer == LAYER:
                    rects.append(scaled(box(*(float(value) for value in first[:2] + second[:2])), units))
            elif key == "POLYGON":
                layer = words[position]
                position += 1
                xs, ys = [], []
                while position < len(words) and words[position] == "(":
                    values, position = point(words, position)
                    xs.append(float(values[0]) / units)
                    ys.append(float(values[1]) / units)
                if layer == LAYER:
                    rects.append(box(min(xs), min(ys), max(xs), max(ys)))
            elif key in ("VIARULE", "PATTERN"):
                rule[key] = words[position]
                position += 1
            elif key == "LAYERS":
                rule[key] = words[position:position + 3]
                position += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[key] = [float(value) for value in words[position:position + 2]]
                position += 2
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = [float(value) for value in words[position:position + 4]]
                position += 4
            else:
                raise Unparsed(f"via {name}: + {key}")
        if "VIARULE" in rule and LAYER in (rule["LAYERS"][0], rule["LAYERS"][2]):
            rows, columns = rule.get("ROWCOL", [1, 1])
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule["CUTSPACING"]
            top = rule["LAYERS"][2] == LAYER
            enclosure_x, enclosure_y = rule["ENCLOSURE"][2:4] if top else rule["ENCLOSURE"][0:2]
            offset_x, offset_y = rule.get("OFFSET", [0, 0, 0, 0])[2:4] if top else rule.get("OFFSET", [0, 0, 0, 0])[0:2]
            origin_x, origin_y = rule.get("ORIGIN", [0, 0])
            width = columns * cut_x + (columns - 1) * space_x + 2 * enclosure_x
            height = rows * cut_y + (rows - 1) * space_y + 2 * enclosure_y
            x = (origin_x + offset_x) / units
            y = (origin_y + offset_y) / units
            rects.append(box(x - width / units / 2, y - height / units / 2, x + width / units / 2, y + height / units / 2))
        vias[name] = rects
    return vias


def via_shapes_lef(path):
    """TopMetal2 rectangles of the fixed vias of a technology LEF."""
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and layer == LAYER:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            vias[name].append(box(x1, y1, x2, y2))
    return vias


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def special_shapes(body, units, vias):
    """TopMetal2 rectangles of every special net as (net, x1, y1, x2, y2) in microns."""
    shapes = []
    for words in statements(body):
        net = words[0]
        position = 1
        while position < len(words) and words[position] == "(":
            position = words.index(")", position) + 1
        layer = None
        while position < len(words):
            word = words[position]
            if word == "+":
                key = words[position + 1]
                position += 2
                if key in ("ROUTED", "FIXED", "COVER", "NEW"):
                    position = wire(words, position, net, units, vias, shapes)
                elif key == "SHIELD":
                    position = wire(words, position + 1, net, units, vias, shapes)
                elif key == "RECT":
                    layer = words[position]
                    first, position = point(words, position + 1)
                    second, position = point(words, position)
                    if layer == LAYER:
                        shapes.append((net, *scaled(box(float(first[0]), float(first[1]), float(second[0]), float(second[1])), units)))
                elif key == "POLYGON":
                    layer = words[position]
                    position += 1
                    xs, ys = [], []
                    while position < len(words) and words[position] == "(":
                        values, position = point(words, position)
                        xs.append(float(values[0]))
                        ys.append(float(values[1]))
                    if layer == LAYER:
                        shapes.append((net, *scaled(box(min(xs), min(ys), max(xs), max(ys)), units)))
                elif key == "VIA":
                    name = words[position]
                    position += 1
                    if words[position] in ORIENTATIONS:
                        position += 1
                    while position < len(words) and words[position] == "(":
                        values, position = point(words, position)
                        place_via(name, float(values[0]) / units, float(values[1]) / units, net, vias, shapes)
                elif key in ("USE", "SOURCE", "PATTERN", "WEIGHT", "ORIGINAL", "ESTCAP", "VOLTAGE", "FIXEDBUMP"):
                    position += 1 if key != "FIXEDBUMP" else 0
                elif key == "PROPERTY":
                    position += 2
                else:
                    raise Unparsed(f"net {net}: + {key}")
            elif word == "NEW":
                position = wire(words, position + 1, net, units, vias, shapes)
            else:
                raise Unparsed(f"net {net}: {word}")
    return shapes


def scaled(rect, units):
    return tuple(value / units for value in rect)


def place_via(name, x, y, net, vias, shapes):
    if name not in vias:
        raise Unparsed(f"via {name} is defined neither in the DEF nor in the LEF")
    for x1, y1, x2, y2 in vias[name]:
        shapes.append((net, x + x1, y + y1, x + x2, y + y2))


def wire(words, position, net, units, vias, shapes):
    """One routed wire: layer width, options, then points and vias. Returns the next position."""
    layer = words[position]
    width = float(words[position + 1]) / units
    position += 2
    while position < len(words) and words[position] == "+" and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
        position += 3
    previous = None
    while position < len(words):
        word = words[position]
        if word == "(":
            values, position = point(words, position)
            x = previous[0] if values[0] == "*" else float(values[0]) / units
            y = previous[1] if values[1] == "*" else float(values[1]) / units
            extension = float(values[2]) / units if len(values) == 3 else 0.0
            if previous is not None and layer == LAYER:
                half = width / 2
                if previous[0] == x:
                    shapes.append((net, x - half, min(previous[1], y) - extension, x + half, max(previous[1], y) + extension))
                elif previous[1] == y:
                    shapes.append((net, min(previous[0], x) - extension, y - half, max(previous[0], x) + extension, y + half))
                else:
                    raise Unparsed(f"net {net}: diagonal wire on {layer}")
            previous = (x, y)
        elif word in ("+", "NEW"):
            break
        elif word == "DO":
            raise Unparsed(f"net {net}: via array on a wire")
        else:
            if previous is None:
                raise Unparsed(f"net {net}: {word} before a point")
            place_via(word, previous[0], previous[1], net, vias, shapes)
            position += 1
    return position


def pin_shapes(body, units):
    """TopMetal2 rectangles of the special pins, placed."""
    shapes = []
    for words in statements(body or ""):
        if "SPECIAL" not in words:
            continue
        net = words[words.index("NET") + 1] if "NET" in words else words[0]
        rects = []
        position = 0
        while position < len(words):
            if words[position] == "LAYER":
                layer = words[position + 1]
                position += 2
                while words[position] != "(":
                    position += 1
                first, position = point(words, position)
                second, position = point(words, position)
                rects.append((layer, box(*(float(value) / units for value in first[:2] + second[:2]))))
            elif words[position] in ("PLACED", "FIXED", "COVER"):
                location, position = point(words, position + 1)
                orientation = words[position]
                if orientation not in ("N", "FN", "S", "FS"):
                    raise Unparsed(f"pin {words[0]}: orientation {orientation}")
                x, y = float(location[0]) / units, float(location[1]) / units
                flip_x = orientation in ("FN", "S")
                flip_y = orientation in ("S", "FS")
                for layer, (x1, y1, x2, y2) in rects:
                    if layer == LAYER:
                        if flip_x:
                            x1, x2 = -x2, -x1
                        if flip_y:
                            y1, y2 = -y2, -y1
                        shapes.append((net, x + x1, y + y1, x + x2, y + y2))
                rects = []
            else:
                position += 1
    return shapes


def merge(shapes):
    """Joins collinear pieces of one line and drops shapes inside another."""
    lines = {}
    for net, *corners in shapes:
        # Shapes come from several units and offsets: compare them on a 0.1 nm grid
        x1, y1, x2, y2 = (round(value, 4) for value in corners)
        if x2 - x1 >= y2 - y1:
            lines.setdefault(("x", y1, y2), []).append((x1, x2))
        else:
            lines.setdefault(("y", x1, x2), []).append((y1, y2))
    joined = []
    for (axis, low, high), spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for first, last in spans[1:] + [(float("inf"), float("inf"))]:
            if first <= end:
                end = max(end, last)
                continue
            joined.append((start, low, end, high) if axis == "x" else (low, start, high, end))
            start, end = first, last
    joined.sort(key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]), reverse=True)
    kept = []
    for rect in joined:
        if not any(other[0] <= rect[0] and other[1] <= rect[1] and other[2] >= rect[2] and other[3] >= rect[3] for other in kept):
            kept.append(rect)
    return kept


def close_pairs(rects):
    """Pairs of facing lines, either wider than WIDE, that run beside each other over RUN closer than SPACING."""
    found = []
    rects = sorted(rects)
    for i, a in enumerate(rects):
        for b in rects[i + 1:]:
            if b[0] > a[2] + SPACING:
                break
            if max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) <= WIDE:
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_y > 0 and gap_x < 0:
                gap, run = gap_y, min(a[2], b[2]) - max(a[0], b[0])
            elif gap_x > 0 and gap_y < 0:
                gap, run = gap_x, min(a[3], b[3]) - max(a[1], b[1])
            else:
                continue
            if gap < SPACING and run > RUN:
                found.append((a, b, gap, run))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/fraser_roi/final.def")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    parser.add_argument("--lef", default=os.path.join(platform, "lef", "sg13g2_tech.lef"), help="technology LEF for fixed vias")
    args = parser.parse_args()

    for path in (args.def_file, args.lef):
        if not os.path.exists(path):
            print(f"TopMetal2 spacing: FAIL, {path} is missing")
            return 1
    text = open(args.def_file).read()
    try:
        units_match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        special = section(text, "SPECIALNETS")
        if not units_match or special is None:
            raise Unparsed("no UNITS or SPECIALNETS section")
        units = float(units_match.group(1))
        vias = via_shapes_lef(args.lef)
        vias.update(via_shapes_def(section(text, "VIAS"), units))
        shapes = special_shapes(special, units, vias) + pin_shapes(section(text, "PINS"), units)
    except (Unparsed, ValueError, IndexError) as problem:
        print(f"TopMetal2 spacing: FAIL, unparsed DEF {args.def_file}: {problem}")
        return 1

    if not shapes:
        print(f"TopMetal2 spacing: FAIL, no {LAYER} shape in the special nets of {args.def_file}")
        return 1
    rects = merge(shapes)
    wide = sum(1 for rect in rects if min(rect[2] - rect[0], rect[3] - rect[1]) > WIDE)
    pairs = close_pairs(rects)
    for a, b, gap, run in pairs[:10]:
        print(f"{gap:.2f} um apart over {run:.1f} um: ({a[0]:.2f} {a[1]:.2f}) ({a[2]:.2f} {a[3]:.2f}) "
              f"and ({b[0]:.2f} {b[1]:.2f}) ({b[2]:.2f} {b[3]:.2f})")
    summary = f"{len(shapes)} shapes in {len(rects)} lines, {wide} wider than {WIDE} um"
    if pairs:
        print(f"TopMetal2 spacing: FAIL, {len(pairs)} pairs closer than {SPACING} um over more than {RUN} um ({summary})")
        return 1
    print(f"TopMetal2 spacing: PASS, no pair closer than {SPACING} um over more than {RUN} um ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
