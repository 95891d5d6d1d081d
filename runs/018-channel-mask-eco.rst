018 Channel-mask ECO: the patch, its layout and its trial sign-off runs
=======================================================================

The channel mask of release 1.1 was made as a functional ECO on the released top's routed layout,
in the working checkout (commits 1b61e37 to 9fd88c6 and the two after them). Every trial started
from release 1.0's final DEF, byte-identical to run 017's (SHA-256 ``7bcd37cd8d16cef6...``), and
every layout step is a make stage of ``flow/fraser_roi_eco/``: patch, route, eco, shift and
finish. The flow's own figures below are from the stage reports; the sign-off figures are from
three trial runs of ``signoff/fraser_roi_eco.toml`` on the working build (each with its own
``--out``), whose build folder held no passing partition run, so their ``levels`` check failed
on that stale run. The release build of all three configurations from a clean clone is run 019.

What the patch changes
----------------------

The RTL patch (``eco/rtl.patch``) adds the four mask registers to the APB block, grows the
configuration word from 49 to 177 bits, stores a masked channel's flag as 0 in the map's first
column, and drops a masked primitive at the merger's receiver. A first synthesis of the patched top
gave 27,298 cells and 8,085 registers (release: 25,318 and 7,701).

Which registers change, and how much logic is copied, took four attempts:

===  ==============================================================  ==========  ==========
No.  Method                                                          Endpoints   Gates
===  ==============================================================  ==========  ==========
1    structural hash of each register's cone, old and new netlist    4,498       17,771
2    bit-parallel simulation of both netlists from the same leaves,  2,682       1,281
     listed registers only, cones copied whole
3    as 2, and the layout's own gates rewired in place where only    2,682       1,281
     changed endpoints read them (2,054 gates rewired)
4    as 3, with the drop moved beside the receiver's storage write   684         1,162
     (see below)
===  ==============================================================  ==========  ==========

The structural hash flagged most of the top (synthesis restructures far from an RTL change) and was
dropped. Method 2 simulates 65,536 vectors through both netlists, half of them with input buses
held to small values so that the address decodes near 0 are met, and fails if an endpoint outside
``eco/changed_registers.txt`` simulates differently from the layout. The final patch is checked the
same way, endpoint by endpoint, before any edit is written.

Found and fixed on the way
--------------------------

- Reusing a layout net that the patch rewired closed 381 combinational loops, and equivalence
  found 119 registers wrong. Only nets that an unchanged endpoint reads, or that a register, macro
  or port drives, are reused now.
- A gate rewired for one endpoint broke another that relied on its old function (13 endpoints,
  the IRQ and read-data registers). The patch now holds every net an endpoint relies on, and its
  cone, against later rewiring; its own simulation after the patch caught these 13.
- With 4,096 vectors the simulation missed rare address decodes: sign-off's equivalence still
  found 20, then 34 read-data and staging registers wrong while the patch's own check passed. With
  65,536 vectors and the small-bus half it finds them (30 on the old patch), and equivalence
  passes.
- The mask's ``configured`` gating put 128 new loads on a release inverter (fanout 129, slew
  3.5 ns at slow). The patched RTL now gates the mask after the merger's selection, and layout
  nets with 8 or more loads are not reused.
- The drop first gated the receiver's push, whose release enable tree (five ``buf_1`` stages,
  start cells that repair may not resize) then carried the mask lookup: setup -0.52 ns. The drop
  now only holds back the receiver's pointer and count, and the word is written to the free slot
  regardless; 684 endpoints change instead of 2,684.
- New flops and nets were written with unescaped brackets, so sign-off's SPEF did not fit the
  layout: parasitics failed on 1,090 nets and power and IR could not run (trial run A below).
- Copied gates read the ``pwdata[24..31]`` ports, which release 1.0 left unread, straight from the
  port (electrical ``port_buffers`` failed on 23 ports). Such inputs get a port buffer of their own.
- Repair gave new cells the counter names of dead gates that the patch had removed, which the
  frozen check read as start cells moved and resized (6 and 5). Every repair cell is renamed with
  the prefix ``eco_``, and start cells stay locked through every repair.

Clock and placement
-------------------

384 new flops, 128 on each of three gated or root trees with 49 sinks each in release 1.0, whose
leaf nets have about 7 free sinks in all (design review ECO-1). Each group gets its own leaf
buffers, 8 registers each, under 2 mid buffers on the net two levels above an old twin's leaf,
so that old and new sinks see as many stages. Placement: the new cells go to the mean of the pins
they connect, then the global placer with every start cell fixed, then legal sites with every
start cell locked; the frozen check finds 0 cells moved.

A first placement put the mask shadows by their loads, 3 to 4 mm east of their clock gate, under
clones of that gate: their clock came 2 ns late (one ``slgcp_1`` driving eight spread leaves), and
in scan shift the core tree runs about 2.6 ns behind the APB side there, so hold repair on the
transfer-to-shadow paths broke their 8.333 ns maximum delay (-3.65 ns). The shadows now sit by
their inputs, beside their twins, and the mask reaches the merger's lookup ahead of the channel
that selects it.

Timing
------

Repair in the eco stage reads a fresh extraction of the ECO layout with sign-off's rules, the
technology LEF's via resistances and sign-off's cell Liberty (revision 0.1.3), scaled 1.12 and
0.88 as sign-off does. On release 1.0's layout this reading gives setup +0.517 and hold +0.126 ns,
against sign-off's +0.513 and +0.135 ns. Repair runs to a setup margin of 0.55 ns, since the
patched paths have to keep the release's margin; with the flow's usual 0.05 ns it stopped at
+0.044 ns on this reading (+0.055 ns at sign-off, trial run A). A separate stage repairs hold in
scan shift at all three corners to 0.15 ns, with the shift constraints loaded.

Worst paths at sign-off, func_a:

===========  ==========================================  ==========================================
Check        Release 1.0 (run 017)                       ECO (trial run C)
===========  ==========================================  ==========================================
Setup, slow  +0.513 ns, ``u_merger.order_read_ptr[3]``   +0.532 ns, ``u_apb.u_cfg.configured`` to
             to ``u_merger.u_wave_out.skid_data[8]``     ``u_map.judged_a[15]``
Hold, fast   +0.135 ns, ``pwdata[6]`` to                 +0.136 ns, ``pwdata[0]`` to
             ``u_apb.staging[6]``                        ``u_apb.transfer[113]``
===========  ==========================================  ==========================================

The ECO's worst setup path now starts at the shadows' ``configured`` flag, which the mask's gating
gave new loads; the release's worst path is unchanged by the patch.

Trial sign-off runs
-------------------

A (commit 1b8ebfb's layout): 25 passed; failed parasitics, power, IR (names), electrical (port
buffers), slack (hold in scan shift -0.840 ns, transfer to shadow), levels, record. DRC, LVS,
equivalence, frozen, gatesim, bench, coverage and mutants passed.

B (shadows by their inputs, repair to 0.55 ns): 29 passed; setup +0.568 ns, hold +0.075 ns in
scan shift at the typical corner, which the shift stage had not repaired (goal ``hold_slack_ns``
failed), and levels and record as above.

C (``--only slack,electrical,frozen,equiv,parasitics``, shift hold at all three corners): all
passed, setup +0.532 ns, hold +0.136 ns.

Frozen figures of run B: 2,985 cells added, 246 removed (the dead gates and their diodes, listed in
``signoff/fraser_roi_eco.frozen.toml``), 0 resized, 0 moved, 5,162 nets rerouted.

Own checks on the layout of run C: scan shift passes through all 20 chains (508, 1,036, 2,476,
2,477 and 2,604 flops), every one of the 8,065 scan flops on a chain; flat timing setup +0.773,
hold +0.098 ns; core insertion 3.779 ns and skew 0.475 ns at slow in func_a; TopMetal2 spacing and
the four-state check pass.
