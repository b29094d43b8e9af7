First whole sign-off run
========================

The routed layout of commit 4dd3872 (the flow of runs/003-routed.rst, rebuilt from a clean build folder) was
given to the whole sign-off run, every check in both modes at the three corners, with the plan's bumps as the IR
sources. It ran for 85 minutes on four threads. 25 checks passed, among them slack, clocks, electrical, grid,
routing, drc and lvs. Three failed.

::

    FAIL  structure    5 of 6 items passed, 71 s
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": upd_cmd_data[0], ...
    FAIL  crossings    6 of 7 items passed, 215 s
            fail other/rst_core_n: rst_core_n, rst_ring_n: matches no crossing that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    FAIL  ir           1 of 3 items passed, 2667 s
            fail drop/VDD: 10.162 % (at most 3), 71.1 mV at u_allocator.u_owner_table.u_ram (187.057, 422.592)
            fail drop/VSS: 18.434 % (at most 3), 129 mV at u_allocator.u_free_list.u_ram (177.553, 422.592)
    SIGNOFF FAIL hornet_lpm (not signed off): 25 passed; failed: structure, crossings, ir

Configuration
-------------

Bits 3:0 of the command word are reserved by the interface, so the four unread inputs are listed under
``[[allow]]`` with that reason. The shift-mode reset entry matched nothing, because the shift mode is not searched
for crossings, and was removed. A run of structure and crossings alone then passed both.

IR drop
-------

Away from the tables the drop was 11 to 36 mV on VDD and 15 to 42 mV on VSS, against 21 mV (3% of 0.7 V). Even
quiet rows read 11 mV, so most of it arose above M5. The sign-off analysis uses 0.4 ohm a square on M7 to M9 and
6 to 17 ohm a cut, and the M7 straps, 0.544 um wide and 40 um apart for each net, each carried about 28 mA
between M8 feeds 40 um apart. The two tables in the north strip were far worse. The RAM model gives each table
3.35 mW of clock power, to which the specification's 0.3 mW is added, and each table reached the grid through a
single two-cut via from its M5 strap to one M6 strap. About 5.2 mA passed through that via.

The fix is the subject of runs/005-grid.rst.

Other figures
-------------

=========================================  ================================
Figure                                     Run 004
=========================================  ================================
Setup slack, func, SS                      +39.1 ps
Hold slack, func, FF                       +9.2 ps
Port registers from the mean, clk_core     15.1 ps at SS (at most 41.7)
Clock slew, worst                          26.1 ps (at most 60)
Power, workload at TT                      139.2 mW
Coverage                                   98.29% of lines, 96.55% of branches
Mutants                                    26 of 30, 17 of 20 in control
DRC                                        0 violations beyond the stock markers
LVS                                        0 shorts, 0 of 59,670 nets open
=========================================  ================================

The bench of this run had eleven runs, before the counters run was added. The RAM and sensor models are typical
only, so every figure on their paths and their power is an estimate.
