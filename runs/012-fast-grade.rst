1.4 GHz grade: three layouts
============================

Release 1.2 runs the release 1.1 function at 714.29 ps in the same outline. Release 1.1 had +40.2 ps of setup
slack at 833.33 ps in the flow's final report, so the same netlist would miss by about 79 ps. Three layouts were
made, each from the paths of the one before, with the sources of commit 7e6a8f1, the constraints of the speed
grades (committed in 1dceeb8) and the changes named below, in a separate checkout and build folder. Each ran at
four layout threads and four synthesis threads.

Attempt 1: super-low-threshold cells
------------------------------------

Synthesis was given the SLVT cells beside the RVT and LVT ones. Its estimate read -99.5 ps on the sequencer's
bus registers, with 16.8% SLVT cells. Placement and its repair brought every group but one above +28 ps, and the
lane's write data to the bank missed by 75.2 ps (SLVT 15.8% of cells)::

    g_lane[6].u_lane.request_data[23]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)        51.3   51.3
    _048662_/SN (FAx1_ASAP7_75t_L)                                             219.8  422.0
    g_bank[6].u_sram.u_ram/wd_in[38] (fakeram7_2048x39)                         47.7  714.5
    slack (VIOLATED)                                                                  -75.2

Synthesis had built a check bit of the ECC encoder with a full-adder cell, whose sum output took 220 ps into
8.5 fF, and repair does not replace it. The full adder was barred (commit 09c3fd8).

Attempt 2: no full adders
-------------------------

Placed timing was +9.6 ps. After the clock tree the worst path ran from a bank's read data into the enable of a
copy's clock gate (-22.6 ps, 10 endpoints), and at global route it still missed by 3.9 ps::

    g_bank[6].u_sram.u_ram clock arrival                                               380.3
    g_bank[6].u_sram.u_ram/rd_out[23] (fakeram7_2048x39)                      239.8  620.1
    g_bank[6].u_port.g_copy[1].u_copy_gate.u_gate/ENA (ICGx1_ASAP7_75t_R)            903.4
    u_copy_gate.u_gate/CLK clock arrival                                               241.1
    library setup time                                                         -63.4
    slack (VIOLATED)                                                                  -22.6

The gate sits above its registers in the tree, so its clock arrives about 110 ps before theirs, and its enable
waited for the word's check bits. The enable now opens on any lookup read or lane write to the copy, and the
copy registers hold in the logic when the word does not enter (commit 49580c6). The copies' contents are
unchanged, and the locked bench passed on it. The change adds 1,214 cells after synthesis (46,310 to 47,524),
which are the hold multiplexers of the 64 copy registers of 43 bits.

Attempt 3: early copy enable
----------------------------

Placement, tree, global route and routing all had positive slack, and the ECO stage repaired setup to the flow's
40 ps target on the extracted wires. The flow's final report read +38.5 ps setup at SS and +12.0 ps hold at FF,
with 18.3% SLVT cells. The sign-off command's timing checks on this layout passed (``--only
slack,clocks,electrical,frozen`` at 1.4 GHz)::

    PASS  frozen       4 of 4 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 552 s
    PASS  slack        36 of 36 items passed, 554 s
    PASS  clocks       16 of 16 items passed, 1191 s
    figures: period_ns=0.71429 setup_slack_ns=0.03857 hold_slack_ns=0.011821

Worst setup slack at SS by path group, from the stage reports (ps). Release 1.1 is its final report at
833.33 ps, and the next column is that slack less the 119 ps by which the period shrinks (less, for a port
path, what its delay shrinks with the period).

==================================================  ===========  ==========  =========  =========  ==========  =========
Path group                                          Release 1.1  Same logic  Attempt 2  Attempt 3  Attempt 3   Attempt 3
                                                    at 833 ps    at 714 ps   global rt  placed     global rt   final
==================================================  ===========  ==========  =========  =========  ==========  =========
Sequencer, register to register                     +40.2        -78.8       +13.6      +40.6      +20.4       +39.2
``upd_cmd_*`` to the sequencer                      +156.4       +80.2       +85.4      +75.3      +57.9       +67.0
Registers to ``upd_cmd_ready``, ``upd_cpl_*``       +131.9       +55.7       +93.9      +71.9      +55.0       +90.8
Bank read to the lookup copies                      +50.8        -68.2       -3.9       +34.9      +16.0       +38.5
Registers to ``lkp_rsp_*``                          +87.5        +27.7       +58.4      +68.9      +49.7       +68.6
Lane to bank                                        +63.1        -55.9       +2.0       +34.2      +19.4       +43.5
Bank port to lane                                   +42.0        -77.0       +1.2       +51.9      +19.4       +39.0
Second-level return through the band                +91.9        -27.1       +70.5      +78.4      +31.6       +88.8
Whole design                                        +40.2        -78.8       -3.9       +24.6      +14.6       +38.5
==================================================  ===========  ==========  =========  =========  ==========  =========

Attempt 3 became the release 1.2 flow, with the supply shapes ended inside the outline (commit ed484ed), and was
run again in the project's build folder as run 013. No RTL retiming was needed, and no group relied on useful
skew: the tree kept its 30 ps bound.

Not checked in this run: the whole sign-off, IR, DRC and the hand-off, which run 013 covers.
