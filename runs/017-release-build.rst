017 Release build: both levels signed off from a clean clone
============================================================

A clean clone at commit fbb89cb was built with ``make`` from an empty ``build/`` (6 min 56 s,
synthesis to both levels' GDS, views and hand-off sets) and signed off with
``make signoff SIGNOFF_FLAGS=--record`` (28 min 21 s, 10:47 to 11:16 UTC on 26 December, make's status 0). Its
final DEFs are byte-identical to the trial build of run 015 (SHA-256 ``e0bddddecd519ce3...`` for
the partition and ``7bcd37cd8d16cef6...`` for the top). The same build then passed the release bars,
and the hand-off set and its two usability runs were made from it. A first attempt at
commit c85cc77 was stopped: plain ``make`` had built nothing there, since the make include defined
the first target; fbb89cb makes ``make`` build both levels.

Sign-off
--------

Both levels gave SIGNOFF PASS in whole runs, in all three modes::

    PASS  electrical   28 of 28 items passed, 65 s
    PASS  slack        63 of 63 items passed, 72 s
    PASS  clocks       15 of 15 items passed, 125 s
    PASS  gatesim      24 of 24 items passed, 286 s
    PASS  lvs          11 of 11 items passed, 336 s
    PASS  mutants      2 of 2 items passed, 432 s
    PASS  drc          3 of 3 items passed, 680 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS roi_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  slack        66 of 66 items passed, 108 s
    PASS  clocks       21 of 21 items passed, 197 s
    PASS  gatesim      24 of 24 items passed, 233 s
    PASS  mutants      2 of 2 items passed, 400 s
    PASS  ir           2 of 2 items passed, 425 s
    PASS  lvs          10 of 10 items passed, 597 s
    PASS  drc          3 of 3 items passed, 621 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fraser_roi: 30 passed; not applicable: frozen, rebuilt, faults, record

The goals now hold the outline: die area 1,442,201 um² against at most 1,442,500 for the partition
and 7,588,973 um² against 7,590,000 for the top. The partition's DRC ran 862 rules, the kit's extra
rules among them, with the SRAMs as black boxes; the top's ran 590 rules without the extra ones, as
the configuration leaves them out above 10,000 cells, and took the partition as a black box on the
partition's passing run. The top's LVS compared 109,823 instances, 34,577 nets and 290 ports.
``runs/signoff.csv`` was rewritten by ``--record``.

====================================  ==========  ==========  ================
Figure                                Run 013     Run 017     Limit
====================================  ==========  ==========  ================
Partition setup, slow, func_a (ns)    +0.404      +0.393      >= 0
Partition setup, func_b / shift (ns)  +1.414 /    +1.404 /    >= 0
                                      +15.761     +15.750
Partition hold, fast (ns)             +0.080      +0.071      >= 0
Top setup, slow, func_a (ns)          +0.162      +0.513      >= 0
Top setup, func_b / shift (ns)        +1.588 /    +1.869 /    >= 0
                                      +5.624      +5.481
Top hold, fast (ns)                   +0.145      +0.135      >= 0
Top port skew, clk_a / clk_b (ns)     0.267 /     0.088 /     <= 0.5
                                      0.265       0.086
Clock-pin slew, typ, top / part (ps)  127 / 128   130 / 142   <= 150
Static drop, partition / top          0.041% /    0.049% /    <= 2.0% / 1.0%
                                      0.058%      0.060%
Power, partition / top (mW)           16.6 /      16.7 /      none
                                      101.5       101.9
Mutants caught, partition             30, 20      30, 20      26 of 30, 14 of 20
Mutants caught, top                   26, 19      27, 19      26 of 30, 14 of 20
Coverage, lines / branches, top       99.3 /      99.3 /      90%
                                      98.0%       98.0%
Cells (synthesis), partition / top    12,171 /    12,659 /
                                      25,338      25,314
====================================  ==========  ==========  ================

Every margin of run 013 holds within 0.05 ns: the partition lost 0.011 ns of setup and 0.009 ns of
hold, the top lost 0.010 ns of hold and gained 0.351 ns of setup (run 015 gives the causes).

The top's three surviving mutants, and the one in control logic, are an inverted bit of the queue's
saturation constant (127 becomes 126, which still has bit 6 set), a read bit of the SRAM's
collision model, the clear of the filter's second slot-ready bit, which would matter only if a
sample reached that slot before its read-ahead returned, which the two-cycle sample spacing rules
out, and retrieval's ``issue_period`` loaded in every cycle instead of on each read, which takes a
new value only after the age stage has used it. We read each as changing no output for legal
inputs; the command's proofs did not settle them at this size, and no test was added for them.

Our own checks
--------------

In the same ``make signoff``:

- Scan shift: the partition's 4 chains of 1,036 flops and the top's 20 chains (252, 1,036, 2,476
  and 2,477 flops) shift a pattern unchanged, with all 4,144 and 7,681 scan flops chained.
- Flat timing across both levels (kit cell Liberty 0.1.4, our own extraction): setup +0.773,
  +2.161 and +5.668 ns at slow in func_a, func_b and scan_shift, hold +0.251 ns at slow and +0.098
  ns at fast.
- Clock tree, flat: core insertion 3.659 / 2.396 / 1.640 ns from clk_a and 3.661 / 2.392 / 1.639 ns
  from clk_b at slow / typ / fast (limit 5.1), skew 0.443 / 0.301 / 0.206 ns (limit 0.7).
- TopMetal2 spacing passes (42 lines, 40 wider than 5 um), and the four-state check passes.

Release bars
------------

On the same build, ``signoff run ... --release``, each in a folder of its own, partition first,
with ``runs/signoff.csv`` compared::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS roi_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lvs          10 of 10 items passed, 556 s
    PASS  drc          3 of 3 items passed, 591 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fraser_roi: 31 passed; not applicable: frozen, rebuilt, faults

Gate-level runs on the final netlists
-------------------------------------

``scripts/gatesim_starts.sh`` simulates the routed top with the four routed partition netlists, no
RTL under it, with cell models from the typical Liberty. From reset (Verilator's zero start, then
the bench's reset) ``+test=latency``, ``+test=burst`` and ``+test=workload`` match the model:
the primitive latency is 8 cycles, the burst drops 50 primitives and counts them in
``PRIM_DROP``, and the workload moves 1,000 words per 1,000 cycles (3 runs, 184 s with the build). From ten random starts (4 to 13) beyond sign-off's three, ``+test=burst`` and
``+test=workload``: 20 of 20 pass, every burst with ``PRIM_DROP`` 50 and every workload at 1,000
words per 1,000 cycles (161 s with the build, four jobs).

Hand-off set
------------

``make handoff`` on this build, in a clone at commit 148d0d0 (which changes only the hand-off
scripts and adds the timing check), wrote 26 files a level in 6 min 41 s and left the layout
alone. ``scripts/handoff_timing.py`` then read each level's set in plain timing sessions, one a
mode and corner, with sign-off's cell Liberty (revision 0.1.3): 27 sessions, ``check_setup`` clean
in every one, and every worst setup and hold within 1% of the period of the sign-off's, in 132 s.
The largest differences: the top on the partitions' hand-off views, -0.025 ns of setup in func_a
and func_b at typ and +0.034 ns at fast; the partition, under 0.0001 ns. The top read flat with the
partition netlists and their SPEF is held to the worse of the two levels' sign-off figures and may
reach the top's own: its hold equals the partition's sign-off figure in every session, and its
setup lies between the partition's and the top's (func_b slow: 1.851 ns against 1.404 and 1.869).
After a review that took duplicated code out of the hand-off scripts (commits ed0057e to
3ddb3c3), ``make handoff`` on the same build gave all 52 files byte-identical, and the check passed
again (123 s) and still failed on its bad input. With the kit's cell Liberty (revision 0.1.4)
instead, for information, every session still meets
timing (worst setup +0.225 ns in the partition's func_a at slow, worst hold +0.049 ns at fast),
but seven differ from the sign-off's figures by more than 1% of the period, by up to -0.168 ns
(partition, func_b slow). Sign-off and the hand-off set hold to revision 0.1.3; the layout flow
and our flat check read 0.1.4.
