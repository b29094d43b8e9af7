Release 1.0 sign-off run
========================

Commit b7c4bc5 was cloned afresh with an empty build folder, and ``make signoff SIGNOFF_CORES=6`` built the
netlist and the layout (flow at four threads), ran the whole sign-off run with ``--record`` (65 minutes) and then
the project's own checks. It differs from run 008 by the routing rule for V6 cuts (45 nm, from a run-time copy of
the technology LEF) and by the ``ecc`` case for mutant 30.

Result
------

::

    SIGNOFF PASS hornet_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass deck | ran 258 rules; the deck ran on 249 of the die's 1242 windows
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

The seven V6 markers of run 008 are gone. The router now leaves 140 nm between the two cuts of a jog at the
sensor's pins, and timing, drop and power are those of run 008 to the last digit, because only those jogs moved.
Mutant 30 is caught by the new ``ecc`` case, and mutant 10 is the one survivor (runs/008-release.rst gives the
argument). Coverage is 99.22% of lines and 97.39% of branches.

=====================  ==============  ==============
Figure                 Run 005         Run 009
=====================  ==============  ==============
Die                    265.68 x 450.09 268.326 x 453.6
Setup, func SS         +35.3 ps        +49.5 ps
Hold, func FF          +9.2 ps         +12.4 ps
Port register skew     13.2 ps         18.5 ps
IR drop VDD / VSS      1.82% / 2.27%   1.95% / 2.35%
Power, workload TT     139.1 mW        139.1 mW
Mutants, all           86.7%           96.7%
Cells after synthesis  47,659          46,140
=====================  ==============  ==============

Own checks and hand-off
-----------------------

The final DEF of the work tree, built by the same flow at the same thread count, has the same SHA-256 as that of
the clean checkout (68bbf7f6...). The own checks ran on it in the work tree (``make -k checks``, 17 PASS lines, no
FAIL), and ``make handoff`` built all 18 views and read each back in 11 minutes:

::

    readback lef: hornet_lpm 268.326 x 453.6 um, signal pins 48 west M4, 102 north M5, 50 south M5
    readback lef: supply pins on M9: VDD 77 for 77 bumps, VSS 59 for 59 bumps, VDD_SNS 1 for 1 bumps
    readback gds: black boxes fakeram7_2048x39 x16, fakeram7_64x21 x2, hornet_sensor x1
    readback timing func ss: ... setup WNS 49.5 TNS 0.0, hold WNS 33.7 TNS 0.0 ps
    readback timing func ff: ... setup WNS 240.6 TNS 0.0, hold WNS 12.4 TNS 0.0 ps
    handoff: 18 views in build/handoff, 10 read back

The sensor figures from the routed database are those of runs/008-release.rst, except that the worst input hold
slack is 79.2 ps at TT and 27.8 ps at FF (``start``), since the jogs at its pins moved. ``VDD_SNS`` drops
1.007 mV (0.160%) to the sensor's pin, fed at (107.332, 157.22) um on M9.

In the clean checkout itself, ``make signoff`` then ran the own checks to the end (100 minutes in all, 18 PASS
lines, no FAIL, the same figures), and ``make handoff`` built the 18 views and read back all 10 (10 minutes),
with the same read-back figures.
