HORNET-LPM releases
===================

Releases 1.0 to 1.2 of HORNET-LPM share one outline, the tall slot of 268.326
by 453.6 um, which release 1.3 keeps beside a wide derivative. Releases 1.0 and 1.0.1 are the first layout, signed off at 1.2
GHz. Release 1.1 is an ECO on that layout, which changes ``DBE_INDEX`` and
trims the M9 supply straps. Release 1.2 is a new layout of release 1.1's
function, signed off at 1.4 GHz and at 1.2 GHz on one GDS. Releases 1.0.1, 1.1
and 1.2 can each be rebuilt from its own commit, and release 1.0's final DEF
is that of release 1.0.1 (see Rebuilding releases). Release 1.4 keeps both
slots of release 1.3 and gates the memories' clocks. Release 1.5 adds spare
cells to both layouts for metal-only fixes.

Release 1.5
-----------

Release 1.5 lays both layouts of release 1.4 out again with spare cells, so
that a later function fix can be made in the metal layers alone, and mends the
ring node's register handshake across resets. The ports, the pins and both
outlines are those of release 1.4. A stage after global placement covers every
free part of the core with clusters of 13 spares and their tie cells, at most
30 um from any logic cell, fixes them in place and keeps every later stage off
them. The plan is in the specification (Spare cells) and its review in the
design review (Release 1.5). The clock balance stage lets hold fall to the
ECO's margin (Power, Clock balance), after run 021's wide layout ended 2.2 ps
over its clock tree bound. The handshake keeps ``ready`` low after a core reset
until the ring side has returned it, lets a request through only 20 core cycles
after the reset and only while the ring domain is out of reset, and fails an
access on a low ``ready`` seen at any time after its start (specification, Ring
node; design review, Register handshake across resets). Run 022 signed off the
spare-cell layouts at 1.4 GHz before the mend. ``make signoff`` then built both
layouts with the mended RTL from a clean checkout and signed each off at both
grades, and both hand-offs were built and read back in the same clone (run
023). ``make release-1.4`` rebuilt both of release 1.4's final DEFs (run 021).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (run 023)
     - Tall 1.4 GHz
     - Tall 1.2 GHz
     - Wide 1.4 GHz
     - Wide 1.2 GHz
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS, hold at FF
     - +28.9 ps, +11.7 ps
     - +102.3 ps, +11.7 ps
     - +31.2 ps, +12.0 ps
     - +90.7 ps, +12.0 ps
   * - Port registers from the mean
     - 10.0 ps
     - 10.0 ps
     - 10.9 ps
     - 10.9 ps
   * - Power at TT (ceiling)
     - 112.0 mW (135)
     - 95.9 mW (117)
     - 112.9 mW (135)
     - 96.6 mW (117)
   * - IR drop VDD, VSS
     - 1.71%, 1.62%
     - 1.46%, 1.38%
     - 1.81%, 2.20%
     - 1.55%, 1.88%
   * - Spare cells, clusters
     - 2,340 in 146
     - the same
     - 2,244 in 140
     - the same
   * - Farthest logic cell from a spare flop
     - 26.6 um
     - the same
     - 26.6 um
     - the same
   * - ``clk_core`` skew at SS (bound)
     - 76.9 ps (85)
     - the same
     - 75.1 ps (80)
     - the same
   * - SLVT share
     - 11.1%
     - the same
     - 13.1%
     - the same
   * - Utilization
     - 52.81%
     - the same
     - 52.81%
     - the same

The spares add about 0.3 points of utilization and 0.8 mW of power at TT
(run 022). Both hand-offs carry the spare list ``spares.csv``.

Release 1.4
-----------

Release 1.4 is a change of the RTL after freeze, made for power. Each of the 18
memories takes its clock through a clock gate enabled by its own access, and a
stage on the routed database gives back SLVT cells where slack allows. The
function, the ports, the pins and their order, both outlines, both grades and
every limit are those of release 1.3. The plan is in the specification (Power)
and its review in the design review (Release 1.4). The tall configurations are
frozen to release 1.2's slot and the wide ones to release 1.3's, and each
configuration carries its power ceiling as a goal. ``make signoff`` built both
layouts from a clean checkout and signed each off at both grades (run 019).
Run 019's wide layout missed its own clock tree bound at SS (88.3 ps against
80 ps), so a clock balance stage was added after the threshold recovery, and
run 020 built and signed off both layouts again from a clean checkout, with
every own check passing.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure (run 020)
     - Tall 1.4 GHz
     - Tall 1.2 GHz
     - Wide 1.4 GHz
     - Wide 1.2 GHz
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS
     - +33.9 ps
     - +115.0 ps
     - +30.2 ps
     - +95.0 ps
   * - Hold at FF
     - +11.6 ps
     - +11.6 ps
     - +11.9 ps
     - +11.9 ps
   * - Port registers from the mean
     - 18.5 ps
     - 18.5 ps
     - 9.8 ps
     - 9.8 ps
   * - IR drop VDD, VSS
     - 1.12%, 1.87%
     - 0.96%, 1.60%
     - 1.46%, 1.78%
     - 1.25%, 1.52%
   * - Power at TT (ceiling)
     - 110.8 mW (135)
     - 94.8 mW (117)
     - 111.4 mW (135)
     - 95.4 mW (117)
   * - SLVT share
     - 12.0%
     - 12.0%
     - 12.8%
     - 12.8%

The memories' clock pins fell from 67.9 mW to 16.4 mW at 1.4 GHz, within 0.1
mW of the prediction from the workload's access counts. The threshold recovery
brought the SLVT share from 19.5% to 12.2% (tall) and from 20.9% to 12.7%
(wide) with no scene's worst slack lower, and the logic cells' leakage at TT
from 181.5 to 131.3 uW (tall) and from 204.0 to 147.8 uW (wide) (run 019).
The clock balance stage made two clock buffers of the tall layout and ten
clock cells of the wide one faster, and the clock tree check read ``clk_core``
skew at SS of 79.4 ps (tall, bound 85) and 76.3 ps (wide, bound 80), against
82.1 and 88.3 ps in run 019. The final DEFs are 744b1464... (tall) and
7ff96cd9... (wide) (run 020).

Release 1.3
-----------

Release 1.3 adds the wide derivative: the release 1.2 netlist laid out again for a slot of height over width 0.556
to 0.625 with the same die area, where four slices stand side by side beneath the pipeline's lookup stage. The
function, the netlist, both speed grades and every limit are those of release 1.2, and release 1.2's tall layout
stays as released. The plan is in the specification (Wide derivative) and its review in the design review
(Release 1.3). The layout is built with ``LAYOUT=wide`` and signed off by ``signoff/hornet_lpm_wide_fast.toml``
(1.4 GHz) and ``signoff/hornet_lpm_wide.toml`` (1.2 GHz), whose ``[frozen]`` table keeps the ports of release 1.2's
final DEF. ``make signoff`` built both layouts from a clean checkout and signed each off at both grades (run 017).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure (run 017)
     - Tall 1.4 GHz
     - Tall 1.2 GHz
     - Wide 1.4 GHz
     - Wide 1.2 GHz
   * - Sign-off
     - PASS
     - SIGNOFF PASS
     - PASS
     - SIGNOFF PASS
   * - Setup at SS
     - +35.6 ps
     - +119.5 ps
     - +17.7 ps
     - +99.4 ps
   * - Hold at FF
     - +11.7 ps
     - +11.7 ps
     - +10.7 ps
     - +10.7 ps
   * - Port registers from the mean
     - 13.8 ps
     - 13.8 ps
     - 17.6 ps
     - 17.6 ps
   * - IR drop VDD, VSS
     - 2.21%, 2.70%
     - 1.90%, 2.32%
     - 2.84%, 2.34%
     - 2.43%, 2.02%
   * - Power at TT
     - 163.1 mW
     - 139.6 mW
     - 164.3 mW
     - 140.7 mW

The final DEF of the tall layout is cabc99d6..., release 1.2's, and ``make release-1.2`` rebuilt it from commit
820103f (run 015). The final DEF of the wide layout is ba9c908e.... The two floorplans compare as follows (run 017,
1.4 GHz).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tall
     - Wide
   * - Routed wire length
     - 539,320 um
     - 1,010,026 um
   * - Cells after layout (47,524 after synthesis)
     - 59,004
     - 63,743
   * - Cell area
     - 8,952.8 um2
     - 9,373.0 um2
   * - SLVT cells
     - 12,187 (20.7%)
     - 17,422 (27.3%)
   * - Worst setup path at SS
     - lane write data to a bank, +35.6 ps
     - bank read data to a copy, +17.7 ps
   * - Wire capacitance at SS
     - 74.1 pF
     - 156.6 pF

The wide layout carries nearly twice the wire, because every lookup, update and lane bus runs along a band 454 um
long, where the tall layout stacks the two bank rows around a band of 268 um. Layout added 4,739 more cells to it
than to the tall layout, the buffers and inverters of the repair steps and the clock trees, and repair gave 5,235
more cells the SLVT threshold. Its worst path is the bank read to a
lookup copy, since the banks' clock pins lie at the far ends of 166 um channels. Each copy's gated clock takes one
buffer to make up for it (run 016).

Release 1.2
-----------

Release 1.2 is the 1.4 GHz speed grade of the release 1.1 function, in the
outline, ports, pins and pin order of release 1.1. One layout is signed off at
1.4 GHz (``signoff/hornet_lpm_fast.toml``) and at 1.2 GHz
(``signoff/hornet_lpm.toml``, the locked limits as they are). The function is
release 1.1's, with its patches folded into the sources. The layout uses SLVT
cells beside the RVT and LVT ones, bars the full-adder cell, and opens each
bank port copy's clock gate on any lookup read, because the gate's enable
waited for the word's check bits (run 012). Every supply shape now ends inside
the outline, since the first and last rows hold no cell
(``checks/supply_outline.py``). The release was built by ``make final gds``
and ``make signoff SIGNOFF_CORES=10`` at commit 06523c1 in the project's build
folder (run 013). ``make signoff`` exited 1 there, because the 1.4 GHz grade's
clock tree check failed against release 1.1's bounds, and with the bounds
restated for this layout (commit d4e6d12) the check passed at both grades. A
clean checkout of commit 820103f with an empty build folder then ran ``make
signoff SIGNOFF_CORES=10`` and ``make handoff`` (run 014). It rebuilt the same
final DEF (SHA-256 cabc99d6...), gave both grades SIGNOFF PASS with run 013's
figures, passed every own check at both grades, and read back every hand-off
view. The lock check was not applicable outside the work tree, and passed
there for both configurations. The sign-off runs gave:

.. code-block:: text

   SIGNOFF PASS hornet_lpm_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hornet_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1.4 GHz grade
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 40 14

   * - Target
     - Specification or goal
     - Measured
     - Run
   * - Frozen against release 1.1
     - ports, pins, pin order, outline unchanged
     - 0 changes each
     - run 013
   * - Die area
     - 121,700 to 121,725 um2
     - 121,712.7 um2 (268.326 x 453.6 um)
     - run 013
   * - Lookup latency
     - at most 9 cycles
     - 9 cycles
     - bench run ``workload``, run 013
   * - Update interval x writer lanes
     - at most 1,024
     - 188.8 (11.8 x 16)
     - bench runs, run 013
   * - Setup at SS, 714.29 ps, 5% OCV
     - slack >= 0
     - +35.6 ps (TT +144.3, FF +192.0); shift +293.1 ps
     - run 013
   * - Hold, every mode and corner
     - slack >= 0
     - +11.7 ps at FF
     - run 013
   * - Port registers from the mean arrival
     - at most 5% of the period (35.7 ps)
     - 13.8 ps at SS
     - run 013
   * - Static IR drop per rail, 4.7 and 0.35 mW macros
     - at most 3%
     - VDD 2.21% (15.5 mV), VSS 2.70% (18.9 mV), VDD_SNS 0.07%
     - run 013
   * - VDD_SNS drop at the sensor
     - at most 1%
     - 0.160% (1.007 mV at 0.63 V)
     - ``make checks``, run 013
   * - Sensor pin timing, both modes, SS, TT and FF
     - setup 300 ps, hold 100 ps, clock to output 1.5 ns
     - worst setup slack 3,240 ps (SS), worst hold slack 28.4 ps (FF)
     - ``make checks``, run 013
   * - Clock trees
     - within the bounds of the clock tree check
     - clk_core 270.6 to 342.1 ps at SS (skew 71.5 ps), clk_ring 213.3 to
       253.1 ps (39.8 ps), within the bounds restated for this layout;
       clk_ring failed release 1.1's lower bound
     - ``make checks``, run 013
   * - Scan
     - every flop, 16 chains
     - 16 chains, 11,250 flops shifted through
     - ``make checks``, run 013
   * - Control outputs after reset
     - never unknown
     - none unknown, RTL and netlist
     - ``make checks``, run 013
   * - SLVT share
     - at most 28% of logic cells
     - 20.7% (12,187 of 59,004; RVT 36,652, LVT 10,165)
     - ``make checks``, run 013
   * - Utilization
     - 52%, held to 1 point
     - 52.47% final
     - ``make checks``, run 013
   * - Supply shapes
     - inside the outline on every layer
     - 1,118,080 DEF shapes and every GDS shape inside
     - ``make check-supply-outline``, run 013
   * - Routing and DRC
     - no marker, no violation
     - 0 router violations, 0 DRC violations
     - run 013
   * - Coverage
     - 90% of lines and branches
     - 99.22% of lines, 97.83% of branches
     - run 013
   * - Mutants
     - 85% overall, 70% in control
     - 96.7%, 100% in control
     - run 013
   * - Power, workload at TT
     - none
     - 163.1 mW (macros 146.4 mW)
     - run 013
   * - Cells
     - at most 100,000
     - 47,524 after synthesis
     - run 013

1.2 GHz grade
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 40 14

   * - Target
     - Specification
     - Measured
     - Run
   * - Die area
     - 121,700 to 121,725 um2, fixed by the limits of both grades
     - 121,712.7 um2
     - run 013
   * - Lookup latency
     - at most 9 cycles
     - 9 cycles
     - bench run ``workload``, run 013
   * - Update interval x writer lanes
     - at most 1,024
     - 220.8 (13.8 x 16)
     - bench runs, run 013
   * - Setup at SS, 833.33 ps, 5% OCV
     - slack >= 0
     - +119.5 ps (TT +203.9, FF +251.5); shift +412.1 ps
     - run 013
   * - Hold, every mode and corner
     - slack >= 0
     - +11.7 ps at FF
     - run 013
   * - Port registers from the mean arrival
     - at most 5% of the period (41.7 ps)
     - 13.8 ps at SS
     - run 013
   * - Static IR drop per rail, 4 and 0.3 mW macros
     - at most 3%
     - VDD 1.90% (13.3 mV), VSS 2.32% (16.2 mV), VDD_SNS 0.07%
     - run 013
   * - Own checks at this grade
     - as at 1.4 GHz
     - all PASS: scan (16 chains, 11,250 flops), four-state reset, SLVT
       20.7%, utilization 52.47%, sensor timing and drop, clock trees,
       supply outline, power sources
     - ``make checks``, run 013
   * - Coverage, mutants
     - 90% of lines and branches; 85% and 70%
     - 99.22% and 97.39%; 96.7% and 100%
     - run 013
   * - Power, workload at TT
     - none
     - 139.6 mW (macros 125.3 mW)
     - run 013

Hand-off
~~~~~~~~

``make handoff`` on the release 1.2 layout built 29 views in
``build/handoff/``, read 17 back, all PASS, and held the abstract inside the
outline (275 pin shapes, 8 obstructions). Each grade has an SDC per mode and
Liberty per mode at SS, TT and FF, and the comparison of the 12 models with
the routed block under their grade's constraints passed: no port check where
a model is optimistic by more than 1 ps (run 013, and again from a clean
checkout in run 014).

Closed and open
~~~~~~~~~~~~~~~

Closed in 1.2: the 1.4 GHz grade and the 1.2 GHz grade signed off on one GDS,
the supply shapes inside the outline (release 1.1's open item), release 1.1's
patches folded into the sources with the unit bench in the test command, the
rebuild of releases 1.1 and 1.0.1 from their commits, and the statement of
when the lanes of one range read their first entries (the HORNET-LPM
interface, Concurrent requests). The integration notes and the
specification's clock tree figures describe release 1.2's layout (runs 013
and 014).

Open, each with its cause:

- The clock tree check's bounds, routed and at the clock tree stage, were
  restated for this layout, so they catch a later change of the tree but did
  not judge this one. Against release 1.1's bounds the routed check failed on
  ``clk_ring``, whose insertion delay is 213.3 ps at SS against a lower bound
  of 230 ps (run 013), and the stage's check on ``clk_core`` (355.6 ps under
  360 ps at SS, run 014). The trees are shorter than release 1.1's.
- With a ``BUFx2`` in place of the constraints' ``BUFx4`` at the inputs, the
  func models at SS are 5.0 ps optimistic at the setup of ``rst_core_n``
  (``make handoff-drivers``, run 014). The integration notes state it, and the
  chip must add that margin itself.
- The port cases bench (``make port-cases``) cannot check the same-cycle rules
  at the ports, because the specification leaves the order free there: a copy
  of the RTL that lets lane entries win over the classification in one cycle
  still passes. The slot rule when a classification and a flip meet cannot be
  reached from the ports, and the ring-side done outcome of design review E4
  is reached only through synchronizer timing, which RTL simulation does not
  model.
- The RAM and sensor views are typical only, so their timing, power and IR
  figures are estimates. VSS has 0.30 points of IR margin at 1.4 GHz.
- The sign-off command's drc runs on a sample of the die's windows (249 of
  1,242).
- Mutant 10 survives, as in release 1.0.
- The router takes no slew on nets under case analysis (Tools, Slews under
  case analysis), so the ECO stage repairs the scan enable's tree with
  ``scan_en`` free.
- Every other item open in releases 1.1 and 1.0.1 below stays open, except the
  supply shapes past the outline.

Release 1.1
-----------

Release 1.1 changes ``DBE_INDEX`` to keep the first uncorrectable entry met
since the core reset or the last write to it. Release 1.0 kept the last, so in
a burst of errors from a failing bank the first entry, usually the cause, was
lost. ``DBE_COUNT`` still counts every word, and the sequencer's choice among
entries of one cycle is unchanged (the HORNET-LPM interface, Core registers
and Concurrent requests). The M9 supply straps and their pins now end at the
outline, where in 1.0.1 they ended 0.009 um past the north and south edges.

Both changes are an ECO on release 1.0.1's routed database, built from commit
aa820da (run 011). The commits after it change documents and add the target
``eco-gatesim-released``. The frozen sources and scripts are unchanged, and
``make signoff`` from a clean checkout still rebuilt release 1.0.1, with its
final DEF SHA-256 (68bbf7f6...) and SIGNOFF PASS. The RTL, model and bench
changes are patches in ``eco/`` that make applies to a copy in
``build/eco/src``. ``make eco`` synthesizes the patched RTL, compares the
released netlist with it register by register (only the ``DBE_INDEX`` clock
gate's enable differs), and runs ``eco/eco1.tcl`` on the released final
database: an INVx2 and a NAND2x1 in the site of a decap beside the enable's
NAND2, one input of that NAND2 moved, four nets routed again, the straps
trimmed, and no other cell or wire moved. ``make signoff-eco`` signs the ECO
off in ``signoff/hornet_lpm_eco1.toml``, which includes the same locked
limits, freezes ports, placement, pins, pin order, outline and clock tree
against the released final DEF, and holds the goals of the patch plan. From
the same checkout it gave:

.. code-block:: text

   SIGNOFF PASS hornet_lpm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 22 24 40 14

   * - Target
     - Specification or goal
     - Measured
     - Run
   * - ECO cells
     - at most what the patch needs: 2 added, 0 removed, resized or moved
     - 2 added (INVx2, NAND2x1 in a DECAPx4's sites), 0 removed, resized or
       moved
     - run 011
   * - Nets rerouted
     - 4 signal nets and the trimmed VDD and VSS
     - 6 (only the nets on changed pins, and VDD, VSS)
     - run 011
   * - Frozen against release 1.0.1
     - ports, placement, pins, pin order, outline, clock tree unchanged
     - 0 changes each
     - run 011
   * - Die area
     - 121,700 to 121,725 um2
     - 121,712.7 um2 (268.326 x 453.6 um, ratio 1.69)
     - run 011
   * - Lookup latency
     - at most 9 cycles
     - 9 cycles
     - bench run ``workload``, run 011
   * - Update interval x writer lanes
     - at most 1,024
     - 220.8 (13.8 x 16, mixed /17 to /24)
     - bench runs ``workload``, ``single_flow``, run 011
   * - Setup, every mode and corner, 5% OCV
     - slack >= 0
     - func +49.5 ps at SS (+239.7 at FF, 0.8 ps below 1.0.1); shift
       +363.7 ps at SS
     - run 011
   * - Hold, every mode and corner
     - slack >= 0
     - +12.4 ps at FF, func and shift
     - run 011
   * - Patched clock gate enable
     - slack >= 0
     - setup +233.9 ps at SS, hold +85.8 ps at FF
     - ``make eco``, run 011
   * - Port registers from the mean arrival
     - at most 5% of the period (41.7 ps)
     - 18.5 ps at SS
     - run 011
   * - Static IR drop per rail, at the plan's bumps
     - at most 3%
     - VDD 1.90% (13.3 mV), VSS 2.32% (16.2 mV), VDD_SNS 0.07%
     - run 011
   * - VDD_SNS drop at the sensor
     - at most 1%
     - 0.160% (1.007 mV at 0.63 V)
     - ``make checks-eco``, run 011
   * - Sensor pin timing, both modes, SS, TT and FF
     - setup 300 ps, hold 100 ps, clock to output 1.5 ns
     - worst input hold slack 27.8 ps (FF), worst setup slack 3,241 ps (SS)
     - ``make checks-eco``, run 011
   * - Clock trees
     - within the bounds of the clock tree check
     - both clocks within their bounds at SS, TT and FF, unchanged from
       release 1.0.1
     - ``make checks-eco``, run 011
   * - Scan
     - every flop, 16 chains
     - 16 chains, 11,250 flops shifted through on the ECO netlist
     - ``make checks-eco``, run 011
   * - Control outputs after reset
     - never unknown
     - none unknown, patched RTL and netlist
     - ``make checks-eco``, run 011
   * - Utilization
     - 52%, held to 1 point
     - 52.27% final
     - run 011
   * - Routing and DRC
     - no marker, no violation
     - 0 markers, 0 violations, GDS equal to the database
     - run 011
   * - Supply shapes on M8 and M9, abstract pins
     - inside the outline
     - 73 M9 wires and 73 pin shapes trimmed; abstract check PASS (275 pin
       shapes)
     - ``make eco``, ``make handoff-eco``, run 011
   * - Masks changed
     - the new cells' layers, M1 to M4, V1 to V3 and M9 only
     - as expected: 18 of 47 GDS layers differ
     - ``make eco-gds-layers``, run 011
   * - Patched bench
     - passes on 1.1, fails on 1.0
     - passes on the patched RTL and both 1.1 netlists; fails in run ``ecc``
       on 1.0's RTL and both netlists; unit bench 1,841 checks pass, 10 fail
       on 1.0
     - run 011
   * - Coverage
     - 90% of lines and branches
     - 99.22% of lines, 97.39% of branches
     - run 011
   * - Mutants
     - 85% overall, 70% in control
     - 96.7% (29 of 30, one proved equivalent), 100% in control
     - run 011
   * - Power, workload at TT
     - none
     - 139.1 mW
     - run 011
   * - Hand-off
     - every view built and read back, models within 1 ps
     - 21 views, 11 read-backs PASS, most optimistic +0.00 ps
     - ``make handoff-eco``, run 011

Closed and open
~~~~~~~~~~~~~~~

Closed in 1.1: the first-entry rule of ``DBE_INDEX`` with its same-cycle
outcomes in the interface specification, design review findings E1 to E6 (the
HORNET-LPM design review, ECO 1: the first uncorrectable entry in
DBE_INDEX), the straps and supply pins inside the outline, and the abstract's
read-back against the outline.

Open, each with its cause:

- Ground shapes below M8 still end past the north and south edges: the M1 and
  M2 rails by 0.009 um (the cells' own rails too), M3 fill at the rails' vias
  by 0.017 um and 40 M5 strap ends by 0.023 um. The change covered M8 and M9,
  and shortening the M5 straps would take the enclosure of their end vias.
- The comparison that found the changed logic is random simulation on 4,096
  vectors. The equivalence checker gave no answer on the released netlist
  against the patched RTL within 900 s; the proofs are on the ECO netlist.
- The model and bench assume that the lanes of one range read their first
  entries in the same cycle, which the interface does not state. The
  sequencer's own read taken over a lane entry, and the higher slot when a
  classification and a flip meet, are not tested at the ports. The exact loss
  in a clearing write's cycle is tested by the unit bench only, and the ring
  side's outcome of an access taken at A1 or A2 of a core reset (design review
  E4) is not swept.
- The drop reads 0.05 points lower on VDD and 0.03 on VSS after the trim, and
  the cause was not traced.
- Mutant 10 survives as in release 1.0, and coverage misses line 107 of
  ``lpm_ring_core_registers.sv``, which only the unit bench reaches.
- Every item still open in release 1.0.1 below stays open, except the straps
  past the outline.

Release 1.0.1
-------------

Release 1.0.1 is the design, constraints and layout of release 1.0 with
hand-off views that the chip can use as they are. The flow of commit 7e67025
was run from a clean checkout with an empty build folder (run 010): ``make
signoff SIGNOFF_CORES=6`` rebuilt the layout, whose final DEF has the SHA-256
of release 1.0 (68bbf7f6...), ran the whole sign-off run and every own check,
and ``make handoff`` built and read back every view. The sign-off run gave:

.. code-block:: text

   SIGNOFF PASS hornet_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What changed in the views, and why:

- The abstract LEF carries the block's mesh: every M9 strap of ``VDD``,
  ``VSS`` and ``VDD_SNS`` is a supply pin, and M8 is obstructed over the
  outline with M1 to M7, so a chip router or DRC run on the abstract sees the
  straps. Its read-back fails when an M8 or M9 shape of the final DEF is
  neither on a pin of its net nor obstructed.
- Liberty models exist for the shift mode as well as the functional one, at
  each corner, named ``hornet_lpm_<mode>_<corner>.lib``. The shift models
  carry ``scan_en``'s checks against both clocks.
- Each model is timed against the routed block with its SPEF under the same
  constraints. The models as written were optimistic at the reset pins and
  ``scan_en`` (up to 241.6 ps, bounds that ignore clock latency) and by up to
  3.9 ps on hold at long pin wires (the driving cell on a lumped load). Those
  differences are added to the models as margins, and the comparison fails on
  any model optimistic by more than 1 ps.
- The specification gives what the clock trees deliver by sink class, and the
  clock tree check bounds skew and insertion delay per clock and corner. The
  final utilization is bounded like the placed one.

Every figure in the table was measured again in run 010 and equals that of
run 009, so the Run column names the run that first gave it.

.. list-table::
   :header-rows: 1
   :widths: 22 24 40 14

   * - Target
     - Specification
     - Measured
     - Run
   * - Die area
     - 121,700 to 121,725 um2
     - 121,712.7 um2 (268.326 x 453.6 um, ratio 1.69)
     - run 009
   * - Lookup latency
     - at most 9 cycles
     - 9 cycles
     - bench run ``workload``, run 009
   * - Update interval x writer lanes
     - at most 1,024
     - 220.8 (13.8 x 16, mixed /17 to /24)
     - bench runs ``workload``, ``single_flow``, run 009
   * - Writer lanes
     - 8 to 16, nearest 50,000 cells
     - 16 (46,140 cells after synthesis)
     - run 009
   * - Setup at SS, 833 ps, 5% OCV
     - slack >= 0
     - +49.5 ps, extracted
     - run 009
   * - Hold at FF
     - slack >= 0
     - +12.4 ps, extracted
     - run 009
   * - Port registers from the mean arrival
     - at most 5% of the period (41.7 ps)
     - 18.5 ps at SS
     - run 009
   * - Static IR drop per rail, at the plan's bumps
     - at most 3%
     - VDD 1.95% (13.7 mV), VSS 2.35% (16.4 mV), VDD_SNS 0.07%
     - run 009
   * - VDD_SNS drop at the sensor
     - at most 1%
     - 0.160% (1.007 mV at 0.63 V), fed at (107.332, 157.22) um on M9
     - ``make check-sensor-drop``, run 009
   * - Sensor pin timing, both modes, SS, TT and FF
     - setup 300 ps, hold 100 ps, clock to output 1.5 ns
     - worst input hold slack 27.8 ps (FF), worst setup slack 3,241 ps (SS),
       clock to output 1,650 ps
     - ``make check-sensor-timing``, run 009
   * - Clock trees
     - one ``clk_core`` tree over flops and the 18 RAM clock pins, built to a
       30 ps skew bound; insertion and skew within the specification's bounds
     - clk_core 11,124 sinks, 290.5 to 365.2 ps at SS (reported skew 74.6 ps,
       sinks within 23.1 ps without derates), 180.9 to 228.1 ps at FF
       (47.2 ps); clk_ring 145 sinks, 256.4 to 303.5 ps at SS
     - ``make check-clock-tree``, ``make clock-spread``, run 010
   * - Scan
     - every flop, 16 chains in one domain each
     - 16 chains, 11,250 flops shifted through (740 or 741 a core chain, 144
       on clk_ring)
     - ``make check-scan``, run 009
   * - Control outputs after reset
     - never unknown
     - none unknown, RTL and netlist
     - ``make check-xstate check-xstate-netlist``, run 009
   * - SLVT share
     - at most 28%
     - 0%
     - ``make check-threshold``, run 009
   * - Utilization (cells with taps and macros over the core)
     - 52%, held to 1 point placed and final
     - 51.8% placed, 52.27% final
     - ``make check-floorplan``, ``make check-utilization``, run 009
   * - Routing
     - M1 to M7 signals, no marker
     - 0 markers, 0 violations
     - run 009
   * - Coverage
     - 90% of lines and branches
     - 99.22% of lines, 97.39% of branches (12 bench runs)
     - run 009
   * - Mutants
     - 85% overall, 70% in control
     - 96.7% (29 of 30, one proved equivalent), 100% in control (20 of 20)
     - run 009
   * - Power, workload at TT
     - none
     - 139.1 mW
     - run 009

The RAM and sensor timing views are typical only, so every figure on a RAM or
sensor path, and the power and IR figures that rest on their models, are
estimates.

Closed and open
~~~~~~~~~~~~~~~

Closed in 1.0.1: the abstract's M8 and M9 mesh, the shift-mode models, the
comparison of every model with the routed block and the margins it found, the
clock trees' figures in the specification and their bounds in the check, and
the bound on the final utilization. Closed in 1.0: the layout at the fixed
outline (run 007), setup and hold through the ECO's setup repair, the V6 cut
spacing of run 008, design review findings V1 to V4, the mutants and counter
cases of runs 008 and 009, the hand-off views, the pin list and the
integration notes.

Open, each with its cause:

- The RAM and sensor views are typical only, so their timing, power and IR
  figures are estimates.
- Mutant 10 (the clock of slot 7's word gate inverted) cannot be caught at the
  ports, because nothing reads the copy within the half cycle that it loads
  early (run 008).
- Coverage misses, among others, a copy dropped by a write that carries an
  injected error (``lpm_bank_port.sv``, line 252), two branches of the ring
  node and one of the ring registers.
- The sign-off command's drc runs on a sample of the die's windows (249 of
  1,242), so the windows it did not draw are unchecked.
- The model margins hold for the constraints' ``BUFx4`` driver. Timed with a
  ``BUFx2`` in its place, the func model at SS is 6.2 ps optimistic at the
  setup of ``rst_ring_n`` and 0.6 ps at the hold of ``upd_cmd_data``; with a
  ``BUFx16f`` it is at most 0.2 ps optimistic (run 010). A margin covers every
  check of its kind at the pin, so ``scan_en`` is 184 ps pessimistic against
  ``clk_core`` at SS. The models leave out path exceptions with ``-through``
  or ``-to``. One SPEF serves all three corners, since the kit has one set of
  extraction rules.
- The M9 straps and their pins end 0.009 um outside the outline at the north
  and south edges, as the power grid step draws them. On the chip's placement
  grid a block origin meets a given 40 um bump array exactly at most once
  every 1,080 um, so instances placed closer need bump sites of their own or a
  drop analysis of their own.
- The reported clock skew (74.6 ps for ``clk_core`` at SS) counts derates and
  capacitance ranges; the clock tree check's bounds hold the tree to its
  measured figures with 10% and are not timing limits.
- The lane job codes are defined twice (design review V4). The router warns
  (PDN-0257) that the rails beside the banks' upper and lower edges have one
  via up over two strap pitches; IR passes with them.

Release 1.0
-----------

Release 1.0 is the design and flow of commit b7c4bc5. On a clean checkout
with an empty build folder (run 009), ``make signoff SIGNOFF_CORES=6`` built
the netlist and the layout, ran the whole sign-off run with ``--record``
(SIGNOFF PASS, 28 checks passed) and then the project's own checks, all of
which passed, and ``make handoff`` built every hand-off view and read each
back.

RTL freeze
----------

The RTL was frozen at commit 04a0e0c, and from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. One
change followed: design review finding V1 removed the flip's recheck and redo,
which could not be reached from the ports (commit a600202). Coverage runs in
CI from the freeze on.

At the freeze the placed design held 8,800.4 um2 of standard cells with their
taps and 54,483.1 um2 of macros (16 ``fakeram7_2048x39``, two
``fakeram7_64x21`` and the sensor), 63,283.5 um2 in all. 52% utilization
asked for a core of 121,699 um2, laid out in whole rows (0.27 um) and sites
(0.054 um) as 268.326 um by 453.6 um (1,680 rows of 4,969 sites, ratio 1.69).
The specification's limits hold the die to that outline, and the layout uses
it, with the core and the die as one. After finding V1 the placed design holds
8,550 um2 of cells with taps (51.8% placed).

Rebuilding releases
-------------------

Releases 1.4, 1.3, 1.2, 1.1 and 1.0.1 are rebuilt from their own commits.
Each ``make release-N`` checks the commit out with ``git worktree add
--detach`` in ``build/releases/N``, gives the worktree an
ordinary ``build/`` folder, and runs the commit's own make goal there, with
that commit's default thread counts, an environment that holds only the
installed tools' paths and an empty HOME, because the layout repeats exactly
only at those thread counts. The target then compares each final DEF's SHA-256
with the released one and fails on a difference. The commands named in the
release sections above are those of the releases' own commits.

.. list-table::
   :header-rows: 1
   :widths: 16 9 14 22 17 22

   * - Target
     - Commit
     - Goal in the worktree
     - DEF compared
     - Released SHA-256
     - Result
   * - ``make release-1.4``
     - fd14a82
     - ``make final``, then ``make final LAYOUT=wide``
     - ``build/flow/6_final.def``, and ``build/flow-wide/6_final.def``
     - 744b1464..., and 7ff96cd9...
     - PASS on both, 1,053 and 1,834 s, run 021
   * - ``make release-1.3``
     - 7772e79
     - ``make final``, then ``make final LAYOUT=wide``
     - ``build/flow/6_final.def``, and ``build/flow-wide/6_final.def``
     - cabc99d6..., and ba9c908e...
     - PASS on both, 326 and 475 s, run 019
   * - ``make release-1.2``
     - 820103f
     - ``make final``
     - ``build/flow/6_final.def``
     - cabc99d6...
     - PASS, 224 s, ``make release-1.2`` at commit f37a396
   * - ``make release-1.1``
     - eebadc8
     - ``make eco``
     - ``build/eco/flow/6_final.def``, and ``build/flow/6_final.def``
     - e7b320e7..., and 68bbf7f6...
     - PASS on both, 412 s, run 013
   * - ``make release-1.0.1``
     - 7e67025
     - ``make final``
     - ``build/flow/6_final.def``
     - 68bbf7f6...
     - PASS, 314 s, run 014
