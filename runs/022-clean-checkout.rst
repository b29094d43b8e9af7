Release 1.5 from a clean checkout: both layouts with spare cells
===============================================================

A fresh clone of commit d810fc9 was built with an empty build folder and an empty HOME, with ``make signoff
SIGNOFF_CORES=6``, from 23:15 UTC. It differs from run 021 only in the clock balance stage's floors (specification,
Power, Clock balance). ``make handoff`` and ``make handoff LAYOUT=wide`` ran in the same clone beside the sign-off,
once each layout was built. The final DEFs::

   55062f67f12835fe...  build/flow/6_final.def       (tall, equal to run 021's)
   7578ec16c597a7dd...  build/flow-wide/6_final.def  (wide)

Verdicts
--------

::

   SIGNOFF PASS hornet_lpm_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hornet_lpm_wide_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The goals check passed with the power ceiling of 135 mW in both. The project's checks gave 20 PASS lines and no FAIL
after the 1.4 GHz grade of each layout: the reset runs, the scan shift through every chain with the spare flops
counted apart (149 and 139 spare flops outside the chains), the threshold share, the utilization, the sensor pin
timing and drop, the clock tree at SS, TT and FF, the power sources, the supply outline and the spare check.

The 1.2 GHz sign-off of both layouts started at 01:58 and 02:12 UTC and had not finished when this record was
written, so runs/signoff.csv keeps release 1.4's rows for ``hornet_lpm`` and ``hornet_lpm_wide`` and this run's
for the two 1.4 GHz configurations.

Hand-off
--------

``make handoff`` (5,853 s) and ``make handoff LAYOUT=wide`` (6,010 s) exited 0, each with 30 views and 18 read
back, the spare list among them::

   readback spares: 2356 rows, 2356 spares in the DEF, 147 flops on clk_core and 2 on clk_ring
   readback spares: 2196 rows, 2196 spares in the DEF, 137 flops on clk_core and 2 on clk_ring
   PASS handoff compare: 12 views, no port check where the model is optimistic by more than 1.0 ps

The abstracts lie inside their outlines (275 and 321 pin shapes).

Spare cells
-----------

From the spare stage's report and the spare check on each final layout:

==============================================  ========================  ========================
Figure                                          Tall                      Wide
==============================================  ========================  ========================
Clusters (with a ``ring_flop``)                 147 (c58, c69)            137 (c74, c89)
Spare cells, of them tie cells                  2,356, 443                2,196, 413
Spares other than tie cells                     1,913                     1,783
Share of the final logic cells                  3.22% of 59,372           2.96% of 60,160
Farthest logic cell from a spare flop (R 30)    26.8 um (``hold14151``)   26.7 um (``hold15028``)
Spare signal pins with an access point          6,480 of 6,480            6,040 of 6,040
==============================================  ========================  ========================

``make check-spares-faults`` on the tall layout's spare stage saw the check fail on both faulty copies::

   missing_cluster: failed as expected: FAIL spare cells: missing cluster c01; spare_c01_ao210 of the start layout is missing and 15 more
   open_input: failed as expected: FAIL spare cells: spare_c02_nand20/B open

The floorplan check failed on a copy of the placed tall layout with one spare flop's scan enable left open
(``FAIL spare_flops: 1 spare scan pins not held low, such as spare_c00_flop0/SE``). Both ran on run 021's tall
layout, whose spare stage and final DEF equal this run's.

Against release 1.4
-------------------

Release 1.4's figures are run 020's. Timing, power and IR are the sign-off's at the 1.4 GHz grade; leakage of the
logic cells at TT is ``make leakage`` on each final netlist, and clock skew the clock tree check.

=================================================  =====================  =====================  =====================  =====================
Figure (1.4 GHz)                                   Tall 1.4               Tall 1.5               Wide 1.4               Wide 1.5
=================================================  =====================  =====================  =====================  =====================
Cells at synthesis                                 47,698                 47,698                 47,698                 47,698
Placed cells (spares in)                           58,494                 61,728 (2,356)         60,285                 62,356 (2,196)
Utilization                                        52.43%                 52.71%                 52.55%                 52.74%
Setup at SS, registers and outputs                 +33.9 ps               +36.7, +83.9 ps        +30.2 ps               +37.2, +85.7 ps
Hold at FF, registers and outputs                  +11.6 ps               +11.9, +60.5 ps        +11.9 ps               +11.5, +62.9 ps
Port registers from the mean                       18.5 ps                13.5 ps                9.8 ps                 11.4 ps
``clk_core`` skew at SS, TT, FF (own check)        79.4, 61.6, 53.7 ps    78.3, 59.0, 52.5 ps              76.3, 58.6, 49.9 ps    79.4, 63.3, 54.3 ps
Power at TT                                        110.8 mW               111.7 mW               111.4 mW               112.2 mW
Leakage of the logic cells at TT                   132.8 uW               135.0 uW               152.0 uW               156.3 uW
IR drop VDD, VSS                                   1.12%, 1.87%           1.33%, 1.63%           1.46%, 1.78%           2.17%, 2.10%
SLVT share (own check)                             12.0%                  10.9%                  12.8%                  12.5%
Routed wire length                                 544,315 um             546,683 um             804,099 um             792,723 um
Global route overflow, first routes and final      14 and 0 tracks        46 and 0 tracks        2,813 and 0 tracks     1,085 and 0 tracks
=================================================  =====================  =====================  =====================  =====================

The wide layout's clock balance stage went from 88.3 to 76.2 ps at SS (7 of 115 proposals kept, 29 cells
changed), and the clock tree check read 79.4 ps on the final layout, 0.6 ps under the bound. Its earliest sink is
now a spare flop (``spare_c16_flop0``, 280.8 ps at SS), and its latest the copy registers of bank 5 behind their
delay buffer (360.2 ps). The tall layout's stage had nothing to do (76.3 ps at SS, 8.7 ps under its bound).

The wide layout's drop on VDD rose from 1.46% to 2.17%, under the limit of 3%. Its cause was not traced.

CI (``.ci/run``) passed on a fresh clone of bd35c35 (the same placement stages as this run) with an empty HOME in
1,040 s, on a machine loaded with run 021 and a release rebuild.

Not run here: ``make release-1.4`` (run 021 rebuilt both of release 1.4's DEFs).

``runs/layout_1p5_spares.png`` and ``runs/layout_1p5_spares_wide.png`` were drawn from this run's final GDS and
DEF by ``flow/spare_picture.py`` (``make picture-spares``), with each spare cluster marked by a red square of 8 um.
``runs/signoff.csv`` is the file that this run's ``--record`` wrote for the 1.4 GHz configurations.
