The register handshake across resets, and both layouts signed off again
=======================================================================

Two failing cases at the ports showed that the core could make a register access that the ring side never made or
had reported as failed. A shortest core reset that fell between the ring edge that samples word 2 of a write to
``CORE_CTRL`` and the next one let the mailbox raise its request on a view of ``ready`` from before the reset. The
core, already back in IDLE, took it and wrote ``INJECT`` after the reset, and the ring side then saw ``ready`` low
and reported error. At power-up, with ``rst_core_n`` released before the ring domain's reset had acted, the core took
a request that the ring domain's flops held from power-up, and the clear then wrote a double-bit error into bank 3.

The mend (commits 9f7d9c7 and 0d88536, specification, Ring node) keeps ``ready`` low after a core reset until the
ring side returns it low through a new mailbox flop, the echo, and lets the request through only after that. The
ring side fails an access when it sees ``ready`` low at any time after the start. The core side synchronizes
``rst_ring_n`` and opens its gate only while it shows the ring domain out of reset, and it reads the echo only 20
core cycles after its reset. The core registers, and so the unit bench, are unchanged, and the request keeps its
latency. A first version put a second synchronizer on the request, which moved every core access by two core cycles,
and the bench's ``ecc`` run then failed (``the read sweep did not cross the arrival of its entry``), so the gate was
put in front of the core registers' own synchronizer instead.

Review and tests
----------------

The changed plan was read again to break it (design review, Register handshake across resets). Its serious finding,
H3, was a second shortest core reset that follows the first closely: the echo can still be low from the first while
the ring side has seen the ``ready`` between the two, and the gate would open to a request raised on it. The 20-cycle
wait (0d88536) answers it. The port cases bench reaches the case only one ring cycle later than first worked out,
with no ring edge catching the second reset.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case (``make port-cases``, 1.2 GHz unless stated)
     - RTL before the mend (cae7566)
     - Mended RTL
   * - Shortest core reset 0.2 to 4.8 ns after word 2 of a write of INJECT
     - 24 of 24 placements write INJECT after the reset, with error reported
     - 24 of 24 end with error, INJECT 0
   * - Two core resets around the rise of ``ready``
     - 77 of 228 placements write INJECT after the second reset with error reported. On 9f7d9c7, 6 of 294 (14 of 400
       at 1.4 GHz)
     - 294 of 294 end with error, INJECT 0 (400 of 400 at 1.4 GHz)
   * - Power-up with the ring domain in PREPARE and a held write of INJECT, core released first
     - INJECT reads 0x0013, an insert completes PARTIAL, DBE_COUNT reads 2
     - no access, INJECT 0, counters 0, every first-level entry clean
   * - Latest access start after ``rst_core_n`` rises that ends with error
     - 24.5 ns (shortest reset) and 12.5 ns (long) on 9f7d9c7
     - 30.5 ns (shortest) and 29.5 ns (long), 26.5 ns at 1.4 GHz, bound 35 ns

The 35 ns bound of the interface is counted with every synchronizer resolving one edge late, which no simulation
does, and the bench checks it. The port cases also passed at 1.4 GHz, and with a copy of the package at 8 writer
lanes once (not committed). The four-state reset check now runs ring-first, core-first and with ``clk_ring`` starting
16 core edges after the core runs. The RTL before the mend passes all three in RTL simulation, because an ``if`` on an
unknown request keeps the state, and its synthesized netlist fails core-first and late-ring-clock with 48 unknown
output samples. The mended RTL and its netlist pass all three. The bench at both grades, coverage (99.2% of lines,
97.9% of branches) and mutants (96.7%, 100% in control, mutant 10 surviving as before) pass on the mended RTL.

Clean checkout
--------------

A fresh clone of commit 8af23c7 was built with an empty build folder and an empty HOME, with ``make signoff
SIGNOFF_CORES=6``, from 09:52 UTC. Later commits change tests and documents only. A first clean run of 9f7d9c7 was
stopped during its 1.4 GHz sign-off, when the review found H3; both its layouts had been built and its checks so far
had passed. ``make handoff`` and ``make handoff LAYOUT=wide`` ran in the same clone once the layouts were built. The
final DEFs::

   0b6c869d77c78fe2...  build/flow/6_final.def       (tall)
   4562aceb8f71946b...  build/flow-wide/6_final.def  (wide)

Verdicts
--------

::

   SIGNOFF PASS hornet_lpm_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hornet_lpm_wide_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hornet_lpm: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hornet_lpm_wide: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The goals check passed with the power ceilings of 135 mW at 1.4 GHz and 117 mW at 1.2 GHz. The crossings check
passed with the new synchronizers (``rst_ring_n`` into the core domain, ``ready`` and its echo) and the request's
gate named in the configuration. The project's checks (``make -k checks``) gave 24 PASS
lines and no FAIL after each grade of each layout: the four-state runs in three release orders on RTL and netlist,
the scan shift through 16 chains (11,262 flops, 870 cycles), the threshold share, the utilization, the sensor pin
timing and drop, the clock tree at SS, TT and FF, the power sources, the supply outline and the spare check.
``make signoff`` exited 0 at 12:22 UTC.

``make handoff`` (2,505 s) and ``make handoff LAYOUT=wide`` (3,138 s) exited 0, each with 30 views and 18 read
back::

   readback spares: 2340 rows, 2340 spares in the DEF, 146 flops on clk_core and 2 on clk_ring
   readback spares: 2244 rows, 2244 spares in the DEF, 140 flops on clk_core and 2 on clk_ring
   PASS handoff compare: 12 views, no port check where the model is optimistic by more than 1.0 ps

Against run 022
---------------

Run 022's figures are those of release 1.5's layouts before the mend (1.4 GHz only). Timing, power and IR are the
sign-off's; clock skew is the clock tree check, and spares are the spare check.

=================================================  =====================  =====================  =====================  =====================
Figure (1.4 GHz unless stated)                     Tall run 022           Tall run 023           Wide run 022           Wide run 023
=================================================  =====================  =====================  =====================  =====================
Cells at synthesis (sign-off's count)              47,698                 47,670                 47,698                 47,670
Placed cells                                       61,728                 62,078                 62,356                 63,561
Spare cells in clusters, besides tie cells         2,356 in 147, 1,913    2,340 in 146, 1,900    2,196 in 137, 1,783    2,244 in 140, 1,822
Farthest logic cell from a spare flop              26.8 um                26.6 um                26.7 um                26.6 um
Utilization                                        52.71%                 52.81%                 52.74%                 52.81%
Setup at SS                                        +36.7 ps               +28.9 ps               +37.2 ps               +31.2 ps
Setup at SS, 1.2 GHz                               -                      +102.3 ps              -                      +90.7 ps
Hold at FF                                         +11.9 ps               +11.7 ps               +11.5 ps               +12.0 ps
Port registers from the mean                       13.5 ps                10.0 ps                11.4 ps                10.9 ps
``clk_core`` skew at SS, TT, FF (own check)        78.3, 59.0, 52.5 ps    76.9, 57.0, 52.2 ps    79.4, 63.3, 54.3 ps    75.1, 57.4, 51.1 ps
Power at TT, 1.4 and 1.2 GHz                       111.7 mW, -            112.0, 95.9 mW         112.2 mW, -            112.9, 96.6 mW
IR drop VDD, VSS                                   1.33%, 1.63%           1.71%, 1.62%           2.17%, 2.10%           1.81%, 2.20%
SLVT share (own check)                             10.9%                  11.1%                  12.5%                  13.1%
Routed wire length                                 546,683 um             547,377 um             792,723 um             802,452 um
Global route overflow, first routes and final      46 and 0 tracks        62 and 0 tracks        1,085 and 0 tracks     3,180 and 0 tracks
=================================================  =====================  =====================  =====================  =====================

Tall setup at SS fell by 7.8 ps against run 022, and the path was not traced; it stays 28.9 ps positive. The wide
layout's clock balance stage kept 3 of 3 proposals and changed 6 cells (72.6 ps at SS at the stage), and the tall
one's 2 of 7 with 3 cells changed. Both clock trees now have more room under their bounds than in run 022 (8.1 and
4.9 ps at SS). The wide layout's first global routes overflowed on 3,180 tracks and its repair loop ended at 6, and
the final congestion report reads 0 on every layer, as in run 022. The wide layout's VDD drop fell from 2.17% to
1.81% and its VSS drop rose from 2.10% to 2.20%, under the limit of 3%, without a traced cause.

CI (``.ci/run``) passed on a fresh clone of 62238c9 with an empty HOME in 494 s, on a machine running this run's
1.2 GHz checks.

Not run here: ``make release-1.4`` (run 021 rebuilt both of release 1.4's DEFs), and the new port cases under
Verilator (they run in the project's simulator).

``runs/layout_1p5_spares.png`` and ``runs/layout_1p5_spares_wide.png`` were redrawn from this run's final GDS and
DEF by ``flow/spare_picture.py`` (``make picture-spares``). ``runs/signoff.csv`` is the file that this run's
``--record`` wrote for all four configurations.
