# Lislethread-RBS

Lislethread-RBS is the clock-stop readback scanner of an emulator module controller. Each time the emulation clock stops, it takes the configuration-frame words that the module's FPGAs read back on 32 lanes, checks each frame's CRC-32, keeps the probed words of 32 steps in SRAM, corner-turns them into records of 32 samples of one signal, drops the records that no probe keeps, and writes the rest as 512-bit beats to the LPDDR5X-8533 trace memory. A 512-bit host link passes through it in two register stages. It is built on ASAP7 at 1,066 MHz as a top with four copies of a slice partition and one pack partition, 36 SRAMs in all. Revision B1 is the same design, re-closed by ECO for a 10 ps hold uncertainty and an 85 ps data transition limit.

<img src="doc/images/top_routed.png" alt="Routed top: four slices and the pack as strips, with the channels between them" width="144">

The picture is the routed A0 top of run 28 (slices 0 and 1, the pack, slices 2 and 3 from north to south, with the pass-through stages in the north and south channels and the configuration port below slice 0), drawn by `make routed-image LEVEL=rbs_top`. `doc/images/slice_routed.png` and `doc/images/pack_routed.png` show the routed A0 partitions of run 26 too. `doc/images/top_c0_routed.png` shows the nineteenth C0 top of run 23, with the configuration port's region below slice 0, and `doc/images/pack_c0_routed.png` the C0 pack of run 22 (attempt 23), drawn by `make routed-image LEVEL=<level> GRADE=c0`; both are of the RTL before the mend.

**Status: A0 and B1 are built from the RTL in which a lane that owes words joins a step at `cap_open` (run 25). The top's routed clock step judges the clock pins on OpenROAD's extraction with the platform's via resistances, which reads them as the sign-off does (run 27), and the top's clock balance lets the pack's branch lead the others by up to 25 ps, so that the trace outputs meet flat timing whichever branch holds the register nearest the mean arrival, from which the trace ports' budget counts (run 28). Release 1.1 is signed off: one `make signoff` from a clean clone of `c7794ba` with an empty home rebuilt every level and gave SIGNOFF PASS for every level of A0 and B1 in its release runs, and every own check passed, flat timing included (run 28, 226 minutes, beside CI). Speed grade C0's signed-off layouts (runs 18 to 23) are of the RTL before both mends, at `fad2ffe`, so C0 is open.** Release 1.0 (`f514f6a`) was signed off by one `make signoff` from a clean checkout of `7fc34c3` (run 15). `release/1.1.sha256` lists the files that build A0 and B1 in release 1.1 (those of `1fbc04b`), and `make ci` holds them unchanged.

Speed grade C0 is the same block at 833 ps (1,200 MHz), built from its own files as a drop-in for B1 (runs 16 to 23). Its layouts were signed off on the RTL before the mend: the C0 slice in its whole run (run 18, `5d6a5b7`, and again in runs 20 and 22), the C0 pack of `c10ce1d` (run 22, attempt 23) with setup +3.1 ps, hold +1.7 ps and its worst data transition at 79.9 ps, and the nineteenth C0 top of `2aee92f` (run 23) with setup +7.4 ps, hold +0.6 ps and its worst data transition at 78.7 ps, each with SIGNOFF PASS in its whole run and its own checks passing but for the pack's placed utilization (53.1% against 52%). Built from the files of run 24, the C0 partitions route, but the top misses setup by 169.5 ps at the slow corner after its clock tree, and its routed step (`flow/rbs_top_c0/post_route.tcl`, line 186) stops on a net whose wire it has destroyed. `make signoff-c0` builds and signs off C0; it fails for that reason.

## Targets and results

Timing is at SS (setup) and FF (hold) with 5% OCV and 28 ps of setup uncertainty, on the sign-off command's own extraction unless the row says otherwise. A0 holds with 5 ps of hold uncertainty, B1 and C0 with 10 ps. The A0 and B1 columns give the layouts that the release run of run 28 signs off, B1 made from A0 by ECO at each level: the slices recorded in their whole sign-off runs (`signoff run ... --record`) of run 25 (`3ac0f74`), the packs in those of run 26 (`1f484e1`), and the tops laid out from the files of `1fbc04b` and recorded in partial runs with `--record` (run 28, `c7794ba`); the release run of `c7794ba` gave the same figures again at every level. The clock-net transition figures are `layout-check` on the SPEF files of each level's sign-off run, the flat-timing, hold-buffer, ECO and SLVT figures come from the project's checks (the partitions' on the layouts of runs 25 and 26, which are those of run 28), and the placed utilization from the floorplan check. The C0 column gives the layouts of the RTL before the mends: the C0 slice signed off at `5d6a5b7` (run 18, attempt 8), the C0 pack of `c10ce1d` (run 22, attempt 23) and the nineteenth C0 top of `2aee92f` on those partitions (run 23), each in its whole sign-off run. Earlier runs are listed with their commits in `runs/README.rst`, and each record in `runs/` gives the report lines behind its figures.

| Target | Limit | A0 | B1 | C0 | Runs |
|---|---|---|---|---|---|
| Clock | 938 ps (1,066 MHz); C0 833 ps (1,200 MHz) | setup: slice +20.9 ps (run 25); pack +2.7 ps (run 26); top +36.0 ps (run 28); flat +2.1 ps, inside the pack, and +4.3 ps at `trace_addr[20]` (run 28) | slice +20.9 ps (run 25); pack +7.7 ps (run 26), top +39.1 ps (run 28); flat +6.4 ps at `trace_addr[15]` (run 28) | slice +20.6 ps; pack +3.1 ps; top +7.4 ps; flat +2.0 ps | 28, 26, 25, 18, 22, 23 |
| Hold | A0 5 ps, B1 and C0 10 ps of uncertainty | slice +16.4 ps (run 25); pack +12.0 ps (run 26), top +8.9 ps (run 28); flat +10.1 ps (run 28) | slice +11.4 ps (run 25); pack +6.9 ps (run 26), top +3.9 ps (run 28); flat +5.1 ps (run 28) | slice +10.0 ps; pack +1.7 ps; top +0.6 ps; flat +4.7 ps | 28, 26, 25, 18, 22, 23 |
| Data transition | A0 110 ps, B1 and C0 85 ps | slice 80.6 ps (run 25); pack 95.8 ps (run 26), top 93.1 ps (run 28) | slice 78.5 ps (run 25); pack 72.6 ps (run 26), top 79.9 ps (run 28) | slice 81.3 ps; pack 79.9 ps; top 78.7 ps | 28, 26, 25, 18, 22, 23 |
| Clock-net transition | 60 ps at every tree pin, every corner | worst at SS on the sign-off's wires: slice 45.5 ps, pack 54.0 ps (runs 27 and 28), top 59.2 ps (`clkbuf_2_0__f_top_gate_clock/A`, run 28); skew at SS: slice 18.6 ps, pack 29.3 ps, top 43.9 ps | top 59.2 ps, skew 43.9 ps on B1's sign-off wires (run 28); partitions as A0 | on the flow's own extraction, which reads long clock nets low: slice 49.3 ps; pack 54.4 ps, skew 34.3 ps at SS; top 52.8 ps, skew 35.4 ps at SS (41 ps) | 28, 27, 18, 22, 23 |
| Static IR drop | 2% top, 1% each partition, 3% in all | slice 0.74% (run 25), pack 0.27% (VDD) and 0.31% (VSS) (run 26), top 1.81% (VDD) and 1.70% (VSS) (run 28), worst at the pack, 2.08% and 2.01% with the pack's own | the same grid; top 1.81% (VDD) and 1.70% (VSS) (run 28) | slice 0.91%, pack 0.37%; top 1.17% (VDD) and 1.04% (VSS); worst rail 2.07% in all | 28, 26, 25, 18, 22, 23 |
| Hold buffers | under 10% of cell area | slice 2.29%, pack 3.51% (run 26), top 6.52% (run 28) | slice 2.29%, pack 3.51% (run 26), top 6.50% (run 28) | slice 2.71%, pack 3.87%, top 4.88% | 28, 26, 18, 22, 23 |
| SLVT share | at most 32% of cells | 0% at every level | 0% | slice 4.0%, pack 9.64%, top 16.39% | 26, 18, 22, 23 |
| Cells changed by the ECO | at most 3% of A0's, none moved over 5 um |  | slice 0.03% (no move), pack 0.06% (3.08 um) (run 26), top 0.38%, 86 added and none resized (0.49 um) (run 28) |  | 28, 26 |
| Drain of a half | at most 1,024 cycles | `drain_cycles 1023` | same RTL | `drain_cycles 1023` at 833 ps | 24, 18, 21 |
| Utilization, placed | slice 48%, pack 52% | 47.8%, 51.3% (final layout 46.2%, 53.9%) | placement unchanged | slice 47.7%; pack 53.1%, over 52% (within 52% no routed pack met timing) | 26, 18, 22 |
| Slice cells | 21,000 planned (42,000 locked) | 17,206 at synthesis, 25,847 in the final layout | 25,849 | 17,346 at synthesis, 26,191 in the final layout | 25, 26, 18 |
| Pack cells | 19,000 planned (38,000 locked) | 35,006 at synthesis, 52,164 in the final layout | 52,170 | 34,924 at synthesis, 59,797 in the final layout | 26, 18, 22 |
| Top cells of its own | 10,000 planned (20,000 locked) | 6,719 at synthesis, 22,571 in the final layout (run 28) | 22,657 (run 28) | 6,825 at synthesis, the five partitions included; 23,101 in the final layout | 28, 22, 23 |
| Die | 210 x 462.7 um, fixed at RTL freeze | 210 x 462.7 um | the same | the same | 24, 18 |
| Plain top channels | at most 12 um | 11.85 to 11.99 um between and around the strips, 8 um at the sides | the same | the same floorplan | 04, 19 |
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS** at slice, pack and top in the release run (run 28) | **SIGNOFF PASS** at slice, pack and top in the release run (run 28) | **SIGNOFF PASS** at slice, pack and top, on the RTL before the mend | 28, 18, 20, 22, 23 |

In the release run of run 28 the A0 top's worst static drop was 1.81% (VDD) and 1.70% (VSS), at the pack's supply pins, and with the pack's own 0.27% and 0.31% it comes to 2.08% and 2.01%; the per-rail table below is of run 24, whose grid and partitions' supply pins are those of run 28. Static drop per rail in A0 (run 24), the top's share at each partition's supply pins with that partition's own drop added. B1 leaves the grid as it is:

| Rail | Slices, worst | Pack |
|---|---|---|
| VDD | 1.11% + 0.74% = 1.85% | 1.81% + 0.28% = 2.09% |
| VSS | 1.06% + 0.74% = 1.80% | 1.70% + 0.29% = 1.99% |

The same for C0's nineteenth top (run 23; the seventeenth of run 22 read the same), with the C0 slice's own drop (0.91% and 0.85%, run 18) and the C0 pack's (0.37% and 0.33%, run 22):

| Rail | Slices, worst | Pack |
|---|---|---|
| VDD | 1.16% + 0.91% = 2.07% | 1.17% + 0.37% = 1.54% |
| VSS | 1.03% + 0.85% = 1.88% | 1.04% + 0.33% = 1.37% |

## Running it

You need the installed tools: the `signoff` command, which is the project's sign-off; the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`; OpenROAD-flow-scripts in `$FLOW_HOME`; and the ASAP7 platform that it ships. Make `build/` a link to a folder under `/var/cache` if you want the results to outlive the work tree.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs three parts side by side, each with its own log in `build/`. The released grade's part places the slice and checks it (constraints that match nothing, unconstrained endpoints, macros, supplies, the floorplan and scan targets, and the floorplan check on its bad input in `tests/cases/`), proves the placed slice equal to the RTL, places and checks the pack, synthesizes the top, runs the sign-off command's early checks on every level, and its lock, design, bench and mutant checks on every level, with coverage on the top. It also runs the four-state reset check, the failing cases of the own checks that need no layout, and the check that the files of release 1.1 are unchanged, with its failing case. C0's layout part does the same for the C0 slice, pack and top up to their early sign-off, after holding C0's design descriptions to `scripts/c0_designs.py`, and C0's bench part runs lock, design and bench on every C0 level, coverage and mutants on the C0 top, and the reset check on C0's RTL. On a clean clone of `c7794ba`, beside the release run, CI passed in 24 minutes 21 seconds (run 28).

    make signoff

rebuilds every level of A0 to GDS, the partitions first and their views for the top, and runs a release sign-off (`signoff run --release`) of each level in turn. It then makes B1 by ECO, the partitions first and the top on the parasitics of its A0 run, gives each B1 level a release sign-off, and runs the project's own checks of both revisions. It fails if any of them fails. `make signoff-c0` does the same for C0 (its levels' flows, release sign-offs and own checks); C0's placed utilization is judged by the floorplan check at placement (`make ci`). On a clean clone of `c7794ba` with an empty home the A0 and B1 part ran as one command and passed in 226 minutes, with CI beside it for 24 of them (run 28); on a fresh clone of `7fc34c3` it passed in 141 minutes (run 15). In run 24 the slice's and the pack's flows took 3 and 6 minutes, the top's about 8 from synthesis, the ECOs under 10 minutes each, and the whole runs on 12 threads 10 to 22 minutes for a partition and 43 minutes for the A0 top, whose DRC check took 33 of them, with other jobs beside them. A release run compares the figures with `runs/signoff.csv` and cannot record, so a level's first figures are recorded by a run of its own with `--record`.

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
| `make release-check` | the files of release 1.1 are unchanged |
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
| `release/` | the checksums of the files of release 1.1, written by `scripts/release_files.py` |
| `eco/` | the B1 ECO script of each level |
| `pins/` | each level's pin order, generated from its layout by `scripts/pin_order.py` |
| `tests/` | the benches of the own checks and their bad inputs |
| `tools/` | the tools' command lines, the synthesis script and the tool notes |
| `signoff/` | the sign-off configuration of each level, revision and grade, the locked limits and the open items |
| `runs/` | the table of runs and a record of each |

## Open items

C0 is open: its layouts are of the RTL before both mends, and one of its own checks is missed. `signoff/pending` gives each open item below with its figure (`c0-mended-rtl`, `c0-pack-floorplan-check`):

- C0's signed-off layouts (runs 18 to 23, up to `fad2ffe`) are of the RTL before the mend of the lane enables and the timeout log (run 24) and before lanes joined a step at `cap_open` (run 25). C0 was not built from the files of runs 25 to 28, and it did not build from those of run 24: its partitions route (the pack at -1.6 ps of setup at SS in the router's timing), but its top misses setup by 169.5 ps at SS after the clock tree, and its routed step stops in `flow/rbs_top_c0/post_route.tcl` at line 186 on a net whose wire the step has destroyed. The scripts of C0's top and pack stay in the tree and run on `fad2ffe`; `make signoff-c0` runs C0 and fails for now. C0's pack keeps the released beat FIFO floorplan, with the low half unmirrored.
- The C0 pack's placed utilization, 53.1% against 52% (runs 18, 20, 21 and 22), and 53.6% where CI places it from the RTL of run 25 (run 26). None of its 23 attempts met timing within 52%. Within 52% its best routed layout (attempt 7) missed setup by 16.7 ps on the register bus inputs; the signed-off pack (attempt 23) keeps the released floorplan with the placer's repair at 85 ps, which the beat FIFO's write path needs there. Attempt 18, whose global placement made no repair, placed 49.8%, but left that repair to the clock tree step, which came to 7,667.5 um2 against attempt 23's 7,692.6 um2, and routed it left 15 data pins over 85 ps. Two C0 copies of the beat FIFO that wrote each beat a cycle later placed at 52.8 to 52.9% and did not route (run 20).

Not a miss, but close to its limit: the A0 and B1 tops' worst clock pin, `clkbuf_2_0__f_top_gate_clock/A`, reads 59.2 ps at SS on the sign-off's wires, 0.8 ps under 60 ps, at the end of a 116 um net that a `BUFx24` drives, and the skew of the top's registers is 43.9 ps at SS against 47 ps (run 28). The sign-off command itself holds clock pins to the 110 ps data limit in its `electrical` check and reads clock slew at TT only in its `clocks` check, so `layout-check` on the sign-off's SPEF files is the check of the 60 ps clock limit at every corner. The C0 slice's worst data transition is 81.3 ps at a `scan_en` leaf, 3.7 ps under 85 ps (run 18, `5d6a5b7`).

What remains weak in the released grade:

- A lane that owes words joins a step at its `cap_open`, 5 core edges after the `step_clk` edge that registers `step_stop` in every join of the bench (the specification allows the 5th or 6th). The bench offers a joining lane's words 16 core cycles after that edge, so no test offers them at the 8th, the earliest that the specification allows.
- While a step waits behind a flush, its lanes are open, so `LANE_DONE` reads 1 for them and `STATUS` bit 26 reads 0 until the walker starts the step. The reference model predicts `LANE_DONE` 0 for a lane that joined and bit 26 at 1 in that window, and no test reads either there. The model also counts a timeout from the rise of `step_stop`, where the walker counts a step behind a flush from the 3rd edge before the swap, so the bench checks less than it could there.
- The specification does not say whether `FRAME_LAST` may be written in the rest of a handshake that a core reset cut short, which the walker answers as for `RUN` at 0. The bench writes it after that handshake has ended.
- The A0 pack's setup at SS is +2.7 ps, on `rec1_data[0]` into a register of lane 1's record skid, and A0's flat setup +2.1 ps inside the pack, from lane 3's `beat_valid` to the high FIFO half's write data (runs 26 and 28). The pack's worst data pin reads 95.8 ps (`trace_addr[24]`), where the band above the beat FIFO is its most crowded: the global router's overflow on the placed pack is 6,822 tracks, and detailed routing left no violation.
- B1's flat hold at FF is +5.1 ps with 10 ps of uncertainty, and B1's top's +3.9 ps in the sign-off's slack check (run 28).
- The trace outputs' flat setup depends on which part holds the register nearest the mean arrival, from which their budget counts: on run 27's layout they read +22.6 to +33.4 ps against one in the pack and -2.2 to -2.4 ps against one in slice 2, as the gate tree's and the split's drivers were sized. The pack's branch leads by up to 25 ps for that, and on the tops of run 28, whose reference register stands in slice 3, the worst reads +4.3 ps (A0, `trace_addr[20]`, whose port buffer the top's repair left a `BUFx2`) and +6.4 ps (B1). The lead was set from that one layout.
- The top's routed repair inserted 1,343 hold buffers for the 8 endpoints that it found under its margin, and 405 hold buffers now lead to the second pass-through stage's data pins, where run 27's top had none (run 28); the top's hold buffers are 6.52% of its cell area, against 4.37% in run 27. Why the repair padded those paths was not traced.
- The top's tree step moves a chain of tree buffers that runs round a partition to its last buffer when its path is over 1.3 times the straight distance (`CTS_CHAIN_DETOUR`). The factor comes from one layout (run 26, two chains at 1.46 and 2.60); a chain that detours less still runs round.
- The top's ECO reads the setup of an output port against its reference register's early clock arrival, as the router's timer does, and holds 5 ps there: `trace_addr[22]` read 4.8 ps in its rounds where the sign-off read +57.0 ps on the A0 top, and its port buffer was sized up for it (run 26).
- The workload holds a half with each slice's first base off a window to 1,032 cycles, while the specification gives up to 1,037 cycles for first-base offsets such as 15, 1, 1, 1. The offsets that its seed draws do not reach the bound; the check is left as it is.
- The top's ECO judges its rounds on OpenROAD's extraction of its DEF against 77 ps, because the sign-off read up to 1.09 times that extraction's slew on the pins over 70 ps. That ratio was measured on one layout, that of run 14. The A0 top's routed rounds use the same extraction, and the sign-off read 84.0 ps at `load_slew18127/A`, a pin that those rounds had read at 76 ps or less (run 24).
- The hand-off SPEF files are extracted by OpenROAD from the final DEF, and on the B1 top the sign-off read up to 1.18 times their slew (median 1.007; measured on the hand-off of `eaf4317` against the release run's parasitics, run 15), since it sets its own via resistances. The sign-off's SPEF files of each level are in `build/signoff/` after `make signoff` (see `doc/integration.rst`).
- Mutant survivors in the slice's whole runs, within the bars: the corner-turn's running flag, equivalent because no row is queued between a drain's last record and the next `cap_drain`; the reset of a lane's capture-list valid bits, which are read only after `cap_start` has cleared them; a lane's row request cleared only at `cap_end` and not when the lane leaves active, which no test tells apart; and, in the draw of run 26, the reset term of the record skid's `in_ready`, for which no test was written. The sign-off's mutants catch 29 of 30 and 18 of 20 in the slice in run 25, and 28 of 30 and 18 of 20 in runs 26 to 28. The reset gating of the pack's capture outputs is not in the current draw, and the bench cannot assert it, because the sign-off bench may not reach inside the design and every partition takes the same reset.
- The handed-off top constraints count `step_stop` and `step_done` from the edge of `step_clk` at its port, because the router's copy of the mean-arrival helper leaves out the scan lockup latch that the sign-off counts from, about 110 ps later at SS, against budgets of 2.0 ns (run 17).
- The SRAM timing views are typical only, so every path through an SRAM is an estimate with a 10% derate.
- For C0, flat timing (`flow/scripts/flat_timing.tcl`) bounds the paths into the pack's two synchronizers and the resets' first stages at A0's 938 ps, not C0's 833 ps. The reset paths keep at least 537.6 ps of slack against 938 ps, and the pack's own sign-off bounds its synchronizer paths at 833 ps; the flat check itself was not run at 833 ps (run 21).
- C0's hold margins are thin: +1.7 ps at FF in the pack's whole run (run 22) and +0.6 ps in the nineteenth top's (run 23), on lane 3's record inputs into its skid and on lane inputs into slice 2. The top's routed repair gives the paths from its inputs 10 ps more of hold than the rest, since the router's extraction read those paths about 8 ps better than the sign-off.
- The C0 top's last routed rounds judge data transition on OpenROAD's extraction and timing at 76 ps, because the sign-off read up to 1.07 times that on the sixteenth top's pins over 85 ps; that ratio was measured on one layout. The router's own timing left out the nets behind the slices' `reg_rdata` outputs, which their timing views give no arc, and read a constant control net at 50.2 ps where the sign-off read 447.3 ps (run 22, thirteenth top).
- The greatest length that `tools/pre_route_c0.tcl` gives each clock net before global routing changed nothing on the pack (attempt 19 of run 22); the clock nets that detailed routing takes the long way are mended after it, by routing them again.
- The sign-off command times an output port's setup against its reference register's late clock arrival with no reconvergence pessimism removed, where the router's timer and the project's flat timing take the early arrival with it removed: on the C0 top, 558.9 ps against 485.7 + 23.4 ps at SS, so that the sign-off read `trace_strb[10]` 49.9 ps better (run 23). Flat timing holds the top's outputs to the stricter reading.
- The C0 top's clock skew is mended after routing by moving leaves whose registers are late (run 23); the tree step itself still balances on placement wires, and the legs of its long clock nets stand beside their drivers.
