The wide derivative: placement, review and the copies' clocks
=============================================================

The release 1.2 netlist (47,524 cells after synthesis) was laid out in the wide slot of the specification's plan
(Wide derivative) with ``make final gds LAYOUT=wide`` at four layout threads. Each idea was judged at placement or
global route from the path groups and the placed picture, and detailed routing started only with no overflow.

Placement
---------

The first placement had no region for the bank pairs. It read -47.1 ps, with 450 failing endpoints from the bank
read data to the copies and -41.4 ps to the bank ports::

    worst setup slack by start and end group (ps, failing endpoints, endpoints)
        -47.1    450   1120  g_bank[*].u_sram -> g_bank[*].u_port.g_copy[*]
        -41.4    108    831  g_bank[*].u_sram -> g_bank[*].u_port

The placed picture showed the whole logic in one heap in the middle of the band, over the second-level pairs. The
bank ports of the first-level pairs at the two ends were drawn there too, 150 to 200 um from their banks' read
data. A port's nets run from its bank's pins to the lookup and the lanes in the middle, so the wire length hardly
changes with the port's place, and the placer followed the density alone.

Each pair's bank ports and lanes were then given a placement region at the pair's read-data end. The registers
are the only cells with names from the RTL (synthesis names the logic anew), and they became scan flops, new
instances, after the regions had been filled, so the placer saw regions of 4 um2. With the registers added after
the scan swap, global placement kept them in their regions, but legalization pushed the logic between them out of
the regions to the channels' far ends, and placement read -282.9 ps (port to lane). The regions now guide global
placement only and are removed before legalization (commit c9d984e):

===========================================  ============  ============  ============
Placed at SS, 1.4 GHz                        No regions    Regions kept  Regions for global placement
===========================================  ============  ============  ============
Worst setup slack                            -47.1 ps      -282.9 ps     +14.5 ps
Bank read to the copies                      -47.1 ps      -163.1 ps     +14.5 ps
Bank read to the ports                       -41.4 ps      -178.7 ps     +23.8 ps
===========================================  ============  ============  ============

First routed layout
-------------------

Global route read -15.4 ps with no overflow (after the router's second extra pass; the tightest spot was in the
channel of pair 1 at 119% of what detailed routing can fill), detailed routing left 0 markers, and the flow's final
report read +8.0 ps setup and +11.6 ps hold. The sign-off command passed it at 1.4 GHz::

    SIGNOFF PASS hornet_lpm_wide_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: power_mw=164.11 setup_slack_ns=0.005962 hold_slack_ns=0.01112 wire_length_um=1.0264e+06

IR drop was VDD 2.84% at a table macro, VSS 2.73% and ``VDD_SNS`` 0.07%. The clock tree bounds of the plan had
been committed before this run (commit 7048969).

Review and the revised floorplan
--------------------------------

The plan's review (the design review, Release 1.3) found the ring clock and reset on the edge that faces the
neighbour slice, the ring's data and frame at different heights on the two edges, scan pins under the banks and
the tables under the lookup pins. The revised floorplan (commit e244d50) puts the ring clock and reset on the north
edge, the ring data at equal heights bit for bit, each chain's scan pins at a channel's mouth and the tables under
the update pins. It placed at +18.1 ps, routed globally at -8.6 ps with no overflow, and the final report read
+3.1 ps, still bound by the bank read to the copies.

The copies' clocks
------------------

The worst path of the revised layout::

    g_bank[0].u_sram.u_ram clock arrival                                             330.9
    g_bank[0].u_sram.u_ram/rd_out[30] (fakeram7_2048x39)                     239.8  570.7
    ... check-bit syndrome (six XOR levels), correction, copy select
    g_bank[0].u_port.g_copy[1].data[27]$_DFFE_PP_/D                                 963.3
    copy register clock arrival                                                      283.0
    clock reconvergence pessimism                                             13.9
    slack (MET)                                                                        3.1

The banks' clock pins lie at the far ends of the channels, 166 um from the band, and the copies' registers at the
channels' tops, so the copies were clocked 48 ps before the banks that launch into them. The logic is SLVT on the
whole path. The paths that leave the copies had 17 ps or more. Each of the 32 copy gates now drives its registers
through one BUFx2 (commit 0cf9c94), and the repair stages take the rest:

===========================================  =========  =========  =========  =========  =========  =========
Setup at SS, 1.4 GHz (ps)                    Revised    Revised    Revised    Copy       Copy       Copy
                                             placed     global rt  final      placed     global rt  final
===========================================  =========  =========  =========  =========  =========  =========
Sequencer, register to register              +22.0      -0.7       +11.1      +22.0      +5.6       +27.1
``upd_cmd_*`` to the sequencer               +252.3     +95.4      +111.3     +252.3     +72.0      +86.9
Registers to ``upd_cmd_ready``, ``upd_cpl``  +76.7      +60.8      +90.3      +76.7      +88.8      +123.1
Bank read to the lookup copies               +18.1      -8.6       +3.1       +18.1      +4.1       +20.4
Registers to ``lkp_rsp_*``                   +82.1      +35.8      +49.8      +82.1      +63.2      +73.6
Lane to bank                                 +21.9      +13.7      +14.9      +21.9      +9.5       +26.5
Bank port to lane                            +47.8      +3.3       +7.4       +47.8      +8.6       +28.6
Second-level return through the band         +52.4      +4.9       +47.1      +52.4      +6.9       +65.5
Lookup to the bank ports                     +134.6     +177.6     +152.3     +134.6     +130.0     +168.3
Sequencer to the lanes                       +95.3      +55.3      +86.7      +95.3      +82.4      +103.5
Whole design                                 +18.1      -8.6       +3.1       +18.1      +4.1       +20.4
===========================================  =========  =========  =========  =========  =========  =========

Global route had no overflow, and detailed routing and the ECO stage left 0 markers. The sign-off command read
+17.7 ps setup at SS and +10.7 ps hold at FF at 1.4 GHz, with every check passing but ``record``, which failed
because ``runs/signoff.csv`` had no row yet for the new configuration::

    SIGNOFF FAIL hornet_lpm_wide_fast (not signed off): 29 passed; failed: record; not applicable: antenna, ...
    figures: power_mw=164.29 setup_slack_ns=0.017666 hold_slack_ns=0.010737 wire_length_um=1.01e+06
    ir drop/VDD 2.8401 % (at most 3), 19.9 mV at clkbuf_4_6__f_clk_core (352.674, 167.67)
    ir drop/VSS 2.3423 % (at most 3), 16.4 mV at u_allocator.u_free_list.u_ram (238.735, 261.936)

The hand-off of this layout (``make handoff LAYOUT=wide`` on a copy of its final database, with the GDS merged
again from the same final stage because the flow's GDS record predated a rebuild of that stage; the two GDS are
equal in content) gave 29 views, 17 read back, in 2,288 s on a shared machine::

    handoff: 29 views in build/handoff-wide, 17 read back
    PASS abstract outline: 321 pin shapes and 8 obstruction shapes of hornet_lpm lie inside (0, 0) to (453.978, 268.11)

The models were at most 0.01 ps optimistic against the routed block after their margins (``lkp_req_key[5]``, 1.4 GHz
func at TT). With a BUFx2 driver in place of the constraints' BUFx4 the func models at SS are 2.61 ps optimistic at
the reset setups, and 0.31 ps with a BUFx16f (``make handoff-drivers LAYOUT=wide``, 695 s).

This layout is the one of release 1.3, whose whole sign-off from a clean checkout is run 017. Not run here: the
1.2 GHz grade and the own checks, which run 017 covers.
