Clean sign-off run of the fixed outline
=======================================

Commit f55b8c7 was cloned afresh with an empty build folder, and ``make signoff SIGNOFF_CORES=4`` built the
netlist and the layout (flow at four threads), ran the whole sign-off run with ``--record`` and then the
project's own checks. It holds the redo removal of design review finding V1 (commit a600202) and the ECO's setup
repair to 40 ps (commit f55b8c7). The run took 96 minutes for the sign-off command.

Result
------

::

    SIGNOFF FAIL hornet_lpm (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail rule/V6.S.1-2-3 | 7 of 'Min. spacing between V6 : 45nm' at (114.26, 158.25) in hornet_lpm, (114.19, 157.99) in hornet_lpm, (114.19, 158.51) in hornet_lpm and 4 more; stock blocks have none
    pass setup/func/SS | 0.049488 ns (at least 0), u_sequencer.g_slot[5].length[0]$_DFF_P_/QN to u_sequencer.g_bus[1].bus_last_address[7]$_SDFF_PP1_/D
    pass hold/func/FF | 0.012365 ns (at least 0), u_sequencer.g_slot[3].length[2]$_DFF_P_/QN to u_sequencer.g_slot[3].replacement_length[3]$_DFF_P_/SI
    pass port_skew/func/SS/clk_core | 0.018543 ns (at most 0.041667), 0 of 156 port registers over
    pass drop/VDD | 1.9546 % (at most 3), 13.7 mV at u_allocator.u_owner_table.u_ram (188.569, 443.904)
    pass drop/VSS | 2.35 % (at most 3), 16.4 mV at u_allocator.u_free_list.u_ram (179.065, 443.904)
    pass drop/VDD_SNS | 0.067714 % (at most 3), 0.474 mV at u_sensor (106.108, 158.82)
    pass total | 139.1 mW on the run test=workload, mode func, corner TT
    pass lines | 99.219 % (at least 90), 1144 of 1153 covered
    pass branches | 97.386 % (at least 90), 447 of 459 covered
    pass all | 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    pass control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    pass update_interval_lanes | 220.8 (at most 1024)
    pass bench_lookup_latency_cycles | 9 (at most 9)
    pass die_area_um2/min | 1.2171e+05 (at least 1.217e+05)
    pass die_area_um2/max | 1.2171e+05 (at most 1.2172e+05)

Every check but drc passed, with setup and hold above the first full pass (+49.5 ps against +35.3 ps, +12.4 ps
against +9.2 ps) and the three goals of the fixed outline among the passed items. The deck ran on 249 of the
die's 1,242 windows.

DRC
---

The seven markers sit on the east edge of the sensor, where its code outputs are M6 pins. The router reached
several of them with an M7 jog 76 nm long between two V6 cuts, which leaves 44 nm between the cuts. The kit's
technology LEF gives V6 a spacing of 34 nm and the deck wants 45 nm. The same gap in the power grid's vias had
already been closed by a cut pitch in the grid settings. The flow now reads a run-time copy of the technology
LEF whose V6 spacing is 45 nm (commit b7c4bc5), so the router itself keeps the deck's spacing.

Mutants and the bench
---------------------

The mutant draw follows the RTL, so it changed with finding V1. Two of 30 survived:

- Mutant 30 held ``inject_used`` of bank 4 at 0, so an injection was not used up. The ``ecc`` run now arms a
  double-error injection in every bank and makes a command write more entries of that bank within the next
  cycles, and only the first may read back uncorrectable (commit def8c86). A copy of the RTL with the
  mutant failed 16 checks of that run in the simulator, and the real RTL passed the bench. The mutants check was
  not run again.
- Mutant 10 inverts the clock of the clock gate that loads slot 7's copy of a returned word, so the copy loads
  at the falling edge half a cycle early. A word reaches a slot only while the slot waits for it, and in those
  states no register and no output depends on the copy within that cycle, so the two designs are equal at every
  rising edge. No test at the ports can catch it, and the equivalence proof sets clock gates aside.

Before finding V1 the draw had seven survivors (run 005). Three were killed by bench cases (22, 101, 106), and
three (17, 21, 103) sat in the unreachable redo, which was removed.

Own checks
----------

The project's checks on the same layout (``make -k checks`` in the work tree, flow at the same thread count,
same final DEF) passed: reset x-check on the RTL and the netlist, scan shift through 16 chains of 11,250 flops in
869 cycles, SLVT 0.0%, utilization 51.8% placed and 52.27% final, sensor pin timing in both modes at SS, TT and
FF, VDD_SNS drop 0.160% (1.007 mV at 0.63 V), clock trees at all three corners, and the bump feed points of the
configuration.

Sensor from the routed database, worst slack over its pins (ps):

============  ========  ============  ===========  =============  ============  ================
Mode          Corner    Input setup   Input hold   Output setup   Output hold   Clock to output
============  ========  ============  ===========  =============  ============  ================
func, shift   SS        4,255.0       165.5        3,241.0        1,351.0       1,649.7
func, shift   TT        4,403.0       79.1         3,266.0        1,351.0       1,649.6
func, shift   FF        4,485.0       27.7         3,278.0        1,350.0       1,649.8
============  ========  ============  ===========  =============  ============  ================

The two modes give the same figures, since the sensor's pins are timed on ``clk_ring`` at 5 ns in both. The
library asks for 300 ps of setup, 100 ps of hold and at least 1.5 ns from clock to output. ``VDD_SNS`` is fed at
(107.332, 157.22) um on M9, over the sensor, and drops 1.007 mV to the sensor's pin (own check) or 0.474 mV at the
worst point (sign-off, at 0.7 V).

Clock trees (own check, extracted, func mode):

========  ==================================  ==================================
Corner    ``clk_core`` (11,124 sinks)         ``clk_ring`` (145 sinks)
========  ==================================  ==================================
SS        290.5 to 365.2 ps, skew 74.6 ps     256.4 to 303.5 ps, skew 47.2 ps
TT        220.6 to 275.8 ps, skew 55.2 ps     189.4 to 222.9 ps, skew 33.4 ps
FF        180.9 to 228.1 ps, skew 47.2 ps     151.5 to 178.5 ps, skew 27.0 ps
========  ==================================  ==================================

New checks seen to fail
-----------------------

=====================  =========================================================  ==========================================
Check                  Bad input                                                  Result
=====================  =========================================================  ==========================================
check-power-sources    the sources of the previous outline                        FAIL, 77 VDD points differ
check-power-sources    an unreadable configuration                                FAIL, cannot read the sources
check-pin-table        two command bits swapped in the pin list                   FAIL, 2 of 102 places differ
check-pin-table        ``scan_en`` on the east edge                               FAIL, on the east edge, table says south
check-pin-table        the committed table against the layout (a real fault)      FAIL, 48 of 48 west places differ
handoff (LEF read)     LEF without the ``VDD_SNS`` pin, with an M9 obstruction    FAIL on both
handoff (GDS read)     an extra shape in the sensor                               FAIL, holds more than its outline
handoff (timing read)  TT model with one setup arc deleted                        FAIL, model differs
=====================  =========================================================  ==========================================

The pin table of the specification had the west edge reversed and its buses written from the high bit; it now
states the layout's order.
