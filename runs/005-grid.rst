Power grid for the bump sources
===============================

Run 004 failed static IR drop at 10.16% on VDD and 18.43% on VSS against 3%, fed at the plan's bumps. Its record
gives the two causes: M7 straps 40 um apart for each net, which each carried about 28 mA, and a single two-cut via
from each table's M5 strap to the M6 strap above it, through which the table's 5.2 mA passed.

Trials
------

The grid was rebuilt on the routed placement of run 004 with the power of its workload, and the drop was solved
with the sign-off analysis's sheet and via resistances at the same bump points. These trials were scratch runs
outside the project, and they read 6 to 8% below the sign-off figure on the old grid (9.40% against 10.16% on
VDD, 17.08% against 18.43% on VSS).

==============================================================  ==========  ==========
Grid                                                            VDD         VSS
==============================================================  ==========  ==========
Run 004: M5 21.6 um, M7 40 um, M8 and M9 40 um for each net     9.40%       17.08%
M7 10 um, M8 and M9 8 um for each net                           3.46%       6.19%
As above, M5 10.8 um, tables with own straps up to M7           1.45%       1.68%
==============================================================  ==========  ==========

With the denser upper grid the drop away from the tables fell from 11 to 36 mV to at most 21 mV. What remained
sat at the left edge of the wide channels, where the cell rails ran 20 um from the bank edge to the first M5
strap, and at the tables (43 mV on VSS). Halving the M5 pitch and giving each table its own straps on M5 (2.16 um
for each net), M6 (2.16 um) and M7 (4 um), with vias from M4 up to M8, took both below 12 mV.

Grid
----

===========  ============================  ============================
Layer        Run 004                       Run 005
===========  ============================  ============================
M5           0.12 um, 21.6 um for each     0.12 um, 10.8 um for each
M6           0.288 um, 10.8 um for each    unchanged
M7           0.544 um, 40 um for each      0.544 um, 10 um for each
M8, M9       1.6 um, 40 um for each        1.6 um, 8 um for each
Tables       M5 straps only                M5, M6 and M7 straps
===========  ============================  ============================

The M9 straps keep the bump columns, VDD 10 um west of the sensor's bump and every 40 um from there and VSS 10 um
east of it, so the sources in the sign-off configuration did not change. ``make power-sources`` now picks the bump
columns among the denser straps, and wrote the same points from both layouts.

Result
------

The flow was rerun from the power grid on. Placement came out at +33.1 ps, routing at +30.3 ps setup and +10.4 ps
hold with no router marker, and the own checks passed on the routed database.

The whole sign-off run on this layout (commit 34d7585, 96 minutes on four threads, with ``--record``) passed
every check:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  placement    4 of 4 items passed, 93 s
    PASS  crossings    6 of 6 items passed, 159 s
    PASS  lvs          7 of 7 items passed, 540 s
    PASS  grid         9 of 9 items passed, 822 s
    PASS  coverage     3 of 3 items passed, 1166 s
    PASS  bench        16 of 16 items passed, 1344 s
    PASS  equiv        6 of 6 items passed, 1469 s
    PASS  electrical   13 of 13 items passed, 1485 s
    PASS  parasitics   3 of 3 items passed, 1487 s
    PASS  slack        36 of 36 items passed, 1492 s
    PASS  corners      11 of 11 items passed, 1492 s
    PASS  rtl          7 of 7 items passed, 1543 s
    PASS  power        4 of 4 items passed, 1696 s
    PASS  exceptions   3 of 3 items passed, 2288 s
    PASS  constrained  19 of 19 items passed, 2288 s
    PASS  clocks       16 of 16 items passed, 2288 s
    PASS  sdc          21 of 21 items passed, 2289 s
    PASS  ir           3 of 3 items passed, 2704 s
            pass drop/VDD: 1.8197 % (at most 3), 12.7 mV at clkbuf_2_1__f_clk_core (166.482, 254.07)
            pass drop/VDD_SNS: 0.067714 % (at most 3), 0.474 mV at u_sensor (105.028, 157.47)
            pass drop/VSS: 2.2686 % (at most 3), 15.9 mV at u_allocator.u_free_list.u_ram (177.553, 422.592)
    PASS  macros       15 of 15 items passed, 2732 s
    PASS  routing      6 of 6 items passed, 2795 s
    PASS  gatesim      24 of 24 items passed, 3108 s
    PASS  mutants      2 of 2 items passed, 5018 s
    PASS  drc          3 of 3 items passed, 5728 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hornet_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================================  ================  ================
Figure                                     Run 004           Run 005
=========================================  ================  ================
Static drop, VDD                           10.16%            1.82%
Static drop, VSS                           18.43%            2.27%
Static drop, VDD_SNS                       0.07%             0.07%
Setup slack, func, SS                      +39.1 ps          +35.3 ps
Hold slack, FF                             +9.2 ps           +9.2 ps
Port registers from the mean, clk_core     15.1 ps (SS)      13.2 ps (SS)
Signal wire length                         581,391 um        581,736 um
M7 signal wire length                      72,813 um         74,747 um
Router markers, DRC, LVS                   0, pass, pass     0, pass, pass
Cell area                                  9,023 um2         8,981 um2
Power, workload at TT                      139.2 mW          139.1 mW
=========================================  ================  ================

The scratch solve on the final layout read 1.85% on VDD and 1.21% on VSS, so it stays below the sign-off figure
and serves only to compare grids. The worst VSS point is still a table, where the RAM model's clock power of
3.35 mW is the estimate that dominates.

The router warned that the cell rails beside the banks' upper and lower edges have one via up over two strap
pitches, since the banks' grid areas cut the M5 straps there. Those rails are part of the analysis above, and no
instance on them is among the worst.
