# HORNET-LPM

HORNET-LPM is one IPv4 longest-prefix-match slice of a 12.8 Tb/s data-center switch. It answers one lookup in every
core cycle with a fixed latency of 9 cycles, and applies route inserts and deletes from the table manager without
stopping lookups. Routes of length 0 to 24 live in a 16/8 expanded table of 16,384 first-level entries and 64
second-level blocks of 256 entries, held in 16 `fakeram7_2048x39` banks with SEC-DED. Two `fakeram7_64x21` macros
hold the free-block list and the block owners, and the analog team's thermal and droop sensor `hornet_sensor` sits
inside the block on its own supply `VDD_SNS`. The block is one flat level, `hornet_lpm`, in ASAP7, with `clk_core`
at 1.2 GHz and the register ring on `clk_ring` at 200 MHz.

<img src="runs/layout_routed.png" width="240" alt="routed layout, M3 to M7: two rows of eight banks, the lookup band between them, the tables in the north strip and the sensor in the second channel of the lower row">

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, and the review of the plan
in `doc/design_review.rst`.

## Targets and results

Figures marked run 005 come from the whole sign-off run on the layout of commit 34d7585 (runs/005-grid.rst), and
the own checks' figures from `make -k checks` on that layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup latency | at most 9 cycles | 9 cycles | bench run `workload`, run 005 |
| Update interval x writer lanes | at most 1,024 | 220.8 (13.8 x 16, mixed /17 to /24); 30.7 x 16 for /17 on one flow | bench runs `workload`, `single_flow`, run 005 |
| Writer lanes | 8 to 16, nearest 50,000 cells | 16 (47,344 cells; 35,679 at 8) | runs/001-synth.rst |
| Cells | about 50,000, at most 100,000 | 47,659 (47,506 without buffers and ties) after synthesis | run 005 |
| Setup at SS, 833 ps, 5% OCV | slack >= 0 | +35.3 ps, extracted | run 005 |
| Hold at FF | slack >= 0 | +9.2 ps, extracted | run 005 |
| Port registers from the mean arrival | at most 5% of the period (41.7 ps) | 13.2 ps at SS | run 005 |
| Static IR drop per rail, at the plan's bumps | at most 3% | VDD 1.82% (12.7 mV), VSS 2.27% (15.9 mV), VDD_SNS 0.07% | run 005 |
| VDD_SNS drop at the sensor | at most 1% | 0.160% (1.0 mV) | `make check-sensor-drop`, layout of run 005 |
| Sensor pin timing, both modes | setup 300 ps, hold 100 ps, clock to output 1.5 ns | worst setup slack 3,246 ps, worst hold slack 19.6 ps (FF) | `make check-sensor-timing`, layout of run 005 |
| Clock trees | one `clk_core` tree over flops and the 18 RAM clock pins | clk_core 11,269 sinks, 269 to 338 ps at SS (skew 69 ps), 162 to 213 ps at FF; clk_ring 145 sinks, 238 to 279 ps at SS | `make check-clock-tree`, layout of run 005 |
| Scan | every flop, 16 chains in one domain each | 16 chains, 11,395 flops shifted through | `make check-scan`, layout of run 005 |
| Control outputs after reset | never unknown | none unknown, RTL and netlist | `make check-xstate check-xstate-netlist` |
| SLVT share | at most 28% | 0% | `make check-threshold`, layout of run 005 |
| Utilization (cells with taps and macros over the core) | 52% | 52.92% placed, 53.41% final | `make check-utilization-placed check-utilization` |
| Routing | M1 to M7 signals, no marker | 0 markers, no overflow | run 005 |
| Coverage | 90% of lines and branches | 98.46% of lines, 96.77% of branches (12 bench runs) | run 005 |
| Mutants | 85% overall, 70% in control | 86.7% (26 of 30), 85% in control (17 of 20) | run 005 |
| Power, workload at TT | none | 139.1 mW, 125.3 mW of it in the RAM models | run 005 |

The RAM and sensor timing views are typical only, so every figure on a RAM or sensor path, and the power and IR
figures that rest on their models, are estimates.

## Status

The whole sign-off run on the layout of commit 34d7585 gave `SIGNOFF PASS`: 28 checks passed in both modes at
the three corners, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge
(runs/005-grid.rst). The project's own checks (scan shift, four-state reset, SLVT share, utilization, sensor pin
timing, VDD_SNS drop and the clock trees) passed on that layout, and each has been seen to fail on a planted fault
(runs/006-own-checks.rst). `signoff/pending` lists nothing. Only `SIGNOFF PASS` of the installed `signoff` command
counts as sign-off.

The outline recorded below at the RTL freeze is not yet the one laid out, and the RAM and sensor models are typical
only, so their timing, power and IR figures are estimates.

The design is flat, so no timing across a hierarchy is needed beyond what the sign-off run's flat timing covers.

## RTL freeze

The RTL is frozen at commit 04a0e0c. From here on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Coverage runs in CI from the freeze on.

At the freeze the placed design of run 005 holds 8,800.4 um2 of standard cells with their taps (66,607 cells,
13,862 of them taps) and 54,483.1 um2 of macros (16 `fakeram7_2048x39`, two `fakeram7_64x21` and the sensor),
63,283.5 um2 in all. 52% utilization asks for a core of 121,699 um2. In whole rows (0.27 um) and sites
(0.054 um), at the height-to-width ratio of the present outline, that is 268.326 um by 453.6 um (1,680 rows of
4,969 sites, ratio 1.69, 51.99%). The layout of run 005 still uses 265.68 um by 450.09 um (ratio 1.69, 52.92%
placed), and the core and die are one.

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
| `make signoff` | everything to GDS, then the whole sign-off run and the project's checks |

CI runs `.ci/run`: the test command with coverage and mutants, synthesis and placement, the floorplan check, the sensor view check, the early
sign-off on the placed DEF and the equivalence of the placed netlist with the RTL.
