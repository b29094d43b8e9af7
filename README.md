# HORNET-LPM

HORNET-LPM is one IPv4 longest-prefix-match slice of a 12.8 Tb/s data-center switch. It answers one lookup in every
core cycle with a fixed latency of 9 cycles, and applies route inserts and deletes from the table manager without
stopping lookups. Routes of length 0 to 24 live in a 16/8 expanded table of 16,384 first-level entries and 64
second-level blocks of 256 entries, held in 16 `fakeram7_2048x39` banks with SEC-DED. Two `fakeram7_64x21` macros
hold the free-block list and the block owners, and the analog team's thermal and droop sensor `hornet_sensor` sits
inside the block on its own supply `VDD_SNS`. The block is one flat level, `hornet_lpm`, in ASAP7, with `clk_core`
at 1.2 GHz and the register ring on `clk_ring` at 200 MHz.

<img src="runs/layout.png" width="240" alt="placed layout: two rows of eight banks, the lookup band between them, the sensor in the second channel of the lower row">

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, and the review of the plan
in `doc/design_review.rst`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup latency | at most 9 cycles | 9 cycles | bench run `workload` |
| Update interval x writer lanes | at most 1,024 | 13.8 x 16 (mixed /17 to /24), 30.7 x 16 (/17 on one flow) | bench runs `workload`, `single_flow` |
| Writer lanes | 8 to 16, nearest 50,000 cells | 16 (47,344 cells; 35,679 at 8) | runs/001-synth.rst |
| Cells | about 50,000, at most 100,000 | 47,344 after synthesis | runs/001-synth.rst |
| Setup at SS, 833 ps, 5% OCV | slack >= 0 | +37.2 ps, extracted, after routing | runs/003-routed.rst |
| Hold at FF | slack >= 0 | +9.5 ps, extracted, after routing | runs/003-routed.rst |
| SLVT share | at most 28% | 0% | runs/001-synth.rst |
| Utilization | 52% | 52.9% placed (cells with taps 8,757 um2, macros 54,483 um2, core 119,580 um2) | placement of commit 47d0470 |
| Outline, height over width | 1.6 to 1.8 | 265.68 x 450.09 um, 1.69 | flow/floorplan.tcl |
| Routing | M1 to M7 signals, no marker | 0 markers, no overflow | runs/003-routed.rst |
| Coverage | 90% lines and branches | 98.0% lines, 96.3% branches | sign-off coverage check on the bench |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | sign-off mutants check |
| Sensor VDD_SNS drop | at most 1% | 0.16% on the placed grid (estimate) | `make check-sensor-drop-placed` |
| Sensor pin timing | met in every mode | hold missed by up to 52 ps at FF on the placed design with ideal clocks; not yet rerun on the routed database | `make check-sensor-timing-placed` |
| Static IR per rail | at most 3% | not yet measured | open |

The bank and sensor timing views are typical only, so every figure on a bank or sensor path is an estimate.

## Status

The design is not signed off. Only `SIGNOFF PASS` of the installed `signoff` command counts as sign-off. The layout
checks (placement, macros, grid, routing, antenna, drc, lvs, slack, clocks, electrical) passed on a routed copy made
by the same scripts; a whole sign-off run on the committed flow's GDS has not been made yet, and every check that it
has not judged stands in `signoff/pending` with its reason. The IR sources of the plan (VDD and VSS bumps on a 40 um
grid on M9, VDD_SNS over the sensor) are written by `make power-sources` but are not yet in the configuration. The
RTL is not frozen yet, so the outline is not fixed.

## Use

The project needs the installed tools named in `tools/README.rst`, where the synthesis, layout, simulation and
equivalence tools and the step that each runs are listed, and the sign-off command `signoff`, which is required.

| Command | What it does |
|---|---|
| `make bench BENCH_CHECKS=lock,design,bench,mutants` | the test command: `signoff run signoff/hornet_lpm.toml --only lock,design,bench,mutants` |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan, placement |
| `make final gds` | clock tree, routing, ECO, final database and GDS |
| `make check-floorplan`, `make checks` | the project's own checks |
| `make early`, `make equivalence` | early sign-off and equivalence of the placed design |
| `make model` | the two protocol models of the update path (outside CI) |
| `make signoff` | everything to GDS, then the whole sign-off run and the project's checks |

CI runs `.ci/run`: the test command, synthesis and placement, the floorplan check, the sensor view check, the early
sign-off on the placed DEF and the equivalence of the placed netlist with the RTL.
