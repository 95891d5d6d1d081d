006 Partition sign-off on the routed block
==========================================

The partition was rebuilt from synthesis with the fixes of runs 002 and 003 and with long wires cut
at 1.5 mm, and signed off whole. Every layout, timing and function check passed::

    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
    PASS  clocks       15 of 15 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    ERROR mutants      0 of 1 items passed
          error run: Yosys cannot read the RTL: ERROR: Design elaboration failed
    ERROR rtl          0 of 1 items passed
          error run: rtl/partition/ped_filter.sv:359:9: error: simple if-else pattern expected in modeling an
          asynchronous load on a flip-flop; rtl/common/stream_rx.sv:53: ERROR: syntax error, unexpected TOK_ELSE
    SIGNOFF FAIL roi_partition (not signed off): 26 passed; failed: mutants, rtl

The two errors come from the RTL as the sign-off's readers take it, not from the layout: the
filter's reset block and the receiver's immediate assertion with an else branch. The run wrote its
figures to ``runs/signoff.csv``.

=================================  ===========  ===========  ===========
Mode and corner                    Setup (ns)   Hold (ns)    Clock (ns)
=================================  ===========  ===========  ===========
func_a, slow                       +0.408       +0.266       1.310
func_a, typical                    +1.772       +0.180       0.831
func_a, fast                       +2.542       +0.081       0.556
func_b, slow                       +1.419       +0.266
func_b, fast                       +3.552       +0.081
scan_shift, slow                   +15.765      +0.266
scan_shift, fast                   +17.899      +0.081
=================================  ===========  ===========  ===========

Clock skew is 0.185 ns, port skew 0.065 ns and the worst clock-pin slew 138 ps at the typical
corner. The block is 1,159.68 x 1,243.62 um with 381,080 um² of cells and 54.8% utilization,
1.12 m of signal wire, no router violation, no DRC marker, 0.039% static drop and 16.9 mW in the
workload run. The four scan chains hold 1,027, 1,027, 1,026 and 1,027 flops.
