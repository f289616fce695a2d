Run 09: the pack's test controls, port buffers and record budget
=================================================================

Commits ``c7ac7b7`` to the commit that records this run, ``make final LEVEL=rbs_pack``, then ``signoff run signoff/rbs_pack.toml --only slack,electrical,clocks`` after each layout, and a whole run on the last.

Run 08 left four failing checks in the pack. Three had plain causes and were fixed at once:

- The step_clk scan chain was budgeted on core_clk. Timed on step_clk (``b608203``), both ports pass.
- The record inputs reach the lane skids' clock gates, which are clocked about 110 ps before the registers, and missed by up to 67 ps. The pack now takes 40% of the period on the record ports (``rec*`` at 60% port delay), and the slice keeps its 30%.
- Timing repair had removed the port buffers of ``rec0_valid`` and ``trace_ready``. A script now puts a buffer at every input port that drives logic, and keeps each port's own net, so that later repairs may size the buffer but not remove it.
- The RTL assertions of the slices fired from a random two-state start. The bench turns assertions off until the first reset is released, and gate-level simulation passes (24 of 24).

The fourth, slew on the constant test controls, took six layouts. Sign-off extracts its own wires and reads the routed trees of ``scan_en`` (9,405 SE pins) and ``scan_mode`` (eight clock gate SE pins across the pack) well above what the flow's extraction gives, and no repair after the clock tree sees a constant net.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Pins over 110 ps at SS
     - Worst
   * - run 08
     - scan_en tree from the lifted repair, scan_mode unbuffered
     - 30
     - 250 ps, scan_mode at a clock gate
   * - 2
     - scan_mode tree of one buffer for each pair of gates, port buffers after the repairs
     - 92 (shift)
     - 340 ps, an SE pin; a clock inverter of the scan_en tree sized down later
   * - 4
     - every cell of the trees kept, clock inverters too
     - 18
     - 219 ps, a weak port buffer ahead of all 9,405 SE pins
   * - 5
     - lifted repair at a 60% margin on every net
     - not signed off
     - 10,000 more cells: the margin reached every data net
   * - 6
     - stronger port buffer for the controls
     - 130
     - 211 ps, an SE pin
   * - 7
     - trees released to the repair after routing
     - 113
     - 472 ps: a port buffer sized to a hold cell, since that repair skips constant nets
   * - 8
     - lifted repair held to the control trees, 60% margin, scan_en without a port buffer
     - 15
     - 140 ps, a buffer of the scan_en tree
   * - 9
     - 75% margin on the control trees
     - 0
     - electrical check passes

The lifted repair now holds every other net, so its margin reaches only the test control trees, and the trees keep every buffer and inverter. The slice's own layout moved little with it (60% margin), and its whole run passes again (run 11).

Layout 9 is the pack of run 11: +6.7 ps of setup at SS and +12.1 ps of hold at FF in the flow, 51,530 cells of 7,476 um2, of which 2,124 hold buffers (2.3%), and SIGNOFF PASS in a whole run::

  SIGNOFF PASS rbs_pack: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  figures: ... setup_slack_ns=0.007205 hold_slack_ns=0.010184 ...

What the own layout check finds open is the pack's utilization: the final layout holds 53.76% of the free core area against 52%, where the placed design held 50.8%. The clock tree stage and hold repair add about 2,300 cells.
