Spare cells: first layouts, and a clean checkout stopped at the wide clock tree
===============================================================================

Release 1.5 adds clusters of spare cells to both layouts in a stage after global placement (``3_1_spare``,
specification, Spare cells). Three rounds of layouts decided the plan's radius, its cover and the clock balance
stage's floors. Every layout here ran with four layout threads.

Release 1.4 rebuilt
-------------------

Before any change, the work tree at 0266fda rebuilt both layouts of release 1.4. Their final DEFs equalled run 020's
(744b1464... tall, 7ff96cd9... wide). ``make release-1.4`` then rebuilt commit fd14a82 in a worktree and passed::

   release 1.4: make final took 1053 s
   release 1.4: make final LAYOUT=wide took 1834 s
   PASS release 1.4: build/releases/1.4/build/flow/6_final.def sha256 744b1464b5ac082b..., released 744b1464b5ac082b...
   PASS release 1.4: build/releases/1.4/build/flow-wide/6_final.def sha256 7ff96cd9476c4bb2..., released 7ff96cd9476c4bb2...

Work tree
---------

The first layouts (radius 40 um, clusters over the placed logic and its neighbouring squares) gave 62 clusters in
the tall layout and 72 in the wide one. The equivalence of the tall placed netlist with the RTL passed, and the
sign-off's equiv, structure and crossings checks passed on a layout with the spares in. Two faults showed:

- The port buffering left both clock nets alone (RSZ-0085, "can't be buffered due to dont-touch fanout"), which
  stopped the resize stage at its check for a clock port buffer. The stage now only checks that the clock ports
  have none.
- The wide layout's clock balance stage kept nothing and ended at 89.2 ps of skew at SS against 80 ps. It judged
  its start at +5.95 ps of hold at FF, where the same database read +1.90 ps once the constraints were read again
  on the extracted wires, because the port budgets follow the tree's mean arrival when the constraints are read.
  ``read_parasitics`` now reads the constraints again (commit a0e858e).

The radius was then derived from release 1.4's final layouts (specification, Spare cells, Placement), which gave
30 um. The second layouts (114 and 113 clusters) met timing, and the tall one's clock balance stage read 77.4 ps at
SS before and 75.3 ps after (bound 85). The spare check on the tall final layout failed on distance::

   distance: FAIL, 36 faults; farthest logic cell 60.804 um from a spare flop (hold17229), radius 30.0 um

The cells beyond the radius were hold buffers at the first-level banks' address pins (x = 46.9 um, y = 350 to
388 um) and clock buffers in the north strip, which repair and the clock tree put where no logic stood at global
placement. The stage now covers every free square of the core, and each cluster holds two ``XOR2`` after the
review's case S6 (commit bd35c35).

Clean checkout
--------------

A fresh clone of bd35c35 ran ``make signoff SIGNOFF_CORES=6`` with an empty HOME from 22:18 UTC. Both layouts
were built:

============================================  ====================  ====================
Figure                                        Tall                  Wide
============================================  ====================  ====================
Clusters, spare cells, tie nets               147, 2,356, 296       137, 2,196, 276
Farthest logic cell at insertion              25.7 um               25.9 um
Placed setup (flow's report, SS)              +31.7 ps              +32.8 ps
Skew at SS before the clock balance stage     76.3 of 85 ps         88.3 of 80 ps
Skew at SS after the stage                    76.3 (no change)      81.6 (26 cells)
Final setup and hold (flow's report)          +37.0, +12.0 ps       +35.2, +12.0 ps
============================================  ====================  ====================

The wide layout's clock tree check then failed on the final DEF::

   clk_core   11261 sinks,  1055 buffers, inverters and gates; insertion   278.2 to   360.4 ps, skew   82.2 ps
   FAIL clock tree (slow): clk_core skew 82.2 ps over 80.0 ps

The earliest sink is the owner table's clock pin. The one move that could bring it later, a slower twin for its
memory gate, lowered the SS setup from 21.08 to 20.17 ps and the FF hold from 9.73 to 8.50 ps. Both already lay
under the stage's floors of 50 and 15 ps, where no fall was allowed. The run was stopped during sign-off, since it
could not meet every own check. The stage's hold floor is now the ECO's hold margin of 8 ps, and a slack that
starts under its floor may fall by 1 ps (commit d810fc9, specification, Power, Clock balance). Run alone on this
run's wide threshold database, the stage then ended at 76.2 ps at SS (from 88.3), with 7 of 115 proposals kept
and 29 cells changed, the worst FF hold at +8.50 ps and the SS setup at +20.22 ps.

Release 1.4's open items, traced
--------------------------------

Both were traced on the rebuilt layouts of release 1.4 (run 020's final DEFs), from a copy of commit fd14a82.

**Hold at FF, +10.31 ps at the end of the clock balance stage against +9.80 ps at the start of the ECO stage
(tall).** The number of corners loaded is not the cause: ``5_2_clock.odb`` read +9.804 ps with three corners and
with two. The cause is the order of reading. ``load_scenes`` read the constraints before the parasitics, so the
input budgets counted from the register that came first without the extracted wires
(``u_sequencer.g_slot[3].next_hop[11]``). The balance stage read the constraints again after each change, with the
parasitics in, and the budgets then counted from ``u_sequencer.g_slot[0].state[0]``, 1.893 ps later at FF. The
worst hold path (``scan_in[4]`` to ``g_lane[11].u_lane.request_data[11]/SI``) read +9.804 ps in the first reading
and +11.697 ps in the second, with the same data path, capture clock and parasitics. In the second reading the worst
path became a register-to-register path with no port budget, at +10.309 ps. The stage's own before and after figures
(+9.33 and +10.31 ps) therefore compared two readings. Read the same way, the two faster buffers moved the worst
hold at FF from +9.33 to +9.80 ps. ``read_parasitics`` now reads the constraints again, as the sign-off reads the
parasitics before the constraints.

**Setup at 1.2 GHz, +97.8 ps in run 019 against +115.0 ps in run 020 (tall).** Run 019's layout was rebuilt by
running the ECO and final stages on run 020's threshold database, and its final DEF equalled run 019's
(c5a779e86edb45b6...). The sign-off's timing checks on both layouts (about 53 minutes each at ``-j 3``) reproduced
both figures. The worst path in both comes from a scan input, with the input budget of half the period:

======================================================  ==============  ==============
Path                                                    Run 019         Run 020
======================================================  ==============  ==============
``scan_in[6]`` to ``g_lane[11]...g_item[3].epoch[5]/SI`` 97.8 ps         126.9 ps
``scan_in[4]`` to ``g_lane[11]...request_data[11]/SI``   128.7 ps        115.0 ps
======================================================  ==============  ==============

On the ``scan_in[6]`` path, a hold buffer (``hold17611``) that the ECO's hold repair put there in run 019 is absent
in run 020 (+27.3 ps), the port wire and its buffer gave +6.9 ps, the mean arrival +1.1 ps, the earlier capture
through the SLVT clock buffer -4.5 ps, and the setup time -1.75 ps. On ``scan_in[4]`` the ECO put two hold buffers in
place of one. The two SLVT buffers' own effect is small (-4.5 and +1.1 ps). The rise of 17.2 ps comes from where the
hold repair at FF placed its buffers on the scan inputs (1,390 buffers in run 019, 1,399 in run 020). That the
earlier capture raised the ``scan_in[6]`` endpoint's hold slack at FF from 17.03 to 18.33 ps, so that it took no
buffer, is likely but was not traced inside the repair.

CI (``.ci/run``) passed on a fresh clone of bd35c35 with an empty HOME in 1,040 s, beside this run and the
release rebuild on the same machine.

Not run here: the sign-off of either layout to its end, and the hand-off.
