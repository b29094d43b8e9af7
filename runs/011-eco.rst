Release 1.1 ECO run
===================

Release 1.1 changes one register. ``DBE_INDEX`` keeps the first uncorrectable entry met since the core reset or
the last write to it, where release 1.0 kept the last one, so the entry that usually caused a burst of errors is
no longer overwritten (the HORNET-LPM interface, Core registers). The change was made as an ECO on release
1.0.1's routed database, together with a metal change found in the 1.0.1 hand-off: the M9 straps and their supply
pins ended 0.009 um outside the north and south edges.

Commit cdc9ff3 was cloned afresh with an empty build folder, and ``make signoff SIGNOFF_CORES=6`` rebuilt
release 1.0.1 from it (101 minutes). The same checkout was then brought to commit aa820da, whose commits add
``eco/``, the ECO's configuration and checks, and change no file under ``rtl/``, ``tb/``, ``model/``,
``constraints/`` or ``flow/`` (``git diff --stat cdc9ff3 aa820da -- rtl tb model constraints flow`` is empty).
``make eco``, ``make handoff-eco`` and ``make signoff-eco SIGNOFF_CORES=6`` then ran in it, with the frozen
flow's outputs left as ``make signoff`` had built them.

Release 1.0.1 rebuilt
---------------------

The final DEF has release 1.0's SHA-256, and the whole sign-off run and every own check passed as in run 010::

    68bbf7f6231c881feb333013a5cf2b6a7b9ae4d3d1879cb070e0a851773326d3  build/flow/6_final.def
    SIGNOFF PASS hornet_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The patch
---------

The RTL patch (``eco/rtl.patch``) changes the register's load condition and nothing else::

    -  assign dbe_index_enable = clear_dbe_index | dbe_index_valid_q;
    +  assign dbe_index_enable = clear_dbe_index | (dbe_index_valid_q & !dbe_index_register[15]);

The clearing write still takes precedence in the data, so an entry that reaches the register in the cycle of the
write is lost, as in release 1.0. ``eco/model.patch`` gives the reference model the same rule and adds the
directed cases to the ``ecc`` case file, and ``eco/tb.patch`` adds the sweeps around a clearing write and a unit
bench of the core registers. ``make eco-sources`` applies the three patches to ``build/eco/src`` and makes the
case files again from the patched model; only ``ecc.hex`` changes (508 to 607 lines).

Finding the change in the netlist
---------------------------------

The patched RTL was synthesized as release 1.0's was (``make eco-synth``). The equivalence checker, run on the
released final netlist against the patched RTL to list the points that differ, gave no answer within its 900 s
budget (tools/README.rst). ``eco/cone_compare.py`` then evaluated, in both netlists, the next state of every
register and the enable of every clock gate, with the registers of the same name as common inputs and
``scan_en`` at 0, on 4,096 random vectors::

    11406 registers and clock gate enables in both netlists, compared on 4096 random vectors with scan_en=0: 1 differ, 0 only in the released netlist, 0 only in the patched one
    differs u_ring_node.u_core.u_dbe_index.u_gate.u_gate/ENA

The same comparison of the released netlist with release 1.0's synthesized netlist, and of the ECO netlist with
the patched one, found no difference. In the released netlist the gate's enable is
``NAND2(valid_q_n, clear_n)``, with ``valid_q_n`` the QN of the offered entry's valid flag and ``clear_n`` the
inverse of the clear or reset term. Release 1.1 needs ``NAND2(NAND2(valid_q, held_n), clear_n)``, with
``held_n`` the QN of the held entry's valid bit (``u_dbe_index.q[15]``). No net in the netlist carries
``valid_q`` or ``q[15]`` itself, since the scan flops have QN alone, so the patch needs an inverter and a NAND2.

The ECO
-------

``eco/eco1.tcl`` runs on the released final database (``build/flow/6_final.odb``) and finds every object by name
and by its connections. Its log::

    eco1: start: _055305_ (NAND2x1_ASAP7_75t_R) drives _020519_ to u_ring_node.u_core.u_dbe_index.u_gate.u_gate/ENA from _011217_ on A and _020518_ on B
    eco1: added: eco1_valid_inverter (INVx2_ASAP7_75t_R) _011217_ -> eco1_dbe_index_valid
    eco1: added: eco1_take_nand (NAND2x1_ASAP7_75t_R) eco1_dbe_index_valid, _004622_ -> eco1_dbe_index_take_n
    eco1: rewired: _055305_/A from _011217_ to eco1_dbe_index_take_n
    eco1: fill removed: FILLER_822_2386 (DECAPx4_ASAP7_75t_R) at 128844 221940 R0, 0.540 um from _055305_
    eco1: nets routed again: _011217_, _004622_, eco1_dbe_index_valid, eco1_dbe_index_take_n
    eco1: routing markers: 0
    eco1: supply shapes trimmed to the outline on M8 and M9: 73 wires, 73 pin shapes
    eco1: supply wires still past the outline: {VSS M5} 40 {VSS M2} 2 {VSS M1} 2 {VSS M3} 45
    eco1: start cells moved or resized: 0, removed: 1, cells added: 2 (eco1_valid_inverter (INVx2_ASAP7_75t_R), eco1_take_nand (NAND2x1_ASAP7_75t_R))
    eco1: enable slack, setup 233.9 ps at func_slow, hold 85.8 ps at func_fast

The inverter is an INVx2 because its width and the NAND2's together fill a DECAPx4 exactly, so no new fill is
needed. The two cells stand in that decap's sites in the row of the enable's NAND2, 0.54 um from it. Only the
wires of the two nets whose pins changed were destroyed. The router routed those and the two new nets, moved no
other wire, and left no marker. A comparison of the NETS sections of the two DEFs, by a scratch script that is not
kept, found those four nets alone changed, and the sign-off command's frozen check counts six rerouted nets: these
four and the trimmed ``VDD`` and ``VSS``. The trim replaced each M9
special wire and pin shape of ``VDD`` and ``VSS`` that crossed the outline by its part inside; no M8 shape crossed
it. The run took 30 s on four threads, and the ECO's final DEF has the same SHA-256 in two builds
(e7b320e7...).

The worst setup path to the patched enable is still the clear and reset term, and the new path through the two
cells has the worst hold::

    setup  rst_core_stage3_n -> _050798_ -> rebuffer4546 -> rebuffer4518 -> _055303_ -> _055304_ -> _055305_ -> ENA   233.9 ps (SS)
    hold   dbe_index_valid_q -> eco1_valid_inverter -> eco1_take_nand -> _055305_ -> ENA                               85.8 ps (FF)

Sign-off
--------

``make signoff-eco SIGNOFF_CORES=6`` ran the whole sign-off run of ``signoff/hornet_lpm_eco1.toml`` with
``--record`` (86 minutes with the own checks that follow it)::

    SIGNOFF PASS hornet_lpm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    pass ports: 0 changes
    pass placement: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass clock_tree: 0 changes
    figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6
    pass goals: 21 of 21 items
    pass all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    pass control | 100 % (at least 70), 20 of 20 caught
    pass drop/VDD: 1.9009 % (at most 3), 13.3 mV at u_allocator.u_owner_table.u_ram (188.569, 443.904)
    pass drop/VSS: 2.3154 % (at most 3), 16.2 mV at u_allocator.u_owner_table.u_ram (188.569, 443.904)
    pass deck | ran 258 rules

The equiv check proved the ECO netlist equal to the patched RTL's synthesized netlist register by register, and
the rtl check matched it to the patched RTL, as in release 1.0.1 with 2,054 RAM data points on random cycles. The
bench, coverage, mutants and gatesim checks ran the patched bench on the patched RTL and on both netlists. The
frozen check's start is the released final DEF. The record check wrote the ECO's 18 figures into
runs/signoff.csv under ``hornet_lpm_eco1``.

The goals were set in the configuration before the first ECO run, from the patch plan. The plan first counted
four rerouted nets, the signal nets alone. The first frozen check on the ECO counted six, and a comparison of the
two DEFs showed that the other two are ``VDD`` and ``VSS``, whose special wiring the trim changes, so the goal
was raised to six with that reason before the sign-off runs.

Before and after, from the whole sign-off runs of release 1.0.1 (this checkout) and of the ECO:

======================================  ========================  ========================
Figure                                  Release 1.0.1             Release 1.1
======================================  ========================  ========================
Setup slack func SS / TT / FF (ps)      49.5 / 196.3 / 240.5      49.5 / 196.3 / 239.7
Hold slack func SS / TT / FF (ps)       33.7 / 21.2 / 12.4        33.7 / 21.2 / 12.4
Setup slack shift SS / TT / FF (ps)     363.7 / 491.3 / 563.2     363.7 / 491.3 / 563.2
Hold slack shift SS / TT / FF (ps)      33.7 / 21.2 / 12.4        33.7 / 21.2 / 12.4
Port registers from the mean (ps)       18.5                      18.5
Static drop VDD / VSS / VDD_SNS (%)     1.95 / 2.35 / 0.068       1.90 / 2.32 / 0.068
Power at TT, workload (mW)              139.14                    139.14
Placed cells                            56,603                    56,605
Cell area with taps (um2)               8,709.77                  8,709.92
Utilization (%)                         52.270                    52.270
Wire length (um), vias                  544,195, 601,900          544,198, 601,904
Routing markers, drc violations         0, 0                      0, 0
Cells added, removed, resized, moved    (start)                   2, 0, 0, 0
Nets rerouted                           (start)                   6
Coverage, lines / branches (%)          99.22 / 97.39             99.22 / 97.39
Mutants, all / control (%)              96.7 / 100                96.7 / 100
======================================  ========================  ========================

The setup slack at FF fell by 0.8 ps on a path that does not pass the new cells. The drop on ``VDD`` and ``VSS``
reads 0.05 and 0.03 points lower after the trim, and the worst ``VSS`` point moved to the owner table beside the
free list. The mesh differs only in the 9 nm strap ends, and the cause of the lower figure was not traced. The
synthesized netlist of the patched RTL has 46,082 cells against 46,140, since synthesis maps the whole design
again, but only ``files.synth`` and the proofs use it: the layout keeps release 1.0.1's cells.

Own checks
----------

``make signoff-eco`` then ran every own check on the ECO database with the patched RTL, the ECO netlist and the
ECO's configuration, the equivalence checker on the ECO netlist, the GDS layer comparison and the benches on
release 1.0. Every line passed::

    PASS reset x-check: no unknown output in 2180 core and 361 ring cycles from the fourth reset edge on
    PASS scan shift: 16 chains, 11250 flops, 869 cycles at 200 MHz on both clocks
    PASS threshold share: SLVT 0.0% of cells, at most 28%
    PASS utilization: 52.27% in the final layout 6_final.def, within 52% +- 1.0 points
    PASS sensor pin timing (func, fast): 14 pins, worst setup slack 3278.0 ps, worst hold slack 27.8 ps
    PASS sensor supply drop: 1.007 mV, 0.160% of 0.63 V at u_sensor/VDD_SNS with 0.2 mW, fed at (107.332, 157.220) on M9 in 6_final.def, at most 1.0%
    PASS clock tree (slow): 2 clocks with built trees, within their skew and insertion bounds
    PASS power sources: the configuration's sources are the layout's bumps (VDD 77, VDD_SNS 1, VSS 59)
    PASS gds layers: 47 layers compared, changed only where expected (...)
    PASS lpm_ring_core_registers: 1841 checks
    PASS the unit bench fails on release 1.0's register block
    PASS the patched bench fails on release 1.0's RTL

The lines left out are the reset x-check of the netlist, the other five sensor timing views and the typical and
fast clock trees, all PASS. The four-state run and the scan shift ran on the ECO netlist. The equivalence
checker proved the ECO netlist equal to the patched RTL with ``scan_en`` at 0 (``make eco-equivalence``, its
verdict in tools/README.rst).

The patched bench against release 1.0
-------------------------------------

On release 1.0's RTL the patched bench failed in run ``ecc`` (``make eco-bench-released``)::

    FAIL  bench        15 of 16 items passed, 99 s
    fail run/test=ecc: ... ring edge 6710: core register 04 reads bffd, expected bfff (mask ffff)

That is the burst: three UNCORRECTABLE commands and a PARTIAL range, where 1.0 keeps the last entry. Run with the
simulator's error limit raised, the same run fails 8 checks, one for each 1.1 case that 1.0 does not meet; the
read sweep passes on both, since reads behave alike. The unit bench failed 10 of its 1,841 checks on release
1.0's register block, such as::

    edge 710: DBE_INDEX read c000, expected 8001
    edge 714: DBE_INDEX c000 after a burst, 8001 expected
    FAIL lpm_ring_core_registers: 10 of 1841 checks failed

On release 1.0's synthesized and final netlists, the gate-level runs of the patched bench (the gatesim check with
``files.synth`` and ``files.def`` pointed at release 1.0's, ``make eco-gatesim-released``, 9 minutes) failed in run
``ecc`` from every start and passed in the other eleven::

    FAIL  gatesim      22 of 24 items passed, 559 s
    fail synth/test=ecc: fails from seed1, seed2, seed3, ones: ... core register 04 reads bffd, expected bfff (mask ffff)
    fail final/test=ecc: fails from seed1, seed2, seed3, ones: ... core register 04 reads bffd, expected bfff (mask ffff)

The same runs passed on the patched synthesized netlist and on the ECO netlist in the sign-off run (gatesim, 24
of 24).

GDS layers
----------

``make eco-gds-layers`` compared the flattened GDS of release 1.0.1 with that of release 1.1, layer by layer
(some of its 47 lines)::

    layer    name                 shapes first  shapes second  xor (um2)
     10/0    GCut drawing              1176670        1176674  0.004752
     11/0    Active drawing             634762         634764  0.028836
     17/0    LISD drawing              4566367        4566371  0.020736
     19/0    M1                        1706238        1706249  0.036576
     20/0    M2                         826922         826931  0.036864
     30/0    M3                         603708         603707  0.05112
     40/0    M4                         269817         269814  0.364896
     45/0    V4                         144357         144357  same
     50/0    M5                         157678         157678  same
     85/0    V8                         740488         740488  same
     90/0    M9                           3853           3853  1.9296

The masks that change are those of the two cells in place of the decap (GCut, Active, LIG, LISD, V0, SDT and the
pin label layers), M1 to M4 with V1 to V3 for the four nets, and M9 for the trim (73 strap ends of 1.6 x 0.009
um at each edge, 1.93 um2). Fin, gate, the wells and selects, V4 to V8 and M5 to M8 are unchanged. The check
was seen to fail when run on the same pair without the expected list, and on a copy of release 1.0.1's GDS
with one M9 strap trimmed (``FAIL gds layers: 90/0 M9 differ and are not expected to``).

Hand-off
--------

``make handoff-eco`` built 21 views of the ECO database in ``build/eco/handoff`` and read back 11 (23 minutes).
Every read-back passed with the figures of run 010, and the abstract lies inside the outline::

    readback lef: mesh of the final DEF, 10758 shapes checked ..., 0 off the pins and obstructions, 0 pin shapes off the metal
    PASS handoff compare: 6 views, no port check where the model is optimistic by more than 1.0 ps
    handoff: 21 views in build/eco/handoff, 11 read back
    PASS abstract outline: 275 pin shapes and 8 obstruction shapes of hornet_lpm lie inside (0, 0) to (268.326, 453.6)

On release 1.0.1's abstract the outline check fails on the 73 M9 pin shapes past the edges::

    FAIL abstract outline: 73 of 275 pin shapes of hornet_lpm lie outside (0, 0) to (268.326, 453.6), first VDD M9 264.532 -0.009 266.132 453.609; ...

The models as written are still optimistic by up to 241.6 ps at the resets, as in run 010, and the released
models' most optimistic difference is +0.00 ps. The GDS read-back gives the layout's extent as 268.326 x 453.646
um, since shapes below M8 still end past the north and south edges.

Not run, and open
-----------------

- Shapes below M8 still end past the north and south edges: the ``VSS`` rails on M1 and M2 by 0.009 um (the
  cells' own rails do the same), M3 fill at the rails' vias by 0.017 um and the ends of 40 M5 straps by 0.023 um.
  The change asked for M8 and M9, and trimming M5 would take the enclosure of the vias at the strap ends.
- The netlist comparison that found the change is random simulation, not a proof. The proofs are the equiv and
  rtl checks and the equivalence checker on the ECO netlist.
- The same-cycle cases of the model and the bench assume that the lanes of one range read their first entries in
  the same cycle, which the interface does not state. The choice of the sequencer's own read over a lane entry,
  and of the higher slot when a classification and a flip meet, could not be set up at the ports and is not tested.
- At the ports the clear sweep bounds the clear between its frame and done. The exact loss in the clearing
  write's cycle is tested by the unit bench alone, whose reference rests on the register block's own timing.
- The ring side's outcome of an access taken at A1 or A2 of a core reset (design review E4) is not swept.
- Mutant 10 survives as in release 1.0. Coverage misses ``lpm_ring_core_registers.sv`` line 107 (the core waiting
  for the request to fall), which the unit bench reaches.
- The ECO's GDS was not drawn in a picture of its own area; runs/layout_eco1.png shows the whole layout.
