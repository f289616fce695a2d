Lislethread-RBS specification
=============================

Lislethread-RBS is the clock-stop readback scanner of the emulator module controller. Each time the emulation clock stops, it takes the configuration-frame words that the module's FPGAs read back on 32 lanes, keeps the probed words of 32 such steps, and turns them into records of 32 samples of one signal each. It writes the records to the LPDDR5X-8533 trace memory, whose DFI clock of 1,066 MHz is its core clock. It is built on ASAP7 as a top (``rbs_top``) with four copies of a slice partition (``rbs_slice``) and one pack partition (``rbs_pack``). Ports, registers and packets are in the interface document beside this one.

Normal operation
----------------

You load the tables over the configuration stream, set ``LANE_EN`` in each slice and ``RUN`` in the pack, and let the emulator run. For every step the following happens.

1. The emulator raises ``step_stop``.
2. The frame walker in the pack sees it through a synchronizer, reads the 256 frame list entries and delivers each lane its eight entries.
3. Each enabled lane raises ``lane_ready``, takes the frames of its list, checks each frame's CRC and writes the kept words into its slice's SRAMs.
4. When every enabled lane has finished, the walker logs any error, swaps halves if the step was the 32nd of the half, and raises ``step_done``.
5. The emulator lowers ``step_stop``, may advance the emulation clock, and the walker lowers ``step_done``.

After each 32nd step the slices drain the filled half. Each slice emits two records a cycle, the pack drops the records that the probe masks don't keep, gives the others their signal IDs, collects 16 records of one aligned ID window into a 512-bit beat and writes it to the trace memory.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 0.938 ns
     - 10.0 ns
     - all logic but the step side of ``rbs_step_sync``
   * - ``step_clk``
     - ``step_clk``
     - 4.0 ns
     - 10.0 ns
     - ``step_stop``, ``step_done`` and their synchronizers

The two clocks are asynchronous. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both clock ports carry the 100 MHz shift clock and ``scan_en`` is 1. ``scan_mode`` holds every clock gate open, so the gated registers shift and capture. The only crossings are the handshake bits and the two resets, each through a two-flop synchronizer (``rbs_sync``).

Step handshake
--------------

The handshake has four phases: ``step_stop`` rises, ``step_done`` rises, ``step_stop`` falls, ``step_done`` falls. The emulator starts the next step only after it has seen ``step_done`` low. ``rbs_step_sync`` registers ``step_stop`` in the step domain and passes it to the core domain through a synchronizer. The walker's done bit goes back through a synchronizer into the step domain and leaves on ``step_done``. Neither the step-side copy of ``step_stop`` nor that synchronizer takes a reset, so that a step reset cannot complete a handshake that the emulator never saw.

With ``RUN`` at 0 the walker answers every step at once, with no capture, and counts nothing. After a core reset ``RUN`` is 0, so a step that was in progress is answered and lost.

Frames and lanes
----------------

A lane carries 32-bit words. A frame is ``FRAME_LAST + 1`` words (``FRAME_WORDS``, 2 to 256), of which the last is the CRC of the others. A ``FRAME_LAST`` of 0 gives frames of one word, which must be 0, the CRC of no data. Write ``FRAME_LAST`` only between steps, since a lane in a step may use either value. The CRC is CRC-32 of IEEE 802.3, as ``zlib.crc32`` computes it, over the frame's other words, each sent least significant byte first. A lane's readback for a step is the frames that its list names, in list order, with no gap.

A lane is in one of six states.

.. list-table::
   :header-rows: 1

   * - State
     - ``lane_ready``
     - Done
     - Leaves when
   * - disabled
     - high, every word discarded with ``DISCARD``
     - 1
     - its ``LANE_EN`` bit is set; it goes to idle at once, or to open at the next ``cap_open`` if it owes words
   * - idle
     - low
     - 1
     - ``cap_open``; it goes to open
   * - open
     - low
     - 1
     - ``cap_start``; it goes to load
   * - load
     - low
     - 0
     - its eighth entry has arrived; it goes to active, or to finished if entry 0 is not valid
   * - active
     - high, then low for three cycles after each word
     - 0
     - the CRC word of its last frame has arrived and its rows are written; it goes to finished
   * - finished
     - high, every word discarded with ``OVERRUN``
     - 1
     - ``cap_end``; it goes to idle

Clearing ``LANE_EN`` takes a lane to disabled at once. A disabled lane owes words while its FPGA may still send words of a step that the lane did not finish. It owes them after a core reset, once it is disabled in open, load, active or finished, and once a step opens (``cap_open``), starts (``cap_start``) or ends (``cap_end``) while it is disabled. When its ``LANE_EN`` bit is set, a lane that owes no words goes to idle at once and takes part from the next step. A lane that owes words keeps discarding until the walker next opens a step with ``RUN`` at 1, then goes to open at ``cap_open`` and takes part in that step. ``DISCARD`` shows whether any word was discarded. The walker opens a step when it first sees ``step_stop`` high, and the lane goes to open at ``cap_open``, with ``lane_ready`` low, at the 5th or 6th core edge after the ``step_clk`` edge that registers ``step_stop``, as the synchronizer resolves, for every step, one that waits behind a flush too. An FPGA whose lane was disabled or stopped, or that has left a core reset, therefore offers every word of earlier steps early enough that the lane takes it by the 5th core edge after that ``step_clk`` edge, and waits at least 8 core cycles after that edge before it offers the first word of a step. A late frame is then never stored as a later step's data.

In the active state a lane counts the frame ``f`` and the word ``w`` within it. When the current list entry is valid and names ``(f, w)``, the word is kept and the lane moves to the next entry. The lane compares only the current entry, so an entry that it passes without a match (a word beyond ``FRAME_LAST``, or one out of order) is never kept, and neither is any entry after it. The ``k``-th kept word (``k`` from 0 to 7) goes to word ``k mod 2`` of pair ``k / 2``. A pair is written as one 64-bit row, the even word in bits 31:0, when its second word is kept, or when the lane finishes with only its first word kept (the odd word is then 0). At the CRC word, the lane compares the CRC and sets its ``CRC_ERR`` bit and ``fill_crc_err`` on a mismatch. The kept words are written whatever the CRC.

Step timeout
~~~~~~~~~~~~

The walker starts a step at the 4th or 5th ``core_clk`` edge after the ``step_clk`` edge that registers ``step_stop``, as the synchronizer resolves. ``TIMEOUT`` counts core cycles from that edge, so it expires ``TIMEOUT`` edges later. A step that opens while a flush waits for a drain starts at the edge after the flush's swap instead, and its ``TIMEOUT`` counts from the 3rd edge before that swap. The walker checks the timeout once it has delivered the lists, 268 cycles after its start, so a smaller value acts as 268. If ``TIMEOUT`` is not 0 and has expired at a check while a lane is not done, the walker sends ``cap_abort``. Every enabled lane that is not done then has its ``LANE_EN`` bit cleared and its ``FAILED`` bit set, and goes to disabled, where it discards all further words. The walker logs each stopped lane and completes the step. Configuration enables the lane again. It owes words, so it discards the rest of its frames, and takes part from the next step that opens, as above. A lane whose last word is taken at the edge at which the timeout expires may end either way, and ``FAILED`` and the log tell which. A lane whose last word comes earlier finishes, and one whose last word comes later is stopped. A pair whose second word is taken at the edge after the expiry may or may not be written, and so may a pair whose second word is taken at the last edge before a write clears its lane's ``LANE_EN`` bit. Rows that a lane did not write in a step (a stopped or disabled lane, pairs beyond a short list) keep their earlier contents, which are unknown after power-up. The error log names the half, step and lane of a timeout, so that you can discard those samples.

Error log
~~~~~~~~~

At the end of each step the walker writes one entry for each lane with a CRC error in the step, then one for each lane stopped by the timeout, in lane order. The log holds 16 entries. While it is full the walker waits, with ``step_done`` low, until a read of ``ERRLOG`` makes room.

Fill and half swap
------------------

Each slice has eight 256x64 SRAMs. SRAMs 0 to 3 form half 0 and SRAMs 4 to 7 half 1. SRAM ``k`` of a half holds the slice's lanes ``2k`` and ``2k + 1``, and a row's address is ``{step[4:0], lane[0], pair[1:0]}``. The two lanes of one SRAM each write at most one row in four cycles, so ``rbs_fill_ctl`` serves them in turn with no loss.

``RUN`` is sampled when the walker sees ``step_stop`` rise, which opens the step, so a change during a step, or while the step waits behind a flush, applies from the next one. The walker counts the steps stored in the filling half. When a step completes, the count advances, and when it reaches 32 the walker swaps. It waits until the slices and the compaction lanes have finished the earlier drain, whose last beats may still wait in the beat FIFO, then makes the filled half the draining one, gives it to the slices with ``cap_drain`` and ``cap_drain_steps`` of 32, resets the count, advances the half sequence number and only then raises ``step_done``.

Writing 1 to ``FLUSH`` asks for the same swap on a partly filled half. The walker performs it between steps, once the earlier drain has finished, with ``cap_drain_steps`` equal to the stored count. In the records of that half, the samples of steps from the count to 31 are 0. ``DRAIN_STEPS`` gives the count of the half drained last.

Drain and corner-turn
---------------------

A block is one word pair of one lane over the 32 steps. The drain reads one row a cycle, the 32 rows of a block in step order, and the 32 blocks of a half in the order lane 0 pair 0, lane 0 pair 1, up to lane 7 pair 3. The corner-turn holds two 32x32 register arrays, one for each word of the row. In each block period an array shifts the new block in, one row a cycle, and the previous block out, one column a cycle, along the same direction, and the direction turns at every block. Each flop then takes its value from one of two neighbours. An array emits one record a cycle, so the slice emits a record pair a cycle on ``rec``, with bits in the order 0 to 31 and the tag ``{lane, pair, bit}`` of the block. The last block leaves during a 33rd block period with no SRAM read, and ``rec_last`` marks its last pair. ``fill_drain_busy`` falls after that pair has been sent.

With ``rec_ready`` high, a half's 1,024 record pairs leave in 1,024 consecutive cycles. A low ``rec_ready`` stops the arrays and, through a four-row queue, the SRAM reads.

Records, IDs and trace beats
----------------------------

The pack has one compaction lane for each slice. For the block of slice ``s``, lane ``l`` and pair ``p``, the global lane is ``L = 8s + l``, and the entries are ``E`` (mapping entry ``8L + 2p``) and ``O`` (``8L + 2p + 1``). The record of bit ``b`` of the even word is kept when bit ``b`` of ``E.mask`` is 1, and that of the odd word when bit ``b`` of ``O.mask`` is 1. Kept records count in emission order, the even record before the odd one in each pair. A kept record's signal ID is ``E.base`` plus the number of records of its block kept before it, modulo 8,192.

A beat holds the records of one aligned window of 16 IDs, the window being ``ID[12:4]`` and the slot ``ID[3:0]``. A compaction lane takes its kept records in order and keeps one open beat. A record of another window closes the open beat and opens a new one. A record of the open beat's window sets its slot and strobe, and replaces the record already there, if any. After ``rec_last`` the open beat closes. A closed beat goes to the beat FIFO with 0 in every slot whose strobe is 0. Its address is ``{TRACE_BASE, half sequence number, window}``, where the sequence number is that of the half being drained, the number that its error log entries carry, and ``TRACE_BASE`` is the value when the beat leaves the FIFO. Configuration numbers the block bases of a slice contiguously in drain order, so every beat is full but the first and last of a slice's half when its first base is not a multiple of 16.

The beat FIFO holds 64 beats in two 64x256 SRAMs that share addresses, bits 255:0 in SRAM 0 and 511:256 in SRAM 1. SRAM 0 is written in even cycles and read in odd ones, SRAM 1 the reverse, so the FIFO takes a beat every two cycles and gives one every two cycles, 256 bits a cycle each way. That equals four slices at 64 bits a cycle. The compaction lanes write in turn. The address and strobe of each beat wait in a 64-entry queue of flops beside the SRAMs. ``trace_*`` leaves from a register.

Pass-through
------------

``rbs_host_pipe`` carries ``host_in`` to ``host_out`` through two ``rbs_skid`` stages, each a two-entry skid buffer with a registered ready, in the north and south channels. A beat accepted at one edge can leave two edges later, and the pipe takes one beat a cycle. After ``host_out_ready`` has been low, the beats that the pipe holds leave one a cycle while ``host_out_ready`` is high. Beats leave in order. A core reset discards the up to four beats that the pipe holds, so apply ``core_rst_n`` only while the host link is idle or is reset too.

Configuration port
------------------

``rbs_cfg_port`` decodes packets into register bus accesses, one at a time, in packet order, and answers each packet as the interface document states. Frame list and mapping accesses can wait for a free SRAM cycle, so an access takes from 2 to about 300 cycles.

Resets
------

Each level registers ``core_rst_n`` through a two-flop synchronizer and one more flop, so its core reset asserts and releases on ``core_clk`` edges, three edges after the port changes. The step domain registers ``step_rst_n`` alike on ``step_clk``. While a level's reset is asserted, every ready and valid output of the domain is 0, every clock gate of the domain is open, and every control register takes its reset value. Data registers take no reset. Outputs change only after a clock edge.

Count the edges of the clock from the first after the reset port falls, which is edge 1. A transfer can still happen at edge 3. From edge 4 on, and up to and including edge 3 after the port rises, no port transfers anything, and a valid is withdrawn without a transfer. A transfer can happen again from edge 4 after the rise. In silicon each of these edges can come one later, since the synchronizer can resolve either way. A table write that is in flight when a core reset begins may or may not be done. A pair whose second word a lane takes at edge 2 may or may not be written, and one whose second word comes at edge 3 is not.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles with both clocks running
     - Clears every core register of control, the register contents and the walker's done bit. Lanes become disabled, owe words and discard them. The beat FIFO, the record pipeline and the pass-through are emptied. ``step_done`` falls within four ``step_clk`` cycles of the core reset's third edge, and a step in progress is answered once the reset ends, as for ``RUN`` at 0. SRAM contents stay.
   * - ``step_rst_n``
     - 4 ``step_clk`` cycles
     - Holds ``step_done`` low. The step-side copy of ``step_stop`` and the done synchronizer keep running, so after the reset ``step_done`` again shows the walker's done bit. The core side is not disturbed.

The length of ``core_rst_n`` covers the three-edge synchronizer at every level, one cycle for every control register, and the four ``step_clk`` cycles that the step side needs to see the walker's done bit fall. The length of ``step_rst_n`` covers its three-edge synchronizer and one cycle of ``step_done`` low.

Partitions and floorplan
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - Signal layers
     - Outline
   * - ``rbs_slice``
     - ``u_slice0`` to ``u_slice3``
     - 21,000
     - M1 to M6
     - 194 x 74 um
   * - ``rbs_pack``
     - ``u_pack``
     - 19,000
     - M1 to M5
     - 194 x 95 um
   * - ``rbs_top``
     -
     - 10,000 of its own
     - M1 to M7
     - 210 x 462.7 um

The partitions are strips across the die's width, from north to south slice 0, slice 1, the pack, slice 2 and slice 3. Slices 2 and 3 are mirrored about the x axis, so that every slice's record pins face the pack and its lane pins stay on the west edge. Top channels of at most 12 um run between and around the strips. The north channel holds the first pass-through stage across its whole width, under the host pins, which take the north edge on both sides of the clock and reset entry. The south channel holds the second stage under the same places on the south edge, so that every bit runs straight down. The configuration port and the top's reset synchronizer stand in the west end of the channel between slices 0 and 1, below the configuration pins and beside the register pins of slices 0 and 1. The west and east channels hold the port buffers of the lanes and the trace writes.

In a slice the eight SRAMs (16.72 x 42 um each) stand in one row along the edge away from the pack, in back-to-back pairs that share one pin channel. The lane receivers sit at the west end and the corner-turn below the middle of the SRAM row, next to the record pins. In the pack the two beat FIFO SRAMs (33.25 x 46.8 um) stand side by side at the east end beside the trace pins, each with a band of about 17 um for the buses that pass it, and the mapping and frame list SRAMs sit near the record pins.

Utilization is placed standard-cell area, taps included, over the core area less the macros and their halos: 48% in a slice and 52% in the pack. It is measured on the placed design, before the clock tree, because the outline is sized from it, and the floorplan check judges it there. The clock tree, the hold buffers and the repairs after placement add to the final layout, whose figure the README gives beside the placed one. In the pack they add 16,486 cells to the 35,044 that remain of synthesis: 9,895 buffers of the setup repair, 2,960 of the slew repair, 2,124 hold buffers, 1,077 port buffers, 414 clock tree buffers and 16 others. The plan's first outlines were 194 x 70 um and 194 x 64 um. At the first synthesis the slice came to 15,963 cells of 2,615 um2 and the pack to 34,849 cells of 5,204 um2. After the timing fixes of the first placements the slice holds 17,298 cells, and at the planned utilization it needs 74 um of height (47.5% placed) and the pack 95 um (50.8% placed). The die is then 210 um wide (194 um and two 8 um channels) and 462.7 um tall (four slices, the pack and six channels of at most 12 um: north, four between the strips and south), still about twice as tall as wide. The outline is fixed at RTL freeze from the measured cell area.

The pack came to nearly twice its planned 19,000 cells because about 9,400 of its registers are set by the design (the open and finished beat of each compaction lane, the 64-entry queue beside the FIFO, the trace register and the record skids), and each ASAP7 register with an enable takes a multiplexer and often an inverter. Record length does not move it, so ``RECORD_SAMPLES`` stays at 32, and 16 was not built. Within a mirrored slice (2 and 3) the lane pins run from lane 7 in the north to lane 0 in the south, so the top's lane pins follow that order there.

Every top net whose driver and farthest load lie two or more channels apart (the pass-through between its stages, the ready back to stage 1, the resets and handshake bits, the register bus) has one buffer in each channel that it crosses, on its straight line, placed by the floorplan script. The nets themselves pass over the slices on M7 and over the pack on M6 and M7. The two pass-through stages take their resets from copies of the top's reset that sit in their own channels.

The core clock enters at the centre of the north edge. Its trunk turns east in the north channel and runs down the east channel, the only place beside the strips where buffers can stand, with a buffer at each channel, to the pack's centre, where it splits. A branch buffer for slices 0 and 1 stands in the east channel halfway between their clock pins, and one for slices 2 and 3 halfway between theirs, so the four legs are equally long. Each leg turns west along its slice's channel, with a buffer at the turn and a leaf buffer beside the pin. The pack's branch has the same number of buffers. The partitions' clock pins lie near the centre line, the slices' on their south edges (the mirrored slices 2 and 3 on their north edges) and the pack's on its north edge. ``step_clk`` has a buffer in each channel down to the pack's pin.

The top's own registers hang below the split on a root of their own, and the clock gates of the pass-through stages and of the configuration port's output skid on another. The tree builder builds a tree below each and below every gate, but does not balance those trees against each other, so a script measures each group's mean arrival at SS after the tree and puts delay buffers ahead of every group but the latest. The two gates of the first pass-through stage are the exception: they keep their own arrival, before the mean from which the budget of the 514 pass-through inputs counts, because each ps after the mean is a ps of hold delay on every input. A delay buffer stands beside the pin that it delays, so the trunk buffer drives the long wire. It then compares the top's registers with each partition branch, measured at a partition pin plus that partition's own mean insertion delay (about 180 ps in a slice and 236 ps in the pack), and delays all of them to the latest but the pack's branch, which may stay up to 25 ps earlier and in practice takes no delay buffer. Port budgets count from the register nearest the mean arrival, so the lanes see the slices' registers where the top's registers are. The trace writes leave from the pack, whose own budget for them (380 ps) counts from a register of its own; at the top the reference register may stand on another branch, and the on-chip variation of both branches below the split then counts against the pack's trace registers, which the lead pays for. Every path into the pack has more slack than the lead.

Every top scan chain runs from its ``scan_in`` pin through the same chain of slice 3, slice 2, the pack, slice 1 and slice 0, and then through a share of the top's own flops to ``scan_out``. The pack's chain 15 holds its six ``step_clk`` flops, so a lockup latch on ``step_clk`` (transparent while the clock is low) follows it.

The static drop limit of 3% is shared as 2% for the top and 1% for each partition. The sign-off's drop analysis draws each partition's current from its own supply straps at its centre line, so the top's M7 straps of VSS and VDD stand 0.4 um either side of that line, where the slices' M6 straps and the pack's M6 straps take the current. In run 13 the top's share was 1.82% on VDD and 1.71% on VSS, at the pack's pins, and a slice's own 0.74% or the pack's 0.34% brings the worst rail to 2.15%.

Sizes and margins
-----------------

A slice's half is 4 SRAMs of 256 rows, which is 32 steps of 8 lanes of 4 pairs. A half drains in 32 block periods of 32 cycles plus one period for the last block, and its records leave in 1,024 cycles, which is the locked goal. At full probe a slice gives 64 records a block and 2,048 a half, or 128 beats, and four slices give 512 beats a half. The FIFO takes one every two cycles, which is 1,024 cycles, so the pack keeps pace with no stall when the bases of each slice start on a window.

Signal IDs of a half span 8,192, which holds four slices of 2,048 records. With a slice's first base not a multiple of 16, the slice gives 129 beats a half, so four slices give 516 beats, which leave the FIFO in at least 1,031 cycles. The drain then takes up to 1,037 cycles, because a slice whose first base lies 15 past a window closes its first beat up to eight cycles before the other slices close theirs, and the trace port can then wait three FIFO slots for the next beat. A pair of records on either side of a window boundary opens two beats, and each such pair can cost the compaction lane up to two more cycles, one FIFO slot. A half in which one slice alone has records, all of them in such split pairs, therefore drains in at most 1,024 cycles plus two for each split pair plus eight.

The bench measures the drain at the trace port, since it sees only ports. ``drain_cycles`` is the number of cycles from the transfer of the first beat of a half to that of its last beat, plus one, in the sustained workload (every bit probed, each slice's first base a multiple of 16, ``trace_ready`` high). The FIFO is then saturated, so a stall anywhere upstream lengthens it. The trace address holds 12 bits of ``TRACE_BASE``, the 7-bit half sequence number and the 9-bit window.

.. list-table:: Timing budget at 0.938 ns
   :header-rows: 1

   * - Path
     - Budget
   * - Lane pin to the slice's first register
     - 938 - 420 - 28 = 490 ps, less 5% OCV
   * - Pass-through pin to stage 1, stage 2 to pin
     - 938 - 470 - 28 = 440 ps, less OCV
   * - Trace register to pin
     - 938 - 330 - 28 = 580 ps, less OCV, of which 50 ps for the top's port buffer and channel and the rest inside the pack, whose trace pins face the east edge
   * - Partition register to partition register
     - 30% (281 ps) inside each partition and 40% (375 ps) on the top
   * - Slice record register to pack skid
     - 30% in the slice, 40% (375 ps) in the pack, because the record valid reaches the skids' clock gates, which are clocked about 110 ps before the registers, and 30% on the top
   * - SRAM clock to read data
     - 218 ps, 240 ps with the 10% derate

Every SRAM input has a 50 ps hold check at every corner. Revision A0 repairs hold in the partitions with at least 12 ps over its own 5 ps uncertainty. Revision B1's uncertainty of 10 ps then takes 5 ps of it, flat timing across a partition's edge reads hold 4 to 6 ps worse than the partition alone, and 1 ps remains. The top repairs with 10 ps, because its hold buffers sit on the 514 pass-through inputs, which take no minimum input delay and no partition edge, and B1's 5 ps still leaves 5 ps there. A0 repairs data nets to a transition well below 85 ps, so that B1's limit touches few of them.

Revision B1
-----------

Revision B1 is the next stepping of the same design for a long-life data-center emulator. It tightens two limits and keeps every other figure of A0, so it is made by an ECO on each level's routed A0 layout, with the RTL, the outline, the pins and their order, the macros, the power grid and the clock tree unchanged.

.. list-table:: Limits of the two revisions
   :header-rows: 1

   * - Limit
     - A0
     - B1
   * - Hold uncertainty, every clock
     - 5 ps
     - 10 ps
   * - Setup uncertainty, every clock
     - 28 ps
     - 28 ps
   * - Data-net transition
     - 110 ps
     - 85 ps
   * - Clock-net transition
     - 60 ps
     - 60 ps
   * - Core clock period
     - 938 ps
     - 938 ps
   * - Static drop, top and each partition
     - 2% and 1%
     - 2% and 1%
   * - Hold buffers
     - under 10% of cell area
     - under 10% of cell area

The ECO may add or resize at most 3% of a level's standard cells and move none by more than 5 um. The partitions are changed first, and their B1 views carry the top's ECO.

Speed grade C0
--------------

Speed grade C0 is the same design closed at an 833 ps core period (1,200 MHz), the DFI clock of the LPDDR5X-9600 trace memory. It is a drop-in for B1: every level keeps A0's outline, the top keeps its pin order, its pin places and its M9 supply straps, and the 36 SRAMs, the function, what every port does, the throughput per cycle and the pass-through's two-cycle latency stay as they are. C0 takes B1's hold uncertainty and transition limits and A0's other targets. The step clock (4 ns) and the shift clock (10 ns) do not change.

.. list-table:: Limits of the three builds
   :header-rows: 1

   * - Limit
     - A0
     - B1
     - C0
   * - Core clock period
     - 938 ps
     - 938 ps
     - 833 ps
   * - Hold uncertainty, every clock
     - 5 ps
     - 10 ps
     - 10 ps
   * - Setup uncertainty, every clock
     - 28 ps
     - 28 ps
     - 28 ps
   * - Data-net transition
     - 110 ps
     - 85 ps
     - 85 ps
   * - Clock-net transition
     - 60 ps
     - 60 ps
     - 60 ps
   * - SLVT cells
     - at most 32%
     - at most 32%
     - at most 32%
   * - SRAM power for the drop analysis (256x32, 256x64, 64x256)
     - 1, 1.5 and 3 mW
     - 1, 1.5 and 3 mW
     - 1.125, 1.6875 and 3.375 mW

Placed utilization (48% in a slice, 52% in the pack), the channel width, the static drop shares, the hold-buffer share and the outside delays at the top's ports are A0's for all three. The outside delays stay A0's because the neighbours are unchanged and still need their time.

C0 is built from its own files, so that its changes leave the files of A0 and B1 as they are. A module that C0 changes has a copy of the same name in ``rtl/c0``, which only C0's design descriptions (``designs/<level>_c0.json``, written by ``scripts/c0_designs.py``) and its build list. Its constraints are ``constraints/<level>_c0.<mode>.sdc``, and its flow settings ``flow/<level>_c0/config.mk``, which read the released level's settings and ``flow/c0.mk`` and change only what C0 needs. You build it with ``make LEVEL=<level> GRADE=c0``, in ``build/<level>_c0``.

.. list-table:: Timing budget at 0.833 ns
   :header-rows: 1

   * - Path
     - Budget
   * - Lane pin to the slice's first register
     - 833 - 420 - 28 = 385 ps, less OCV, of which 60 ps for the top's port buffer and channel and the rest inside the slice
   * - Pass-through pin to stage 1, stage 2 to pin
     - 833 - 470 - 28 = 335 ps, less OCV
   * - Trace register to pin
     - 833 - 330 - 28 = 475 ps, less OCV, of which 50 ps for the top's port buffer and channel
   * - Partition register to partition register
     - 30% (250 ps) inside each partition and 40% (333 ps) on the top
   * - Slice record register to pack skid
     - 30% in the slice, 40% (333 ps) in the pack and 30% on the top
   * - Top register bus to the pack's registers
     - 40% (333 ps) in the pack and 60% on the top
   * - SRAM clock to read data
     - 218 ps, 240 ps with the 10% derate, which is 29% of the period

The slice's lane pins take the top's outside delay of 420 ps and 60 ps for the top's port buffer and west channel (an input and output delay of 480 ps in the slice's own constraints), as the pack's trace pins take 330 ps and 50 ps. At 70% of the period they would have had 583 ps outside, which is more than the top needs.

The trial at 833 ps (run 16) timed the released RTL and layouts against C0's constraints. Most internal paths of A0 had more slack than its port paths, so no class missed by more than 90 ps on the routed A0 layouts. The slice's internal classes met, and only its port paths and one wide select missed. The pack missed by 24 to 82 ps on the write into the beat FIFO, the trace outputs, the record skids' gate enables and the capture bus. The top missed by 45 to 90 ps on paths that end at the enable of a clock gate or at a partition pin. C0 therefore changes the following, each nearly free of area, since the outlines are A0's and the placed utilization targets leave 1% more cell area in a slice and 2.4% in the pack.

.. list-table:: Changes of C0 against B1
   :header-rows: 1

   * - Change
     - Level
     - Reason
   * - SLVT cells, of the same footprint as LVT, for the repairs of the layout flow; synthesis maps to LVT and RVT as before
     - every level
     - the repairs swap cells on late paths to SLVT instead of adding buffers; the share stays far under 32% of cells (4.0% in the C0 slice, 13.0% in the C0 pack, run 18)
   * - The slew repair aims at 78 ps after placement and 76 ps after routing, and the hold repair at 7 ps over the 10 ps uncertainty (5 ps at the top)
     - every level
     - the 85 ps limit is met with the margin that the flow's extraction needs against the sign-off's, and hold keeps A0's 17 ps in all (15 ps at the top)
   * - Global placement repairs to the released 110 ps of data transition; every later step works to 85 ps
     - slice, top
     - the placer's own repair works to the limit that it reads, with no margin, on estimated wires; at 85 ps it grew the placed slice by 22% instead of 12% (51.7% placed against 48%)
   * - The pack's global placement repairs to the constraints' 85 ps
     - pack
     - with the released floorplan, whose high FIFO half faces east, placement at 110 ps left that half's 256 bits of write data to go round it, and routing did not converge (run 18, attempts 4 and 5); at 85 ps the pack routes and meets setup and hold, but places at 54.1% against 52% (run 21)
   * - The slice's lane pins take an outside delay of 480 ps (420 ps and 60 ps of the top's channel)
     - slice
     - the top gives the lane path 385 ps; 70% of the period would have left the slice 250 ps
   * - One turn register for each SRAM bank in the fill (``rtl/c0/rbs_fill_ctl.sv``)
     - slice
     - one register selected all 256 bits of write data, which placed at -208 ps; three more flops
   * - One pair of clock gates for each 32 bits of every skid, and a spare entry that loads whenever it is empty and the output stalls (``rtl/c0/rbs_skid.sv``)
     - every level
     - the gate of a wide skid is clocked ahead of its registers by the tree below it, up to 230 ps in the pass-through, and the ready and valid inputs that reach its enable missed by 35 to 70 ps; with 32 registers a gate its clock arrives closer to theirs, and ``in_valid`` no longer reaches any gate enable
   * - Every clock gate is ``ICGx5_ASAP7_75t_L`` (``rtl/c0/rbs_clock_gate.sv``)
     - every level
     - ``ICGx1`` could not drive the 32 registers of a group within the 60 ps clock slew, so a buffer stood below each gate and its branch came late; the x5 gate has the same clock pin load and 0.06 um2 more area, and the slice gained 14 ps of setup with it (run 18)
   * - The register bus inputs of the pack keep 40% of the period inside it, and leave 60% to the top, in both modes (``constraints/rbs_pack_c0.*.sdc``)
     - pack
     - with their minimum delay of 0 these inputs take up to 145 ps of hold delay at SS, and at 30% the pack missed setup there by 16.7 ps (run 18, attempt 7); in flat timing of the eighth C0 top every path from the top's register bus into the pack kept at least 200.5 ps of setup slack at SS, so the top's side needs well under 60% (run 21)
   * - The regions of the pass-through stages and the configuration port also take the gates that feed their clock gates' enables, two levels deep (``flow/rbs_top_c0/channel_regions.tcl``)
     - top
     - left free, the enable logic of the first stage was placed beside the second stage's ready and sent its result 450 um back, -293 ps after the tree
   * - Every group of the top's registers and gates is delayed to the latest, the first pass-through stage too
     - top
     - with a gate for each 32 bits, a stage whose gates kept their own arrival would move its registers, 45% of the top's, and the mean that every port budget counts from
   * - The top's M8 straps 2 um wide at a 6 um pitch (``flow/rbs_top_c0/pdn.tcl``)
     - top
     - power rises by about 13%, which takes A0's drop of 1.82% over the top's 2% share; M8 carries no signals and takes its widest straps. M7 pairs at half the pitch were tried with the second C0 top and taken back while its failed global route was traced; the third top failed in the same place without them (run 19)
   * - A pair of M6 straps over the pack straddles its centre line (``flow/rbs_top_c0/pdn.tcl``)
     - top
     - the drop analysis draws the pack's whole current from one point of its M5 straps near its centre, where the seventh and eighth C0 tops read 2.02% of VSS against the top's 2%; the nearest M6 strap of each net stood 1.7 and 2.1 um from that point along the 0.12 um M5 strap. The M7 pair straddles the slices' centre line for the same reason (run 21)
   * - Repair buffers that repair placed inside the configuration port's region, or whose loads all stand in it, join its group before each legalization in the clock tree and global route steps; the clock tree's buffers stay where the tree put them (``flow/rbs_top_c0/region_buffers.tcl``)
     - top
     - the legalizer keeps cells that are not members out of a region, so the ``scan_en`` buffers that repair put among the port's registers were moved to the west channel or past the region's east end, and each round of repair strung more buffers between the two (653 beside the port, in chains up to 100 buffers deep). They filled the west channel beside slices 0 and 1 to over 75% of its area, where global routing failed in every earlier C0 top. With the buffers in the region the control trees have 904 to 952 buffers instead of 1,379, and the sixth and seventh tops routed with no violation (run 20)
   * - The ``scan_en`` tree is built anew once the clock tree is complete: its buffers are removed and the whole net is repaired at once, with every other net held (``flow/rbs_top_c0/post_cts.tcl``)
     - top
     - repaired round by round, the tree kept the topology of its first buffers, and the seventh C0 top reached 262.5 ps at SS on its nets; built anew it has 695 buffers instead of 862, and the eighth top met setup and hold in the sign-off and in flat timing (run 20). Eight of its nets are still routed over 100 um, from the configuration region's east end to the west channel
   * - The top's test control trees repaired to 34 ps instead of 27 ps
     - top
     - at 27 ps the ``scan_en`` tree stood 513 buffers in the west corner beside slices 0 and 1, against 206 in A0, where global routing failed; at 34 ps the worst gcells there fell from 833% to 272% of capacity (run 19)
   * - After the routed repair, a leaf of the top's register tree whose latest register is clocked over 37 ps after the top's earliest register moves to an early enough inner buffer of the tree within 15 um, and a leg buffer left without load goes (``flow/rbs_top_c0/post_route.tcl``)
     - top
     - the tree step balanced the registers on placement wires; routed, two leaves of the configuration port hung on legs that each drove 58 um from the west edge, and the skew of the top's registers was 45.1 ps at SS against 41 ps, 5% of the period (run 22). Moved to a buffer 4 um from them, the skew is 35.4 ps (run 23)
   * - After the routed repair, the delay cells of the pack's clock branch take SLVT, one at a time, while an output that the pack drives is short of 5 ps of setup and the paths from the pack keep the 5 ps hold margin
     - top
     - ``trace_strb[10]`` missed setup by 3.2 ps at SS in flat timing, on a path inside the pack but for its port buffer, which the sign-off wants kept; the three cells in SLVT clock the pack 12.1 ps earlier at SS and 4.0 ps at FF, and the path meets setup by 6.1 ps in flat timing, with hold from the pack at 33.4 ps or more at FF (run 23)

What the ports do, the cycle in which each transfer happens and the throughput are unchanged by every change above, so C0 passes the release's testbench unchanged.
