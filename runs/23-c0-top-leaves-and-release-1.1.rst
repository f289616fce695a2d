Run 23: the C0 top's late clock leaves and its pack output, and the release run of 1.1
===================================================================================

Run 22 left two of the C0 top's own checks open: the layout check's clock skew at SS (45.1 ps against 41 ps) and flat timing's setup at SS on one pack output (-3.2 ps). Both were traced on the seventeenth top's routed database before anything was changed, with timing sessions of the project's own on the flow's extraction (``build/rbs_top_c0/results/6_final.spef``) unless a line says otherwise.

Causes found
------------

**Skew.** The top's 2,687 registers, grouped by the leaf buffer that clocks them (105 leaves), ran at SS from 531.2 ps (the gated groups of the pass-through's first stage, ``clkbuf_0__03486_`` and its neighbours) to 576.2 ps. The two latest leaves were ``clkbuf_leaf_22_top_register_clock`` and ``clkbuf_leaf_23_top_register_clock``, which clock 27 of the configuration port's registers (``out_data``, ``scratch``, ``req``) at x = 62 um, 574.0 to 576.2 ps. The tree builder had hung both on ``clkbuf_5_7__f_top_register_clock`` at x = 5.5 um on the west edge, and the split of long clock nets after the tree (``flow/rbs_top/post_cts.tcl``) had given each its own leg buffer (``clock_leg_19``, ``clock_leg_20``) beside that driver, so each leg drove 58 um of wire: the two leaves' inputs read 543.1 and 545.6 ps. ``clkbuf_5_8__f_top_register_clock``, an inner buffer of the same tree 4 um from them, read 527.3 ps at its output. The next latest leaves (``clkbuf_leaf_19`` and ``_21``, up to 568.1 ps) sit beside their legs. Setup into the registers of the two late leaves had 56.7 ps and more at SS, and hold from them 17.5 ps and more at FF.

**Flat timing.** The one failing endpoint, ``trace_strb[10]``, also failed the router's own timing of the top (-5.5 ps at SS; its repair stopped there at -5.464 ps), but for the port buffer ``output2743`` (21 ps) the path lies inside the pack: the flop's clock at 565.3 ps and ten buffers and inverters to the pack's pin. The sign-off read the same path at +45.3 ps. Timing the seventeenth top with the sign-off's own SPEF in a session of the project's own gave -4.9 ps in the router's timer and +45.3 ps in OpenROAD: the launch is the same (967.6 ps at the port), and the capture differs. The output budget counts from a reference register (``at_mean_arrival``). For the setup check the router's timer takes that register's early clock arrival with the reconvergence pessimism removed (485.6 ps and 23.4 ps), and OpenROAD takes its late arrival with none removed (558.9 ps, 0 ps), 49.9 ps more for the path. On the nineteenth top the register ``u_host_pipe.u_stage1.spare_data[250]`` reads 485.7:558.9 ps (early:late) at SS. Flat timing and the router read output setup the stricter way, and the top is held to both.

Nineteenth top
--------------

.. list-table::
   :header-rows: 1

   * - Top
     - Change
     - Result
   * - 18
     - after the routed repair (``flow/rbs_top_c0/post_route.tcl``): a leaf whose latest register is over 37 ps after the top's earliest moves its input to the latest early enough inner tree net within 15 um, and a leg left without load goes; the port buffer of an output still short of setup goes
     - layout check passes (skew 35.4 ps at SS); flat timing passes; the sign-off's ``electrical`` check fails ``port_buffers``: ``trace_strb[10]`` meets logic with no buffer between. Taken back.
   * - 19
     - the same leaves; the port buffer stays, and the delay cells of the pack's branch take SLVT one at a time while the pack's outputs are short of 5 ps of setup and the paths from the pack keep the 5 ps hold margin
     - layout check passes every item; flat timing passes at every corner and mode; the sign-off's ``slack`` and ``electrical`` pass; scan shift and the pin order check pass

On the eighteenth top the new step moved ``clkbuf_leaf_23`` (registers up to 576.2 ps, 545.6 ps at its input) and ``clkbuf_leaf_22`` (543.1 ps at its input) from their legs to ``clkbuf_5_8__f_top_register_clock`` (527.2 and 528.3 ps at its output) and removed both legs; the latest register was then ``part_addr[3][5]`` at 566.6 ps, and the skew 35.4 ps at SS. Without its port buffer, ``trace_strb[10]`` gained 12.3 ps in the router's timing (+6.9 ps), but the sign-off wants a buffer between each port and the logic, so that change was taken back.

The pack's branch from the trunk's split runs through three ``BUFx4f`` delay cells that balance it against the top's registers (``TRUNK_BALANCE``). In a trial on the eighteenth top's final layout, all three in SLVT took the pack's clock pin from 327.8 to 315.7 ps at SS and from 207.5 to 203.5 ps at FF; the worst hold from the pack fell from 36.8 to 33.4 ps at FF, and the paths into it keep over 100 ps of setup. The cells keep their footprint, so no wire changes. The nineteenth top's routed step swapped them one at a time, from the pack's pin up: ``clock_branch_delay_157`` (the pack's worst output from -5.5 to -2.0 ps in the router's timing), ``_156`` (+1.0 ps) and ``_155`` (+6.6 ps), with the worst hold from the pack at 36.0, 35.2 and 33.4 ps.

The nineteenth top, built from ``2aee92f`` (``make LEVEL=rbs_top GRADE=c0 final`` on the partitions of run 22):

.. code-block:: text

   layout-check: PASS clock_skew core_clk SS 35.4 ps over 2687 registers (41 ps)
   layout-check: PASS clock_skew core_clk TT 28.7 ps over 2687 registers (41 ps)
   layout-check: PASS clock_skew core_clk FF 24.1 ps over 2687 registers (41 ps)
   layout-check: PASS clock_slew SS func 52.8 ps at clock_branch_delay_143/A, 0 of 3540 pins over (60 ps)
   layout-check: PASS slvt_share 16.39% (at most 32%)
   layout-check: PASS hold_area 4.88% (under 10%)
   layout-check: 0 of 15 items failed
   SS func setup: WNS 2.0 ps, TNS 0.0 ps, 0 failing endpoints: pass
   SS func worst setup path: 6.1 ps from u_pack/u_beat_fifo.trace_strb[10]$_DFFE_PP_/QN to trace_strb[10]
   FF func hold: WNS 4.7 ps, TNS 0.0 ps, 0 failing endpoints: pass
   flat timing: 90 checks passed, 0 failed
   scan shift: 16 passed, 0 failed
   floorplan check: PASS pin order: 2782 signal pins keep the edge, order, layer and place of pins/rbs_top.pins.csv

The worst flat setup at SS (+2.0 ps) is inside the pack (``last_lane[0]`` into the high beat FIFO's write data), as in run 22. The sign-off command, ``--only slack,electrical`` (``build/signoff/t19-se``):

.. code-block:: text

   setup/func/SS         0.007362 ns (at least 0), host_in_data[33] to u_host_pipe.u_stage1.out_data[33]$_DFF_P_/D
   output_setup/func/SS  0.057442 ns (at least 0), u_pack/trace_strb[10] to trace_strb[10]
   hold/func/FF          0.000586 ns (at least 0), lane_data[720] to u_slice2/lane_data[208]
   slew/func/SS          0 pins over; worst channel_repeater_120/A 0.07867 ns (at most 0.085)
   SIGNOFF PARTIAL rbs_top_c0 (not signed off): 2 passed

Hold at FF is 0.1 ps under the seventeenth top's (+0.65 ps) on the same lane input into slice 2, which the new step does not touch.

The eighteenth top was built from the working tree and never committed; the nineteenth is the layout of ``2aee92f``. Its figures were recorded by ``signoff run signoff/rbs_top_c0.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record`` on the partitions' whole runs of run 22, whose layouts are unchanged (``build/signoff/t19-rec``): cells 3,768.9 um2, power 235.69 mW, wire length 482,040 um, setup +7.362 ps, hold +0.586 ps. The seventeenth top's were 3,769.4 um2, 235.71 mW, +7.194 ps and +0.650 ps.

A release run, stopped
----------------------

``make signoff`` was started on a fresh clone of ``0dc2450`` with an empty home and a new, empty ``build/`` folder at 17:16, with C0 built beside the A0 and B1 sign-off runs (``signoff.mk``). The A0 flows ended at 17:30, C0's three builds at 18:06. Each A0 level gave SIGNOFF PASS in its release run (the lock check not applicable, as there is no lock folder beside the clone):

.. code-block:: text

   SIGNOFF PASS rbs_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rbs_pack: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rbs_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   B1: every target met    (the slice's, the pack's and the top's ECO)

The whole runs took 17, 26 and 64 minutes on 8 threads (to 17:47, 18:13 and 19:17). The top's ``drc`` check took 3,822 s, as eight tiles side by side, and ``lvs`` 1,979 s; a CI run (17:55 to 18:21) and the reference builds below ran beside them for part of that time. At that pace the B1 and C0 whole runs would have ended near midnight, so the run was stopped at 19:26, during the B1 slice's whole run, and the machine given to the nineteenth C0 top's whole run. ``make signoff`` now gives its whole runs 12 threads.

Release 1.0's layouts were built again from its commit ``f514f6a`` in a clone of their own (``make LEVEL=<level> final views`` for the partitions and ``final`` for the top, ``make LEVEL=<level> eco eco-views`` for the B1 partitions, and the B1 top's ECO on a copy of the parasitics of the A0 top's release run above, whose layout is the same). Every final DEF and netlist of A0 and B1 built from ``0dc2450`` is equal byte for byte to its release 1.0 counterpart:

.. code-block:: text

   rbs_slice    final.def 9df37ae1939d7efa  final.v cfa44e29cefc76f4  EQUAL
   rbs_pack     final.def d4a4f2228096e1c5  final.v 2dd43e4b3094955d  EQUAL
   rbs_top      final.def 6eb190723fde74c0  final.v c7d5ea52443f8c47  EQUAL
   rbs_slice_b1 final.def eb9d4c8c855c2b63  final.v 891e7061358d5671  EQUAL
   rbs_pack_b1  final.def 2d099e1774eb6e60  final.v 0fdf4b02020cce8f  EQUAL
   rbs_top_b1   final.def 1ff94ddbeb12189c  final.v 474267e7d8bd93ed  EQUAL

(the first 16 hex digits of each file's SHA-256). The clone's C0 layouts are equal byte for byte to those of the working tree: ``rbs_slice_c0`` ``848e3119986bf390``, ``rbs_pack_c0`` ``70733e597d5b2bf7``, ``rbs_top_c0`` ``7d814fa48f43b486`` (final DEFs). CI passed on a clean clone of ``605c7e1`` in 25 minutes 47 seconds, beside the release run.

The nineteenth top's whole run
------------------------------

Once the release run was stopped, the nineteenth top was given its whole run (``signoff run signoff/rbs_top_c0.toml --record -j 12``, 19:27 to 20:43, on the partitions' whole runs of run 22, whose layouts are unchanged). It gives SIGNOFF PASS, and its recorded figures are those of the partial run above:

.. code-block:: text

   ir drop/VDD | 1.1721 % (at most 2), 7.38 mV at u_pack (103.548, 231.328)
   ir drop/VSS | 1.0411 % (at most 2), 6.56 mV at u_pack (103.356, 231.314)
   clocks port_skew/func/SS/core_clk | 0.021477 ns (at most 0.04165), part_addr[3][1]$_DFF_P_/CLK at 0.5437, mean 0.5222; 0 of 1656 port registers over
   clocks port_skew/func/TT/core_clk | 0.016819 ns (at most 0.04165), part_addr[3][1]$_DFF_P_/CLK at 0.4162, mean 0.3994
   clocks port_skew/func/FF/core_clk | 0.013601 ns (at most 0.04165), part_addr[3][1]$_DFF_P_/CLK at 0.3434, mean 0.3298
   power total | 235.7 mW on the run test=workload, mode func, corner SS
   levels rbs_slice | build/signoff/rbs_slice_c0/report.json says PASS
   levels rbs_pack | build/signoff/rbs_pack_c0/report.json says PASS
   figures: ... power_mw=235.69 period_ns=0.833 setup_slack_ns=0.007362 hold_slack_ns=0.000586 ...
   SIGNOFF PASS rbs_top_c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its ``drc`` check took 3,963 s of the 76 minutes on 12 threads, and ``lvs`` 2,345 s. The static drop per rail, the top's share at each partition's supply pins (``ir/VDD.voltage.csv``) with that partition's own drop added, is that of the seventeenth top: VDD slice 3 1.16% + 0.91% = 2.07%, pack 1.17% + 0.37% = 1.54%; VSS slice 0 1.03% + 0.85% = 1.88%, pack 1.04% + 0.33% = 1.37%.

With it, each C0 level gives SIGNOFF PASS on its current layout, and every own check of the three passes but the pack's placed utilization (53.1% against 52%, ``signoff/pending``), so C0 is still not signed off. Release 1.1 is not declared: its release run, of all nine configurations from one ``make signoff``, is still to be made.

Power of the top's own cells
----------------------------

Run 22 gave the power at the workload per level, A0 beside C0, but not the leakage of the A0 top's own cells. The per-instance power of the sign-off's power check (``power/instances.tsv``, func, SS), summed over the top's cells without the five partitions:

.. list-table::
   :header-rows: 1

   * - Top's own cells
     - A0 (release run above, ``0dc2450``)
     - C0 (nineteenth top, ``build/signoff/t19-rec``)
   * - Total
     - 3.87 mW at 938 ps
     - 5.39 mW at 833 ps
   * - Leakage
     - 0.34 mW, no SLVT cell
     - 0.88 mW, with 16.39% SLVT cells

The top's total with each partition's own figure is 207.35 mW in A0 (the release run) and 235.69 mW in C0 (the nineteenth top).

CI passed on a clean clone of ``05c9d1a`` in 27 minutes 28 seconds, with nothing else running on the machine.
