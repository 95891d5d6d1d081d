019 Release 1.1: both levels and the channel-mask ECO signed off from a clean clone
===================================================================================

A clean clone at commit cd0d391 was built with ``make`` from an empty ``build/`` (1,000 s, 17:18
to 17:35 UTC on 26 December, with a CI run of the same commit beside it): both levels, their
views, the ECO top and the hand-off sets of all three. Its final DEFs of the released levels are
byte-identical to run 017's, and the ECO top's to that of the working build that trial run C of
run 018 judged:

====================  ====================================================================
Level                 SHA-256 of ``build/LEVEL/final.def``
====================  ====================================================================
roi_partition         ``e0bddddecd519ce33258bfaa253776a0996f72549d509d3657ac1310fa297cca``
fraser_roi            ``7bcd37cd8d16cef6afae65a13a4d043d086475a9c0426df0944725a3eed5981a``
fraser_roi_eco        ``a94fcb84efdc4a0605e7f4762ca5c54936b83f4da6c6710a115b91f920a5b824``
====================  ====================================================================

``make signoff SIGNOFF_FLAGS=--record`` then ran the sign-off command on the partition, the
released top and the ECO top, in that order, and our own checks on both tops (47 min 7 s, 17:35 to 18:22 UTC, make's status 0).
``--record`` added the ECO top's 15 figures to ``runs/signoff.csv`` and rewrote the released
levels' rows with the same values.

Sign-off
--------

All three gave SIGNOFF PASS in whole runs, in all three modes::

    SIGNOFF PASS roi_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fraser_roi: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fraser_roi_eco: 31 passed; not applicable: rebuilt, faults, record

The ECO top's run, every check::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  placement    3 of 3 items passed, 57 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  bench        18 of 18 items passed, 84 s
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  electrical   28 of 28 items passed, 106 s
    PASS  corners      15 of 15 items passed, 106 s
    PASS  slack        66 of 66 items passed, 114 s
    PASS  macros       7 of 7 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  crossings    9 of 9 items passed, 118 s
    PASS  constrained  26 of 26 items passed, 190 s
    PASS  clocks       21 of 21 items passed, 191 s
    PASS  exceptions   3 of 3 items passed, 194 s
    PASS  sdc          32 of 32 items passed, 198 s
    PASS  frozen       6 of 6 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 257 s
    PASS  rtl          6 of 6 items passed, 262 s
    PASS  gatesim      24 of 24 items passed, 265 s
    PASS  power        6 of 6 items passed, 366 s
    PASS  routing      6 of 6 items passed, 403 s
    PASS  mutants      2 of 2 items passed, 435 s
    PASS  ir           2 of 2 items passed, 454 s
    PASS  lvs          10 of 10 items passed, 647 s
    PASS  drc          3 of 3 items passed, 680 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fraser_roi_eco: 31 passed; not applicable: rebuilt, faults, record

The frozen check compares the final layout with release 1.0's final DEF: ports, pins, pin order,
outline and placement unchanged, with the 246 removed cells that
``signoff/fraser_roi_eco.frozen.toml`` lists (dead gates of the patched cones and their antenna
diodes). Its figures: 3,609 cells added, 246 removed, 0 resized, 0 moved, 6,450 nets rerouted.
The goals hold no cell moved, setup at least +0.463 ns and hold at least +0.085 ns (release 1.0's
+0.513 and +0.135 ns less 0.05), primitive latency at most 8 cycles and at least 990 waveform words
per 1,000 cycles. Equivalence proves the ECO's final netlist against the patched netlist, and the
``rtl`` check against the patched RTL. The partition's and the released top's figures equal run
017's.

=============================================  ===================  ===================  ============
Figure                                         Release 1.0          Release 1.1 (ECO)    Limit
                                               (run 017 = run 019)  (run 019)
=============================================  ===================  ===================  ============
Top setup, slow, func_a / func_b / shift (ns)  +0.513 / +1.869 /    +0.532 / +1.713 /    >= 0
                                               +5.481               +5.154
Top hold, all modes and corners (ns)           +0.135               +0.136               >= 0
Port skew, slow, clk_a / clk_b (ns)            0.088 / 0.086        0.102 / 0.101        <= 0.5
Port skew, slow, pclk (ns)                     0.019                0.413                <= 1.2
Clock-pin slew, typ (ps)                       130                  130                  <= 150
Static drop, top                               0.060% (0.72 mV)     0.060% (0.73 mV)     <= 1.0%
Power in the workload run (mW)                 101.9                102.4                none
Cells of the top's own logic (synthesis)       25,314               26,807               <= 30,000
Standard-cell area, top (um²)                  772,288              826,982              none
Mutants caught, all / control                  27 of 30, 19 of 20   27 of 30, 19 of 20   26, 14
Coverage, lines / branches                     99.3% / 98.0%        99.6% / 98.4%        90%
Primitive latency (cycles)                     8                    8                    <= 11
Waveform words per 1,000 cycles                1,000                1,000                >= 990
=============================================  ===================  ===================  ============

The pclk port skew grew because the 256 new APB-side registers read ``pwdata`` and so count as
port registers of pclk; their leaves hang under mid buffers that drive a wider spread than their
twins' tree, and arrive up to 0.41 ns after the mean. The mutants and coverage of the ECO count its
four mask runs as well (an extra bench of the configuration); the four survivors are release 1.0's.

The mask runs of the patched bench, from the mutant check's base runs (``mutants/bench2``)::

    test=mask_track: prims 6, windows 7, words 50, lost samples 0, checks 104; BENCH PASS
    test=mask_burst: PRIM_DROP 49, model 49; prims 209, checks 219; BENCH PASS
    test=mask_regs: configuration transfers 240 ns apart (6.0 pclk periods); CHANNEL_MASK1 in
        use 22 to 47 ns after its pready (4 primitives came, 12 discarded);
        prims 19, windows 10, words 66, checks 183; BENCH PASS
    test=workload_masked: FIGURE wave_words_per_kcycle 1000; prims 921, windows 829,
        words 9,934, checks 19,955; BENCH PASS

Each of them was seen to fail once, while the bench was written, on a copy of the final patched
RTL with the part it tests reverted; those scratch builds were not repeated here (the map's AND,
the merger's discard, the mask addresses in the configuration decode, the staging cleared by
``presetn``, the mask's ``configured`` gating), for example ``mask_track`` without the map's AND:
``window header 52a0001a (channel 41 start 26 words 6) not expected next``, and ``mask_burst``
without the discard: ``PRIM_DROP 50, model 49``. The two bench mends fail on bad input: with a
corrupted ``latency.exp`` the patched bench prints ``BENCH FAIL 14 errors`` and exits 1, where the
release bench exits 0; an unknown key in a case file fails with ``unknown key``.

Own checks
----------

``make signoff`` ran our own checks on both tops after the sign-off runs (``own-checks`` and
``own-checks-eco``), all passing:

====================================  ==============================  ==============================
Check                                 Release 1.0 top                 ECO top
====================================  ==============================  ==============================
Scan shift, routed netlists           20 chains of 252 / 1,036 /      20 chains of 508 / 1,036 /
                                      2,476 / 2,477 flops, all 7,681  2,476 / 2,477 / 2,604 flops,
                                      scan flops chained              all 8,065 scan flops chained
Flat setup, slow, func_a / func_b /   +0.773 / +2.161 / +5.668        +0.773 / +2.045 / +5.380
shift (ns)
Flat hold, fast (ns)                  +0.098                          +0.098
Core insertion from clk_a, slow /     3.659 / 2.396 / 1.640           3.779 / 2.489 / 1.725
typ / fast (ns)
Core skew, slow (ns)                  0.443                           0.475
Worst slew on the clock network from  0.335                           0.910
the ports, slow (ns)
TopMetal2 spacing                     passes                          passes
Four-state check after reset          passes (release RTL)            passes (patched RTL)
====================================  ==============================  ==============================

Every new flop is on a chain: the 256 APB-side ones on top chain 3 (pclk tree, now 508 flops) and
the 128 core shadows on top chain 2 (core tree, now 2,604).

Two figures moved by more than 0.05 ns against release 1.0. Core insertion grew by 0.120 ns, to
3.779 ns at slow. The latest core registers are release registers
(``u_queue.entry[2].stored_age``, 3.779 ns), on the same clock cells and nets as in release 1.0,
so the later arrival comes from the wiring or loads upstream; the new shadows arrive earlier. We
did not trace which of the rerouted nets adds it. The worst slew on the clock network grew from 0.335 to 0.910 ns, at
the inputs of the transfer registers' two mid buffers: the transfer word's clock gate
(``sg13g2_slgcp_1``) now drives its release root buffer and two more ``buf_16`` inputs, the
mid buffers' cell, over a longer wire. It is an internal node of the tree; sign-off's clock-pin
slew at the registers stayed at 130 ps and its electrical rules pass. A trial that put the mid
buffers beside the gate brought it only to 0.798 ns (the gate's load, not the wire, dominates)
and was not taken into the release; a clone of the gate for the new registers, or a smaller mid
buffer, would be the fix.

Release bars
------------

On the same build, ``signoff run CONFIG --release`` (each with its own ``--out``) passed at every
configuration, one after another, 18:22 to 18:56 UTC::

    SIGNOFF PASS roi_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fraser_roi: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS fraser_roi_eco: 32 passed; not applicable: rebuilt, faults

At a release the bench's own runs bind: the ECO's mutants reached 27 of 30 and 19 of 20 and its
coverage 98.0% of lines and 96.2% of branches by the twelve release runs alone, and ``record``
compared 17 figures with ``runs/signoff.csv`` at each top. The four mask runs, an extra bench, do
not count there.

Hand-off
--------

``make`` built the hand-off sets of all three levels from this build. The partition's and the
released top's are byte-identical to run 017's, file for file; the ECO top's is in
``build/handoff/fraser_roi_eco/`` (25 files and its manifest).
