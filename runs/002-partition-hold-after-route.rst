002 Partition hold after routing
================================

The first routed partition met hold with the 0.1 ns margin at every step up to global route, then
read far short of it once the routed wires were extracted::

    corner slow: setup WNS 0.471 ns TNS 0.000 ns, hold WNS -0.527 ns TNS -9.847 ns
    corner fast: setup WNS 2.525 ns TNS 0.000 ns, hold WNS -0.235 ns TNS -4.567 ns

    u_buffer.u_sram0.u_macro/B_ADDR[3] (RM_IHPSG13_2P_512x32_c2_bm_bist)    1.57    1.04   -0.53 (VIOLATED)
    u_buffer.u_sram1.u_macro/B_ADDR[3] (RM_IHPSG13_2P_512x32_c2_bm_bist)    1.57    1.04   -0.53 (VIOLATED)

Every failing end was a read address of the two 512x32 SRAMs, whose shared net runs the length of
the channel between them. Two things were wrong. The stages estimated wires with the platform's
wire values alone, which made the tree and the data paths about twice as slow as extraction does,
so the tree's latencies and the hold cells were both sized for the wrong wires. And the final
report timed nets that the extraction never handed to the timer: extracted parasitics reach it
only through a SPEF file, so the report above ran with no wire load at all.

We now set the kit's extraction rules in every stage from scan on, so that estimates follow
extraction, and the finish stage and the ECO write the SPEF and read it back before timing.

==================  ==========  ==========
Figure              Before      After
==================  ==========  ==========
Hold, slow (ns)     -0.527      +0.249
Hold, fast (ns)     -0.235      +0.095
Setup, slow (ns)    +0.471      +0.324
Clock latency (ns)  1.36-1.48   1.13-1.24
==================  ==========  ==========

The ECO stage stayed in the flow. On this block it changes a few nets a run, mostly loads held
to the 15% margin that covers the sign-off extraction's 12% on capacitance.
