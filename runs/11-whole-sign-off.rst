Run 11: whole sign-off runs of every level
==========================================

Layouts of commit ``c400087`` (partitions) and ``5c390a7`` (top), each level built by ``make final LEVEL=...``, then ``signoff run signoff/LEVEL.toml --record`` on each, one at a time, and the own checks (``make layout-check``, ``make scan-shift`` at every level, ``make flat-timing``, ``make reset-x``). The partitions' layouts are those of the final state; the top was rebuilt after this run (run 12).

Verdicts::

  SIGNOFF PASS rbs_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS rbs_pack: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL rbs_top (not signed off): 24 passed; failed: equiv, rtl, ir, drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Pack
     - Top
   * - setup slack, SS
     - +25.3 ps
     - +7.2 ps
     - +24.1 ps
   * - hold slack, FF
     - +15.3 ps
     - +10.2 ps
     - +12.9 ps
   * - clock latency, skew, port skew, slew at TT
     - 164 ps, 13.3 ps, 5.9 ps, 36.4 ps
     - 218 ps, 25.6 ps, 16.1 ps, 31.8 ps
     - 458 ps, 29.9 ps, 17.7 ps, 42.3 ps
   * - placed cells, hold-buffer share
     - 25,311, 2.1%
     - 51,530, 2.3%
     - 22,387 of its own, 9.05%
   * - clock slew at every tree pin, worst at SS (own check)
     - 49.9 ps
     - 45.7 ps
     - 53.0 ps
   * - static drop
     - 0.74% (limit 1%)
     - 0.34% (limit 1%)
     - 5.07% (limit 2%), open
   * - power of the workload
     - 42.1 mW
     - 35.1 mW
     - 207.1 mW, partitions included
   * - coverage, mutants
     - 98.5% lines, 98.0% branches; 96.7% and 90.0% caught
     - 99.3%, 99.1%; 86.7% and 95.0%
     - 98.9%, 98.6%; 96.7% and 100%
   * - DRC, LVS
     - 0 judged markers, clean
     - 0, clean
     - 28,427 V6 spacing markers (fails); LVS clean

Flat timing (``make flat-timing``) links the top's netlist with every partition's and reads every level's extracted wires: setup +19.0 ps at SS, hold +12.3 ps at FF in both modes, and the four slices' mean clock latency within 1.7 ps at SS and 1.3 ps at FF. The worst hold path between partitions is +44.6 ps, from a slice's record skid into the pack.

``make scan-shift`` passes at every level (16 of 16 chains; at the top 1,430 to 2,050 flops each, through every partition). ``make reset-x`` passes (15 of 15).

``make layout-check`` passes every item at the slice and the top. At the pack it passes all but utilization:

::

  layout-check: FAIL utilization 53.76% (52%)
  layout-check: PASS hold_area 2.30% (under 10%)
  layout-check: PASS b1_cells 2 of 51530 cells, 0.00% (under 2% of the cells)

The top failed five checks:

- equiv and rtl: the partitions' scan inputs, which the layout threads into chains and which ``scan_en = 0`` leaves unread, differed from the synthesized netlist and the RTL (64 of 1,926 macro inputs). The configuration now holds them at 0 like the scan controls.
- ir: 5.07% on VDD and 5.02% on VSS at the slices' supply pins, against 2%, with the top's own cells at up to 2.6%. The M8 and M9 straps stood at a 21.6 um pitch.
- drc: 28,427 V6 spacing markers, all in the via stacks from the channel rails to M7, which had no cut pitch of their own::

    fail rule/V6.S.1-2-3: 28427 of 'Min. spacing between V6 : 45nm' at (68.71, 457.11) in rbs_top ...;
    stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)

- electrical: 3 pins over 110 ps at SS (worst 156.7 ps), where the repair after routing had sized a repeater of a long wire down to a hold buffer cell.

Run 12 rebuilds the top with a fix for each.
