022 Release 2.0: clean build and sign-off of all five configurations
=====================================================================

Run 022 is the release build of release 2.0 and the repeat of releases 1.0 and 1.1, from a clean
clone of commit dcb5ea1 with an empty ``build/``. ``make`` built the released partition and top,
the ECO top and both respin levels, with every level's hand-off set, in 1,766 s. The final DEFs
of the released levels are byte-identical to runs 017 and 019, so the shared stage scripts, which
now read a respin level's settings, leave the released layouts as they were:

==================  ==========================  ==================================
Level               Final DEF (SHA-256)         Note
==================  ==========================  ==================================
roi_partition       ``e0bddddecd519ce3...``     as runs 017 and 019
fraser_roi          ``7bcd37cd8d16cef6...``     as runs 017 and 019
fraser_roi_eco      ``a94fcb84efdc4a06...``     as run 019
roi_partition_lp    ``e9d7ea3e1e860f02...``     release 2.0, GDS ``5bb809fd7404272d...``
fraser_roi_lp       ``f6abfbeab384b673...``     release 2.0, GDS ``a76b85529d8dabc6...``
==================  ==========================  ==================================

The respin levels' DEFs and GDS are also those of the working build that run 021 ended with, so
the figures taken there on the same layouts (the extra-rules DRC below) belong to release 2.0.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the five configurations in turn and then our own
checks of the three tops, in 104 minutes, and renewed ``runs/signoff.csv``. Every whole
run gave SIGNOFF PASS::

    SIGNOFF PASS roi_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fraser_roi: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fraser_roi_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS roi_partition_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fraser_roi_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

The release bars (``signoff run ... --release``), each in its own output folder on the same
build, the partitions' beside the tops' whole runs:

::

    roi_partition     --release  854 s   SIGNOFF PASS roi_partition: 30 passed
    roi_partition_lp  --release  740 s   SIGNOFF PASS roi_partition_lp: 30 passed
    fraser_roi_lp     --release 1638 s   SIGNOFF PASS fraser_roi_lp: 31 passed
    fraser_roi_eco    --release 1723 s   SIGNOFF PASS fraser_roi_eco: 32 passed
    fraser_roi        --release  867 s   SIGNOFF PASS fraser_roi: 31 passed

The respin top's whole run::

    PASS  bench        18 of 18 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  slack        66 of 66 items passed, 289 s
    PASS  gatesim      24 of 24 items passed, 567 s
    PASS  clocks       21 of 21 items passed, 631 s
    PASS  power        6 of 6 items passed, 673 s
    PASS  mutants      2 of 2 items passed, 827 s
    PASS  lvs          10 of 10 items passed, 971 s
    PASS  drc          3 of 3 items passed, 996 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fraser_roi_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

The respin levels against release 1.1 (run 019's figures for release 1.1, which this run repeats
for the released levels):

==============================================  ==================  ==================
Figure                                          Release 2.0         Release 1.1
==============================================  ==================  ==================
Power, one partition (goal 15.0 mW)             12.08 mW            16.67 mW
Power, top with its partitions (goal 80 mW)     58.99 mW            102.45 mW
Top's own logic                                 10.69 mW            35.77 mW
Setup at slow, func_a, partition / top          +0.465 / +1.024 ns  +0.393 / +0.532 ns
Hold, all modes and corners, partition / top    +0.139 / +0.111 ns  +0.071 / +0.136 ns
Clock-pin slew at typical, partition / top      138 / 133 ps        142 / 130 ps
Port skew at slow, top: clk_a, clk_b, pclk      0.065, 0.063,       0.102, 0.101,
                                                0.070 ns            0.413 ns
Static drop, partition / top                    0.036% / 0.028%     0.049% / 0.060%
Synthesized cells, partition / top              10,688 / 23,286     12,659 / 26,807
Cell area, partition / top                      378,761 /           386,366 /
                                                811,607 um²         826,982 um²
Mutants, partition / top (all; control)         28; 20 / 26; 19     30; 20 / 27; 19
Coverage, lines and branches, partition         99.167%, 98.974%    99.168%, 98.157%
Coverage, lines and branches, top               99.551%, 98.737%    99.556%, 98.353%
==============================================  ==================  ==================

The top's hold fell from +0.136 to +0.111 ns, in scan shift at fast (+0.143 ns in the functional
modes), against the goal of +0.05 ns. The shift paths run from one scan flop to the next under a
tree whose leaves are now sized to their load, and the balance stage repairs them to 0.1 ns; we
did not repair them further. The bench ran the twelve locked runs on both final netlists, from
three random starts and from all ones, and passed (sign-off's gatesim, 24 items at each level).

Power by unit and cell group
----------------------------

From sign-off's ``power/instances.tsv`` of run 019 (release 1.1) and of this run (release 2.0),
grouped by ``scripts/power_groups.py``; groups under 0.05 mW at both releases are summed in
"other groups". The SRAM rows come from the macros' Liberty pin power alone and are estimates.
"(level)" is the level's own logic outside any unit: the clock tree and the buffers and gates
that synthesis and repair place at the top of the hierarchy.

The partition (one copy; each copy counts the same at the top):

============  ===============  ============  =========  ===========  ========
Unit          Group            Cells before  mW before  Cells after  mW after
============  ===============  ============  =========  ===========  ========
u_filter      SRAM (estimate)  1             5.17       1            5.17    
u_filter      flops            390           2.24       390          1.71    
(level)       clock buffers    806           2.16       807          1.35    
u_hits        flops            2112          1.67       2112         0.83    
u_retrieval   flops            358           1.63       358          0.36    
(level)       logic            11999         1.60       11215        0.98    
u_buffer      SRAM (estimate)  2             0.63       2            0.63    
u_buffer      flops            97            0.47       97           0.40    
u_prim        flops            1070          0.38       1070         0.10    
u_capture     flops            53            0.36       53           0.35    
u_slots       flops            64            0.27       64           0.01    
u_hits        clock gates      32            0.06       37           0.08    
other groups                                 0.03                    0.11    
total                                        16.67                   12.08   
============  ===============  ============  =========  ===========  ========

Each change shows in its unit's row: the filter's stage and slot registers behind their load
terms (2.24 to 1.71 mW, the SRAM unchanged), the hit finder's stage, primitive and flag registers
(1.67 to 0.83 mW), the retrieval's queue, slot data, window and issue registers (1.63 to
0.36 mW), the primitive FIFO's output (0.38 to 0.10 mW) and the slot bits (0.27 to 0.01 mW). The
tree below the gated registers toggles less (2.16 to 1.35 mW), and the enable muxes are gone from
the logic (1.60 to 0.98 mW).

The top's own logic (the partitions count 48.31 mW more, four times their run's 12.08 mW):

============  =============  ============  =========  ===========  ========
Unit          Group          Cells before  mW before  Cells after  mW after
============  =============  ============  =========  ===========  ========
(level)       clock buffers  1503          12.88      1818         3.48    
u_merger      flops          2770          10.58      2770         1.33    
u_map         flops          3152          8.29       3152         1.70    
(level)       logic          27539         1.42       23568        1.44    
u_queue       flops          1210          1.06       1210         1.07    
u_counters    flops          111           0.55       111          0.56    
u_apb         flops          791           0.38       791          0.38    
u_map         clock gates    24            0.15       80           0.16    
u_timer       flops          27            0.14       27           0.15    
u_clk_ctrl    flops          24            0.14       24           0.14    
u_merger      clock gates    16            0.03       66           0.14    
u_queue       clock gates    64            0.12       64           0.12    
other groups                               0.02                    0.02    
total                                      35.77                   10.69   
============  =============  ============  =========  ===========  ========

The top of this run was built without its clock-tree settings (see below), so its tree is the
builder's with sign-off's cell views: 1,178 ``inv_16`` and 423 ``buf_16`` among its clock cells.
Its clock cells still fell from 12.88 to 3.48 mW, since most leaves now sit behind gates that
open rarely. The merger's
receivers are clocked only when written (10.58 to 1.33 mW), and the map's window entries once a
round (8.29 to 1.70 mW). The new gates cost 0.11 mW at the merger and 0.01 mW at the map.

Flow against sign-off
---------------------

The respin flow times its routed layouts with sign-off's cell views, the technology LEF's cut
resistances and sign-off's capacitance scale at each corner. ``make flow-slack`` timed each
final layout as the flow does, one session a mode and corner, and ``scripts/slack_table.py`` sets
that against sign-off's worst setup (with output and recovery checks) and hold (with output and
removal checks):

The respin partition:

==========  ======  ==========  ==============  ==========  =========  =============  ==========
Mode        Corner  Flow setup  Sign-off setup  Difference  Flow hold  Sign-off hold  Difference
==========  ======  ==========  ==============  ==========  =========  =============  ==========
func_a      slow    +0.415      +0.465          -0.050      +0.293     +0.293         +0.000    
func_a      typ     +1.829      +1.837          -0.008      +0.218     +0.220         -0.002    
func_a      fast    +2.584      +2.587          -0.003      +0.139     +0.139         -0.000    
func_b      slow    +1.426      +1.506          -0.080      +0.293     +0.293         +0.000    
func_b      typ     +2.839      +2.848          -0.009      +0.218     +0.220         -0.002    
func_b      fast    +3.594      +3.598          -0.004      +0.139     +0.139         -0.000    
scan_shift  slow    +15.772     +15.853         -0.081      +0.293     +0.293         +0.000    
scan_shift  typ     +17.186     +17.194         -0.008      +0.218     +0.220         -0.002    
scan_shift  fast    +17.941     +17.944         -0.003      +0.139     +0.139         -0.000    
==========  ======  ==========  ==============  ==========  =========  =============  ==========

The respin top, with the partitions' views:

==========  ======  ==========  ==============  ==========  =========  =============  ==========
Mode        Corner  Flow setup  Sign-off setup  Difference  Flow hold  Sign-off hold  Difference
==========  ======  ==========  ==============  ==========  =========  =============  ==========
func_a      slow    +0.974      +1.024          -0.050      +0.300     +0.306         -0.006    
func_a      typ     +2.173      +2.256          -0.083      +0.218     +0.222         -0.004    
func_a      fast    +2.674      +2.733          -0.059      +0.142     +0.143         -0.001    
func_b      slow    +1.983      +2.043          -0.060      +0.300     +0.306         -0.006    
func_b      typ     +3.205      +3.278          -0.073      +0.218     +0.222         -0.004    
func_b      fast    +3.684      +3.755          -0.071      +0.142     +0.143         -0.001    
scan_shift  slow    +4.528      +4.486          +0.042      +0.300     +0.306         -0.006    
scan_shift  typ     +6.058      +6.024          +0.034      +0.212     +0.202         +0.010    
scan_shift  fast    +6.934      +6.907          +0.027      +0.108     +0.111         -0.003    
==========  ======  ==========  ==============  ==========  =========  =============  ==========

The flow reads setup up to 0.08 ns under sign-off's at the partition and in the top's functional
modes, and hold within 0.01 ns; the top's shift setup reads up to 0.04 ns over sign-off's.

Own checks
----------

``make signoff`` ended with our own checks; those of the released tops and the ECO top gave the
same results as in run 019, and those of release 2.0 (``make own-checks-lp``):

=======================================  ==========================================================
Check                                    Result
=======================================  ==========================================================
Scan shift, respin partition             pass: 4 chains of 1,036 flops, all 4,144 scan flops
Scan shift, respin top with partitions   pass: 20 chains (top 2,519 / 2,519 / 2,519 / 508), all
                                         8,065 scan flops of the top
Flat timing, top with partitions         setup at slow +0.577 / +2.017 / +4.815 ns (func_a,
                                         func_b, scan_shift); hold at fast +0.030 / +0.026 /
                                         **-0.006 ns**: fails
Clock tree, top with partitions          insertion at slow 3.881 ns, skew 0.595 ns; worst
                                         clock-network slew **0.462 ns** (func_a) and **1.154 ns**
                                         (scan_shift) against 0.4 ns: fails
Clock tree, partition alone              insertion from ``clk`` 1.145 to 1.538 ns, skew 0.393 ns,
                                         worst slew 0.352 ns: pass
TopMetal2 spacing, top                   pass, 40 straps of 6 um
Four-state check, release 2.0 RTL        pass
=======================================  ==========================================================

``make signoff`` therefore exited with status 2 after its five SIGNOFF PASS verdicts.

The hand-off sets of all five levels were read by ``make handoff-timing``:

::

    handoff timing: PASS, 72 sessions clean and within 1% of sign-off, cell Liberty revision 0.1.3 (426 s)

Each level's set was read in plain timing sessions, every mode and corner, with the Liberty and the
supply-connected netlist, and held to its own sign-off run of this build; each top was read with
its own partition's set, the respin top with the respin partition's.

DRC with the kit's extra rules
------------------------------

The top's DRC with the extra rules and the respin partitions read inside
(``signoff/fraser_roi_lp_decks.toml``, ``--only drc``) was started on release 2.0's final GDS
(``a76b85529d8dabc6...``, the same as this run's) in a checkout of its own, beside this run. After
54 minutes its four running parts of the extra rules held 23.5 GB, and with the release run's
top sign-off the machine had 3 GB left, so it was stopped to keep the release run. Of the six
parts of the extra rules one had finished, rule LU.a with 0 markers in 2,562 s; the main deck's
parts had not started. It was not rerun: at about two and a half hours alone (run 016) it does
not fit beside a release run on this machine. Release 2.0 has no run of the extra rules over the
whole top.

The respin top's missing clock-tree settings
--------------------------------------------

The respin top's settings file lost its clock-tree block in commit 5761ea0, where an edit for
the setup margins cut the file at a comment line that began with "Timing repair". The build of
this run therefore has no sized leaves, no buffer of its own after any gate, a tree free for
timing repair, and the scan clock's chain sized as data. Its sign-off passed, but two of our own
checks fail on it:

- Flat hold in scan shift at fast: -0.006 ns from ``adc1_data[3]`` and three more ADC inputs to
  the partitions' capture registers, whose clock comes 0.27 ns after the top's mean arrival that
  the port budget counts from (the top's own sign-off, on the partitions' views, passes).
- The clock network's slew at slow: 0.462 ns at ``clkbuf_0__00704_/A``, the builder's buffer
  behind the primitive output stage's skid gate, placed far from it, and 1.154 ns at the core
  mux's scan-clock input in scan shift, behind repair's buffers, against our 0.4 ns limit.

Commit 4b78446 restores the settings, gives a gate its own buffer where the builder's lies more
than 20 um away, keeps the scan clock chain's nets from repair, and repairs the top's shift paths
to 0.3 ns. Run 024 is its trial on the working checkout.

What was not run or not checked
-------------------------------

- Our own checks on the respin top: flat hold and clock-network slew fail, as above.

- The extra-rules DRC above.
- Mutants: the partition's two survivors and the top's new one are described in the README's
  What is closed and what is open; no new test was written for the top's survivor.
- Density, as for the released levels.
