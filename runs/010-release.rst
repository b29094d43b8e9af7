Release 1.0.1 sign-off and hand-off run
=======================================

Commit 7e67025 was cloned afresh with an empty build folder. ``make signoff SIGNOFF_CORES=6`` built the netlist
and the layout (flow at four threads), ran the whole sign-off run with ``--record`` and then the project's own
checks, and ``make handoff`` built every hand-off view and read each back. The design, the constraints and the
layout scripts are those of release 1.0 (commit b7c4bc5). The commits since change the hand-off scripts, the
clock tree and utilization checks and the documents, and the final DEF has the SHA-256 of run 009::

    68bbf7f6231c881feb333013a5cf2b6a7b9ae4d3d1879cb070e0a851773326d3  build/flow/6_final.def

Sign-off
--------

The sign-off run passed with the figures of run 009 to the last digit::

    SIGNOFF PASS hornet_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass deck | ran 258 rules
    pass setup/func/SS | 0.049488 ns (at least 0), u_sequencer.g_slot[5].length[0]$_DFF_P_/QN to u_sequencer.g_bus[1].bus_last_address[7]$_SDFF_PP1_/D
    pass hold/func/FF | 0.012365 ns (at least 0)
    pass port_skew/func/SS/clk_core | 0.018543 ns (at most 0.041667), 0 of 156 port registers over
    pass drop/VDD | 1.9546 % (at most 3), 13.7 mV
    pass drop/VSS | 2.35 % (at most 3), 16.4 mV
    pass drop/VDD_SNS | 0.067714 % (at most 3), 0.474 mV at u_sensor
    pass all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    pass control | 100 % (at least 70), 20 of 20 caught
    pass update_interval_lanes | 220.8 (at most 1024)
    pass bench_lookup_latency_cycles | 9 (at most 9)
    pass die_area_um2/min | 1.2171e+05 (at least 1.217e+05)
    pass die_area_um2/max | 1.2171e+05 (at most 1.2172e+05)

Power at TT with the ``workload`` activity is 139.1 mW, coverage 99.22% of lines and 97.39% of branches, and the
placed cells 56,603 at 52.27% utilization, all as in run 009.

Own checks
----------

``make signoff`` then ran the project's own checks in the clean checkout, 18 PASS lines and no FAIL (layout,
sign-off and checks 102 minutes). The clock tree check now holds each clock to the bounds of the specification (Clocking
and test), and the utilization check holds the final layout to 52% +- 1 point::

    PASS threshold share: SLVT 0.0% of cells, at most 28%
    PASS reset x-check: no unknown output in 2180 core and 361 ring cycles from the fourth reset edge on
    PASS scan shift: 16 chains, 11250 flops, 869 cycles at 200 MHz on both clocks
    PASS utilization: 52.27% in the final layout 6_final.def, within 52% +- 1.0 points
    PASS sensor pin timing (func, fast): 14 pins, worst setup slack 3278.0 ps, worst hold slack 27.8 ps
    PASS sensor supply drop: 1.007 mV, 0.160% of 0.63 V at u_sensor/VDD_SNS with 0.2 mW, fed at (107.332, 157.220) on M9 in 6_final.def, at most 1.0%
    PASS clock tree (slow): 2 clocks with built trees, within their skew and insertion bounds
    PASS power sources: the configuration's sources are the layout's bumps (VDD 77, VDD_SNS 1, VSS 59)

The lines left out are the second reset x-check (netlist), the placed threshold share, the other five sensor
timing views, the typical and fast clock trees and the power sources' writing. The clock tree figures against
their bounds::

    clk_core   11124 sinks, insertion 290.5 to 365.2 ps, skew 74.6 ps   bounds 260.0 to 405.0 ps, 85.0 ps   (SS)
    clk_core   11124 sinks, insertion 180.9 to 228.1 ps, skew 47.2 ps   bounds 160.0 to 255.0 ps, 55.0 ps   (FF)
    clk_ring     145 sinks, insertion 256.4 to 303.5 ps, skew 47.2 ps   bounds 230.0 to 335.0 ps, 55.0 ps   (SS)
    clk_ring     145 sinks, insertion 151.5 to 178.5 ps, skew 27.0 ps   bounds 135.0 to 200.0 ps, 30.0 ps   (FF)

``make clock-spread`` on the same database split the ``clk_core`` skew at SS into 20.8 ps between the two sinks'
nominal arrivals, 21.1 ps from the capacitance ranges at the late one and 32.7 ps from the derates. Without
derates all 11,124 sinks arrive within 23.1 ps (305.8 to 328.9 ps), the four completion registers of the north
strip being the earliest, so the tree builder kept its 30 ps bound. Before this release the check bounded
neither figure; a table with tighter bounds at SS (skew 70 ps, insertion 300 to 360 ps) made it fail
(``clk_core skew 74.6 ps over 70.0 ps; clk_core insertion 290.5 ps under 300.0 ps; ...``), and a
final tolerance of 0.2 points made the utilization check fail (``52.27% ... outside 52% +- 0.2 points``).

Hand-off
--------

``make handoff`` then built 21 views and read back 11 in the clean checkout (28 minutes). The abstract now
carries the mesh, and the models are written for both modes at each corner, so the read-back lines that changed
are these::

    readback lef: supply pins on M9: VDD 77 of 77 bumps on 37 shapes, VSS 59 of 59 bumps on 37 shapes, VDD_SNS 1 of 1 bumps on 1 shapes
    readback lef: obstructions on M1 M2 M3 M4 M5 M6 M7 M8
    readback lef: mesh of the final DEF, 10758 shapes checked (M8 123 special 6782 via 0 regular, M9 75 special 3778 via 0 regular) of 1203225 routed shapes, 0 off the pins and obstructions, 0 pin shapes off the metal; pins VDD 37, VSS 37, VDD_SNS 1; obstructions M1 M2 M3 M4 M5 M6 M7 M8
    PASS handoff lef
    readback timing func ss: hornet_lpm_func_ss.lib cell hornet_lpm, 200 ports, arcs ... 117 hold, 120 setup, 148 clock-to-output; held to 310 timed ports, 0 missing
    readback timing shift ss: hornet_lpm_shift_ss.lib cell hornet_lpm, 200 ports, arcs ... 119 hold, 122 setup, 148 clock-to-output; held to 55 timed ports, 0 missing
    readback timing shift ff: ... hornet_lpm_shift.sdc read; setup WNS 563.1 TNS 0.0, hold WNS 13.2 TNS 0.0 ps
    PASS handoff timing shift ff
    PASS handoff compare: 6 views, no port check where the model is optimistic by more than 1.0 ps
    handoff: 21 views in build/handoff, 11 read back

The GDS, CDL, supply netlist and the other timing read-backs passed with the lines of run 009 (func SS setup
+49.5 ps, func FF hold +12.4 ps). The shift models have two more checks than the functional ones, the setup and
hold of ``scan_en`` at each clock. In shift mode the read-back's constraints hold ``scan_en`` at 1, so only 55
ports are timed there and every one has its arc.

The LEF read-back was seen to fail on a copy of the abstract without the VDD strap at x 264.532 um, a strap under
no bump, so only the new test could catch it::

    FAIL handoff lef: 58 M8 or M9 shapes neither on a pin of their net nor under an obstruction, VDD M9 special (264.532 -0.009 266.132 453.609), ...

It also failed without the M8 obstruction (6,905 shapes off), with a strap under bumps left out, with a signal
wire and a via added on M9 to a copy of the DEF, with a VDD pin drawn on a VSS strap and with an undefined layer
in the LEF.

Model against block
-------------------

Each model was timed at every port against the routed block with its SPEF, both under the mode's hand-off
constraints with the port budgets counted from the clock pins and, in shift mode, ``scan_en`` free. The worst
difference (model slack less block slack, ps, positive is optimistic) of the models as the timer wrote them::

    ==========  =====  =======  =======  =======  ========  ========  ========
    Interface   Check  func_ss  func_tt  func_ff  shift_ss  shift_tt  shift_ff
    ==========  =====  =======  =======  =======  ========  ========  ========
    lookup in   setup  +0.19    +0.16    +0.11    +0.19     +0.16     +0.11
    lookup in   hold   -0.28    -0.20    -0.15    -0.28     -0.20     -0.15
    lookup out  setup  -0.57    -0.54    -0.42    -0.57     -0.54     -0.42
    lookup out  hold   -0.13    +0.14    -0.14    -0.13     +0.14     -0.14
    update in   setup  -4.12    -3.97    -3.52    -4.12     -3.97     -3.52
    update in   hold   +3.90    +3.72    +3.48    +3.90     +3.72     +3.48
    update out  setup  -0.60    -0.70    -0.40    -0.60     -0.70     -0.40
    update out  hold   -0.29    -0.22    -0.30    -0.29     -0.22     -0.30
    ring in     setup  -2.72    -2.14    -1.67    -2.72     -2.14     -1.67
    ring in     hold   -1.86    -1.72    -1.91    -1.86     -1.72     -1.91
    ring out    setup  -2.92    -2.28    -2.57    -2.92     -2.28     -2.57
    ring out    hold   +1.54    +1.34    +1.40    +1.54     +1.34     +1.40
    scan in     setup  -3.78    -3.11    -3.28    +184.01   +142.24   +120.86
    scan in     hold   +3.21    +3.07    +3.09    +3.21     +3.07     +3.09
    scan out    setup  -2.08    -1.91    -2.08    -2.08     -1.91     -2.08
    scan out    hold   +1.21    +0.86    +1.09    +1.21     +0.86     +1.09
    resets      setup  +241.60  +181.74  +146.62  +241.60   +181.74   +146.62
    resets      hold   untimed  untimed  untimed  untimed   untimed   untimed
    ==========  =====  =======  =======  =======  ========  ========  ========

The causes:

- Resets, +241.6 ps at SS. Their 833 ps bound ignores clock latency, but the model counts the reset's setup from
  its clock pin, so the insertion delay to the synchronizers (about 240 ps at SS) is credited twice.
- ``scan_en`` in shift mode, +184.0 ps at SS. The crossing bound from ``clk_core`` to ``clk_ring`` also ignores
  clock latency and applies to its paths into the ring domain.
- Update and scan inputs, +3.9 ps on hold and -4.1 ps on setup. Their pins have long wires inside the block (up
  to 12 fF). The driving ``BUFx4`` sees that load lumped in the model and shielded by the wire's resistance in the
  block, so it is slower in the model and the model's input arrives later.
- Ring ports and ``scan_out[15]``, +1.5 ps on output hold and -2.9 ps on setup. The same holds for the clock pin
  of ``clk_ring`` (10.7 fF, 8.4 fF of it wire), so the model's ring clock arrives late.
- The lookup ports and the update outputs differ by less than 0.7 ps either way.

The hand-off adds each optimistic difference to the model as a margin (``flow/handoff_model_margin.py``): to the
check at an input, to the late clock-to-output delay at an output for setup, and taken from the early one for
hold, divided by the derate that the timer applies again to the model's delays. 137 to 164 port checks took a
margin per model, the largest 241.61 ps. The released models then compare as follows, with the largest
optimistic difference +0.00 ps (``upd_cpl_data[5]``, shift TT)::

    ==========  =====  =======  =======  =======  ========  ========  ========
    Interface   Check  func_ss  func_tt  func_ff  shift_ss  shift_tt  shift_ff
    ==========  =====  =======  =======  =======  ========  ========  ========
    lookup in   setup  -0.01    -0.01    -0.01    -0.01     -0.01     -0.01
    lookup in   hold   -0.28    -0.20    -0.15    -0.28     -0.20     -0.15
    lookup out  setup  -0.57    -0.54    -0.42    -0.57     -0.54     -0.42
    lookup out  hold   -0.13    -0.06    -0.14    -0.13     -0.06     -0.14
    update in   setup  -4.12    -3.97    -3.52    -4.12     -3.97     -3.52
    update in   hold   -0.25    -0.17    -0.18    -0.25     -0.17     -0.18
    update out  setup  -0.60    -0.70    -0.40    -0.60     -0.70     -0.40
    update out  hold   -0.29    -0.22    -0.30    -0.29     -0.22     -0.30
    ring in     setup  -2.72    -2.14    -1.67    -2.72     -2.14     -1.67
    ring in     hold   -1.86    -1.72    -1.91    -1.86     -1.72     -1.91
    ring out    setup  -2.92    -2.28    -2.57    -2.92     -2.28     -2.57
    ring out    hold   -0.02    -0.02    -0.01    -0.02     -0.02     -0.01
    scan in     setup  -3.78    -3.11    -3.28    -3.79     -3.10     -3.29
    scan in     hold   -1.97    -1.63    -1.89    -1.97     -1.63     -1.89
    scan out    setup  -2.08    -1.91    -2.08    -2.08     -1.91     -2.08
    scan out    hold   -0.30    -0.24    -0.28    -0.30     -0.24     -0.28
    resets      setup  -0.01    +0.00    -0.01    -0.01     +0.00     -0.01
    resets      hold   untimed  untimed  untimed  untimed   untimed   untimed
    ==========  =====  =======  =======  =======  ========  ========  ========

The comparison fails on any optimistic difference above 1 ps, and it failed on the models as written::

    Most optimistic: +241.60 ps at rst_core_n in shift_ss (block 741.17, model 982.77)
    FAIL handoff compare: 349 port checks where the model is optimistic or missing

The setup differences of -4.1 ps at the update inputs and -3.8 ps at the scan inputs stay in the models as
pessimism, from the driving cell as above. The margin script failed on a constraints file without derates and on
a block table with two ports.

Not run or not checked
----------------------

The sign-off command's drc drew a sample of the die's windows, as in run 009. The model comparison of the
hand-off uses the constraints' ``BUFx4`` driver and 10 fF load only. Run once more by hand on the func SS views
with the driver changed in the constraints, the released model was at most 0.2 ps optimistic with a
``BUFx16f``, but 6.2 ps optimistic at the setup of ``rst_ring_n`` and 0.6 ps at the hold of ``upd_cmd_data``
with a ``BUFx2``. The margins are therefore the constraints' driver's, and a weaker chip driver is a listed
weakness, not a checked case. Other loads were not tried. The
shift-mode comparison leaves ``scan_en`` free, which the sign-off's shift mode does not, so its ``scan_en`` slacks
are no sign-off figure.
