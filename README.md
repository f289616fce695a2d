# Lislethread-RBS

Lislethread-RBS is the clock-stop readback scanner of an emulator module controller. Each time the emulation clock stops, it takes the configuration-frame words that the module's FPGAs read back on 32 lanes, checks each frame's CRC-32, keeps the probed words of 32 steps in SRAM, corner-turns them into records of 32 samples of one signal, drops the records that no probe keeps, and writes the rest as 512-bit beats to the LPDDR5X-8533 trace memory. A 512-bit host link passes through it in two register stages. It is built on ASAP7 at 1,066 MHz as a top with four copies of a slice partition and one pack partition, 36 SRAMs in all. Revision B1 is the same design, re-closed by ECO for a 10 ps hold uncertainty and an 85 ps data transition limit.

<img src="doc/images/top_routed.png" alt="Routed top: four slices and the pack as strips, with the channels between them" width="144">

The picture is the routed top of run 13 (slices 0 and 1, the pack, slices 2 and 3 from north to south, with the pass-through stages in the north and south channels and the configuration port below slice 0), drawn by `make routed-image LEVEL=rbs_top`. `doc/images/slice_routed.png` and `doc/images/pack_routed.png` show the routed partitions of run 11, which are still the final ones. `doc/images/top_c0_routed.png` shows the nineteenth C0 top of run 23, with the configuration port's region below slice 0, and `doc/images/pack_c0_routed.png` the C0 pack of run 22 (attempt 23), drawn by `make routed-image LEVEL=<level> GRADE=c0`.

**Status: release 1.0. Revisions A0 and B1 are signed off at every level; speed grade C0 gives SIGNOFF PASS at every level, and one of its own checks is open (the pack's placed utilization), so C0 is not signed off. Release 1.1 is not declared: its release run of all nine configurations is still to be made; the one begun in run 23 gave SIGNOFF PASS at A0's three levels and rebuilt every A0 and B1 layout equal byte for byte to release 1.0's, and was stopped before B1's and C0's sign-off runs.** One `make signoff` from a clean checkout of `7fc34c3` (run 15) rebuilt A0 at every level, made B1 by ECO, and gave SIGNOFF PASS in a release run (`signoff run --release`) of each of the six configurations, with every own check of both revisions passing. The files that build A0 and B1 are those of release 1.0, which `release/1.0.sha256` lists and `make ci` holds unchanged, and their layouts rebuild equal byte for byte (run 17).

Speed grade C0 is the same block at 833 ps (1,200 MHz), built from its own files as a drop-in for B1 (runs 16 to 23). The C0 slice gives SIGNOFF PASS in a whole run (run 18, `5d6a5b7`, and again in runs 20 and 22). The C0 pack of `c10ce1d` (run 22, attempt 23) gives SIGNOFF PASS in its whole run, with setup +3.1 ps, hold +1.7 ps and its worst data transition at 79.9 ps, and its layout check passes; it places at 53.1% against its 52% target. The seventeenth C0 top of `580cd0d` (run 22), on those partitions, gave SIGNOFF PASS in its whole run, but missed its layout check's clock skew at SS (45.1 ps against 41 ps) and flat timing by 3.2 ps on one pack output. The nineteenth C0 top of `2aee92f` (run 23) mends both after its routed repair: two late leaves of its register tree hang on a nearer tree buffer, and the pack's clock branch is clocked 12 ps earlier at SS. It gives SIGNOFF PASS in its whole run, with setup +7.4 ps, hold +0.6 ps and the worst data transition at 78.7 ps, and its layout check, flat timing, scan shift and pin order checks pass. The pack's placed utilization (53.1% against 52%) is the one own check that C0 still misses; C0 is therefore not signed off, and `signoff/pending` lists it.

## Targets and results

Timing is at SS (setup) and FF (hold) with 5% OCV and 28 ps of setup uncertainty, on the sign-off command's own extraction unless the row says otherwise. A0 holds with 5 ps of hold uncertainty, B1 and C0 with 10 ps. The C0 column gives the C0 slice signed off at `5d6a5b7` (run 18, attempt 8; its layout, rebuilt from the current files, is the same DEF and passed again in run 22), the C0 pack of `c10ce1d` (run 22, attempt 23), each in its whole sign-off run, and the nineteenth C0 top of `2aee92f` on those partitions (run 23), each in its whole sign-off run. The layout-check, flat-timing, hold-buffer and SLVT figures come from the project's checks on the same layouts. The rows name the runs that first gave each figure, and the release run of run 15 (`make signoff` on a clean checkout of `7fc34c3`) rebuilt every layout equal byte for byte and found the recorded figures (slack, areas, power, wire length, cells) within its 2% record check: run 11, the partitions' A0 layouts of `c400087` in whole runs on `5c390a7`; run 13, the top's A0 layout of `32affd7` in its whole run on `1ce87bc`; run 14, the partitions' B1 ECO of `b4cb13b`; run 15, the top's B1 ECO of `fe9d659` and the release run. Earlier runs (04, 05) are listed with their commits in `runs/README.rst`, and each record in `runs/` gives the report lines behind its figures.

| Target | Limit | A0 | B1 | C0 | Runs |
|---|---|---|---|---|---|
| Clock | 938 ps (1,066 MHz); C0 833 ps (1,200 MHz) | setup: slice +25.3 ps, pack +7.2 ps, top +15.5 ps; flat +18.1 ps | slice +23.6 ps, pack +6.1 ps, top +14.2 ps; flat +18.3 ps | slice +20.6 ps; pack +3.1 ps; top +7.4 ps; flat +2.0 ps | 11, 13, 14, 15, 18, 22, 23 |
| Hold | A0 5 ps, B1 and C0 10 ps of uncertainty | slice +15.3 ps, pack +10.2 ps, top +9.7 ps; flat +10.1 ps | slice +10.1 ps, pack +5.1 ps, top +4.7 ps; flat +5.1 ps; no hold buffer needed | slice +10.0 ps; pack +1.7 ps; top +0.6 ps; flat +4.7 ps | 11, 13, 14, 15, 18, 22, 23 |
| Data transition | A0 110 ps, B1 and C0 85 ps | every level passes; top worst 96.6 ps | slice 74.9 ps, pack 84.7 ps, top 80.1 ps | slice 81.3 ps; pack 79.9 ps; top 78.7 ps | 11, 13, 14, 15, 18, 22, 23 |
| Clock-net transition | 60 ps at every tree pin, every corner | worst at SS: slice 49.9 ps, pack 45.7 ps, top 54.5 ps | slice 50.1 ps, pack 45.9 ps, top 54.5 ps | slice 49.3 ps; pack 54.4 ps, skew 34.3 ps at SS; top 52.8 ps, skew 35.4 ps at SS (41 ps) | 11, 13, 14, 15, 18, 22, 23 |
| Static IR drop | 2% top, 1% each partition, 3% in all | slice 0.74%, pack 0.34%, top 1.82% (VDD) and 1.71% (VSS); worst rail 2.15% in all | slice 0.74%, pack 0.34%, top 1.83% (VDD) and 1.71% (VSS) | slice 0.91%, pack 0.37%; top 1.17% (VDD) and 1.04% (VSS); worst rail 2.07% in all | 11, 13, 14, 15, 18, 22, 23 |
| Hold buffers | under 10% of cell area | slice 2.1%, pack 2.3%, top 4.82% | slice 2.09%, pack 2.29%, top 4.81%; the ECOs add none | slice 2.71%, pack 3.87%, top 4.88% | 11, 13, 14, 15, 18, 22, 23 |
| SLVT share | at most 32% of cells | 0% at every level | 0% | slice 4.0%, pack 9.64%, top 16.39% | 11, 13, 14, 15, 18, 22, 23 |
| Cells changed by the ECO | at most 3% of A0's, none moved over 5 um |  | slice 0.06% (0.05 um), pack 0.64% (3.40 um), top 0.40% (1.08 um) |  | 14, 15 |
| Drain of a half | at most 1,024 cycles | `drain_cycles 1023` | same RTL | `drain_cycles 1023` at 833 ps | 11, 13, 18, 21 |
| Utilization, placed | slice 48%, pack 52% | 47.5%, 50.8% (final layout 45.2%, 53.76%) | placement unchanged | slice 47.7%; pack 53.1%, over 52% (within 52% no routed pack met timing) | 05, 11, 18, 22 |
| Slice cells | 21,000 planned (42,000 locked) | 17,290 at synthesis, 25,311 in the final layout | 25,314 | 17,346 at synthesis, 26,191 in the final layout | 11, 14, 18 |
| Pack cells | 19,000 planned (38,000 locked) | 35,457 at synthesis, 51,530 in the final layout | 51,724 | 34,924 at synthesis, 59,797 in the final layout | 11, 14, 18, 22 |
| Top cells of its own | 10,000 planned (20,000 locked) | 6,724 at synthesis, 21,432 in the final layout | 21,488 | 6,825 at synthesis, the five partitions included; 23,101 in the final layout | 13, 15, 22, 23 |
| Die | 210 x 462.7 um, fixed at RTL freeze | 210 x 462.7 um | the same | the same | 13, 18 |
| Plain top channels | at most 12 um | 11.85 to 11.99 um between and around the strips, 8 um at the sides | the same | the same floorplan | 04, 19 |
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** at slice, pack and top | **SIGNOFF PASS** at slice, pack and top | **SIGNOFF PASS** at slice, pack and top | 11, 13, 14, 15, 18, 20, 22, 23 |

Static drop per rail in A0 (run 13), the top's share at each partition's supply pins with that partition's own drop added. B1 leaves the grid as it is, and the release run read the top's share of B1 at 1.83% (VDD) and 1.71% (VSS), as in A0 (run 15):

| Rail | Slices, worst | Pack |
|---|---|---|
| VDD | 1.10% + 0.74% = 1.84% | 1.83% + 0.32% = 2.15% |
| VSS | 1.06% + 0.74% = 1.80% | 1.71% + 0.34% = 2.05% |

The same for C0's nineteenth top (run 23; the seventeenth of run 22 read the same), with the C0 slice's own drop (0.91% and 0.85%, run 18) and the C0 pack's (0.37% and 0.33%, run 22):

| Rail | Slices, worst | Pack |
|---|---|---|
| VDD | 1.16% + 0.91% = 2.07% | 1.17% + 0.37% = 1.54% |
| VSS | 1.03% + 0.85% = 1.88% | 1.04% + 0.33% = 1.37% |

## Running it

You need the installed tools: the `signoff` command, which is the project's sign-off; the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`; OpenROAD-flow-scripts in `$FLOW_HOME`; and the ASAP7 platform that it ships. Make `build/` a link to a folder under `/var/cache` if you want the results to outlive the work tree.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs three parts side by side, each with its own log in `build/`. The released grade's part places the slice and checks it (constraints that match nothing, unconstrained endpoints, macros, supplies, the floorplan and scan targets, and the floorplan check on its bad input in `tests/cases/`), proves the placed slice equal to the RTL, places and checks the pack, synthesizes the top, runs the sign-off command's early checks on every level, and its lock, design, bench and mutant checks on every level, with coverage on the top. It also runs the four-state reset check, the failing cases of the own checks that need no layout, and the check that the files of release 1.0 are unchanged, with its failing case. C0's layout part does the same for the C0 slice, pack and top up to their early sign-off, after holding C0's design descriptions to `scripts/c0_designs.py`, and C0's bench part runs lock, design and bench on every C0 level, coverage and mutants on the C0 top, and the reset check on C0's RTL.

    make signoff

rebuilds every level of A0 to GDS, the partitions first and their views for the top, and runs a release sign-off (`signoff run --release`) of each level in turn. It then makes B1 by ECO, the partitions first and the top on the parasitics of its A0 run, gives each B1 level a release sign-off, and runs the project's own checks of both revisions. C0 is built (`make LEVEL=<level> GRADE=c0 final`) beside A0's and B1's sign-off runs, since it reads none of their files, with its log in `build/signoff/c0_build.log`; each C0 level then gets a release sign-off, and C0's own checks run. It fails if any of them fails. C0's open item, the pack's placed utilization, is judged by the floorplan check at placement (`make ci`), not by this target. On a fresh clone of `7fc34c3` with an empty home the A0 and B1 part passed as one command in 141 minutes (run 15): the three levels' flows took 9 minutes, the ECOs 6, the whole runs 10 to 15 minutes for a partition and 33 to 39 for the top, on 8 threads each. On a fresh clone of `0dc2450` (run 23) the A0 whole runs took 17, 26 and 64 minutes on 8 threads, the top's almost all in its DRC check, so the whole runs now take 12 threads; that run was stopped after the B1 ECOs, and the machine given to the nineteenth C0 top's whole run. A release run compares the figures with `runs/signoff.csv` and cannot record, so a level's first figures are recorded by a run of its own with `--record`.

| Target | What it checks |
|---|---|
| `make layout-check LEVEL=...` | slew at every clock tree pin at every corner and mode (60 ps), skew and insertion, SLVT share, hold-buffer area and the cells that B1 would touch; the final utilization is reported |
| `make layout-check-b1 LEVEL=...` | the same on the B1 layout, with 10 ps of hold uncertainty |
| `make eco-check LEVEL=...` | B1 against A0: cells added and resized (3%), largest move (5 um), macros and supply wires unchanged |
| `make flat-timing`, `make flat-timing-b1` | setup and hold of the whole design with every partition's netlist and wires linked in, the reset paths into the partitions, and the spread of the slices' clock latency; B1 at SS, TT and FF |
| `make scan-shift LEVEL=...` | a pattern shifted through every chain, at the top through every partition |
| `make pin-order-check LEVEL=...` | every pin of the A0 and B1 layouts at its edge, order, layer and place in `pins/` |
| `make reset-x` | a four-state simulation in which no control output is unknown after reset |
| `make handoff` | writes the hand-off files of both revisions and of C0 under `build/handoff/`, with constraints that stand alone |
| `make handoff-sdc-check` | the handed-off constraints time every port as the project's do |
| `make release-check` | the files of release 1.0 are unchanged |
| `make path-classes LEVEL=...` | the worst setup slack of each class of paths, placed or routed |

Each check has a `-fails` target that runs it on a bad input and passes only when the check fails. Other targets are listed in `flow/README.rst`.

## Where things are

| Path | Contents |
|---|---|
| `doc/specification.rst` | the design, its floorplan, clocking, resets, derived sizes and the limits of both revisions |
| `doc/interface.rst` | ports, registers, tables, packets, and the outcome wherever requests meet |
| `doc/integration.rst` | how to place, connect and time the block, and the hand-off files |
| `doc/design_review.rst` | the review findings and what covers each |
| `rtl/`, `rtl/c0/`, `models/` | the RTL, one module per file, C0's copies of the modules that it changes, and own models of the three SRAM macros and the clock gate cells |
| `model/`, `tb/` | the reference model and the self-checking testbench (twelve runs) |
| `constraints/` | SDC for each level in `func` and `shift`, B1's hold overlay, and C0's own SDC (`<level>_c0.<mode>.sdc`) |
| `flow/`, `scripts/` | the layout flow's settings and scripts (C0's in `flow/c0.mk` and `flow/<level>_c0/`), and the project's own checks |
| `designs/`, `design.json` | the design descriptions of each level, C0's written by `scripts/c0_designs.py` |
| `release/` | the checksums of the files of release 1.0, written by `scripts/release_files.py` |
| `eco/` | the B1 ECO script of each level |
| `pins/` | each level's pin order, generated from its layout by `scripts/pin_order.py` |
| `tests/` | the benches of the own checks and their bad inputs |
| `tools/` | the tools' command lines, the synthesis script and the tool notes |
| `signoff/` | the sign-off configuration of each level, revision and grade, the locked limits and the open items |
| `runs/` | the table of runs and a record of each |

## Open items

A0 and B1 have no open target. Speed grade C0 is open at one of the project's own checks, which `signoff/pending` gives with its figure; the release and CI items below are not targets of a check, so they have no row there:

- The C0 pack's placed utilization, 53.1% against 52% (runs 18, 20, 21 and 22). None of its 23 attempts met timing within 52%. Within 52% its best routed layout (attempt 7) missed setup by 16.7 ps on the register bus inputs; the signed-off pack (attempt 23) keeps the released floorplan with the placer's repair at 85 ps, which the beat FIFO's write path needs there. Attempt 18, whose global placement made no repair, placed 49.8%, but left that repair to the clock tree step, which came to 7,667.5 um2 against attempt 23's 7,692.6 um2, and routed it left 15 data pins over 85 ps. Two C0 copies of the beat FIFO that wrote each beat a cycle later placed at 52.8 to 52.9% and did not route (run 20).
- Release 1.1 is not declared. Its release run (one `make signoff` from a clean checkout, with all nine configurations in release runs and every own check) is still to be made; the one begun on `0dc2450` (run 23) passed A0's three levels, rebuilt A0 and B1 equal to release 1.0's layouts, and was stopped before the B1 and C0 sign-off runs.
- CI took 27 minutes 28 seconds on a clean clone of `05c9d1a` with nothing beside it (run 23), against the 20 minutes that it is meant to take; on `605c7e1`, beside the release run, it took 25 minutes 47 seconds.

Not a miss, but close to its limit: the C0 slice's worst data transition is 81.3 ps at a `scan_en` leaf, 3.7 ps under 85 ps (run 18, `5d6a5b7`).

What remains weak in the released grade:

- The pack's worst B1 slew reads 84.7 ps in the sign-off against 85 ps (runs 14 and 15), so B1 leaves it almost no margin.
- The top's ECO judges its rounds on OpenROAD's extraction of its DEF against 77 ps, because the sign-off read up to 1.09 times that extraction's slew on the pins over 70 ps. That ratio was measured on one layout, that of run 14.
- The hand-off SPEF files are extracted by OpenROAD from the final DEF, and on the B1 top the sign-off read up to 1.18 times their slew (median 1.007; measured on the hand-off of `eaf4317` against the release run's parasitics, run 15), since it sets its own via resistances. The sign-off's SPEF files of each level are in `build/signoff/` after `make signoff` (see `doc/integration.rst`).
- Mutant survivors, all in the slice and within the bars: the corner-turn's running flag, equivalent because no row is queued between a drain's last record and the next `cap_drain`; a lane's row request when the lane is stopped, where a pair completed within a few cycles of the stop may or may not be written; and the reset of a lane's capture-list valid bits, which are read only after `cap_start` has cleared them. The reset gating of the pack's capture outputs is not in the current draw, and the bench cannot assert it, because the sign-off bench may not reach inside the design and every partition takes the same reset.
- The handed-off top constraints count `step_stop` and `step_done` from the edge of `step_clk` at its port, because the router's copy of the mean-arrival helper leaves out the scan lockup latch that the sign-off counts from, about 110 ps later at SS, against budgets of 2.0 ns (run 17).
- The SRAM timing views are typical only, so every path through an SRAM is an estimate with a 10% derate.
- For C0, flat timing (`flow/scripts/flat_timing.tcl`, a file of release 1.0) bounds the paths into the pack's two synchronizers and the resets' first stages at A0's 938 ps, not C0's 833 ps. The reset paths keep at least 537.6 ps of slack against 938 ps, and the pack's own sign-off bounds its synchronizer paths at 833 ps; the flat check itself was not run at 833 ps (run 21).
- C0's hold margins are thin: +1.7 ps at FF in the pack's whole run (run 22) and +0.6 ps in the nineteenth top's (run 23), on lane 3's record inputs into its skid and on lane inputs into slice 2. The top's routed repair gives the paths from its inputs 10 ps more of hold than the rest, since the router's extraction read those paths about 8 ps better than the sign-off.
- The C0 top's last routed rounds judge data transition on OpenROAD's extraction and timing at 76 ps, because the sign-off read up to 1.07 times that on the sixteenth top's pins over 85 ps; that ratio was measured on one layout. The router's own timing left out the nets behind the slices' `reg_rdata` outputs, which their timing views give no arc, and read a constant control net at 50.2 ps where the sign-off read 447.3 ps (run 22, thirteenth top).
- The greatest length that `tools/pre_route_c0.tcl` gives each clock net before global routing changed nothing on the pack (attempt 19 of run 22); the clock nets that detailed routing takes the long way are mended after it, by routing them again.
- The sign-off command times an output port's setup against its reference register's late clock arrival with no reconvergence pessimism removed, where the router's timer and the project's flat timing take the early arrival with it removed: on the C0 top, 558.9 ps against 485.7 + 23.4 ps at SS, so that the sign-off read `trace_strb[10]` 49.9 ps better (run 23). Flat timing holds the top's outputs to the stricter reading.
- The C0 top's clock skew is mended after routing by moving leaves whose registers are late (run 23); the tree step itself still balances on placement wires, and the legs of its long clock nets stand beside their drivers.
