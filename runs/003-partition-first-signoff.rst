003 Partition, first whole sign-off
===================================

The first whole sign-off of the routed partition passed timing, routing, grid, IR drop and
equivalence, and failed on these lines::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": desc_start[0], test_mode
    FAIL  electrical   25 of 28 items passed
          fail capacitance/func_a/slow_1p08V_125C: 2 pins over; worst rebuffer2878/X 304.5 fF (at most 300), rebuffer2873/X 301.3 fF (at most 300)

Both unread inputs are read by nothing on purpose. A window always starts on an even period, so
bit 0 of ``desc_start`` is dropped, and ``test_mode`` is a port of every copy only for the top's
test wiring. They are now listed under ``[[allow]]`` with that reason.

The two loads over the limit were buffers that setup repair had added. Repair held them to the
limit by our own extraction, and the sign-off extraction takes capacitance 12% higher at the slow
corner. Design repair now keeps 15% of every slew and load limit in hand, and the ECO stage runs
design repair on the extracted wires as well.

The bench, mutant and coverage runs failed on an assertion in the top's RTL, and the netlist
simulation on ``wave_valid`` high during reset. Neither is a layout matter, and both were gone in
the next run. The LVS result of this run is void: a change of the RTL rebuilt the partition while
the run was reading it, so the GDS and the DEF it compared came from two layouts. We stopped the
run there, and no make target runs while a sign-off run reads the build.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
Electrical items passed      25 of 28    28 of 28
Structure items passed       5 of 6      7 of 7
Worst load, slow (fF)        304.5       under 300
===========================  ==========  ==========
