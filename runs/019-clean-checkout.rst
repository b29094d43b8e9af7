Release 1.4 from a clean checkout
=================================

A fresh clone of commit 4aaddb8 was built with an empty build folder and an empty HOME, with ``make signoff
SIGNOFF_CORES=6``, which synthesized the netlist once and then built and signed off both layouts side by side,
each at 1.4 GHz and then at 1.2 GHz, with the project's checks after each grade. It started at 10:04 UTC and
exited 2 after 7,795 s (the wide layout's clock tree check). The final DEFs were those of run 018's work folders::

   c5a779e86edb45b6...  build/flow/6_final.def       (tall)
   fd0e4a4dfac56bf9...  build/flow-wide/6_final.def  (wide)

``make handoff`` (2,380 s) and ``make handoff LAYOUT=wide`` (2,635 s) ran in the same clone beside the
sign-off, once the layouts were built. ``make release-1.3`` ran in the work tree at commit c9efb8f and rebuilt both
of release 1.3's final DEFs (tall in 326 s, wide in 475 s)::

   PASS release 1.3: build/releases/1.3/build/flow/6_final.def sha256 cabc99d62a40..., released cabc99d62a40...
   PASS release 1.3: build/releases/1.3/build/flow-wide/6_final.def sha256 ba9c908eb519..., released ba9c908eb519...

Verdicts
--------

::

   SIGNOFF PASS hornet_lpm_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hornet_lpm_wide_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hornet_lpm: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hornet_lpm_wide: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

lock is not applicable outside the work tree. The goals check passed with the power ceilings of this release.
The project's checks gave 19 PASS lines after each grade of the tall layout. After each grade of the wide layout
they gave 18 PASS lines and one FAIL, so ``make signoff`` exited 2::

   FAIL clock tree (slow): clk_core skew 88.3 ps over 80.0 ps

The bound of 80 ps was set before the first routed run of the release (specification, Power, Clock tree bounds).
``make clock-spread LAYOUT=wide`` on the same layout (run 018's work folder, the same DEF) splits the 88.3 ps: the
flops alone span 84.1 ps with derates, from bank 9's snapshot registers (297.7 ps) to the copies of pair 12-13
(381.7 ps), whose gated clocks carry the delay buffer of the wide layout, and the owner table's clock pin is the
earliest sink (293.4 ps). The tall layout read 82.1 ps against its bound of 85 ps. Both stand far above the
predictions (72.8 and 63.5 ps), which scaled release 1.3's skew by the clock tree stage's, so the stage's skew
does not foretell the routed one. The miss is listed in ``signoff/pending``.

Power
-----

``checks/power_table.py`` on the power check of each run (mW); release 1.3's columns are ``signoff run --only
power`` on its final layouts, rebuilt in the work tree (runs 015 and 017's DEFs):

::

   part (mW)                       1.3-tall-1.4  1.4-tall-1.4  1.3-tall-1.2  1.4-tall-1.2  1.3-wide-1.4  1.4-wide-1.4  1.3-wide-1.2  1.4-wide-1.2
   memory clock pins                      67.86         16.38         58.09         13.98         67.86         16.38         58.09         13.98
   memory data pins and leakage            2.45          2.36          2.43          2.36          2.51          2.37          2.48          2.37
   memory fixed power                     76.10         76.10         64.80         64.80         76.10         76.10         64.80         64.80
   clock tree                              6.01          5.61          5.15          4.80          6.24          5.81          5.34          4.97
   registers                               8.73          8.71          7.47          7.46          8.93          8.86          7.66          7.59
   logic                                   1.91          1.66          1.67          1.45          2.66          1.86          2.32          1.63
   cell leakage (within the rows above)          0.17          0.11          0.17          0.11          0.26          0.12          0.26          0.12
   total                                 163.06        110.82        139.61         94.84        164.29        111.38        140.69         95.33
   memory fixed power is macro_power_mw less the memories' own Liberty power, so it holds the sensor's 0.2 mW

The memories' clock pins took 16.38 mW at 1.4 GHz, against 16.30 mW predicted by the simulator's count and 16.34
mW by Verilator's (specification, Power, Memory activity). The fixed power per memory that the limits set is
unchanged.

Thresholds and leakage
----------------------

The recovery stage of each layout, from its log, and ``make leakage-recovery`` (logic cells, uW):

================================  ==================  ==================  ==================  ==================
Figure                            Tall before         Tall after          Wide before         Wide after
================================  ==================  ==================  ==================  ==================
SLVT cells                        11,144 (19.5%)      6,964 (12.2%)       12,437 (20.9%)      7,569 (12.7%)
LVT cells                         10,876              10,291              14,135              14,944
RVT cells                         35,072              39,837              33,043              37,102
Leakage at TT                     181.5               131.3               204.0               147.8
Leakage at SS                     1,217.5             915.4               1,371.4             1,038.1
Worst setup, func at SS           +14.31 ps           +15.4 ps            +16.96 ps           +17.0 ps
Worst hold, func at FF            +9.33 ps            +9.3 ps             +11.34 ps           +11.3 ps
================================  ==================  ==================  ==================  ==================

The macros add 2,520.2 uW at both corners, since the RAMs have a typical view only. After the ECO stage the final
layouts hold 12.0% (7,013 of 58,484) and 12.8% (7,729 of 60,304) SLVT. Release 1.3 held 20.7% and 27.3%.

Cost against release 1.3
------------------------

============================================  =====================  =====================
Figure (1.4 GHz)                              Tall, 1.3 to 1.4       Wide, 1.3 to 1.4
============================================  =====================  =====================
Cells after synthesis                         47,524 to 47,698       47,524 to 47,698
Cells after layout                            59,004 to 58,484       63,743 to 60,304
Cell area                                     8,952.8 to 8,905.6     9,373.0 to 9,037.0
Routed wire                                   539,320 to 544,266     1,010,026 to 804,075
Worst setup at SS                             +35.6 to +33.1 ps      +17.7 to +31.1 ps
Worst hold at FF                              +11.7 to +11.6 ps      +10.7 to +12.2 ps
Port registers from the mean                  13.8 to 21.1 ps        17.6 to 14.6 ps
clk_core skew at SS (own check)               71.5 to 82.1 ps        77.5 to 88.3 ps
IR drop VDD, VSS                              2.21, 2.70 to 1.03,    2.84, 2.34 to 1.46,
                                              1.87%                  1.78%
============================================  =====================  =====================

The worst path groups of the flow's final report (ps, all met)::

   tall, release 1.3                                   tall, release 1.4
    33.3  g_lane[*].u_lane -> g_bank[*].u_sram          28.8  g_bank[*].u_sram -> g_bank[*].u_port.g_copy[*]
    38.9  g_bank[*].u_port.g_copy[*] -> g_lane[*]       32.1  g_lane[*].u_lane -> g_lane[*].u_lane
    39.6  u_sequencer.g_slot[*] -> u_sequencer.g_bus    35.1  g_bank[*].u_port -> g_lane[*].u_lane
   wide, release 1.3                                   wide, release 1.4
    20.4  g_bank[*].u_sram -> g_bank[*].u_port.g_copy   37.5  g_bank[*].u_sram -> g_bank[*].u_port.g_copy[*]
    24.1  g_bank[*].u_sram -> g_bank[*].u_port          38.0  g_bank[*].u_port.g_copy[*] -> g_bank[*].u_port.g_copy[*]
    26.5  g_lane[*].u_lane -> g_bank[*].u_sram          38.7  g_bank[*].u_port.g_copy[*] -> g_lane[*].u_lane

The wide layout carries 20% less wire, because the pair regions now keep each bank's read logic in its channel.
The tall layout's worst group is now the bank read to the copies, whose memory clock comes through its gate.

Hand-off
--------

``make handoff``: 29 views in build/handoff, 17 read back, compare PASS (no port check where a model is optimistic
by more than 1.0 ps), abstract inside the outline. ``make handoff LAYOUT=wide``: 29 views in build/handoff-wide, 17 read back, compare PASS, abstract inside the outline.

The pictures are ``runs/layout_1p4.png`` (tall) and ``runs/layout_1p4_wide.png`` (wide), from run 018's work
folders, whose final DEFs equal this run's.

Not run here: CI, which ran on a fresh clone of the final commit (README), and the protocol models.
