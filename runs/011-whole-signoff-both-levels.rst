011 Whole sign-off of both levels
=================================

A clean clone at commit 0af64b3 was built and signed off with ``make signoff`` from an empty
``build/``: both levels to GDS and hand-off views, the sign-off command on the partition and then
on the top, and our own checks. Four changes since run 010 led up to it.

Port buffer on rst_n
--------------------

Run 010 left one port without a buffer. ``rst_n`` met the four flops of the two control reset
synchronizers directly::

    - rst_n ( PIN rst_n ) ( rebuffer6468 A ) ( u_clk_ctrl.u_reset_b.stage1$_DFF_PN0_ RESET_B ) ...

The scan stage had buffered it, and setup repair after the tree moved the flops back onto the
port's net. Every stage after scan now marks each input's port net dont_touch once it meets only
buffers, hold delay cells or partition pins (130 nets). We first marked them before the scan
stage's own repair, which changed that stage's result and let the tree builder give two tap nets a
fanout of 10 and 12, over the kit's limit of 8. Marking them after that repair keeps the scan stage
unchanged. A trial build judged with ``--only electrical,clocks,slack``:

=====================================  ===================  ===================
Figure, top                            Trial a03438f        Trial with the fix
=====================================  ===================  ===================
Ports without a buffer                 1 (``rst_n``)        0
Setup, func_a slow (sign-off)          +0.467 ns            +0.162 ns
Hold, all modes fast (sign-off)        +0.138 ns            +0.145 ns
Flat setup, func_a slow (own)          +0.63 ns             +0.434 ns
Core skew, slow (own script)           0.602 ns             0.610 ns
=====================================  ===================  ===================

The setup figure moved with a different repair of the merger's output path
(``u_merger.order_read_ptr[1]`` to ``u_merger.u_wave_out.out_data[28]``), not with the buffer.

make signoff ran no sign-off
----------------------------

Both ``signoff-roi_partition`` and ``signoff-fraser_roi`` were declared phony, and make gives a
phony target no recipe from a pattern rule. ``make signoff`` therefore built both layouts and ran
our own checks, but never called the sign-off command, and said nothing about it. Run 009's
sign-off had been started by hand. The floorplan check (``make check``, also in the landing
checks) and the scan shift of ``make signoff`` had the same fault and passed without running.
Each of these targets now carries its own recipe, and both checks pass when run.

Top views and the clock mux seen from the ports
-----------------------------------------------

The top's abstract and one Liberty view a corner are now written like the partition's, each corner
in a session of its own with the partitions' view of that corner.

The top's mutant draw had caught 25 of 30. The mutant that lets ``clk_ctrl`` take a new
``clk_sel`` before the previous switch has finished overlaps the two gated clocks for a pulse,
which no port showed in the bench. The main bench now checks in every run that two changes of the
stream outputs never come closer than one clk_a period, and its mode_switch run reverses
``clk_sel`` during a switch four times from each clock with a primitive backlog. A second bench of
the top (``tb/clk_sel_tb.sv``) does the same 60 times a run. On a hand-mutated copy of the RTL both
fail::

    ERROR t=48875433 cycle=5233: reversal 0: the away clock showed in 0 output gaps, at least 2 expected
    stream outputs changed 4.743 ns after their previous change, within one clk_a period

The draw now catches 26 of 30 with the main bench alone, and 19 of 20 in control logic. The four
survivors change no output: the retrieval's ``issue_period`` loses bit 7 only in cycles where no
read issues, and each read's age is registered in the cycle after its issue; a saturated input age
of 126 instead of 127 still has bit 6 set and steps to 127; the SRAM model's same-word branch is
never taken, because retrieval waits a cycle on a collision; a filter slot that stays ready after
it is consumed is reloaded before its next sample, which comes two cycles later at the soonest.
The sign-off's proofs did not settle them in their time.

Antennas at the partitions
--------------------------

We also ran a stricter copy of the kit's antenna deck on the top's GDS of the trial build. It
counts a net as protected only by a diode on the net itself, not by a driver that a higher metal
joins, which is how a long top wire into a partition would escape the kit's deck. It reported no violation in 20 minutes. That copy is not part of
the project and was not seen to fail on a bad input, so it is a probe and no more.

Sign-off
--------

The partition's whole run passed every check, on a layout byte-identical to run 009's::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 31 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  bench        15 of 15 items passed, 55 s
    PASS  parasitics   3 of 3 items passed, 67 s
    PASS  corners      15 of 15 items passed, 72 s
    PASS  electrical   28 of 28 items passed, 72 s
    PASS  crossings    4 of 4 items passed, 73 s
    PASS  slack        63 of 63 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  macros       11 of 11 items passed, 159 s
    PASS  clocks       15 of 15 items passed, 159 s
    PASS  constrained  26 of 26 items passed, 160 s
    PASS  exceptions   3 of 3 items passed, 160 s
    PASS  sdc          29 of 29 items passed, 160 s
    PASS  gatesim      24 of 24 items passed, 448 s
    PASS  power        3 of 3 items passed, 531 s
    PASS  routing      6 of 6 items passed, 536 s
    PASS  rtl          7 of 7 items passed, 548 s
    PASS  ir           2 of 2 items passed, 558 s
    PASS  lvs          11 of 11 items passed, 641 s
    PASS  mutants      2 of 2 items passed, 656 s
    PASS  drc          3 of 3 items passed, 1033 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS roi_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Its figures equal run 009's: setup +0.404 / +1.414 / +15.761 ns at slow (func_a / func_b /
scan_shift), hold +0.080 ns at fast, static drop 0.041%, 30 of 30 and 20 of 20 mutants, 99.1% of
lines and 98.0% of branches, 16.6 mW in the workload run.

The top's whole run passed every check it reached, in all three modes, and was then killed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  bench        18 of 18 items passed, 38 s
    PASS  grid         7 of 7 items passed, 639 s
    PASS  antenna      1 of 1 items passed, 640 s
    PASS  parasitics   3 of 3 items passed, 2037 s
    PASS  electrical   28 of 28 items passed, 2044 s
    PASS  corners      15 of 15 items passed, 2048 s
    PASS  slack        66 of 66 items passed, 2054 s
    PASS  macros       7 of 7 items passed, 2067 s
    PASS  equiv        6 of 6 items passed, 2071 s
    PASS  crossings    9 of 9 items passed, 2072 s
    PASS  coverage     3 of 3 items passed, 2138 s
    PASS  constrained  26 of 26 items passed, 2145 s
    PASS  clocks       21 of 21 items passed, 2145 s
    PASS  exceptions   3 of 3 items passed, 2147 s
    PASS  sdc          32 of 32 items passed, 2148 s
    PASS  gatesim      24 of 24 items passed, 3076 s
    PASS  rtl          6 of 6 items passed, 4102 s
    PASS  power        6 of 6 items passed, 7750 s
    make[1]: *** [Makefile:89: signoff-fraser_roi] Killed

The kernel's log gives the cause::

    Out of memory: Killed process 28363 (python3) total-vm:70628104kB, anon-rss:48978636kB

After the power check the command runs the routing trace (opens and shorts over every wire, via,
pin and fill cell of the flat top), the static drop and the LVS preparation side by side in one
process, and their memory together passed the machine's 48 GiB. An earlier whole run of the same
layout (the build of commit b81ce34, byte-identical DEF and GDS) had reached that point beside a
second run and was killed at 44 GB, after it had passed the routing check::

    PASS  routing      6 of 6 items passed, 9849 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF

The whole run of the top gives no report until its end, so its slack figures were read on the
trial build of the port-buffer fix, whose final DEF is byte-identical: setup +0.162 / +1.588 /
+5.624 ns at slow (func_a / func_b / scan_shift), hold +0.145 ns at fast, port registers within
0.267 ns of their mean at slow against 0.5, clock-pin slew 127 ps at typical against 150.

The mutant draw did not finish inside the whole runs (over two hours in each, against four minutes
alone). Run alone in the landing checks on commit fdda5ab it passes: 26 of 30 and 19 of 20.

Our own checks on the same layout (a rebuild at commit b67c7a9, byte-identical):

==================================  ====================================================
Check                               Result
==================================  ====================================================
Flat timing, both levels            setup +0.434 / +1.725 / +5.796 ns at slow, hold
                                    +0.096 / +0.096 / +0.091 ns at fast
Clock insertion, slow               3.85 ns against 5.1
Clock skew, slow / fast             0.610 / 0.243 ns against 0.7
Scan shift, partition               4 chains, all 4,138 scan flops chained, unchanged
Scan shift, top                     20 chains, all 7,681 of the top's scan flops
                                    chained, unchanged
TopMetal2 spacing                   passes, 40 straps of 6 um
Four-state check after reset        passes
==================================  ====================================================

The static drop was then run on its own on the same build (``--only ir``, 174 s, with little
memory), so it is not the check that needs the memory::

    PASS  ir           2 of 2 items passed, 174 s
    drop/VDD | 0.054417 % (at most 1), 0.653 mV at clkbuf_1_0_0__00616_ (497.04, 1496.37)
    drop/VSS | 0.057583 % (at most 1), 0.691 mV at clkbuf_2_4__f__00607_ (907.44, 1477.59)

DRC and LVS were started on their own as well (``--only drc,lvs``) and had not ended when this
work landed.

What is left open: the top's DRC and LVS verdicts, its levels check and goals, and a whole run
that ends. We have not found which of the three steps needs the memory. One lead: 79,650 of the top's
115,320 components are fill cells, and the routing trace reads every one of them. The partition is signed off.
