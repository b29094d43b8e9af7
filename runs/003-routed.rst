First routed layout
===================

The flow ran from the synthesized netlist to the GDS with ``make final``, on four threads. The stages after
placement are the clock tree, global route, detailed route, the ECO stage and the final stage, each timed in both
modes (functional and scan shift) at the slow and the fast corner in one session.

Clock tree
----------

``clk_core`` has one tree. The 16 banks and the two tables are sinks of it, with their own leaf buffers, and their
clock pins arrive 1 to 12 ps after the mean of the registers at both corners, so the banks are on no separate
tree. The tree uses the low-threshold buffers, a BUFx24 root at the port, and a skew bound of 30 ps, which is the
5% of the period that port registers may lie from the mean less a reserve for routing. A bound of 60 ps gave
26 ps of skew and left setup 58 ps short after repair, against 6 ps short with 30 ps, on the same placement.

The first routed run showed a weak delay cell between each clock port and the root of its tree. Port buffering had
put it there before the clocks were known, and it added about 40 ps to every register's latency. The clock ports
now keep no buffer of their own, since the tree's root buffer stands at the port, and the latency at the slow
corner fell from 346 ps to 288 ps.

Routing
-------

Global routing ended with no overflow and 5.6% of the capacity in use. The crowding lies on M2 to M4 in the band,
east of the lookup ports. Holding back M2, M3 and M4 by 0.5, 0.3 and 0.2 moved no demand to the upper layers and
only left overflow for extra rounds, so no adjustment is set. Detailed routing ended with no marker after the
floorplan fix of the previous record. The technology LEF has no antenna rules, and the platform has no layout for
the RAM macros, so they and the sensor are black boxes in the GDS.

Hold after detailed routing was 4.7 ps at the fast corner with the margins of the first run, and the sign-off run
read 1.5 ps on a scan input port path. The global-route stage now repairs hold to 12 ps and the ECO stage repairs
any scene under 8 ps.

Results
-------

========================================  ==============  ==============
Figure                                    First run       Second run
========================================  ==============  ==============
Setup WNS, slow corner, extracted         +39.0 ps        +37.2 ps
Hold WNS, fast corner, extracted          +4.7 ps         +9.5 ps
Global-route overflow                     0               0
Router markers                            0               0
Clock latency, slow corner (mean)         354 ps          288 ps
Port registers, farthest from the mean    20 ps           14 ps
Design area                               63,861 um2      63,910 um2
Fill instances                            216,399         217,468
========================================  ==============  ==============

===================  ==========  ============
Stage                Run time    Peak memory
===================  ==========  ============
Clock tree           106 s       3.8 GB
Global route         42 s        2.5 GB
Detailed route       44 s        3.1 GB
ECO                  22 s        2.0 GB
Final                36 s        1.8 GB
GDS                  14 s
===================  ==========  ============

Fill uses the platform's filler and decap cells of each threshold. Fillers alone would have taken 1.78 million
instances. The bank and sensor timing views are typical only, so every figure on a bank or sensor path is an
estimate.
