Lislethread-RBS integration guide
=================================

``rbs_top`` is a hard block of 210 x 462.7 um on ASAP7. It holds four slices (``u_slice0`` to ``u_slice3``) and the pack (``u_pack``) as strips from north to south, with the pass-through stages in the north and south channels. You place it as one macro and clock it at 1,066 MHz. Its signal wires use M1 to M7, and its supply grid ends in straps on M9. The behaviour at the ports is in ``doc/interface.rst`` and ``doc/specification.rst``. This guide gives what you need to place, connect and time the block.

Figures name the run that gave them (``runs/``). The A0 and B1 figures come from the layouts of the RTL with the current lane enable rules: the slices of run 25, the packs of run 26, which laid the pack out again with its low beat FIFO half mirrored, and the tops of run 28, whose routed clock step judges the clock pins as the sign-off's extraction reads them (run 27) and whose clock balance lets the pack's branch lead the others (run 28); B1 is made from each A0 layout by ECO. The scan chains' polarity is from run 26, whose top has the same chains.

Hand-off files
--------------

``make handoff-a0`` writes the files of every level of revision A0 under ``build/handoff/A0/<level>/``, and ``make handoff-b1`` those of revision B1 under ``build/handoff/B1/<level>/``. ``make handoff`` writes both. Each folder also holds ``SHA256SUMS``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - layout, with the pin shapes also on the drawn metal
   * - ``<level>.lef``
     - abstract, with every layer from M1 to M9 blocked over the whole block
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, one for each corner
   * - ``<level>.v``
     - routed netlist, without fill and tap cells
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted wires, one file for each corner, by OpenROAD from the final DEF (see below)
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of the functional and the shift mode, which stand alone (see below)

You instantiate ``rbs_top``. The partitions' files are only needed to time the whole design flat. You then link ``rbs_top.v`` with ``rbs_slice.v`` and ``rbs_pack.v``, and read each partition's wires for each of its instances (``u_slice0`` to ``u_slice3``, ``u_pack``).

The SPEF files are extracted by OpenROAD from each level's final DEF with the platform's rules, as the sign-off extracts. On the B1 top they gave slews within 1.18 of the sign-off's on every pin over 65 ps (median 1.007), the rest being the via resistances that the sign-off sets. The flow's own extraction, which the layout stages and the ECOs use, read up to 1.4 times less slew than the sign-off's at the ends of the top's hops across the partitions (run 15), so it is not handed off. The sign-off's own SPEF files of each level are in ``build/signoff/<level>/parasitics/`` and ``build/signoff/<level>_b1/parasitics/`` after ``make signoff``.

Hand-off constraints
--------------------

The project's constraints count every port budget from the mean clock arrival at the registers, through ``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``, which reads the built tree. The handed-off ``<level>.func.sdc`` and ``<level>.shift.sdc`` need no such file. ``make handoff`` writes each from a session of the router (``flow/scripts/handoff_sdc.tcl``) that reads the level's final layout with the hand-off's own wires at SS, TT and FF, then the project's constraints of the mode after the tree, for B1 followed by ``constraints/b1_hold.sdc``, propagates the clocks and writes the constraints out again by ``write_sdc``. Every port delay then names its reference register as a plain ``-reference_pin``: the clock pin of the register nearest the mean arrival of its clock at all three corners, which the header of the file lists. Every other value is a number, in ps and fF as in the cell libraries. The files source nothing, and ``make handoff`` fails on one that has a ``source`` line or names ``/opt/signoff``.

You read them with the level's netlist and the wires of your corner. The files propagate every clock, and a port budget counts from the clock arrival at its reference pin, so the budgets hold only with the block's own wires read.

Two things differ from the sign-off, which reads the project's constraints in a session for each corner:

* The reference register is chosen once for the three corners. At each corner its clock arrival lies within 2.7 ps of the register that the helper picks with that corner alone, and within 3.7 ps of the sign-off's own pick, on the hand-off's wires of this release. Both are measured by the router on those wires, and port slacks move by as much.
* At the top, ``step_clk`` reaches no edge-triggered register of the top's own, only the lockup latch of the scan chain. The router's copy of the helper leaves latches out and gives the clock alone, so the delays of ``step_stop`` and ``step_done`` count from the edge of ``step_clk`` at its port, and the header says so. The sign-off's helper counts them from the latch (``scan_lockup_u_pack_15/CLK``), about 110 ps later at SS (see Clocks). Against the sign-off, the file therefore gives ``step_stop`` that much more setup slack and less hold slack, and ``step_done`` less setup slack and more hold slack.

``make handoff-sdc-check`` shows that each file stands alone and times as the project's constraints do. For every level, revision and mode it times the final layout with the hand-off's wires at SS, TT and FF twice: under the project's constraints, read as the hand-off session reads them, and under the handed-off file alone, in a session that never reads the helper and fails if anything is sourced. The worst setup and hold slack of every input and output port must agree within 0.1 ps at every corner; the comparison is in ``build/handoff/sdc_check/``. ``make handoff-sdc-check-fails`` feeds it the slice's A0 file with one input delay 50 ps later, a copy that sources the helper, and a file that is not there, and passes only if each of them fails.

Placing the block
-----------------

Edges and places in this guide are those of the block in the orientation of its LEF (``N``). Routes of your own cannot cross it, so every signal must reach its pin from outside the edge that holds it. The pins are fixed on M4 on the west and east edges and on M5 on the north and south edges, and their places do not change between revisions. ``pins/rbs_top.pins.csv`` gives the edge, the order along the edge, the layer and the place of every signal pin. ``make LEVEL=rbs_top pin-order-check`` holds a final layout to that file. Order counts from the west end of the north and south edges and from the north end of the west and east edges, and places are in um from the block's lower left corner.

.. list-table:: Ports by edge
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Place along the edge
   * - north
     - M5
     - ``cfg_in_*``, ``cfg_out_*``
     - 6.3 to 49.7 um
   * - north
     - M5
     - ``host_in_data``, ``host_in_ready``, ``host_in_valid``
     - 54.1 to 203.8 um, on both sides of the clock and reset pins
   * - north
     - M5
     - ``core_rst_n``, ``core_clk``, ``step_clk``, ``step_rst_n``, ``step_stop``, ``step_done``
     - 103.0 to 112.2 um, ``core_clk`` at 104.988 um
   * - east
     - M4
     - ``trace_*``
     - 185.0 to 277.8 um from the south, ``trace_addr`` northmost
   * - south
     - M5
     - ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``
     - 6.5 to 39.5 um
   * - south
     - M5
     - ``host_out_data``, ``host_out_ready``, ``host_out_valid``
     - 54.1 to 203.8 um, at the places of the ``host_in`` pins
   * - west
     - M4
     - ``lane_ready``, ``lane_valid``, ``lane_data``
     - 12.1 to 450.8 um from the south, each lane level with its slice, lane 0 northmost

Bit ``k`` of ``host_out_data`` lies straight below bit ``k`` of ``host_in_data``.

Clocks
------

``core_clk`` (938 ps) and ``step_clk`` (4 ns) are asynchronous to each other. In shift mode both ports carry the same 100 MHz shift clock. The block builds its own clock trees, so its registers are clocked well after the clock pin.

.. list-table:: Clock latency from the clock pin to the registers
   :header-rows: 1

   * - Clock
     - Registers
     - SS
     - TT
     - FF
     - Source
   * - ``core_clk``
     - the top's port registers, mean
     - 488.9 ps
     - 374.8 ps
     - 310.5 ps
     - sign-off, run 28
   * - ``core_clk``
     - each level's mean, flat
     - 458.7 ps (the pack) to 476.7 ps
     - not timed
     - 294.6 to 299.9 ps
     - flat timing, run 28
   * - ``step_clk``
     - the top's own (the lockup latch)
     - 117.7 ps
     - 92.9 ps
     - 79.1 ps
     - layout check, run 28
   * - ``step_clk``
     - the pack's six registers, flat
     - 156.1 ps
     - not timed
     - 99.6 ps
     - flat timing, run 28

The skew of the top's own registers is 43.9 ps and the spread of the four slices' mean latency is 1.4 ps at SS (run 28). The pack's registers are clocked about 13 ps before the slices' at SS, since the top's clock balance lets the pack's branch lead: the trace ports count from the register nearest the mean arrival, which may stand in a slice, and the pack's trace outputs then carry the on-chip variation of both branches.

Every port budget counts from the mean clock arrival at the top's own registers of its clock (the sign-off rows above), not from the clock pin. The timing views carry that latency in their arcs, so a timer that reads them sees it. If you time with your own budgets instead, the registers that face the block must be clocked at that arrival, or you must count the difference into your paths.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, maximum
   * - ``lane_*``
     - ``core_clk``
     - 420 ps
   * - ``trace_*``
     - ``core_clk``
     - 330 ps
   * - ``cfg_*``, ``scan_*``
     - ``core_clk``
     - 375 ps
   * - ``host_*``
     - ``core_clk``
     - 470 ps
   * - ``step_stop``, ``step_done``
     - ``step_clk``
     - 2,000 ps

The minimum outside delay is 0 at every port. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. In shift mode every budget is 2,000 ps of the 10 ns period. ``scan_en`` and ``scan_mode`` must be 0 in the functional mode.

Resets
------

``core_rst_n`` and ``step_rst_n`` are asynchronous and active low. Each level synchronizes ``core_rst_n`` on ``core_clk`` with two flops and one more register, so its core reset asserts and releases three edges after the port changes, and can take one edge more when the first flop resolves late. The pack synchronizes ``step_rst_n`` on ``step_clk`` in the same way. A reset takes effect only while its clock runs, and ``core_rst_n`` needs ``step_clk`` too, because the step side must see the walker's done bit fall.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, with both clocks running
   * - ``step_rst_n``
     - 4 ``step_clk`` cycles

A core reset empties the pass-through, which discards the up to four beats that it holds, so you should assert ``core_rst_n`` only while the host link is idle or is reset too. The specification gives what each port does on each edge around a reset.

Host pass-through
-----------------

The pass-through carries ``host_in`` to ``host_out`` through two registered skid stages, one in the north channel and one in the south channel. A beat accepted on ``host_in`` at one ``core_clk`` edge can leave on ``host_out`` two edges later, so the latency is two cycles. The pipe takes one beat a cycle and keeps the order of the beats. After ``host_out_ready`` has been low, the beats that the pipe holds leave one a cycle while you hold ``host_out_ready`` high. ``host_in_ready`` comes from a register.

Supplies and static drop
------------------------

``VDD`` and ``VSS`` are the M9 straps of the block, 1.6 um wide and 5.4 um apart for each net, over the whole height. The supply is 0.63 V at SS. The static drop limit of 3% is shared as 2% for the top and 1% for each partition. The sign-off takes every M9 strap as an ideal supply over its whole length, so you must connect every strap of both nets, and the drop of your own grid comes on top of the figures below.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Budget
     - ``VDD``
     - ``VSS``
     - Run
   * - ``rbs_top``, at the pack's supply pins
     - 2%
     - 1.82% (11.5 mV)
     - 1.71% (10.8 mV)
     - 13
   * - ``rbs_slice``
     - 1%
     - 0.74% (4.68 mV)
     - 0.74% (4.66 mV)
     - 11
   * - ``rbs_pack``
     - 1%
     - 0.32% (2.01 mV)
     - 0.34% (2.14 mV)
     - 11

With the partition's own drop added, the worst rail is the pack's ``VDD`` at 2.15% (1.83% + 0.32%), and a slice's worst is 1.84% (1.10% + 0.74%), all within 3%.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` runs through chain ``k`` of ``u_slice3``, ``u_slice2``, ``u_pack``, ``u_slice1`` and ``u_slice0`` in that order, and then through the top's own flops. The pack's chain 15 holds its six ``step_clk`` flops, so a lockup latch on ``step_clk`` (``scan_lockup_u_pack_15``, transparent while the clock is low) follows it. To shift, you hold ``scan_en`` and ``scan_mode`` at 1 and drive the shift clock on both ``core_clk`` and ``step_clk``. ``scan_mode`` holds every clock gate open.

Every scan flop shifts the inverse of the flop before it, so a chain keeps or inverts the data according to its length and the inverters on it. The first bit reaches ``scan_out[k]`` after as many edges as the chain holds flops.

.. list-table:: Scan chains (``make scan-shift LEVEL=rbs_top``, run 26; the same lengths in run 28)
   :header-rows: 1

   * - Chains
     - Flops each
     - Data at ``scan_out``
   * - 0
     - 2,045
     - inverted
   * - 1, 2, 4, 7, 8, 11, 13, 14
     - 2,051
     - inverted
   * - 3, 6, 9, 12
     - 2,047
     - inverted
   * - 5, 10
     - 2,050
     - as shifted in
   * - 15
     - 1,430
     - as shifted in

Timing views and corners
------------------------

Each view is written from the routed layout with the functional constraints, without their input drivers, and with the clock trees propagated. Each corner is written in a session of its own. The views leave out path exceptions that name ``-through`` or ``-to`` points, such as the bounds on the reset paths, so they can be tighter than the block.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Wires
   * - SS
     - 0.63 V, 100 C
     - typical (0.7 V, 25 C), 10% derate
     - the kit's one set of RC rules
   * - TT
     - 0.70 V, 25 C
     - typical, 10% derate
     - the same
   * - FF
     - 0.77 V, 0 C
     - typical, 10% derate
     - the same

The kit has one set of RC rules, so the corners differ only by their cell libraries, and the three wire files of a level hold the same extraction. The sign-off also reads one set of wires at every corner (run 13).

The 36 SRAMs have timing views at the typical corner only. Every figure that rests on a path into or out of an SRAM is therefore an estimate with a 10% derate: the setup and hold of those paths in both partitions, the SRAM read time of 218 ps (240 ps derated), and flat paths such as those into the beat FIFO. The top's own ports meet no SRAM within a cycle, since every partition port is registered.

.. list-table:: Timing of revision A0 (worst slack)
   :header-rows: 1

   * - Figure
     - ``rbs_top``
     - Flat, every partition linked
     - Run
   * - setup, SS
     - +15.5 ps
     - +18.1 ps
     - 13
   * - hold, FF
     - +9.7 ps
     - +10.1 ps
     - 13
   * - worst data transition at SS
     - 96.6 ps (limit 110 ps)
     -
     - 13

Revision B1
-----------

Revision B1 raises the hold uncertainty from 5 ps to 10 ps and lowers the data transition limit from 110 ps to 85 ps. Every other figure is that of A0. B1 is made by ECO on the routed A0 layouts only. It adds buffers and resizes cells in place, moves no cell by more than 5 um, and keeps the pins and their order, the SRAMs, the power grid, the clock trees and the outline of A0. You can therefore place B1 in the place of A0 with the same LEF outline, pins and supply straps.

The B1 constraints are those of A0 with ``constraints/b1_hold.sdc`` read after them in each mode. The B1 files come from ``build/<level>_b1/``, and ``make handoff-b1`` fails until they are all there. ``make LEVEL=<level> pin-order-check`` also holds the B1 layout to the pin order files once it exists.

B1's ECO repairs slew to 75 ps and hold at FF with 10 ps of uncertainty: it adds 2 cells and resizes 6 in the slice and moves none (run 25), adds 6 and resizes 23 in the pack and moves none by more than 3.08 um (run 26), and adds 86 cells (0.38%) in the top, resizes none there, routes two hops across the partitions again with triple spacing on M7, and moves no cell by more than 0.49 um (run 28). At the top, the sign-off's timing and slew checks read setup +39.1 ps at SS and hold +3.9 ps at FF with 10 ps of uncertainty, and the worst data transition 79.9 ps (run 28).

Speed grade C0
--------------

Speed grade C0 is the same block closed at an 833 ps core period (1,200 MHz), for the DFI clock of an LPDDR5X-9600 trace memory. It is meant as a drop-in for B1: every level keeps A0's outline, the top keeps its pin order, its pin places and its M9 supply straps, and the function, what every port does, the throughput per cycle and the pass-through's latency of two cycles are those of B1. The step clock (4 ns) and the shift clock (10 ns) are unchanged, and the outside delays at the ports are A0's (lanes 420 ps, trace writes 330 ps, configuration and scan 375 ps, pass-through 470 ps, handshake 2.0 ns). C0 takes B1's hold uncertainty of 10 ps and its transition limit of 85 ps.

Against B1, C0 changes these, which the specification gives with their reasons:

* SLVT cells on late paths, swapped in by the layout's repairs (4.0% of the C0 slice's cells, 9.6% of the pack's, 16.4% of the top's own).
* One pair of clock gates for each 32 bits of every skid, each an ``ICGx5_ASAP7_75t_L``, and a skid whose spare entry loads whenever it is empty and the output stalls.
* One turn register for each SRAM bank of a slice's fill.
* At the top, wider M8 straps below the M9 straps (2 um at a 6 um pitch), and a pair of M6 straps over the pack either side of its centre line.
* At the top, repair buffers among the configuration port's registers are kept in the port's region, which the first C0 tops could not route without.
* At the top, the test control trees are built anew after the clock tree, and two of the nets that hop across the pack are routed with three times M7's spacing. Inside the pack, the scan flops may take a larger size. None of these changes a port.
* Inside the pack, the register bus inputs keep 40% of the period, where B1 keeps 30%; the top's side of those paths keeps 60%. This is inside the block and changes nothing at the top's ports.
* At the top, after routing, two leaves of the register tree hang on a nearer buffer of the tree, and the three delay cells of the pack's clock branch are SLVT, so that the pack is clocked about 12 ps earlier at SS than the trunk's balance alone gives. This changes no port.

``TIMEOUT`` counts core cycles, so when C0 replaces B1 you must scale its setting by 938 / 833 to keep the same time.

The C0 top's port budgets count from the mean arrival of ``core_clk`` at its port registers. On the nineteenth C0 top (run 23) the sign-off's clock check reads the mean latency of the top's port registers at 522.2 ps at SS, 399.4 ps at TT and 329.8 ps at FF, and the project's layout check, on the flow's wires and over all the top's registers, reads it at 546.1 ps at SS, 414.7 ps at TT and 340.6 ps at FF.

``make handoff-c0`` writes C0's files into ``build/handoff/C0/`` as for the revisions. The C0 slice and pack give SIGNOFF PASS (runs 18, 20 and 22), and so do the seventeenth and the nineteenth C0 tops (runs 22 and 23); the nineteenth also passes the top's own clock skew and flat timing checks. C0 is not signed off: its pack places at 53.1% against its 52% target (the README lists it), so its hand-off is for trial integration only.
