014 Run 007's gate-level burst failure
======================================

Run 007's sign-off of the routed top failed one gate-level run, ``final/test=burst`` from its
second random start, and its record gave no cause. The review table had kept DR-04 open for it.
The log of that run was still in the sign-off folder of its day::

    second burst: PRIM_DROP 0, missing at the output 0
    ERROR t=39101000 cycle=4692: PRIM_DROP 0, missing primitives 0
    ERROR t=39900000 cycle=4788: irq low after primitive drops with IRQ_ENABLE[1] set
    ERROR t=39981000 cycle=4797: APB read of 024 gave 00000005, expected 00000002 (mask 00000002)
    prims 257 (skipped 0), windows 94 (skipped 162), words 704, lost samples 0, checks 1486
    BENCH FAIL 3 errors

Cause
-----

The netlist and the random start were not the cause. The bench reads its case files
(``tests/cases/burst.case`` and ``burst.exp``) at run time from the project's root, and the case
files in the working tree were replaced while that sign-off ran. The burst runs from the first and
third starts and from all ones used the same bench binary and passed, counting 96 windows, 672
words and 1,368 checks, which are the figures of the cases of commit 21a93ba. The failing run
counts 94 windows, 704 words and 1,486 checks, the figures of the cases that commit dd6dafd brought
in. The run from all ones ended at 15:24 and the failing one at 15:28 (25 December), and the age
runs of the same folder, which ended at 15:41, carry the new age case too.

dd6dafd made every hit of the second burst five periods long instead of two, so the burst ended
in period 43 instead of 40, and moved the bench's release of ``prim_ready`` from period 43 to 46 in
the same commit. The old bench with the new case released ``prim_ready`` before the first
primitive of the second burst came out (cycle 3,257), so no FIFO filled, nothing was dropped, and
the bench rightly failed. With the old case the stored backlog left at cycle 3,250, as soon as
``prim_ready`` rose, with 50 primitives dropped.

The failure repeats exactly: run 007's own bench binary, run with dd6dafd's burst case from the
first, second and third starts, gives the log above line for line (only the wall time differs),
and passes from every start with the case of 21a93ba. The RTL bench of 21a93ba fails the same way
on the new case without any random start. This is a fault of the bench, which hard-coded the
release period apart from the case that decides when the burst ends, and of running sign-off from
a working tree that was being edited. Nothing in the RTL changes. The bench now takes the release
from the case, and sign-off runs that decide anything are made from a clean clone at a commit.

Runs
----

"Routed / RTL" is the routed top with RTL partitions, as sign-off simulates the top. "Flat" is the
routed top with the four routed partition netlists, by ``scripts/gatesim_starts.sh``, which copies
``tests/cases`` together with the bench source so that its runs cannot meet a later case.

=================================  ============  ============================  =============  ==================
Design                             Top / parts   Bench and cases               Starts         Result
=================================  ============  ============================  =============  ==================
run 007's bench binary             routed / RTL  21a93ba, 21a93ba              1, 2, 3        pass, 50 dropped
run 007's bench binary             routed / RTL  21a93ba, dd6dafd              1, 2, 3        fail, as run 007
run 013, sign-off's binary         routed / RTL  013                           ones, 1 to 20  21 pass
run 013, flat                      flat          013                           ones, 1 to 20  21 pass
RTL of 013                         RTL           013                           ones, 1 to 20  21 pass
RTL of 21a93ba                     RTL           21a93ba                       ones, 1 to 20  21 pass
rebuild of 21a93ba, sign-off       routed / RTL  21a93ba                       sign-off's 4   24 of 24 pass
rebuild of 21a93ba, flat           flat          21a93ba                       1 to 20        20 pass
=================================  ============  ============================  =============  ==================

The rebuild took the flow, Makefile and ``tools/`` of e9dc8ae with the RTL, bench, cases, model and
SRAM models of 21a93ba. With e9dc8ae's constraints the top stopped in its ECO stage (a repair left
``scan_in[14]`` open, RCX-0577), so it was finished with the constraints of the next commit,
4ca8f6d, which came after run 007; its top layout therefore differs from run 007's (setup +0.447 ns
at the slow corner by our extraction). Its partition netlist is byte-identical to run 013's. The
sign-off folder of run 007 holds no report.json, and it was matched to run 007 by its failing line
and its dates.

``scripts/gatesim_starts.sh`` runs ``+test=burst`` and ``+test=workload`` from starts 4 to 13 by
default, beyond the three of sign-off. On run 013's build all 20 runs pass (the burst with
``PRIM_DROP`` 50, the workload with 1,000 words per 1,000 cycles) in 138 s on four jobs.
``scripts/gatesim_starts_fault.sh`` ties off the reset of one counter flop
(``u_counters.prim_drop_count[12]``, a bit that the benches never count up to) in a copy of the
top's netlist. The starts 5, 7 and 10, which begin that flop at one, fail with ``APB read of 018
gave 00001000``; starts that begin it at zero cannot see it, and the helper fails when no run does.

Noticed
-------

The age run's count of lost samples depends on the start (153 from starts 3 and 8 and from all
zeros, 155 otherwise), in RTL and in netlists alike. The bench's cycle count moves by one in those
starts, which shifts its random ``wave_ready`` pattern by one cycle; the bench accepts either result
for samples at the age limit. We take it as a property of the bench and did not trace it further.
