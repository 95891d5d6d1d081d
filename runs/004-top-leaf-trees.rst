004 Top leaf trees behind the clock gates
=========================================

The top's core clock runs from the mux at the band's centre over the H trunk to four taps, one
above each partition's clock pin, and the tree builder grows a leaf tree below each tap. The first
build left the registers behind the top's 106 clock gates with no tree of their own::

    [INFO CTS-0016]     Fanout distribution for the current clock = 1:1, 3:2, 4:3, 5:3, 7:2, 8:14, 48:1, 101:1, 160:8..
    [INFO CTS-0901]  Latency 2254.8 - 3539.7 ps, skew 1284.8 ps, largest slew at a register 4748.5 ps, wire 21836 um

The builder grows trees only on the nets that it is given, and the nets behind the gates were
looked up by comparing net names with a list that held net handles, so none of them matched. With
names in the list every gated net gets its own tree.

===========================  ==============  ==============
Tap tree clk_tap0            Before          After
===========================  ==============  ==============
Largest fanout               160             8
Largest slew at a register   4748 ps         121 ps
Register latency             2.25-3.54 ns    1.24 ns
===========================  ==============  ==============

The latency below each tap, about 1.24 ns at the slow corner, lies within 0.05 ns of the 1.19 to
1.24 ns that the partition's routed slow view gives for its own tree at the tap's slew, so the
top's registers and the partitions' registers see the edge together.
