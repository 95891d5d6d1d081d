016 The top's DRC with the kit's extra rules and the partitions read inside
===========================================================================

In sign-off the top's DRC runs the kit's main rules only, since the configuration leaves the extra
rules out above 10,000 cells, and it takes each partition as a black box on the partition's own
passing run of the same GDS. This run checks what that leaves out: the kit's deck with its extra
rules over the whole top, with the partitions read inside. It uses
``signoff/fraser_roi_decks.toml``, which differs from the top's configuration in
``extra_rules = true`` and lists only func_a, with ``signoff run signoff/fraser_roi_decks.toml
--only drc``, in a checkout whose build folder holds the top's and the partition's GDS and views
but no sign-off run of the partition, so that the command reads the partitions inside.

Two runs were made, one on run 013's layout, started first, and one on run 017's release layout
(GDS SHA-256 ``94aff38ab0ca7117...``), started once run 017's sign-off had finished. Each runs the
main deck in three parts (wells, front end, back end) and the extra rules in six, each part in a
KLayout process of its own; the extra rules run flat on one thread.

Run 013's layout
----------------

Started at 09:24 UTC. Markers and times of the parts:

=============  =========  ========  ==============
Part           Markers    Time (s)  Peak memory
=============  =========  ========  ==============
wells          0          373       1.6 GB
front end      0          1,820     8.7 GB
back end       0          1,674     6.6 GB
extra rules 1  0          2,191     2.8 GB
extra rules 2  0          4,561     3.9 GB
extra rules 3  0          4,794     5.3 GB
extra rules 4  0          4,488     7.2 GB
extra rules 5  0          1,881     6.3 GB
extra rules 0  0          8,706     11.8 GB
=============  =========  ========  ==============

The command passed it in 8,881 s (2 h 28 min), with 15.9 GB at most resident in one process::

    PASS  drc          3 of 3 items passed, 8881 s

Its report gives "ran 862 KLayout rules" and notes only that density was not checked. Unlike
sign-off's runs it notes no black box, so the partitions were read inside, with their SRAMs.

Run 017's layout
----------------

Started at 11:33 UTC, on a checkout holding copies of run 017's top and partition GDS, DEF and
views (GDS SHA-256 as above). Every part finished:

=============  =========  ========  ==============
Part           Markers    Time (s)  Peak memory
=============  =========  ========  ==============
wells          0          385       1.6 GB
front end      0          1,845     8.7 GB
back end       0          1,592     6.6 GB
extra rules 0  0          9,080     11.9 GB
extra rules 1  0          2,005     2.8 GB
extra rules 2  0          4,115     3.9 GB
extra rules 3  0          4,391     5.3 GB
extra rules 4  0          4,123     6.4 GB
extra rules 5  0          1,996     6.3 GB
=============  =========  ========  ==============

::

    PASS  drc          3 of 3 items passed, 9251 s

It ran the same 862 rules in 9,251 s (2 h 34 min), with 15.8 GB at most resident in one process,
and again noted no black box. No marker came up, so nothing needed a fix. The release layout is
clean against the kit's whole deck, extra rules included, with the partitions and their SRAMs
read inside; only density stays unchecked.

Not checked here: density, since no fill is inserted (the integration notes name the kit's
density rules that the chip's fill must meet), and the SRAMs' insides, which are the kit's layout.
