Run 25: lanes join a step when it opens, and the partitions laid out again
=========================================================================

Two faults of the lane enable rule showed at the top's ports after run 24. A lane that owed words left disabled only at ``cap_start``, and for a step that opens while a flush waits for a drain, the walker sends ``cap_start`` only after the flush has swapped. Lane 21 then discarded the frame that its FPGA offered about 20 core cycles after the ``step_clk`` edge, waited in load for words that had gone, and the step never completed (``STATUS`` 0x04020000). And a core reset cleared every lane's owed flag, so a ``LANE_EN`` bit set from edge 4 after a reset in the middle of a step took the lane to idle at once, and the next step stored the cut step's frame as its readback (pair 0 ``0xdead0001dead0000``, no CRC error, ``OVERRUN`` for the new frame).

Mend
----

The walker opens a step when it first sees ``stop`` high. It samples ``RUN`` then, also for a step that waits behind a flush, and raises ``cap_open`` to every slice, a new partition port (``cap0_open`` to ``cap3_open`` on the pack). A lane that owes words leaves disabled for a new state, open, at ``cap_open``, with ``lane_ready`` low at the 5th or 6th core edge after the ``step_clk`` edge, and goes to load at ``cap_start``. A lane that is disabled in open owes words, a core reset leaves every lane owing, and idle leaves only at ``cap_open``. The specification states the rule and what it asks of an FPGA once, beside it, and gives the start and the timeout of a step that waits behind a flush. The sentence that limited ``LANE_EN`` after a core reset is gone.

The ``enables`` test has two new parts. Each fails on the RTL of ``564ca23`` and passes on the mended RTL, with seeds 1 to 9:

.. list-table::
   :header-rows: 1

   * - Part
     - RTL of ``564ca23``
     - Mended RTL
   * - ``flush_join``
     - ``lane_ready[21]: high 6 core edges after the step_clk edge that registered step_stop, with the lane owing words and the step behind a flush``, then ``step_done`` never rises and ``STATUS`` reads 0x04020000
     - pass
   * - ``reset_step``
     - ``lane_ready[21]: low after a core reset and LANE_EN set, with the lane owing words``
     - pass

The reference model's core reset leaves every lane owing words, and nothing else in it changed. ``reset_step`` writes ``FRAME_LAST`` after the cut handshake has ended rather than from edge 4, because the model reports any ``FRAME_LAST`` write while ``step_stop`` is high. The twelve bench runs pass, and the joining lanes dropped ``lane_ready`` 5 core edges after the ``step_clk`` edge in every join.

Layouts
-------

The partitions were laid out again with ``make LEVEL=<level> final views`` and B1's slice made with ``make LEVEL=rbs_slice eco``. Each layout was judged first by the sign-off command's ``slack`` and ``electrical`` checks alone.

The slice failed ``electrical`` at first:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst g_lane[3].u_lane.pair_odd[25]$_DFFE_PP_/SE 0.1129 ns (at most 0.11)

One buffer of the ``scan_en`` tree (``rebuffer734``, a ``BUFx3``) drove 60 um of routed wire to flops from the SRAM row's west end to lane 3's receiver. The tree had been repaired to 44 ps on estimated wires. The slice now repairs its test control trees with the margin of its C0 copy (68%), and its layout passed. The first pack failed ``electrical`` on five pins (worst ``_35006_/A`` at 142.5 ps) and on the port buffer of ``rec1_ready``, whose inverter setup repair after the clock tree had merged into an ``AND2``. Every buffer or inverter that a gate feeds and that drives an output port is now kept after the tree. Keeping the port's net instead stopped the repair from buffering ``scan_out[14]``, whose buffer stood 107 um from its pin (166.1 ps), and is not used.

The pack's slew misses lie on nets from the trace registers that stand below the high FIFO half, where the column beside it is full, to the output buffers at the trace pins. They cross the most crowded gcells of the pack (135% at 190.4, 22.8 um), and routing takes them to about twice their spread, 92 to 117 um. No attempt closed them:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Setup at SS
     - Slew at SS
   * - 1
     - flow of run 24
     - not read
     - 5 pins over, worst 142.5 ps; ``rec1_ready`` unbuffered
   * - 3
     - output port nets kept; three rounds of the top's driver sizing on the sign-off's extraction
     - not read
     - ``scan_out[14]`` 166.1 ps, ``trace_data[294]`` 143.8 ps
   * - 5
     - output port drivers kept instead of their nets
     - -2.9 ps (``rec1_valid`` into a skid's clock gate)
     - ``scan_mode`` tree 220.5 ps, its root net routed to 221 um
   * - 6
     - test control nets cut at 60 um
     - +13.3 ps
     - 7 pins over, worst 136.6 ps
   * - 7
     - no rounds; routed repair aimed at 70 ps
     - +12.3 ps
     - 9 pins over, worst ``output798/A`` 131.9 ps

The rounds sized drivers that were already large (``BUFx10`` to ``BUFx16f``), whose nets are limited by their wires, and each round's routing moved the misses: 4, 12 and 4 pins over 100 ps in the three rounds of attempt 6. The routed repair of attempt 7 ended with 161 pins over its own 70 ps. The committed flow (``a4d4f50``) gives attempt 7. B1's pack was not made from it, and the tops were not laid out on the RTL of run 25.

Whole runs
----------

The slices were judged by ``signoff run signoff/<level>.toml --record -j 12`` on the files of ``3ac0f74``, and their figures written to ``signoff.csv``.

.. code-block:: text

   SIGNOFF PASS rbs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rbs_slice_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Slice
     - Setup at SS
     - Hold at FF
     - Worst data transition
     - Static drop
     - Run 24
   * - A0
     - +20.9 ps
     - +16.4 ps
     - 80.6 ps
     - 0.74%
     - +18.4 ps, +16.1 ps, 77.1 ps
   * - B1
     - +20.9 ps
     - +11.4 ps
     - 78.5 ps
     - 0.74%
     - +18.4 ps, +11.8 ps, 74.7 ps

B1's ECO on the slice added 2 cells and resized 6 (0.03%) and moved none. ``layout-check``, ``layout-check-b1``, ``eco-check``, ``scan-shift`` and ``pin-order-check`` pass on the slice. The slice's first whole runs left five mutant survivors, three of them new in the lane: the owed flag set on every disable, the flag left unset by ``cap_open``, and the row request cleared only at ``cap_end``. The bench part ``idle_clear`` was written for the first two. On one random lane it did not kill them, since the sign-off mutates one lane position of the slice, so it now clears every lane between steps and all eight lanes of one slice before a step behind a flush. It fails on both mutants and passes on the RTL. The whole runs above ran with that part. In them the sign-off's mutants catch 29 of 30 and 18 of 20 in the slice; the survivors are the reset of a lane's capture-list valid bits, the corner-turn's running flag and the row request cleared only at ``cap_end``. Earlier whole runs of both slices ran without the part or with its first form, and one of B1's failed ``gatesim`` because the bench file changed while it ran.

CI (``.ci/run``) passed on a clean clone of ``3ac0f74`` in 16 minutes 50 seconds, beside the whole run of B1's slice.

Not done
--------

The A0 pack does not pass sign-off on the RTL of run 25, so B1's pack, both tops, flat timing and the hand-off files were not made or run. ``make ci`` ran the four-state reset check on the RTL of run 25. C0 was not built from the files of run 25. The release run of release 1.1 was not made.
