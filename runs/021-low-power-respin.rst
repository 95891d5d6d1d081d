021 Low-power respin: RTL, clock trees and the development builds
==================================================================

Release 2.0 is a new layout of both levels, ``roi_partition_lp`` and ``fraser_roi_lp``, from
release 1.1's function with clock gates in the RTL and a smaller clock tree at the top. This record
covers the changes, the flow trials and the development builds in the working checkout (commits
306676e to the merge of the comparison bench). The release build from a clean clone, with the
sign-off figures of all five configurations, is run 022.

RTL changes
-----------

Every new gate is the ``clock_gate`` wrapper on ``sg13g2_slgcp_1``, with its test enable on
``scan_en``, and its enable is exactly the load condition of the registers behind it, so a gated
register loads in the same cycles as before. The savings below are estimates from sign-off's
per-instance power of release 1.1 (run 019): about 4.5 uW a flop clocked every cycle, 0.4 uW behind
a mostly closed gate, 1.9 uW a gate.

==========================  ==================================================  =====  =====  =========
Unit                        Registers behind new gates (enable)                 Flops  Gates  Estimate
==========================  ==================================================  =====  =====  =========
map window state            64 entries a lane, addressed, one gate per entry    1,536  64     6.4 mW
                            index for both lanes (``active`` and index = k)
map coincidence bits        loaded at the round start only, no longer shifted   128    8      in above
merger receivers            each entry, ``in_valid`` with the write pointer on  2,048  48     8.3 mW
                            it (never ready)
primitive output stage      word and skid registers, their own loads            128    2      0.5 mW
partition filter            stage registers (``consume``, ``diff_valid``,       272    7      0.70 mW
                            ``prod_valid``), slot state per slot and word
partition hit finder        stage, ``prim_data``, flag registers                253    5      0.80 mW
partition primitive FIFO    ``out_data`` (pop or bypass)                        62     1      0.25 mW
partition retrieval         queue and slot data per entry, window, issue and    319    11     1.18 mW
                            output registers
partition slot bits         ``valid`` (phase 0 or period end)                   64     1      0.24 mW
partition sample buffer     stage and write registers                           46     2      0.10 mW
==========================  ==================================================  =====  =====  =========

The 256x32 SRAM of the filter keeps its enables and its 64 clear writes after ``rst_n``: each
sample needs its two reads and two writes, and the macro's Liberty charges nothing for an edge with
its enables low. The map's addressed entries keep the round's timing: cycle k judges entry k of
each lane (channels k and k+64), reads it through a select on the registered index and writes it
back. An entry that is not open holds start and last values that no rule reads, so a reset in the
middle of a round, which leaves the released ring turned, changes nothing at the outputs.

Checks of the RTL
-----------------

- The locked bench passes on release 2.0's sources: twelve runs and the four mask runs at the top,
  the twelve runs at the partition, latency 8 cycles, 1,000 waveform words per 1,000 cycles.
- LP-1: ``scripts/lp1_variant.sh`` builds a scratch copy whose receiver gates open on
  ``in_valid && in_ready`` and runs the locked bench on it. Six of the twelve runs fail (workload,
  burst, random_ready seed 1, age, collision, mode_switch), random_ready seed 2 passes; with
  ``--unmodified`` all twelve pass and the script exits 1.
- Equivalence against release 1.1 (``tools/lp_equiv.sh``, ``make equiv-lp-rtl``): the readout
  merger, with both receiver sizes and the gated output stage, is equivalent with ``scan_en`` at 0
  and registers matched freely, and the variant gated on ready is not. The partition is equivalent
  from a two-cycle reset (86 s); without that start the result is undecided, since renamed
  registers can start in states the reference lacks. The coincidence map is not equivalent at its
  own boundary: after a reset in mid-round the released ring keeps its rotation, so the unreset
  start and last of closed entries sit in other places, which changes ``desc_channel``,
  ``desc_start`` and ``desc_words`` only while ``desc_valid`` is 0. The descriptor queue stores
  them only with valid, and a side-by-side simulation of both maps (4 seeds x 400,000 cycles with
  about 100 resets in mid-round each, not committed) matched in every valid descriptor.
- The comparison bench of run 020 runs release 2.0's partition beside release 1.1's on random
  inputs. It caught mutant 92 (a slot gate also opened on the other word's loads), which no locked
  run reaches.
- Mutants: top 27 of 30 and 19 of 20, the same survivors as release 1.1. Partition 28 of 30 and
  20 of 20 with the comparison bench. The two partition survivors cannot be seen at the ports: 2
  (the primitive FIFO's output gate held open) changes ``prim_data`` only while ``prim_valid`` is
  low, and 28 (the hit stage's gate clock inverted) loads the stage half a cycle early from inputs
  that have already settled, with nothing reading it in between.

Flow
----

The respin levels run the released stage scripts: with ``FLOW_LEVEL`` set, each released
``setup.tcl`` reads ``flow/LEVEL_lp/setup.tcl`` after its own settings. The respin's settings read
sign-off's cell views (the flow platform's Liberty), keep the technology LEF's cut resistances, and
read one SPEF a corner with sign-off's capacitance scale on the routed block. With these, the first
respin partition's final setup slack read 0.321 ns in the flow against 0.327 ns at sign-off.

Clock trees
-----------

At the top the builder drove 926 of release 1.0's leaves with ``buf_16``, at a median slew of 36 ps
at slow, and with sign-off's cell views it built them from pairs of ``inv_16`` instead, so the
respin top builds with buffers alone (``-no_inverters``). A ``-buf_list`` without ``buf_16`` was
ignored. Sizing after the builder was tried on the top's clock-tree stage, with release 1.1's RTL
(clock power from the timer's report at slow with default activity, spread of the top registers'
clock arrival at slow):

=======================================  ===========  ==========
Top tree                                 Spread (ns)  Clock (mW)
=======================================  ===========  ==========
as built                                 0.335        1.90
every level sized from buf_1             0.691        1.16
leaves sized from buf_1                  0.481        1.43
leaves sized from buf_4 (taken)          0.398        1.51
=======================================  ===========  ==========

The same at the partition, whose builder already drives its leaves with ``buf_2`` and small
inverters: sizing after it spread the arrival from 0.136 to 0.706 ns for no gain (1.88 against
1.79 mW), so the partition's tree stays as built. At both levels each clock gate then drives one
``buf_4`` (LP-4: 17 gates at the top and 18 in each partition needed one), and timing repair is
kept off the tree's cells, since it had sized 1,436 cells of the top's tree for skew.

Problems on the way
-------------------

- Repair on the routed partition removed buffers, which merged nets whose old wires no longer
  reached all pins: extraction stopped with 36 opens (RCX-0577). The routed repair now only sizes
  cells, and setup is repaired before routing to the margin.
- The gate buffers' names kept the gates' escaped brackets, which broke sign-off's SPEF reader
  (STA-1670). They are now plain.
- The scan clock reaches the core mux through its port buffer and repeaters sized as data, with
  1.1 ns of slew at the mux in scan shift on release 1.1's top too. The respin sizes that chain as
  a clock (``buf_8``), within our 0.4 ns limit.
- The first full sign-off of the respin partition (working build, before the last settings) gave
  12.06 mW, setup +0.327 ns and hold +0.037 ns at fast on the filter's SRAM write data, under the
  goal of +0.05 ns. A routed round had read 0.129 ns (its slack read misses the fast corner's own
  SPEF) and so repaired no hold. Every routed round now repairs hold below 0.15 ns, in three
  rounds, and setup is repaired to release 1.1's margins (0.4 ns at the partition, 0.55 ns at the
  top).
- The first top with the new top RTL and release 1.1's partition gave 10.11 mW for the top's own
  logic (35.77 mW in run 019), setup +0.477 ns and hold +0.129 ns at sign-off (working build).

Not done here
-------------

The coincidence map has no proof of equivalence, only the argument and the side-by-side
simulation above. Scan shift is not compared between the releases, since the gates then load
registers that release 1.1 loads only on their enables.
