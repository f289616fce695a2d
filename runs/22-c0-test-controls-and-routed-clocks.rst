Run 22: the C0 test control trees, the routed clock nets, and the top's ports
===========================================================================

The misses of run 21 were traced to their nets before anything was changed. The pack's 40 pins over 85 ps, the tenth top's worst pin and the pack's worst clock pins each lay on nets that no repair after the clock tree could see or that routing took the long way, and each was mended where it arose. Figures are at SS from the sign-off command (``--only slack,electrical``, which gives no sign-off) or from ``make layout-check`` unless a row says that they are the flow's.

Causes found
------------

Every one of the 40 pins over 85 ps in the whole run of attempt 14 lies on the ``scan_en`` or ``scan_mode`` tree. The test control repair after the clock tree (``flow/scripts/cts_finish.tcl``) repairs both trees in one call and then legalizes, and on attempt 14's database a second call of the same repair, with every other net held, still found 22 of their loads over its target on the placement's estimate, up to 121.5 ps at ``rebuffer1898/A``. Once that repair has run, the trees are kept (``dont_touch``), since the controls are constant in every mode, so neither the repair at global routing nor the routed repair saw them, and routing took them to 185.2 ps. ``net2410``, for one, ran from a ``BUFx5`` at (73.7, 3.2) um to eight clock gates' test enables along the south edge and a buffer at (66.7, 78.3) um.

Placement had buffered ``scan_en`` as well: 1,062 buffers, 108 um2 of the 7,225 um2 that attempt 14 placed, on which the test control repair then built, although the net is constant and its tree is built after the clock tree.

On the tenth top, the worst pin (250.1 ps at ``load_slew23811/A``) ended a chain of 35 buffers that placement had strung along ``scan_mode``, one of them sized down to an ``HB1xp67`` delay cell, which drove two loads 116 um apart. The C0 top built its ``scan_en`` tree anew after the clock tree (run 20), but not its ``scan_mode`` tree.

Two of the pack's placement figures were also read. The repair during global placement put 17,693 buffers and inverters into attempt 14 (1,222 um2), against 9,929 (786 um2) in A0's pack; 6,539 of them are ``INVx1`` cells, most in pairs behind a scan flop's output. The clock gates of lane 2's and lane 3's record skids stood at x = 69 to 72 um on the south edge, at one end of registers that spread up to 74 um along it.

Pack
----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placed utilization
     - Result
   * - 16
     - ``scan_en`` kept bare through placement (``flow/rbs_pack_c0/pre_global_place.tcl``), three more rounds of the test control repair after the clock tree (``flow/scripts/c0_control_repair.tcl``), and each clock gate moved to the median of its registers before the tree was built
     - 53.4%
     - setup -6.8 ps at SS (``rec3_data[0]`` into lane 3's skid), 18 pins over 85 ps (168.5 ps); clock slew 91.6 ps at the skid gates' clock pins, skew 45.3 ps
   * - trial
     - attempt 16 with the placer's price of speed lowered (``set_opt_config -area_per_period 0.6`` before global placement)
     - 53.4%
     - the same placed design to 0.4 um2: the repair during global placement grew the cells by 907 um2 either way
   * - 17
     - attempt 16 without the gate move, the layout stages free to size the scan flops, and the test control trees released to the routed repair (``tools/post_route_c0.tcl``)
     - 53.1%
     - setup +8.7 ps, hold +2.2 ps at FF; 1 pin over 85 ps, a clock pin (119.4 ps at ``clkbuf_leaf_1__10032_/A``); clock slew 115.2 ps, skew 65.1 ps
   * - 18
     - attempt 17 with the repair passes of global placement left out (``GPL_KEEP_OVERFLOW = 0``)
     - 49.8%
     - setup +3.7 ps, hold +5.1 ps; 15 pins over 85 ps (192.1 ps at ``load_slew106212/A``, data nets); 7,667.5 um2 after the clock tree against 7,692.6 um2 in attempt 17
   * - 19
     - attempt 17 with each clock net given a greatest length of twice its pins' half perimeter and 10 um before global routing (``tools/pre_route_c0.tcl``)
     - 53.1%
     - unchanged: setup +7.5 ps, hold +2.2 ps; the same clock pin (115.0 ps in the layout check), skew 65.9 ps
   * - 20
     - attempt 19 with the clock nets that reach a pin over 55 ps after detailed routing routed again, ahead of the routed repair
     - 53.1%
     - slack and electrical pass: setup +1.8 ps, hold +4.4 ps; skew 33.8 ps at SS; clock slew 62.0 ps at 5 pins of one net at SS
   * - 21
     - attempt 20 with the tree builder given ``BUFx16f`` beside ``BUFx12f`` (``CTS_BUF_LIST``)
     - 53.1%
     - hold -1.3 ps at FF (4 endpoints, ``rec3_data[21]`` into lane 3's skid), setup +7.7 ps; 3 pins over 85 ps (113.5 ps); clock slew 81.6 ps at SS at ``clkbuf_3_4__f_core_clk/A``, an upper net of the tree, skew 49.8 ps at SS
   * - 22
     - attempt 20 with the drivers of the clock nets that are still over 55 ps once routed again sized up to the next clock buffer (``tools/post_route_c0.tcl``)
     - 53.1%
     - slack passes: setup +3.1 ps, hold +1.8 ps; layout check passes: clock slew 54.4 ps at SS, skew 34.3 ps; 4 data pins over 85 ps (135.5 ps at ``wire42845/A``)
   * - 23
     - attempt 22 with the buffers and inverters that drive a pin over the routed repair's 76 ps once it ends sized up, and their nets routed again (``tools/post_route_c0.tcl``)
     - 53.1%
     - SIGNOFF PASS in its whole run; layout check passes

Attempt 16 kept ``scan_en`` bare through placement, which placed 98 um2 less than attempt 14, and its further control rounds brought the trees' worst load on the placement's estimate from 32.2 ps to 27.2 ps, the repair's target. The gates, moved 596.9 um in all to their registers, then stood up to 53 um apart along the south edge, and the tree builder drove ten of them from one leaf buffer, ``clknet_leaf_2_core_clk``: 91.6 ps at their clock pins at SS, 18 clock pins over 60 ps. The registers behind them were clocked earlier, and the record inputs into lane 3's skid missed setup by 6.8 ps (6 endpoints). The 18 data pins over 85 ps were on nets along the east and south edges whose routes went round the pin rows, such as ``net12297``, 22 um straight up the east edge with 27.0 fF of wire. The gate move was taken back.

Attempt 17 released the test control trees to the routed repair, which mends limits on the extracted wires, and its 18 data pins over 85 ps went down to none. The layout stages were also let size the scan flops, which the placed design took up for 123 flops only; the inverter pairs stayed (2,133 of them behind scan flops), so they are not there for want of a larger flop. The one pin left over 85 ps, ``clkbuf_leaf_1__10032_/A``, is a leaf buffer's input on the net from the root of a clock gate's subtree at (114.3, 1.9) um to two leaf buffers 20 and 24 um away along the south edge. Detailed routing took that net over the low FIFO (112.9 to 146.2 um, y from 24.0 um) to y = 71 um and back, about 200 um of wire, so that the gate's registers were the latest of the tree (296.2 ps against a mean of 242.4 ps), and the skew rose to 65.1 ps. Global routing alone, in a trial from the clock tree's database, gave the net 15.6 fF and 32.6 ps.

Attempt 18 left out the repair passes of global placement, which then added no cells (``GPL_KEEP_OVERFLOW = 0``). The placed design held 49.8%, but the clock tree step's repair added what placement had not, to 7,667.5 um2 against attempt 17's 7,692.6 um2, and routed it left 15 data pins over 85 ps. It was not taken up: the placed figure would stand for a design that is not yet repaired.

Attempt 19 gave each clock net a greatest length before global routing, so that the routers take it first (``set_net_routing -max_length``). Detailed routing still took the same way round the FIFO. A trial on the routed database of attempt 19 then took the wires off the four clock nets that reached a pin over 55 ps on the flow's extraction and routed them again: the leaf buffer's input went from 115.0 ps to 29.7 ps, and the gate's registers, clocked about 15 ps earlier, missed setup by 14.8 ps on their record inputs on the flow's extraction. Attempt 20 does this in the routed repair's hook, before the repair, which then mends those input paths. Its own remaining miss is the net ``clknet_leaf_9_core_clk``, one ``BUFx12f`` that drives 11 leaf buffers and a clock gate (20.0 to 27.0 fF of pins, 13.8 fF of wire): 62.0 ps at SS at its far loads, which routing again does not change.

Attempt 21 gave the tree builder the next size of clock buffer as well, for that net. It built another tree, 239 clock buffers against 243, whose upper net into ``clkbuf_3_4__f_core_clk`` read 81.6 ps at SS, 78.8 ps at TT and 79.1 ps at FF, with 49.8 ps of skew at SS; routed, the pack missed hold by 1.3 ps at FF on the record inputs of lane 3's skid, and 3 data pins were over 85 ps. It was taken back. Attempt 20, built again from its settings in a fresh build folder, gave the same figures: 7,692.6 um2 after the clock tree, skew 33.8 ps, insertion mean 242.0 ps and 62.0 ps at 5 pins of one net at SS.

Attempt 22 keeps attempt 20's tree and sizes up, after the second routing of the clock nets, the driver of each clock net that is still over 55 ps on the flow's extraction: ``clkbuf_leaf_9_core_clk`` and ``clkbuf_5_0__f_core_clk`` went from ``BUFx12f`` to ``BUFx16f``, and legalization and routing took 36 nets again. Its layout check passes at every corner and mode (54.4 ps at SS at worst, skew 34.3 ps, 28.2 ps and 26.3 ps at SS, TT and FF), and it meets setup (+3.1 ps) and hold (+1.8 ps at FF). The routed repair that follows ended with 4 pins over its own 76 ps limit, since the cells of its last rounds did not route and were put back (RCX-0953, RCX-0970), and the sign-off command read them at up to 135.5 ps: the input of ``wire42845``, at the end of a wire from an ``INVx3`` at (185.1, 10.3) um that detailed routing took up the east edge to y = 74.8 um and back to its load at y = 59.1 um. A trial on attempt 22's routed database sized the two drivers of those pins up (``INVx3`` to ``INVx5``, ``BUFx4`` to ``BUFx6f``) and routed their 4 nets again, after which the flow's extraction read no pin over 76 ps and setup was unchanged.

Attempt 23 is attempt 22 with that trial as the last step of the routed repair. Its last step sized the same two drivers and routed 4 nets again. Its whole run (``signoff run signoff/rbs_pack_c0.toml --record``), on the layout built from ``c10ce1d`` with the pack's rows taken out of ``signoff/pending``, gives SIGNOFF PASS, 28 checks passing, and wrote the pack's first C0 figures to ``runs/signoff.csv``:

.. code-block:: text

   slack setup/func/SS | 0.003114 ns (at least 0), u_beat_fifo.last_lane[0]$_DFFE_PP_/QN to u_beat_fifo.u_fifo_high.u_macro/wd_in[94]
   slack hold/func/FF | 0.00172 ns (at least 0), rec3_data[38] to u_compactor.g_lane[3].u_lane.u_rec_skid.spare_data[38]$_DFF_P_/D
   electrical slew/func/SS | 0 pins over; worst wire42849/A 0.07991 ns (at most 0.085)
   ir drop/VDD | 0.36794 % (at most 1), 2.32 mV at clkbuf_leaf_22_core_clk (191.916, 69.39)
   power total | 38.89 mW on the run test=workload, mode func, corner SS
   SIGNOFF PASS rbs_pack_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst data transition is 79.9 ps at SS, 5.1 ps inside 85 ps. The layout check of attempt 23 passes every item: clock slew 54.4 ps at SS, 48.2 ps at TT and 46.8 ps at FF at worst, skew 34.3, 28.2 and 26.3 ps, insertion mean 241.8 ps at SS, SLVT 9.64% of the cells, hold buffers 3.87% of the cell area. Its power at the workload is 38.89 mW at SS, of which 1.19 mW is leakage. The floorplan check still misses its placed utilization, 53.1% against 52%.

Top
---

Each top is built on the C0 slice of run 18 and the pack named in its row, with ``TRUNK_BALANCE`` at the pack's mean insertion at SS from its layout check.

.. list-table::
   :header-rows: 1

   * - Top
     - Pack
     - Change
     - Result
   * - 11
     - attempt 17
     - both test control trees built anew after the clock tree (``flow/rbs_top_c0/post_cts.tcl``), the routed repair to 20 ps of setup and 12 ps of hold, and the test control trees released to it
     - setup +2.6 ps, hold +2.8 ps at FF; 9 pins over 85 ps (616.5 ps, a ``scan_en`` net that the new tree gave an ``HB1xp67`` driver, 55 um long); clock skew 64.1 ps at SS, on ``clock_leg_19``, routed over slice 0
   * - 12
     - attempt 19
     - the hold cells barred while the trees are built, input port buffers moved to their pins, clock nets over 55 ps routed again, the pack branch balanced to 242 ps
     - setup -2.3 ps (2 endpoints, a scan hop from the pass-through's second stage to ``u_cfg_port.out_data[28]/SI``), hold +1.9 ps; 5 pins over 85 ps (121.3 ps, a ``scan_en`` net from a buffer in the west channel to buffers that had joined the configuration region, 84 um away); the routed repair stopped for too little gain at +8.4 ps and +4.2 ps on its own extraction
   * - 13
     - attempt 20
     - four rounds for the new trees, and the top's routed repair routing a round for any gain (``-all_gains``)
     - setup +4.5 ps, hold -1.3 ps at FF (2 endpoints, ``host_in_data[483]`` and ``[480]`` into the pass-through's first stage); 27 pins over 85 ps (447.3 ps); layout check: clock slew 57.2 ps and skew 39.9 ps at SS pass, hold buffers 10.72% of the cell area against 10%
   * - 14
     - attempt 23
     - the test control trees kept out of the routed repair, its hold margin back to 5 ps, and 10 ps more for the paths from the pass-through's and the configuration port's inputs
     - setup +5.8 ps, hold -0.3 ps at FF (3 endpoints, ``lane_data[610]`` into slice 2); 4 pins over 85 ps (100.2 ps at ``channel_repeater_307/A``); layout check: clock slew 52.7 ps passes, skew 45.1 ps at SS against 41 ps; hold buffers 4.28% of the cell area
   * - 15
     - attempt 23
     - the 601 nets that hop across the pack routed with three times M7's spacing, the port hold margin on every input timed against the core clock, and the routed repair working to 65 ps
     - setup +0.3 ps, hold +2.0 ps; 406 pins over 85 ps (241.6 ps at ``channel_repeater_211/A``): the spaced hops found no room on M7 and went down to M4 and M5 in steps; the routed repair at 65 ps began with 581 pins over and ended after its 3 rounds at -4.6 ps of setup on its own reading
   * - 16
     - attempt 23
     - the fourteenth top with the port hold margin on every input timed against the core clock
     - setup +7.2 ps, hold +0.7 ps: slack passes; the same 4 pins over 85 ps as the fourteenth (100.2 ps); layout check as the fourteenth, skew 45.1 ps at SS
   * - 17
     - attempt 23
     - the sixteenth top with the last rounds of its routed repair on OpenROAD's extraction and timing (``flow/rbs_top_c0/post_route.tcl``)
     - setup +7.2 ps, hold +0.7 ps at FF, no pin over 85 ps (79.5 ps at ``load_slew21916/A``); layout check: skew 45.1 ps at SS against 41 ps, the rest passes; flat timing: setup -3.2 ps at SS on ``trace_strb[10]``; scan shift and pin order pass

Of the thirteenth top's 27 pins over 85 ps at SS, 25 are on the test control trees, most among the configuration port's registers, and 2 on data nets (113.8 ps at ``load_slew31709/A`` and 93.9 ps at ``channel_repeater_2316/A``, a repeater of the channel between slices 0 and 1). Of the five of their drivers that were looked up in each stage's database, the three that stood after the clock tree were ``BUFx5`` to ``BUFx12f`` there and after global routing, and all five were ``HB1xp67`` delay cells after the routed repair, to which the trees had been released: such a cell drove 15.9 fF of wire and test enable pins, 447.3 ps at SS in the sign-off command, where the router's timing read 50.2 ps at the same pin. The controls are constant in both modes, and the repair sized them for area as if they had no limit to keep. Its hold repair with a margin of 12 ps at every endpoint put 2,899 hold buffers in (3,669 after the clock tree, 6,568 in the final layout), and the repair still ended at +6.0 ps on its own reading, where the sign-off command read -1.3 ps at FF on two pass-through inputs. On the tenth top the two had read +2.7 ps and -5.3 ps (run 21): the port paths of the pass-through read about 8 ps better in hold in the router.

The fourteenth top therefore keeps its test control trees out of the routed repair (``ROUTED_RELEASE_CONTROLS`` is set at the pack alone), returns the repair's hold margin to the 5 ps of the other stages, and gives the paths from the top's own register inputs (the pass-through's and the configuration port's) 10 ps more in the routed repair's session alone, by a minimum input delay of -10 ps there (``ROUTED_PORT_HOLD_PORTS``).

The fourteenth top, on attempt 23's pack, has no pin of the test control trees over 85 ps, and 1,924 hold buffers (4.28% of the cell area, against 6,568 in the thirteenth). Its one hold miss, 0.3 ps at FF, is on lane inputs into slice 2, which had no port margin. Of its 4 pins over 85 ps, the worst is the end of a hop across the pack: ``channel_repeater_306``, a ``BUFx24`` in the channel north of the pack at y = 284.3 um, drives 103 um of M7 straight down to ``channel_repeater_307`` in the channel south of it, 27.4 fF and 1.29 kohm on the sign-off command's extraction, 100.2 ps at SS. The same command's parasitics, read into a timing session of the project's own (OpenROAD, with the sign-off's SPEF and the top's SDC), give the other 603 hops across the pack (580 of them 104 to 110 um apart) and every other channel repeater's input at most 78.7 ps. The rest are repair buffers along the west channel, such as a ``BUFx3`` whose load stands 69 um away (98.6 ps), which the router's extraction read under its 76 ps.

The fifteenth top routed the nets that hop across the pack with three times M7's spacing before global routing, gave every input timed against the core clock the port hold margin, and had the routed repair work to 65 ps, 85 ps over the 1.3 by which the router's extraction had read the long hops' slew low. The spaced nets did not fit on M7 over the pack and were routed in steps on M4 and M5, up to 241.6 ps, and the repair spent its rounds on the hops, which no buffer can split, since the pack lies under them. Both were taken back; the sixteenth top keeps the hold margin on every input alone, and meets setup and hold in the sign-off command (+7.2 ps, +0.7 ps).

The sixteenth top's 4 pins over 85 ps are those of the fourteenth, since its layout is the same up to the routed repair. Two causes were read on its routed database. The router's extraction of the hop into ``channel_repeater_307`` read 26.1 fF, against 12.0 to 23.2 fF (14.6 fF at the median) on the other 623 hops of 100 to 115 um, so that the hop's wire lies beside more neighbours than the others, but the router's timing still read it under 76 ps. And the router did not time the net into ``load_slew21916`` at all (0 ps at its driver's output): that buffer is driven from ``u_slice0/reg_rdata[18]``, to which the slice's timing view gives no arc. OpenROAD, extracting the final DEF with the same rules and timing it with the same Liberty and constraints, read the 4 pins at 93.7 ps (``channel_repeater_307/A``), 95.8 ps (``load_slew21916/A``), 92.1 ps and 87.3 ps, within 0.93 to 0.97 of the sign-off command.

The seventeenth top therefore ends its routed repair with rounds on OpenROAD's extraction and timing (``flow/rbs_top_c0/post_route.tcl`` and ``signoff_slew.tcl``, as the B1 ECO judged its rounds): the buffers and inverters that drive a pin over 76 ps there are sized up, the kept ones of the test control trees too, and a channel repeater's net among them, whose driver is the largest buffer and fixed, routes again with three times M7's spacing. A trial of those rounds on the sixteenth top's routed database routed ``channel_repeater_306_out`` again with the wider spacing and sized ``load_slew21915`` (``BUFx3`` to ``BUFx5``) and ``load_slew9155`` (``BUFx16f`` to ``BUFx24``) in its first round; its second routed a neighbouring hop, ``channel_repeater_310_out``, which the first had crowded over 76 ps; its third found no pin over 76 ps.

The seventeenth top's last rounds went as in the trial: the first sized ``load_slew21915`` and ``load_slew9155`` and routed ``channel_repeater_306_out`` with the wider spacing, the second routed ``channel_repeater_310_out`` so, and the third found no pin over 76 ps. The sign-off command (``--only slack,electrical``) then read no pin over 85 ps, the worst 79.5 ps at ``load_slew21916/A``, and setup and hold met, +7.2 ps at SS on ``host_in_data[33]`` into the pass-through and +0.7 ps at FF on ``lane_data[720]`` into slice 2.

Its own checks: the layout check passes every item but the skew at SS, 45.1 ps against 41 ps (33.1 ps at TT, 25.9 ps at FF). The top's registers' clock arrivals at SS, read on the flow's wires, run from 531.2 ps in the pass-through's first stage to 576.2 ps at the configuration port's ungated registers (``scratch``, ``req``, ``out_data``, 549.7 to 576.2 ps), where the tree step had balanced them all to about 580 ps on placement wires. Clock slew 52.7 ps at SS, SLVT 16.38% of the cells, hold buffers 4.88% of the cell area. Flat timing misses setup by 3.2 ps at SS on one endpoint, from the pack's ``u_beat_fifo.trace_strb[10]`` to the port ``trace_strb[10]``, which the top's sign-off, timing the pack by its view, reads at +45.3 ps; hold passes flat at every corner and mode (+4.7 ps at FF at worst). Scan shift passes through all 16 chains, and the pin order check passes.

Whole runs
----------

The seventeenth top's first whole run (``--record``) was started while the slice and the pack were being given whole runs of their own on their rebuilt GDS, which empty their folders under ``build/signoff`` first. Its ``levels`` check found no run of either partition that had judged its GDS, and its power check counted no power for them (5.41 mW in all, where the top's cells alone take that), so its figures were taken out of ``runs/signoff.csv`` again. Every other check passed in it, ``drc`` after 64 minutes. Run 20 had already found that the partitions' runs must be complete before the top's. The slice and the pack both gave SIGNOFF PASS (the pack's figures within the record check of attempt 23's), and a run of the top's ``power`` and ``ir`` checks alone (``--only power,ir``) after them read 235.7 mW and 1.17% of VDD and 1.04% of VSS at the pack. The top was then given its whole run again (``signoff run signoff/rbs_top_c0.toml --record``, on the layout built from ``580cd0d``), which gives SIGNOFF PASS and wrote the top's first C0 figures to ``runs/signoff.csv``:

.. code-block:: text

   slack setup/func/SS | 0.007194 ns (at least 0), host_in_data[33] to u_host_pipe.u_stage1.out_data[33]$_DFF_P_/D
   slack hold/func/FF | 0.00065 ns (at least 0), lane_data[720] to u_slice2/lane_data[208]
   electrical slew/func/SS | 0 pins over; worst load_slew21916/A 0.07946 ns (at most 0.085)
   ir drop/VDD | 1.1721 % (at most 2), 7.38 mV at u_pack (103.548, 231.328)
   levels rbs_slice | build/signoff/rbs_slice_c0/report.json says PASS
   levels rbs_pack | build/signoff/rbs_pack_c0/report.json says PASS
   figures: ... power_mw=235.71 period_ns=0.833 setup_slack_ns=0.007194 hold_slack_ns=0.00065 ...
   SIGNOFF PASS rbs_top_c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its clock check reads the mean clock latency of the top's registers at 522.3 ps at SS, with 47.0 ps of skew, within the sign-off's own limits; the project's layout check holds that skew to 41 ps and misses it (45.1 ps on the flow's wires).

Static drop per rail of the seventeenth top, the top's share at each partition's supply pins (``ir/VDD.voltage.csv`` of the ``--only power,ir`` run) with that partition's own drop added:

.. list-table::
   :header-rows: 1

   * - Rail
     - Slices, worst
     - Pack
   * - VDD
     - slice 3: 1.16% + 0.91% = 2.07%
     - 1.17% + 0.37% = 1.54%
   * - VSS
     - slice 0: 1.03% + 0.85% = 1.88%
     - 1.04% + 0.33% = 1.37%

Power
-----

.. list-table:: Power at the workload (``test=workload``, func, SS), from the sign-off's power check
   :header-rows: 1

   * - Level
     - A0 (run 15)
     - C0 (run 22)
   * - Slice, total
     - 42.09 mW
     - 47.85 mW
   * - Slice, leakage
     - 1.10 mW
     - 1.23 mW, with 4.0% SLVT cells
   * - Pack, total
     - 35.14 mW
     - 38.89 mW (attempt 23)
   * - Pack, leakage
     - 0.76 mW
     - 1.19 mW, with 9.64% SLVT cells
   * - Top, total with each partition's own figure
     - 207.4 mW
     - 235.7 mW (seventeenth top)
   * - Top, leakage of its own cells
     - not measured
     - 0.88 mW, with 16.38% SLVT cells

Against attempt 14 of run 21 (1.48 mW), the pack's leakage fell by a fifth with its SLVT share (9.64% of the cells against 13.69%); its power at the workload rose 10.7% over A0's, against the 12.6% by which the clock rose.
