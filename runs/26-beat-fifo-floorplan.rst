Run 26: the beat FIFO's low half mirrored, and every level of A0 and B1 on the RTL with ``cap_open``
=================================================================================================

The A0 pack on the RTL of run 25 failed the sign-off's slew check (9 pins over 110 ps, worst ``output798/A`` 131.9 ps; run 25, attempt 7). This run finds the cause in the floorplan of the beat FIFO, mends it, and lays out the pack, B1's pack, A0's top and B1's top on that RTL. Every layout was made from the committed files by ``make LEVEL=<level> final views`` and ``make LEVEL=<level> eco eco-views``, in a fresh build folder: the slices came out as in run 25 (the same figures in the flow's reports, SS setup +22.1 ps and FF hold +16.4 ps for A0, B1's ECO 2 cells added and 6 resized).

Cause
-----

The pack's trace pins run down the east edge in bit order: ``trace_addr``, then ``trace_data[0]`` near the top to ``trace_data[511]`` at the bottom, so the low half's bits (0 to 255) have the north half of the edge and the high half's the south half. The read data pins of a ``fakeram7_64x256`` are the lowest 12.3 um of its pin edge. The high half is mirrored about the y axis, so its read data leave into the east column beside its own trace pins. The low half was not mirrored, so its read data left at the south end of its west edge. Its trace registers stood in the band below the FIFO, beside those of the high half, and their nets climbed the east column to the north half of the edge. On the placed pack of the committed flow (``a4d4f50``, rebuilt here), the path from each ``trace_data`` register through its buffers to its pin was 42.6 um on average and up to 124.5 um; the low half's averaged 64.2 um, 196 of its 256 bits over 50 um, and the high half's 20.9 um. These are the nets that run 25 found over the limit.

Mend
----

The low half is now mirrored about the x axis (``MX``), so that its read data leave at the north end of its pin edge, towards the band above the FIFO and its own trace pins. The floorplan target of ``flow/rbs_pack/targets.toml`` follows. The trace paths were then 18.5 um on average and 53.2 um at most, and the low half's 20.0 um.

The band above the FIFO then carried the low half's 256 read data nets besides the nets that pass the FIFO. At x = 130 um, 781 horizontal wire pieces crossed the band above and 580 the band below, where the layout with the unmirrored half had 564 and 699. The sign-off read one pin over the limit there: ``rebuffer1477/A`` at 114.2 ps, on a 36 um net from x = 115.6 to 151.3 um along the north edge that routing took down to y = 23 um and back, 172.2 um of wire. The FIFO therefore stands 3.5 um below the middle of the core (``FIFO_SOUTH_SHIFT``), which gives the band above it 27 um and the one below 20 um.

.. list-table::
   :header-rows: 1

   * - Layout
     - Trace paths, mean and worst
     - Global route overflow
     - Setup at SS
     - Hold at FF
     - Worst data transition at SS
   * - committed flow (``a4d4f50``)
     - 42.6 um, 124.5 um
     - 3,261 tracks, 135% at (190.4, 22.8) um
     - not read here (run 25: +12.3 ps)
     - not read here (run 25: +9.9 ps)
     - not read here (run 25: 131.9 ps, 9 pins over)
   * - low half mirrored
     - 18.5 um, 53.2 um
     - 5,893 tracks, 119% at (140.2, 88.9) um
     - +1.1 ps
     - +11.5 ps
     - 114.2 ps, 1 pin over
   * - low half mirrored, FIFO 3.5 um south (``1f484e1``)
     - not measured
     - 6,822 tracks, 120% at (117.4, 82.1) um
     - +2.7 ps
     - +12.0 ps
     - 95.8 ps (``trace_addr[24]``)

The figures of the last three columns are the sign-off command's ``slack`` and ``electrical`` checks; the overflow is the flow's global route of the placed design. Both later layouts have more global route overflow than the committed flow's; the last one passes the sign-off's routing check in its whole run. The worst setup path of both is an input of the record bus into a skid of the compaction lanes (``rec1_valid`` into a clock gate, ``rec1_data[0]`` into a register), as in run 25.

B1's pack was made from the last layout by ECO (6 cells added, 23 resized, 0.06%, largest move 3.08 um).

The tops
--------

A0's top was laid out on the new partitions with the committed flow. Its sign-off ``slack`` and ``electrical`` checks passed (setup +11.7 ps at SS, hold +4.0 ps at FF), but its own ``layout-check`` failed on the clock tree. The tree builder had strung ``clkbuf_5_2_0`` and ``clkbuf_6_3_0`` of the register tree, one load each, through the west channel on the way from ``clkbuf_4_2_0`` in the channel north of slice 1 to ``clkbuf_7_3__f`` in the channel south of it: 159 um of path for 109 um between the two. The net into the chain ran down over slice 1 on M7, west along the channel south of it and up the west channel to ``clkbuf_5_2_0`` at (5.5, 330.8) um, 184.5 um of wire for 96 um of span, 89.8 ps at SS against the 60 ps clock limit, and the top's registers spread over 55.0 ps at SS against 47 ps. The sign-off command's own checks passed on that layout; its clock check does not hold the tree to the specification's 60 ps.

.. list-table::
   :header-rows: 1

   * - Top
     - Change
     - Worst clock transition at SS
     - Register skew at SS
   * - 1
     - committed flow
     - 89.8 ps (``clkbuf_5_2_0_top_register_clock/A``)
     - 55.0 ps
   * - 2
     - clock nets with a load over 55 ps routed again after detailed routing, drivers still over sized up (``tools/post_route_clock.tcl``, as C0 does)
     - 86.9 ps at the same pin, its driver a ``BUFx16f``
     - 55.9 ps
   * - 3
     - every chain of tree buffers moved to its last buffer after the tree
     - not read: stopped in routing, since 11 chains moved, up to 140.9 um, and lines of repeaters lost their buffers
     -
   * - 4
     - only a chain whose path is over 1.3 times the distance from its driver to its last buffer, within ``CTS_SPLIT_WIRE`` (``CTS_CHAIN_DETOUR``), moves; two chains moved
     - 54.9 ps (``clock_branch_delay_15/A``)
     - 34.0 ps

The fourth top keeps the routed clock step of the second. Its ``slack`` and ``electrical`` checks read setup +46.3 ps at SS, hold +7.8 ps at FF and 95.1 ps of data transition.

B1's top ECO on the first A0 top failed in two ways, each mended in ``eco/rbs_top.tcl`` and kept for the fourth:

- Round 1's slew repair put a buffer at the far end of the hop from ``channel_repeater_697`` across the pack, so the round widened the net, and routed wide it read 87.4 ps with its ``BUFx24`` driver. The hop rule (triple spacing on M7) was given only to hops without a rule, so it stayed at 87.4 ps for six rounds. A hop with any other rule now takes the hop rule: the next round read 75.1 ps at worst.
- ``trace_addr[22]`` stayed at 4.8 ps of setup at SS against the ECO's 5 ps margin, since its path is mostly the pack's clock-to-output, whose arc grows with its load, and the setup repair took back every step on it, also with the repair told to give more area for slack (tried, and taken out). The port buffer of such an output now takes the buffer of its Vt that gives the port the most slack: ``output2216`` went from ``BUFx3`` to ``BUFx6f`` (9.2 ps), and the ECO met B1's targets. The sign-off command had read that port at +57.0 ps on the A0 top, since it times an output against its reference register's late clock arrival, where the router's timer takes the early one with reconvergence pessimism removed (a weakness that the README lists). The ECO keeps its 5 ps on its own reading.

On the fourth A0 top, B1's ECO added 58 cells (0.28%), resized none and moved none over 0.32 um, and met its targets in two rounds; two hops took the hop rule there.

Whole runs
----------

.. code-block:: text

   SIGNOFF PASS rbs_pack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rbs_pack_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Worst data transition
     - Static drop
     - Mutants
   * - A0 pack
     - +2.7 ps
     - +12.0 ps
     - 95.8 ps
     - 0.27% (VDD), 0.31% (VSS)
     - 30 of 30, 20 of 20
   * - B1 pack
     - +7.7 ps
     - +6.9 ps
     - 72.6 ps
     - 0.27% (VDD), 0.31% (VSS)
     - 30 of 30, 20 of 20

The packs' own checks (``layout-check``, ``layout-check-b1``, ``eco-check``, ``scan-shift``, ``pin-order-check``) pass, and the pack's pins keep the committed order. The slices' own checks pass on the layouts rebuilt here.

The fourth A0 top's whole run on the files of ``193b267`` failed one check:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail rbs_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL rbs_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The slice's layout files are those of run 25, whose whole runs passed, but the slice was rebuilt in the new build folder of this run, and no whole run of the slice had judged that GDS when the top's ran. Its other checks passed: setup +46.3 ps at SS (``u_slice0/fill_crc_err[0]`` to ``u_pack/fill0_crc_err[0]``), hold +7.8 ps at FF, worst data transition 95.1 ps, static drop 1.81% (VDD) and 1.70% (VSS) at the pack, and the port registers' mean ``core_clk`` arrival 479.9 ps at SS. The figures that it wrote to ``signoff.csv`` were taken back, since its power counts only the top's own cells without the slices' runs. B1's top passed the sign-off's ``slack`` and ``electrical`` checks alone: setup +45.9 ps at SS, hold +4.9 ps at FF, worst data transition 83.4 ps (``load_slew22121/A``).

The slice's whole run in the build of this run then passed, and wrote to ``signoff.csv`` the figures of run 25 unchanged:

.. code-block:: text

   SIGNOFF PASS rbs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutants caught 28 of 30 and 18 of 20. The survivors are those of run 25 (a lane's capture-list valid reset, the corner-turn's running flag, a lane's row request cleared only at ``cap_end``) and, in this draw, the reset term of the record skid's ``in_ready`` (``rtl/rbs_skid.sv``, line 25), for which no test was written.

Own checks
----------

On the layouts of this run: ``layout-check`` and ``layout-check-b1`` pass at every level (clock transition at SS: slice 46.5 ps, pack 55.3 ps, top 54.9 ps; register skew at SS 19.2, 29.6 and 34.0 ps; hold buffers 2.29%, 3.51% and 4.38% of the cell area; no SLVT), ``eco-check``, ``scan-shift`` and ``pin-order-check`` pass at every level (no pin moved), the pack's floorplan check passes at 51.3% placed, ``flat-timing`` passes (setup +2.1 ps at SS inside the pack, hold +10.1 ps at FF, the slices' mean latencies within 1.8 ps) and so does ``flat-timing-b1`` (setup +12.4 ps, hold +5.1 ps at FF), and ``make handoff-a0 handoff-b1`` and ``handoff-sdc-check`` for A0 and B1 pass.

C0's pack took its SRAM placement from the pack's script, so the first CI run of this run failed on C0's floorplan targets (``u_fifo_low`` ``MX`` against ``R0``, 53.3% placed). C0 now keeps the released placement in its own copy (``flow/rbs_pack_c0/macro_place.tcl``), and its floorplan check misses only its listed utilization, at 53.6% on the RTL of run 25. CI (``.ci/run``) then passed on a clean clone of ``e2c8725`` in 28 minutes 17 seconds, beside the A0 top's second whole run.

Not done
--------

The A0 top's second whole run, after the slice's, was started and stopped in DRC before it ended, so it gave no verdict; the whole runs of B1's slice and top were not made. C0 was not built from the files of this run, and the release run of release 1.1 was not made.
