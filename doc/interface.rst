Lislethread-RBS interface
=========================

This page gives what you see at the ports of ``rbs_top`` and of its partitions, the registers and tables, and the configuration packets. The behaviour behind them is in the specification. Every valid/ready bus transfers a word in a cycle in which both valid and ready are high at the rising edge of ``core_clk``. A valid, once raised, stays high with its data unchanged until the transfer, unless a reset withdraws it.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - 1
     - in
     - north
     -
     - core clock, 1,066 MHz
   * - ``step_clk``
     - 1
     - in
     - north
     -
     - emulation step clock, 250 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - north
     -
     - core reset, active low, asynchronous
   * - ``step_rst_n``
     - 1
     - in
     - north
     -
     - step reset, active low, asynchronous
   * - ``lane_valid``
     - 32
     - in
     - west
     - core
     - lane word valid, bit ``l`` for lane ``l``
   * - ``lane_data``
     - 1024
     - in
     - west
     - core
     - lane words, bits ``32l+31:32l`` for lane ``l``
   * - ``lane_ready``
     - 32
     - out
     - west
     - core
     - lane word ready
   * - ``trace_valid``
     - 1
     - out
     - east
     - core
     - trace beat valid
   * - ``trace_addr``
     - 28
     - out
     - east
     - core
     - beat address in 64-byte units
   * - ``trace_strb``
     - 16
     - out
     - east
     - core
     - record strobe, bit ``s`` for bits ``32s+31:32s`` of the beat
   * - ``trace_data``
     - 512
     - out
     - east
     - core
     - 16 records of 32 samples
   * - ``trace_ready``
     - 1
     - in
     - east
     - core
     - trace memory accepts the beat
   * - ``cfg_in_valid``, ``cfg_in_data[31:0]``, ``cfg_in_ready``
     - 1, 32, 1
     - in, in, out
     - north
     - core
     - configuration packet stream
   * - ``cfg_out_valid``, ``cfg_out_data[31:0]``, ``cfg_out_ready``
     - 1, 32, 1
     - out, out, in
     - north
     - core
     - configuration response stream
   * - ``host_in_valid``, ``host_in_data[511:0]``, ``host_in_ready``
     - 1, 512, 1
     - in, in, out
     - north
     - core
     - host link pass-through, entry
   * - ``host_out_valid``, ``host_out_data[511:0]``, ``host_out_ready``
     - 1, 512, 1
     - out, out, in
     - south
     - core
     - host link pass-through, exit
   * - ``step_stop``
     - 1
     - in
     - north
     - step
     - the emulation clock has stopped
   * - ``step_done``
     - 1
     - out
     - north
     - step
     - the step's readback is taken
   * - ``scan_en``
     - 1
     - in
     - south
     - shift
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - 1
     - in
     - south
     - shift
     - test mode, 0 in functional mode; holds every clock gate open
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - south
     - shift
     - scan chains

Lane 0 is the northmost lane and lanes 0 to 7 belong to slice 0, lanes 8 to 15 to slice 1, lanes 16 to 23 to slice 2 and lanes 24 to 31 to slice 3.

Timing budgets at the ports are in the specification's locked limits. Every input is driven by ``BUFx4_ASAP7_75t_R``, every output drives 5 fF, and the minimum input and output delay is 0.

Configuration packets
---------------------

A packet on ``cfg_in`` starts with a header word. Addresses count 32-bit registers, and each word of a packet moves to the next address.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - ``op``
     - 1 write, 2 read, 0 and 3 are invalid
   * - 29:24
     - ``tag``
     - returned in the response
   * - 23:16
     - ``count``
     - number of words less one (1 to 256 words)
   * - 15:0
     - ``addr``
     - address of the first word

A write packet carries ``count + 1`` data words after its header. The address wraps from ``0xffff`` to ``0x0000``. A read packet is the header alone. The port answers every packet with one response header on ``cfg_out``, which repeats ``op``, ``tag`` and ``count`` in bits 31:16 and carries the status in bits 15:0. A read response is followed by ``count + 1`` data words. The port sends the response header of a write after the last write has been acknowledged by its target, so a read packet that follows a write sees the written values.

.. list-table:: Response status
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - at least one word of the packet fell on an unmapped address; such writes are dropped and such reads return 0
   * - 1
     - invalid ``op``; the packet was the header alone and nothing was accessed

The port takes one packet at a time. It holds ``cfg_in_ready`` low while it waits for a target, and while a response word cannot move on because ``cfg_out_ready`` is low and the port's two-word output buffer is full. Words of a packet may arrive with any gaps.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Addresses
     - Target
   * - ``0x0000`` to ``0x00ff``
     - top registers
   * - ``0x1000`` to ``0x1fff``
     - pack registers and tables
   * - ``0x2000`` to ``0x23ff``
     - slice registers, slice ``s`` at ``0x2000 + 0x100 s``

Any other address is unmapped. Within a mapped range, an offset that no register occupies reads 0 and ignores writes, with no error. Bits of a register outside its listed fields read 0 and ignore writes.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x52425301``
     - block identity
   * - ``0x0001``
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits with no effect

Pack registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x1000``
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``; bit 1 ``FLUSH`` (write 1 to request a flush, reads 1 while it is pending)
   * - ``0x1001``
     - ``TIMEOUT``
     - RW
     - 0
     - bits 23:0, step timeout in core cycles; 0 disables it; a write during a step applies from the next step, as the walker loads the count when it starts a step
   * - ``0x1002``
     - ``STATUS``
     - RO
     - 0
     - bits 5:0 steps stored in the filling half (0 to 32); bit 8 filling half; bits 22:16 half sequence number of the filling half; bit 24 drain in progress, from the swap until the half's last beat has left on ``trace``; bit 25 flush pending; bit 26 step in progress, from the walker's start of a step to its ``cap_end``; bits 31:27 error log entries (0 to 16)
   * - ``0x1003``
     - ``ERRLOG``
     - RO
     - 0
     - oldest error log entry, removed by the read; 0 when the log is empty
   * - ``0x1004``
     - ``DRAIN_STEPS``
     - RO
     - 0
     - bits 5:0, valid steps of the half drained last (1 to 32); it takes the new count at the swap, so it reads the count of the half being drained from then on
   * - ``0x1005``
     - ``TRACE_BASE``
     - RW
     - 0
     - bits 11:0, bits 27:16 of every trace address
   * - ``0x1006``
     - ``MAP_HI``
     - RW
     - 0
     - upper word for mapping table writes, and the upper word of the last mapping table read
   * - ``0x1100`` to ``0x11ff``
     - frame list
     - RW
     - none
     - entry ``8l + e`` is entry ``e`` of lane ``l``
   * - ``0x1200`` to ``0x12ff``
     - mapping table
     - RW
     - none
     - entry ``8l + w`` is word ``w`` of lane ``l``

.. list-table:: Error log entry
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid, always 1 in an entry
   * - 25:24
     - kind, 1 for a CRC error and 2 for a step timeout
   * - 22:16
     - half sequence number of the half that the step filled
   * - 12:8
     - step within that half
   * - 4:0
     - lane

.. list-table:: Frame list entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``valid``
     - the entry is in use; the list ends at the first entry without it
   * - 18:16
     - ``frame``
     - position of the frame in the lane's readback for the step
   * - 7:0
     - ``word``
     - word of that frame to keep

The other bits of an entry are stored and read back, and have no effect. Along a lane's list, ``frame`` never decreases and, within one frame, ``word`` increases. The lane expects ``frame + 1`` frames of the last valid entry, or none when entry 0 is not valid. A list that breaks the order still completes the step, but an entry that the lane has passed is not captured, and nor is any entry after it.

.. list-table:: Mapping table entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``mask``
     - probe mask, bit ``b`` keeps the record of bit ``b`` of the word
   * - 44:32
     - ``base``
     - base signal ID of the block (taken from the even word's entry)

A write to a mapping entry stores ``{MAP_HI, data}``. A read returns bits 31:0 and loads ``MAP_HI`` with bits 63:32. The odd word's ``base`` is stored and read back but unused.

Slice registers
~~~~~~~~~~~~~~~

Offsets from ``0x2000 + 0x100 s``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x00``
     - ``LANE_EN``
     - RW
     - 0
     - bits 7:0, lane enables; a step timeout clears the bit of every lane that had not finished; a set bit takes the lane to idle at once, or, if the lane owes words of an earlier step or has left a core reset, to open at the next ``cap_open`` (see the specification)
   * - ``0x01``
     - ``FRAME_LAST``
     - RW
     - 63
     - bits 7:0, index of the CRC word, which is ``FRAME_WORDS - 1``
   * - ``0x02``
     - ``LANE_DONE``
     - RO
     - 0
     - bits 7:0, lanes finished in the current step (a disabled lane reads 1)
   * - ``0x03``
     - ``CRC_ERR``
     - W1C
     - 0
     - bits 7:0, a frame failed its CRC
   * - ``0x04``
     - ``OVERRUN``
     - W1C
     - 0
     - bits 7:0, a word was discarded after the lane had finished its step
   * - ``0x05``
     - ``FAILED``
     - W1C
     - 0
     - bits 7:0, the lane was stopped by a step timeout
   * - ``0x06``
     - ``DRAIN``
     - RO
     - 0
     - bit 0, the slice is draining
   * - ``0x07``
     - ``DISCARD``
     - W1C
     - 0
     - bits 7:0, a word was discarded while the lane was disabled
   * - ``0x08``
     - ``LANE_EN_SET``
     - WO
     -
     - writing 1 sets that bit of ``LANE_EN``; reads 0
   * - ``0x09``
     - ``LANE_EN_CLR``
     - WO
     -
     - writing 1 clears that bit of ``LANE_EN``; reads 0

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A frame list access and the walker's capture-list delivery
     - The walker wins. The access waits until delivery ends, so a write applies from the next step on and a read returns the value after any write that was acknowledged before it.
   * - A mapping table access and the compaction lanes' entry prefetch
     - Prefetch wins, and the access takes the next cycle with no prefetch. A write during a drain applies to every block whose prefetch comes after it; whether the block being prefetched at the time sees the old or the new entry is free. Write the table while ``STATUS`` bit 24 is 0.
   * - A table write and a read of the same entry in the same packet stream
     - Accesses complete in packet order, so the read returns the written value.
   * - A ``LANE_EN`` write and a step timeout in the same cycle
     - The timeout wins for the lanes that it stops; the other bits take the written value.
   * - A W1C write and a new event on the same bit in the same cycle
     - The event wins and the bit stays 1.
   * - An ``ERRLOG`` read and a new entry in the same cycle
     - Both happen; the read returns the oldest entry, and the new entry goes to the end. With the log empty the read returns 0 and the new entry stays.
   * - A lane's last word at the edge at which the step timeout expires
     - Either outcome is free: the lane is finished, or it is stopped with ``FAILED`` and a log entry.
   * - ``RUN`` changed during a step
     - The step goes on as it began; the new value applies from the next ``step_stop`` rise.
   * - A ``LANE_EN`` write that reads the register first
     - A timeout can clear a bit between the read and the write, and the write would set it again. Use ``LANE_EN_SET`` and ``LANE_EN_CLR``.
   * - ``trace_ready`` low across a half swap
     - The beat FIFO fills, the compaction lanes and then the slices' drains stall, and the walker withholds ``step_done`` at the next swap until the slices and the compaction lanes have finished the earlier drain, whose last beats may still wait in the beat FIFO. No beat is lost or reordered within a slice.
   * - A step that arrives while a drain is unfinished
     - The step fills the other half as usual. Only the step that completes a half waits, with ``step_done`` low, until the slices and the compaction lanes have finished the earlier drain.
   * - ``FLUSH`` during a step
     - The flush waits until the walker is between steps, then swaps a partly filled half as below. A step that starts while a flush waits for a drain is taken after the flush.
   * - ``FLUSH`` with no step stored in the filling half
     - Nothing happens, and the request clears.
   * - A ``TRACE_BASE`` write during a drain
     - Beats that leave the FIFO after the write carry the new value. Write it while ``STATUS`` bit 24 is 0.

Beats of one slice leave on ``trace`` in the order in which its compaction lane finished them. The interleaving of beats from different slices is free.

Partition ports
---------------

Every partition port is registered inside its partition, and the record bus between a slice and the pack has an ``rbs_skid`` stage at each end. Clocks, resets and the scan ports are as at the top (``scan_in[15:0]`` and ``scan_out[15:0]`` on each partition).

``rbs_slice``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Contents
   * - ``lane_valid``, ``lane_data``, ``lane_ready``
     - 8, 256, 8
     - in, in, out
     - the slice's eight lanes
   * - ``rec_valid``, ``rec_ready``
     - 1, 1
     - out, in
     - record pair handshake
   * - ``rec_data``
     - 64
     - out
     - bits 31:0 the even word's record, bits 63:32 the odd word's; bit ``s`` of a record is the sample of step ``s``
   * - ``rec_tag``
     - 10
     - out
     - bits 9:7 lane, bits 6:5 pair, bits 4:0 bit
   * - ``rec_last``
     - 1
     - out
     - the last record pair of the half
   * - ``cap_valid``, ``cap_lane``, ``cap_index``, ``cap_entry``
     - 1, 3, 3, 12
     - in
     - one capture-list entry: ``{valid, frame[2:0], word[7:0]}``
   * - ``cap_open``
     - 1
     - in
     - the walker has seen ``step_stop`` rise with ``RUN`` at 1, also for a step that waits behind a flush
   * - ``cap_start``, ``cap_step``, ``cap_half``
     - 1, 5, 1
     - in
     - a step begins, its step and its half
   * - ``cap_end``
     - 1
     - in
     - the walker has seen ``step_stop`` fall
   * - ``cap_abort``
     - 1
     - in
     - step timeout, stops every enabled lane that has not finished
   * - ``cap_drain``, ``cap_drain_steps``
     - 1, 6
     - in
     - start draining half ``!cap_half``, with its number of valid steps (``cap_half`` already holds the new filling half in that cycle)
   * - ``fill_done``
     - 8
     - out
     - lanes finished in the current step, rows written, and lanes whose ``LANE_EN`` bit is 0
   * - ``fill_crc_err``
     - 8
     - out
     - lanes with a CRC error in the current step
   * - ``fill_drain_busy``
     - 1
     - out
     - the slice is draining
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 16, 32
     - in
     - register bus request
   * - ``reg_ack``, ``reg_rdata``
     - 1, 32
     - out
     - register bus acknowledge and read data

``cap_*``, ``reg_*`` request and ``fill_*`` signals are single-cycle pulses where the table says "begins", "starts", "request" or "timeout", and levels otherwise.

``rbs_pack``
~~~~~~~~~~~~

The pack has four copies of the slice-facing ports, one for each slice, with the slice number as a prefix to the index (``rec0_valid`` to ``rec3_valid``, ``cap0_start`` and so on). Its other ports are the ``trace_*`` and ``step_*`` ports of the top, ``step_clk`` and ``step_rst_n``, and the register bus.

Register bus
~~~~~~~~~~~~

The top's configuration port drives ``reg_req`` high for one cycle with ``reg_we``, ``reg_addr`` and ``reg_wdata`` to the partition whose range holds the address. A partition decodes only the offset within its range (bits 7:0 in a slice, bits 11:0 in the pack), so the four copies of the slice need no number of their own. The partition answers with ``reg_ack`` high for one cycle, one or more cycles later, with ``reg_rdata`` valid in that cycle, and drives ``reg_rdata`` to 0 in every other cycle. The port has one request outstanding at a time. A partition in reset answers nothing, and the port in reset sends nothing.
