#!/usr/bin/env python3
"""Writes release 2.1's expected outputs of every case in tests/cases, from the model given as argument."""

import argparse
import glob
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.relpath(os.path.abspath(__file__), os.path.join(HERE, "..", ".."))
REGENERATE = f"make r21-sources && python3 {SCRIPT} build/r21/src/model"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="folder of release 2.1's roi_model.py")
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs")
    arguments = parser.parse_args()
    if not os.path.isfile(os.path.join(arguments.model, "roi_model.py")):
        sys.exit(f"make_r21_expected: no roi_model.py in {arguments.model}")
    sys.path.insert(0, arguments.model)
    import roi_model

    cases = sorted(glob.glob(os.path.join(HERE, "*.case")))
    if not cases:
        sys.exit("make_r21_expected: no cases in tests/cases")
    stale = []
    for path in cases:
        name = os.path.splitext(os.path.basename(path))[0]
        with open(path) as handle:
            case = roi_model.parse_case(handle.read(), path)
        lines = roi_model.expected_lines(case, path)
        lines[0] = f"# written by {SCRIPT} from tests/cases/{name}.case; regenerate with: {REGENERATE}"
        text = "\n".join(lines) + "\n"
        out = os.path.join(HERE, "r21", name + ".exp")
        if arguments.check:
            if not os.path.isfile(out) or open(out).read() != text:
                stale.append(name)
        else:
            os.makedirs(os.path.dirname(out), exist_ok=True)
            with open(out, "w") as handle:
                handle.write(text)
    if stale:
        sys.exit(f"make_r21_expected: stale or missing: {' '.join(stale)}")
    print(f"make_r21_expected: {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
