# HORNET-LPM

HORNET-LPM is one IPv4 longest-prefix-match slice of a 12.8 Tb/s data-center switch. It answers one lookup in every
core cycle with a fixed latency of 9 cycles, and applies route inserts and deletes from the table manager without
stopping lookups. Routes of length 0 to 24 live in a 16/8 expanded table of 16,384 first-level entries and 64
second-level blocks of 256 entries, held in 16 `fakeram7_2048x39` banks with SEC-DED. Two `fakeram7_64x21` macros
hold the free-block list and the block owners, and the analog team's thermal and droop sensor `hornet_sensor` sits
inside the block on its own supply `VDD_SNS`. The block is one flat level, `hornet_lpm`, in ASAP7, with `clk_core`
at 1.2 GHz and the register ring on `clk_ring` at 200 MHz.

<img src="runs/layout_routed.png" width="240" alt="routed layout, M3 to M7: two rows of eight banks, the lookup band between them, the tables in the north strip and the sensor in the second channel of the lower row">

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the review of the plan and
of the first full pass in `doc/design_review.rst`, and the notes for the chip team in `doc/integration.rst`.

## Release 1.0

Release 1.0 is the design and flow of commit b7c4bc5, with the records and documents that follow it. Its figures come from run 009 (runs/009-release.rst): on a clean checkout of
commit b7c4bc5 with an empty build folder, `make signoff SIGNOFF_CORES=6` built the netlist and the layout, ran the
whole sign-off run with `--record` and then the project's own checks, all of which passed, and `make handoff` built
every hand-off view and read each back. The work tree's flow gave a final DEF of the same SHA-256. The sign-off run
gave:

    SIGNOFF PASS hornet_lpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

| Target | Specification | Measured | Run |
|---|---|---|---|
| Die area | 121,700 to 121,725 um2 | 121,712.7 um2 (268.326 x 453.6 um, ratio 1.69) | run 009 |
| Lookup latency | at most 9 cycles | 9 cycles | bench run `workload`, run 009 |
| Update interval x writer lanes | at most 1,024 | 220.8 (13.8 x 16, mixed /17 to /24) | bench runs `workload`, `single_flow`, run 009 |
| Writer lanes | 8 to 16, nearest 50,000 cells | 16 (46,140 cells after synthesis) | run 009 |
| Setup at SS, 833 ps, 5% OCV | slack >= 0 | +49.5 ps, extracted | run 009 |
| Hold at FF | slack >= 0 | +12.4 ps, extracted | run 009 |
| Port registers from the mean arrival | at most 5% of the period (41.7 ps) | 18.5 ps at SS | run 009 |
| Static IR drop per rail, at the plan's bumps | at most 3% | VDD 1.95% (13.7 mV), VSS 2.35% (16.4 mV), VDD_SNS 0.07% | run 009 |
| VDD_SNS drop at the sensor | at most 1% | 0.160% (1.007 mV at 0.63 V), fed at (107.332, 157.22) um on M9 | `make check-sensor-drop`, run 009 |
| Sensor pin timing, both modes, SS, TT and FF | setup 300 ps, hold 100 ps, clock to output 1.5 ns | worst input hold slack 27.8 ps (FF), worst setup slack 3,241 ps (SS), clock to output 1,650 ps | `make check-sensor-timing`, run 009 |
| Clock trees | one `clk_core` tree over flops and the 18 RAM clock pins | clk_core 11,124 sinks, 290.5 to 365.2 ps at SS (skew 74.6 ps), 180.9 to 228.1 ps at FF (47.2 ps); clk_ring 145 sinks, 256.4 to 303.5 ps at SS | `make check-clock-tree`, run 009 |
| Scan | every flop, 16 chains in one domain each | 16 chains, 11,250 flops shifted through (740 or 741 a core chain, 144 on clk_ring) | `make check-scan`, run 009 |
| Control outputs after reset | never unknown | none unknown, RTL and netlist | `make check-xstate check-xstate-netlist`, run 009 |
| SLVT share | at most 28% | 0% | `make check-threshold`, run 009 |
| Utilization (cells with taps and macros over the core) | 52% | 51.8% placed, 52.27% final | `make check-floorplan`, `make check-utilization`, run 009 |
| Routing | M1 to M7 signals, no marker | 0 markers, 0 violations | run 009 |
| Coverage | 90% of lines and branches | 99.22% of lines, 97.39% of branches (12 bench runs) | run 009 |
| Mutants | 85% overall, 70% in control | 96.7% (29 of 30, one proved equivalent), 100% in control (20 of 20) | run 009 |
| Power, workload at TT | none | 139.1 mW | run 009 |

The RAM and sensor timing views are typical only, so every figure on a RAM or sensor path, and the power and IR
figures that rest on their models, are estimates.

### Closed and open

Closed: the layout at the fixed outline with the north strip sized to its macros and the band given the height
(runs/007-outline.rst); setup and hold above the first full pass through the ECO's setup repair; the V6 cut
spacing that failed drc in run 008, through a run-time copy of the technology LEF; design review findings V1 to
V4 (doc/design_review.rst); counter saturation and three surviving mutants by new bench cases, three more by the
removal of the unreachable redo, and mutant 30 of run 008 by a case in `ecc`; the hand-off views, the pin list and
the integration notes.

Open, each with its cause:

- The RAM and sensor views are typical only, so their timing, power and IR figures are estimates.
- Mutant 10 (the clock of slot 7's word gate inverted) cannot be caught at the ports, because nothing reads the
  copy within the half cycle that it loads early (runs/008-release.rst).
- Coverage misses, among others, a copy dropped by a write that carries an injected error
  (`lpm_bank_port.sv`, line 252), two branches of the ring node and one of the ring registers.
- The sign-off command's drc runs on a sample of the die's windows (249 of 1,242 in run 008), so the windows it
  did not draw are unchecked.
- The Liberty models cover the functional mode, are written without a driving cell, and leave out path
  exceptions with `-through` or `-to`, so they may be tight. The LEF abstract has no obstruction on M8 and M9,
  which the block's own mesh fills, so the chip must keep its wiring off them over the block. One SPEF serves all
  three corners, since the kit has one set of extraction rules.
- The clock tree check reports skew and insertion delay but bounds neither, and the final utilization is reported,
  not bounded.
- The lane job codes are defined twice (design review V4). The router warns (PDN-0257) that the rails beside the
  banks' upper and lower edges have one via up over two strap pitches; IR passes with them.

### Hand-off

`make handoff` writes the views of the final layout into `build/handoff/` and reads each back: the GDS (with the
RAMs and the sensor as black boxes, since the platform has no layout for them), an abstract LEF with the supply pins
at the bumps, Liberty models at SS, TT and FF, the netlists with and without supply pins, a SPEF per corner, the SDC
of each mode, and the sensor's LEF, Liberty and CDL views. The pin list for the neighbours is `doc/pins.csv`
(`make pin-list`), and the floorplan check holds it and the placed pins to the specification's pin table. The notes
for the chip team are `doc/integration.rst`.

## RTL freeze

The RTL was frozen at commit 04a0e0c, and from then on an RTL change needs a reason from a report, a review or a
failing test, named in its commit. One change followed: design review finding V1 removed the flip's recheck and
redo, which could not be reached from the ports (commit a600202). Coverage runs in CI from the freeze on.

At the freeze the placed design held 8,800.4 um2 of standard cells with their taps and 54,483.1 um2 of macros
(16 `fakeram7_2048x39`, two `fakeram7_64x21` and the sensor), 63,283.5 um2 in all. 52% utilization asked for a
core of 121,699 um2, laid out in whole rows (0.27 um) and sites (0.054 um) as 268.326 um by 453.6 um (1,680 rows of
4,969 sites, ratio 1.69). The specification's limits hold the die to that outline, and the layout uses it, with the
core and the die as one. After finding V1 the placed design holds 8,550 um2 of cells with taps (51.8% placed).

## Use

The project needs the installed tools named in `tools/README.rst`, where the synthesis, layout, simulation and
equivalence tools and the step that each runs are listed, and the sign-off command `signoff`, which is required.

| Command | What it does |
|---|---|
| `make bench BENCH_CHECKS=lock,design,bench,coverage,mutants` | the test command: `signoff run signoff/hornet_lpm.toml --only lock,design,bench,coverage,mutants` |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan, placement |
| `make final gds` | clock tree, routing, ECO, final database and GDS |
| `make power-sources` | the bump feed points for the IR analysis, from the final DEF |
| `make picture-final` | the routed layout picture |
| `make check-floorplan`, `make checks` | the project's own checks |
| `make early`, `make equivalence` | early sign-off and equivalence of the placed design |
| `make model` | the two protocol models of the update path (outside CI) |
| `make signoff` | everything to GDS, then the whole sign-off run (with `--record`) and the project's checks |
| `make handoff` | the hand-off views of the final layout, each read back |
| `make pin-list` | `doc/pins.csv` from the final DEF |

CI runs `.ci/run`: the test command with coverage and mutants, synthesis and placement, the floorplan check, the sensor view check, the early
sign-off on the placed DEF and the equivalence of the placed netlist with the RTL.
