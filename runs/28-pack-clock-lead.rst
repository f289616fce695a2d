Run 28: the pack's clock branch leads, and flat timing of the trace outputs
=============================================================================

Flat timing (``make flat-timing``, ``make flat-timing-b1``) of the A0 and B1 tops of run 27 (``40ec739``) missed setup at SS on the pack's ``trace_addr`` outputs, by 2.2 ps (A0, ``trace_addr[20]``) and 0.1 ps (B1, ``trace_addr[22]``), where run 26's tops had passed. The partitions are the same layouts in both runs; the tops of run 27 differ from run 26's in the sizes of ``clock_split``, ``clkbuf_1_0_0_top_gate_clock`` and ``clock_port_step_clk_2``, which the routed clock step sized up to keep the clock pins within 60 ps.

Cause
-----

The top's constraints count every port budget from the register nearest the mean clock arrival of the design (``at_mean_arrival``). Flat timing reads the top's constraints on the whole netlist, so that register may stand in any part. It times an output against that register's early arrival with reconvergence pessimism removed, which credits only the part of the tree that the two registers share. On run 27's A0 top the failing path ran from the pack's ``u_beat_fifo.trace_addr[20]`` register, clocked at 511.6 ps (late), to the port, and its required time counted from ``u_slice2/u_corner_turn.even_cells[600]``, clocked at 436.2 ps (early), with 22.7 ps of pessimism removed: the two share the trunk only down to ``clock_split``.

The same layout was timed flat again (the release run's netlists and wires, run 27's libraries and constraints) with the three drivers put back one at a time:

.. list-table:: Flat setup at SS of run 27's A0 top, with drivers put back
   :header-rows: 1

   * - ``clock_split``
     - ``clkbuf_1_0_0_top_gate_clock``
     - Mean arrival
     - Reference register
     - Worst trace output
   * - ``BUFx24`` (as routed)
     - ``BUFx24`` (as routed)
     - 473.1 ps
     - ``u_slice2/u_corner_turn.even_cells[600]``
     - -2.2 ps
   * - ``BUFx12f``
     - ``BUFx24``
     - 472.0 ps
     - ``u_slice2/u_corner_turn.even_cells[629]``
     - -2.4 ps
   * - ``BUFx24``
     - ``BUFx12f``
     - 472.9 ps
     - ``u_pack/u_map_lookup.set_base[1][0]``
     - +33.4 ps
   * - ``BUFx12f``
     - ``BUFx12f``
     - 471.9 ps
     - ``u_pack/u_beat_fifo.tag_queue[57][17]``
     - +22.6 ps

The gate tree's driver moved the mean by 0.2 ps, and with it the register nearest the mean from the pack to slice 2. Against a register in the pack, the trace outputs keep 23 to 33 ps; against one on another branch, they lose the on-chip variation of both branches below the split, about 25 ps. The pack budgets its trace outputs from a register of its own (380 ps, of which 50 ps are for the top's port buffer and channel wire), so its own sign-off does not see that variation. With run 26's sizes of both drivers (the last row) the reference register stands in the pack on this layout; run 26's own flat timing was not read again for its reference register.

Mend
----

The pack's clock branch leads the others (``flow/rbs_top/config.mk``, ``TRUNK_BALANCE``; ``flow/rbs_top/clock_balance.tcl``): it is delayed only while it is more than 10 ps before the latest group less 25 ps. At the tree step of this run the pack's branch measured 526.1 ps at SS against 543.6 ps for the top's registers, so it takes no delay buffer where run 27's took one. Timed flat on run 27's layout with that buffer's delay set to zero, the worst trace output read +20.7 ps at SS against a register in slice 0; the paths from the top's ports and registers into the pack kept at least 90.0 ps of setup at SS, and every path into the pack at least 44.0 ps of hold at FF. That estimate did not read the setup of the paths from the slices into the pack apart from the synchronizer paths, which it left unbounded; run 27's sign-off had read the worst of them at +46.5 ps.

The A0 top was laid out again from the clock tree step (``1fbc04b``), and B1 made from it by ECO on the parasitics of the A0 top's sign-off run.

Results
-------

Flat timing, A0 (``make flat-timing``):

.. code-block:: text

   SS func setup: WNS 2.1 ps, TNS 0.0 ps, 0 failing endpoints: pass
   SS func worst setup path: 2.1 ps from u_pack/u_compactor.g_lane[3].u_lane.beat_valid$_DFFE_PP_/QN to u_pack/u_beat_fifo.u_fifo_high.u_macro/wd_in[96]
   SS func worst setup path: 4.3 ps from u_pack/u_beat_fifo.trace_addr[20]$_DFFE_PP_/QN to trace_addr[20]
   SS func latency of rbs_top on core_clk from the clock port: min 460.1 ps, mean 476.7 ps, max 496.9 ps, 2687 registers
   SS func latency of u_pack on core_clk from the clock port: min 449.3 ps, mean 458.7 ps, max 477.0 ps, 9402 registers
   SS func spread of the slices' mean latency on core_clk from the clock port: 1.4 ps (470.9 to 472.3 ps), limit 30.0 ps: pass
   FF func hold: WNS 10.1 ps, TNS 0.0 ps, 0 failing endpoints: pass
   flat timing: 60 checks passed, 0 failed

Flat timing, B1 (``make flat-timing-b1``): setup +6.4 ps at SS (``trace_addr[15]``), +168.3 ps at TT, hold +5.1 ps at FF, all 90 checks passed.

The worst trace output gained 6.5 ps, not the 20.7 ps of the estimate: its launch came 19.5 ps earlier, but the top's port buffer of ``trace_addr[20]``, ``output2214``, is a ``BUFx2`` (40.3 ps) where run 27's was a ``BUFx6f`` (29.0 ps). The top's repair sizes port buffers on its own timing, in which the pack is a timing view and the reference is one of the top's registers; B1's ECO keeps 5 ps on the router's reading of the outputs.

Sign-off partial runs with ``--record`` (size, placement, routing, slack, sdc, constrained, exceptions, bench, parasitics, corners, electrical, clocks, power, ir):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup (SS)
     - Hold (FF)
     - Data transition
     - Cell area
     - Power
   * - A0
     - +36.0 ps, ``cfg_in_valid`` to ``u_cfg_port.addr[12]``
     - +8.9 ps
     - 93.1 ps at ``load_slew18943/A``
     - 3,479.2 um2
     - 208.28 mW
   * - B1
     - +39.1 ps
     - +3.9 ps
     - 79.9 ps at ``channel_repeater_714/A``
     - 3,490.9 um2
     - 208.29 mW

In the A0 top's sign-off the worst setup into the pack is +70.2 ps (``trace_ready``), and the worst from a slice into the pack +151.2 ps (``fill0_crc_err[1]`` from slice 0). In flat timing every path between parts keeps at least 136.1 ps of setup at SS. The B1 top's static drop is 1.81% (VDD) and 1.70% (VSS), at the pack. The tops' power counts each partition with its own release run of run 27, whose layouts these are: the partitions' DEF and netlists are byte for byte those of that run, and their GDS files differ from it only in their time stamps, so that run's GDS files were put in the build folder for the power runs.

``layout-check`` and ``layout-check-b1`` on the SPEF files of those runs pass: the worst clock pin is 59.2 ps at SS (``clkbuf_2_0__f_top_gate_clock/A``), 56.8 ps at TT and 56.4 ps at FF; the skew of the top's registers is 43.9 ps at SS (limit 47 ps); hold buffers are 6.52% of the cell area (B1 6.50%). ``eco-check`` passes (86 cells added, none resized, 0.38%, largest move 0.49 um), and so do ``scan-shift`` (16 chains) and ``pin-order-check`` (2,782 pins unchanged).

The routed clock step sized up four drivers in its first round (``clkbuf_1_0_0_top_gate_clock``, ``clkbuf_4_2_0_top_register_clock``, ``clock_leg_3`` and ``clock_split``, to ``BUFx16f``) and three in its second (all but ``clock_leg_3`` to ``BUFx24``), and left ``clknet_1_0_0_top_gate_clock`` at 59.2 ps in its own reading, over its 55 ps bound, with its driver already a ``BUFx24``.

The routed repair of this top inserted 1,343 hold buffers for 8 endpoints under its margin (run 27's inserted 13 for 12). Traced through the netlist, 405 hold buffers now lead to data pins of the second pass-through stage's ``out_data`` registers, where run 27's top had none, and 57 to ``bus_rdata`` registers, where it had 8. The top has 22,571 cells and 3,127 hold buffers (227.0 um2) where run 27's had 20,798 and 1,803 (147.2 um2). Why the repair padded paths that were not under its margin was not traced.

Release run
-----------

One ``make signoff`` from a clean clone of ``c7794ba``, in a fresh build folder with an empty home, rebuilt every level and ran the release runs (``--release``) in turn. It took 226 minutes, with CI beside it for 24 of them, and ended:

.. code-block:: text

   SIGNOFF PASS rbs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rbs_pack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rbs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rbs_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rbs_pack_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rbs_top_b1: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing: 60 checks passed, 0 failed
   flat timing: 90 checks passed, 0 failed
   signoff: every level of A0 and B1 and every own check passed

The tops' release runs gave the recorded figures again: A0 setup +36.0 ps, hold +8.9 ps, 93.1 ps of data transition, 208.28 mW, static drop 1.81% (VDD) and 1.70% (VSS) at the pack (2.08% and 2.01% with the pack's own 0.27% and 0.31%), mutants 30 of 30 and 20 of 20; B1 setup +39.1 ps, hold +3.9 ps, 208.29 mW, mutants 30 of 30 and 20 of 20. The slices' mutants caught 28 of 30 and 18 of 20, as in runs 26 and 27. Every own check passed: ``layout-check`` and ``layout-check-b1`` on the sign-off's SPEF files (worst clock pin at SS: slice 45.5 ps, pack 54.0 ps, top 59.2 ps), ``eco-check``, ``scan-shift`` (16 chains at each A0 level), ``pin-order-check``, ``reset-x``, and flat timing with the figures above. Release 1.1 is declared on this run.

CI (``.ci/run``) passed on a clean clone of ``c7794ba`` in 24 minutes 21 seconds, beside the release run.
