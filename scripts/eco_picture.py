#!/usr/bin/env python3
"""Picture of the ECO top's logic band: release cells grey, the ECO's logic red, its clock cells
blue, from the final DEF and the cell LEF, drawn by ImageMagick."""
import argparse
import re
import subprocess
import sys
import tempfile


def macro_sizes(lefs):
    sizes = {}
    macro = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("release_def", help="the released top's final DEF: cells in it are the release's")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--band", type=float, default=330.0, help="height of the band below the die's top edge, um")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    component = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    release = set()
    for line in open(args.release_def):
        match = component.match(line)
        if match:
            release.add(match.group(1))
    units = 1000.0
    die = None
    cells = []
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        match = component.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            if master.startswith("sg13g2_fill") or master not in sizes:
                continue
            kind = "release" if name in release else ("clock" if "clk" in name else "eco")
            cells.append((kind, master, float(x) / units, float(y) / units))
    if die is None or not cells:
        raise SystemExit("eco picture: FAIL, no die or no cells in the DEF")
    scale = args.width / die[0]
    height = int(args.band * scale)
    bottom = die[1] - args.band
    colours = {"release": "#b8b8b8", "eco": "#d01010", "clock": "#1030e0"}
    counts = {kind: 0 for kind in colours}
    with tempfile.NamedTemporaryFile("w", suffix=".mvg", delete=False) as mvg:
        mvg.write(f"viewbox 0 0 {args.width} {height}\nfill white\nrectangle 0,0 {args.width},{height}\n")
        for kind in ("release", "eco", "clock"):
            mvg.write(f"fill {colours[kind]}\n")
            for cell_kind, master, x, y in cells:
                if cell_kind != kind or y + sizes[master][1] < bottom:
                    continue
                counts[kind] += 1
                w, h = sizes[master]
                x0 = x * scale
                y0 = (die[1] - y - h) * scale
                # every cell at least a pixel wide, so that single new cells show
                mvg.write(f"rectangle {x0:.1f},{y0:.1f} {max(x0 + w * scale, x0 + 1):.1f},{y0 + max(h * scale, 1):.1f}\n")
        path = mvg.name
    subprocess.run(["convert", "-size", f"{args.width}x{height}", f"mvg:{path}", "-colors", "16", f"PNG8:{args.out}"], check=True)
    print(f"eco picture: {counts['release']} release cells, {counts['eco']} ECO cells, {counts['clock']} ECO clock cells drawn")


if __name__ == "__main__":
    sys.exit(main())
