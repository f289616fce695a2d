Run 01: first synthesis of every level
======================================

Commit ``7a9afb9`` (RTL as of ``fe3999f``), ``make synth`` at each level, SS libraries, LVT and RVT, 938 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells
     - Flops
     - Logic cells
     - Cell area
   * - ``rbs_slice``
     - 21,000
     - 15,963 (8 SRAMs)
     - 4,809
     - 11,144
     - 2,615 um2
   * - ``rbs_pack``
     - 19,000
     - 34,849 (4 SRAMs)
     - 9,401
     - 25,444
     - 5,204 um2
   * - ``rbs_top`` (own cells, partitions as boxes)
     - 10,000
     - 8,225
     - 2,621
     - 5,599
     - 1,284 um2

The slice came out below its plan and the pack far above it. About 9,400 pack registers are set by the design itself: the open and finished beat of each compaction lane (4 x 2 x 512 bits with strobes), the 64-entry queue of window, half number and strobe beside the FIFO, the trace output register and the record skids. Each register with an enable takes a multiplexer in ASAP7. Record length moves the slice's corner-turn and hardly touches the pack, so 16 samples would take the slice further from its plan without bringing the pack nearer. ``RECORD_SAMPLES`` stays at 32, and 16 was not built.

From the measured area and the planned utilization the slice needs 72 um of height and the pack 95 um, against 70 um and 64 um in the plan. The die grows to 210 x 455 um. Both figures are inside the locked cell limits (42,000 and 38,000).
