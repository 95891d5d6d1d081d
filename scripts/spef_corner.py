#!/usr/bin/env python3
"""Writes one corner's SPEF from the nominal extraction, with every capacitance scaled."""

import argparse
import os
import sys


def scale_last(line, scale):
    head, _, value = line.rstrip("\n").rpartition(" ")
    return f"{head} {float(value) * scale:.9g}\n"


def write_corner(source, target, scale, note):
    section = None
    nets = 0
    partial = target + ".partial"
    with open(source) as spef, open(partial, "w") as out:
        first = spef.readline()
        if not first.startswith("*SPEF"):
            raise ValueError(f"{source}: no *SPEF header")
        out.write(first)
        out.write(f"// {note}\n")
        for number, line in enumerate(spef, start=2):
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word == "*DATE":
                line = '*DATE ""\n'
            elif word == "*C_UNIT" and line.split()[1:] != ["1", "PF"]:
                raise ValueError(f"{source}:{number}: C_UNIT other than 1 PF")
            elif word == "*D_NET":
                line = scale_last(line, scale)
                nets += 1
            elif word in ("*CONN", "*CAP", "*RES", "*END"):
                section = word
            elif section == "*CAP" and word:
                line = scale_last(line, scale)
            elif section == "*CONN" and " *L " in line:
                raise ValueError(f"{source}:{number}: pin capacitance in *CONN is not scaled")
            out.write(line)
    if not nets:
        raise ValueError(f"{source}: no *D_NET")
    os.replace(partial, target)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal")
    parser.add_argument("out")
    parser.add_argument("--scale", type=float, required=True, help="capacitance factor")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()
    note = (f"{args.corner} corner, written by scripts/spef_corner.py from {args.nominal}: "
            f"capacitance x {args.scale:g}, resistance nominal")
    try:
        nets = write_corner(args.nominal, args.out, args.scale, note)
    except (OSError, ValueError) as error:
        sys.exit(f"spef_corner: {error}")
    print(f"spef_corner: {args.out}: {nets} nets, capacitance x {args.scale:g}")


if __name__ == "__main__":
    main()
