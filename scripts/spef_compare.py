#!/usr/bin/env python3
"""Compares two SPEF files of one layout net by net: capacitance, resistance and net names."""

import argparse
import sys

UNITS = {"PF": 1.0, "FF": 1e-3}


def read_spef(path):
    """Each net's total capacitance in pF and summed resistance in ohms, by net name."""
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            word = fields[0]
            if word == "*C_UNIT":
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif word == "*R_UNIT" and fields[1:] != ["1", "OHM"]:
                raise ValueError(f"{path}:{number}: R_UNIT other than 1 OHM")
            elif word == "*NAME_MAP":
                section = word
            elif word == "*D_NET":
                if scale is None:
                    raise ValueError(f"{path}:{number}: no C_UNIT before the nets")
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * scale, 0.0]
                section = word
            elif word in ("*CONN", "*CAP", "*RES", "*END", "*PORTS"):
                section = word
            elif section == "*NAME_MAP" and word.startswith("*"):
                names[word] = fields[1]
            elif section == "*RES":
                nets[net][1] += float(fields[3])
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def compare(ours, theirs, tolerance, floor):
    """Lines of the comparison and whether it stays within the tolerance."""
    lines = []
    ok = True
    only_ours = sorted(set(ours) - set(theirs))
    only_theirs = sorted(set(theirs) - set(ours))
    lines.append(f"nets: {len(ours)} and {len(theirs)}, {len(only_ours)} and {len(only_theirs)} of them in one file only")
    if only_ours or only_theirs:
        ok = False
        lines.append(f"  only in the first: {' '.join(only_ours[:5])}")
        lines.append(f"  only in the second: {' '.join(only_theirs[:5])}")

    for index, label, unit in ((0, "capacitance", "pF"), (1, "resistance", "ohm")):
        first = sum(values[index] for values in ours.values())
        second = sum(values[index] for values in theirs.values())
        change = (first - second) / second if second else 0.0
        lines.append(f"total {label}: {first:.6f} and {second:.6f} {unit} ({change:+.2e})")
        if abs(change) > tolerance:
            ok = False

    worst = (0.0, None)
    for net in set(ours) & set(theirs):
        first, second = ours[net][0], theirs[net][0]
        if abs(first - second) <= floor:
            continue
        change = abs(first - second) / max(abs(second), floor)
        worst = max(worst, (change, net), key=lambda item: item[0])
    lines.append(f"largest net capacitance change: {worst[0]:.2e}" + (f" ({worst[1]})" if worst[1] else ""))
    if worst[0] > tolerance:
        ok = False

    largest = sorted(set(ours) & set(theirs), key=lambda net: -theirs[net][0])[:5]
    for net in largest:
        lines.append(f"  {net}: {ours[net][0]:.6f} and {theirs[net][0]:.6f} pF, "
                     f"{ours[net][1]:.1f} and {theirs[net][1]:.1f} ohm")
    return lines, ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=1e-5, help="largest relative change")
    parser.add_argument("--floor", type=float, default=1e-8, help="capacitance change in pF always let pass")
    args = parser.parse_args()
    try:
        lines, ok = compare(read_spef(args.first), read_spef(args.second), args.tolerance, args.floor)
    except (OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"spef_compare: {error}")
    print(f"{args.first} against {args.second}")
    print("\n".join(lines))
    print("spef_compare: " + ("match" if ok else f"differ beyond {args.tolerance:g}"))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
