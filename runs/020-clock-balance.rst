Clock balance, and release 1.4 again from a clean checkout
==========================================================

Run 019 left one own check failing: the wide layout's ``clk_core`` skew at SS read 88.3 ps against the bound of
80 ps that was set before the first routed run (specification, Power, Clock tree bounds). This run adds the clock
balance stage (``5_2_clock``, specification, Power, Clock balance) between the threshold recovery and the ECO stage,
and signs release 1.4 off again from a clean checkout.

Work tree
---------

The stage first ran standalone on copies of run 018's threshold-recovery databases, then through ``make final`` in
run 018's work folders, whose earlier stages kept their hashes. Three faults of the first versions, each seen in
their logs, were fixed before the commit:

- Changing one cell at a time moved no extreme once several branches tied within a fraction of a picosecond (wide:
  seven single changes in a row gave "distance -0.1 to -0.1 ps"). The stage now changes together the cells chosen
  for every sink within 2 ps of an extreme, then tries them one at a time.
- A round that kept nothing ended the stage, although the next round would try cells deeper in the tree. Each such
  round now marks its cells as tried, and the stage goes on until no cell is left or 200 changes were tried.
- The constraints set the port budgets from the tree's mean arrival when they are read. Without reading them again,
  the stage judged the tall layout's worst hold at FF as +9.34 ps where a fresh session read +8.49 ps on the saved
  database (the reference register of the input budgets had moved). The stage now reads the constraints again
  after each change that passes the skew test, before it judges the slacks.

With the committed stage, the clock tree check on the work folders' final layouts (``make check-clock-tree``) and
``signoff run --only timing`` on both 1.4 GHz configurations passed. The final DEFs of the work folders equal this
run's.

Clean checkout
--------------

A fresh clone of commit fd14a82 was built with an empty build folder and an empty HOME, with ``make signoff
SIGNOFF_CORES=6``. It started at 15:57 UTC and exited 0 after 8,560 s. ``make handoff`` (2,800 s) and ``make
handoff LAYOUT=wide`` (2,846 s) ran in the same clone beside the sign-off, once the layouts were built, and
both exited 0. The final DEFs::

   744b1464b5ac082b...  build/flow/6_final.def       (tall)
   7ff96cd9476c4bb2...  build/flow-wide/6_final.def  (wide)

Verdicts
--------

::

   SIGNOFF PASS hornet_lpm_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hornet_lpm_wide_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hornet_lpm: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hornet_lpm_wide: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

lock is not applicable outside the work tree; ``signoff run --only lock`` passed in the work tree. The goals check
passed with the power ceilings of this release. The project's checks gave 19 PASS lines and no FAIL after each grade
of each layout, the clock tree check at SS, TT and FF among them, so every own check passes for the four
configurations.

The clock balance stage
-----------------------

From each layout's stage report (``reports/5_2_clock.balance.rpt``, the flow's own extraction of the routed stage;
derated skew as the latency report gives it, ps):

============================  ====================  ====================
Figure                        Tall                  Wide
============================  ====================  ====================
Skew at SS before, after      80.1, 74.9 (of 85)    87.4, 74.7 (of 80)
Skew at TT before, after      60.9, 57.9 (of 65)    63.5, 57.5 (of 65)
Skew at FF before, after      52.4, 50.9 (of 60)    50.5, 48.7 (of 60)
Proposals tried, kept         2, 2                  77, 6
Cells changed                 2                     10
Stage time                    40 s                  305 s
Worst setup, func at SS       +15.41, +15.41        +16.97, +16.97
Worst hold, func at FF        +9.33, +10.31         +11.34, +11.34
============================  ====================  ====================

Every kept change made a late branch faster. Tall: ``clkbuf_5_4__f_clk_core`` and ``clkbuf_5_5__f_clk_core``,
``BUFx24`` LVT to SLVT. Wide: seven buffers LVT to SLVT (``clkbuf_4_0_0``, ``clkbuf_4_1_0``, ``clkbuf_5_0_0``,
``clkbuf_5_5__f``, ``clkbuf_5_6__f``, ``clkbuf_5_7__f``, ``clkbuf_leaf_10``) and three register clock gates RVT to
LVT (the sequencer's bus 0 gate and both copy gates of bank 3). A proposal is a group or a single cell, and the
stage's report counts proposals tried and cells kept ("77 changes tried, 10 kept"). Of the wide layout's 71 undone
proposals, 64 did not lower the worst distance to the bounds, 5 lowered the worst setup slack at SS and 2 the worst
hold slack at FF. The
two hold faults were the only changes tried on the early side, both in front of the owner table's clock pin, the
earliest sink: its gate (hold at FF to +10.65 ps) and the buffer that drives it (+10.25 ps). The wide stage so
ended 5.3 ps under the bound at SS, short of its aim of 7 ps, when no cell was left to try.

The clock tree check on the final layouts (own extraction of each final DEF, ps):

=======================  =================  =================  =================  =================
``clk_core`` skew         Tall, run 019      Tall, run 020      Wide, run 019      Wide, run 020
=======================  =================  =================  =================  =================
SS (bound 85 / 80)        82.1               79.4               88.3 (FAIL)        76.3
TT (bound 65 / 65)        62.7               61.6               64.9               58.6
FF (bound 60 / 60)        54.3               53.7               52.0               49.9
Insertion at SS           309.0 to 391.1     309.3 to 388.7     293.4 to 381.7     293.5 to 369.8
=======================  =================  =================  =================  =================

The ECO stage and the final extraction took back part of the gain: the tall layout read 74.9 ps at SS in the
stage and 79.4 ps in the check (run 019: 80.1 and 82.1), the wide one 74.7 and 76.3 ps (87.4 and 88.3). The tall
layout's latest sink is now a lane's result register (``g_lane[2].u_lane.result_slot[0]``), not a copy behind its
delay buffer. The margins under the bounds are 5.6 ps (tall) and 3.7 ps (wide) at SS, and 3.4 ps (tall) at TT.

Figures
-------

=============================  ==============  ==============  ==============  ==============
Figure (run 019 to run 020)    Tall 1.4 GHz    Tall 1.2 GHz    Wide 1.4 GHz    Wide 1.2 GHz
=============================  ==============  ==============  ==============  ==============
Setup at SS                    +33.1, +33.9    +97.8, +115.0   +31.1, +30.2    +98.3, +95.0
Hold at FF                     +11.6, +11.6    +11.6, +11.6    +12.2, +11.9    +12.2, +11.9
Port registers from the mean   21.1, 18.5      21.1, 18.5      14.6, 9.8       14.6, 9.8
IR drop VDD                    1.03, 1.12%     0.88, 0.96%     1.46, 1.46%     1.25, 1.25%
IR drop VSS                    1.87, 1.87%     1.60, 1.60%     1.78, 1.78%     1.52, 1.52%
Drop at VDD_SNS (sign-off)     0.07, 0.07%     0.07, 0.07%     0.07, 0.07%     0.07, 0.07%
Power at TT (ceiling)          110.8, 110.8    94.8, 94.8      111.4, 111.4    95.3, 95.4
                               (135)           (117)           (135)           (117)
Utilization                    52.43, 52.43%   52.43, 52.43%   52.55, 52.55%   52.55, 52.55%
=============================  ==============  ==============  ==============  ==============

The sensor's own drop check read 0.160% at 0.63 V in every configuration, as in run 019. The port registers' distance
from the mean fell in both layouts, and the tall layout's setup slack at 1.2 GHz rose by 17.2 ps; neither was traced
to its registers or paths.

Power
-----

``checks/power_table.py`` on the power check of runs 019 and 020 (mW)::

   part (mW)                       019-tall-1.4  020-tall-1.4  019-tall-1.2  020-tall-1.2  019-wide-1.4  020-wide-1.4  019-wide-1.2  020-wide-1.2
   memory clock pins                      16.38         16.38         13.98         13.98         16.38         16.38         13.98         13.98
   memory data pins and leakage            2.36          2.36          2.36          2.36          2.37          2.37          2.37          2.37
   memory fixed power                     76.10         76.10         64.80         64.80         76.10         76.10         64.80         64.80
   clock tree                              5.61          5.62          4.80          4.81          5.81          5.83          4.97          4.99
   registers                               8.71          8.71          7.46          7.46          8.86          8.86          7.59          7.59
   logic                                   1.66          1.66          1.45          1.45          1.86          1.86          1.63          1.63
   cell leakage (within the rows above)          0.11          0.11          0.11          0.11          0.12          0.12          0.12          0.12
   total                                 110.82        110.83         94.84         94.85        111.38        111.40         95.33         95.36
   memory fixed power is macro_power_mw less the memories' own Liberty power, so it holds the sensor's 0.2 mW

The clock tree's power rose by 0.01 mW (tall) and 0.02 mW (wide). The tall layout's worst VDD drop now lies at
``clkbuf_5_5__f_clk_core``, one of the two buffers made SLVT, and rose from 1.03% to 1.12% at 1.4 GHz.

Thresholds
----------

The final layouts hold 12.0% (7,013 of 58,494) and 12.8% (7,742 of 60,285) SLVT, against 12.0% (7,013 of 58,484)
and 12.8% (7,729 of 60,304) in run 019. The stage added 2 SLVT cells in the tall layout and 7 in the wide one; the
three clock gates of the wide layout went from RVT to LVT.

Hand-off
--------

``make handoff``: 29 views in build/handoff, 17 read back, compare PASS (12 views, no port check where a model is
optimistic by more than 1.0 ps), abstract inside the outline. ``make handoff LAYOUT=wide``: the same in
build/handoff-wide. Each timing view was written in a session of its own corner, as before.

The pictures ``runs/layout_1p4.png`` (tall) and ``runs/layout_1p4_wide.png`` (wide) were drawn again from the work
folders, whose final DEFs equal this run's.

Not run here: ``make release-1.3`` (run 019 rebuilt both of release 1.3's DEFs, and nothing that it builds from has
changed), ``make leakage-recovery`` (the threshold recovery is unchanged; its figures are run 019's), CI, which ran
on a fresh clone of the final commit (README), and the protocol models.
