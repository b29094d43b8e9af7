# HORNET-LPM

HORNET-LPM is one IPv4 longest-prefix-match slice of a 12.8 Tb/s data-center switch. It answers one lookup in every
core cycle with a fixed latency of 9 cycles, and applies route inserts and deletes from the table manager without
stopping lookups. Routes of length 0 to 24 live in a 16/8 expanded table of 16,384 first-level entries and 64
second-level blocks of 256 entries, held in 16 `fakeram7_2048x39` banks with SEC-DED. Two `fakeram7_64x21` macros
hold the free-block list and the block owners, and the analog team's thermal and droop sensor `hornet_sensor` sits
inside the block on its own supply `VDD_SNS`. The block is one flat level, `hornet_lpm`, in ASAP7, with `clk_core`
at 1.4 GHz and at 1.2 GHz as a second speed grade, and the register ring on `clk_ring` at 200 MHz.

The netlist of release 1.2 is laid out twice. The tall layout (height over width 1.69) is release 1.2 as it was
signed off. The wide layout places the same netlist in a slot of height over width 0.556 to 0.625 with the same die
area. It is not signed off yet, and its columns in the targets table are filled after its sign-off at both grades.

<img src="runs/layout_1p2.png" width="240" alt="routed layout of release 1.2, M3 to M7: two rows of eight banks, the lookup band between them, the tables in the north strip and the sensor in the second channel of the lower row">

The specification is in `doc/spec.rst`, the ports and registers in `doc/interface.rst`, the reviews of the plan, of
the first full pass and of releases 1.1 and 1.2 in `doc/design_review.rst`, and the notes for the chip team in
`doc/integration.rst`. The releases, with their figures and what each closed and left open, are recorded in
`doc/releases.rst`.

## Targets

The tall figures are those of release 1.2 (run 013, and the same again from a clean checkout in run 014).

| Target | Specification | Tall 1.4 GHz | Tall 1.2 GHz | Wide 1.4 GHz | Wide 1.2 GHz |
|---|---|---|---|---|---|
| Core clock | 1.4 GHz or 1.2 GHz by grade | 714.29 ps, run 013 | 833.33 ps, run 013 | to come | to come |
| Setup slack at SS, 5% OCV | at least 0 | +35.6 ps, run 013 | +119.5 ps, run 013 | to come | to come |
| Hold slack at FF, every mode | at least 0 | +11.7 ps, run 013 | +11.7 ps, run 013 | to come | to come |
| Port registers from the mean arrival, at SS | at most 5% of the period (35.7 ps at 1.4 GHz, 41.7 ps at 1.2 GHz) | 13.8 ps, run 013 | 13.8 ps, run 013 | to come | to come |
| Static IR drop on VDD | at most 3%, with 4.7 and 0.35 mW macros at 1.4 GHz, 4 and 0.3 mW at 1.2 GHz | 2.21% (15.5 mV), run 013 | 1.90% (13.3 mV), run 013 | to come | to come |
| Static IR drop on VSS | at most 3% | 2.70% (18.9 mV), run 013 | 2.32% (16.2 mV), run 013 | to come | to come |
| Static IR drop on VDD_SNS | at most 3% on the rail, 1% at the sensor pins | 0.07% on the rail, 0.160% (1.007 mV) at the sensor pins, run 013 | 0.07% on the rail, within 1% at the sensor pins (own check PASS), run 013 | to come | to come |
| SLVT share | at most 28% of logic cells | 20.7% (12,187 of 59,004), run 013 | 20.7%, run 013 | to come | to come |
| Utilization | 52%, held to 1 point | 52.47% final, run 013 | 52.47% final, run 013 | to come | to come |
| Outline and die area | height over width 1.6 to 1.8 (tall) or 0.556 to 0.625 (wide), 121,700 to 121,725 um2 | 268.326 x 453.6 um, ratio 1.69, 121,712.7 um2, run 013 | 268.326 x 453.6 um, ratio 1.69, 121,712.7 um2, run 013 | to come | to come |
| Lookup latency | at most 9 cycles | 9 cycles, run 013 | 9 cycles, run 013 | to come | to come |
| Update interval x writer lanes | at most 1,024 | 188.8 (11.8 x 16), run 013 | 220.8 (13.8 x 16), run 013 | to come | to come |
| Power, workload at TT | no limit | 163.1 mW (macros 146.4 mW), run 013 | 139.6 mW (macros 125.3 mW), run 013 | to come | to come |
| Mutants caught | 85% overall, 70% in control | 96.7%, 100% in control, run 013 | 96.7%, 100% in control, run 013 | to come | to come |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, run 013 | SIGNOFF PASS, 28 checks passed, run 013 | to come | to come |

The RAM and sensor views are typical only, so every timing, power and IR figure that rests on them is an estimate.

## Closed and open

Release 1.2 signed off the 1.4 GHz and 1.2 GHz grades on one GDS with every supply shape inside the outline,
folded release 1.1's patches into the sources, and rebuilt releases 1.1 and 1.0.1 from their commits. These items
stay open:

- The clock tree check's bounds were restated for this layout, whose trees are shorter than release 1.1's, so they
  catch a later change of the tree but did not judge this one (runs 013 and 014).
- With a `BUFx2` in place of the constraints' `BUFx4` at the inputs, the func models at SS are 5.0 ps optimistic at
  the setup of `rst_core_n` (run 014). The chip must add that margin itself.
- The port cases bench cannot check the same-cycle rules at the ports, because the specification leaves the order
  free there. The slot rule when a classification and a flip meet, and the ring side's done outcome of design review
  E4, cannot be reached from the ports in RTL simulation.
- VSS has 0.30 points of IR margin at 1.4 GHz, on estimated RAM power.
- The sign-off command's drc runs on 249 of the die's 1,242 windows.
- Mutant 10 survives, as in release 1.0.
- The router takes no slew on nets under case analysis, so the ECO stage repairs the scan enable's tree with
  `scan_en` freed.

The items still open from releases 1.1 and 1.0.1 stay open, apart from the supply shapes past the outline, and are
listed in `doc/releases.rst`.

## Build, check and hand off

The project needs the installed tools named in `tools/README.rst`, where the synthesis, layout, simulation and
equivalence tools and the step that each runs are listed, and the sign-off command `signoff`, which is required.

Every layout target builds the tall layout into `build/flow` by default. `LAYOUT=wide` selects the wide layout of
the same netlist, which builds into `build/flow-wide` (for example `make final LAYOUT=wide`).

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run signoff/hornet_lpm_fast.toml --only lock,design,bench,coverage,mutants`, the bench at 1.2 GHz (`signoff/hornet_lpm.toml --only lock,design,bench`), the unit bench and the port cases |
| `make bench GRADE=1.4` or `GRADE=1.2`, `make unit-bench`, `make port-cases` | the parts of the test command one at a time |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan, placement |
| `make final gds` | clock tree, routing, ECO, final database and GDS |
| `make final LAYOUT=wide` | the same stages for the wide layout |
| `make power-sources` | the bump feed points for the IR analysis, from the final DEF |
| `make picture-final` | the routed layout picture |
| `make check-floorplan`, `make checks` | the project's own checks |
| `make clock-spread` | clock arrival by sink class and region, from the routed database |
| `make early`, `make equivalence` | early sign-off and equivalence of the placed design |
| `make model` | the two protocol models of the update path (outside CI) |
| `make signoff` | both layouts to GDS, then for each layout and grade, one after the other, the whole sign-off run (with `--record`) and the project's checks |
| `make handoff` | the hand-off views of the final layout for both grades, each read back, the models against the block and the abstract inside the outline |
| `make handoff-drivers` | the func models at SS against the block with the input driver replaced (BUFx2, BUFx4, BUFx16f), a report |
| `make pin-list` | `doc/pins.csv` from the final DEF |
| `make release-1.2`, `make release-1.1`, `make release-1.0.1` | each released layout rebuilt from its own commit in a worktree under `build/releases/` and compared with the released final DEF (`doc/releases.rst`, Rebuilding releases) |

`make handoff` writes the views into `build/handoff/`: the GDS (with the RAMs and the sensor as black boxes), an
abstract LEF whose supply pins are the block's M9 straps, the netlists with and without supply pins, a SPEF per
corner, the sensor's LEF, Liberty and CDL views, and for each grade its SDC per mode and its Liberty models per mode
and corner. The models are compared with the routed block (`build/handoff/model_compare.rst`). The pin list for the
neighbours is `doc/pins.csv`. `doc/integration.rst` describes each view and how the chip uses it.

CI runs `.ci/run`: the test command, synthesis and placement, the floorplan check, the sensor view check, the early
sign-off on the placed DEF at both grades and the equivalence of the placed netlist with the RTL. It passed on a
fresh clone with an empty HOME in 1,413 s at commit ac71289.
