# Lislethread-RBS

Lislethread-RBS is the clock-stop readback scanner of an emulator module controller. Each time the emulation clock stops, it takes the configuration-frame words that the module's FPGAs read back on 32 lanes, checks each frame's CRC-32, keeps the probed words of 32 steps in SRAM, corner-turns them into records of 32 samples of one signal, drops the records that no probe keeps, and writes the rest as 512-bit beats to the LPDDR5X-8533 trace memory. A 512-bit host link passes through it in two register stages. It is built on ASAP7 at 1,066 MHz as a top with four copies of a slice partition and one pack partition, 36 SRAMs in all.

<img src="doc/images/top_placed.png" alt="Placed top: four slices and the pack as strips, with the channels between them" width="144">

The picture is the placed top of run 10 (slices 0 and 1, the pack, slices 2 and 3 from north to south, with the pass-through stages in the north and south channels and the configuration port below slice 0), drawn by `make readme-image LEVEL=rbs_top`. `doc/images/slice_routed.png` and `doc/images/pack_routed.png` show the routed partitions (`make routed-image LEVEL=...`).

**Status: revision A0 is not signed off.** The slice and the pack each give SIGNOFF PASS in a whole run of the sign-off command (run 11). The top gives SIGNOFF OPEN in its whole run (run 12): 27 checks pass, DRC and LVS among them, and its static drop and three slew pins stay open, listed in `signoff/pending` with their figures. The project's own checks leave two more items open, the top's hold-buffer share (10.05%) and the pack's final utilization (53.76%). The RTL is frozen at commit `fc04857`: the runs of this pass called for no change to it. Revision B1 has not been started.

## Targets and results

Figures come from the runs in `runs/`, named in the last column. Timing is at SS (setup) and FF (hold) with 5% OCV, 28 ps of setup and 5 ps of hold uncertainty, on the sign-off command's own extraction unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 938 ps (1,066 MHz) | setup: slice +25.3 ps, pack +7.2 ps, top +20.6 ps; flat across every partition +18.4 ps | 11, 12 |
| Hold, A0 | 5 ps uncertainty | slice +15.3 ps, pack +10.2 ps, top +9.8 ps; flat +10.7 ps | 11, 12 |
| Drain of a half | at most 1,024 cycles | `drain_cycles 1023` | 11, 12 |
| Slice cells | 21,000 planned (42,000 locked) | 17,290 at synthesis, 25,311 in the final layout | 11 |
| Pack cells | 19,000 planned (38,000 locked) | 35,457 at synthesis, 51,530 in the final layout | 11 |
| Top cells of its own | 10,000 planned (20,000 locked) | 6,724 at synthesis, 22,741 in the final layout | 12 |
| Utilization | slice 48%, pack 52% | placed: 47.5%, 50.8%; final layout: slice 45.2%, **pack 53.76%** (open) | 05, 11 |
| Plain top channels | at most 12 um | 11.85 to 11.99 um between and around the strips, 8 um at the sides | 04 |
| Die | about twice as tall as wide | 210 x 462.7 um | 05 |
| Clock-net transition | 60 ps at every tree pin, every corner | worst at SS: slice 49.9 ps, pack 45.7 ps, top 58.3 ps | 11, 12 |
| Data transition, A0 | 110 ps | passes at slice and pack; **top: 3 pins over, worst 123.4 ps** (open) | 11, 12 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) at every level | 11 |
| Hold buffers | under 10% of cell area | slice 2.1%, pack 2.3%, **top 10.05%** (open) | 11, 12 |
| Static IR drop | 2% top, 1% each partition | slice 0.74%, pack 0.34%; **top 2.84% on VDD, 3.07% on VSS** (open) | 11, 12 |
| Cells that B1 would add or resize | under 2% per level | slice 0, pack 2, top 1 | 11, 12 |
| Sign-off | SIGNOFF PASS at every level | slice and pack: SIGNOFF PASS; **top: SIGNOFF OPEN** (static drop, slew) | 11, 12 |

## Running it

You need the installed tools: the `signoff` command, which is the project's sign-off; the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`; OpenROAD-flow-scripts in `$FLOW_HOME`; and the ASAP7 platform that it ships. Make `build/` a link to a folder under `/var/cache` if you want the results to outlive the work tree.

The test command, which CI runs through `.ci/run`, is:

    make ci

It places the slice and checks it (constraints that match nothing, unconstrained endpoints, macros, supplies, the floorplan and scan targets, and the floorplan check on its bad input in `tests/cases/`), proves the placed slice equal to the RTL, places and checks the pack, synthesizes the top, runs the sign-off command's early checks on every level, and its lock, design, bench and mutant checks on every level, with coverage on the top. It also runs the four-state reset check and the failing cases of the own checks that need no layout.

    make signoff

rebuilds every level to GDS, the partitions first and their views for the top, runs a whole sign-off of each level in turn, and then the project's own checks. In this pass its steps were run one by one (runs 11 and 12), not as the one command. Each level's flow took 15 to 25 minutes on 8 threads, and a whole sign-off run 20 minutes for a partition and over an hour for the top, most of it in DRC. The own checks also run alone:

| Target | What it checks |
|---|---|
| `make layout-check LEVEL=...` | slew at every clock tree pin at every corner and mode (60 ps), skew and insertion, utilization, SLVT share, hold-buffer area and the cells that B1 would touch |
| `make flat-timing` | setup and hold of the whole design at SS and FF, every partition's netlist and extracted wires linked in, and the spread of the four slices' clock latency |
| `make scan-shift LEVEL=...` | a pattern shifted through every chain, at the top through every partition |
| `make reset-x` | a four-state simulation in which no control output is unknown after reset |

Each has a `-fails` target that runs it on a bad input and passes only when the check fails. Other targets are listed in `flow/README.rst`.

## Where things are

| Path | Contents |
|---|---|
| `doc/specification.rst` | the design, its floorplan, clocking, resets and derived sizes |
| `doc/interface.rst` | ports, registers, tables, packets, and the outcome wherever requests meet |
| `doc/design_review.rst` | the review findings and what covers each |
| `rtl/`, `models/` | the RTL, one module per file, and own models of the three SRAM macros and the clock gate cell |
| `model/`, `tb/` | the reference model and the self-checking testbench (twelve runs) |
| `constraints/` | SDC for each level in `func` and `shift` |
| `flow/`, `scripts/` | the layout flow's settings and scripts, and the project's own checks |
| `tests/` | the benches of the own checks and their bad inputs |
| `tools/` | the tools' command lines, the synthesis script and the tool notes |
| `signoff/` | the sign-off configuration of each level, the locked limits and the open items |
| `runs/` | the table of runs and a record of each |

## Open items

- The top's static drop is 2.84% on VDD and 3.07% on VSS at the slices' supply pins, against its 2% (run 12). M8 and M9 at their densest pitch took it down from 5.07%; the M7 straps and their vias to the partitions' M6 straps come next.
- Three data pins of the top are over 110 ps at SS (worst 123.4 ps): a buffer that drives 124 um from the west channel into the channel below slice 0, and the last channel repeater of `step_done`, which drives 92 um to the north edge.
- The top's hold buffers are 10.05% of its cell area, just over the limit: without the hold buffer cells, which had caused a slew miss, the repair after routing puts plain buffers on the 514 pass-through inputs.
- The pack's final layout holds 53.76% of its free core area against 52%. The placed design holds 50.8%, which the floorplan check judges; the clock tree and the hold repair add the rest.
- `tools/post_route.tcl` still frees the hold buffer cells for a level that sets `HOLD_CELLS`, which no level does since run 12. It goes with the next rebuild of the partitions, whose routed layouts it would otherwise move for nothing.
- Revision B1 (10 ps hold uncertainty, 85 ps data transition) is not started. The layout check counts the cells it would touch: 0 in the slice, 2 in the pack and 1 at the top.
- Flat timing restates the pack's two synchronizer exceptions and the scan crossings at the pack in its own script, and the top's reset exceptions name partition pins, which a flat netlist does not take as endpoints, so the reset paths into the partitions are not bounded there.
- `make signoff` has not been run as one command; its steps were run one by one in runs 11 and 12.
- Mutant survivors, each within the sign-off bars: a compaction lane's stall and drain-end conditions, which act only in a window of one or two cycles that the bench has not reached; the corner-turn's running flag, taken as equivalent in legal use; a lane's row request near a timeout, where the specification leaves the outcome free; and the reset gating of the pack's capture outputs, which the slice, in reset on the same edges, cannot observe in simulation.
- The SRAM timing views are typical only, so every path through an SRAM is an estimate with a 10% derate.
