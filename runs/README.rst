Runs
====

Each layout run below was built by ``make`` from the RTL of its day. Slack
is the worst over the func modes at the slow corner for setup and at the fast corner for hold,
by our own extraction unless the stage is a sign-off run, whose figures are the sign-off's. Hold
in shift is given where it bound. Overflow is what global route could not place within the full
track capacity, and DRC counts the router's markers, or the deck's in a sign-off run. Area is
standard-cell area without fill.

===  ==============  ==================  ========  ========  ====================  ========  =====  ==========
Run  Level           Stage reached       WNS (ns)  TNS (ns)  Hold (ns)             Overflow  DRC    Area (um²)
===  ==============  ==================  ========  ========  ====================  ========  =====  ==========
001  both            synthesis           see run   see run   n/a                   n/a       n/a    n/a
002  roi_partition   routed, first       +0.471    0         -0.527 (slow)         0         0      387,380
002  roi_partition   routed, ECO         +0.324    0         +0.095                0         0      380,819
003  roi_partition   sign-off, stopped   +0.32     0         +0.09                 0         n/a    380,819
004  fraser_roi      clock tree          +0.359    0         +0.100                n/a       n/a    n/a
005  fraser_roi      sign-off groups     +0.314    0         -2.295 (shift, slow)  0         0      673,230
006  roi_partition   sign-off, whole     +0.408    0         +0.081                0         0      381,080
007  fraser_roi      sign-off, whole     +0.100    0         +0.096                0         0      750,300
008  fraser_roi      sign-off groups     +0.577    0         +0.130                0         0      771,305
009  roi_partition   sign-off, PASS      +0.404    0         +0.080                0         0      379,760
010  fraser_roi      sign-off, partial   +0.467    0         +0.138                0         n/a    see run
011  roi_partition   sign-off, PASS      +0.404    0         +0.080                0         0      379,765
011  fraser_roi      sign-off, stopped   +0.162    0         +0.145                0         n/a    771,445
012  roi_partition   sign-off, PASS      +0.404    0         +0.080                0         0      379,765
012  fraser_roi      sign-off in parts   +0.162    0         +0.145                0         n/a    771,444
013  roi_partition   sign-off, PASS      +0.404    0         +0.080                0         0      379,765
013  fraser_roi      sign-off, PASS      +0.162    0         +0.145                0         0      771,445
014  fraser_roi      gate-level runs     see run   see run   see run               n/a       n/a    n/a
015  roi_partition   sign-off, trial     +0.393    0         +0.071                0         0      386,366
015  fraser_roi      sign-off, trial     +0.513    0         +0.135                0         0      772,288
016  fraser_roi      DRC, extra rules    n/a       n/a       n/a                   n/a       0      n/a
017  roi_partition   sign-off, PASS      +0.393    0         +0.071                0         0      386,366
017  fraser_roi      sign-off, PASS      +0.513    0         +0.135                0         0      772,288
018  fraser_roi_eco  sign-off, trial A   +0.055    0         -0.840 (shift, slow)  0         0      817,380
018  fraser_roi_eco  sign-off, trial B   +0.568    0         +0.075 (shift, typ)   0         0      822,241
018  fraser_roi_eco  sign-off, trial C   +0.532    0         +0.136                n/a       n/a    see run
019  roi_partition   sign-off, PASS      +0.393    0         +0.071                0         0      386,366
019  fraser_roi      sign-off, PASS      +0.513    0         +0.135                0         0      772,288
019  fraser_roi_eco  sign-off, PASS      +0.532    0         +0.136                0         0      826,982
020  roi_partition   comparison bench    n/a       n/a       n/a                   n/a       n/a    n/a
021  roi_partition   sign-off, trial     +0.327    0         +0.037 (fast)         0         n/a    372,720
021  roi_partition   sign-off, trial     +0.465    0         +0.139                0         n/a    378,760
021  fraser_roi      sign-off groups     +0.477    0         +0.129                0         n/a    see run
022  roi_partition   sign-off, PASS      +0.393    0         +0.071                0         0      386,366
022  fraser_roi      sign-off, PASS      +0.513    0         +0.135                0         0      772,288
022  fraser_roi_eco  sign-off, PASS      +0.532    0         +0.136                0         0      826,982
022  roi_part._lp    sign-off, PASS      +0.465    0         +0.139                0         0      378,761
022  fraser_roi_lp   sign-off, PASS      +1.024    0         +0.111 (shift, fast)  0         0      811,607
023  fraser_roi      comparison bench    n/a       n/a       n/a                   n/a       n/a    n/a
024  fraser_roi_lp   sign-off groups     +0.725    0         +0.143                0         n/a    see run
025  roi_partition   sign-off, PASS      +0.393    0         +0.071                0         0      386,366
025  fraser_roi      sign-off, PASS      +0.513    0         +0.135                0         0      772,288
025  fraser_roi_eco  sign-off, PASS      +0.532    0         +0.136                0         0      826,982
025  roi_part._lp    sign-off, PASS      +0.465    0         +0.139                0         0      378,761
025  fraser_roi_lp   sign-off, PASS      +0.589    0         +0.139                0         0      860,951
026  roi_partition   sign-off, PASS      +0.393    0         +0.071                0         0      386,366
026  fraser_roi      sign-off, PASS      +0.513    0         +0.135                0         0      772,288
026  fraser_roi_eco  sign-off, PASS      +0.532    0         +0.136                0         0      826,982
026  roi_part._lp    sign-off, PASS      +0.465    0         +0.139                0         0      378,761
026  fraser_roi_lp   sign-off, PASS      +0.589    0         +0.139                0         0      860,951
026  roi_part._r21   sign-off, PASS      +0.464    0         +0.139                0         0      380,794
026  fraser_roi_r21  sign-off, first     +0.613    0         +0.121                0         0      905,349
026  fraser_roi_r21  sign-off, PASS      +0.535    0         +0.118                0         0      897,504
027  roi_partition   sign-off, PASS      +0.393    0         +0.071                0         0      386,366
027  fraser_roi      sign-off, PASS      +0.513    0         +0.135                0         0      772,288
027  fraser_roi_eco  sign-off, PASS      +0.532    0         +0.136                0         0      826,982
027  roi_part._lp    sign-off, PASS      +0.465    0         +0.139                0         0      378,761
027  fraser_roi_lp   sign-off, PASS      +0.589    0         +0.139                0         0      860,951
027  roi_part._r21   sign-off, PASS      +0.464    0         +0.139                0         0      380,794
027  fraser_roi_r21  sign-off, rtl fail  +0.478    0         +0.110                0         0      946,683
027  fraser_roi_r21  sign-off, PASS      +0.492    0         +0.124                0         0      944,205
028  roi_partition   sign-off, PASS      +0.393    0         +0.071                0         0      386,366
028  fraser_roi      sign-off, PASS      +0.513    0         +0.135                0         0      772,288
028  fraser_roi_eco  sign-off, PASS      +0.532    0         +0.136                0         0      826,982
028  roi_part._lp    sign-off, PASS      +0.465    0         +0.139                0         0      378,761
028  fraser_roi_lp   sign-off, PASS      +0.589    0         +0.139                0         0      860,951
028  roi_part._r21   sign-off, PASS      +0.464    0         +0.139                0         0      380,794
028  fraser_roi_r21  sign-off, PASS      +0.584    0         +0.114                0         0      938,462
028  fraser_roi_r21  DRC, extra rules    n/a       n/a       n/a                   n/a       0      n/a
===  ==============  ==================  ========  ========  ====================  ========  =====  ==========

Run 007's DRC column is the router's count. Its whole run was stopped during DRC and LVS and gave
no verdict. Run 009 is the release build of commit 32f6e4f from a clean clone; its partition is
the one that run 008's top was built on.

Run 011 is the build of commit 0af64b3 from a clean clone, signed off with ``make signoff``. Its
top slack figures were read on a trial build of the same layout (byte-identical DEF), since the
whole run writes its figures only at its end.

Run 012 is the build of commit f9ca008 from a clean clone (layout byte-identical to run 011's).
The top was judged in partial runs. The one for DRC and LVS was killed for memory, alone on the
machine, after 3 h 5 min of preparation, so the top has no DRC or LVS result.
Run 013 is a clean clone signed off with ``make signoff SIGNOFF_FLAGS=--record`` at commit a087c7c
(layout byte-identical to runs 011 and 012; the GDS now merged by KLayout, each cell once). Both
levels passed whole runs: the partition in 715 s, the top in about 12 minutes, its DRC and LVS
taking the partition as a black box on the partition's passing run.
``runs/signoff.csv`` is written by the sign-off command itself (``--record``); run 013 wrote it
with the same values as run 012, and run 017 wrote the present ones.

Run 014 repeated run 007's failing gate-level start and found its cause in the bench; run 015
made the expired bit and closed the top again on the working checkout, judged in trial sign-off
runs; run 016 is the top's DRC with the kit's extra rules and the partitions read inside; run 017
is the release build of commit fbb89cb from a clean clone, signed off with ``make signoff
SIGNOFF_FLAGS=--record``, with the release bars passing on the same build.

Run 018 made the channel-mask ECO on release 1.0's routed top in the working checkout and judged
it in three trial sign-off runs of ``signoff/fraser_roi_eco.toml`` (A and B whole, C partial),
whose ``levels`` check failed on a stale partition run in that build folder; run 019 is the release
build of commit cd0d391 from a clean clone, signed off with ``make signoff SIGNOFF_FLAGS=--record``:
the partition and the released top byte-identical to run 017, and the ECO top (release 1.1).

Run 020 compares release 2.0's partition RTL with release 1.1's, cycle by cycle on random inputs;
run 021 made the low-power respin (release 2.0) in the working checkout, and its rows are trial
sign-off runs of the respin levels (``roi_partition_lp``, ``fraser_roi_lp``): the partition twice,
before and after the last flow settings, the first with a stale GDS, so without DRC and LVS
figures, and the top's timing groups on a top built with release 1.1's partition RTL. Run 022 is
the release build of commit dcb5ea1 from a clean clone, signed off with ``make signoff
SIGNOFF_FLAGS=--record``: the released levels byte-identical to runs 017 and 019, and both respin
levels. Run 023 compares release 2.0's top with release 1.1's on random inputs. Run 024 rebuilt
the respin top on the working checkout with its clock-tree settings restored (commit 4b78446),
judged in sign-off's timing groups and our own checks. Run 025 is the release build of commit
8b8c19d from a clean clone, signed off at commit 1c84498 (which changes benches and a sign-off
configuration only) with ``make signoff SIGNOFF_FLAGS=--record``: the released levels and the respin partition
byte-identical to run 022, and the respin top with its mended clock tree, on which our own
checks pass; it renewed ``runs/signoff.csv``. Run 026 rebuilt the five released levels byte for
byte on a new machine with ``make`` at commit 054c3dd and signed them off with ``make signoff
SIGNOFF_FLAGS=--record`` from commit 0b22e65, then laid out release 2.1 (``roi_partition_r21``,
``fraser_roi_r21``) in the same build folder and signed off both levels in whole runs (the
partition at d6155fc, the top, laid out again, at 54e8caa); it renewed ``runs/signoff.csv``.
Run 027 repaired release 2.1's map at a relock and built every level in one clean clone: ``make``
at commit d0ba2fb (every released DEF and release 2.1's partition byte-identical to run 026) and
``make signoff SIGNOFF_FLAGS=--record`` at commit 33aae92, which passed six configurations; release
2.1's top failed its RTL check there and our clock-tree check, and after two mends it was laid out
again and signed off in a run of its own at commit b3bfc31. It renewed release 2.1's top's rows of
``runs/signoff.csv``.
Run 028 renamed release 2.1's map flops so that the top's RTL check pairs them (commit 288b739)
and built and signed off every level with one ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone at commit ba8dd5a: all seven configurations passed, the released DEFs and release 2.1's
partition byte-identical to run 027, release 2.1's top laid out again. It renewed release 2.1's
top's rows of ``runs/signoff.csv``. Its DRC row is the kit's deck with its extra rules over release
2.1's final top, the partitions read inside.
