Release 1.3 from a clean checkout
=================================

A fresh clone of commit 38a5678 was built with an empty build folder and an empty HOME, with ``make signoff
SIGNOFF_CORES=6``. It synthesized the netlist once and then ran the tall and the wide layout side by side, each to
GDS at four layout threads and signed off at 1.4 GHz and then 1.2 GHz, each sign-off run followed by the project's
checks at that grade. ``make signoff`` exited 0 after 8,508 s (142 min), started at 04:30 UTC. The final DEFs were those of the work tree::

    build/flow/6_final.def       cabc99d62a4063ef49e1179e3dd0cae3ac801468e309f6b7407051d1907cc1b7   (release 1.2)
    build/flow-wide/6_final.def  ba9c908eb519600c37753e0e3a6aa628fbf9ae0694a19de1ad72786e2632add8

The sign-off runs::

    SIGNOFF PASS hornet_lpm_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hornet_lpm_wide_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hornet_lpm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hornet_lpm_wide: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the work tree. ``signoff run --only lock`` passed in the work tree
for all four configurations, and tb/, tests/ and the limit files equal the locked copies.

Figures
-------

=================================  ===============  ===============  ===============  ===============
Figure                             Tall 1.4 GHz     Tall 1.2 GHz     Wide 1.4 GHz     Wide 1.2 GHz
=================================  ===============  ===============  ===============  ===============
Setup at SS, func                  +35.6 ps         +119.5 ps        +17.7 ps         +99.4 ps
Hold at FF                         +11.7 ps         +11.7 ps         +10.7 ps         +10.7 ps
Hold at SS and TT                  +27.0, +18.3 ps  +27.0, +18.3 ps  +22.0, +16.7 ps  +22.0, +16.7 ps
Port registers from the mean       13.8 ps          13.8 ps          17.6 ps          17.6 ps
IR drop VDD                        2.21%            1.90%            2.84%            2.43%
IR drop VSS                        2.70%            2.32%            2.34%            2.02%
IR drop VDD_SNS (rail)             0.07%            0.07%            0.07%            0.07%
Power at TT                        163.1 mW         139.6 mW         164.3 mW         140.7 mW
Macro power, leakage               146.4, 2.7 mW    125.3, 2.7 mW    146.5, 2.8 mW    125.4, 2.8 mW
Update interval x lanes            188.8            220.8            188.8            220.8
=================================  ===============  ===============  ===============  ===============

The wide layout's worst setup path at 1.2 GHz runs from ``scan_in[11]`` to a scan input in func mode, as the tall
layout's does from ``scan_in[13]``. Its VDD drop at 1.4 GHz is worst at a ``clk_core`` buffer at the top of the
bank row (352.674, 167.67), and its VSS drop at the free-list table.

Cells by threshold in the final DEFs (``make checks``, and ``make leakage`` for the leakage at TT, run in the work
tree on the same netlists):

======  ============================  ============================
Cells   Tall                          Wide
======  ============================  ============================
RVT     36,652 (6.2 uW)               33,270 (5.7 uW)
LVT     10,165 (18.4 uW)              13,051 (22.6 uW)
SLVT    12,187, 20.7% (173.2 uW)      17,422, 27.3% (269.1 uW)
Logic   59,004 (197.7 uW)             63,743 (297.4 uW)
======  ============================  ============================

Worst setup slack at SS by path group, from the flow's stage reports at 1.4 GHz (ps):

==========================================  =========  =========  =========  =========
Path group                                  Tall       Tall       Wide       Wide
                                            global rt  final      global rt  final
==========================================  =========  =========  =========  =========
Sequencer, register to register             +28.7      +39.6      +5.6       +27.1
``upd_cmd_*`` to the sequencer              +26.3      +46.9      +72.0      +86.9
Registers to the update outputs             +52.1      +89.3      +88.8      +123.1
Bank read to the lookup copies              +18.4      +39.7      +4.1       +20.4
Registers to ``lkp_rsp_*``                  +37.5      +63.7      +63.2      +73.6
Lane to bank                                +31.1      +33.3      +9.5       +26.5
Bank port to lane                           +19.5      +38.9      +8.6       +28.6
Second-level return through the band        +70.8      +109.6     +6.9       +65.5
Lookup to the bank ports                    +194.8     +200.4     +130.0     +168.3
Sequencer to the lanes                      +103.3     +120.4     +82.4      +103.5
Whole design                                +18.4      +33.3      +4.1       +20.4
==========================================  =========  =========  =========  =========

The two floorplans: the wide layout has 1,010,026 um of routed wire against 539,320 um (wire capacitance 156.6 pF
against 74.1 pF at SS), 63,743 cells against 59,004 and 9,373.0 um2 of cell area against 8,952.8 um2. Its worst
path is a bank's read data to a lookup copy (+17.7 ps), the tall layout's a lane's write data to a bank (+35.6 ps).
Every lookup, update and lane bus runs along a band 454 um long, so the wire nearly doubles, and the new lookup
paths across the row kept 130 ps or more.

Own checks
----------

Each sign-off run was followed by ``make -k checks`` at its grade: 19 PASS lines for each of the four, and no FAIL
line in the log. The wide layout's lines at 1.4 GHz::

    PASS scan shift: 16 chains, 11250 flops, 870 cycles at 200 MHz on both clocks
    PASS threshold share: SLVT 27.3% of cells, at most 28%
    PASS utilization: 52.83% in the final layout 6_final.def, within 52% +- 1.0 points
    PASS sensor pin timing (func, fast): 14 pins, worst setup slack 3274.0 ps, worst hold slack 38.1 ps
    PASS sensor supply drop: 1.007 mV, 0.160% of 0.63 V at u_sensor/VDD_SNS with 0.2 mW, fed at (181.582, 92.150) ...
    PASS power sources: the configuration's sources are the layout's bumps (VDD 71, VDD_SNS 1, VSS 66)

The wide clock trees against the bounds of its plan (``checks/clock_bounds_wide.txt``, committed before its first
routed run):

==========  ======  =====================  ==========  ======
Clock       Corner  Insertion (ps)         Skew (ps)   Bound
==========  ======  =====================  ==========  ======
clk_core    SS      282.3 to 359.8         77.5        80
clk_core    TT      215.1 to 276.2         61.1        65
clk_core    FF      174.9 to 228.8         53.9        60
clk_ring    SS      200.7 to 240.5         39.8        45
clk_ring    FF      122.3 to 149.0         26.7        30
==========  ======  =====================  ==========  ======

The copies' delayed registers are the late end of the ``clk_core`` skew at every corner.

Hand-off
--------

``make handoff LAYOUT=wide`` in the same clone, at commit f99dc8d (the hand-off's make file and the integration
notes, which no layout stage reads), took 2,681 s beside the sign-off runs::

    PASS handoff compare: 12 views, no port check where the model is optimistic by more than 1.0 ps
    handoff: 29 views in build/handoff-wide, 17 read back
    PASS abstract outline: 321 pin shapes and 8 obstruction shapes of hornet_lpm lie inside (0, 0) to (453.978, 268.11)

The tall hand-off is that of release 1.2 (run 014). It was built again in the work tree at commit c294a03 and
passed with run 014's figures.

CI
--

``.ci/run`` passed on fresh clones with an empty HOME: in 539 s at commit 38a5678 beside this run's sign-off, and
in 478 s at commit cade238 beside its last checks::

    ci: test passed in 359 s
    ci: tall passed in 428 s
    ci: wide passed in 462 s
    ci: passed in 478 s

Not run: the tall layout's hand-off in this clone, and ``make check-clock-tree-cts`` for the wide layout.
