010 Top whole sign-off, port buffers, and the state at landing
==============================================================

Two whole sign-off runs of the top were started: one on the release build of commit 32f6e4f
(run 009's build, before the clock fix of run 008) and one on the build of commit 6b791fb (run
008). Neither had reached DRC, LVS, power, static drop and the mutant draw when this work landed,
so the top has no verdict yet. What they had judged::

    run 008 build (6b791fb)                       release build (32f6e4f)
    antenna      PASS 1 of 1                       PASS 1 of 1
    bench        PASS 18 of 18                     PASS 18 of 18
    clocks       PASS 21 of 21                     FAIL 19 of 21
    constrained  PASS 26 of 26                     PASS 26 of 26
    corners      PASS 15 of 15                     PASS 15 of 15
    coverage     PASS 3 of 3                       PASS 3 of 3
    crossings    PASS 9 of 9                       PASS 9 of 9
    design       PASS 14 of 14                     PASS 14 of 14
    electrical   FAIL 27 of 28                     FAIL 27 of 28
    equiv        PASS 6 of 6                       PASS 6 of 6
    exceptions   PASS 3 of 3                       PASS 3 of 3
    gatesim      PASS 24 of 24                     PASS 24 of 24
    grid         PASS 7 of 7                       PASS 7 of 7
    lock         PASS 2 of 2                       PASS 2 of 2
    macros       PASS 7 of 7                       PASS 7 of 7
    parasitics   PASS 3 of 3                       PASS 3 of 3
    placement    PASS 3 of 3                       PASS 3 of 3
    routing      not reached                       PASS 6 of 6
    rtl          not reached                       PASS 6 of 6
    sdc          PASS 32 of 32                     PASS 32 of 32
    size         PASS 2 of 2                       PASS 2 of 2
    slack        PASS 66 of 66                     PASS 66 of 66
    structure    PASS 7 of 7                       PASS 7 of 7

The release build failed port skew at the slow corner (0.56 ns against 0.5 on two stream output
registers), which run 008's clock fix cured. Both builds failed the port-buffer check: on
``rst_n`` and ``scan_in[10]`` in the release build and on ``rst_n`` in run 008's. ``buffer_ports``
passes over inputs under case analysis, and ``scan_in[10]`` went straight to a partition pin.

The scan stage now puts a buffer on every input that still meets a cell other than a buffer or a
hold delay cell. A trial build of that change (commit a03438f, judged with ``--only
electrical,clocks,slack``) cleared ``scan_in[10]`` and kept setup, hold and clocks:

=====================================  ===================  ===================
Figure, top                            Run 008 build        Trial a03438f
=====================================  ===================  ===================
Setup, func_a slow (sign-off)          +0.577 ns            +0.467 ns
Hold, all modes fast (sign-off)        +0.130 ns            +0.138 ns
Ports without a buffer                 1 (``rst_n``)        1 (``rst_n``)
Core skew, slow (own script)           0.485 ns             0.602 ns
Core insertion, slow (own script)      3.71 ns              3.90 ns
Flat hold, scan_shift fast             +0.096 ns            +0.096 ns
=====================================  ===================  ===================

``rst_n`` still fails because a later timing repair puts the reset synchronizer flops beside the
buffer. We tried buffering again inside the ECO stage: it cleared ``rst_n`` but broke setup in the
merger by 0.54 ns and a slew limit, so it was taken out. The miss is listed in
``signoff/pending``.
