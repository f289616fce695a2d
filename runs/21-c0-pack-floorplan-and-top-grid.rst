Run 21: the C0 pack on its released floorplan, closing ECOs, and the top's grid over the pack
=============================================================================================

The C0 pack's register bus was given a budget that follows the top's side of those paths, closing ECOs were tried on two routed packs and on the eighth top, and the pack was built again on the released floorplan. The top was then built on that pack with a pair of M6 straps over the pack's centre line. Figures are at SS, from the sign-off command unless a row says that they are the flow's or the ECO's.

Register bus budget
-------------------

The routed pack of attempt 7 (run 18) missed setup by 16.7 ps on 39 register bus inputs, such as ``reg_wdata[10]`` to ``request_wdata[10]``. With a minimum input delay of 0 from the mean clock arrival, the repair padded each of them for hold at FF, and at SS the pads took 140 ps of the 222 ps that 30% of the period leaves inside the pack::

    0.8409 v input external delay (583.1 ps after the mean arrival of 257.8 ps)
    0.8714 v input404/Y (BUFx2_ASAP7_75t_SL)
    0.9215 v hold42286/Y (BUFx4_ASAP7_75t_R)
    0.9808 v hold72603/Y (HB2xp67_ASAP7_75t_R)
    1.0131 v _43770_/Y (AO32x1_ASAP7_75t_SL)
    1.0439 v hold35167/Y (BUFx2_ASAP7_75t_R)
    1.0273   data required time; -0.0167 slack

Flat timing of the eighth C0 top on that pack (``flow/scripts/flat_timing.tcl`` with a report through each pack pin added, on the inputs of run 20) gave every path from the top's register bus into the pack at least 200.5 ps of setup slack at SS (``reg_wdata[29]``), and 435.1 ps for ``reg_wdata[10]``, whose top register is clocked at 545.1 ps and whose data leave the pack's input buffer 144.2 ps later. The top's side of these paths needs well under 70% of the period, so the pack's constraints now leave 60% outside and keep 40% inside for the register bus inputs in both modes, as for the records (``constraints/rbs_pack_c0.*.sdc``, with a ``[[timing.port]]`` entry for them in ``signoff/rbs_pack_c0.toml``). The minimum delay stays 0, so the hold pads stay.

Pack
----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placed utilization
     - Result
   * - 13
     - a closing ECO on the routed attempt 7, with the register bus at 40% (the B1 ECO's rounds, split clock nets, every net that the ECO left alone on sign-off's parasitics, each round extracted as sign-off extracts)
     - 50.8%
     - stopped in round 2 as not converging (below)
   * - 14
     - the released floorplan (the high FIFO half mirrored, its pins east), global placement at the constraints' 85 ps as in attempt 2, and the register bus at 40%, on the RTL of run 18
     - 54.1%
     - routes; sign-off meets setup and hold, and fails on 40 pins over 85 ps
   * - 15
     - a closing ECO on attempt 14: only the nets with a pin over 77 ps repaired, every other net held, and the two slow clock gate nets split
     - 54.1%
     - stopped in round 1 (below)

Attempt 13 started from setup -13.9 ps at SS, on 9 record inputs and 2 scan inputs that the new budget does not reach, with hold +6.3 ps at FF, 78 data pins over 77 ps (130.4 ps worst) and clock pins up to 84.2 ps. Its first round split ``clknet_5_7__f_core_clk`` and ``clknet_leaf_0_core_clk`` by a copy of their drivers nearer the far sinks, changed 626 nets, and routing moved 3,548 more. The round ended at setup -25.3 ps, 27 pins over 77 ps (176.5 ps at a new repair buffer, ``load_slew73162/A``) and clock pins up to 58.6 ps. The second round changed 296 nets, routing moved 2,592 more and left violations that two further calls of the detailed router did not clear, and the round ended at -55.4 ps with 7 pins over 77 ps (152.2 ps). It was stopped.

Attempt 14 is the released floorplan with attempt 2's placement, which had routed and met timing (run 18). It synthesizes to 34,924 cells and places at 54.1% (7,225 um2 of cells in 13,352 um2), against 52%. Its placed setup is -60.1 ps (the flow's, ``trace_ready`` to ``u_beat_fifo.trace_data[238]``), +8.0 ps after the tree and +4.9 ps routed at SS, with hold +7.4 ps at FF (the flow's). The whole sign-off run gives setup +7.0 ps at SS and hold +6.3 ps at FF with 10 ps of uncertainty, 39.37 mW at the workload (1.48 mW of leakage) and a drop of 0.47%, and fails on::

    fail slew/func/SS: 40 pins over; worst u_compactor.g_lane[3].u_lane.u_rec_skid.g_gate[1].u_gate_spare.u_icg/SE 0.1852 ns (at most 0.085)

The pins over are on the ``scan_mode`` tree, at the clock gates of lane 3's record skid along the south edge, where routes detour round the rows of pins. The layout check (``make LEVEL=rbs_pack GRADE=c0 layout-check``) fails on clock slew at SS, 78.0 ps at ``clkbuf_leaf_0__10032_/A`` and 6 of 10,001 tree pins over 60 ps, on the net of the clock gate ``u_compactor.g_lane[3].u_lane.u_rec_skid.g_gate[1].u_gate_main.u_icg``, whose two leaf buffers stand 20 and 18 um from it along the south edge and whose wire climbs 21 um to M4 and back on each side. It fails on skew too, 49.1 ps at SS against 41 ps (217.9 to 267.0 ps, the latest register behind that gate), and passes SLVT (13.69%) and hold buffers (3.33% of cell area). TT and FF pass every item.

Attempt 15 ran the closing ECO on attempt 14 with its sign-off parasitics. It split the two clock gate nets by a copy of each gate on the same clock, enable and test enable, and repaired the 12 nets with a pin over 77 ps, with the other 62,221 nets held. The clock pins then stood under 52.0 ps, but routing the 233 changed nets moved 1,469 others, and the round ended at setup -6.1 ps, hold -3.6 ps at FF and 71 pins over 77 ps, with 199.1 ps at ``trace_data[288]``. A second form fixed the wires of every net that the round did not change, so that routing could move no other net; the detailed router then stopped, since 28 pins of the changed cells had no access point left. With the nets of the cells within 3 um of a changed cell left free as well, 2 pins (the D and SI pins of ``u_compactor.g_lane[3].u_lane.u_rec_skid.out_data[39]``) still had none, and the router stopped again. No form was kept.

In the crowded pack every routed change moves some thousands of nets and breaks the slew limit anew, so an ECO did not close it. Attempt 14 is the committed pack: it routes and meets timing on the released floorplan, and leaves the placed utilization target (54.1% against 52%), the slew of the test control nets along the south edge, and the clock slew and skew at SS open.

Top ECO trial
-------------

A closing ECO for data slew alone was run once on the eighth top (run 20), outside the build, from the parasitics of its sign-off run: setup +7.7 ps at SS, hold +2.2 ps at FF (the ECO's timing) and 73 pins over 77 ps, 189.9 ps at worst. Its first round repaired 119 nets and routing moved 442 more; after three rounds setup was -191.8 ps and the worst pin 402.6 ps, on nets that the rounds had buffered. With the configuration region's joins before legalization and wide wires on the long changed nets, as in the B1 top's ECO, the first round ended at 284.0 ps with 42 pins over 77 ps, and the trial was stopped.

The worst pin of the eighth top, ``load_slew22562/A``, belongs to a ``scan_en`` buffer that drives six of the configuration port's registers at (62 to 66, 373 to 375) um, past the region's east end at 60.5 um. After the clock tree it stood at (66.4, 373.4) um, beside them and beside its driver, and in the global route step the legalizer moved it to (6.1, 393.7) um in the west channel, as a cell of no group, so that both of its nets cross the channel between slices 0 and 1 and detour over slice 0. Why the legalizer found no closer site was not traced.

Ninth top
---------

The ninth top is the committed top settings on the pack of attempt 14, with a pair of M6 straps over the pack that straddles its centre line (``flow/rbs_top_c0/pdn.tcl``, offset 4.108 um from the pack's lower edge around its centre line at 47.5 um). The drop analysis draws the pack's whole current from one point of its M5 straps, (103.4, 231.3) um, where the nearest M6 strap of each net had stood 1.7 and 2.1 um away along the 0.12 um strap. The flow routed it at setup -18.8 ps (``u_cfg_port.u_out_skid.out_data[16]`` to ``cfg_out_data[16]``) and hold +5.3 ps at FF.

The sign-off command was run on the ninth top for some checks only (``--only``, so no sign-off), and its whole run was stopped once the cause below was found:

.. list-table::
   :header-rows: 1

   * - Check
     - Ninth top
     - Eighth top (run 20)
   * - ``slack``
     - passes: setup +5.8 ps at SS, hold +2.5 ps at FF
     - passes: +7.0 ps, +1.2 ps
   * - ``electrical``
     - 16 pins over 85 ps at SS, 134.7 ps at ``load_slew25033/A``
     - 40 pins over, 189.7 ps
   * - ``ir``
     - passes: VDD 1.19%, VSS 1.05% at the pack's point, 236.0 mW
     - VDD 1.93%, VSS 2.02%, 236.0 mW
   * - ``make LEVEL=rbs_top GRADE=c0 layout-check``
     - passes: skew 34.7 ps at SS, clock slew 57.4 ps, SLVT 16.06%, hold buffers 3.91% of cell area
     - skew 41.6 ps at SS against 41 ps
   * - ``make GRADE=c0 flat-timing``
     - 87 of 90 pass: setup -28.9 ps at SS on ``cfg_out_data[16]`` (4 endpoints), hold -0.6 ps at FF from ``lane_data[984]`` into ``u_slice3`` (8 endpoints)
     - passes all 90

The pins over 85 ps are on nets at the west mouth of the channel between slices 0 and 1, where the global router found up to 36 wires for 26 tracks on a gcell edge (``reports/congestion.rpt``), among them ``channel_repeater_2342_out`` from a fixed repeater at (29.0, 372.1) um to three gates 26 um west of it at 107 ps.

Flat timing showed the pack's registers clocked early: their mean latency from the clock port was 459.0 ps at SS, against 479.5 to 496.6 ps in the slices and 487.9 ps at the top. The top's tree balances the pack's branch for the mean insertion of the pack's own layout (``TRUNK_BALANCE`` in ``flow/rbs_top_c0/config.mk``), which still gave attempt 7's 258 ps, where attempt 14's layout check reads 231.9 ps. It now gives 232 ps.

Tenth top
---------

The tenth top is the ninth with the pack's branch balanced for 232 ps (``005bef4``). The flow routed it at setup -0.7 ps (``trace_ready`` into the pack) and hold +2.7 ps at FF. In flat timing the pack's registers now have a mean latency of 497.1 ps at SS from the clock port, within the slices' 479.5 to 502.0 ps and beside the top's 489.3 ps, but the top's own tree is the worse for it.

.. list-table::
   :header-rows: 1

   * - Check
     - Tenth top
   * - ``slack``
     - fails: setup -18.2 ps at SS, ``u_host_pipe.u_stage1.out_data[47]`` to ``u_host_pipe.u_stage2.out_data[47]`` (3 endpoints), and hold -5.3 ps at FF, ``host_out_ready`` to ``u_host_pipe.u_stage2.spare_valid`` (3 endpoints)
   * - ``electrical``
     - 6 pins over 85 ps at SS, 250.1 ps at ``load_slew23811/A``
   * - ``ir``
     - passes: VDD 1.19%, VSS 1.05% at the pack's point
   * - ``make LEVEL=rbs_top GRADE=c0 layout-check``
     - fails on skew, 51.3 ps at SS and 42.6 ps at TT against 41 ps (the latest register ``bus_rdata[69]`` at 559.1 ps, the mean 524.0 ps); clock slew 60.0 ps at worst, SLVT 15.64%, hold buffers 4.36% of cell area
   * - ``make GRADE=c0 flat-timing``
     - 89 of 90 pass: setup -15.8 ps at SS on ``cfg_out_data[2]``, -11.0 ps on ``cfg_out_data[3]`` and -3.9 ps from ``trace_ready`` into the pack (3 endpoints); hold passes
   * - ``make LEVEL=rbs_top GRADE=c0 scan-shift``, ``pin-order-check``
     - pass: 16 chains through every partition; 2,782 pins at the released top's places
   * - ``make handoff-c0``, ``make handoff-sdc-check HANDOFF_SDC_CHECK_REVISIONS=C0``
     - the C0 hand-off is written, and every port slack of its stand-alone constraints equals the project's, 16,692 at the top in each mode

The three worst pins over 85 ps are on one net, ``net3161``, driven by ``rebuffer3161``, an ``HB1xp67`` delay cell at (175.9, 375.0) um, whose two loads stand at x = 175.6 and 59.2 um in the channel between slices 0 and 1. Both stood there already after the clock tree step, the far one, ``load_slew23811``, as a member of the configuration port's region, and the repairs of the later steps left the net as it was; why they did was not traced. The pack's own scan chains shift too (``make LEVEL=rbs_pack GRADE=c0 scan-shift``, 16 chains).

Against the ninth top, the tenth trades timing and skew for slew: each build of the top on a changed pack lands a few ps either side of the limits on other paths, and neither is signed off. The tenth is the top of the committed settings, since its balance follows the pack it is built on.

Whole runs
----------

The pack of attempt 14, rebuilt at ``d9ea0b9`` (its views and flow figures equal to those of the trial build), gives in its whole run::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 40 pins over; worst u_compactor.g_lane[3].u_lane.u_rec_skid.g_gate[1].u_gate_spare.u_icg/SE 0.1852 ns (at most 0.085)
    OPEN  record       runs/signoff.csv has no row for rbs_pack_c0
    SIGNOFF OPEN rbs_pack_c0 (not signed off): 27 passed; open: electrical, record

with setup +7.0 ps at SS, hold +6.3 ps at FF, 39.37 mW and 0.47% of drop. Its layout check gives the figures of the trial build above, and its figures were not recorded, since the run is not a pass.

The tenth top of ``005bef4``, on that pack and the C0 slice, gives in its whole run::

    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.018177 ns (at least 0), u_host_pipe.u_stage1.out_data[47]$_DFF_P_/QN to u_host_pipe.u_stage2.out_data[47]$_DFF_P_/D; 3 of 7123 endpoints miss
            fail hold/func/FF: -0.005254 ns (at least 0), host_out_ready to u_host_pipe.u_stage2.spare_valid$_DFFE_PP_/D; 3 of 7114 endpoints miss
    OPEN  electrical   fail slew/func/SS: 6 pins over; worst load_slew23811/A 0.2501 ns (at most 0.085)
    OPEN  levels       fail rbs_pack: build/signoff/rbs_pack_c0/report.json says OPEN
    SIGNOFF FAIL rbs_top_c0 (not signed off): 26 passed; failed: slack; open: electrical, levels, record

``drc``, ``lvs``, ``grid``, ``routing``, ``equiv``, ``gatesim``, ``crossings``, ``power`` (236.0 mW) and ``ir`` (1.19%) pass. The slack item was added to ``signoff/pending`` after this run started.

A closing ECO was then tried once on the tenth top, outside the build, with the form of attempt 15: only the nets with a pin over 77 ps repaired (53 in its first round) with every other net held, the drivers of hops over 75 ps sized up, and setup and hold repaired only where they missed, with no wide wires. Its timing before the first round, on the sign-off's parasitics: setup -18.1 ps at SS, hold -6.9 ps at FF, 55 pins over 77 ps (249.9 ps at ``load_slew23811/A``). The first round changed 143 nets and routing moved 259 more; setup rose to +9.6 ps, but hold stayed at -3.2 ps and 24 pins stood over 77 ps, the worst 283.8 ps at a new buffer. The second and third rounds ended at setup -35.3 and -80.8 ps with 22 pins over (362.8 ps), so the trial was stopped: as in the pack, the repairs' new buffers and the nets that routing moved broke the limits anew.

Power at the workload, at SS, from the whole runs (A0 from run 18's table and run 15):

.. list-table::
   :header-rows: 1

   * - Level
     - A0
     - C0
   * - Pack, total
     - 35.14 mW
     - 39.37 mW (attempt 14)
   * - Pack, leakage
     - 0.76 mW
     - 1.48 mW, with 13.69% SLVT cells
   * - Top, total with each partition's own figure
     - 207.4 mW
     - 236.0 mW (tenth top)
   * - Top, leakage
     - not measured
     - 0.86 mW, with 15.64% SLVT cells

Weakness found
--------------

``flow/scripts/flat_timing.tcl``, a released file, bounds the paths into the pack's two synchronizers and the resets' first stages at 938 ps for C0 as well, where C0's period is 833 ps. The reset paths keep at least 537.6 ps of slack against 938 ps in flat timing of the ninth top, and the pack's own constraints bound its synchronizer paths at 833 ps in its sign-off; the flat check of C0 was not run at 833 ps.

CI
--

The C0 pack's floorplan check in ``make ci`` now fails on its placed utilization, a listed miss (``c0-pack-floorplan-check`` in ``signoff/pending``). ``ci.mk`` runs it and passes only while the row stands and the check misses that target alone; it was seen to fail when the row was taken out and when the log was given a second miss.
