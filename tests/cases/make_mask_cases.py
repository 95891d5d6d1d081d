#!/usr/bin/env python3
"""Writes the channel-mask cases of release 1.1 and their expected outputs, from the model given as argument."""

import argparse
import copy
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = "tests/cases/make_mask_cases.py"
REGENERATE = f"make eco-sources && python3 {SCRIPT} build/eco/src/model"


def mask_word(*locals_):
    return sum(1 << local for local in locals_)


def mask_track():
    # R = 1 and T = 7, which the map clamps to 5. Channel 40 is over threshold in every period from 10 to
    # 59 and is masked from period 20 to 31. Its stored flags of 10 to 19 still meet 39 in period 12 and
    # 41 in period 24, which is T periods after its last stored flag. Cleared from 32 on, its new flags
    # meet 39 in period 29. Channel 100 is masked from period 50 to the end, and 101 fires in 51, which
    # reaches back to 100's flags of 46 to 49. The primitive of 100 ends while it is masked.
    lines = ["periods 80", "config 040 000040 4471", "hit 5 2 1 400",
             "hit 40 10 50 300", "hit 39 12 1 300", "hit 41 24 2 300", "hit 39 29 1 300",
             f"mask 20 1 {mask_word(8):08X}", "mask 32 1 00000000",
             "hit 100 40 30 300", "hit 101 51 1 300", f"mask 50 3 {mask_word(4):08X}"]
    return lines


# The burst's prim_ready is low from period 20 to 30, and its primitives end in period 25.
BURST_HOLD = (20, 30)
BURST_PERIOD = 23


def mask_burst():
    # R = 0, so no window opens. Channels 35 (group 1), 65 and 94 (group 2) and 31 (group 0) are masked.
    # Group 3's primitive in period 4 leaves the round robin after group 3. In period 8 channel 35 arrives
    # alone and groups 0 and 2 arrive together two cycles later, which group 0 must lead. In period 12
    # channel 35 arrives with groups 0 and 2 and is discarded beside them.
    masks = [mask_word(31), mask_word(3), mask_word(1, 30), 0]
    lines = ["periods 40", "config 040 000040 4410 " + " ".join(f"{word:08X}" for word in masks), "hit 5 2 1 400",
             "hit 100 2 2 300",
             "hit 35 6 2 300", "hit 4 6 2 300", "hit 68 6 2 300",
             "hit 42 10 2 300", "hit 10 10 2 300", "hit 74 10 2 300", "hit 106 11 1 300"]
    # every channel ends a hit in period 17 with prim_ready high, so the receivers fill and empty
    for channel in range(128):
        lines.append(f"hit {channel} 15 2 {300 + 3 * (channel % 7)}")
    start, end = BURST_HOLD
    lines.append(f"hold_prims {start * 64} {end * 64}")
    for channel in range(128):
        lines.append(f"hit {channel} {BURST_PERIOD} 2 {320 + channel}")
    return lines


def mask_regs():
    # Group 1's even channels end a hit in period 14, one every four cycles, while a write of
    # CHANNEL_MASK1 lands among them. Group 1 then stays masked until presetn in period 26.
    lines = ["periods 48", "hit 5 2 1 400", "hit 44 5 2 300", "hit 45 5 2 300", "landing 14 1 FFFFFFFF"]
    for channel in range(32, 64, 2):
        lines.append(f"hit {channel} 12 2 300")
    lines += ["hit 50 20 2 300", "hit 51 20 2 300", "hit 80 20 2 300", "hit 81 20 2 300", "presetn 26",
              "hit 56 32 2 300", "hit 57 32 2 300", "hit 33 36 1 300"]
    return lines


def mask_regs_after():
    # CHANNEL_MASK0 is written while rst_n is low. Channel 9 is masked, so 10 has no neighbour.
    return ["periods 30", f"config 040 000040 4411 {mask_word(9):08X} 00000000 00000000 00000000", "hit 5 2 1 400",
            "hit 9 6 2 300", "hit 10 6 2 300", "hit 20 10 2 300", "hit 21 10 2 300"]


def mask_regs_defaults():
    # Both resets, presetn held low through the case: the shadows keep channel 9's mask, which the core
    # must not use before a transfer, so 9 and 10 are neighbours again.
    return ["periods 24", "hit 5 2 1 400", "hit 9 6 2 300", "hit 10 6 2 300"]


def workload_masked():
    # the release workload with one channel of each group masked
    masks = [mask_word(3), mask_word(8), mask_word(13), mask_word(30)]
    lines = ["periods 170", "config 040 000040 4411 " + " ".join(f"{word:08X}" for word in masks)]
    for channel in range(128):
        offset = 2 * ((channel // 4) % 10)
        for period in range(10 + offset, 160, 20):
            lines.append(f"hit {channel} {period} 13 300")
    return lines


CASES = [mask_track, mask_burst, mask_regs, mask_regs_after, mask_regs_defaults, workload_masked]


# Each case must tell the design it tests from one without the part it is about.

def windows_of(model, case, flags):
    return {parity: [(w.channel, w.start, w.words) for w in model.run_map(case, flags, parity)] for parity in (0, 1)}


def check_mask_track(model, case):
    results = [model.run_partition(case, group) for group in range(4)]
    raw = model.flags_of(case, results)
    stored = model.mask_flags(case, raw)
    expected = windows_of(model, case, stored)
    if expected == windows_of(model, case, raw):
        raise ValueError("mask_track: the windows do not depend on the mask")

    # a mask applied to the whole map when a period is judged, instead of to the flags it stores
    judged = set()
    for channel, period in raw:
        strobe = (period + case.config.time_radius + 1) * model.PERIOD_CYCLES + model.STROBE_PHASE
        mask, _, _ = model.mask_between(case, strobe, strobe + model.STROBE_SPREAD)
        if not mask >> channel & 1:
            judged.add((channel, period))
    if expected == windows_of(model, case, judged):
        raise ValueError("mask_track: the windows do not tell the stored flags from a judged mask")


def check_mask_burst(model, case):
    prims, _, _, _ = model.run_case(case)
    sent, dropped, _ = model.primitive_path(case, prims)
    if not any(case.config.mask >> prim.channel & 1 for prim in dropped):
        raise ValueError("mask_burst: no masked primitive is dropped by its partition")

    # masked primitives that enter the receivers, and are thrown away only when the round robin takes them
    unmasked = copy.deepcopy(case)
    unmasked.config.mask0 = unmasked.config.mask1 = unmasked.config.mask2 = unmasked.config.mask3 = 0
    all_prims, _, _, _ = model.run_case(unmasked)
    slot_sent, slot_dropped, _ = model.primitive_path(unmasked, all_prims)
    kept = [(prim.channel, prim.end_edge) for prim, _ in slot_sent if not case.config.mask >> prim.channel & 1]
    if len(slot_dropped) == len(dropped):
        raise ValueError("mask_burst: PRIM_DROP does not tell a discard at entry from one in the round robin")
    if kept == [(prim.channel, prim.end_edge) for prim, _ in sent]:
        raise ValueError("mask_burst: the order does not tell a discard at entry from one in the round robin")


CHECKS = {"mask_track": check_mask_track, "mask_burst": check_mask_burst}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="folder of the patched model (build/eco/src/model after make eco-sources)")
    arguments = parser.parse_args(argv)
    sys.path.insert(0, os.path.abspath(arguments.model))
    import roi_model as model

    os.chdir(os.path.abspath(os.path.join(HERE, "..", "..")))
    header = f"# written by {SCRIPT}; regenerate with: {REGENERATE}"
    for make in CASES:
        name = make.__name__
        path = os.path.join("tests", "cases", name + ".case")
        text = "\n".join([header] + make()) + "\n"
        case = model.parse_case(text, path)
        if name in CHECKS:
            CHECKS[name](model, case)
        lines = model.expected_lines(case, path)
        lines[0] = f"# written by {SCRIPT} from {path} with the patched model; regenerate with: {REGENERATE}"
        with open(path, "w") as handle:
            handle.write(text)
        with open(os.path.join("tests", "cases", name + ".exp"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
