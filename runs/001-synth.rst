First synthesis of the full RTL
===============================

The complete RTL, with 16 writer lanes, was synthesized at the slow corner (SS, 0.63 V, 100 C) against the
flow-mode constraints, in which ``scan_en`` is free. The libraries were the regular and low threshold kit cells,
with the SRAM and sensor views last. Registers kept their names and polarity, the instantiated clock gates were
kept, and a late derate 5% above the layout's was set as room for placement. The command was ``make synth``.

Results
-------

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Kit cells                             47,344
Registers                             11,395
Clock gates (ICGx1)                   156
Buffers and inverters                 9,180
Standard-cell area                    7,145 um2
Macro area (18 SRAMs and the sensor)  53,943 um2
Cells by threshold                    RVT 37,672, LVT 9,672, SLVT 0 (0%)
Setup, estimate of the layout         met with 3 ps to spare under the extra derate
Setup WNS, ideal clocks, no wires     0 ps (worst path +63 ps)
Hold WNS, ideal clocks, no wires      -32 ps
Run time                              25 s on 8 threads
====================================  ==========================================

The setup figures are estimates before placement. The fakeram timing views are typical only, so the bank paths
are estimates too.

The latest paths in the estimate of the layout:

=================================================================================  ==========
Path                                                                               Slack
=================================================================================  ==========
``u_sequencer.g_slot[1].state[3]`` to ``u_sequencer.g_bus[0].bus_word[22]``         2.8 ps
``g_lane[7].u_lane.walk_address[3]`` to ``g_lane[7].u_lane.walk_address[5]``         5.4 ps
``u_sequencer.g_slot[1].state[1]`` to ``u_sequencer.g_bus[1].bus_word[1]``          10.2 ps
=================================================================================  ==========

The first and third run from the update sequencer's slot table into its bank request bus, about 20 cells deep.
Without the extra derate the read of a bank through the SEC-DED correction into a last-read copy was among the
latest paths as well. The hold misses are at the sensor's ``start`` and ``sel`` pins, whose 100 ps hold time the
clock tree and hold repair must cover, and at input ports, whose minimum input delay is 0.

Other builds of the same RTL:

=====================================  ===========  ========  ==========================
Build                                  Kit cells    SLVT      Setup, estimate
=====================================  ===========  ========  ==========================
As above                               47,344       0%        met, 3 ps to spare
Without the extra derate               47,472       0%        met, 0 ps to spare
With SLVT cells in the libraries       46,825       8.1%      met, 5 ps to spare
=====================================  ===========  ========  ==========================

The super-low threshold cells gain little here, so they are left out until placed timing asks for them.

Writer lanes
------------

The specification accepts 8 to 16 writer lanes and plans about 50,000 cells. The same RTL was synthesized without
the extra derate, once more with ``WRITER_LANES`` set to 8 in a copy of the package:

=============  ===========  ===========
Writer lanes   Kit cells    Registers
=============  ===========  ===========
16             47,472       11,395
8              35,679       8,295
=============  ===========  ===========

Sixteen lanes come nearest to 50,000 cells, so ``WRITER_LANES`` stays at 16 and the update interval is the
planned one.

Equivalence
-----------

The synthesized netlist was proved equal to the RTL (``make equivalence-synth``) in 21 s, with ``scan_en`` held at
0 and both resets applied at the start. A copy with one AND gate changed to an OR gate was not proved: the check
named that gate as the suspect and ran out of its budget without an answer (exit status 2), which fails as it
must. On a smaller netlist of an earlier RTL the same change was reported as not equal.
