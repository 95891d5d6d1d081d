#!/usr/bin/env python3
"""Writes the ECO sign-off's frozen exceptions: the start cells that the patch removed as dead.

Reads the patch stage's cell list (change, cell, master) and writes a TOML [frozen] table with
the removed cells' names. With --check, compares with an existing file instead and fails on any
difference, so that the committed list follows the layout.
"""
import argparse
import sys

HEADER = """# written by scripts/eco_frozen.py from the ECO patch stage's cell list; regenerate with
# make eco-frozen-list. The start cells that the patch removed as dead gates (no load left once the
# patched cones were in), with the antenna diodes that stood on their outputs.
"""


def render(cells):
    names = sorted({line.split("\t")[1] for line in cells if line.startswith("removed\t")})
    if not names:
        raise SystemExit("eco frozen: FAIL, the patch removed no cell, which this change must")
    body = ",\n".join(f'    "{name}"' for name in names)
    return (HEADER + "[frozen]\nexcept = [\n" + body + ",\n]\n"
            + 'reason = "dead gates of the patched cones, removed with their diodes; new cells, the clock '
            + 'tree\'s new buffers and the new sinks among them, are no change to the start cells"\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cells", help="patch_cells.tsv of the ECO")
    parser.add_argument("out", help="TOML file to write or check")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.cells) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    text = render(lines)
    if args.check:
        try:
            old = open(args.out).read()
        except OSError as error:
            raise SystemExit(f"eco frozen: FAIL, {error}")
        if old != text:
            raise SystemExit(f"eco frozen: FAIL, {args.out} differs from the layout's list; run make eco-frozen-list")
        print(f"eco frozen: {args.out} matches the layout")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco frozen: {text.count(chr(10) + '    ')} names written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
