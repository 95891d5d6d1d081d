024 Respin top with its clock-tree settings restored: trial in the working checkout
===================================================================================

Run 022's respin top was built without its clock-tree settings, which commit 5761ea0 had dropped
from ``flow/fraser_roi_lp/setup.tcl``, and two of our own checks failed on it (run 022). Commit
4b78446 restores the settings and adds three fixes:

- A gate gets a buffer of its own beside it where the builder's lone buffer lies more than 20 um
  away (``clock_gate_reach``). The builder's buffer behind the primitive output stage's skid gate
  had 0.462 ns of slew at its input. In this build 142 gates got their own buffer.
- The nets of the scan clock's chain from its port to the core mux are kept from repair, after the
  chain's buffers are sized as a clock (``buf_8``). In run 022 setup repair in the functional mode
  had buffered that chain again as data, with 1.154 ns of slew at the mux in scan shift.
- The top's shift paths are repaired to 0.3 ns (``shift_hold_margin``, 0.15 ns at the released
  top). Flat, the partitions' capture registers had taken four ADC inputs 6 ps short of hold at
  fast in scan shift, since they sit 0.27 ns behind the top's mean arrival that the port budget
  counts from, while the top's repair reads the partitions' views.

The trial rebuilt the respin top in the working checkout from commit 4b78446 (the respin
partition's DEF is run 022's, ``e9d7ea3e...``). The tree's leaves are sized from ``buf_4`` up
(1,301 of the sized buffers ``buf_4`` and 5 ``buf_8``, against 1,084 ``buf_16`` as built).

Results of the trial (our own checks with ``make own-checks-lp``; sign-off with ``--only
slack,electrical,clocks`` in an output folder of its own; the respin partition's whole run on the
same build gave SIGNOFF PASS):

===========================================  ======================  ======================
Check                                        Run 022 (dcb5ea1)       Trial (4b78446)
===========================================  ======================  ======================
Flat hold at fast, func_a / scan_shift       +0.030 / -0.006 ns      +0.013 / +0.041 ns
Flat setup at slow, func_a                   +0.577 ns               +0.577 ns
Core insertion at slow, clk_a                3.881 ns                4.063 ns
Core skew at slow                            0.595 ns                0.733 ns (limit 0.7)
Clock-network slew at slow, func_a           0.462 ns                0.453 ns (limit 0.4)
Clock-network slew at slow, scan_shift       1.154 ns                0.453 ns
Sign-off setup / hold (slack check)          +1.024 / +0.111 ns      +0.725 / +0.143 ns
Sign-off electrical and clocks               pass                    pass
===========================================  ======================  ======================

Flat hold and the scan clock's slew are mended. The core skew now fails: the 142 gates' own
buffers add a stage behind each gate after the builder balanced the tree without it, so the gated
registers' clock comes later, and the spread rose from 0.595 to 0.733 ns. The worst slew moved to
``clkbuf_leaf_2_clk_tap2/A``, the input of a leaf buffer below the trunk's third tap, 0.453 ns at
slow, behind a driver that the tree kept as built. The next step is to insert the gates' buffers
before the tree is built, so that the builder balances them, and to size the leaves' drivers too;
neither was tried.

This is a trial on the working checkout, not a release: the respin top's whole sign-off, its
release bars and the flow's slack table were not run on this layout, and a clean build and
sign-off of all five configurations from commit 4b78446 or later is open.

Run 025 took neither of those steps: it moves the builder's distant buffer beside its gate instead
of adding one, and steps up the buffers above the leaves where their slew is over the aim, which
passes both limits.
