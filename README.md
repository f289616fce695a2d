# Lislethread-RBS

Lislethread-RBS is the clock-stop readback scanner of an emulator module controller. Each time the emulation clock stops, it takes the configuration-frame words that the module's FPGAs read back on 32 lanes, checks each frame's CRC-32, keeps the probed words of 32 steps in SRAM, corner-turns them into records of 32 samples of one signal, drops the records that no probe keeps, and writes the rest as 512-bit beats to the LPDDR5X-8533 trace memory. A 512-bit host link passes through it in two register stages. It is built on ASAP7 at 1,066 MHz as a top with four copies of a slice partition and one pack partition, 36 SRAMs in all. Revision B1 is the same design, re-closed by ECO for a 10 ps hold uncertainty and an 85 ps data transition limit.

<img src="doc/images/top_routed.png" alt="Routed top: four slices and the pack as strips, with the channels between them" width="144">

The picture is the routed top of run 13 (slices 0 and 1, the pack, slices 2 and 3 from north to south, with the pass-through stages in the north and south channels and the configuration port below slice 0), drawn by `make routed-image LEVEL=rbs_top`. `doc/images/slice_routed.png` and `doc/images/pack_routed.png` show the routed partitions of run 11, which are still the final ones.

**Status: release 1.0. Revisions A0 and B1 are signed off at every level.** One `make signoff` from a clean checkout of `7fc34c3` (run 15) rebuilt A0 at every level, made B1 by ECO, and gave SIGNOFF PASS in a release run (`signoff run --release`) of each of the six configurations, with every own check of both revisions passing. `signoff run --release` then passed again on each configuration at `91d0801`. `signoff/pending` is empty. The commits after `7fc34c3` change only the hand-off's extraction and the documents. The RTL is frozen at `fc04857`.

## Targets and results

Timing is at SS (setup) and FF (hold) with 5% OCV and 28 ps of setup uncertainty, on the sign-off command's own extraction unless the row says otherwise. A0 holds with 5 ps of hold uncertainty, B1 with 10 ps. The rows name the runs that first gave each figure, and the release run of run 15 (`make signoff` on a clean checkout of `7fc34c3`) rebuilt every layout equal byte for byte and found the recorded figures (slack, areas, power, wire length, cells) within its 2% record check: run 11, the partitions' A0 layouts of `c400087` in whole runs on `5c390a7`; run 13, the top's A0 layout of `32affd7` in its whole run on `1ce87bc`; run 14, the partitions' B1 ECO of `b4cb13b`; run 15, the top's B1 ECO of `fe9d659` and the release run. Earlier runs (04, 05) are listed with their commits in `runs/README.rst`, and each record in `runs/` gives the report lines behind its figures.

| Target | Limit | A0 | B1 | Runs |
|---|---|---|---|---|
| Clock | 938 ps (1,066 MHz) | setup: slice +25.3 ps, pack +7.2 ps, top +15.5 ps; flat +18.1 ps | slice +23.6 ps, pack +6.1 ps, top +14.2 ps; flat +18.3 ps | 11, 13, 14, 15 |
| Hold | A0 5 ps, B1 10 ps of uncertainty | slice +15.3 ps, pack +10.2 ps, top +9.7 ps; flat +10.1 ps | slice +10.1 ps, pack +5.1 ps, top +4.7 ps; flat +5.1 ps; no hold buffer needed | 11, 13, 14, 15 |
| Data transition | A0 110 ps, B1 85 ps | every level passes; top worst 96.6 ps | slice 74.9 ps, pack 84.7 ps, top 80.1 ps | 11, 13, 14, 15 |
| Clock-net transition | 60 ps at every tree pin, every corner | worst at SS: slice 49.9 ps, pack 45.7 ps, top 54.5 ps | slice 50.1 ps, pack 45.9 ps, top 54.5 ps | 11, 13, 14, 15 |
| Static IR drop | 2% top, 1% each partition, 3% in all | slice 0.74%, pack 0.34%, top 1.82% (VDD) and 1.71% (VSS); worst rail 2.15% in all | slice 0.74%, pack 0.34%, top 1.83% (VDD) and 1.71% (VSS) | 11, 13, 14, 15 |
| Hold buffers | under 10% of cell area | slice 2.1%, pack 2.3%, top 4.82% | slice 2.09%, pack 2.29%, top 4.81%; the ECOs add none | 11, 13, 14, 15 |
| SLVT share | at most 32% of cells | 0% at every level | 0% | 11, 13, 14, 15 |
| Cells changed by the ECO | at most 3% of A0's, none moved over 5 um | | slice 0.06% (0.05 um), pack 0.64% (3.40 um), top 0.40% (1.08 um) | 14, 15 |
| Drain of a half | at most 1,024 cycles | `drain_cycles 1023` | same RTL | 11, 13 |
| Utilization, placed | slice 48%, pack 52% | 47.5%, 50.8% (final layout 45.2%, 53.76%) | placement unchanged | 05, 11 |
| Slice cells | 21,000 planned (42,000 locked) | 17,290 at synthesis, 25,311 in the final layout | 25,314 | 11, 14 |
| Pack cells | 19,000 planned (38,000 locked) | 35,457 at synthesis, 51,530 in the final layout | 51,724 | 11, 14 |
| Top cells of its own | 10,000 planned (20,000 locked) | 6,724 at synthesis, 21,432 in the final layout | 21,488 | 13, 15 |
| Die | 210 x 462.7 um, fixed at RTL freeze | 210 x 462.7 um | the same | 13 |
| Plain top channels | at most 12 um | 11.85 to 11.99 um between and around the strips, 8 um at the sides | the same | 04 |
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** at slice, pack and top | **SIGNOFF PASS** at slice, pack and top | 11, 13, 14, 15 |

Static drop per rail in A0 (run 13), the top's share at each partition's supply pins with that partition's own drop added. B1 leaves the grid as it is, and the release run read the top's share of B1 at 1.83% (VDD) and 1.71% (VSS), as in A0 (run 15):

| Rail | Slices, worst | Pack |
|---|---|---|
| VDD | 1.10% + 0.74% = 1.84% | 1.83% + 0.32% = 2.15% |
| VSS | 1.06% + 0.74% = 1.80% | 1.71% + 0.34% = 2.05% |

## Running it

You need the installed tools: the `signoff` command, which is the project's sign-off; the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`; OpenROAD-flow-scripts in `$FLOW_HOME`; and the ASAP7 platform that it ships. Make `build/` a link to a folder under `/var/cache` if you want the results to outlive the work tree.

The test command, which CI runs through `.ci/run`, is:

    make ci

It places the slice and checks it (constraints that match nothing, unconstrained endpoints, macros, supplies, the floorplan and scan targets, and the floorplan check on its bad input in `tests/cases/`), proves the placed slice equal to the RTL, places and checks the pack, synthesizes the top, runs the sign-off command's early checks on every level, and its lock, design, bench and mutant checks on every level, with coverage on the top. It also runs the four-state reset check and the failing cases of the own checks that need no layout.

    make signoff

rebuilds every level of A0 to GDS, the partitions first and their views for the top, and runs a release sign-off (`signoff run --release`) of each level in turn. It then makes B1 by ECO, the partitions first and the top on the parasitics of its A0 run, gives each B1 level a release sign-off, and runs the project's own checks of both revisions. It fails if any of them fails. On a fresh clone of `7fc34c3` with an empty home it passed as one command in 141 minutes (run 15): the three levels' flows took 9 minutes, the ECOs 6, the whole runs 10 to 15 minutes for a partition and 33 to 39 for the top, on 8 threads each. A release run compares the figures with `runs/signoff.csv` and cannot record, so a level's first figures are recorded by a run of its own with `--record`.

| Target | What it checks |
|---|---|
| `make layout-check LEVEL=...` | slew at every clock tree pin at every corner and mode (60 ps), skew and insertion, SLVT share, hold-buffer area and the cells that B1 would touch; the final utilization is reported |
| `make layout-check-b1 LEVEL=...` | the same on the B1 layout, with 10 ps of hold uncertainty |
| `make eco-check LEVEL=...` | B1 against A0: cells added and resized (3%), largest move (5 um), macros and supply wires unchanged |
| `make flat-timing`, `make flat-timing-b1` | setup and hold of the whole design with every partition's netlist and wires linked in, the reset paths into the partitions, and the spread of the slices' clock latency; B1 at SS, TT and FF |
| `make scan-shift LEVEL=...` | a pattern shifted through every chain, at the top through every partition |
| `make pin-order-check LEVEL=...` | every pin of the A0 and B1 layouts at its edge, order, layer and place in `pins/` |
| `make reset-x` | a four-state simulation in which no control output is unknown after reset |
| `make handoff` | writes the hand-off files of both revisions under `build/handoff/` |

Each check has a `-fails` target that runs it on a bad input and passes only when the check fails. Other targets are listed in `flow/README.rst`.

## Where things are

| Path | Contents |
|---|---|
| `doc/specification.rst` | the design, its floorplan, clocking, resets, derived sizes and the limits of both revisions |
| `doc/interface.rst` | ports, registers, tables, packets, and the outcome wherever requests meet |
| `doc/integration.rst` | how to place, connect and time the block, and the hand-off files |
| `doc/design_review.rst` | the review findings and what covers each |
| `rtl/`, `models/` | the RTL, one module per file, and own models of the three SRAM macros and the clock gate cell |
| `model/`, `tb/` | the reference model and the self-checking testbench (twelve runs) |
| `constraints/` | SDC for each level in `func` and `shift`, and B1's hold overlay |
| `flow/`, `scripts/` | the layout flow's settings and scripts, and the project's own checks |
| `eco/` | the B1 ECO script of each level |
| `pins/` | each level's pin order, generated from its layout by `scripts/pin_order.py` |
| `tests/` | the benches of the own checks and their bad inputs |
| `tools/` | the tools' command lines, the synthesis script and the tool notes |
| `signoff/` | the sign-off configuration of each level and revision, the locked limits and the open items |
| `runs/` | the table of runs and a record of each |

## Open items

No target is open, and `signoff/pending` is empty. What remains weak:

- The pack's worst B1 slew reads 84.7 ps in the sign-off against 85 ps (runs 14 and 15), so B1 leaves it almost no margin.
- The top's ECO judges its rounds on OpenROAD's extraction of its DEF against 77 ps, because the sign-off read up to 1.09 times that extraction's slew on the pins over 70 ps. That ratio was measured on one layout, that of run 14.
- The hand-off SPEF files are extracted by OpenROAD from the final DEF, and on the B1 top the sign-off read up to 1.18 times their slew (median 1.007; measured on the hand-off of `eaf4317` against the release run's parasitics, run 15), since it sets its own via resistances. The sign-off's SPEF files of each level are in `build/signoff/` after `make signoff` (see `doc/integration.rst`).
- Mutant survivors, all in the slice and within the bars: the corner-turn's running flag, equivalent because no row is queued between a drain's last record and the next `cap_drain`; a lane's row request when the lane is stopped, where a pair completed within a few cycles of the stop may or may not be written; and the reset of a lane's capture-list valid bits, which are read only after `cap_start` has cleared them. The reset gating of the pack's capture outputs is not in the current draw, and the bench cannot assert it, because the sign-off bench may not reach inside the design and every partition takes the same reset.
- The SRAM timing views are typical only, so every path through an SRAM is an estimate with a 10% derate.
