Own checks on bad inputs
========================

Each of the project's own checks was run on the routed layout of run 005, where all passed, and then on a copy
of its input with one fault planted. The copies lay in a scratch folder outside the project, and no project file
was changed for the runs. Every check failed on at least one bad input, and none crashed.

==========================  ===========================================================  ===================================================================
Check                       Bad input                                                    Result
==========================  ===========================================================  ===================================================================
check-threshold             final DEF, 87,000 regular cells renamed to SLVT              FAIL threshold share: SLVT 30.1% of cells, over 28%
check-utilization-placed    placed DEF, core twice as tall                               FAIL utilization: 26.46% in the placed layout, outside 52% +- 1.0 points
check-scan                  final netlist, scan inputs of two flops of a chain swapped   FAIL scan chains: 1 of 11395 scan flops are on no chain
check-scan                  final netlist, scan enable of one flop tied low              FAIL scan shift: 1 of 16 chains do not shift
check-xstate-netlist        synthesized netlist, lkp_rsp_valid gated by an undriven net  FAIL reset x-check: 32 unknown output samples
check-xstate-netlist        synthesized netlist, reset of the clear's done flag removed  FAIL reset x-check: 4407 unknown output samples, and the block stalled
check-xstate                RTL, reset of the clear's done flag removed                  FAIL reset x-check: 2104 unknown output samples
check-sensor-timing         final DEF, sensor clock leaf given a 200 um detour           FAIL sensor pin timing (func, fast): u_sensor/start hold slack -90.8 ps
check-sensor-drop           final DEF, one VDD_SNS M8 strap removed, the other narrowed  FAIL sensor supply drop: 1.945% of 0.63 V, over 1.0%
check-clock-tree            final DEF, one ring flop clocked from the port's net         FAIL clock tree (fast): clk_ring has no tree: 1 registers on its port's net
check-floorplan             placed DEF, lkp_req_valid on the north edge                  FAIL pin_sides: lkp_req_valid on the north edge, wanted west
check-floorplan             placed DEF, one bank moved 20 um west                        FAIL macro_placement: off the placement grid, overlaps its neighbour
power-sources               final DEF, VDD_SNS M9 strap moved off the sensor             FAIL power sources: 0 VDD_SNS straps on M9 over u_sensor
==========================  ===========================================================  ===================================================================

Faults found
------------

Two bad inputs passed where the check should have failed, and both scripts were mended.

- The clock tree check compared the timer's register names with the database's, which escape bus indices, so a
  register with an index in its name on the clock port's own net was not counted. It now strips the escapes, and
  the same bad input fails as listed above.
- The threshold check counted fill, decap and tap cells, 230,841 of the 289,102 instances in the final DEF. With
  every regular logic cell renamed to SLVT (74.5% of the logic) it read 15.0% and passed. It now counts logic
  cells only, and that input fails at 74.5%. The final layout of run 005 reads 0.0% of 58,261 logic cells.

Limits of the checks
--------------------

- The clock tree check reports insertion delay and skew but bounds neither. It fails only on a missing clock or a
  missing tree. The port registers' window is bounded by the sign-off run's clocks check. A 200 um detour on the
  sensor's clock leaf raised the clk_ring skew from 26.4 ps to 135.4 ps and still passed.
- Utilization is bounded at the placed stage only (52% +- 1 point). The final figure is reported.
- The floorplan check does not bound channel widths. A moved bank was caught by the macro placement item instead.
- Sensor timing and the clock tree were run with bad inputs at one mode and corner each.
