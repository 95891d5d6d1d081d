#!/usr/bin/env python3
"""Writes the testbench's case files and their expected outputs from the reference model."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import roi_model  # noqa: E402

HEADER = "# written by tests/cases/make_cases.py; regenerate with: python3 tests/cases/make_cases.py"


def pairs(lines, start, count, spacing, length, amplitude, first_channel=7, step=53):
    for index in range(count):
        channel = (first_channel + index * step) % 126
        period = start + spacing * index
        lines.append(f"hit {channel} {period} {length + index % 4} {amplitude + 10 * index}")
        lines.append(f"hit {channel + 1} {period + index % 2} {length} {amplitude}")


def workload():
    # Groups of four channels share a 13-on, 7-off pattern, staggered over the 20-period cycle.
    lines = ["periods 170"]
    for channel in range(128):
        offset = 2 * ((channel // 4) % 10)
        for period in range(10 + offset, 160, 20):
            lines.append(f"hit {channel} {period} 13 300")
    return lines


def latency():
    lines = ["periods 64", "config 050 F81060 4411"]
    for index in range(20):
        channel = (index * 37 + 5) % 128
        lines.append(f"hit {channel} {3 + 2 * index} {1 + index % 4} {min(200 + 150 * index, 3050)}")
    # a lone long hit opens no window; neighbours across the group edges do
    lines += ["hit 50 46 6 500", "hit 31 46 3 400", "hit 32 47 2 400", "hit 95 50 3 400", "hit 96 49 3 400"]
    return lines


def burst():
    # A gain of two, so that the first burst saturates the peak of every channel. The second burst's
    # time over threshold of 5 sets a middle bit in every FIFO entry that it fills.
    second, length = 38, 5
    lines = ["periods 56", "config 040 00007F 4411", "hit 5 3 1 400"]

    # The testbench holds prim_ready low from period 34 until three periods after the second burst's
    # primitives end (in period second + length), so that they fill the FIFOs and are dropped.
    lines.append(f"ready_low 34 {second + length + 3}")
    for channel in range(128):
        lines.append(f"hit {channel} 10 2 {2100 + channel}")
        lines.append(f"hit {channel} {second} {length} {350 + channel}")
    return lines


def traffic():
    # a time radius of 0, so that a window's last period is judged in the period after it
    lines = ["periods 100", "config 040 000040 4401", "hit 5 2 1 400"]
    pairs(lines, 4, 22, 4, 2, 250)
    return lines


def traffic_wide():
    # wider radii, other FIR and a lower threshold; T of 7 is clamped to the map's deepest, 5
    lines = ["periods 100", "config 030 08F070 2673", "hit 5 2 1 400"]
    for index in range(18):
        channel = (11 + index * 41) % 124
        period = 5 + 5 * index
        lines.append(f"hit {channel} {period} {2 + index % 3} {260 + 7 * index}")
        lines.append(f"hit {channel + 3} {period + 2} 2 280")
    return lines


def age():
    lines = ["periods 215", "hit 5 2 1 400"]
    for index in range(8):
        channel = 16 + 12 * index
        lines.append(f"hit {channel} 12 30 300")
        lines.append(f"hit {channel + 1} 12 30 300")
    # Second set, held past the age limit. Each pass closes four windows, two in groups 0 and 2 or
    # two in groups 1 and 3, so the first sixteen fill the merger's order FIFO without stalling any
    # partition's descriptor input. The other 32 wait in the queue, one in every entry, and must age.
    for index in range(12):
        channel = (2 if index % 2 == 0 else 34) + 5 * (index // 2)
        for base in (channel, channel + 64):
            lines.append(f"hit {base} {100 + 2 * index} 4 300")
            lines.append(f"hit {base + 1} {100 + 2 * index} 4 300")
    return lines


def skew():
    lines = ["periods 100", "hit 5 3 1 400", "skew 2 20 10", "idle 2 60 61", "skew 2 61 0"]
    # across both edges of group 2 and inside it, first while it is out of step, then back in step
    for start in (30, 70):
        lines += [f"hit 63 {start} 3 300", f"hit 64 {start} 3 300", f"hit 95 {start + 1} 3 300",
                  f"hit 96 {start + 1} 2 300", f"hit 70 {start + 8} 3 300", f"hit 71 {start + 8} 3 300",
                  f"hit 20 {start + 4} 2 300", f"hit 21 {start + 4} 2 300"]
    # Group 1 stops after 20 channels, so the next sof comes early. The two order errors that follow
    # fall on channels 32 and 33, whose hits go on over the period in which they are skipped.
    lines += ["cut 1 50 20", "hit 32 49 4 300", "hit 33 48 5 300"]
    return lines


def reset_before():
    lines = ["periods 40", "hit 5 2 1 400"]
    pairs(lines, 4, 8, 4, 2, 260)
    return lines


def reset_after():
    # Group 0 starts without a sof, so its first sample after a reset must count as channel 0.
    lines = ["periods 24", "hit 5 2 1 400", "nosof 0 0", "nosof 0 5", "nosof 0 8", "nosof 1 5", "nosof 3 5", "nosof 3 8", "nosof 3 11",
             "hit 40 9 2 300", "hit 41 9 2 300"]
    return lines


def reset_apb():
    # group 0 stops short in period 8, which raises the step-lost and order-error interrupts early
    lines = ["periods 115", "hit 5 2 1 400", "cut 0 8 10"]
    pairs(lines, 3, 2, 3, 2, 260)
    pairs(lines, 96, 3, 3, 2, 260, first_channel=30)
    return lines


def reset_both():
    lines = ["periods 30", "hit 5 2 1 400"]
    pairs(lines, 5, 2, 3, 2, 270)
    pairs(lines, 20, 2, 2, 2, 270, first_channel=60)
    return lines


REVERSAL_EPOCHS = 8


def mode_switch():
    # PRE of 15 makes windows after the switch reach back into the idle periods
    lines = [f"periods {60 + 8 * REVERSAL_EPOCHS}", "config 040 000040 4F11", "hit 5 3 1 400", "hit 44 10 4 300",
             "hit 45 11 3 300", "idle * 24 34", "relock 34", "hit 9 36 1 400", "hit 70 40 3 300", "hit 71 40 3 300",
             "hit 100 44 2 300", "hit 101 45 2 300"]
    # Eight-period epochs for the clk_sel reversals, half on each clock, each with a hit on every even
    # channel in its period 2. No two hits are neighbours, so every group queues 16 primitives and no
    # window opens. The samples are idle from period 4 until the next lock.
    for epoch in range(REVERSAL_EPOCHS):
        start = 60 + 8 * epoch
        lines.append(f"relock {start}")
        for channel in range(0, 128, 2):
            lines.append(f"hit {channel} {start + 2} 1 {300 + 3 * channel + 20 * epoch}")
        lines.append(f"idle * {start + 4} {start + 8}")
    return lines


def collision():
    # Long windows: channel 60 first (calibration), then every third channel of groups 1 and 3, one every
    # 48 periods. The neighbour one channel up is flagged every third period, which keeps the target coincident.
    lines = ["periods 1090", "hit 40 3 1 400"]
    targets = [32 + 3 * step for step in range(10)] + [97 + 3 * step for step in range(10)]
    for index, channel in enumerate([60] + targets):
        start = 8 + 48 * index
        lines.append(f"hit {channel} {start + 4} 22 300")
        for period in range(start + 4, start + 26, 3):
            lines.append(f"hit {channel + 1} {period} 1 300")
    return lines


# The bench locks the timer in design period 7, so the count wraps at period WRAP_PERIOD of this case.
WRAP_PERIOD = 80
LOCK_PERIOD = 7


def period_wrap():
    wrap = WRAP_PERIOD
    lines = [f"periods {wrap + 40}", f"quiet {65536 - LOCK_PERIOD - wrap}", "hit 5 2 1 400"]

    # Twenty windows that close well before the wrap. The first sixteen fill the merger's order FIFO, four in each
    # group, and the last four wait at the head of the queue until they age out just after the wrap.
    for index in range(5):
        channel = (2 if index % 2 == 0 else 34) + 5 * (index // 2)
        for base in (channel, channel + 64):
            lines.append(f"hit {base} {wrap - 62 + 2 * index} 4 300")
            lines.append(f"hit {base + 1} {wrap - 62 + 2 * index} 4 300")

    # sixteen windows held in the queue across the wrap, young enough to be read as good after it
    for index in range(4):
        channel = (25 if index % 2 == 0 else 50) + 3 * (index // 2)
        for base in (channel, channel + 64):
            lines.append(f"hit {base} {wrap - 30 + 2 * index} 4 300")
            lines.append(f"hit {base + 1} {wrap - 30 + 2 * index} 4 300")

    # four windows that start before the wrap and close after it
    for base in (44, 108):
        lines.append(f"hit {base} {wrap - 2} 3 300")
        lines.append(f"hit {base + 1} {wrap - 2} 3 300")
    return lines


# The held run drives held_wrap from the lock, then the quiet stretch of held_wrap_after across the wrap and
# that case's periods, all in one lock. wave_ready rises in period HELD_RELEASE of held_wrap_after, which is
# design period 65536 + HELD_RELEASE_AT.
HELD_PERIODS = 46
HELD_RELEASE = 26
HELD_RELEASE_AT = 59


def held_wrap():
    # Sixteen windows fill the merger's order FIFO, four in each partition: one in retrieval and three in
    # its descriptor buffer. A partition's first window has 15 or 16 words, more than the partition can
    # read ahead before the stall, so the windows behind it are read only after the release.
    lines = [f"periods {HELD_PERIODS}", "hit 5 2 1 400"]
    for group in range(4):
        for channel in (32 * group + 4, 32 * group + 5):
            lines.append(f"hit {channel} 8 22 300")
    for group in range(4):
        for channel in (32 * group + 20, 32 * group + 21):
            lines.append(f"hit {channel} 30 4 300")
    return lines


def held_wrap_after():
    # At the release the held windows, design periods 10 to 45, look 14 to 49 periods old on the 16-bit
    # count. These eight windows wait in the queue until then and must come out good.
    quiet = 65536 + HELD_RELEASE_AT - LOCK_PERIOD - HELD_PERIODS - HELD_RELEASE
    lines = ["periods 60", f"quiet {quiet}"]
    for group in range(4):
        for channel in (32 * group + 12, 32 * group + 13):
            lines.append(f"hit {channel} 8 3 300")
    return lines


CASES = [workload, latency, burst, traffic, traffic_wide, age, skew, reset_before, reset_after, reset_apb,
         reset_both, mode_switch, collision, period_wrap, held_wrap, held_wrap_after]


def main():
    root = os.path.abspath(os.path.join(HERE, "..", ".."))
    os.chdir(root)
    for make in CASES:
        path = os.path.join("tests", "cases", make.__name__ + ".case")
        with open(path, "w") as handle:
            handle.write("\n".join([HEADER] + make()) + "\n")
        roi_model.main([path])
    return 0


if __name__ == "__main__":
    sys.exit(main())
