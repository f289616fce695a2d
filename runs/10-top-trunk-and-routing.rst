Run 10: the top's clock trunk, scan chains and routing
======================================================

Commits ``3c4564b`` to ``5c390a7``, ``make final LEVEL=rbs_top`` on views of the routed partitions, then ``signoff run signoff/rbs_top.toml --only ...`` after each layout.

The top was first placed on views of the placed partitions (run 05). This run writes the views from the routed partitions, each corner in a session of its own from constraints without input drivers, and takes the top through scan, clock tree, routing and GDS.

Congestion. Run 05's global route overflowed in the north and south channels, where the pass-through stages packed the east half of each channel to 56% under pins at a 0.17 um pitch. The host pins now spread over the whole north edge on both sides of the clock entry, the south pins take the same places so that each bit runs straight down, and each stage takes its whole channel. The configuration port moves to the west end of the channel below slice 0, since in the west channel its region had pushed the lane port buffers of slice 0 away from their pins (a lane input then crossed ten buffers, -320 ps). The top routes with no router violation.

Clock. The first tree left the top's registers 200 ps behind the partitions' (top mean 672 ps, slice registers 451 ps at SS), since the tree builder balanced the ungated registers only to the clock gates' inputs, not to the registers behind them, and a lane input missed by 321 ps. The tree builder now builds only below two roots (the gates, the ungated registers) and below each gate, and a script delays each group to the latest and then each partition branch and the top's registers to the latest of them.

.. list-table::
   :header-rows: 1

   * - Step
     - Top registers at SS
     - Slice registers
     - Pack registers
     - Setup after the tree
   * - one register tree, no balance
     - 672 ps (gated), about 410 (ungated)
     - 451 ps
     -
     - -613 ps
   * - groups balanced, slices balanced
     - 542 ps
     - 491 ps, 2 buffers added
     - 527 ps, not balanced
     - -17.4 ps at the trace outputs after routing
   * - every branch balanced
     - 542 ps
     - 549 and 538 ps
     - 536 ps
     - +17.9 ps after routing

Other faults that the partial runs showed, each fixed in the flow:

- Scan chain 15 crosses from core_clk into the pack's step_clk chain and back through the lockup latch. Both paths are bounded like crossings in func, and the latch is listed.
- ``step_clk`` reached the pack over one 180 um wire (182 ps of slew); it now has a buffer in each channel.
- The floorplan's buffering of ``step_done`` left an inner net of the port's name, which read as a loop and two drivers; such nets are renamed.
- The hold repair of the pass-through inputs, which take no minimum input delay, made hold buffers 15.5% of the top's cell area. The top's repairs now use the hold buffer cells and a 10 ps margin, and the share is 9.05%.

Final figures of the routed top (flow report and ``make layout-check LEVEL=rbs_top``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF
     - +17.9 ps, +12.8 ps (flow); flat across every partition +19.0 ps and +12.3 ps
   * - cells, area
     - 22,387 cells of the top's own, 3,064 um2; 181 clock buffers; 3,611 hold buffers of 277 um2 (9.05%)
   * - clock slew at every tree pin
     - 53.0 ps at SS, 41.2 ps at TT, 37.2 ps at FF
   * - skew and mean insertion of the top's registers
     - 29.1 ps, 477 ps at SS; the four slices' mean latency within 1.7 ps (flat)
   * - scan
     - 16 chains of 1,430 to 2,050 flops through every partition, all shifted end to end
