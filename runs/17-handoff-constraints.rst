Run 17: stand-alone hand-off constraints
========================================

``make handoff`` used to copy the project's SDC into the hand-off, and those files source ``/opt/signoff/sdc.tcl`` for the mean clock arrival. Each handed-off SDC of A0 and B1 is now written by ``write_sdc`` from a session that reads the level's final layout with the hand-off's wires at SS, TT and FF and the project's constraints after the tree (``flow/scripts/handoff_sdc.tcl``). Every port delay then names its reference register as a plain ``-reference_pin`` (for example ``bus_rdata[111]$_DFF_P_/CLK`` for 5,552 port delays of the A0 top), and the file sources nothing.

The B1 layouts were rebuilt first (``make eco eco-views`` for the partitions, then the top on the parasitics of its A0 sign-off run). Their final DEFs are equal byte for byte to those of run 15, as are the A0 layouts rebuilt at the start of this work.

``make handoff-sdc-check`` times each final layout with the hand-off's wires at every corner, once under the project's constraints and once under the handed-off file alone, in a session that never reads ``/opt/signoff/sdc.tcl``, and compares the worst setup and hold slack of every port.

.. list-table:: Port slacks, project's against handed-off constraints (A0 and B1 alike, func and shift alike)
   :header-rows: 1

   * - Level
     - Ports compared
     - Slacks compared (3 corners, setup and hold)
     - Untimed under both
     - Worst difference
   * - slice
     - 520
     - 3,120
     - 351
     - 0.0000 ps
   * - pack
     - 1,197
     - 7,182
     - 42
     - 0.0000 ps
   * - top
     - 2,782
     - 16,692
     - 18
     - 0.0000 ps

All twelve cases pass. ``make handoff-sdc-check-fails`` gives the check the slice's A0 ``func`` file with the input delay of ``lane_valid[0]`` 50 ps later, a copy that sources the helper file, and a file that does not exist, and each fails, the first on exactly that port's setup at every corner::

    A0 rbs_slice func: lane_valid[0] setup at SS: 34.3418 ps under the project's constraints, -15.6582 ps under the handed-off, 50.0 ps apart: FAIL

What the check does not cover
-----------------------------

Both sessions of the check run in the router, whose copy of the helper differs from the sign-off's in one place. At the top, ``step_clk`` reaches no edge-triggered register of the top's own, only the scan lockup latch, so the router's copy gives the clock alone and the delays of ``step_stop`` and ``step_done`` count from the clock's edge at the port. The sign-off counts them from the latch, about 110 ps later at SS, against budgets of 2.0 ns in a 4 ns period. ``doc/integration.rst`` states this, and each top file's header says so. The reference register is chosen once for the three corners, and its arrival lies within 3.7 ps of the sign-off's own pick at each corner.
