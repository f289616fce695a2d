Run 24: the mended lane enables and timeout log, A0 and B1 laid out again
=========================================================================

Three faults of the RTL showed at the top's ports. After a core reset every lane was disabled and went to idle only at a ``cap_end``, which no step had sent yet, so the first step after the documented set-up discarded all 128 words and was counted as step 0 with stale rows. A lane enabled again while ``step_done`` was high went idle at that step's ``cap_end``, held ``lane_ready`` low, and took its FPGA's late frame as the next step's readback (pair 0 read ``0xdead0001dead0000`` with no CRC error). And on a timeout the walker took the lanes to log from its own register of ``fill_done`` in the cycle in which it raised ``cap_abort``, two cycles before the slices stop the lanes that are enabled and not done, so a lane that finished in between, or whose ``LANE_EN`` bit had just been cleared, was logged with ``FAILED`` at 0.

Mend
----

``rtl/rbs_lane_rx.sv`` gives each lane a flag of owed words: it is set when the lane is disabled in load, active or finished, and when a ``cap_start`` or ``cap_end`` comes while it is disabled, and cleared by a core reset and when the lane goes to load. A disabled lane whose bit is set goes to idle at once if it owes nothing, and otherwise to load at the next ``cap_start``, discarding until then. ``rtl/rbs_slice.sv`` reports a lane whose enable is 0 as done on ``fill_done``. ``rtl/rbs_frame_walker.sv`` waits three cycles in a new state (``ABORT``) after raising ``cap_abort``, and takes the lanes to log from its input register then, which holds the slices' ``fill_done`` of the cycle in which they act. The specification gives the rule and what it asks of an FPGA whose lane joins at ``cap_start``: its late words must come before that ``cap_start``, and the first word of the new step after it. In the bench the join came 6 core edges after the ``step_clk`` edge that registers ``step_stop`` in every one of 232 joins.

The bench has a new test, ``enables``, run after ``errors`` in one bench run, because the sign-off allows twelve runs. Each of its parts fails on the RTL of ``fad2ffe`` and passes on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Part
     - RTL of ``fad2ffe``
     - Mended RTL
   * - ``first_step``
     - ``lane_ready[0]: 1 between steps, with the lane idle``
     - pass
   * - ``late_frame``
     - ``lane_ready[13]: low for a word that the disabled lane must discard at once``
     - pass
   * - ``timeout_log``
     - ``cfg_out_data: word 0 of the read at 1003 is 82000d0d, expected 00000000``
     - pass

The reference model replaces the ``cap_end`` arming with the owed words. With the old model, ``errors``, ``resets``, ``step_resets`` and ``random_resets`` failed on the mended RTL.

Layouts
-------

The partitions and the top were built again with ``make LEVEL=<level> final views`` (``final`` at the top) and B1 with ``make LEVEL=<level> eco``. The slice and the pack passed the sign-off command's ``slack`` and ``electrical`` checks at once. The top failed ``electrical``:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst load_slew18124/A 0.1192 ns (at most 0.11)

``load_slew18124``, a ``BUFx2`` of the ``scan_en`` tree, drove 95 um of wire. The routed repair times the test controls as constants, so it leaves their slew alone. The top's route stage now ends with up to three rounds in which OpenROAD extracts and times the layout as the sign-off does, with the test controls' case analysis lifted, and sizes up every driver of a pin over the target.

With a target of 100 ps the first round sized ``load_slew18124`` to a ``BUFx3``, and the sign-off's ``slack`` and ``electrical`` checks passed. B1's ECO on that top then missed two targets: the hop from ``channel_repeater_185`` across the pack stayed at 79.2 ps on OpenROAD's extraction against 77 ps (85.4 ps on the sign-off's A0 parasitics), since its driver is a fixed ``BUFx24``, and repair sized a ``BUFx5`` of the ``scan_en`` tree beside the configuration port, which was legalized 12.7 um away against 5 um. Aimed at B1's 76 ps instead, the rounds sized buffers of the ``scan_en`` tree in that crowded corner, whose nets then routed longer: ``load_slew18222/A`` went from 88.9 ps to 142.7 ps after its driver was sized once, and the sign-off read 113.6 ps there after three rounds. The rounds stay at 100 ps, and the ECO changed instead. It holds every cell at its size while it repairs slew, so that it buffers the nets over the target, and a hop over its bound first routes again with triple spacing on M7; a driver is sized only if the hop stays over the bound.

The layout check of that top also failed the clock slew at SS, 72.0 ps at ``clkbuf_0__03450_/A`` against 60 ps. The tree builder had placed the first buffer of the configuration port's spare clock gate among the gate's 32 registers, 11.5 um from the ``ICGx1`` gate. After the tree, a gate whose one load is a buffer more than 4 um away now gets it beside itself (``CTS_GATE_REACH``); two buffers moved, by 6.4 and 11.8 um.

.. list-table::
   :header-rows: 1

   * - Top
     - A0
     - B1 ECO
   * - rounds at 100 ps, first
     - 1 driver sized; ``slack`` and ``electrical`` pass; the layout check was not run
     - 2 targets missed: a hop at 79.2 ps, a cell moved 12.85 um
   * - rounds at 76 ps
     - 12 drivers sized and 3 hops spaced, then 4 and 1; the layout check fails the clock slew at SS, 72.0 ps, on the clock tree of the first top
     - every target met (47 added, 25 resized, largest move 3.51 um)
   * - gates' buffers moved, rounds at 76 ps
     - ``electrical`` fails: ``load_slew18222/A`` 113.6 ps
     - not run
   * - gates' buffers moved, rounds at 100 ps
     - no pin over 100 ps in the first round; ``slack`` and ``electrical`` pass, worst data pin 104.3 ps; layout check passes
     - with repair that sizes: a cell moved 8.86 um, then, with every cell held, one sized for a hop moved 11.99 um; with hops spaced first, every target met: 75 cells added, none resized (0.35%), largest move 0.49 um, no pin over 77 ps

Whole runs
----------

Each level was judged by ``signoff run signoff/<level>.toml --record -j 12`` on its final layout, the partitions first, and the figures written to ``signoff.csv``. The B1 top's ECO ran on the parasitics of a ``--only slack,electrical,clocks`` run of the A0 top and was made again on those of the A0 top's whole run, which are the same but for the date in their header; it gave the same cells and moves.

.. code-block:: text

   SIGNOFF PASS rbs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rbs_pack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rbs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rbs_slice_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rbs_pack_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rbs_top_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Worst data transition
     - Static drop (VDD, VSS)
     - Before (runs 11 to 15)
   * - slice A0
     - +18.4 ps
     - +16.1 ps
     - 77.1 ps
     - 0.74%, 0.74%
     - +25.3 ps, +15.3 ps
   * - pack A0
     - +11.1 ps
     - +14.1 ps
     - 101.8 ps
     - 0.28%, 0.29%
     - +7.2 ps, +10.2 ps
   * - top A0
     - +50.3 ps
     - +10.4 ps
     - 104.3 ps
     - 1.81%, 1.70%
     - +15.5 ps, +9.7 ps
   * - slice B1
     - +18.4 ps
     - +11.8 ps
     - 74.7 ps
     - 0.74%, 0.74%
     - +23.6 ps, +10.1 ps
   * - pack B1
     - +10.8 ps
     - +8.8 ps
     - 75.7 ps
     - 0.28%, 0.29%
     - +6.1 ps, +5.1 ps
   * - top B1
     - +46.7 ps
     - +5.4 ps
     - 81.7 ps
     - 1.81%, 1.70%
     - +14.2 ps, +4.7 ps

The own checks pass on every level of both revisions: ``make layout-check``, ``layout-check-b1``, ``eco-check``, ``scan-shift`` and ``pin-order-check`` at each level, and ``flat-timing`` (60 checks), ``flat-timing-b1`` (90 checks) and ``reset-x`` (15 outputs). Flat timing reads setup +31.5 ps at SS and hold +7.6 ps at FF in A0, and +30.7 ps and +2.8 ps in B1. The sign-off's mutants catch 30 of 30 and 20 of 20 at the top and the pack, and 29 of 30 and 19 of 20 at the slice, where the survivors are the reset of a lane's capture-list valid bits and the corner-turn's running flag. CI (``.ci/run``) passed on a clean clone of ``bd5a21b`` in 24 minutes 5 seconds, beside the whole runs, and on a clean clone of ``e2f194c`` in 18 minutes 32 seconds with nothing beside it.

C0
--

C0 was built from the mended files beside these runs (``make LEVEL=<level> GRADE=c0 final views``). The C0 partitions routed, the pack at -1.6 ps of setup at SS in the router's timing; the C0 top missed setup by 169.5 ps at SS after its clock tree, and its routed step stopped:

.. code-block:: text

   The error arose in /work/main/flow/rbs_top_c0/post_route.tcl, line 186.
   Error: detail_route.tcl, 73 dbNet_getWire: the object was destroyed.

C0 was not worked on further in this run. Its signed-off layouts are those of runs 18 to 23, on the RTL before the mend, and ``make signoff`` now covers A0 and B1 only, with C0 in ``make signoff-c0``.

Not done
--------

The release run of release 1.1 (``make signoff`` on a clean checkout) was not made, so the layouts were not rebuilt from a clean checkout and compared. The hand-off files (``make handoff``) were not written again. The sign-off's ``gatesim`` check ran the ``errors,enables`` run on the synthesized and final netlists of each level, from three random starts and from all ones, and it passed.
