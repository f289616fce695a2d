# Lislethread-RBS

Lislethread-RBS is the clock-stop readback scanner of an emulator module controller. Each time the emulation clock stops, it takes the configuration-frame words that the module's FPGAs read back on 32 lanes, checks each frame's CRC-32, keeps the probed words of 32 steps in SRAM, corner-turns them into records of 32 samples of one signal, drops the records that no probe keeps, and writes the rest as 512-bit beats to the LPDDR5X-8533 trace memory. A 512-bit host link passes through it in two register stages. It is built on ASAP7 at 1,066 MHz as a top with four copies of a slice partition and one pack partition, 36 SRAMs in all.

<img src="doc/images/top_placed.png" alt="Placed top: four slices and the pack as strips, with the channels between them" width="144">

The picture is the placed top of run 05 (slices 0 and 1, the pack, slices 2 and 3 from north to south), drawn by `make readme-image LEVEL=rbs_top`.

**Status: revision A0 is not signed off.** The slice partition is routed and gives SIGNOFF PASS in a whole run of the sign-off command (run 07). The pack is routed and fails four checks, listed in `signoff/pending`. The top is placed on views of the placed partitions and not routed. Revision B1 has not been started. The RTL is not frozen.

## Targets and results

Figures come from the runs in `runs/`, named in the last column with their commit. Timing is at SS with 5% OCV and 28 ps setup uncertainty, with ideal clocks where the level is only placed.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock | 938 ps (1,066 MHz) | routed slice, sign-off: setup +28.0 ps at SS, hold +14.9 ps at FF | 07, `0f89f54` |
| | | routed pack: -942.7 ps at SS on its step_clk scan chain, since re-constrained | 08, `1763fd9` |
| | | placed WNS in func: slice +4.5 ps, pack -3.3 ps, top -39.6 ps | 05, `dfea822` |
| Placed slack before the clock tree | no worse than -47 ps | met at every level; shift: +868.8, +782.2, +539.5 ps | 05, `dfea822` |
| Drain of a half | at most 1,024 cycles | `drain_cycles 1023` | 06, `803af71` |
| Slice cells | 21,000 planned (42,000 locked) | 17,298 | 05, `dfea822` |
| Pack cells | 19,000 planned (38,000 locked) | 34,790 | 05, `dfea822` |
| Top cells of its own | 10,000 planned (20,000 locked) | 6,729 at synthesis | 05, `dfea822` |
| `RECORD_SAMPLES` | 16 to 32 | 32; 16 was not built | 01, `7a9afb9` |
| Utilization | slice 48%, pack 52% | 47.5%, 50.8% | 05, `dfea822` |
| Plain top channels | at most 12 um | 11.85 to 11.99 um between and around the strips, 8 um at the sides | 04, `4af6845` |
| Die | about twice as tall as wide | 210 x 462.7 um | 05, `dfea822` |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | 05, `dfea822` |
| Setup and hold uncertainty, port budgets, derates | as locked | sign-off early run passes at every level | CI, `dfea822` |
| Hold uncertainty 5 ps (A0) and repair margin | 12 ps over the uncertainty | slice +14.9 ps at FF; pack +7.6 ps | 07, 08 |
| Transition, data and clock | 110 ps and 60 ps | slice: data 79.1 ps at SS, clock 36 ps at TT, electrical check passes; pack: scan_mode at 250 ps | 07, 08 |
| Hold buffers | under 10% of cell area | slice 2.1%, pack 3.4% | 07, 08 |
| Static IR drop | 2% top, 1% each partition | slice 0.74%, pack 0.34%; top not routed | 07, 08 |
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS; pack and top open, every unmet check in `signoff/pending` | 07, `0f89f54` |

## Running it

You need the installed tools: the `signoff` command, which is the project's sign-off; the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`; OpenROAD-flow-scripts in `$FLOW_HOME`; and the ASAP7 platform that it ships. Make `build/` a link to a folder under `/var/cache` if you want the results to outlive the work tree.

The test command, which CI runs through `.ci/run`, is:

    make ci

It places the slice and checks it (constraints that match nothing, unconstrained endpoints, macros, supplies, the floorplan and scan targets, and the floorplan check on its bad input in `tests/cases/`), proves the placed slice equal to the RTL, places and checks the pack, writes the partition views, runs the sign-off command's early checks on every level, and runs its lock, design, bench and mutant checks on every level. Other targets are listed in `flow/README.rst`: `make synth`, `make place`, `make timing`, `make congestion` with `LEVEL=rbs_slice`, `rbs_pack` or `rbs_top`, and for a partition `make cts`, `make route` and `make final`, which writes the DEF, netlist and GDS that `signoff run signoff/LEVEL.toml` reads. `make scan-shift LEVEL=rbs_slice` flushes a pattern through every chain of a routed partition, and `make reset-x` runs the four-state reset check.

## Where things are

| Path | Contents |
|---|---|
| `doc/specification.rst` | the design, its floorplan, clocking, resets and derived sizes |
| `doc/interface.rst` | ports, registers, tables, packets, and the outcome wherever requests meet |
| `doc/design_review.rst` | the review findings and what covers each |
| `rtl/`, `models/` | the RTL, one module per file, and own models of the three SRAM macros and the clock gate cell |
| `model/`, `tb/` | the reference model and the self-checking testbench (twelve runs) |
| `constraints/` | SDC for each level in `func` and `shift` |
| `flow/`, `scripts/` | the layout flow's settings and scripts, and the floorplan check |
| `tools/` | the tools' command lines, the synthesis script and the tool notes |
| `signoff/` | the sign-off configuration of each level, the locked limits and the open items |
| `runs/` | the table of runs and a record of each |

## Open items

- The pack's four failing checks (run 08): its step_clk scan chain, now re-constrained but not rerouted, the record inputs into its skids, the slew on `scan_mode` and two port buffers, and the RTL assertions under random starts.
- The top's clock trunk, routing and GDS, views written from routed partitions, and a whole sign-off run of the top.
- The own scripts not written yet: clock slew at every pin of every tree at every corner, flat timing across the hierarchy, skew and insertion, hold-buffer area, SLVT share and the count of cells that B1 would touch. The scan shift check (`make scan-shift`) and the four-state reset check (`make reset-x`) exist.
- The top's global route overflows in the north and south channels, where the pass-through bus runs along the channel between its pins and its stages.
- The slack of run 05 is with ideal clocks. The slice's answer into the configuration port (-39.6 ps at the top) and the pack's compaction lane (-3.3 ps) are the worst paths.
- Mutant survivors, each within the sign-off bars: a compaction lane's stall and drain-end conditions (the top and the pack), which act only in a window of one or two cycles that the bench has not reached; the corner-turn's running flag, taken as equivalent in legal use; a lane's row request near a timeout, where the specification leaves the outcome free; and the reset gating of the pack's capture outputs, which the slice, in reset on the same edges, cannot observe in simulation.
- RTL assertions can fire from a random two-state start in the first three cycles, before the synchronized reset acts. That fails the pack's gate-level check, whose bench simulates the slices as RTL.
- The partitions' timing views come from placed databases, with ideal clock latency and without the shift mode's arcs.
- Revision B1 (10 ps hold uncertainty, 85 ps data transition) and the count of the cells it would touch.
