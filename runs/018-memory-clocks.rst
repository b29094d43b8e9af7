Memory clock gates and threshold recovery in both layouts
=========================================================

Release 1.4 gives each of the 18 memories a clock gate enabled by its own access, and recovers SLVT cells after
routing (specification, Power). The new netlist (47,698 cells, 19.8% SLVT after synthesis) was laid out in both
slots with four layout threads, in work folders beside the released layouts. Each change to the clock tree was
judged at the clock tree stage from the worst paths with the clock path expanded, and routing started once both
layouts met at that stage.

Memory activity
---------------

``make memory-access`` ran the testbench's workload on the RTL at both grades. The memories are clocked in 14.4% to
14.8% (first-level banks), 39.0% to 39.5% (second-level banks) and 0.9% (tables) of the 21,958 cycles at 1.4 GHz.
It predicted 16.30 mW for the 18 clock pins at 1.4 GHz and 14.02 mW at 1.2 GHz, against 67.82 mW and 58.06 mW free
running. A Verilator build of the same harness repeated the sign-off's 21,776 cycles and predicted 16.34 mW.

Clock tree stage
----------------

The first clock tree kept the gate where the placer left it, near its enable's source, with the tree builder's own
buffer between the gate and the memory's pin. The memory's clock then came 58 ps after the copies' registers that
capture its read data in the wide layout::

   298.0 ^ clkbuf_leaf_1_clk_core/Y (BUFx6f_ASAP7_75t_L)
   344.0 ^ g_bank[12].u_sram.u_clock_gate.u_gate/GCLK (ICGx1_ASAP7_75t_R)
   382.2 ^ clkbuf_0__012097_/Y (BUFx24_ASAP7_75t_L)
   391.2 ^ g_bank[12].u_sram.u_ram/clk (fakeram7_2048x39)
   ...
   333.4   clock network delay at g_bank[12].u_port.g_copy[1].data[7] (propagated)
   -58.3   slack (VIOLATED)

The tree builder had balanced the gate's branch at about 35 ps, where the one-drive gate into a ``BUFx24`` and the
buffer took 93 ps. The changes that followed, each on the same placement:

=====================================================  ===========  ===========  ==========================================
Clock tree stage, worst setup at SS, 1.4 GHz           Tall         Wide         What the worst path showed
=====================================================  ===========  ===========  ==========================================
Release 1.3                                            +4.2 ps      -0.4 ps
Gate where placed, builder's buffer below it           +4.4 ps      -58.3 ps     memory clock 58 ps after the copies'
Gate marked as a leaf of the tree                      +10.9 ps     -98.2 ps     wide tree 600 ps deep, gate clock at 126 ps
Gate where placed, buffer removed                      -108.0 ps    -174.2 ps    ``ICGx1`` drives the channel, 205 ps
Gate beside the clock pin, buffer removed              -96.5 ps     -183.4 ps    ``ICGx1`` into the 25 fF pin, 196 ps
Gate beside the pin, ``ICGx8DC_ASAP7_75t_L``           +4.8 ps      -52.0 ps     wide: bank 12's read logic in the band
And the read logic in the wide pair regions            +4.8 ps      +18.5 ps
=====================================================  ===========  ===========  ==========================================

The leaf setting was taken back at once. The kit's table gives ``ICGx1`` 182 ps into 25 fF at SS and ``ICGx8DC``
35 ps, about a ``BUFx24``'s, so the placed stage now sizes the memory gates and puts them beside the pin.

The wide layout's failing endpoints were then all bank 12's copies. The path left the bank's read pins at 82 um,
rose to the syndrome logic at 212 um in the band, and came back to the copy registers at 110 um. The pair regions
held the registers only, since the logic has no name of its own. The floorplan stage now also puts into each pair's
region the cells between its bank's read pins and the first registers (5,711 cells), and placement read +28.5 ps
against -30.1 ps without them (release 1.3: +18.1 ps).

At the clock tree stage the memory gates' enables had 58.4 ps (tall) and 46.7 ps (wide) of setup slack, from a
copy's address compare, and 122 ps or more of hold at FF. The clock tree check at this stage against release 1.3's
bounds failed on ``clk_core`` insertion at TT (tall, 477.6 ps over 475) and on ``clk_ring`` insertion (wide, 147.3
ps under 165 at FF). The bounds of release 1.4 were then derived and committed before routing (specification,
Power, Clock tree bounds).

Routing and threshold recovery
------------------------------

=========================================  ===========  ===========
Worst setup at SS, 1.4 GHz                 Tall         Wide
=========================================  ===========  ===========
Global route                               +15.0 ps     +15.0 ps
Detailed route                             +14.3 ps     +17.0 ps
Threshold recovery                         +15.4 ps     +17.0 ps
ECO                                        +28.9 ps     +37.8 ps
Final                                      +28.8 ps     +37.5 ps
Final without the recovery stage           +33.7 ps     +37.0 ps
=========================================  ===========  ===========

The recovery changed 7,508 cells in the tall layout (112 s) and 7,929 in the wide one (142 s). No scene's worst
setup or hold slack fell, and no pin came over a slew, capacitance or fanout limit::

   5_2_threshold: before: SLVT 11144 (19.52%), LVT 10876, RVT 35072
   5_2_threshold: after:  SLVT 6964 (12.20%), LVT 10291, RVT 39837; 7508 cells changed in 112 s
   5_2_threshold: before: SLVT 12437 (20.86%), LVT 14135, RVT 33043
   5_2_threshold: after:  SLVT 7569 (12.70%), LVT 14944, RVT 37102; 7929 cells changed in 142 s

The ECO stage then added SLVT cells again, so the final layouts hold 12.0% (7,013 of 58,484) and 12.8% (7,729 of
60,304). Its repair to 40 ps found fewer endpoints to mend after the recovery in the tall layout, and the final
slack came 4.9 ps lower than without the recovery stage. The recovery's own comparison is with the detailed route
of the same run, which it met.

Power before the recovery
-------------------------

``signoff run --only power`` on release 1.3's four final layouts and on this run's final layouts before the
recovery stage was added, at 1.4 GHz, tabulated by ``checks/power_table.py`` (mW):

=====================================  ============  ============  ============  ============
Part                                   1.3 tall      1.3 wide      018 tall      018 wide
=====================================  ============  ============  ============  ============
Memory clock pins                      67.86         67.86         16.38         16.38
Memory data pins and leakage           2.45          2.51          2.37          2.37
Memory fixed power and sensor          76.10         76.10         76.10         76.10
Clock tree                             6.01          6.24          5.60          5.81
Registers                              8.73          8.93          8.72          8.85
Logic                                  1.91          2.66          1.81          1.95
Total                                  163.06        164.29        110.98        111.46
=====================================  ============  ============  ============  ============

The measured memory clock pins (16.38 mW) are within 0.1 mW of the prediction. Release 1.3 at 1.2 GHz read
139.61 mW (tall) and 140.69 mW (wide) in the same check. The final figures of the release, with the recovery, are
in run 019.

Not run here: the whole sign-off, DRC and LVS, and the hand-off. The layouts of this run were built in work folders
and are rebuilt by the release's clean checkout.
