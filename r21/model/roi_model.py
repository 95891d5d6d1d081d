#!/usr/bin/env python3
"""Reference model of fraser-roi.

Primitive content and timing are exact to the cycle, and with a channel mask the primitive path is
followed cycle by cycle, FIFO drops included. Windows are exact as descriptors and in their order;
which of them a full queue drops, and in which period a word is read, are left to the testbench.
Periods count from the one the timer locks on, or from the end of a quiet stretch after that lock; the
design's own count adds an offset per lock.
"""

import argparse
import sys
from dataclasses import dataclass, field

CHANNELS = 128
GROUP_CHANNELS = 32
PERIOD_CYCLES = 64
PRIM_LATENCY = 8
MAP_DEPTH = 12
WINDOW_MAX = 32
QUEUE_ENTRIES = 32
AGE_LIMIT = 64

# primitive path: FIFO entries in a partition, words a top receiver holds before its ready falls
PRIM_FIFO = 16
RECEIVER_MARK = 2
PRIM_REGISTER = 5     # edges from the capture of the hit-ending sample to the partition's primitive register

# The map takes period q's flags at phase 16 of q + 1, a few edges either way with the pipeline.
STROBE_PHASE = 16
STROBE_SPREAD = 3


# configuration words as the APB registers hold them
@dataclass
class Config:
    threshold: int = 0x040
    fir: int = 0x000040
    coinc: int = 0x4411
    mask0: int = 0
    mask1: int = 0
    mask2: int = 0
    mask3: int = 0

    @property
    def mask(self):
        """Channel c is masked when bit c is set."""
        return self.mask0 | self.mask1 << 32 | self.mask2 << 64 | self.mask3 << 96

    @property
    def coefficients(self):
        return [signed(self.fir >> shift & 0xFF, 8) for shift in (0, 8, 16)]

    @property
    def radius(self):
        return self.coinc & 0x3

    @property
    def time_radius(self):
        return min(self.coinc >> 4 & 0x7, (MAP_DEPTH - 2) // 2)

    @property
    def pre(self):
        return self.coinc >> 8 & 0xF

    @property
    def post(self):
        return self.coinc >> 12 & 0xF


def set_map_depth(depth):
    """The time radius is clamped to (depth - 2) / 2."""
    global MAP_DEPTH
    if depth % 2 or not 4 <= depth <= 12:
        raise ValueError(f"map depth {depth} is not an even number from 4 to 12")
    MAP_DEPTH = depth


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


@dataclass
class Hit:
    channel: int
    period: int
    length: int
    amplitude: int


@dataclass
class MaskChange:
    """A mask change that the testbench starts just after the strobe of its period, on its own APB thread.

    A mask line writes one CHANNEL_MASK register, which is in the core before the next strobe. presetn
    clears every register, and the defaults are in the core before the strobe two periods on. A landing
    line is a mask write that the testbench times to reach the core while the primitives that end in its
    period arrive at the merger, and it is in the core before the strobe of the period after.
    """
    kind: str
    period: int
    register: int = 0
    word: int = 0

    @property
    def window(self):
        """First and last edge, from the lock, at which the receivers may see either mask."""
        start = self.period * PERIOD_CYCLES
        if self.kind == "landing":
            return start, start + PERIOD_CYCLES + STROBE_PHASE
        end = self.period + (2 if self.kind == "presetn" else 1)
        return start + STROBE_PHASE + STROBE_SPREAD + 1, end * PERIOD_CYCLES + STROBE_PHASE

    def apply(self, mask):
        if self.kind == "presetn":
            return 0
        shift = 32 * self.register
        return mask & ~(0xFFFFFFFF << shift) | (self.word & 0xFFFFFFFF) << shift


@dataclass
class Case:
    """Stimulus of one epoch: every period is driven in full unless the case says otherwise."""
    name: str = "case"
    periods: int = 0
    config: Config = field(default_factory=Config)
    hits: list = field(default_factory=list)
    idle: set = field(default_factory=set)          # (group, period)
    nosof: set = field(default_factory=set)         # (group, period)
    skews: dict = field(default_factory=dict)       # group -> [(from period, cycles)]
    cuts: dict = field(default_factory=dict)        # (group, period) -> channels driven
    relocks: list = field(default_factory=list)     # periods at which the timer locks again
    quiet: int = 0                                  # periods at the base levels between the lock and period 0
    changes: list = field(default_factory=list)     # MaskChange, in the order the testbench makes them
    prim_hold: list = field(default_factory=list)   # (from edge, to edge): prim_ready low at these edges

    def skew(self, group, period):
        cycles = 0
        for start, value in sorted(self.skews.get(group, [])):
            if period >= start:
                cycles = value
        return cycles

    def epoch(self, period):
        return sum(1 for start in self.relocks if period >= start)

    def epoch_start(self, period):
        return max([0] + [start for start in self.relocks if period >= start])


def parse_case(text, name="case"):
    case = Case(name=name)
    for number, raw in enumerate(text.splitlines(), 1):
        words = raw.split("#")[0].split()
        if not words:
            continue
        key = words[0]
        groups = range(4) if words[1:2] == ["*"] else None
        if key == "config":
            values = [int(word, 16) for word in words[1:]]
        elif key in ("mask", "landing"):
            values = [int(word) for word in words[1:3]] + [int(word, 16) for word in words[3:]]
        else:
            values = [0 if word == "*" else int(word) for word in words[1:]]
        if key == "periods":
            case.periods = values[0]
        elif key == "config":
            case.config = Config(*values)
        elif key == "hit":
            case.hits.append(Hit(*values))
        elif key == "idle":
            for group in groups or [values[0]]:
                for period in range(values[1], values[2]):
                    case.idle.add((group, period))
        elif key == "nosof":
            for group in groups or [values[0]]:
                case.nosof.add((group, values[1]))
        elif key == "cut":
            case.cuts[values[0], values[1]] = values[2]
        elif key == "skew":
            case.skews.setdefault(values[0], []).append((values[1], values[2]))
        elif key == "relock":
            case.relocks.append(values[0])
        elif key == "quiet":
            case.quiet = values[0]
        elif key in ("mask", "landing"):
            if len(values) != 3 or not 0 <= values[1] <= 3:
                raise ValueError(f"{name}:{number}: {key} takes a period, a register (0 to 3) and a word")
            case.changes.append(MaskChange(key, values[0], values[1], values[2]))
        elif key == "presetn":
            case.changes.append(MaskChange(key, values[0]))
        elif key == "hold_prims":
            case.prim_hold.append((values[0], values[1]))
        elif key in ("run", "reset", "stall", "ready", "ready_low", "apb", "note"):
            pass  # testbench directives
        else:
            raise ValueError(f"{name}:{number}: unknown line {raw!r}")
    return case


def base_level(channel):
    return 500 + 5 * channel


def noise(channel, period):
    return (channel * 37 + period * 11) % 7 - 3


def sample_value(case, channel, period):
    """The ADC value that the testbench drives for a channel in a period (relative)."""
    if period < 0:
        return base_level(channel)
    value = base_level(channel) + noise(channel, period)
    for hit in case.hits:
        if hit.channel == channel and hit.period <= period < hit.period + hit.length:
            value += hit.amplitude
    return saturate(value, 0, 4095)


@dataclass
class Capture:
    edge: int       # capture edge, cycles after the lock edge of its epoch's first period
    period: int     # relative period of the capture (by edge)
    phase: int
    local: int      # channel that the testbench means
    value: int
    sof: bool
    driven_period: int
    order_error: bool = False


def captures(case, group):
    """Samples of one group in capture order. A period's samples sit at phases 2c + skew."""
    found = []
    for period in range(case.periods):
        if (group, period) in case.idle:
            continue
        skew = case.skew(group, period)
        for local in range(case.cuts.get((group, period), GROUP_CHANNELS)):
            edge = period * PERIOD_CYCLES + 2 * local + skew
            found.append(Capture(edge, edge // PERIOD_CYCLES, edge % PERIOD_CYCLES, local,
                                 sample_value(case, GROUP_CHANNELS * group + local, period),
                                 local == 0 and (group, period) not in case.nosof, period))
    edges = [capture.edge for capture in found]
    if any(later - earlier < 2 for earlier, later in zip(edges, edges[1:])):
        raise ValueError(f"{case.name}: group {group} has two samples closer than two cycles")
    return found


def complete_periods(case, group, caps=None):
    """{period: True/False/None}; None where the testbench can't know (a lock period)."""
    caps = captures(case, group) if caps is None else caps
    result = {}
    for period in range(case.periods + 1):
        inside = [capture for capture in caps if capture.period == period]
        sofs = [capture for capture in inside if capture.sof]
        result[period] = (len(inside) == GROUP_CHANNELS and len(sofs) == 1 and sofs[0].phase == 0)
    for start in ([] if case.quiet else [0]) + case.relocks:
        result[start] = None
    return result


@dataclass
class Primitive:
    group: int
    local: int
    start: int
    tot: int
    peak: int
    total: int
    end_edge: int
    epoch: int

    @property
    def channel(self):
        return GROUP_CHANNELS * self.group + self.local

    def word(self, offset):
        """prim_data[63:0] with the design's period = relative start + offset."""
        return (self.channel << 57 | ((self.start + offset) & 0xFFFF) << 41 | self.tot << 33
                | self.peak << 21 | self.total)


def filter_output(state, value, coefficients):
    """One sample through pedestal and FIR; state is [seeded, ped, x1, x2]. Returns y."""
    seeded, pedestal, x1, x2 = state
    if not seeded:
        pedestal = value
    x = signed(value - pedestal, 13)
    if value > pedestal:
        new_pedestal = pedestal + 1
    elif value < pedestal:
        new_pedestal = pedestal - 1
    else:
        new_pedestal = pedestal
    c0, c1, c2 = coefficients
    y = (c0 * x + c1 * x1 + c2 * x2) >> 6
    state[:] = [1, new_pedestal, x, x1]
    return y


def run_partition(case, group, config_at=None):
    """Primitives and over flags (by channel and period) of one group."""
    config_at = config_at or (lambda period: case.config)
    caps = captures(case, group)
    # A quiet stretch holds every channel at its base level, which leaves the pedestal exactly there.
    if case.quiet:
        states = [[1, base_level(GROUP_CHANNELS * group + local), 0, 0] for local in range(GROUP_CHANNELS)]
    else:
        states = [[0, 0, 0, 0] for _ in range(GROUP_CHANNELS)]
    hits = [None] * GROUP_CHANNELS
    over = {}
    prims = []
    channel = GROUP_CHANNELS - 1
    head = 0
    for capture in caps:
        channel = 0 if capture.sof else (channel + 1) % GROUP_CHANNELS
        if channel != capture.local:
            raise ValueError(f"{case.name}: group {group} period {capture.driven_period} puts a sample on another channel")

        # A sample that misses the prefetched state is neither filtered nor judged, and the prefetch
        # moves on to the next channel, so only that sample is refused.
        if channel != head:
            capture.order_error = True
            head = (channel + 1) % GROUP_CHANNELS
            continue
        head = (channel + 1) % GROUP_CHANNELS

        config = config_at(capture.period)
        y = filter_output(states[channel], capture.value, config.coefficients)
        is_over = y > config.threshold
        over[channel, capture.period] = is_over
        hit = hits[channel]
        if is_over:
            if hit is None:
                hits[channel] = [capture.period, 1, min(y, 4095), y]
            else:
                hit[1] = min(hit[1] + 1, 255)
                hit[2] = max(hit[2], min(y, 4095))
                hit[3] = min(hit[3] + y, (1 << 21) - 1)
        elif hit is not None:
            prims.append(Primitive(group, channel, hit[0], hit[1], hit[2], hit[3], capture.edge,
                                   case.epoch(capture.period)))
            hits[channel] = None
    return prims, over, caps


def flags_of(case, results):
    """{(channel, period): 1} of the flags that reach the map, masked by the group's step check."""
    flags = set()
    for group, (_, over, caps) in enumerate(results):
        complete = complete_periods(case, group, caps)
        for (local, period), value in over.items():
            if value and complete.get(period):
                flags.add((GROUP_CHANNELS * group + local, period))
    return flags


@dataclass
class Window:
    channel: int
    start: int      # relative
    words: int      # data words minus one
    push: int       # relative period in which the map pushes it (judged period + T + 1)
    epoch: int
    parity: int

    @property
    def end(self):
        return self.start + 2 * (self.words + 1) - 1


def coincident(flags, channel, period, radius, time_radius):
    if (channel, period) not in flags:
        return False
    for other in range(channel - radius, channel + radius + 1):
        if other == channel or not 0 <= other < CHANNELS:
            continue
        for moment in range(period - time_radius, period + time_radius + 1):
            if (other, moment) in flags:
                return True
    return False


def run_map(case, flags, parity, config_at=None):
    """Descriptors in push order, for a design offset of the given parity (the lock period's)."""
    config_at = config_at or (lambda period: case.config)
    windows = []
    state = [None] * CHANNELS   # [start, last] of an open window
    last_period = case.periods + 16
    for judged in range(-8, last_period):
        config = config_at(judged)
        time_radius = config.time_radius
        epoch = case.epoch(judged)
        first = case.epoch_start(judged) - case.quiet if epoch == 0 else None

        for k in range(CHANNELS // 2):
            for channel in (k, k + CHANNELS // 2):
                hit = coincident(flags, channel, judged, config.radius, time_radius) if config.radius else False
                window = state[channel]
                if hit and window is None:
                    start = even_below(judged - config.pre, parity)
                    if first is not None:
                        start = max(start, even_above(first, parity))
                    window = state[channel] = [start, judged, epoch]
                elif hit:
                    window[1] = judged
                if window is None:
                    continue

                # close at the odd end, so that the last sample is written before the window is read
                end = odd_end(window[1] + config.post, parity)
                closing = min(end, window[0] + WINDOW_MAX - 1)
                if judged >= closing:
                    # a flag in an odd first period with POST 0 ends before the clipped start: no descriptor
                    if closing > window[0]:
                        windows.append(Window(channel, window[0], (closing - window[0] + 1) // 2 - 1,
                                              judged + time_radius + 1, window[2], parity))
                    if end > closing:
                        window[0] = closing + 1
                    else:
                        state[channel] = None
    return windows


# Channel mask

def uses_mask(case):
    return bool(case.changes or case.prim_hold or case.config.mask)


def mask_steps(case):
    """[(change, mask before, mask after)] in the order of the changes. presetn also takes THRESHOLD, FIR
    and COINC back to their defaults, which this model follows only where they already hold them."""
    steps = []
    mask = case.config.mask
    for change in case.changes:
        if change.kind == "presetn" and (case.config.threshold, case.config.fir, case.config.coinc) != (
                Config().threshold, Config().fir, Config().coinc):
            raise ValueError(f"{case.name}: presetn in a case whose configuration is not the default")
        after = change.apply(mask)
        steps.append((change, mask, after))
        mask = after
    for (first, _, _), (second, _, _) in zip(steps, steps[1:]):
        if second.window[0] <= first.window[1]:
            raise ValueError(f"{case.name}: the mask changes of periods {first.period} and {second.period} overlap")
    return steps


def mask_between(case, low, high):
    """(mask, bits that may differ, those of them that a landing moves) for an event that the core takes
    at some edge from low to high."""
    mask = case.config.mask
    unsure = 0
    landing = 0
    for change, before, after in mask_steps(case):
        start, end = change.window
        if high < start:
            break
        if low >= end:
            mask = after
            continue
        unsure |= before ^ after
        if change.kind == "landing":
            landing |= before ^ after
    return mask, unsure, landing


def mask_flags(case, flags):
    """The flags as the map stores them. The flag of period q is stored as 0 when its channel is masked
    at the strobe of period q + 1; flags stored before a change keep their values."""
    if not case.changes and not case.config.mask:
        return flags
    kept = set()
    for channel, period in sorted(flags):
        strobe = (period + 1) * PERIOD_CYCLES + STROBE_PHASE
        mask, unsure, _ = mask_between(case, strobe, strobe + STROBE_SPREAD)
        # A flag that meets a change only matters where it has a neighbour in reach
        if unsure >> channel & 1 and lone_flag(case, flags, channel, period):
            continue
        if unsure >> channel & 1:
            raise ValueError(f"{case.name}: the flag of channel {channel} in period {period} meets a mask change")
        if not mask >> channel & 1:
            kept.add((channel, period))
    return kept


def lone_flag(case, flags, channel, period):
    config = case.config
    return not any((other, moment) in flags
                   for other in range(channel - config.radius, channel + config.radius + 1) if other != channel
                   for moment in range(period - config.time_radius, period + config.time_radius + 1))


def primitive_path(case, prims):
    """Primitives as the top sends them, cycle by cycle from each partition's primitive register: the
    partition FIFO with its bypass and registered ready, the boundary receiver of each group, which
    discards a masked channel's primitive as it arrives, the round robin and the output stage with its
    skid. Returns [(primitive, edge at which it is first presented)], the primitives that the partition
    FIFOs dropped, and those that arrived while a landing mask change may or may not have been in the
    core (sent in this list, which the testbench judges for itself)."""
    arriving = {}
    for prim in prims:
        arriving[prim.group, prim.end_edge + PRIM_REGISTER + 1] = prim
    if not arriving:
        return [], [], []
    low_edges = [edge for start, end in case.prim_hold for edge in (start, end)]
    first = min(min(edge for _, edge in arriving), *low_edges) if low_edges else min(edge for _, edge in arriving)
    last_arrival = max(max(edge for _, edge in arriving), *low_edges) if low_edges else max(edge for _, edge in arriving)

    queue = [[] for _ in range(4)]
    ready_copy = [True] * 4
    boundary = [None] * 4          # partition output flop
    held = [[] for _ in range(4)]  # top receiver
    held_ready = [True] * 4
    last_grant = 3
    output = None
    skid = None
    sent = []
    dropped = []
    uncertain = []
    edge = first
    while edge <= last_arrival or any(queue) or any(held) or any(word is not None for word in boundary) \
            or output is not None or skid is not None:
        if edge > last_arrival + 100000:
            raise ValueError(f"{case.name}: primitives never leave, prim_ready held low")
        prim_ready = not any(start <= edge < end for start, end in case.prim_hold)

        # round robin over the receivers
        pick = None
        for step in range(1, 5):
            group = (last_grant + step) % 4
            if held[group]:
                pick = group
                break
        take = pick is not None and skid is None

        # receivers
        new_held = [list(words) for words in held]
        if take:
            word = new_held[pick].pop(0)
        for group in range(4):
            prim = boundary[group]
            if prim is None:
                continue
            mask, unsure, landing = mask_between(case, edge, edge)
            if unsure >> prim.channel & 1:
                if not landing >> prim.channel & 1:
                    raise ValueError(f"{case.name}: the primitive of channel {prim.channel} meets a mask change")
                uncertain.append(prim)
            elif mask >> prim.channel & 1:
                continue
            new_held[group].append(prim)
            if len(new_held[group]) > 4:
                raise ValueError(f"{case.name}: receiver {group} overruns")

        # partition FIFOs
        new_boundary = [None] * 4
        for group in range(4):
            prim = arriving.get((group, edge))
            pop = ready_copy[group] and bool(queue[group])
            bypass = ready_copy[group] and not queue[group] and prim is not None
            if pop:
                new_boundary[group] = queue[group].pop(0)
            elif bypass:
                new_boundary[group] = prim
            if prim is not None and not bypass:
                if len(queue[group]) < PRIM_FIFO or pop:
                    queue[group].append(prim)
                else:
                    dropped.append(prim)

        # output stage
        if output is None or prim_ready:
            if skid is not None:
                output, skid = skid, None
            elif take:
                output = word
            else:
                output = None
            if output is not None and (not sent or sent[-1][0] is not output):
                sent.append((output, edge))
        elif take:
            skid = word
        if take:
            last_grant = pick

        ready_copy = list(held_ready)
        held_ready = [len(words) < RECEIVER_MARK for words in new_held]
        held = new_held
        boundary = new_boundary
        edge += 1
    return sent, dropped, uncertain


# Rounding on the design's count, which is the relative period plus an offset of the given parity
def even_below(period, parity):
    return ((period + parity) & ~1) - parity


def even_above(period, parity):
    return even_below(period + 1, parity)


def odd_end(period, parity):
    return even_below(period, parity) + 1


def run_case(case):
    mask_steps(case)
    results = [run_partition(case, group) for group in range(4)]
    flags = mask_flags(case, flags_of(case, results))
    prims = [prim for result in results for prim in result[0]]
    windows = {parity: run_map(case, flags, parity) for parity in (0, 1)}
    complete = [complete_periods(case, group, result[2]) for group, result in enumerate(results)]
    return prims, windows, complete, flags


def merge_order(prims):
    """Primitives in the order the merger presents them with prim_ready high: by the cycle each reaches
    the merger, ties broken round-robin from the group after the last one sent."""
    pending = sorted(prims, key=lambda prim: (prim.end_edge, prim.group))
    order = []
    queues = {group: [prim for prim in pending if prim.group == group] for group in range(4)}
    time = min((prim.end_edge for prim in pending), default=0)
    last = 3
    while any(queues.values()):
        ready = [group for group in range(4) if queues[group] and queues[group][0].end_edge <= time]
        if ready:
            pick = min(ready, key=lambda group: (group - last - 1) % 4)
            order.append((queues[pick].pop(0), time + PRIM_LATENCY))
            last = pick
        time += 1
    return order


# Periods here never wrap, so the age is the plain difference. The design compares 16-bit periods
# and keeps an expired bit per held window, which gives the same answer for a window held past a wrap.
def sample_good(read_period, sample_period, complete):
    age = read_period - sample_period
    return 1 <= age <= AGE_LIMIT - 1 and bool(complete)


def window_data(case, window, complete, read_periods):
    """Data words of a window, each read in the given relative period, with lost halves as the design sends them."""
    words = []
    group = window.channel // GROUP_CHANNELS
    for index in range(window.words + 1):
        halves = []
        for period in (window.start + 2 * index, window.start + 2 * index + 1):
            good = (-case.quiet <= period < case.periods
                    and sample_good(read_periods[index], period, complete[group].get(period, period < 0)))
            halves.append(sample_value(case, window.channel, period) if good else 0x8000)
        words.append(halves[1] << 16 | halves[0])
    return words


def expected_lines(case, source):
    prims, windows, complete, flags = run_case(case)
    lines = [f"# generated by model/roi_model.py from {source}; regenerate with: python3 model/roi_model.py {source}"]
    lines.append(f"periods {case.periods}")
    dropped = None
    if uses_mask(case):
        order, dropped, _ = primitive_path(case, prims)
    else:
        order = merge_order(prims)
    for prim, at in order:
        lines.append(f"prim {prim.group} {prim.local} {prim.start} {prim.tot} {prim.peak} {prim.total} "
                     f"{prim.end_edge} {prim.epoch} {at - prim.end_edge}")
    for parity in (0, 1):
        for window in windows[parity]:
            lines.append(f"win {parity} {window.channel} {window.start} {window.words} {window.push} {window.epoch}")
    lines.append(f"order {order_errors(case)}")
    if dropped is not None:
        lines.append(f"drops {len(dropped)}")
    lines.append("end")
    return lines


def order_errors(case):
    return sum(capture.order_error for group in range(4) for capture in run_partition(case, group)[2])


def main(argv=None):
    parser = argparse.ArgumentParser(description="expected outputs of a fraser-roi case")
    parser.add_argument("cases", nargs="+", help="case files (.case); NAME.exp is written beside each")
    parser.add_argument("--stdout", action="store_true", help="print instead of writing NAME.exp")
    parser.add_argument("--map-depth", type=int, default=MAP_DEPTH, help="coincidence map depth (even, 4 to 12)")
    arguments = parser.parse_args(argv)
    set_map_depth(arguments.map_depth)
    for path in arguments.cases:
        with open(path) as handle:
            case = parse_case(handle.read(), path)
        lines = expected_lines(case, path)
        if arguments.stdout:
            print("\n".join(lines))
        else:
            with open(path.rsplit(".", 1)[0] + ".exp", "w") as handle:
                handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
