Run 20: the C0 pack's beat FIFO, and the first routed C0 top
============================================================

The C0 pack was built twice more with a later write into the beat FIFO, and a closing ECO was tried on its best routed layout. The C0 top was built with the configuration port's repair buffers kept in its region, and routed for the first time. Figures are at SS, from the sign-off command unless a row says that they are the flow's.

Pack
----

The write path into the beat FIFO starts at a lane's ``beat_valid``, passes the lane arbitration and a select buffered over five levels, and ends at the 4:1 mux of 512 bits in front of both SRAMs' write data (run 18). Two C0 copies of ``rbs_beat_fifo`` moved the write of each beat a cycle later, so that every SRAM write pin was driven from a register or from a mux selected by one. The plan of the first form was reviewed before its RTL (``doc/design_review.rst``); the second form was built without a review of its own, since it was taken back with the first. Both passed every bench run of the release on C0's RTL, with ``drain_cycles 1023`` and the split-pair drains within the bench's limit (1,082 to 1,088 cycles, as with the released FIFO), and the four-state reset check.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placed utilization
     - Placed setup (flow)
     - Global route
   * - 7
     - the committed settings (run 18), rebuilt at this run's commit
     - 50.8%
     - 
     - routes; views equal byte for byte to those of run 18
   * - 11
     - the first half written from the lane in the cycle after the grant, selected by the lane register, and the other half from a register of 256 flops; 768 two-input selects
     - 52.9%
     - -62.1 ps, ``u_beat_fifo.last_lane[1]`` to ``u_fifo_high`` ``wd_in[100]``
     - failed: the first routes 55,211 tracks over, and after the repair 21% of the die over capacity, up to 241% near (104.9, 23.9) um
   * - 12
     - the whole beat, its window and strobe taken into a clock-gated register of 537 flops in the cycle after the grant, both halves written from it
     - 52.8%
     - -49.8 ps, ``u_frame_walker.cap_entry[2]`` to ``cap0_entry[2]``; the FIFO's write path met
     - failed: the first routes 64,153 tracks over, 16.7% of the die above capacity; the repair added 6,022 buffers and 2,758 hold buffers

The second form removed the write path from the worst paths, as intended, but the register cost 2.0% of the placed area, which took the pack over 52%, and the 2,048 bits of lane data still converge on the FIFO, so global routing was worse than in attempt 7. Both forms were taken back, and attempt 7 stays the committed pack.

A closing ECO was then tried on attempt 7, with the B1 ECO's procedures and C0's constraints, timed on the sign-off's parasitics. It started from setup -17.0 ps at SS (50 register-bus endpoints, whose hold slack at FF is 9 to 10 ps) and 78 pins over 77 ps (worst 130.4 ps at ``_37117_/A``). Its first round changed 452 nets, routing moved 2,835 more and left two shorts on M2 at the south edge, and extraction then stopped (``RCX-0577 4 faults of the layout; no parasitics are kept``). The ECO was not taken further.

Top
---

The probes of the fifth top (run 19) traced the west corner's crowding to the ``scan_en`` tree around the configuration port. The port's region takes only its members, so the legalizer moved every repair buffer that repair placed among the port's registers out of it, to the west channel or past the region's east end at x = 60.5 um. The next repair then found a long wire and added another buffer, which went the same way. In that top 653 ``scan_en`` buffers stood beside the port, in chains up to 100 buffers deep that crossed between x = 5 and x = 62 um, and the west channel beside slices 0 and 1 (x < 8 um, y = 352 to 388 um) was filled to over 75% of its area::

    probe: root port:scan_en 567        (buffers in x < 9 um, y = 280 to 420 um)
    probe: root port:lane_data[*] 535
    probe: load_slew22808 BUFx3_ASAP7_75t_SL (5, 376) fanout 1
    probe: load_slew22801 BUFx4_ASAP7_75t_SL (62, 372) fanout 2
    probe: load_slew22744 BUFx6f_ASAP7_75t_SL (5, 376) fanout 1

``flow/rbs_top_c0/region_buffers.tcl`` now lets such buffers join the region before each legalization in the clock tree and global route steps. The sixth top joined a buffer whose loads were all in the region; the seventh also joins a buffer that repair placed inside the region, and leaves the clock tree's buffers where the tree put them, since the sixth had moved a leg buffer of the gate clock tree 139 um from its driver into the region.

.. list-table::
   :header-rows: 1

   * - Top
     - Test control buffers
     - Setup after the tree (the step's own report)
     - Global route
     - Routed (flow): setup, hold at FF
   * - 5 (run 19)
     - 1,379
     - -116.5 ps
     - failed, 272% near (8.0, 353.4) um
     - 
   * - 6
     - 904
     - -80.5 ps
     - passed: 1,831 gcell edges over their adjusted capacity after the repair, all with free tracks
     - -1.0 ps, +5.2 ps; no violation left by detailed routing
   * - 7
     - 952
     - -91.3 ps
     - passed
     - -10.2 ps, -2.9 ps (TNS -45.6 ps); no violation left by detailed routing
   * - 8
     - 695 on ``scan_en``, built anew, and scan_mode's as before
     - -94.1 ps
     - passed
     - +11.3 ps, +2.7 ps; no violation left by detailed routing

The fifth top's figure after the tree is the step's own report; run 19 gives -159.0 ps for it from the path classes, with propagated clocks and placement wires. The sixth top was given a whole sign-off run. Apart from the rows of ``signoff/pending``, which it asked to remove, it failed on setup by 3.0 ps (``trace_ready`` to ``u_pack/trace_ready``, 3 endpoints), on 63 data pins over 85 ps (worst 237.6 ps at ``load_slew23333/A``, a ``scan_en`` buffer in the west channel driven from x = 64 um over 199 um of routed wire), and on ``levels``, since no run of the partitions had judged their current GDS. Without those runs the sign-off counted no partition power, so its static drop (0.87%) is not a figure of the C0 grid. Its hold was +2.7 ps, and ``drc``, ``lvs``, ``antenna``, ``grid``, ``routing``, ``equiv``, ``gatesim`` and every constraint check passed. Its layout check failed on one clock pin at 60.4 ps (``clock_leg_3/A``, the leg buffer that the sixth top moved) and on 42.7 ps of skew at SS against 41 ps. Its pin order matched the released top's pins.

The seventh top's layout check passes clock slew at every tree pin (58.4 ps worst at SS, ``clock_branch_delay_104/A``), SLVT (18.5%) and hold buffers (5.0% of cell area), and fails skew (48.1 ps at SS against 41 ps). Its scan chains shift (``make LEVEL=rbs_top GRADE=c0 scan-shift``, 16 passed). Flat timing (``make GRADE=c0 flat-timing``) passes 87 of 90 checks: setup misses by 9.5 ps at SS on the configuration port's outputs (``rst`` to ``cfg_in_ready``, the output skid to ``cfg_out_data``), and hold by 4.4 ps at FF on 56 pass-through inputs (``host_in_data`` to the first stage's registers). Eight nets of the test control trees are still routed over 100 um (208 um at most), each from a buffer at the region's east end to one in the west channel. ``make handoff-c0`` writes the C0 hand-off from these layouts, and ``make handoff-sdc-check`` finds every port slack of the stand-alone C0 constraints equal to the project's, 16,692 at the top in each mode.

Before the seventh top's whole run, the C0 slice and pack were each given a whole run of their own on their current GDS, so that the top counts their power. The slice gave SIGNOFF PASS with the figures of run 18 (setup +20.6 ps, hold +10.0 ps, 47.85 mW), and the pack SIGNOFF OPEN on its listed items with those of attempt 7 (setup -16.7 ps, 47 pins over 85 ps, 39.29 mW). The seventh top's run gives SIGNOFF FAIL, and apart from the rows of ``signoff/pending`` that it asked to remove, every check passes but these::

    OPEN  electrical   fail slew/func/SS: 57 pins over; worst rebuffer2874/A 0.2625 ns (at most 0.085)
    OPEN  slack        fail setup/func/SS: -0.004597 ns, u_cfg_port.addr[13]$_DFFE_PP_/QN to u_cfg_port.out_data[29]$_DFFE_PP_/D; 3 of 7123 endpoints miss
                       fail hold/func/FF: -0.007022 ns, host_in_data[508] to u_host_pipe.u_stage1.out_data[508]$_DFF_P_/D; 82 of 7114 endpoints miss
    OPEN  ir           fail drop/VSS: 2.0249 % (at most 2), 12.8 mV at u_pack (103.356, 231.314)
    OPEN  levels       build/signoff/rbs_pack_c0/report.json says OPEN

``drc``, ``lvs``, ``antenna``, ``grid``, ``routing``, ``equiv``, ``gatesim``, ``crossings``, ``power`` and every constraint check pass. The workload power with each partition's own figure is 236.1 mW at SS, against 207.4 mW in A0 (run 15).

.. list-table:: Static drop of the seventh top at its worst point, the pack's supply pins, with the pack's own drop (run 18) added
   :header-rows: 1

   * - Rail
     - Top's share
     - In all
   * - VDD
     - 1.93% (A0 1.83%)
     - 1.93% + 0.68% = 2.61%
   * - VSS
     - 2.02% (A0 1.71%)
     - 2.02% + 0.68% = 2.70%

Each rail stays under 3% in all, but the top's share of VSS is over its 2% at the pack's M5 pin straps, where the drop of A0 also peaked (run 13). Against A0 the workload power rose by 14%, the top's share of VDD by 5% and that of VSS by 18%, although C0's wider M8 straps were meant to take 6% off. Why VSS rose more than VDD was not traced.

What is open at the top: the ``scan_en`` nets that still cross between the region's east end and the west channel, the first pass-through stage's hold at FF, the configuration port's outputs at SS, the clock skew at SS, and the top's VSS share at the pack. Each is within 10 ps or 2% of its limit except the slew of the control nets, and an ECO on the routed top could address each of them; the B1 ECO's procedures have not been run on a C0 top. The pack stays open (run 18).

The eighth top builds the ``scan_en`` tree anew once the clock tree is complete (``flow/rbs_top_c0/post_cts.tcl``). The 862 buffers that the rounds of repair had left on it were removed and the bare net was repaired at once, with every other net held, which gave 695 buffers. Its topology changed less than hoped: eight of its nets are still routed over 100 um (213 um at most), again from buffers at the configuration region's east end to the west channel. Setup and hold met after the routed repair all the same; which part of the changed tree gave that was not traced. The eighth top is that of the committed settings, and its whole sign-off run is reported below.

The B1 top ECO (``eco/rbs_top.tcl``) was run once on the seventh top as a trial, outside the build, with C0's constraints, the B1 overlay (whose 10 ps hold uncertainty and 85 ps limit are C0's own) and the parasitics of the seventh top's sign-off run. It started from setup -7.8 ps at SS, hold -6.6 ps at FF and 66 pins over 81 ps. Its first round changed 2,532 nets, and routing left violations and moved 908 more nets; setup fell to -31.5 ps and the worst slew rose to 461.5 ps. The second round ended at -28.7 ps with 35 pins over, so the trial was stopped in its third round, as not converging. The ECO's repairs are placed in the same crowded channels whose wires they lengthen, so an ECO is no remedy for the C0 top until the test control trees leave the west channel.

Eighth top
----------

The eighth top's whole run (on the same partitions and their runs) gives SIGNOFF FAIL with every timing check met: setup +7.0 ps at SS and hold +1.2 ps at FF with 10 ps of uncertainty. Apart from the row of ``signoff/pending`` that it asked to remove, these stay open::

    OPEN  electrical   fail slew/func/SS: 40 pins over; worst load_slew22562/A 0.1897 ns (at most 0.085)
    OPEN  ir           fail drop/VSS: 2.0249 % (at most 2), 12.8 mV at u_pack (103.356, 231.314)
    OPEN  levels       build/signoff/rbs_pack_c0/report.json says OPEN
    OPEN  record       runs/signoff.csv has no row for rbs_top_c0

``drc``, ``lvs``, ``grid``, ``routing``, ``equiv``, ``gatesim``, ``crossings``, ``power`` (236.0 mW) and every constraint check pass. The own checks of the eighth top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make LEVEL=rbs_top GRADE=c0 layout-check``
     - fails on skew, 41.6 ps at SS against 41 ps (30.3 ps at TT, 28.4 ps at FF); clock slew 55.1 ps at SS at worst, SLVT 15.25%, hold buffers 7.74% of cell area
   * - ``make GRADE=c0 flat-timing``
     - passes all 90 checks: setup +2.2 ps at SS, hold +1.5 ps at FF, the slices' mean latency within 2.0 ps at SS
   * - ``make LEVEL=rbs_top GRADE=c0 scan-shift``
     - passes, 16 chains
   * - ``make LEVEL=rbs_top GRADE=c0 pin-order-check``
     - passes, 2,782 pins at the released top's places
   * - ``make handoff-c0``, ``make handoff-sdc-check``
     - the C0 hand-off is written, and every port slack of its stand-alone constraints equals the project's (16,692 at the top in each mode)

What is open at the top is the slew of the ``scan_en`` nets that cross from the configuration region's east end to the west channel, the top's share of the VSS drop at the pack, the clock skew at SS (0.6 ps over) and the C0 pack, which ``levels`` waits for.
