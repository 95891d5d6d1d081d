#!/usr/bin/env python3
"""Power of each unit and cell group from sign-off's per-instance power, before and after a change."""

import argparse
import csv
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clk_|port_clock|apb_balance)|_clock(_\d+)?$")


def kind(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM (estimate)"
    if cell == "roi_partition":
        return "partitions"
    if re.match(r"sg13g2_s?lgcp_", cell):
        return "clock gates"
    if re.match(r"sg13g2_(sdf|df|dll|dlh)", cell):
        return "flops"
    if re.match(r"sg13g2_(buf|inv)_", cell) and CLOCK_NAMES.search(instance.split(".")[-1].split("/")[-1]):
        return "clock buffers"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "fill and diodes"
    return "logic"


def unit(instance):
    parts = re.split(r"[./]", instance.replace("\\", ""), maxsplit=1)
    return parts[0] if len(parts) > 1 else "(level)"


def read(path):
    groups = {}
    total = 0.0
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: header {header} is not {COLUMNS}")
        count = 0
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            try:
                watts = float(row[5])
            except ValueError:
                raise ValueError(f"{path}:{number}: total_w {row[5]!r} is no number") from None
            key = (unit(row[0]), kind(row[0], row[1]))
            power, cells = groups.get(key, (0.0, 0))
            groups[key] = (power + watts, cells + 1)
            total += watts
            count += 1
    if count == 0:
        raise ValueError(f"{path}: no instances")
    return groups, total


def table(before, after, threshold):
    keys = sorted(set(before) | set(after))
    rows = []
    for key in keys:
        old_mw, old_cells = before.get(key, (0.0, 0))
        new_mw, new_cells = after.get(key, (0.0, 0))
        if max(old_mw, new_mw) * 1e3 < threshold:
            continue
        rows.append((key[0], key[1], old_cells, old_mw * 1e3, new_cells, new_mw * 1e3))
    rows.sort(key=lambda row: -max(row[3], row[5]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="instances.tsv of the earlier run")
    parser.add_argument("after", help="instances.tsv of the later run")
    parser.add_argument("--threshold", type=float, default=0.05, help="smallest group shown, mW")
    parser.add_argument("--out", help="reStructuredText table, else standard output")
    args = parser.parse_args()
    try:
        before, before_total = read(args.before)
        after, after_total = read(args.after)
    except (OSError, ValueError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    rows = table(before, after, args.threshold)
    shown_before = sum(row[3] for row in rows)
    shown_after = sum(row[5] for row in rows)
    rows.append(("other groups", "", "", before_total * 1e3 - shown_before, "", after_total * 1e3 - shown_after))
    rows.append(("total", "", "", before_total * 1e3, "", after_total * 1e3))
    header = ("Unit", "Group", "Cells before", "mW before", "Cells after", "mW after")
    cells = [header] + [(a, b, str(c), f"{d:.2f}", str(e), f"{f:.2f}") for a, b, c, d, e, f in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(value.ljust(w) for value, w in zip(row, widths)) for row in cells[1:]]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
