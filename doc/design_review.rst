Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and saw only the requirements and the plan. Each finding below gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. No requirement was eased. The second table holds the cases of a second reading of the plan, and the third the review of the specification itself.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Cover
   * - Each cycle a slice emits bit b of words 2p and 2p+1. With an ID of word base plus rank within the word, the two records fall in windows 32 apart, and a full-probe half takes 2,048 cycles or more.
     - serious
     - A kept record's ID is the block base, from the even word's entry, plus the number of records of the block kept before it, even before odd. Bases are numbered contiguously in drain order.
     - bench ``workload`` (``drain_cycles``), bench ``sparse`` (every address and strobe against the model)
   * - ``core_rst_n`` falls just after an edge while ``host_in_valid`` and ``host_in_ready`` are high. A registered ready stays high to the next edge, the host retires a beat, and the resetting stage loses it. Other readys and valids alike.
     - serious
     - Every ready and valid output, ``step_done`` included, is gated by its domain's synchronized reset.
     - bench ``resets`` (no transfer while in reset, an access in the first cycle after it)
   * - A lane that sends 129 words for two 64-word frames leaves one word over, which becomes word 0 of the next step, so every later step fails its CRC. A lane that sends 127 is never done and ``step_done`` never rises.
     - serious
     - A finished or disabled lane holds ``lane_ready`` high and discards words with ``OVERRUN``. A configured step timeout stops the lanes that have not finished and completes the step.
     - bench ``errors``
   * - The walker raises done, then ``step_rst_n`` is asserted before ``step_done`` reaches the port. If the step side's copy of ``step_stop`` resets to 0, the walker takes it as the release and goes idle while the emulator waits.
     - serious
     - The step side's copy of ``step_stop`` and the done synchronizer take no reset. Only ``step_done`` is held low.
     - bench ``resets`` (a step reset in each phase and each cycle of the crossing)
   * - At 16 samples a signal gives two records a half under one ID, and the second overwrites the first.
     - serious
     - At 16 samples the drain would read steps 0 to 15 first and the window would hold one array per 16-step group. ``RECORD_SAMPLES`` is kept at 32, so this case does not arise, and 16 was not built.
     - bench at 32 samples; the README records that 16 was not built
   * - The pack outline of 170 x 56 um cannot hold its SRAMs and the buses that pass the 64x256 macros on M5.
     - serious
     - The pack is 194 x 64 um with a band of about 17 um beside each FIFO macro, and the die 210 x 416 um.
     - placement and global route of the pack (overflow in the FIFO bands), measured utilization
   * - Every SRAM input has a 50 ps hold check. With A0 repaired to its own 5 ps, revision B1 must touch a quarter to a third of the pack's 644 SRAM inputs, 2 to 3% of its cells.
     - serious
     - A0 repairs hold in both modes with at least 10 ps of margin over its uncertainty and leaves whitespace along the SRAM pin edges.
     - count of the cells that B1 would add or resize at each level, under 2%
   * - A beat needs 512 data bits, a strobe and an address, and the macros hold 512.
     - minor
     - A 64-entry queue of flops beside the FIFO holds each beat's window, half sequence number and strobe.
     - pack size at synthesis, bench ``sparse``
   * - The last block of a half never leaves the corner-turn, so the drain never finishes.
     - minor
     - A 33rd block period with no SRAM read, and the drain is done after its last record.
     - bench ``workload`` (completion at every swap)
   * - From an unknown start, a register behind a closed clock gate never takes its reset.
     - minor
     - Each gate's enable is forced on while its domain is in reset.
     - four-state reset simulation, gate-level runs from random starts
   * - In ``shift`` the hop from a step flop into a core flop needs up to 250 ps of hold delay that a clock-to-clock false path would hide.
     - minor
     - The step flops stand at the head of a pack chain with a ``DLLx1`` lockup latch, and the crossing exceptions name the synchronizer pins.
     - scan shift simulation, shift-mode hold at FF
   * - The kit's models of two SRAMs OR each write into the stored word.
     - minor
     - The project has its own model of all three macros.
     - bench ``config`` (a table entry rewritten and read back)
   * - The top's M7 cannot join the pack's vertical M5 straps.
     - minor
     - Horizontal M6 straps over the pack in the top grid.
     - the top's grid and IR checks
   * - A clock trunk tapped in order down the die gives slice 3 about 120 ps more latency than slice 0 at SS.
     - minor
     - A trunk to the pack's level, then a branch buffer halfway between each pair of slice clock pins, so that the four legs match.
     - ``make flat-timing``: the four slices' mean latency within 15.3 ps at SS and FF (limit 30 ps, run 12); ``make layout-check``
   * - The die heights added to 408 um against 410.
     - minor
     - Corrected to 416 um.
     - floorplan check in CI

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Cover
   * - Lane 5 pauses after frame B of three until the step timeout. In the next step its FPGA sends the late frame C first, so the lane takes C, A and B of two steps as one readback with good CRCs, and stores wrong samples with no error. A core reset in mid-step leaves words behind alike.
     - serious
     - A timeout clears the lane's ``LANE_EN`` bit and sets ``FAILED``, and the disabled lane discards every word until configuration enables it again between steps. A core reset clears every ``LANE_EN`` bit.
     - bench ``errors`` (late words discarded, the re-enabled lane's next step correct), bench ``resets``
   * - ``core_rst_n`` falls 100 ps before an edge while ``trace_valid`` is 1. An asynchronously asserted gate drops the valid inside the receiver's setup window, and a clock gate's forced enable can make a runt pulse.
     - serious
     - The reset is synchronized on assertion as well as release, through two flops and one register at each level, and that registered reset gates the outputs, forces the clock gates and resets the logic. The minimum reset lengths cover it.
     - bench ``resets`` (outputs change only after an edge, the stated three-edge latency)
   * - The emulator stops after 40 steps. Steps 32 to 39 stay in the filling half, since only a full half swaps, and a core reset loses them.
     - serious
     - A ``FLUSH`` command swaps and drains a partly filled half between steps. Samples of the steps not stored read 0, and ``DRAIN_STEPS`` gives the count.
     - bench ``flush``
   * - Lane 3 times out in step 70, whose row still holds the words of step 6, and the drain emits them as good samples. Software that reads the error bit later cannot tell which sample is bad. A CRC error alike.
     - serious
     - An error log of 16 entries records the kind, half sequence number, step and lane of every CRC error and timeout, and the walker withholds ``step_done`` while it is full.
     - bench ``errors`` (log contents, a full log holding ``step_done``)

Review of the specification
---------------------------

The specification changed the plan in several places, so it was reviewed in the same way before the RTL was finished.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Cover
   * - A disabled lane is enabled in the middle of step N. It goes idle with ``lane_ready`` low, its FPGA holds the second frame of step N, and in step N+1 the lane takes that frame as its first, with a good CRC. The offset can last from step to step, and nothing at the ports tells the host when enabling is safe. A core reset leaves the same state.
     - serious
     - A lane that was disabled or stopped in a step, that missed a step or that has left a core reset owes words. Setting its ``LANE_EN`` bit makes it discard until the walker next opens a step (``cap_open``, a fixed time after the ``step_clk`` edge, even for a step behind a flush) and then take part in that step, so its FPGA's late words are discarded. A lane that owes nothing goes to idle at once. ``DISCARD`` flags words discarded while disabled, and ``STATUS`` bit 26 shows a step in progress.
     - bench ``errors,enables`` (re-enabled lanes, a late frame, the first step after reset, a step behind a flush, a step cut by a core reset), bench ``resets``
   * - ``drain_cycles`` is defined nowhere, and with a slice's first base at 8 the FIFO needs 516 slots, so a trace-port figure is 1,031.
     - minor
     - The figure is defined at the trace port in the sustained workload with bases on window boundaries, and the longer drain for unaligned bases is stated.
     - bench ``workload``
   * - The lane stops at an entry that can never match, or skips it. The two readings give different trace data.
     - minor
     - The lane compares only the current entry, and nothing after an entry that it passes is kept.
     - bench ``sparse``
   * - ``FRAME_LAST`` of 0 and a ``FRAME_LAST`` write during a step have no stated outcome.
     - minor
     - One-word frames whose word must be 0, and writes between steps only.
     - bench ``errors``
   * - A timeout that expires beside a lane's last word, ``RUN`` changed during a step, an ``ERRLOG`` read of an empty log beside a new entry, and a table write caught by a reset have no stated outcome.
     - minor
     - Each outcome, or that it is free, is in the table of requests that meet and in the reset section.
     - bench ``errors``, ``config`` and ``resets``
   * - The step count in ``STATUS`` cannot show 32 while a swap waits.
     - minor
     - The field is bits 5:0.
     - bench ``backpressure``
   * - A ``TRACE_BASE`` write with beats queued can be read two ways, and the scope of ``STATUS`` bit 24 is not stated.
     - minor
     - The value when the beat leaves the FIFO applies, and bit 24 stays 1 until the half's last beat has left.
     - bench ``config``
   * - The half sequence number in a trace address could be the drained half's or the filling half's.
     - minor
     - It is the drained half's, the number that its error log entries carry.
     - bench ``workload``
   * - A packet whose addresses pass ``0xffff`` has no stated outcome.
     - minor
     - Addresses wrap to ``0x0000``.
     - bench ``config``
   * - The reset's edges are not numbered, a reset withdraws valids against the valid rule, and the pass-through silently loses up to four beats.
     - minor
     - The edges are numbered in the reset section, the valid rule has the reset exception, and the pass-through's loss is stated with the rule to reset it only while the host link is idle.
     - bench ``resets``
   * - A read-modify-write of ``LANE_EN`` can enable again a lane that a timeout has just stopped.
     - minor
     - ``LANE_EN_SET`` and ``LANE_EN_CLR``.
     - bench ``config``
   * - A lane can write a row every four cycles, not eight, and a hold margin of 10 ps leaves revision B1 short by up to 1 ps in flat timing.
     - minor
     - Both figures are corrected. A0 repairs hold with 12 ps of margin in the partitions and 10 ps at the top, whose hold buffers sit on the pass-through inputs; flat hold at FF is +10.7 ps (run 12), which leaves B1 5.7 ps.
     - hold at FF in ``make flat-timing``, the B1 count of ``make layout-check``

Speed grade C0
--------------

The plan of speed grade C0 was read in three rounds by reviewers who had no part in it, with only the requirements and the plan: the first on its budgets and limits before the limits were locked, the second on the plan of changes that followed the trial at 833 ps (run 16), and the third on a later write of the pack's beat FIFO, before its RTL (the last three rows). That change was built in two forms and taken back, since neither pack routed and both placed over 52% (run 20). No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - Failing case
     - Severity
     - Fix
     - Cover
   * - Outside delays scaled with the period (pass-through 417 ps) let ``host_out_*`` take 833 - 417 - 28 = 388 ps, and the neighbour's unchanged 470 ps then needs 886 ps in an 833 ps period.
     - serious
     - C0 keeps A0's outside delays at the top's ports (420, 330, 375 and 470 ps, 2.0 ns for the handshake).
     - the top's C0 sign-off, port budgets (``sdc``) and slack
   * - A 10% area allowance let C0 place at 52.3% in a slice and 55.9% in the pack, above the 48% and 52% of the requirements.
     - serious
     - C0 keeps 48% and 52% at placement, and its changes are nearly free of area.
     - the floorplan check on each C0 placement (``make LEVEL=<level> GRADE=c0 floorplan-check``, in CI)
   * - Power rises by 938 / 833 = 1.126, and the top's drop of 1.82% on A0's grid becomes about 2.05%, over its 2% share.
     - serious
     - The top's grid below the M9 straps is strengthened, and the power counts the SLVT leakage.
     - the top's C0 ``ir`` check and the drop table with each partition's share added
   * - Parameters with released defaults would change released files, so B1 would no longer be proved against the unchanged RTL.
     - medium
     - C0's changed modules are copies under ``rtl/c0``, which only C0's design descriptions list, and C0's constraints and settings are files of its own. ``release/1.1.sha256`` lists the released files.
     - ``make release-check`` and its failing case in CI; A0 and B1 rebuilt equal byte for byte (run 17)
   * - The slice's lane pins were given 480 ps outside, which leaves the top 60 ps for its port buffer and channel. The A0 top spends up to 160 ps there on ``lane_data``, a port buffer and two hold buffers, so a slice that used its whole 325 ps would fail at the top.
     - serious
     - The top's part was measured on the routed A0 top at 833 ps: 31 to 42 ps of port buffer and up to 129 ps of hold buffers on ``lane_data``, with the top's lane paths meeting by 1.0 ps on A0's slice views. On the C0 slice's views the third C0 top's lane inputs meet by 31.6 ps after the clock tree (run 19), so the 480 ps stand until a routed C0 top shows otherwise.
     - the top's C0 sign-off, slack on the lane ports; open while the C0 top is not routed
   * - The first pass-through stage's gates keep their own arrival. With a gate for each 32 bits they lead their registers by less, so the stage's 1,026 registers, 45% of the top's, move about 100 ps earlier and the mean that every port budget counts from moves about 50 ps earlier, which every top output loses.
     - serious
     - C0 keeps no group at its own arrival: every group is delayed to the latest (``TRUNK_EARLY_GROUPS`` empty). The spare entry's gate no longer takes ``in_valid``, so ``host_in_valid`` reaches no gate enable.
     - the top's C0 sign-off, port budgets and hold at FF
   * - A single ``ICGx1`` cannot drive 32 registers within the 60 ps clock slew, so a buffer stays below each gate and the gate still leads its registers by about 85 ps.
     - medium
     - Every gate is an ``ICGx5_ASAP7_75t_L``, which drives its 32 registers with no buffer below it, for the same clock pin load and 0.06 um2 more. The C0 slice gained 14 ps of setup with it.
     - run 18, slice attempts 7 and 8
   * - The architecture gives the partitions 27 to 60 ps of internal slack at 938 ps, which would miss by 45 to 78 ps at 833 ps, while the trial found the slice's internal classes met.
     - medium
     - The trial's figures are measured on the routed A0 layouts with the sign-off's parasitics and stand. The pack's trace outputs, which SLVT was thought unable to close, met in the sign-off's slack check of C0's second pack layout (+4.0 ps).
     - run 16 and run 18
   * - ``TIMEOUT`` counts core cycles, so a setting made for B1 expires 11% sooner on C0 while the FPGAs keep their time per word.
     - minor
     - ``doc/integration.rst`` tells you to scale ``TIMEOUT`` by 938 / 833 when C0 replaces B1.
     - none needed; the register is unchanged
   * - The locked bench cannot take parameters, so C0's clock ratio would never be simulated.
     - none
     - No fault: the bench takes its core period from ``+period_ns``, which the sign-off sets to 0.833 ns for C0's configurations, so every run of the release, the reset and crossing runs among them, runs at C0's ratio of 4.80.
     - the C0 configurations' ``bench`` check
   * - If ``beat_take`` came in the grant's cycle, a lane would load its next beat at the end of it, and the C0 FIFO, which reads the lane in the cycle after the grant, would write that next beat in place of the granted one (a stall until the FIFO is full, then a release, would show one window lost and the next twice).
     - none
     - No fault: ``beat_take`` comes in the cycle after the grant in B1 and in both C0 forms, and the lane loads its next beat only at the end of that cycle.
     - the bench's ``stalls`` run (long trace stalls with the beat FIFO full while the lanes close beats at every slot), passed on both forms (run 20)
   * - The register for the second half and its selects (256 flops, 768 two-input selects, about 150 um2) and their hold buffers at the SRAM write pins draw on the pack's 2.4% of cell area over A0, with the spare skid entries.
     - medium
     - Granting at one cycle parity would save the selects, but a lone lane would then wait a cycle for its parity, and the bench's limit on split pairs leaves B1 2 to 7 cycles. The placed pack measured 52.9% with the 256-flop form and 52.8% with a clock-gated register of the whole beat, against 50.8% without either, so the change was taken back.
     - the floorplan check of the C0 pack, run 20
   * - The plan said that each trace beat leaves one cycle later and that the lanes see no change. With ``trace_ready`` stalled, a beat moves by as long as the stall, and with the FIFO full the grants and ``beat_take`` come a cycle later than in B1.
     - minor
     - The plan was reworded before the RTL: the cycles of the trace writes, and of the grants once the FIFO is full, move, and the bench checks the beats, their order, addresses and the drain's length. The change was later taken back.
     - the C0 configurations' ``bench`` check, run 20
