Run 18: the C0 partitions
=========================

The C0 slice and pack were built to GDS several times from the trial's settings (run 16), each time with one change that the last layout called for, and judged at placement, at global route and, once routed, by the sign-off command. Each attempt below names its change. Figures are at SS unless the row says otherwise, from the flow's extraction where a row says so, and from the sign-off otherwise.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placed utilization
     - Routed setup, hold (FF)
     - Outcome
   * - 1
     - SLVT for the layout's repairs, the released margins
     - 51.9%
     - +0.3 ps (flow)
     - utilization over 48%
   * - 2
     - slew repair to 78 ps (76 ps routed), hold margin 7 ps, lane pins at 480 ps outside
     - 51.7%
     - +7.6 ps (flow)
     - utilization over 48%
   * - 3
     - a turn register for each SRAM bank
     - 51.7%
     - +4.0 ps (flow)
     - the fill class places at +12.1 ps instead of -208.5 ps, but the placer's own repair still grows the cells by 22%
   * - 4
     - global placement at 110 ps
     - 47.6%
     - not routed
     - the placer's repair grows the cells by 12%, as in A0
   * - 5
     - a pair of gates for each 32 bits of a skid
     - 47.7%
     - +6.8 ps (flow)
     - sign-off: lane budget missing from the configuration (``sdc``), ``scan_en`` tree at 92.2 ps (``electrical``)
   * - 7
     - test control trees to 27 ps; lane budget in the configuration; spare entry without ``in_valid``
     - 47.7%
     - +3.8 ps, +10.2 ps
     - sign-off: every check passes but ``record``
   * - 8
     - ``ICGx5`` gates
     - 47.7%
     - +20.6 ps, +10.0 ps
     - sign-off: every check passes but ``record``; worst data slew 81.3 ps, drop 0.91%

Attempt 6 was routed from the RTL before the spare entry changed, and the sign-off's register check found the 75 spare registers of its skid different from the RTL, as it must. Attempt 8 is the C0 slice.

.. list-table:: The slice in A0 and in C0 (attempt 8), from their sign-off runs
   :header-rows: 1

   * - Figure
     - A0 (run 15)
     - C0
   * - Setup, SS
     - +25.3 ps at 938 ps
     - +20.6 ps at 833 ps
   * - Hold, FF
     - +15.3 ps (5 ps uncertainty)
     - +10.0 ps (10 ps uncertainty)
   * - Cells, area
     - 25,311, 3,815.0 um2
     - 26,191, 3,982.1 um2
   * - Worst data slew
     - under 110 ps
     - 81.3 ps
   * - Clock slew at the registers, TT
     - 36.4 ps
     - 35.6 ps
   * - Static drop
     - 0.74%
     - 0.91%
   * - Power at the workload, leakage apart
     - 42.09 mW, of which 1.10 mW leakage and 35.98 mW SRAMs
     - 47.85 mW, of which 1.23 mW leakage and 40.34 mW SRAMs
   * - SLVT share
     - 0%
     - 3.4% (layout check of attempt 7)

Pack
----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placed utilization
     - Global route
     - Routed
   * - 1
     - SLVT for the layout's repairs, the released margins
     - 53.8%
     - not run
     - -8.9 ps after the tree; stopped
   * - 2
     - slew repair to 78 ps (76 ps routed), hold margin 7 ps
     - 53.6%
     - 
     - sign-off: setup +4.0 ps, hold +5.8 ps, ``electrical`` passes
   * - 4
     - global placement at 110 ps
     - 51.0%
     - not reached
     - stopped for attempt 5
   * - 5
     - a pair of gates for each 32 bits of a skid
     - 51.0%
     - starts at -249.7 ps on ``u_fifo_high`` ``wd_in``; 8,052 buffers added; 19% of the die over capacity
     - detailed routing did not converge in 25 minutes; stopped
   * - 6
     - both FIFO SRAMs with their pins to the west
     - 50.8%
     - starts at -333.3 ps on a compaction lane's ``open_data``, no buffer added
     - -3.2 ps (flow); clock slew 64.0 ps at a tree buffer, skew 60.8 ps (layout check)
   * - 7
     - ``ICGx5`` gates, spare entry without ``in_valid``
     - 50.8%
     - 
     - -20.0 ps (flow), on inputs that took up to 145 ps of hold delay; clock slew 84.4 ps at ``clkbuf_6_10__f_core_clk/A``, skew 46.7 ps
   * - 8
     - 20 ps of minimum input delay on the inputs from other levels; clock buffers every 50 um
     - 51.1%
     - 
     - 8,859 and 6,385 buffers added after the tree; 404 shorts left by routing, no parasitics
   * - 10
     - attempt 8 without the clock buffer distance, and the minimum delay in both modes
     - 51.1%
     - starts at -388.6 ps on a compaction lane's ``open_data``, 3,682 buffers added, 16% of the die over capacity near the south edge below the FIFO
     - unrouted nets after the routed repair, which left -49.6 ps of setup and -40.7 ps of hold

The placed utilization target and a closed routed layout were not met together. With the released floorplan, only the placer's repair at 85 ps (attempt 2) gave a pack that routes and meets the sign-off's timing, at 53.6% placed. At 110 ps the pack places within 52%, but the 256 bits of write data of the high FIFO half, whose pins face east, go round it, and global routing then starts 250 ps short, its repair adds 8,052 buffers, and detailed routing does not converge. With both halves facing the lanes, the write path is shorter, but the four lanes' beats and the high half's read data then crowd the bands below and above the FIFO, the clock tree's routed wires detour there, and routing either leaves setup and clock slew open or does not finish. Attempt 7 is the best routed pack of the committed settings; attempt 8's minimum delays are kept out of them, since they did not route.

The cause is the beat FIFO's write path: a lane's ``beat_valid`` passes the lane arbitration, a select net buffered over five levels and the 256-bit data mux before it reaches ``wd_in``, and at 833 ps that path has no room for the wire to the FIFO's pins. The remedy that remains is in the RTL: a registered lane grant, so that the mux select leaves a register, or a registered write beat beside the SRAMs, whose 512 flops would take 2% of the pack's area.

The sign-off's whole run of attempt 7 (``make LEVEL=rbs_pack GRADE=c0 final``) gives SIGNOFF FAIL on two checks and the missing record::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 47 pins over; worst _37117_/A 0.1305 ns (at most 0.085), load_slew55853/A 0.1257 ns (at most 0.085)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.016702 ns (at least 0), reg_wdata[10] to request_wdata[10]$_DFFE_PP_/D; 50 of 19478 endpoints miss, by 0.3461 ns in all

Its other 26 checks pass, hold among them at +6.3 ps at FF with 10 ps of uncertainty, and the drop at 0.68%.

Power
-----

.. list-table:: Power at the workload (``test=workload``, func, SS), from the sign-off's power check
   :header-rows: 1

   * - Level
     - A0 (run 15)
     - C0
   * - Slice, total
     - 42.09 mW
     - 47.85 mW (attempt 8)
   * - Slice, leakage
     - 1.10 mW
     - 1.23 mW, with 4.0% SLVT cells
   * - Slice, SRAMs
     - 35.98 mW
     - 40.34 mW
   * - Pack, total
     - 35.14 mW
     - 39.29 mW (attempt 7)
   * - Pack, leakage
     - 0.76 mW
     - 1.52 mW, with 13.0% SLVT cells
   * - Pack, SRAMs
     - 20.52 mW
     - 23.05 mW

The SRAMs take the scaled powers of the limits (1.6875 mW per 256x64 in the slice). The pack's leakage doubles with its 13% of SLVT cells, as the plan expected of SLVT's sixfold leakage at SS; the slice's grows by 12%. The top's C0 power was not measured.
