013 The GDS merge drew the SRAMs many times over; both levels signed off whole
==============================================================================

Runs 011 and 012 could not give the top a DRC or LVS result: the sign-off command's preparation
of both ran for three hours and then ran out of the machine's 48 GiB. This run found the cause in
our GDS, fixed it, and signed both levels off in whole runs.

Cause
-----

The kit's DRC deck, run by hand in run 012, had counted 172,782,547 Via2 shapes in the top's GDS
flat. Counting each cell's shapes times its flat number of placements in that GDS (a KLayout
script, not kept) gave the same figure, 172,784,480, and showed where it came from:

==============================  =============  ==================  ==================
Cell (flat placements)          Kit, expected  Partition GDS, old  Top GDS, old
==============================  =============  ==================  ==================
RM_IHPSG13_2P_BITKIT_CELL       40,960 a part  81,920 (2x)         5,242,880 (32x)
RM_IHPSG13_2P_BITKIT_CELL_SUB   81,920 a part  327,680 (4x)        41,943,040 (128x)
==============================  =============  ==================  ==================

The layout tool's GDS writer took the layouts of the cells from a list of GDS files and merged
cells of the same name by adding up their contents. The two kit SRAM layouts share 73 cell names
below their tops (bit cells, drivers, decoders), so the partition's GDS drew each SRAM's bit cells twice and
their sub-cells four times over; the top's list held the SRAM layouts again beside the
partition's GDS, which multiplied once more at each shared level. 21 of the shared cells differ
between the two SRAMs only in the names of their leaf via cells, but the sum also gave each SRAM
in the old partition GDS 256 Metal2 labels (``B_BLC_SEL``) that its own kit layout does not have.
The geometry added up lay on itself, so DRC and LVS of the partition passed, slowly; at the top
the command's preparation and the kit deck had to flatten up to 128 copies of every bit cell.

Fix
---

The GDS is now streamed and merged by KLayout, in ``scripts/gds_merge.py`` (commits 1775d61,
2f71019, 59c980d and a087c7c). The routed DEF is read with the kit platform's layer map, every
cell that it places is taken once from the first file that draws it, cells of one name found in
several files (or in a file and the DEF) are compared shape by shape and kept once when equal,
and differing ones are kept apart under a new name. A cell that stays without a layout fails the
step, unless it is one of the bit-cell kit cells that the SRAM layouts name without drawing. The
top's list no longer holds the SRAM layouts, which come inside the partition's GDS. The GDS is
written without time stamps, so that a rebuild gives the same bytes.

Checks of the new GDS, before the sign-off runs:

- Partition, old against new, every layer flat (KLayout XOR in deep mode, a script not kept):
  0 differences on all 34 layers. The text sets are equal on every layer but Metal2 labels,
  where the old one has the 768 ``B_BLC_SEL`` labels above and the new one nothing extra.
- Each SRAM cell of the new partition GDS against the kit's own layout of that SRAM, flat: equal
  on every layer, labels included. In the old GDS both differed on Metal2 labels.
- Top, old (run 012) against new (run 013): the top cell's own shapes with its vias, flat,
  0 differences on all 19 of its layers, labels equal, and all 115,320 placements of cells and
  partitions equal in cell and position (a script, not kept). A whole flat XOR of the old top was
  stopped after 10 minutes on its first layer, so below the partitions the top rests on the
  partition's check above.
- Top, new GDS: 1,945,461 Via2 shapes flat (172,784,480 before), 75 MB.
- ``tests/test_gds_merge.py`` (CI step ``gds_merge``) merges a small DEF with two macros whose
  layouts share one cell drawn alike and one drawn differently. Two broken copies of the script
  fail it: one that adds up same-named cells as the old writer did (6 Metal1 shapes for 3), and
  one that keeps the first of two differing cells.

Run 013
-------

A clean clone, built from an empty ``build/`` with ``make gds views`` at commit 59c980d (3 min 43 s
for both levels, synthesis to GDS and views), then moved to commit a087c7c, which changes only
the GDS script, and signed off with ``make signoff SIGNOFF_FLAGS=--record``. That rebuilt both
GDS files and ran the partition, the top and our own checks in 30 min 23 s (07:13 to 07:44 UTC),
ending with make's status 0. The final DEFs of both levels are byte-identical
to those of runs 011 and 012 (SHA-256 ``befb3b02...`` and ``8dee4272...``); only the GDS changed.
``runs/signoff.csv``, rewritten by the command, came out identical to run 012's.

Partition, whole run, 715 s (931 s in run 012)::

    PASS  gatesim      24 of 24 items passed, 203 s
    PASS  rtl          7 of 7 items passed, 206 s
    PASS  power        3 of 3 items passed, 214 s
    PASS  ir           2 of 2 items passed, 265 s
    PASS  lvs          11 of 11 items passed, 302 s
    PASS  mutants      2 of 2 items passed, 396 s
    PASS  drc          3 of 3 items passed, 715 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS roi_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top, whole run, about 12 minutes::

    PASS  slack        66 of 66 items passed, 112 s
            note: timed by the project's Liberty views as given, not flat: roi_partition
    PASS  clocks       21 of 21 items passed, 213 s
    PASS  gatesim      24 of 24 items passed, 250 s
    PASS  routing      6 of 6 items passed, 363 s
    PASS  power        6 of 6 items passed, 368 s
    PASS  mutants      2 of 2 items passed, 458 s
    PASS  ir           2 of 2 items passed, 460 s
    PASS  lvs          10 of 10 items passed, 649 s
            note: black boxes, not checked inside: roi_partition (passed in build/signoff/roi_partition/report.json)
    PASS  drc          3 of 3 items passed, 690 s
            note: black boxes, not checked inside: roi_partition (passed in build/signoff/roi_partition/report.json)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fraser_roi: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's LVS compared 115,320 instances, 35,021 nets and 290 ports; its DRC ran 590 rules. The
top takes the partition as a black box in DRC and LVS, on the strength of the partition's passing
run of the same GDS. Before that run existed, an ``--only drc,lvs`` run of the top on the same
layout in the working tree (commit 2f71019, GDS equal in content) had to read the partitions
inside: its DRC passed with 0 markers after 2,260 s, and its LVS stopped with "nothing shows that
this macro is clean" for ``roi_partition``, as it should without the partition's run. The machine
kept at least 20 GB free throughout, with that run and run 013 going at once.

All figures equal run 012's: setup +0.404 / +1.414 / +15.761 ns (partition) and +0.162 / +1.588 /
+5.624 ns (top) at slow in func_a / func_b / scan_shift, hold +0.080 and +0.145 ns at fast, port
skew 0.267 ns (clk_a) and 0.265 ns (clk_b) at slow, clock slew 127 ps, power 16.6 and 101.5 mW,
static drop 0.041% and 0.058%, mutants 30 of 30 (20 of 20 control) and 26 of 30 (19 of 20 control), coverage 99.1 /
98.0% and 99.3 / 98.0%.

Our own checks in the same ``make signoff``: scan shift passes at both levels (4 chains of the
partition, 20 of the top, all 4,138 and 7,681 scan flops chained), flat timing passes in all six mode
and corner sessions (func_a setup +0.434 ns at slow, hold +0.091 ns at fast in scan_shift), the
clock tree passes (core insertion 3.848 ns from clk_a and 3.895 ns from clk_b at slow, skew 0.610
ns at slow and 0.243 ns at fast), the TopMetal2 spacing check passes (40 lines wider than 5 um),
and the four-state check passes. These equal run 012's, except that the clock-tree and
four-state figures were read on a clone at a47c64f there.

Release bars
------------

On the same build, ``signoff run ... --release`` (each in a folder of its own, partition first)
also passed at both levels, with ``runs/signoff.csv`` compared rather than written::

    PASS  drc          3 of 3 items passed, 270 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS roi_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

    PASS  lvs          10 of 10 items passed, 537 s
    PASS  drc          3 of 3 items passed, 567 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fraser_roi: 31 passed; not applicable: frozen, rebuilt, faults
