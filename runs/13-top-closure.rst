Run 13: the top closed on drop, slew and hold buffers
=====================================================

Commits ``aa56223`` and ``32affd7``, ``make final LEVEL=rbs_top`` on the partitions of run 11, each layout judged by ``signoff run signoff/rbs_top.toml --only slack,electrical,clocks,ir`` and ``make layout-check LEVEL=rbs_top``, then whole runs of the sign-off command on the layout of ``32affd7``.

Verdicts::

  32affd7: SIGNOFF FAIL rbs_top (not signed off): 28 passed; failed: record
  1ce87bc, --record: SIGNOFF PASS rbs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first whole run passed every check but ``record``, because the top's figures had been taken out of ``runs/signoff.csv`` to be written anew, which only ``--record`` does. The second ran on the same layout with the final bench (commit ``1ce87bc``) and wrote them. A whole run of the slice started by mistake in between, on a bench that bound a checker inside the pack, failed the design check (``bench/inside``), and that checker was taken out. The partitions' whole runs of run 11 stand, on the same GDS and RTL; with the final bench their design, bench, mutant, coverage and gate-level checks were run again (``--only``) and pass: the pack's mutants are now 30 of 30 and 20 of 20 caught, the slice's 29 of 30 and 18 of 20 as before.

Static drop
-----------

The voltage map of run 12 (``ir/VDD.voltage.csv`` and ``VDD.current.csv``) showed where the drop builds up. The analysis draws each partition's whole current from its own straps at the partition's centre line (x = 105.0 um), and each slice M6 strap carried 3.06 mA over the 3.76 um from the nearest top M7 strap (x = 101.24 um) to that line::

  M6 101.24,84.555 -> 105.0,84.555  3.061 mA   (22 slice straps alike)

Those 3.76 um took 15 of the 18 mV. The M7 to M8 arrays, M8 and M9 carried under 1 mA each and lost under 2 mV together. The M7 pair now straddles the partitions' centre line, VSS at 104.616 um and VDD at 105.416 um, at the same 10.8 um pitch, so no M7 track is given up. ``flow/rbs_top/pdn.tcl`` finds the offset from the first strip's outline.

.. list-table:: Static drop at the partitions' supply pins, sign-off
   :header-rows: 1

   * - Rail
     - Run 12
     - Run 13
     - Worst partition with its own drop (run 11)
   * - VDD
     - 2.84% (slice 1)
     - 1.82% (pack)
     - pack 1.83% + 0.32% = 2.15%, slice 1 1.10% + 0.74% = 1.84%
   * - VSS
     - 3.07% (slice 1)
     - 1.71% (pack)
     - pack 1.71% + 0.34% = 2.05%, slice 3 1.06% + 0.74% = 1.80%

The pack now has the top's worst drop, because its M5 pin straps meet the top's M6 straps 1.9 um from the nearest M7 strap of each net. Every rail stays under the top's 2% and under 3% with the partition's own share.

Hold buffers
------------

Run 12 held 4,048 hold buffers. Traced back to their sources, 1,246 sat on ``host_in_data``, 416 on the pack's trace outputs, 187 on the lane inputs and about 1,900 on register paths inside the top. On the routed layout of run 12 those paths had 30 to 150 ps of hold slack at FF and SS, far over the 10 ps margin. The log showed where they came from: the hold repair after global routing found 55 endpoints under zero (worst -7.2 ps) and went on to 1,939 buffers while its worst endpoint stood at +13.1 ps, so it padded every endpoint under the margin on the wires that global routing estimates. The top now skips hold at global route (``flow/rbs_top/pre_global_route.tcl``). Hold is repaired after the clock tree and after detailed routing, where the routed repair added 554 buffers for 14 endpoints.

The balance script had also delayed the two clock gates of the first pass-through stage, which take the 514 inputs, from 521 and 523 ps to 547 and 557 ps at SS, after the mean arrival that the input budget counts from. Those gates now keep their own arrival (``TRUNK_EARLY_GROUPS``), and the other groups and the partition branches are balanced to the mean of all. The worst ``host_in_data`` path at FF now takes one hold buffer instead of two and a port buffer::

  input external delay 273.1 (reference u_host_pipe.u_stage2.spare_data[342], early)
  input512/Y BUFx2 291.2, hold11678/Y HB4xp67 334.1
  u_host_pipe.u_stage1.spare_data[54]/CLK 314.1 (late), uncertainty 5.0, hold 2.8: slack +12.2 ps

With 10 ps of hold uncertainty (B1) this path keeps +7.2 ps. At SS the stage-1 to stage-2 paths across the die keep +119 ps of setup, the ``host_in`` inputs +74 ps (run 12: +42 ps) and the ``host_out`` outputs +182 ps.

Slew
----

The three pins over 110 ps in run 12 were two holes in the plans:

- The repeaters were sized at their cell loads only, so the last repeater of ``step_done``, which drives the port 92 um away, stayed a BUFx2 (116.2 ps). Ports now count among the loads, and repeaters are sized to 60% of the limit (was 75%), to leave room for revision B1's 85 ps.
- A ``scan_en`` buffer drove 124 um from the west channel into channel A (123.4 ps). The test control trees are repaired on placement wires, and a buffer that repair puts over a partition is legalized into the nearest channel. A further repair of those trees with a 60 um wire limit now runs three times, each followed by legalization.

The first rebuild then broke the own clock slew limit of 60 ps at three tree pins, 73.5 ps at SS: the tree builder, which prices clock wires on M5, left a buffer driving two 70 um legs into two channels. A net between tree buffers with more than one load and over 120 um of wire now gets a buffer beside its driver for each leg (eight nets). The second rebuild broke it at the south branch, 65.7 ps, where the balance script had put its delay buffer beside the split, 97 um from its load. Delay buffers now stand beside their loads. The third rebuild passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - setup at SS, hold at FF (sign-off, ``--only``)
     - +20.6 ps, +9.8 ps
     - +15.5 ps, +9.7 ps
   * - setup at SS, hold at FF (flat, every partition linked)
     - +18.4 ps, +10.7 ps
     - +18.1 ps, +10.1 ps
   * - data pins over 110 ps at SS
     - 3, worst 123.4 ps
     - 0, worst 96.6 ps at ``load_slew13445/A`` (a ``scan_en`` buffer)
   * - hold buffers, share of the top's cell area (own check)
     - 4,048, 10.05%
     - 2,120, 4.82%
   * - top standard cells, cell area
     - 22,741, 3,174 um2
     - 21,432, 3,371 um2
   * - worst clock slew at a tree pin, SS (own check)
     - 58.3 ps
     - 54.5 ps at ``clock_branch_delay_16/A``
   * - clock skew, SS (own check)
     - 37.0 ps
     - 22.1 ps
   * - spread of the slices' mean latency, SS (flat)
     - 15.3 ps
     - 1.9 ps (limit 30 ps)
   * - cells that B1 would touch (own check)
     - 1
     - 0

Its own figures: clock latency 479.8 ps, skew 23.1 ps, port skew 11.6 ps and clock slew 50.0 ps at SS, 207.4 mW of workload power with the partitions, 98.9% of lines and 98.6% of branches covered, 96.7% and 100% of mutants caught, and DRC on 258 rules with no judged marker.

``make flat-timing`` passes its 60 checks and ``make scan-shift LEVEL=rbs_top`` its 16 chains, now with the six reset paths into the partitions bounded: the worst, ``core_rst_n`` into ``u_slice3``, keeps +634.1 ps at SS. ``make layout-check LEVEL=rbs_top`` fails none of its 15 items.

The own check counts no B1 cell, but it times the test controls under their case analysis, as the flow does. The sign-off command does not, and it reads ``scan_en`` buffers and a channel repeater input at 90 to 97 ps at SS and TT. Those pins are over B1's 85 ps, and the B1 ECO repairs them with the case analysis lifted.

Fresh clone
-----------

A fresh clone of ``32affd7``, with the routed repair's unused hold cell switch taken out of ``tools/post_route.tcl``, was built from an empty folder with an empty home: ``make final views`` for each partition and ``make final`` for the top, in about 30 minutes on 8 threads. Every level's final DEF and netlist and the partitions' views are equal byte for byte to the signed-off ones. The GDS files differ only in their time stamps.

Not done
--------

The pack's M5 straps were not given a closer M7 strap of their own. ``make signoff`` was not run as one command.
