Run 16: speed grade C0 trial at 833 ps
======================================

Before any change for C0, the released RTL and settings of release 1.0 (``f514f6a``) were synthesized and placed at every level with C0's constraints (``constraints/<level>_c0.*.sdc``: 833 ps, 10 ps of hold uncertainty, 85 ps of data transition), the released flow settings and LVT and RVT cells only, in both modes (``make LEVEL=<level> GRADE=c0 place timing path-classes``, with the top on the A0 partition views through ``PARTITION_GRADE=``). Placed timing has ideal clocks and estimated wires at SS, so at the top, where every partition path depends on the tree, it says little. The routed A0 layouts of release 1.0 were therefore also timed at 833 ps with the C0 constraints, on the parasitics that the sign-off extracted from them in run 15, with propagated clocks (``make path-classes CLASS_ODB=... CLASS_SPEF=...``). The classes are those of ``flow/scripts/path_classes.tcl``; each path counts in the first class whose pattern matches its start and end, and only endpoints within 150 ps of failing are counted.

Placed, released settings
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis, macros and partitions included
     - WNS func
     - TNS func
     - Failing endpoints
     - WNS shift
     - Hold (ideal)
   * - slice
     - 17,349
     - -22.8 ps
     - -82.7 ps
     - 5
     - +762.3 ps
     - +16.3 ps
   * - pack
     - 35,307
     - -120.1 ps
     - -3,301.1 ps
     - 189
     - +685.6 ps
     - +20.1 ps
   * - top
     - 6,804
     - -320.9 ps
     - -16,412.6 ps
     - 126
     - +580.9 ps
     - +20.3 ps

.. list-table:: Slice, placed
   :header-rows: 1

   * - Class
     - Worst slack
     - Failing endpoints
     - Worst path
   * - lane inputs
     - -2.2
     - 1
     - ``lane_valid[7] -> g_lane[7].u_lane.lane_ready/D``
   * - lane ready
     - +39.7
     - 0
     - ``g_lane[3].u_lane.lane_ready/QN -> lane_ready[3]``
   * - CRC
     - +112.5
     - 0
     - ``g_lane[1].u_lane.word[7]/QN -> g_lane[1].u_lane.crc[20]/D``
   * - lane receiver
     - +4.2
     - 0
     - ``g_lane[3].u_lane.done/QN -> fill_done[3]``
   * - SRAM reads
     - over +150
     - 0
     -
   * - fill
     - -22.8
     - 4
     - ``u_fill.turn/QN -> u_sram[5].u_macro/wd_in[63]``
   * - record bus
     - +43.6
     - 0
     - ``rec_ready -> u_drain.busy/D``
   * - corner-turn
     - over +150
     - 0
     -
   * - drain
     - +24.2
     - 0
     - ``u_drain.busy/QN -> fill_drain_busy``
   * - register bus
     - +9.2
     - 0
     - ``port_rst/QN -> reg_ack``
   * - capture and fill ports
     - +54.0
     - 0
     - ``port_rst/QN -> fill_crc_err[2]``
   * - other
     - over +150
     - 0
     -

.. list-table:: Pack, placed
   :header-rows: 1

   * - Class
     - Worst slack
     - Failing endpoints
     - Worst path
   * - record bus
     - -5.9
     - 2
     - ``u_compactor.g_lane[1].u_lane.u_rec_skid.spare_valid/QN -> rec1_ready``
   * - trace outputs
     - -120.1
     - 50
     - ``trace_ready -> u_beat_fifo.trace_data[237]/D``
   * - compactor
     - -66.0
     - 122
     - ``u_compactor.g_lane[0].u_lane.beat_valid/QN -> u_beat_fifo.u_fifo_high.u_macro/wd_in[243]``
   * - beat FIFO
     - +32.1
     - 0
     - ``u_beat_fifo.read_addr[0]/QN -> u_beat_fifo.read_tag[31]/D``
   * - map lookup
     - +60.4
     - 0
     - ``u_map_lookup.set_pending[7]/QN -> u_map_lookup.u_map.u_macro/addr_in[4]``
   * - frame walker
     - -28.0
     - 11
     - ``u_frame_walker.count[2]/QN -> cap1_step[2]``
   * - capture and fill ports
     - -13.9
     - 4
     - ``slice_port_rst[1]/QN -> cap1_abort``
   * - register bus
     - +8.0
     - 0
     - ``request_offset[11]/QN -> reg_rdata[3]/D``
   * - other
     - over +150
     - 0
     -

.. list-table:: Top, placed
   :header-rows: 1

   * - Class
     - Worst slack
     - Failing endpoints
     - Worst path
   * - lane inputs
     - +143.8
     - 0
     - ``lane_valid[5] -> u_slice0/lane_valid[5]``
   * - lane ready
     - over +150
     - 0
     -
   * - trace outputs
     - -5.1
     - 1
     - ``trace_ready -> u_pack/trace_ready``
   * - pass-through
     - +24.5
     - 0
     - ``u_host_pipe.u_stage2.spare_valid/QN -> u_host_pipe.u_stage1.main_valid/D``
   * - configuration
     - -291.8
     - 53
     - ``bus_ack[3]/QN -> u_cfg_port.out_data[22]/D``
   * - record bus
     - over +150
     - 0
     -
   * - top channels
     - +134.7
     - 0
     - ``u_slice0/fill_crc_err[7] -> u_pack/fill0_crc_err[7]``
   * - register bus
     - over +150
     - 0
     -
   * - other
     - -320.9
     - 72
     - ``scan_in[9] -> u_slice0/scan_in[9]``

At the top, the placed figures come from ideal clocks against partition views whose arcs carry the partitions' own insertion of about 180 to 240 ps, and from the long channel hops before their repeaters are sized. The routed A0 top met 938 ps from a placed figure of the same kind, so the top is judged on its routed layout below.

The routed A0 layouts at 833 ps
-------------------------------

.. list-table:: Slice, A0 layout
   :header-rows: 1

   * - Class
     - Worst slack
     - Failing endpoints
     - Worst path
   * - lane inputs
     - -8.0
     - 5
     - ``lane_valid[5] -> g_lane[5].u_lane.discard_event/D``
   * - lane ready
     - -9.7
     - 3
     - ``g_lane[4].u_lane.lane_ready/QN -> lane_ready[4]``
   * - CRC
     - +38.7
     - 0
     - ``scan_in[0] -> g_lane[3].u_lane.crc[1]/SI``
   * - lane receiver
     - -3.6
     - 1
     - ``g_lane[4].u_lane.done/QN -> fill_done[4]``
   * - SRAM reads
     - over +150
     - 0
     -
   * - fill
     - +45.5
     - 0
     - ``u_corner_turn.last_period/QN -> u_sram[0].u_macro/ce_in``
   * - record bus
     - -5.3
     - 3
     - ``rec_ready -> u_rec_skid.u_gate_main.u_icg/ENA``
   * - corner-turn
     - +8.7
     - 0
     - ``scan_in[9] -> u_corner_turn.bit_index[0]/SI``
   * - drain
     - +11.2
     - 0
     - ``u_drain.busy/QN -> fill_drain_busy``
   * - register bus
     - -3.2
     - 2
     - ``u_regs.read_data[0]/QN -> scan_out[1]``
   * - capture and fill ports
     - -1.4
     - 1
     - ``port_rst/QN -> fill_crc_err[3]``
   * - other
     - +62.5
     - 0
     - ``scan_in[4] -> list_entry[0]/SI``

.. list-table:: Pack, A0 layout
   :header-rows: 1

   * - Class
     - Worst slack
     - Failing endpoints
     - Worst path
   * - record bus
     - -35.0
     - 19
     - ``rec1_valid -> u_compactor.g_lane[1].u_lane.u_rec_skid.u_gate_spare.u_icg/ENA``
   * - trace outputs
     - -82.3
     - 49
     - ``u_beat_fifo.trace_data[195]/QN -> trace_data[195]``
   * - compactor
     - -78.6
     - 283
     - ``u_compactor.g_lane[0].u_lane.beat_valid/QN -> u_beat_fifo.u_fifo_high.u_macro/wd_in[71]``
   * - beat FIFO
     - -24.4
     - 3
     - ``u_beat_fifo.trace_data[482]/QN -> scan_out[14]``
   * - map lookup
     - -34.1
     - 5
     - ``u_map_lookup.set_pending[6]/QN -> u_map_lookup.u_map.u_macro/addr_in[3]``
   * - frame walker
     - -32.5
     - 18
     - ``u_frame_walker.cap_half/QN -> cap0_half``
   * - capture and fill ports
     - -24.1
     - 4
     - ``slice_port_rst[2]/QN -> cap2_drain``
   * - register bus
     - -9.6
     - 13
     - ``reg_req -> request_offset[11]/D``
   * - other
     - over +150
     - 0
     -

.. list-table:: Top, A0 layout with the A0 partition views
   :header-rows: 1

   * - Class
     - Worst slack
     - Failing endpoints
     - Worst path
   * - lane inputs
     - +1.0
     - 0
     - ``lane_data[488] -> u_slice1/lane_data[232]``
   * - lane ready
     - +74.0
     - 0
     - ``u_slice2/lane_ready[6] -> lane_ready[22]``
   * - trace outputs
     - -89.4
     - 15
     - ``trace_ready -> u_pack/trace_ready``
   * - pass-through
     - -69.8
     - 38
     - ``host_out_ready -> u_host_pipe.u_stage2.u_gate_spare.u_icg/ENA``
   * - configuration
     - -65.7
     - 20
     - ``cfg_out_ready -> u_cfg_port.u_out_skid.u_gate_spare.u_icg/ENA``
   * - record bus
     - +123.3
     - 0
     - ``u_pack/rec3_ready -> u_slice3/rec_ready``
   * - top channels
     - -44.9
     - 6
     - ``u_pack/cap0_start -> u_slice0/cap_start``
   * - register bus
     - -6.5
     - 1
     - ``part_wdata[0][7]/QN -> u_slice0/reg_wdata[7]``
   * - other
     - -34.6
     - 5
     - ``scan_in[14] -> u_slice3/scan_in[14]``

How far each class is
---------------------

On the routed layouts, the slice's internal classes (CRC, fill, SRAM reads, corner-turn) meet 833 ps by 8.7 ps or more, and only its port paths miss, by 1.4 to 9.7 ps, against port budgets of 30% of the period. The lane inputs miss by 8.0 ps inside the slice (``lane_valid[5]`` to ``discard_event``), and at the top the lane paths through the slices' A0 views meet by 1.0 ps. The lanes therefore need no new register in front of the logic at the slice's pins, as long as the slice's lane pins get the budget that the top can give them.

The pack misses by 24 to 82 ps in six classes:

* Compactor to the beat FIFO, -78.6 ps: from a lane's ``beat_valid`` through the write selection of the two FIFO SRAMs, a select net buffered over five levels, the 256-bit data mux, a slew repeater and two hold buffers (85 ps) to ``wd_in`` of ``u_fifo_high``, against the SRAM's 50 ps setup and 10% derate.
* Trace outputs, -82.3 ps: ``trace_data[195]`` leaves a register clocked 42 ps after the mean arrival that the output budget counts from, then crosses six slew repeaters to the east edge.
* Record bus, -35.0 ps: ``rec1_valid`` (60% of the period outside) reaches the enable of the record skid's clock gate, which is clocked 116 ps before the registers.
* Map lookup, frame walker and capture ports, -24 to -34 ps: the walker's ``cap_*`` registers drive four slices' pins from one register (``cap_half`` has a 64 ps slew at its own output).

At the top, the classes that miss are those that end at a clock gate or cross a partition:

* Trace outputs, -89.4 ps: ``trace_ready`` reaches the pack pin 40 ps after the port through a hold buffer, and the pack's view asks 259.5 ps of setup there.
* Pass-through, -69.8 ps, and configuration, -65.7 ps: ``host_out_ready`` and ``cfg_out_ready`` reach the enables of the skids' clock gates, whose clock arrives 230 ps (pass-through) and 140 ps (configuration) before the top's registers that the input delay counts from.
* Top channels, -44.9 ps: ``u_pack/cap0_start`` to ``u_slice0/cap_start`` crosses slice 1.
* Scan inputs in ``func``, -34.6 ps, and the register bus, -6.5 ps.

None of the classes is more than 90 ps from 833 ps on the routed layouts, against the 105 ps by which the period shrinks, because most of A0's internal paths had more slack than its port paths.

What follows
------------

The remedies are planned class by class in the specification. Run 17 gives the first C0 layouts of the partitions with SLVT swapped in by the flow's repairs.
