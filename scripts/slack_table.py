#!/usr/bin/env python3
"""Flow against sign-off slack at each mode and corner of a level, as a table for the run records."""

import argparse
import json
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LATE = ("setup", "output_setup", "recovery")
EARLY = ("hold", "output_hold", "removal")


def signoff_slack(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    items = report["checks"]["slack"]["items"]
    worst = {}
    for item in items:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in LATE + EARLY:
            continue
        match = re.match(r"(-?[0-9.]+(?:e-?[0-9]+)?) ns", item["text"])
        if not match:
            raise ValueError(f"{report_path}: unparsed slack item {item['name']}: {item['text']!r}")
        side = "setup" if parts[0] in LATE else "hold"
        key = (parts[1], parts[2], side)
        worst[key] = min(worst.get(key, float("inf")), float(match.group(1)))
    if not worst:
        raise ValueError(f"{report_path}: no slack items")
    return worst


def flow_slack(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            level, mode, corner, setup, hold = fields
            rows.append((mode, corner, float(setup), float(hold)))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="flow_slack.tsv of the level")
    parser.add_argument("report", help="report.json of the level's sign-off run")
    args = parser.parse_args()
    try:
        flow = flow_slack(args.flow)
        signoff = signoff_slack(args.report)
        lines = []
        for mode, corner, setup, hold in flow:
            signoff_setup = signoff[(mode, CORNERS[corner], "setup")]
            signoff_hold = signoff[(mode, CORNERS[corner], "hold")]
            lines.append((mode, corner, f"{setup:+.3f}", f"{signoff_setup:+.3f}", f"{setup - signoff_setup:+.3f}",
                          f"{hold:+.3f}", f"{signoff_hold:+.3f}", f"{hold - signoff_hold:+.3f}"))
    except (OSError, ValueError, KeyError) as error:
        print(f"slack_table: {error}", file=sys.stderr)
        return 1
    header = ("Mode", "Corner", "Flow setup", "Sign-off setup", "Difference", "Flow hold", "Sign-off hold", "Difference")
    widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in lines:
        print("  ".join(value.ljust(w) for value, w in zip(row, widths)))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
