028 Release 2.1's top: its RTL check proved with every register paired by name
===============================================================================

In run 027 release 2.1's top passed sign-off only with a ``[[retimed]]`` entry for the window
fields of seven map entries, whose flops the RTL check had not paired, so that what they feed
rested on random runs. This run renames those flops, takes the entry out, lays the top out again
and signs every configuration off in one ``make signoff`` from a clean clone, with the own checks,
the hand-off sets and their timing check, and the kit's extra DRC rules over the final top.

The cause
---------

Each map entry held its two lanes' window fields as unpacked arrays (``logic [6:1] start [2]``,
``logic [6:0] last [2]``). Synthesis keeps every register under its RTL name and writes those
flops as ``u_map.entry[K].start[L][B]``; the RTL reader of the sign-off check joins such an array
into one vector and names its bits ``u_map.entry[K].start[N]``. The names never met, and the check
paired the fields of most entries by itself; in run 027 it left 117 bits of entries 28, 40, 44,
48, 52, 56 and 60 unpaired (``points.txt`` of that run: "only in the RTL", "only in the final
netlist"), and 974 of 25,972 compare points undecided. Synthesis does not move these registers, so
``[[retimed]]`` was the wrong setting for them.

The change
----------

Commit 288b739 declares the fields inside the entry's lane loop as plain vectors
(``u_map.entry[K].lane[L].start``, ``.last``), each loaded on the entry's clock gate from the same
next state as before, takes the ``[[retimed]]`` entry out of ``signoff/fraser_roi_r21.toml`` and
corrects the comment on ``mid_round`` ("running and before its last cycle").

The function is unchanged. Synthesis of the renamed RTL gives the same netlist as before with
only the 1,664 renamed flops' names changed: with each old name
``u_map.entry[K].start[L][B]`` (and ``last``) mapped to ``u_map.entry[K].lane[L].start[B]`` by
``sed``, the netlist of run 027 is byte-identical to the new one (without the mapping, ``diff``
gives 13,312 lines). The repair bench's eight runs pass on the renamed RTL, and so do the main
bench, coverage and mutants in sign-off and CI.

A proof of the renamed map against the map of run 027 with the unit equivalence script (commit
ba8dd5a, which let it take another golden folder) was undecided: without a reset no relation was
found, and from a two-cycle reset the search used up its 1,800 s budget (the window fields have no
reset). That script change was reverted (5c0336e), since nothing else uses it.

The build and the sign-off
--------------------------

One clean clone of commit ba8dd5a (its only difference from 288b739 is that script, which no make
target reads), in an empty build folder:

- ``make signoff SIGNOFF_FLAGS=--record`` (8,636 s, two sign-off runs at a time, beside CI and the
  extra-rules DRC). Its first step built every level: the five released final DEFs are
  byte-identical to runs 025 to 027 (``e0bddddecd519ce3``, ``7bcd37cd8d16cef6``,
  ``a94fcb84efdc4a06``, ``e9d7ea3e1e860f02``, ``757a3a6c1dd5c91c``), release 2.1's partition to
  runs 026 and 027 (``938848c4dbfd8cb9``), and release 2.1's top is new (DEF ``f371f9ec1474004e``,
  GDS ``949a7487a7638c8e``), the same bytes as the working build's layout that the DRC below read.
  All seven configurations gave SIGNOFF PASS and every own check passed; ``make`` exited 0.
- ``make handoff-timing`` in the same clone built the hand-off sets of all seven levels and read
  them against these sign-off runs.
- ``make r21-released-check`` in the same clone: ``relock_judge`` fails on release 2.1's map as
  first signed off (54e8caa) with 3,942 errors, as required (exit 0, 85 s).

=====================  ================  ======  ==========================================
Configuration          Result            Checks  Run
=====================  ================  ======  ==========================================
roi_partition          SIGNOFF PASS      29      make signoff, ba8dd5a
fraser_roi             SIGNOFF PASS      30      make signoff, ba8dd5a
fraser_roi_eco         SIGNOFF PASS      31      make signoff, ba8dd5a
roi_partition_lp       SIGNOFF PASS      29      make signoff, ba8dd5a
fraser_roi_lp          SIGNOFF PASS      30      make signoff, ba8dd5a
roi_partition_r21      SIGNOFF PASS      29      make signoff, ba8dd5a
fraser_roi_r21         SIGNOFF PASS      30      make signoff, ba8dd5a (layout f371f9ec)
=====================  ================  ======  ==========================================

The RTL check of release 2.1's top now pairs every register and proves every point: 6 of 6 items,
no ``[[retimed]]`` item and no "not a full proof" note, with an empty ``points.txt`` (a run of the
check alone on the same layout took 64 s, against 435 s with the unpaired fields)::

    PASS  rtl          6 of 6 items passed, 681 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more

The figures of release 2.1's top on run 027's final layout and on this run's:

======================================  ================  ================
Figure (sign-off)                       Run 027           Run 028
======================================  ================  ================
Setup at slow, func_a                   +0.492 ns         +0.584 ns
Setup at slow, func_b / scan_shift      +1.526 / +4.211   +1.607 / +4.829
Hold at fast                            +0.124 ns         +0.114 ns
Power, top with partitions / own logic  60.45 / 11.3 mW   60.85 / 11.7 mW
Static drop                             0.038%            0.033%
Cells at synthesis                      25,713            25,713
Mutants, all / control                  27/30, 18/20      27/30, 18/20
Coverage, lines / branches              99.61 / 98.47%    99.61 / 98.47%
Port registers, clk_a / scan_clk        0.248 / 0.660 ns  0.136 / 0.875 ns
RTL check                               974 pts random    full proof
======================================  ================  ================

The top's mutant survivors are run 027's: the descriptor queue's saturated age, the SRAM model's
same-word read and the filter's slot-1 ready bit, and the control survivors ``copy_seeded`` and
``next_write_valid``.

Our own checks of release 2.1 in that ``make signoff`` (``make own-checks-r21``):

================================================  ==========================  ========================
Check                                             Run 028                     Run 027
================================================  ==========================  ========================
Scan shift, top                                   20 chains, all 8,546 flops  all 8,546 flops
Scan shift, partition                             4 chains, all 4,185 flops   all 4,185 flops
Flat setup at slow, func_a / func_b / scan_shift  +0.204 / +1.388 / +3.863    +0.204 / +1.341 / +4.263
Flat hold at fast, func_a / func_b / scan_shift   +0.096 / +0.096 / +0.096    +0.093 / +0.093 / +0.101
Core insertion from clk_a, slow / typ / fast      4.275 / 2.754 / 1.884 ns    4.480 / 2.871 / 1.964 ns
Core skew, slow (limit 0.7)                       0.581 ns                    0.614 ns
Worst clock-network slew, slow (limit 0.4)        0.287 ns                    0.306 ns
TopMetal2 spacing, four-state check               pass, pass                  pass, pass
================================================  ==========================  ========================

The worst clock-network slew is now at the partitions' SRAM clock pins, the partition's own
figure.

Hand-off
--------

``make handoff-timing`` in the clean clone built the hand-off sets of all seven levels (release 2.1's
top's on its new layout, each view written in a session with its corner alone) and read every
set in plain timing sessions against this run's sign-off runs (2,429 s in all, 600 s of them the
timing sessions)::

    handoff timing: PASS, 99 sessions clean and within 1% of sign-off, cell Liberty revision 0.1.3 (600 s)

    level              view     mode        corner  setup    sign-off  diff     hold    sign-off  diff     limit   verdict
    fraser_roi_r21     netlist  func_a      slow    0.5336   0.4637    +0.0699  0.3226  0.3226    +0.0000  0.0833  pass
    fraser_roi_r21     netlist  func_a      fast    2.4298   2.3514    +0.0784  0.1141  0.1141    -0.0000  0.0833  pass
    fraser_roi_r21     netlist  scan_shift  slow    4.4885   4.8294    -0.3408  0.3226  0.3226    +0.0000  0.4000  pass
    ...

The top's netlist sessions read both netlists flat and are held to the worse of the partition's
and the top's sign-off figures, as in run 027.

DRC with the kit's extra rules
------------------------------

``signoff/fraser_roi_r21_decks.toml`` was run with ``--only drc`` from a checkout of commit 288b739
whose build folder held only copies of the final layouts (the top's GDS ``949a7487a7638c8e``, byte
for byte the clean clone's, and the partition's ``76120a844958ad2e``) and no partition sign-off
run, so that the partitions were read inside. It started at 07:01 UTC beside the ``make signoff``
and CI, with a 32 GB swap file on the machine and a watcher that stopped its KLayout processes
while less than 2 GB of memory was available (machine setup, not in the repository; it stopped
them once, 07:32 to 07:37). All nine parts finished with 0 markers (extra rules 0 to 5, wells,
front end, back end; extra rules 1, 2 and 4 took 5,871, 9,068 and 8,992 s by their KLayout logs)::

    PASS  drc          3 of 3 items passed, 16550 s
            note: density was not checked

Its report gives "ran 862 KLayout rules", 0 shapes of the database missing from the GDS and 0 cells
differing. Release 2.1's final top is clean against the kit's whole deck with its extra rules;
density stays unchecked, as for the released levels.

CI
--

``.ci/run`` on a clean clone of commit ba8dd5a with an empty ``HOME``: 41 passed, 0 failed, in
53 min 46 s, beside the ``make signoff`` above and the DRC. Later commits change no input of a
build or a check (the script revert, documents and records).

What was not run or checked
---------------------------

- The renamed map was not proved equal to the map of run 027 by the equivalence tool (undecided,
  above); the netlist comparison after the name mapping stands for it.
- Three top mutants of the sample survive with no test, as in run 027 (read as unobservable at the
  ports, not proved), and the two control survivors.
- COINC changes at a relock (held for one or two rounds) and the second judgement's kept window
  after a change of T are not tested, as in run 027.
- The release bars (``--release``) were not run on release 2.1.
