#!/usr/bin/env python3
"""Writes a mode's SDC for hand-off at one corner, with the port budgets made absolute.

Each budget counts from the register that the sign-off command's at_mean_arrival names as
reference pin, the one nearest the mean clock arrival, at its late arrival for -max and its early one for -min,
as the timing session of that corner (flow/handoff/arrival.tcl) measured them. Lines of an
addition file (--add) go at the end, each with the comment above it.
"""

import argparse
import os
import re
import sys

SIGNOFF_SDC = "/opt/signoff/sdc.tcl"

MEAN = re.compile(r"^(\s*)set (\w+) \[at_mean_arrival (\S+)\]\s*$")
# An addition may only disable an arc, hold a pin constant or give a port a zero delay
ADDITION = re.compile(
    r"^(set_disable_timing (-from \w+ -to \w+ )?\[get_cells [^]$\\]+\]"
    r"|set_case_analysis [01] \[get_(ports|pins) [^]$\\]+\]"
    r"|set_input_delay 0(\.0*)? -clock \w+ \[get_ports [^]$\\]+\])$")

DELAY = re.compile(
    r"^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) "
    r"((?:-(?:max|min|rise|fall|add_delay|clock_fall) )*)"
    r"(-?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?) (.+)$")


class SdcError(Exception):
    pass


def read_arrivals(path):
    arrivals = {}
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SdcError(f"{path}:{number}: expected clock, mean, early, late and pin")
            clock, mean, early, late, pin = fields
            arrivals[clock] = {"mean": float(mean), "-min": float(early), "-max": float(late), "pin": pin}
    return arrivals


def convert(lines, arrivals, corner, source):
    means = {}
    out = []
    for number, line in enumerate(lines, start=1):
        where = f"{source}:{number}"
        text = line.rstrip("\n")
        if re.match(r"^\s*source\s", text):
            if text.split()[1] != SIGNOFF_SDC:
                raise SdcError(f"{where}: sources a file the hand-off set does not hold")
            continue

        match = MEAN.match(text)
        if match:
            indent, name, clock = match.groups()
            if clock not in arrivals:
                raise SdcError(f"{where}: no arrival for clock {clock}")
            means[name] = clock
            arrival = arrivals[clock]
            if arrival["pin"] == "-":
                out.append(f"{indent}# {clock} reaches no register, so its budgets count from its edge.")
                continue
            out.append(f"{indent}# {clock} reaches the registers {arrival['mean']:.4f} ns after its edge on average "
                       f"at the {corner} corner.")
            out.append(f"{indent}# The budgets count from the register nearest that mean, {arrival['pin']}:")
            out.append(f"{indent}# its late arrival ({arrival['-max']:.4f} ns) for -max and its early arrival "
                       f"({arrival['-min']:.4f} ns) for -min are")
            out.append(f"{indent}# added to input budgets and taken off output budgets.")
            continue

        match = DELAY.match(text)
        if match and match.group(3) in means:
            indent, command, name, options, budget, objects = match.groups()
            clock = means[name]
            sides = [side for side in ("-max", "-min") if side in options.split()]
            if len(sides) != 1:
                raise SdcError(f"{where}: a budget needs -max or -min")
            # An output's budget is the time its outside path takes before the capture edge, which
            # reaches the registers that much later, so the arrival comes off that budget.
            arrival = arrivals[clock][sides[0]]
            delay = float(budget) + (arrival if command == "set_input_delay" else -arrival)
            out.append(f"{indent}{command} -clock {clock} {options}{delay:.4f} {objects}")
            continue

        for name in means:
            if re.search(rf"\${name}\b", text):
                raise SdcError(f"{where}: ${name} used where no budget can be read")
        if re.search(r"at_mean_arrival|mean_clock_arrival", text):
            raise SdcError(f"{where}: mean arrival left unresolved")
        out.append(text)
    if not means:
        raise SdcError(f"{source}: no port budget counts from a mean arrival")
    return out


def read_additions(path):
    """The addition file without its title: each command must have its reason on the line above."""
    with open(path) as lines:
        text = lines.read().splitlines()
    while text and text[0].startswith("#"):
        text.pop(0)
    out = []
    previous = ""
    for line in text:
        stripped = line.strip()
        if stripped and not stripped.startswith("#"):
            where = f"{path}: {stripped}"
            if not ADDITION.match(stripped):
                raise SdcError(f"{where}: only set_disable_timing, set_case_analysis and a zero "
                               "set_input_delay may be added")
            if not previous.startswith("#") or len(previous) < 3:
                raise SdcError(f"{where}: no reason on the line above")
        out.append(line.rstrip())
        previous = stripped
    if not any(line and not line.startswith("#") for line in out):
        raise SdcError(f"{path}: no command to add")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc")
    parser.add_argument("arrival")
    parser.add_argument("out")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--add", help="file of lines for the hand-off SDC alone")
    args = parser.parse_args()
    try:
        with open(args.sdc) as sdc:
            body = convert(sdc, read_arrivals(args.arrival), args.corner, args.sdc)
        additions = read_additions(args.add) if args.add else []
    except (OSError, ValueError, SdcError) as error:
        sys.exit(f"handoff_sdc: {error}")

    # The clocks exist only after their create_clock lines, so the propagation goes after them.
    clocks = [i for i, line in enumerate(body) if line.startswith("create_clock")]
    if not clocks:
        sys.exit(f"handoff_sdc: {args.sdc}: no create_clock")
    body[clocks[-1] + 1:clocks[-1] + 1] = [
        "# The layout's clock trees are built, and the budgets below count on propagated clocks.",
        "set_propagated_clock [all_clocks]"]
    if additions:
        body += ["", "# Additions for a plain timer, which sign-off does without", f"# from {args.add}"] + additions
    sources = [args.sdc, args.arrival] + ([args.add] if args.add else [])
    lines = [f"# Written by scripts/handoff_sdc.py for the {args.corner} corner, from {', '.join(sources[:-1])}",
             f"# and {sources[-1]}", ""] + body
    partial = args.out + ".partial"
    with open(partial, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(partial, args.out)
    print(f"handoff_sdc: {args.out}")


if __name__ == "__main__":
    main()
