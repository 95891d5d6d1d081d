009 Release build and partition sign-off
========================================

A clean clone at commit 32f6e4f was built with ``make`` from an empty ``build/`` and signed off.
This build is the first with every scan flop on a chain: stitching had taken only the flops still
at drive strength 1, so placement's resizing had left 31 partition flops and 85 top flops off every
chain. It is also the first with the window rules that clip a window's start to the first period
rounded up to even and close it once its rounded-up last period is written, with the reset output
word of the top's streams, and with the RTL written so that both of sign-off's readers take it.

The partition passed every check, including the RTL comparison and the mutant draw that could not
run on the build of run 006::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    7 of 7 items passed, 12 s
    PASS  antenna      1 of 1 items passed, 34 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  crossings    4 of 4 items passed, 81 s
    PASS  bench        15 of 15 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  electrical   28 of 28 items passed, 128 s
    PASS  corners      15 of 15 items passed, 130 s
    PASS  slack        63 of 63 items passed, 135 s
    PASS  macros       11 of 11 items passed, 161 s
    PASS  exceptions   3 of 3 items passed, 413 s
    PASS  constrained  26 of 26 items passed, 414 s
    PASS  clocks       15 of 15 items passed, 414 s
    PASS  sdc          29 of 29 items passed, 506 s
    PASS  gatesim      24 of 24 items passed, 530 s
    PASS  power        3 of 3 items passed, 604 s
    PASS  routing      6 of 6 items passed, 606 s
    PASS  rtl          7 of 7 items passed, 699 s
    PASS  ir           2 of 2 items passed, 706 s
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  lvs          11 of 11 items passed, 816 s
    PASS  drc          3 of 3 items passed, 1332 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS roi_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

=================================  ===========  ===========
Mode and corner                    Setup (ns)   Hold (ns)
=================================  ===========  ===========
func_a, slow                       +0.404       +0.218
func_a, typical                    +1.777       +0.160
func_a, fast                       +2.546       +0.080
func_b, slow                       +1.414       +0.218
func_b, fast                       +3.557       +0.080
scan_shift, slow                   +15.761      +0.218
scan_shift, fast                   +17.903      +0.080
=================================  ===========  ===========

Clock latency is 1.38 ns, skew 0.287 ns, port skew 0.138 ns and the worst clock-pin slew 128 ps
at the typical corner. Cell area is 379,760 um², utilization 54.7% at the end, power 16.6 mW in the
workload run and the static drop 0.041% of the supply. The SRAM Liberty files carry no switching
energy, so the SRAMs' share of power and drop is an estimate from their leakage and pin power alone.

Our own checks on the same build:

==================================  ====================================================
Check                               Result
==================================  ====================================================
Scan shift, partition               4 chains of 1,034 and 1,035 flops, pattern unchanged
Scan shift, top                     20 chains, all 7,681 scan flops chained, unchanged
Flat timing, both levels            setup met everywhere; hold -0.020 ns in scan_shift
                                    at fast (``pwdata[13]`` to ``u_apb.transfer[46]``)
Clock insertion, slow               4.62 ns against 5.1
Clock skew, slow                    1.385 ns against 0.7 (top's gated branches late)
TopMetal2 spacing                   passes, 40 straps of 6 um at a 40 um pitch
Four-state check after reset        passes
==================================  ====================================================

The top's whole sign-off ran on the same build; its result is in the README.
