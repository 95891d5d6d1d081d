026 Release 2.1: repairs of the function, the partition grid, scan_en timing and the flat checks' extraction
============================================================================================================

Release 2.0's function broke five rules of the specification at the top's ports, and three places
of its implementation or checks were weaker than the documents said. Release 2.1
(``roi_partition_r21``, ``fraser_roi_r21``) is a new layout of both levels from release 2.0's
sources with replacement files in ``r21/``. The released configurations were rebuilt and signed
off in the same build folder.

The build: a new machine, ``make`` at commit 054c3dd from an empty ``build/`` (2,070 s); the five
released final DEFs are byte-identical to run 025 (``e0bddddecd519ce3``, ``7bcd37cd8d16cef6``,
``a94fcb84efdc4a06``, ``e9d7ea3e1e860f02``, ``757a3a6c1dd5c91c``). ``make signoff
SIGNOFF_FLAGS=--record`` of the five ran from commit 0b22e65 (9,741 s, exit 0; its own checks
of the three tops read the per-corner loader of commit 3ebec4f). Release 2.1 was laid out with
``make r21`` at commit e6d287b (386 s). Its partition was signed off with ``make
signoff-roi_partition_r21 SIGNOFF_FLAGS=--record`` at commit d6155fc, which adds its comparison
bench (a first whole run at b5994dc also passed). Its top failed our clock-tree check (below) and
was laid out again at commit 54e8caa (``make r21``, 291 s, the partition byte-identical), then
signed off with the same sign-off command and checked with ``make own-checks-r21``. Later commits
change documents and records only.

Faults and repairs
------------------

Each fault has a run of the repair bench (``r21/tb/repair_tb.sv``, ``scripts/run_repair_bench.sh``),
written from the specification. ``RTL_ROOT=build/lp/src EXPECT=fail scripts/run_repair_bench.sh``
exits 0 (every run fails on release 2.0), and the runs pass on release 2.1 in sign-off's bench
lists of both levels::

    coinc_time     fail   BENCH FAIL window start odd (2016 errors; also sample of a complete period marked lost, good half not the sample sent in its period, good half of an incomplete period, coincident flag outside every window)
    relock         fail   BENCH FAIL window start odd (588 errors; also good half not the sample sent in its period, good half of an incomplete period, sample of a complete period marked lost)
    lock_in_step   fail   BENCH FAIL good half of an incomplete period (40 errors)
    round_start    fail   BENCH FAIL header timing after the judgement (248 errors; also window for a flag judged at R 0)
    order_error    fail   BENCH FAIL primitive never came (65 errors; also ORDER_ERR count)
    irq_presetn    fail   BENCH FAIL IRQ_STATUS after presetn (2 errors; also irq with IRQ_STATUS and IRQ_ENABLE set)

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and repair
     - Test
   * - Windows off their periods after a COINC change, a presetn or a relock
     - The map kept each window's start and last flag as 5-bit offsets from the next judged
       period and added one every round. Release 2.1 keeps them as 7 low bits of their period
       numbers, compared with the judged period as signed differences, and takes the judged
       period, R, T and PRE together at the round start (``coinc_map``).
     - ``coinc_time`` (T changed with windows open, presetn), ``relock`` (frames moved by 14, 20,
       38 cycles after four first-lock delays): even starts, every good half the sample sent in
       its period
   * - Lock period declared complete, stale halves of channels 0 and 1 sent good
     - A group restarted its sample count only at phase 0, which a lock in step never shows. A
       period now starts in the first cycle that shows its count (``adc_capture``).
     - ``lock_in_step``: four relocks in step and the first adc_sof swept over 128 edges after
       ``rst_n``
   * - Rounds late by a fixed 1 to 63 cycles after the first lock
     - A strobe during a running round waited for it to end, and from then on every round. A
       round now starts in the cycle after every strobe and cuts short a running one, whose
       remaining entries are judged in the new round (``coinc_map``).
     - ``round_start``: header timing after locks at 80 to 140 cycles and a relock, and a COINC
       R write after the judgement of channels 0 and 1
   * - The sample after an order error refused and counted too
     - The filter restarted its read-ahead two channels on. It now takes channel 1's state from a
       copy in flops and reads ahead from channel 2 (``ped_filter``). The reference model had the
       same rule, so release 2.1 has its own model (``r21/model``) and expected outputs
       (``tests/cases/r21``, written by ``tests/cases/make_r21_expected.py``), in which ``skew``
       and ``reset_apb`` count one order error where release 2.0 counted two.
     - ``order_error``: a missing sample, then an early adc_sof at every position 1 to 31, exact
       primitive and ORDER_ERR
   * - IRQ_STATUS not set after presetn
     - The set term waited for a snapshot flag that presetn cleared (``apb_regs``); it is gone.
     - ``irq_presetn``: IRQ_STATUS 0xB within 10 pclk periods

Both repaired levels pass the locked bench's twelve runs with release 2.1's expected outputs, the
mask runs, the repair bench and the clock-mux reversal bench. The repaired partition's comparison
bench (``r21/tb/partition_compare_tb.sv``) runs it against release 2.0's partition cycle by cycle
on random inputs, with the count stepping only at phase 0 and both copies reset after each order
error, where the two differ by design: no difference on three seeds of 120,000 cycles (about 300
resets each).

Partition grid
--------------

East-west Metal5 straps over the whole partition, 1.2 um wide (under the two-cut width of 1.4 um),
one VDD and one VSS every 37.8 um, each on a Metal1 rail of its own net, joined to the rail by
single-cut stacks every 9.6 um and to TopMetal1 at each crossing (``flow/roi_partition_r21/setup.tcl``).
A first trial with the lowest strap two rows above the core edge ran 0.4 um below the lower
512x32 SRAM and left 80 router markers; four rows up, every strap keeps 8 um from the SRAMs, and
routing, the ECO stage and the final layout end with 0 markers. Sign-off's static drop inside the
partition is 0.046% (0.55 mV), against 0.036% in release 2.0; the rails under a strap lost their
10-cut stacks at the TopMetal1 crossings.

scan_en timing
--------------

Release 2.1's scan_shift constraints time ``scan_en`` as an input on scan_clk (16 ns at the top,
19.4 ns at the partition) instead of holding it at 1. The top adds 8,065 scan-enable pins, 214
gate test enables and 4 partition pins as endpoints (55,317 to 65,502 timed endpoints), the
partition 4,144 and 75. Its wire to the clock mux's gates A and B is bounded to 40 ns with its hold
left unchecked, since those clocks reach no register in shift. Sign-off in scan_shift at slow:
setup +12.365 ns at the partition and +4.575 ns at the top, hold +0.139 ns and +0.157 ns at fast. The top's balance stage now reads the level's own shift constraints, and
its delay cells drive the APB tree through a ``buf_8``, which holds that tree's slew under 0.4 ns
once each corner's extraction is read.

Flat checks' extraction
-----------------------

``scripts/flat_load.tcl`` now reads ``final_slow.spef`` and ``final_fast.spef`` where a level
writes them (the respin levels), the nominal extraction at typical and for the released levels,
and fails where a corner's file is missing (seen on a missing fast and a missing nominal file).
Release 2.0's figures on the same layout, old loader (run 025) against this run:

=============================================  ======================  ======================
Release 2.0, flat                              Run 025, one SPEF       This run, per corner
=============================================  ======================  ======================
Setup at slow, func_a / func_b / scan_shift    +0.462 / 1.507 / 4.926  +0.209 / 1.433 / 4.659
Hold at fast, func_a / func_b / scan_shift     +0.066 / 0.059 / 0.090  +0.056 / 0.062 / 0.072
Core insertion, clk_a, slow / fast             3.816 / 1.903 ns        4.010 / 1.808 ns
Core skew, slow                                0.470 ns                0.508 ns
Worst clock-network slew, slow (limit 0.4)     0.352 ns                0.366 ns
=============================================  ======================  ======================

Sign-off
--------

=====================  ================  ================  =============================
Configuration          Result            Checks            Run
=====================  ================  ================  =============================
roi_partition          SIGNOFF PASS      29                make signoff, 0b22e65
fraser_roi             SIGNOFF PASS      30                make signoff, 0b22e65
fraser_roi_eco         SIGNOFF PASS      31                make signoff, 0b22e65
roi_partition_lp       SIGNOFF PASS      29                make signoff, 0b22e65
fraser_roi_lp          SIGNOFF PASS      30                make signoff, 0b22e65
roi_partition_r21      SIGNOFF PASS      29                d6155fc
fraser_roi_r21         SIGNOFF PASS      30                54e8caa
=====================  ================  ================  =============================

==========================================  ====================  ====================
Figure (sign-off)                           Release 2.0           Release 2.1
==========================================  ====================  ====================
Partition setup at slow, func_a / func_b    +0.465 / +1.506 ns    +0.464 / +1.474 ns
Partition setup at slow, scan_shift         +15.853 ns            +12.365 ns
Partition hold at fast                      +0.139 ns             +0.139 ns
Partition power, workload                   12.08 mW              12.29 mW
Partition static drop                       0.036%                0.046%
Top setup at slow, func_a / func_b          +0.589 / +1.632 ns    +0.535 / +1.565 ns
Top setup at slow, scan_shift               +4.649 ns             +4.575 ns
Top hold at fast                            +0.139 ns             +0.118 ns
Top power with partitions, workload         58.93 mW              59.28 mW
Top static drop                             0.037%                0.036%
Top cells (synthesis) / cell area           23,286 / 860,951 um²  23,891 / 897,504 um²
Top port registers, clk_a / scan_clk        0.070 / 0.695 ns      0.130 / 0.886 ns
Mutants, top, all / control                 27 of 30 / 19 of 20   27 of 30 / 18 of 20
Latency / waveform words                    8 / 1,000             8 / 1,000
==========================================  ====================  ====================

The top's control survivors are the sample buffer's ``next_write_valid`` without its reset, as
in release 2.0, and the filter's new ``copy_seeded`` without its reset. A run with an early
adc_sof at position 1 of the first frame after ``rst_n`` was tried on a hand-made copy of that
mutant and passed: the copy is read only at a read-ahead restart, which needs a channel-1 sample
since the reset, and that sample rewrites the copy, so we read the mutant as unobservable at the
ports. The run was not kept.

The first release 2.1 top
-------------------------

The first layout of the repaired top (built at commit e6d287b, signed off at b5994dc: SIGNOFF
PASS, 30 checks, setup +0.613 ns, hold +0.121 ns) failed our clock-tree check::

    clock tree: FAIL, func_a/slow skew 0.938 ns, func_a/slow slew 0.883 ns at clkbuf_3_0__f__00677_/A, ...

Net ``_00677_`` is the gated clock of map entry 40. The global placer had put 429 of the top's
cells into the south strip below the partitions (release 2.0: 159, all ADC port buffers, their
hold cells and antenna cells), among them 46 of the map's window-state flops and their select
logic, 1.2 mm from the band. Entry 40's gate drove three of them through a branch down to the
die's south edge, whose registers came 0.94 ns after the earliest. The strip's rows now carry a
soft blockage during global placement, removed once the cells are legal, so that only the port
cells inserted later go there (no logic cell in the strip after placement). The next build passed
the skew but left 0.419 ns of slew at slow at ``clkbuf_leaf_4_clk_a/A``, the leaf beside the mux's
gate A, which the root buffer at the west edge reached over 2.1 mm. Each pad clock's root net now
gets a buffer halfway to any load over 1 mm away (two buffers). Both are settings of release 2.1's
top alone (commit 54e8caa); the released levels rebuilt byte for byte with them.

=============================================  ==================  ==================
Release 2.1 top, flat, slow                    First layout        Final layout
=============================================  ==================  ==================
Top cells in the south strip, final layout     429, 46 of them     207: port buffers,
                                               map flops           hold and antenna
                                                                   cells only
Core skew (limit 0.7 ns)                       0.938 ns            0.466 ns
Worst clock-network slew (limit 0.4 ns)        0.883 ns            0.332 ns
=============================================  ==================  ==================

Own checks (``make own-checks-r21``)
------------------------------------

All pass on the final layouts (``make own-checks-r21``; the top's scan shift, flat timing, clock
tree and TopMetal2 spacing again on the top of commit 54e8caa)::

    scan shift roi_partition: PASS, 4 chains of 1046/1047 flops shift unchanged, all 4185 scan flops chained
    scan shift fraser_roi: PASS, 20 chains of 507/1046/1047/2610 flops shift unchanged, all 8337 scan flops chained
    flat timing: PASS, no negative setup or hold slack in 6 mode and corner sessions (ns)
    clock tree: PASS, insertion within 5.1 ns and skew within 0.7 ns in func_a and func_b at every corner, clock-network slew within 0.4 ns in every mode and corner
    clock tree: PASS, skew within 0.7 ns in func_a and func_b at every corner, insertion from clk reported only, clock-network slew within 0.4 ns in every mode and corner
    TopMetal2 spacing: PASS, no pair closer than 5.0 um over more than 50.0 um (2805 shapes in 42 lines, 40 wider than 5.0 um)
    XCHECK PASS

=============================================  ======================  ======================
Flat, both levels, each corner's extraction    Release 2.0             Release 2.1
=============================================  ======================  ======================
Setup at slow, func_a / func_b / scan_shift    +0.209 / 1.433 / 4.659  +0.204 / 1.400 / 3.789
Hold at fast, func_a / func_b / scan_shift     +0.056 / 0.062 / 0.072  +0.090 / 0.090 / 0.101
Core insertion, clk_a, slow / typ / fast       4.010 / 2.592 / 1.808   4.091 / 2.629 / 1.794
Core skew, slow (limit 0.7 ns)                 0.508 ns                0.466 ns
Worst clock-network slew, slow (limit 0.4 ns)  0.366 ns                0.332 ns (trunk)
Partition alone: skew / worst slew, slow       0.406 / 0.366 ns        0.297 / 0.287 ns
=============================================  ======================  ======================

The five released levels' own checks ran in the same build with the per-corner loader, and all
pass (scan shift, flat timing, clock tree, TopMetal2 spacing, four-state check).

Not run, open
-------------

- Release 2.1's hand-off sets and the hand-off timing check, and the kit's extra DRC rules over
  its top with the partitions inside, were not run.
- The scan_en trees are buffer chains (about 8.6 ns at the partition and 10.7 ns at the top at
  slow), and no stage repairs setup in shift; the margin above is what they leave.
- The map's behaviour where the documents are silent: after a T decrease the periods in between
  are never judged as the centre column, after a T increase a period can be judged again and open
  a window that overlaps one already sent, a round cut short at a lock leaves that column unjudged
  for the channels it had not reached, and after a strobe skipped at a relock the older columns are
  labelled one period late for T rounds (T of 3 or more). The hit finder does not clear the flag
  bank of a period whose send was skipped; the period's incompleteness hides it today.
