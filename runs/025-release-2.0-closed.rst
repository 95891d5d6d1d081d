025 Release 2.0 closed: the respin top's clock tree, the mutant survivors, and a clean build and sign-off
=========================================================================================================

Run 022 gave SIGNOFF PASS at all five configurations, but our own checks failed on the respin top,
and run 024's trial of the restored clock-tree settings still failed two of our clock-tree
limits. This run mends the tree (commit c629d85), answers the respin's three new mutant survivors
with better tests (commit 1c84498), and repeats the whole release build and sign-off from a clean
clone.

The respin top's clock tree
---------------------------

Run 024's trial gave each of 142 clock gates a ``buf_4`` of its own, beside the gate, where the
builder's lone buffer on the gate's output lay more than 20 um away. Those buffers are added after
the builder has balanced the tree, so each put a stage into its gated branch: the gated map
entries and the primitive output stage's skid registers came latest (4.063 ns at slow, against
3.329 ns for the earliest partition register), and the core skew rose to 0.733 ns (limit 0.7 ns).
The worst slew, 0.453 ns at slow, was at the inputs of the leaf buffers below the trunk's third
tap, whose driver the builder had made a ``buf_2`` (``clkbuf_0_clk_tap2``, 0.44 ns from its input
to its output, which the leaf sizing did not touch since it drives buffers).

Two changes in the shared clock-tree procedures (``flow/common/stage.tcl``), which only the respin
top's settings reach:

- A builder's buffer that stands alone on a gate's output and lies further than
  ``clock_gate_reach`` (20 um) away is moved beside the gate instead of getting a new buffer in
  front of it. The long wire then hangs on the ``buf_16`` rather than on the gate, and the branch
  keeps its stages: 129 buffers moved; the 13 gates that drive registers directly still get a
  ``buf_4``. The released levels name no gate buffer, and the respin partition sets no reach, so
  their trees are unchanged.
- With ``clock_sizing_leaves`` set, the buffers above the leaves keep the builder's cell and step
  up (``buf_4``, ``buf_8``, ``buf_16``) only where the slew at their output or at a load is over the
  0.16 ns aim at slow: 3 buffers, among them ``clkbuf_0_clk_tap2``. The leaves are sized from
  ``buf_4`` up as before (1,331 ``buf_4``, 32 ``buf_8``, 396 ``buf_16`` after sizing, from the
  builder's 1,477 ``buf_16``).

The first build with the change was made in the working checkout with the two procedures given in
the respin top's settings; the commit moved them into the shared file unchanged, and this run's
clean build gives the same respin top DEF (``757a3a6c...``) and GDS (``ecd65320...``) as that
working build. Our clock-tree check on it (``make clock-tree-lp``):

===============================================  ==================  ==================
Figure (flat, both netlists, slow)               Run 024 trial       This run
===============================================  ==================  ==================
Core insertion, clk_a                            4.063 ns            3.816 ns
Registers' clock arrival, top                    3.573 to 4.063 ns   3.357 to 3.781 ns
Registers' clock arrival, partitions             3.329 to 3.790 ns   3.347 to 3.816 ns
Core skew (limit 0.7 ns)                         0.733 ns            0.470 ns
Worst clock-network slew (limit 0.4 ns)          0.453 ns            0.352 ns, inside
                                                                     the partitions
===============================================  ==================  ==================

The mutant survivors
--------------------

Run 022's mutants fell short of release 1.1's at both respin levels: 28 of 30 in the partition
(release 1.1: 30) and 26 of 30 at the top (27). Each new survivor was rebuilt by hand in a copy of
the respin's sources and run against the comparison benches, which then got the test that catches
it. The draw follows each expression's text, so the same mutants are drawn again.

- Partition survivor 2, the primitive FIFO's output gate enable stuck open (``pop || bypass`` with
  ``pop`` at 1). The output register then loads the input word in every cycle, so
  ``prim_data`` changes while ``prim_valid`` is low. The partition bench compared data outputs
  only while valid; it now compares ``prim_data``, ``wave_data``, ``wave_last`` and ``hit_flags``
  in every cycle once the output has been valid since power-up (before the first load, a register
  without reset holds a different random start in each copy). With that the bench fails on the
  mutant in all three seeds, at cycles 1,702, 392 and 986.
- Partition survivor 28, the hit finder's stage gate clocked on the inverted clock. Its registers
  then load half a cycle early, which no output shows at zero delay. The partition bench now copies
  its clock into a package variable a quarter period after each edge, and a check bound into every
  ``sg13g2_slgcp_1`` compares the cell's clock pin with it; it fails on the mutant a quarter period
  into each of the three seeds.
- Top survivor 29, the odd flag bank's gate enable with ``stage_valid`` inverted, in one
  partition. The bank is then loaded from the held hit stage in the cycles between samples, which
  is the same flag one cycle late, except when the stage still holds an odd period's sample over
  threshold after the bank has been sent and cleared: the flag is set again and sent a period
  later. The top comparison bench now ends a group's frame on its last channel well over threshold
  before an idle frame, one period in 16, and joins the respin top's sign-off as an extra bench
  (``+seed=4``, with random starts). With the mutant in ``u_part1`` alone it fails in three of its
  four seeds (at cycles 9,821, 43,360 and 172,605); with the mutant in every partition the
  partition bench fails in two of three seeds. On the respin's own RTL all seeds of both benches
  pass.

Sign-off's mutant check on the working build with the new benches (``--only
mutants,coverage``): the partition catches 30 of 30 and 20 of 20 (release 1.1: 30 and 20), the top
27 of 30 and 19 of 20 (27 and 19). The top's survivors are release 1.1's three (5, 13 and 25) and
control survivor 108, the sample buffer's ``next_write_valid`` without its reset. That register
takes ``sample_valid`` on every edge, and the partitions' core reset comes through the top's
two-stage reset synchroniser, so it is held for at least two clock edges while ``sample_valid`` is
low, which clears the register as the reset would; we read it as unobservable at the top's ports
and have no test that catches it (not proved). Release 1.1's control survivor (102) is not drawn
in the respin.

The clean build
---------------

A clean clone of commit 8b8c19d with an empty ``build/`` was built with ``make`` in 2,000 s
(beside the trial sign-off runs of the working build). The wrapper that started it was stopped
while it ran, so its exit status was not kept; the clone was then brought to commit 1c84498, whose
changes since 8b8c19d are the comparison benches and the respin top's sign-off configuration,
and ``make`` ran again, exited 0 and ran no layout stage. The final DEFs:

==================  ==========================  ==================================
Level               Final DEF (SHA-256)         Note
==================  ==========================  ==================================
roi_partition       ``e0bddddecd519ce3...``     as runs 017, 019 and 022
fraser_roi          ``7bcd37cd8d16cef6...``     as runs 017, 019 and 022
fraser_roi_eco      ``a94fcb84efdc4a06...``     as runs 019 and 022
roi_partition_lp    ``e9d7ea3e1e860f02...``     as run 022, GDS ``5bb809fd7404272d...``
fraser_roi_lp       ``757a3a6c1dd5c91c...``     release 2.0, GDS ``ecd65320735f1d54...``
==================  ==========================  ==================================

The shared clock-tree procedures' new branches therefore leave the released levels and the respin
partition as they were.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 1c84498 ran the five configurations in turn
and then our own checks of the three tops and the respin partition, in 6,562 s, exited 0 and
renewed ``runs/signoff.csv``. Every whole run gave SIGNOFF PASS::

    SIGNOFF PASS roi_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fraser_roi: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fraser_roi_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS roi_partition_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fraser_roi_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

The respin top's whole run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  crossings    9 of 9 items passed, 209 s
    PASS  grid         7 of 7 items passed, 223 s
    PASS  bench        18 of 18 items passed, 416 s
    PASS  coverage     3 of 3 items passed, 423 s
    PASS  macros       7 of 7 items passed, 549 s
    PASS  routing      6 of 6 items passed, 562 s
    PASS  parasitics   3 of 3 items passed, 565 s
    PASS  rtl          6 of 6 items passed, 566 s
    PASS  electrical   28 of 28 items passed, 570 s
    PASS  gatesim      24 of 24 items passed, 579 s
    PASS  corners      15 of 15 items passed, 603 s
    PASS  slack        66 of 66 items passed, 606 s
    PASS  power        6 of 6 items passed, 645 s
    PASS  ir           2 of 2 items passed, 776 s
    PASS  exceptions   3 of 3 items passed, 820 s
    PASS  clocks       21 of 21 items passed, 822 s
    PASS  constrained  26 of 26 items passed, 822 s
    PASS  sdc          32 of 32 items passed, 823 s
    PASS  lvs          10 of 10 items passed, 946 s
    PASS  mutants      2 of 2 items passed, 989 s
    PASS  drc          3 of 3 items passed, 1021 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fraser_roi_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

The respin levels against release 1.1 (release 1.1's figures from the same run):

==============================================  ==================  ==================
Figure                                          Release 2.0         Release 1.1
==============================================  ==================  ==================
Power, one partition (goal 15.0 mW)             12.08 mW            16.67 mW
Power, top with its partitions (goal 80 mW)     58.93 mW            102.45 mW
Top's own logic                                 10.62 mW            35.77 mW
Setup at slow, func_a, partition / top          +0.465 / +0.589 ns  +0.393 / +0.532 ns
Hold, all modes and corners, partition / top    +0.139 / +0.139 ns  +0.071 / +0.136 ns
Clock-pin slew at typical, partition / top      138 / 122 ps        142 / 130 ps
Port skew at slow, top: clk_a, clk_b, pclk      0.070, 0.072,       0.102, 0.101,
                                                0.164 ns            0.413 ns
Static drop, partition / top                    0.036% / 0.037%     0.049% / 0.060%
Synthesized cells, partition / top              10,688 / 23,286     12,659 / 26,807
Cell area, partition / top                      378,761 /           386,366 /
                                                860,951 um²         826,982 um²
Mutants, partition / top (all; control)         30; 20 / 27; 19     30; 20 / 27; 19
Coverage, lines and branches, partition         99.167%, 98.974%    99.168%, 98.157%
Coverage, lines and branches, top               99.551%, 98.737%    99.556%, 98.353%
==============================================  ==================  ==================

The top's worst setup, +0.589 ns at slow in func_a, is ``prim_ready`` into the primitive output
register, a port path whose budget follows the register's clock arrival. In run 022 (the
builder's tree) the top had +1.024 ns; here that register's gated branch is shorter, since its
gate's buffer now stands beside the gate, so its clock comes earlier and the input path has less
room. It stays above release 1.1's +0.532 ns and the goal of +0.2 ns. The top's hold, +0.139 ns
at fast in func_a (+0.142 ns in scan shift, which run 022 held to +0.111 ns), is above release
1.1's +0.136 ns. The top's cell area rose by 49,344 um² over run 022's: its layout holds 6,443
``dlygate4sd3_1`` against 2,596 delay cells of all three sizes in run 022, from the repair of
the shift paths' hold to 0.3 ns (commit 4b78446), while the sized leaves are smaller than run
022's ``inv_16`` pairs. The bench ran the twelve locked runs on both final
netlists, from three random starts and from all ones, and passed (gatesim, 24 items at each
level).

Power by unit and cell group
----------------------------

From sign-off's ``power/instances.tsv`` of this run, release 1.1 (``fraser_roi_eco``,
``roi_partition``) before and release 2.0 after, grouped by ``scripts/power_groups.py``; groups
under 0.05 mW at both releases are summed in "other groups". The SRAM rows come from the macros'
Liberty pin power alone and are estimates. "(level)" is the level's own logic outside any unit.

The partition's table is not repeated here: ``scripts/power_groups.py`` on this run's two
partition runs gives run 022's table (Power by unit and cell group there) line for line, since both
partitions' layouts are run 022's.

The top's own logic (the partitions count 48.31 mW more, four times 12.08 mW):

============  =============  ============  =========  ===========  ========
Unit          Group          Cells before  mW before  Cells after  mW after
============  =============  ============  =========  ===========  ========
(level)       clock buffers  1503          12.88      2028         3.30    
u_merger      flops          2770          10.58      2770         1.32    
u_map         flops          3152          8.29       3152         1.70    
(level)       logic          27539         1.42       27895        1.59    
u_queue       flops          1210          1.06       1210         1.06    
u_counters    flops          111           0.55       111          0.55    
u_apb         flops          791           0.38       791          0.37    
u_map         clock gates    24            0.15       80           0.16    
u_timer       flops          27            0.14       27           0.15    
u_clk_ctrl    flops          24            0.14       24           0.14    
u_merger      clock gates    16            0.03       66           0.13    
u_queue       clock gates    64            0.12       64           0.12    
other groups                               0.02                    0.02    
total                                      35.77                   10.62   
============  =============  ============  =========  ===========  ========

Against run 022's top (the builder's tree, 3.48 mW of clock cells), the sized tree saves a further
0.18 mW in the clock cells (LP-4): 2,028 clock cells, most of them ``buf_4``, against 1,818 with
1,178 ``inv_16``. The logic group grew by 4,327 cells, most of them the shift paths' delay cells,
for 0.15 mW (1.44 to 1.59 mW against run 022). The merger's receivers (10.58 to 1.32 mW) and the map's entries (8.29 to 1.70 mW) are as
in run 022.

Own checks
----------

``make signoff`` ended with our own checks. Those of the released tops, the ECO top and the respin
partition alone wrote the same result files as in run 022 (compared file by file), and those of
release 2.0 (``make own-checks-lp``) all pass:

=======================================  ==========================================================
Check                                    Result
=======================================  ==========================================================
Scan shift, respin partition             pass: 4 chains of 1,036 flops, all 4,144 scan flops
Scan shift, respin top with partitions   pass: 20 chains (top 2,519 / 2,519 / 2,519 / 508), all
                                         8,065 scan flops of the top
Flat timing, top with partitions         setup at slow +0.462 / +1.507 / +4.926 ns (func_a,
                                         func_b, scan_shift); hold at fast +0.066 / +0.059 /
                                         +0.090 ns: pass
Clock tree, top with partitions          insertion from clk_a 3.816 / 2.592 / 1.903 ns (slow, typ,
                                         fast), skew 0.470 / 0.345 / 0.314 ns; worst
                                         clock-network slew 0.352 ns at slow, inside the
                                         partitions (the top's own pins at most 0.313 ns): pass
Clock tree, partition alone              insertion from ``clk`` 1.145 to 1.538 ns, skew 0.393 ns,
                                         worst slew 0.352 ns: pass
TopMetal2 spacing, top                   pass, 40 straps of 6 um
Four-state check, release 2.0 RTL        pass
=======================================  ==========================================================

Flat setup at slow in func_a fell from run 022's +0.577 to +0.462 ns, on the configuration
transfer from ``u_apb.transfer[125]`` to the core's ``u_apb.u_cfg.shadow[125]``; flat hold rose
from -0.006 to +0.059 ns, the shift paths now repaired to 0.3 ns.

Release bars, flow against sign-off, hand-off timing
----------------------------------------------------

The release bars (``signoff run ... --release``), each in its own output folder on the same
build, the respin partition's beside the respin top's whole run:

::

    roi_partition_lp  --release  735 s   SIGNOFF PASS roi_partition_lp: 30 passed
    fraser_roi_lp     --release  946 s   SIGNOFF PASS fraser_roi_lp: 31 passed
    roi_partition     --release  671 s   SIGNOFF PASS roi_partition: 30 passed
    fraser_roi_eco    --release 1062 s   SIGNOFF PASS fraser_roi_eco: 32 passed
    fraser_roi        --release  815 s   SIGNOFF PASS fraser_roi: 31 passed

The released levels' bars ran last, the partition's beside the ECO top's, after the hand-off
check; all five configurations pass them on this build.

``make flow-slack`` timed each respin level's final layout as the flow does, one session a mode
and corner, with sign-off's cell views, the technology LEF's cut resistances and sign-off's
capacitance scale, and ``scripts/slack_table.py`` sets that against sign-off's worst setup (with
output and recovery checks) and hold (with output and removal checks). The respin partition's
table is run 022's, its layout being the same. The respin top, with the partitions' views:

==========  ======  ==========  ==============  ==========  =========  =============  ==========
Mode        Corner  Flow setup  Sign-off setup  Difference  Flow hold  Sign-off hold  Difference
==========  ======  ==========  ==============  ==========  =========  =============  ==========
func_a      slow    +0.565      +0.589          -0.024      +0.446     +0.452         -0.006    
func_a      typ     +1.953      +2.003          -0.050      +0.256     +0.286         -0.030    
func_a      fast    +2.549      +2.610          -0.061      +0.122     +0.139         -0.017    
func_b      slow    +1.623      +1.632          -0.009      +0.446     +0.452         -0.006    
func_b      typ     +3.021      +3.037          -0.016      +0.283     +0.286         -0.003    
func_b      fast    +3.567      +3.631          -0.064      +0.153     +0.150         +0.003    
scan_shift  slow    +4.667      +4.649          +0.018      +0.446     +0.452         -0.006    
scan_shift  typ     +6.135      +6.124          +0.011      +0.283     +0.286         -0.003    
scan_shift  fast    +6.972      +6.965          +0.007      +0.148     +0.142         +0.006    
==========  ======  ==========  ==============  ==========  =========  =============  ==========

The flow reads setup up to 0.064 ns under sign-off's in the functional modes and up to 0.018 ns
over it in scan shift, and hold within 0.03 ns either way.

The hand-off sets of all five levels were read by ``make handoff-timing`` on this build::

    handoff timing: PASS, 72 sessions clean and within 1% of sign-off, cell Liberty revision 0.1.3 (505 s)

Each level's views were written one corner a session (``VIEW_CORNER``), so that a fast view
never carries the slow corner's delays.

DRC with the kit's extra rules
------------------------------

The top's DRC with the extra rules and the respin partitions read inside
(``signoff/fraser_roi_lp_decks.toml``, ``--only drc``) ran on this run's final GDS
(``ecd65320735f1d54...``, with the partition's ``5bb809fd7404272d...``), copied into a checkout of
commit 8b8c19d whose build folder holds only the respin's final layouts, beside the whole
sign-off. So that it could not starve the release run, a 24 GB swap file was added to the machine
and a watcher stopped its KLayout processes whenever less than 5 GB of memory was left, and let
them go on once the free memory exceeded what they held in swap by 8 GB: it stopped them four
times, for 10 minutes in all, and at most 5.7 GB went to swap. The configuration's patience is 8
for that reason.

Markers, times and peak memory of the parts (from each part's KLayout log):

=============  =========  ========  ==============
Part           Markers    Time (s)  Peak memory
=============  =========  ========  ==============
wells          0          559       1.6 GB
front end      0          2,828     9.0 GB
back end       0          2,081     7.1 GB
extra rules 1  0          2,990     2.8 GB
extra rules 2  0          6,737     3.7 GB
extra rules 3  0          7,556     5.2 GB
extra rules 4  0          6,127     7.2 GB
extra rules 5  0          3,098     6.3 GB
extra rules 0  0          13,702    10.0 GB
=============  =========  ========  ==============

The parts ran four at a time, beside the release run, and took longer than in run 016 (extra
rules 0 took 9,080 s there, on release 1.0's top).

The command passed it in 14,021 s (3 h 54 min), with 16.0 GB at most resident in one process::

    PASS  drc          3 of 3 items passed, 14021 s
            note: density was not checked

Its report gives "ran 862 KLayout rules" and no black box, so the partitions were read inside,
with their SRAMs, and 0 shapes of the database are missing from the GDS. Release 2.0's top is
clean against the kit's whole deck, extra rules included; only density stays unchecked, as for
the released levels.

What was not run or not checked
-------------------------------

- The first ``make``'s exit status (see The clean build); the second ``make`` at the sign-off
  commit exited 0 without running a stage.
- Mutants: control survivor 108 at the top (``next_write_valid`` without its reset) has no test;
  it is read as unobservable at the top's ports, not proved.
- Coverage: the line figures are a hair under release 1.1's with the same four uncovered SRAM-model
  lines, as in run 022.
- Density, as for the released levels.
