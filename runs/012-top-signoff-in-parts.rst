012 Top sign-off in parts, the partition's record, and the period wrap
======================================================================

A clean clone at commit f9ca008 was built with ``make`` and signed off with ``make signoff
SIGNOFF_FLAGS=--record``. Its layouts are byte-identical to run 011's (final DEF and GDS of both
levels, and a second clone at commit a47c64f gave the same files again).

The record file
---------------

The first try, at commit d893d1a, failed the partition on one check::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv must have the columns name, figure and value
    SIGNOFF FAIL roi_partition (not signed off): 28 passed; failed: record

``runs/signoff.csv`` is the sign-off command's own record of each level's main figures. After run
011 we had overwritten it with a table of our own in another format, which no landing check reads.
The table and its script are gone, and the file now comes from the command's ``--record`` again:
the partition's rows from its whole run below, the top's from the partial runs. The partition's
whole run then passed::

    PASS  routing      6 of 6 items passed, 474 s
    PASS  ir           2 of 2 items passed, 495 s
    PASS  lvs          11 of 11 items passed, 569 s
    PASS  mutants      2 of 2 items passed, 588 s
    PASS  drc          3 of 3 items passed, 931 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS roi_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its figures equal run 011's (setup +0.404 / +1.414 / +15.761 ns at slow, hold +0.080 ns at fast,
16.6 mW, 30 of 30 mutants).

Why the top's whole run does not end
------------------------------------

Run 011's whole run of the top used every core and died for memory after 2 h 9 min. This time
the top ran on four cores (``-j 4``). After 80 minutes it had passed ten checks (lock, design,
size, structure, equiv, crossings, placement, antenna, bench, grid), about half of what run 011
had passed by then, and we stopped it. The command's own process sat at 100% of one core
throughout, and the benches that it had started ran many times slower than alone.

The same checks in partial runs, each in a folder of its own, finish in minutes, all but DRC and
LVS::

    --only (24 checks), -j 8                   24 passed in 7 min 11 s
    --only routing,ir, -j 4                    2 passed in 5 min 27 s
    --only levels,goals,bench, -j 4            3 passed in 35 s
    --only drc,lvs,levels,goals,bench, -j 6    bench passed after 1,929 s, DRC and LVS see below

So the time goes into the command's own preparation of DRC and LVS, which the deck section of
'signoff help' describes as holding the GDS to the database, every wire and via. Its process ran
at 100% of one core, below 5 GB for its first three hours. Beside it, ``bench`` took 1,929 s
against 146 s in the first partial run, which is why the whole runs of runs 010 and 011 took hours before they
reached their last checks. ``make signoff-parts-fraser_roi`` now runs three partial runs: the 24
checks above with levels and goals (26 passed in 7 min 32 s on the same build), routing and ir,
and drc and lvs last. They are no sign-off, and the top keeps its
pending row (reason starting ``tool:``).

Top, checks in parts
--------------------

First part, on the build of commit f9ca008 with ``--record``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  crossings    9 of 9 items passed, 52 s
    PASS  rtl          6 of 6 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  bench        18 of 18 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 148 s
    PASS  antenna      1 of 1 items passed, 176 s
    PASS  placement    3 of 3 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 201 s
    PASS  electrical   28 of 28 items passed, 202 s
    PASS  corners      15 of 15 items passed, 203 s
    PASS  slack        66 of 66 items passed, 203 s
    PASS  power        6 of 6 items passed, 207 s
    PASS  grid         7 of 7 items passed, 210 s
    PASS  macros       7 of 7 items passed, 228 s
    PASS  gatesim      24 of 24 items passed, 252 s
    PASS  constrained  26 of 26 items passed, 314 s
    PASS  clocks       21 of 21 items passed, 314 s
    PASS  exceptions   3 of 3 items passed, 314 s
    PASS  sdc          32 of 32 items passed, 314 s
    PASS  mutants      2 of 2 items passed, 426 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL fraser_roi (not signed off): 24 passed; not run: routing, ir, drc, lvs, levels, goals

Second part::

    PASS  routing      6 of 6 items passed, 198 s
    PASS  ir           2 of 2 items passed, 325 s
    drop/VDD | 0.054417 % (at most 1), 0.653 mV at clkbuf_1_0_0__00616_ (497.04, 1496.37)
    drop/VSS | 0.057583 % (at most 1), 0.691 mV at clkbuf_2_4__f__00607_ (907.44, 1477.59)

The routing check found 0 of 35,019 signal nets open, no short and no rule violation. A run of
``--only routing --record`` added the wire length (3.28 m) to the record.

Levels and goals::

    PASS  levels       1 of 1 items passed, 7 s
    levels | roi_partition | pass | build/signoff/roi_partition/report.json says PASS
    PASS  goals        2 of 2 items passed, 0 s
    goals | bench_wave_words_per_kcycle | pass | 1000 (at least 990)
    goals | bench_max_prim_latency_cycles | pass | 8 (at most 11)

=====================================  =====================  ======================
Figure, top (sign-off)                 Run 011 (trial build)  Run 012 (parts)
=====================================  =====================  ======================
Setup, func_a / func_b / shift, slow   +0.162 / +1.588 /      +0.162 / +1.588 /
                                       +5.624 ns              +5.624 ns
Hold, fast                             +0.145 ns              +0.145 ns
Port registers against their mean      0.267 ns               0.267 ns
Clock-pin slew, typical                127 ps                 127 ps
Power, workload run, typical           not written            101.5 mW
Mutants, all / control                 26 of 30 / 19 of 20    26 of 30 / 19 of 20
Lines / branches covered               99.3 / 98.0%           99.3 / 98.0%
=====================================  =====================  ======================

Of the 101.5 mW, the four partitions give 66.3 mW (16.58 mW each, from the partition's own run).

Period wrap
-----------

The main bench has a new run, ``+test=period_wrap``, which takes the period count through a real
wrap from 65,535 to 0 with windows held in the order FIFO and the queue (``doc/spec.rst``,
Verification). It runs in the landing checks through ``scripts/run_period_wrap.sh`` (116 s) and
is not in sign-off's list, since it simulates 4.2 million cycles. On two hand-mutated copies of the
RTL it fails, while all twelve other runs pass::

    retrieval age without the modulo    257 errors, e.g. channel 72 period 65485 marked lost, but
                                        it is complete and within age (now 65545, pushed 65487)
    queue compares raw period stamps    window of channel 44 start 65530 did not come (4 times)

A window that has left the queue and is then held by ``wave_ready`` for 65,536 periods or more is
still not covered, and is listed in the specification.

Own checks
----------

On the clone at commit a47c64f (``make own-checks``, 10 min 17 s): flat timing passes in all six
mode and corner sessions (setup +0.434 / +1.725 / +5.796 ns at slow, hold +0.096 / +0.096 / +0.091
ns at fast), insertion 3.848 ns (5.1), skew 0.610 / 0.243 ns at slow / fast (0.7), scan shift of 4
partition chains and 20 top chains unchanged, TopMetal2 spacing and the four-state check pass.
The landing checks passed on the same commit (13 passed, 14 min 39 s).

DRC and LVS
-----------

The partial run ``--only drc,lvs,levels,goals,bench`` started at 02:54 and passed ``bench`` at
03:26. It made its ``drc`` folder at 03:27 and its ``lvs`` folder at 05:10, and wrote nothing into
either. Its process held 4.4 GB until 05:45, then grew to 28 GB by 05:53 and to 42 GB by 05:59,
and the kernel killed it, alone on the machine by then::

    Out of memory: Killed process 20018 (python3) total-vm:64545460kB, anon-rss:48979224kB
    real    184m54.354s

So the preparation of DRC and LVS alone needs more than this machine's 48 GiB, which is also what
killed run 011's whole run. The top therefore has no DRC or LVS result from the sign-off command.

As a probe, we ran the kit's DRC deck by hand on the same GDS (``run_drc.py``, deep mode, without
the extra rules and density, three parts side by side), with a guard script that stopped it when
the machine's free memory fell under 5 GB. The first try was stopped twice: the parts for the
Activ and GatPoly fill tables grew to 15 and 18 GB within minutes. A second try named every other
table. Results, in markers per table::

    activ 0, nwell 0, schottkydiode 0 (first try)
    thickgateox 0, pwellblock 0, gatpoly 0, psd 0, contbar 0, npnsubstratetie 0, cont 0,
    nbulay 0, latchup 0, metal1 0, metaln 0, via1 0, vian 0, topvia1 0, topmetal1 0, topvia2 0,
    topmetal2 0, passiv 0, mim 0, sealring 0, copperpillar 0, pad 0, solderbump 0, lbe 0,
    metalslits 0, forbidden 0, pin 0

The five fill tables (activfiller, gatpolyfiller, metalnfiller, topmetal1filler, topmetal2filler),
the off-grid and angle tables (stopped after 20 minutes to leave memory to the sign-off run), density, the extra rules and the antenna deck were not
run. The probe was not seen to fail on a bad input and is no part of the project's checks; it
only says that the main tables find nothing where they could run.
