Run 12: the top rebuilt for its drop, V6 spacing and slew
=========================================================

Commit ``a64049a``, ``make final LEVEL=rbs_top`` on the partitions of run 11, then ``signoff run signoff/rbs_top.toml --record`` and the own checks.

Three changes answer run 11's failures of the top, and the sign-off configuration of ``5251ee5`` answers the other two:

- M8 and M9, which carry no signals and may be no wider than 2 um, take their 1.6 um straps at a 5.4 um pitch instead of 21.6 um.
- The via stacks from the channel rails to M7 take the 0.078 um cut pitch of the other M6 to M7 connections.
- The hold buffer cells are freed only in the clock tree stage, so that the repair after routing sizes no repeater down to one of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - setup at SS, hold at FF (flow)
     - +17.9 ps, +12.8 ps
     - +18.8 ps, +10.7 ps
   * - setup at SS, hold at FF (flat, every partition linked)
     - +19.0 ps, +12.3 ps
     - +18.4 ps, +10.7 ps
   * - static drop, VDD and VSS
     - 5.07%, 5.02%
     - 2.84%, 3.07% (limit 2%)
   * - slew pins over 110 ps at SS
     - 3, worst 156.7 ps
     - 3, worst 123.4 ps
   * - V6 spacing markers
     - 28,427
     - 0; the DRC check passes
   * - hold buffers
     - 3,611, 9.05% of the cell area
     - 4,048, 10.05%
   * - spread of the slices' mean clock latency, SS (flat)
     - 1.7 ps
     - 15.3 ps (limit 30 ps)
   * - worst clock slew at a tree pin, SS (own check)
     - 53.0 ps
     - 58.3 ps (limit 60 ps)

The denser straps halved the drop, which now sits in the M7 straps (0.544 um at a 10.8 um pitch) and their vias down to the partitions' M6 straps. Without the hold cells, the repair after routing put 437 more plain buffers on the pass-through inputs, and the hold buffers came to 10.05% of the top's cell area, just over the limit. The remaining slew pins are a buffer that drives 124 um from the west channel into the channel below slice 0 and the last channel repeater of ``step_done``.

The whole run::

  SIGNOFF OPEN rbs_top (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its own figures: setup +20.6 ps at SS, hold +9.8 ps at FF, clock latency 465 ps, skew 37.0 ps, port skew 21.0 ps, clock slew 44.1 ps at TT, workload power 207.1 mW with the partitions, 98.9% of lines and 98.6% of branches covered, 96.7% and 100% of mutants caught, 109,977 cells over all levels. Its DRC ran on 198 of the die's 987 windows, with 229,017 markers in the 15 rules that stock blocks break too.

``make flat-timing`` passes (36 checks), ``make scan-shift LEVEL=rbs_top`` passes (16 of 16 chains) and its failing case fails on the crossed chains. ``make layout-check LEVEL=rbs_top`` passes every item but the hold-buffer share.
