Run 05: every level placed at full size
=======================================

Commit ``dfea822``, ``make place`` and ``make timing`` at each level, the top on views written from the two placed partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Cells at synthesis
     - Utilization
     - WNS func
     - TNS func
     - WNS shift
     - Hold (ideal clocks)
   * - ``rbs_slice``
     - 194 x 74 um
     - 17,298
     - 47.5%
     - +4.5 ps
     - 0
     - +868.8 ps
     - +21.2 ps
   * - ``rbs_pack``
     - 194 x 95 um
     - 34,790
     - 50.8%
     - -3.3 ps
     - -25.9 ps
     - +782.2 ps
     - +17.1 ps
   * - ``rbs_top``
     - 210 x 462.7 um
     - 6,729 of its own
     - channels of at most 12 um
     - -39.6 ps
     - -485.2 ps
     - +539.5 ps
     - +17.2 ps

Every level is within 47 ps of the period at SS. Three RTL changes got it there from runs 02 to 04. The slice's lane receivers shift the word's bytes into the CRC instead of selecting them (a lane's CRC missed by 97 ps), each partition gates its ports with reset copies placed beside them (-67 ps on ``lane_ready`` and -65 ps on ``rec3_ready``), and synthesis keeps the full adder out, whose sum output drove a wire poorly (-202 ps). The slice grew from 72 um to 74 um, since the changes took it to 50.1% and the floorplan check failed it.

The worst remaining paths are the answer of slice 3 into the configuration port's response register (-39.6 ps, 18 endpoints) and, in the pack, a compaction lane's kept flag into its open beat (-3.3 ps). The clock tree will change both. Hold was read with ideal clocks and says nothing of the tree's skew.
