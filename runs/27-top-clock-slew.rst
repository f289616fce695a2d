Run 27: the top's clock pins on the sign-off's extraction, and the release run of release 1.1
==============================================================================================

The A0 and B1 tops of ``62f4a80``, rebuilt here from a clean build folder (the same figures as in run 26: cell area 3,363.5 um2, 20,798 cells), have two clock pins over the specification's 60 ps clock transition limit at SS on the sign-off command's own extraction. The sign-off command does not show them: its ``electrical`` check holds every pin to the 110 ps data limit, and its ``clocks`` check reads clock slew at TT only. ``layout-check``, which holds every clock tree pin to 60 ps at every corner, measured the flow's own extraction and passed (54.9 ps at worst at SS). On the SPEF files of the sign-off's ``electrical`` run of that top (``LAYOUT_SPEF``) it fails:

.. code-block:: text

   layout-check: FAIL clock_slew SS func 61.6 ps at clkbuf_2_0__f_top_gate_clock/A, 2 of 3130 pins over (60 ps)
   layout-check: FAIL clock_slew SS shift 61.6 ps at clkbuf_2_0__f_top_gate_clock/A, 2 of 3130 pins over (60 ps)
   layout-check: PASS clock_slew TT func 57.7 ps at clkbuf_2_0__f_top_gate_clock/A, 0 of 3130 pins over (60 ps)
   layout-check: PASS clock_slew FF func 56.5 ps at clkbuf_2_0__f_top_gate_clock/A, 0 of 3130 pins over (60 ps)
   layout-check: 2 of 15 items failed

The slice and the pack pass the same check on the SPEF files of their own ``electrical`` runs (45.5 ps and 54.0 ps at SS).

Cause
-----

The two pins end long clock nets. ``clkbuf_1_0_0_top_gate_clock``, a ``BUFx12f`` in the east channel, drives one load, ``clkbuf_2_0__f_top_gate_clock``, 116 um south. ``clock_split``, a ``BUFx16f``, drives ``clock_split_out`` to the delay buffers of the north and south branches, 96 um north and 96 um south, and the top's register and gate roots beside it. The routed clock step (``tools/post_route_clock.tcl``) routes again the clock nets with a load over 55 ps at SS and sizes up their drivers, but it judged the pins on the router's own extraction, which read these nets far lower than the sign-off's. The sign-off's extraction sets the via resistances; OpenROAD's extraction of the final DEF gives its figures exactly once the via cuts get the resistances of the platform's RC settings, which the DEF does not carry:

.. list-table:: Clock pin slew at SS on the layout of ``62f4a80``
   :header-rows: 1

   * - Pin
     - Router's extraction
     - OpenROAD, DEF alone
     - OpenROAD, with the platform's via resistances
     - Sign-off
   * - ``clkbuf_2_0__f_top_gate_clock/A``
     - 48.20 ps
     - 57.98 ps
     - 61.54 ps
     - 61.56 ps
   * - ``clock_branch_delay_15/A``
     - 54.91 ps
     - 54.00 ps
     - 60.65 ps
     - 60.71 ps
   * - ``scan_lockup_u_pack_15/CLK``
     - 47.97 ps
     - 52.25 ps
     - 56.83 ps
     - 56.86 ps
   * - ``clock_branch_delay_12/A``
     - 51.95 ps
     - 50.84 ps
     - 56.03 ps
     - 56.09 ps

Over the 1,520 clock pins that the router read over 40 ps, the sign-off read between 0.95 and 1.28 times as much (median 0.98): its leaves read a little lower, its long nets up to 1.28 times higher. No single bound on the router's reading serves both.

Mend
----

- The routed clock step finds the clock nets over its bound from ``flow/scripts/clock_slew_report.tcl``, which OpenROAD runs in a session of its own on the written DEF, with the platform's via resistances, at SS. A driver still over the bound takes the next clock buffer size, one size a round, up to ``BUFx24``.
- ``make signoff`` gives ``layout-check``, ``layout-check-b1`` and C0's ``layout-check`` the SPEF files of the level's own sign-off run, and the check prints which wires it measured.

On the A0 top the step found five pins over 55 ps before routing the three nets again (``clock_branch_delay_15/A`` at 80.3 ps, as detailed routing had left it), four after it, and then:

.. code-block:: text

   clock: clkbuf_1_0_0_top_gate_clock on clknet_1_0_0_top_gate_clock from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   clock: clock_port_step_clk_2 on clock_port_step_clk_2_out from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   clock: clock_split on clock_split_out from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
   clock: round 1, 3 clock drivers sized up, 8 nets routed again
   clock: clkbuf_1_0_0_top_gate_clock on clknet_1_0_0_top_gate_clock from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   clock: clock_split on clock_split_out from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   clock: round 2, 2 clock drivers sized up, 6 nets routed again
   clock: clkbuf_2_0__f_top_gate_clock/A on clknet_1_0_0_top_gate_clock at 57.98 ps, over 55 ps
   clock: 1 clock nets still over 55 ps at SS

A first try, which sized each driver once, left ``clkbuf_2_0__f_top_gate_clock/A`` at 59.6 ps behind the ``BUFx16f``. The 116 um net keeps 58.0 ps behind the ``BUFx24``, 2.0 ps under the limit: its wire, not its driver, sets most of it. The layout was built twice from the same files, with the step's comments changed between, and gave the same DEF byte for byte.

On the sign-off's extraction of the new A0 top (its partial run with ``--record``) ``layout-check`` passes:

.. code-block:: text

   layout-check: PASS clock_slew SS func 58.0 ps at clkbuf_2_0__f_top_gate_clock/A, 0 of 3130 pins over (60 ps)
   layout-check: PASS clock_slew TT func 55.6 ps at clkbuf_2_0__f_top_gate_clock/A, 0 of 3130 pins over (60 ps)
   layout-check: PASS clock_slew FF func 55.2 ps at clkbuf_2_0__f_top_gate_clock/A, 0 of 3130 pins over (60 ps)
   layout-check: PASS clock_skew core_clk SS 39.0 ps over 2687 registers (47 ps)
   layout-check: PASS insertion core_clk SS mean 518.8 ps, 495.9 to 534.9 ps (250 to 600 ps)
   layout-check: 0 of 15 items failed

and ``layout-check-b1`` on B1's passes with the same clock figures (58.0 ps at SS, skew 39.0 ps). The register skew at SS rose from 33.4 to 39.0 ps on the sign-off's wires, since the gate tree and the split are now faster.

The partial runs with ``--record`` (size, placement, routing, slack, sdc, constrained, exceptions, bench, parasitics, corners, electrical, clocks) wrote the tops' figures to ``signoff.csv``; the tops' power stays that of run 24 there:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS
     - Hold at FF
     - Worst data transition at SS
     - Cell area
     - Wire
   * - A0
     - +46.5 ps (``u_slice0/fill_crc_err[0]`` to ``u_pack/fill0_crc_err[0]``)
     - +7.8 ps
     - 95.1 ps (``part_wdata[4][10]``)
     - 3,364.0 um2
     - 451,706 um
   * - B1, by ECO (50 cells added, 1 resized, 0.25%, no move over 0.32 um)
     - +43.0 ps
     - +4.8 ps
     - 82.3 ps (``load_slew22121/A``)
     - 3,369.5 um2
     - 452,150 um

Release run
-----------

One ``make signoff`` from a clean clone of ``40ec739``, in a fresh build folder with an empty home, rebuilt every level and ran the release runs (``--release``) in turn. It took 235 minutes, with CI beside it for 26 of them, and ended with ``signoff: some runs or checks failed``:

.. code-block:: text

   SIGNOFF PASS rbs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rbs_pack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rbs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rbs_slice_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rbs_pack_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rbs_top_b1: 31 passed; not applicable: antenna, rebuilt, faults

The A0 top's release run read setup +46.5 ps at SS, hold +7.8 ps at FF, 95.1 ps of data transition and 208.26 mW; its mutants caught 30 of 30 and 20 of 20. The slices' mutants caught 28 of 30 and 18 of 20, as in run 26. B1's top read setup +43.0 ps, hold +4.8 ps, 82.3 ps and 208.26 mW, mutants 30 of 30 and 20 of 20. Every own check passed (``layout-check`` and ``layout-check-b1`` on the sign-off's SPEF files, ``eco-check``, ``scan-shift``, ``pin-order-check``, ``reset-x``) but flat timing:

.. code-block:: text

   SS func setup: WNS -2.2 ps, TNS -2.2 ps, 1 failing endpoints: FAIL
   SS func worst setup path: -2.2 ps from u_pack/u_beat_fifo.trace_addr[20]$_DFFE_PP_/QN to trace_addr[20]
   (B1) SS func setup: WNS -0.1 ps, TNS -0.1 ps, 1 failing endpoints: FAIL
   (B1) SS func worst setup path: -0.1 ps from u_pack/u_beat_fifo.trace_addr[22]$_DFFE_PP_/QN to trace_addr[22]

Flat timing reads an output against its reference register's early clock arrival with reconvergence pessimism removed, where the sign-off's ``slack`` check read those ports at +56.0 ps and more. The top of run 26 read +2.1 ps at worst there; the cause of the loss was not traced in this run.

CI (``.ci/run``) passed on a clean clone of ``40ec739`` in 25 minutes 43 seconds, beside the release run.

Not done
--------

Flat timing's miss on ``trace_addr[20]`` and ``trace_addr[22]`` was not mended, so release 1.1 is not declared. C0's layouts were neither rebuilt nor measured on the sign-off's extraction in this run; its clock transition figures in the README are the flow's own extraction's.
