# HORNET-LPM

HORNET-LPM is one IPv4 longest-prefix-match slice of a 12.8 Tb/s data-center switch. It answers one lookup in every
core cycle with a fixed latency of 9 cycles, and applies route inserts and deletes from the table manager without
stopping lookups. Routes of length 0 to 24 live in a 16/8 expanded table of 16,384 first-level entries and 64
second-level blocks of 256 entries, held in 16 `fakeram7_2048x39` banks with SEC-DED. Two `fakeram7_64x21` macros
hold the free-block list and the block owners, and the analog team's thermal and droop sensor `hornet_sensor` sits
inside the block on its own supply `VDD_SNS`. The block is one flat level, `hornet_lpm`, in ASAP7, with `clk_core`
at 1.4 GHz and at 1.2 GHz as a second speed grade, and the register ring on `clk_ring` at 200 MHz.

Release 1.5 adds spare cells to both layouts of release 1.4, so that a later function fix can be made in the metal
layers alone. Clusters of 13 spares (a scan flop, inverters, buffers, NAND2, NOR2, AO21, AO22, OA21 and two XOR2)
with their tie cells lie over every free part of the core, at most 30 um from any logic cell, and are kept out of
every later step of the flow. The ports, the pins and both outlines are those of release 1.4. The RTL differs from
release 1.4 in the ring node alone, whose register handshake now holds core register access off across core and
ring resets: the core never makes an access after its reset that the ring side reports as failed, and never takes a
request that the ring domain raised before its own reset acted (specification, Ring node). The tall layout (268.326 x 453.6 um, height over width 1.69) has two rows of eight banks with the lookup band
between them. The wide layout (453.978 x 268.11 um, height over width 0.591, the same die area) is the derivative
for a slot where four slices stand side by side: one row of 16 banks on the south edge, the band above it, lookups
and updates on the north edge and the ring passing from west to east.

<img src="runs/layout_1p5_spares_wide.png" width="420" alt="final wide layout of release 1.5 with each of the 140 spare clusters marked by a red square: one row of sixteen banks along the south edge, the band above it">

The specification is in `doc/spec.rst` (the spare cells in its section Spare cells, the memory clock gates, the
threshold recovery and the clock balance in Power, the wide floorplan in Wide derivative), the ports and registers
in `doc/interface.rst`, the reviews in `doc/design_review.rst`, and the notes for the chip team in
`doc/integration.rst`. The releases, with their figures and what each closed and left open, are recorded in
`doc/releases.rst`.

## Targets

All four columns are from run 023, the whole sign-off of both layouts at both grades from a clean checkout.

| Target | Specification | Tall 1.4 GHz | Tall 1.2 GHz | Wide 1.4 GHz | Wide 1.2 GHz |
|---|---|---|---|---|---|
| Core clock | 1.4 GHz or 1.2 GHz by grade | 714.29 ps | 833.33 ps | 714.29 ps | 833.33 ps |
| Setup slack at SS, 5% OCV | at least 0 | +28.9 ps | +102.3 ps | +31.2 ps | +90.7 ps |
| Hold slack at FF, every mode | at least 0 | +11.7 ps | +11.7 ps | +12.0 ps | +12.0 ps |
| Port registers from the mean arrival, at SS | at most 5% of the period (35.7 ps at 1.4 GHz, 41.7 ps at 1.2 GHz) | 10.0 ps | 10.0 ps | 10.9 ps | 10.9 ps |
| Power, workload at TT | at most 135 mW at 1.4 GHz, 117 mW at 1.2 GHz (goals) | 112.0 mW | 95.9 mW | 112.9 mW | 96.6 mW |
| Static IR drop on VDD | at most 3%, with 4.7 and 0.35 mW macros at 1.4 GHz, 4 and 0.3 mW at 1.2 GHz | 1.71% | 1.46% | 1.81% | 1.55% |
| Static IR drop on VSS | at most 3% | 1.62% | 1.38% | 2.20% | 1.88% |
| Drop at the sensor's `VDD_SNS` pin | at most 1% | 0.160% | 0.160% | 0.160% | 0.160% |
| SLVT share | at most 28% of logic cells, 22% aimed at | 11.1% | 11.1% | 13.1% | 13.1% |
| Utilization, spares in | 52%, held to 1 point | 52.81% | 52.81% | 52.81% | 52.81% |
| Cells at synthesis, and spare cells | spares at least 1% of the final logic cells | 47,670; 2,340 spares in 146 clusters (1,900 besides tie cells, 3.2%) | the same | 47,670; 2,244 spares in 140 clusters (1,822 besides tie cells, 3.0%) | the same |
| Farthest logic cell from a spare flop | at most 30 um | 26.6 um | the same | 26.6 um | the same |
| `clk_core` skew at SS, TT, FF (own check) | the specification's bounds: 85, 65, 60 ps (tall); 80, 65, 60 ps (wide) | 76.9, 57.0, 52.2 ps | the same | 75.1, 57.4, 51.1 ps | the same |
| Outline and die area | height over width 1.6 to 1.8 (tall) or 0.556 to 0.625 (wide), 121,700 to 121,725 um2 | 268.326 x 453.6 um, 1.69, 121,712.7 um2 | the same | 453.978 x 268.11 um, 0.591, 121,716.0 um2 | the same |
| Lookup latency | at most 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| Update interval x writer lanes | at most 1,024 | 188.8 (11.8 x 16) | 220.8 (13.8 x 16) | 188.8 (11.8 x 16) | 220.8 (13.8 x 16) |
| Mutants caught | 85% overall, 70% in control | 96.7%, 100% in control | 96.7%, 100% | 96.7%, 100% in control | 96.7%, 100% |
| Own checks | every check passes | 24 of 24 PASS | 24 of 24 PASS | 24 of 24 PASS | 24 of 24 PASS |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The RAM and sensor views are typical only, so every timing, power and IR figure that rests on them is an estimate.
The sensor drop is the project's own check at 0.63 V; the sign-off command reads 0.07% on the `VDD_SNS` rail.

## Closed and open

The ring node's register handshake holds core register access off across resets (specification, Ring node; design
review, Register handshake across resets). After a core reset `ready` stays low until the ring side has returned it
low, and the core lets a request through only 20 core cycles after its reset, once that echo is low and while the ring
domain is out of reset. The port cases bench (`make port-cases`) sweeps a shortest core
reset across the start of a write to `INJECT`, two core resets close together, access starts after a reset against
the 35 ns bound, and a power-up state of the ring domain with the core released first, and the four-state reset
check runs in three release orders. Each of these failed on the RTL before the mend (run 023). Both layouts were
built again from a clean checkout and signed off at both grades with their power goals, every own check passing,
and both hand-offs with their spare lists were built and read back in the same clone (run 023).

Release 1.5 places spare cells in both layouts by its plan (specification, Spare cells): the count, the mix and the
radius hold in both, every spare input is tied, no spare output is connected, every spare keeps its master and place
from the stage that inserted it, and every spare pin has an access point (run 023). `make release-1.4` rebuilt both
of release 1.4's final DEFs (run 021). These items stay open:

- The handshake's 20-cycle wait after a core reset is derived for the ring clock of 200 MHz and covers ring periods
  up to 6.8 ns at 1.4 GHz (integration notes, Resets). The two-reset case H3 and the 35 ns bound rest on counting
  edges with every synchronizer resolving late, which no simulation does. The bench reaches H3 with synchronizers that
  resolve on time, and the late cases rest on the count alone.
- The clock trees meet their bounds, the wide one with 4.9 ps to spare at SS (75.1 ps against 80, run 023). The
  earliest sinks are spare flops in both layouts. The clock balance stage lets hold fall to the ECO's margin of 8 ps
  (specification, Power, Clock balance).
- The radius of 30 um fits an inverter's detour to the median slack of every region. A compare or a counter bit at
  the full radius exceeds the median of the channel ends; a radius by region is not built (design review, S1 and S2).
- The wide layout's drop reads 1.81% on VDD and 2.20% on VSS at 1.4 GHz (run 023), against 1.46% and 1.78% in
  release 1.4; the rise with the spares in was not traced.
- The ECO stage may choose SLVT again for the cells that it repairs. The RAMs are not scanned, so the memory gates'
  enables are observed only through the RAMs (design review, P8).
- The bump map is the one releases 1.0 to 1.4 were signed off with. The chip must confirm this reading of its bump
  array, and place the wide slices at a pitch that is a multiple of 40 um (design review, W2 and W3).
- With a `BUFx2` in place of the constraints' `BUFx4` at the inputs, the func models at SS are optimistic at the
  reset setups by 5.0 ps (tall, run 014) and 2.6 ps (wide, run 016). The chip must add that margin itself.
- The port cases bench cannot check the same-cycle rules at the ports, because the specification leaves the order
  free there. The slot rule when a classification and a flip meet, and the ring side's done outcome of design review
  E4, cannot be reached from the ports in RTL simulation.
- The sign-off command's drc runs on a sample of the die's windows. Mutant 10 (a clock inverted at a register
  group's gate) survives, as in release 1.0.
- The router takes no slew on nets under case analysis, so the ECO stage repairs the scan enable's tree with
  `scan_en` freed, and the threshold recovery leaves that tree alone.

The items still open from earlier releases are listed in `doc/releases.rst`.

## Build, check and hand off

The project needs the installed tools named in `tools/README.rst`, where the synthesis, layout, simulation and
equivalence tools and the step that each runs are listed, and the sign-off command `signoff`, which is required.

Every layout target builds the tall layout into `build/flow` by default. `LAYOUT=wide` selects the wide layout of
the same netlist, which builds into `build/flow-wide` (for example `make final LAYOUT=wide`).

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/hornet_lpm_fast.toml --only lock,design,bench,coverage,mutants`, the bench at 1.2 GHz (`signoff/hornet_lpm.toml --only lock,design,bench`), the unit bench, the port cases, the memory clock bench with its faulty copies and the access count |
| `make bench GRADE=1.4` or `GRADE=1.2`, `make unit-bench`, `make port-cases` | the parts of the test command one at a time |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan, global placement, spare cells, placement |
| `make final gds` | clock tree, routing, threshold recovery, clock balance, ECO, final database and GDS |
| `make picture-spares` | the final layout with each spare cluster marked |
| `make final LAYOUT=wide` | the same stages for the wide layout |
| `make power-sources` | the bump feed points for the IR analysis, from the final DEF |
| `make leakage`, `make leakage-recovery` | leakage by threshold at TT (and SS with `LEAKAGE_CORNERS="TT SS"`) from the final netlist, or before and after the threshold recovery |
| `make memory-clock`, `make memory-clock-faults` | the memory clock bench, and its faulty copies, each of which must fail it |
| `make memory-access` | each memory's accessed cycles in the workload run by phase, and the clock pin power that they predict |
| `make picture-final` | the routed layout picture |
| `make check-floorplan`, `make checks` | the project's own checks, the spare check among them |
| `make check-spares`, `make check-spares-faults` | the spare check of the final layout, and the check on faulty copies of the spare stage, each of which must fail it |
| `make clock-spread` | clock arrival by sink class and region, from the routed database |
| `make early`, `make equivalence` | early sign-off and equivalence of the placed design |
| `make model` | the two protocol models of the update path (outside CI) |
| `make signoff` | the netlist, then the tall and the wide layout side by side, each to GDS and signed off at 1.4 GHz and then 1.2 GHz (the whole sign-off run with `--record`, then the project's checks); run 023 took about 8,970 s with `SIGNOFF_CORES=6`, beside both hand-offs |
| `make handoff`, `make handoff LAYOUT=wide` | the hand-off views of the final layout for both grades, each read back, the models against the block and the abstract inside the outline, in `build/handoff/` or `build/handoff-wide/` |
| `make handoff-drivers` | the func models at SS against the block with the input driver replaced (BUFx2, BUFx4, BUFx16f), a report |
| `make pin-list` | `doc/pins.csv` (`doc/pins_wide.csv` with `LAYOUT=wide`) from the final DEF |
| `make release-1.4`, `make release-1.3`, `make release-1.2`, `make release-1.1`, `make release-1.0.1` | each released layout rebuilt from its own commit in a worktree under `build/releases/` and compared with the released final DEF (`doc/releases.rst`, Rebuilding releases) |

`make handoff` writes the views into `build/handoff/`: the GDS (with the RAMs and the sensor as black boxes), an
abstract LEF whose supply pins are the block's M9 straps, the netlists with and without supply pins, a SPEF per
corner, the sensor's LEF, Liberty and CDL views, and for each grade its SDC per mode and its Liberty models per mode
and corner, and the list of spare cells (`spares.csv`). The models are compared with the routed block
(`build/handoff/model_compare.rst`). The pin list for the neighbours is `doc/pins.csv`. The wide layout's views have the same names in `build/handoff-wide/`, and its pin
list is `doc/pins_wide.csv`. `doc/integration.rst` describes each view and how the chip uses it, with a section for
the wide derivative.

CI runs `.ci/run`: synthesis, then three lanes side by side. One runs the test command. The tall lane runs placement,
the floorplan check, the early sign-off on the placed DEF at both grades, the sensor view check and the equivalence
of the placed netlist with the RTL. The wide lane runs placement, its floorplan check, its early sign-off at both
grades and its equivalence. It passed on a fresh clone of commit 62238c9 with an empty HOME in 494 s, on a machine
running the 1.2 GHz checks of run 023.
