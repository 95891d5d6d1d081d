027 Release 2.1: every period judged once across a relock
=========================================================

Release 2.1's coincidence map lost or mislabelled the judgement of a period before a relock when T
was 2 or more (the specification's Coincidence map: the map judges column p - T for all channels).
The repair changes only release 2.1's map (``r21/rtl/top/coinc_map.sv``); the top was laid out
again, and both levels of release 2.1 and the five released configurations were built and signed
off in one clean clone, release 2.1's top in a run of its own after two mends (below).

Fault and repair
----------------

A round judges one period for all 128 channels, two a cycle, for 64 cycles from the cycle after
its strobe, and strobes come 64 cycles apart, so the judge has no idle cycle. A relock takes up to
one round from it:

- A realign after phase 16 brings the strobe of the realigned count about 12 cycles after the
  realign, while the previous round still runs. Release 2.1 restarted the index there, so the
  entries that the cut round had not reached were never judged for its period (with T = 4 and the
  realign at phase 39, entries 36 to 63).
- A realign before phase 16 leaves its period without a strobe. The map then held one column fewer
  than the count assumed, and for the next T rounds each column was judged as one period later.
- A realign in the first three cycles of a period does both, and cuts the last round after entry
  60.

The repaired map shifts in a column of zeros for a period whose strobe has not come two cycles
after the count steps (such a period is never complete), and loads its coincidence bits into a
second bank while the last round still runs. The round that cuts a round short, or that follows a
skipped strobe, judges each entry that the earlier round has not reached in two steps, first for
the earlier period with its bits and then for its own. Where a realign does both, the next round
judges entries 61 to 63 for the cut round's period (their bits kept in six flops) and the skipped
strobe's, and the round after it catches them up. Those rounds keep the R, T and PRE of the round
before them, so that their two periods follow each other; windows close only on odd periods, so at
most one of the two steps closes a window. Whether a round is running and before its last cycle is
kept in a flop of its own, so that the choice of COINC at a round start does not wait for the index
(the first trial, without it, had its latest path at synthesis from the index to the judged
period). Four assertions check the bookkeeping in simulation.

The first repair (commit 08e13cc) handled a cut round and a skipped strobe but not both at once;
its assertion fired in the repair bench's ``lock_in_step`` and ``round_start`` runs, which sweep
the first lock over every phase, and commit 8437729 added the tail.

Tests
-----

``relock_judge`` in the repair bench (``r21/tb/repair_tb.sv``) checks every window exactly. Its
expected windows come from the flags that were sent: the bench forms the coincident flags, judges
every period once, in order, under its own number for each channel, and compares channel, start
and word count of every window with the design's. The run has 225 sections, each a reset, a first
lock and one relock: T from 1 to 5, PRE/POST 0/0, 2/1 and 2/2, and frame moves of 1 to 63 cycles,
which put the realign before the phase 16 strobe (1 to 6), after it (14 to 56) and near the
period's start (58 to 63). Coincident pairs sit in each of the T + 1 periods before the idle one,
on low, middle and high entries of both lanes and on entries 62 and 63, with one pair after the
lock.

=============================================  ======================================================
RTL                                            ``relock_judge``
=============================================  ======================================================
release 2.1 as signed off (map of 54e8caa)     fails, 3,942 errors, at all 15 moves
                                               (``make r21-released-check`` in the clean clone, exit 0)
release 2.0                                    fails (CI's ``repair_bench_r20``, every repair run)
first repair, 08e13cc, assertion taken out     fails, 864 errors, moves 61 to 63 only (run
                                               before the pairs on entries 62 and 63)
repaired map                                   passes (about 50 s), with the other repair runs
=============================================  ======================================================

Before the pairs on entries 62 and 63 were added (below), release 2.1's map failed at 12 of the 15
moves; with them it also fails at moves 58 to 60, and in more sections at moves 61 to 63, T = 1
among them. The first lines
on release 2.1 (T 1, PRE 0, POST 0, frames moved by 61 cycles)::

    ERROR cycle 21260: coincident flag outside every window: channel 62 period 8, neighbour 63
    ERROR cycle 21260: coincident flag outside every window: channel 63 period 8, neighbour 62
    ERROR cycle 21260: coincident flag outside every window: channel 126 period 8, neighbour 127

The top's mutant check on the repaired map first caught 25 of 30 (bar 26). Two survivors got
tests, each seen to fail on a hand-made copy of its mutant: the tail slot of the cut round's bits
(bit 1 stuck at 0, entry 63 read as entry 61; the relock run's pairs on entries 62 and 63, 18
errors), and the hit finder's odd flag bank written with ``stage_valid`` inverted, which keeps the
flag of an over-threshold last sample through one idle period (``idle_flag``, 8 unexpected
windows). The other three survivors are listed under What was not run or checked.

The build and the sign-off
--------------------------

One clean clone of the repository, in an empty build folder:

- ``make`` at commit d0ba2fb, every level to GDS and every hand-off set (4,390 s). The five
  released final DEFs are byte-identical to runs 025 and 026 (``e0bddddecd519ce3``,
  ``7bcd37cd8d16cef6``, ``a94fcb84efdc4a06``, ``e9d7ea3e1e860f02``, ``757a3a6c1dd5c91c``) and so is
  release 2.1's partition (``938848c4dbfd8cb9``); the repaired top is new (``b1d45caafc7b20ff``).
- The clone was moved on to commit 33aae92 (benches, the sign-off list of the repair bench, the
  Makefile's sign-off recipe and documents; no input of a layout) and ran ``make signoff
  SIGNOFF_FLAGS=--record`` (8,128 s, two runs at a time). Its first step rebuilt nothing but the
  copied sources and the comparison benches' reference copies. Six configurations gave SIGNOFF
  PASS, and the own checks of every level but release 2.1's top passed. Two misses followed, each
  mended by a commit of its own:

  - ``fraser_roi_r21`` failed its RTL check: 117 bits of the start and last fields of map entries
    28, 40, 44, 48, 52, 56 and 60 found no partner in the final netlist, and 49 descriptor
    registers that they feed were left unproved. The RTL reader keeps an entry's two lanes as one
    vector, synthesis names them apart, and the lanes behave alike; the other 57 entries paired.
    Commit caa84c7 lists those fourteen fields under ``[[retimed]]``, with the reason, so that what
    they feed rests on the check's random runs (974 of 25,972 compare points). The rest of that run
    passed (29 checks).
  - Our clock-tree check failed on the repaired top: skew 0.717 ns (limit 0.7) and 0.422 ns of slew
    at slow at ``clk_trunk_left_buffer/A`` (limit 0.4). The trunk's root net runs 1.19 mm to each
    half's buffer, and the router took it around the band's logic on Metal5, up to 175 um north of
    the bar. Commit b3bfc31 gives it a repeater halfway to each half's buffer.

- The clone was moved on to commit b3bfc31, and ``make`` rebuilt release 2.1's top alone (DEF
  ``4fadb13947982bb3``, GDS ``ab8c14b03c67026c``) and its views and hand-off set; every other level
  was up to date. The top was then signed off with ``signoff run signoff/fraser_roi_r21.toml
  --record``, the command that ``make signoff-fraser_roi_r21`` runs, and checked with ``make
  own-checks-r21``; ``make handoff-timing`` read every level's hand-off set against these runs.

Sign-off
--------

=====================  ================  ================  ==========================================
Configuration          Result            Checks            Run
=====================  ================  ================  ==========================================
roi_partition          SIGNOFF PASS      29                make signoff, 33aae92
fraser_roi             SIGNOFF PASS      30                make signoff, 33aae92
fraser_roi_eco         SIGNOFF PASS      31                make signoff, 33aae92
roi_partition_lp       SIGNOFF PASS      29                make signoff, 33aae92
fraser_roi_lp          SIGNOFF PASS      30                make signoff, 33aae92
roi_partition_r21      SIGNOFF PASS      29                make signoff, 33aae92
fraser_roi_r21         SIGNOFF FAIL      29, rtl failed    make signoff, 33aae92 (layout b1d45caa)
fraser_roi_r21         SIGNOFF PASS      30                own run, b3bfc31 (layout 4fadb139)
=====================  ================  ================  ==========================================

The figures of release 2.1's top, as first signed off in run 026, on the first layout of the
repaired map (this run's ``make signoff``, whose other checks passed) and on the final layout:

======================================  ================  ===============  ================
Figure (sign-off)                       Run 026           First repair     Final
======================================  ================  ===============  ================
Setup at slow, func_a                   +0.535 ns         +0.478 ns        +0.492 ns
Setup at slow, func_b / scan_shift      +1.565 / +4.575   +1.509 / +4.241  +1.526 / +4.211
Hold at fast                            +0.118 ns         +0.110 ns        +0.124 ns
Power, top with partitions / own logic  59.28 / 10.1 mW   60.39 / 11.2 mW  60.45 / 11.3 mW
Static drop                             0.036%            0.036%           0.038%
Cells at synthesis                      23,891            25,713           25,713
Mutants, all / control                  27/30, 18/20      27/30, 18/20     27/30, 18/20
Coverage, lines / branches              99.56 / 98.29%    99.61 / 98.47%   99.61 / 98.47%
Port registers, clk_a / scan_clk        0.130 / 0.886 ns  not kept         0.248 / 0.660 ns
======================================  ================  ===============  ================

Our own checks of release 2.1 (``make own-checks-r21``, the top on its final layout):

================================================  ==========================  ========================
Check                                             Final layout                Run 026
================================================  ==========================  ========================
Scan shift, top                                   20 chains, all 8,546 flops  all 8,337 flops
Scan shift, partition                             4 chains, all 4,185 flops   all 4,185 flops
Flat setup at slow, func_a / func_b / scan_shift  +0.204 / +1.341 / +4.263    +0.204 / +1.400 / +3.789
Flat hold at fast, func_a / func_b / scan_shift   +0.093 / +0.093 / +0.101    +0.090 / +0.090 / +0.101
Core insertion from clk_a, slow / typ / fast      4.480 / 2.871 / 1.964 ns    4.091 / 2.629 / 1.794 ns
Core skew, slow (limit 0.7)                       0.614 ns                    0.466 ns
Worst clock-network slew, slow (limit 0.4)        0.306 ns                    0.332 ns
TopMetal2 spacing, four-state check               pass, pass                  pass, pass
================================================  ==========================  ========================

On the first layout of the repaired map the clock-tree check gave skew 0.717 ns and 0.422 ns of
slew at ``clk_trunk_left_buffer/A`` (0.314 at the right one), the left partitions' registers up
to 0.3 ns later than the right ones. With the trunk repeaters both halves' buffers see 0.31 ns or
less, the insertion grows by 0.39 ns at slow (limit 5.1), and the skew falls to 0.614 ns.

Hand-off
--------

``make`` built the hand-off sets of all seven levels in the clean clone, release 2.1's among them
for the first time (``build/handoff/roi_partition_r21/``, ``build/handoff/fraser_roi_r21/``, each
view written in a session with its corner alone); the top's set was written again on the final
layout. ``make handoff-timing`` read every level's set in plain timing sessions against this run's
sign-off runs::

    level              view     mode        corner  setup    sign-off  diff     hold    sign-off  diff     limit   verdict
    roi_partition_r21  netlist  func_a      slow    0.4637   0.4637    +0.0000  0.3226  0.3226    +0.0000  0.0833  pass
    roi_partition_r21  netlist  func_a      fast    2.5984   2.5985    -0.0000  0.1392  0.1392    +0.0000  0.0833  pass
    fraser_roi_r21     netlist  func_a      slow    0.4859   0.4637    +0.0222  0.3226  0.3226    +0.0000  0.0833  pass
    fraser_roi_r21     netlist  func_a      fast    2.4392   2.3590    +0.0802  0.1241  0.1241    +0.0000  0.0833  pass
    fraser_roi_r21     liberty  func_a      slow    0.4920   0.4919    +0.0002  0.4017  0.4017    -0.0000  0.0833  pass
    ...
    handoff timing: PASS, 99 sessions clean and within 1% of sign-off, cell Liberty revision 0.1.3 (897 s)

The top's netlist sessions read both netlists flat and are held to the worse of the partition's and
the top's sign-off figures, so the sign-off column of release 2.1's top shows the partition's
0.4637 ns there.

DRC with the kit's extra rules
------------------------------

``signoff/fraser_roi_r21_decks.toml`` (release 2.1's copy of the extra-rules configuration, run
with ``--only drc`` from a checkout whose build folder holds the final layouts and no partition
sign-off run, so that the partitions are read inside) was started twice beside the release run,
with a 32 GB swap file added to the machine and a watcher that stopped its KLayout processes while
memory was short (machine setup, not in the repository). The first run, on the first layout of the
repaired map, was stopped after three hours when the trunk repeaters replaced that layout; one part
(extra rules 1) had finished, and its report was not kept. The second run, on the final GDS (``ab8c14b03c67026c``, with the partition's
``76120a844958ad2e``), started its KLayout parts at 04:19 UTC, four at a time (extra rules 0, 1, 2
and 4 first), beside the top's sign-off and CI. One part had finished when this release landed::

    extra rules 1 (rule LU.a): 0 markers, 4,311 s (KLayout log: "Rule LU.a: 0 error(s)")

Extra rules 0, 2, 3 and 4, the wells, front end and back end of the main deck, and extra rules 5
had not; the longest part took 9,080 to 13,702 s in runs 016 and 025. Release 2.1's final top
therefore has no verdict of the whole deck with its extra rules.

What was not run or checked
---------------------------

- No single ``make signoff`` gave SIGNOFF PASS for all seven configurations: release 2.1's top
  was signed off in a run of its own after the two mends above.
- The RTL check rests on random runs for what the fourteen listed window fields feed (974 of
  25,972 compare points), since it does not pair those fields by itself.
- Three top mutants of this run's sample survive with no test: the descriptor queue's saturated
  age written as 126 in place of 127 (a window start more than 127 periods old at push, which no
  window reaches), the SRAM model's same-word read (forbidden by the wrappers' assertions), and
  the filter's ready bit of slot 1 not cleared on a consume (the read ahead fills the slot before
  its next sample). We read them as unobservable at the ports; none is proved. The control
  survivors are those of run 026.
- The relock run's expected windows come from the bench's own model of the rules; it does not
  check the order or the cycle of the windows, which ``round_start`` covers for the header
  timing. COINC changes at a relock (held for one or two rounds) and the second judgement's kept
  window after a change of T are not tested.
- The release bars (``--release``) were not run on release 2.1.
- The kit's extra DRC rules over the final top did not finish (above).
