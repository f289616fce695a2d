Run 03: pack placement and the trace pin budget
===============================================

Pack RTL of ``fe3999f`` with the constraints of ``d7c8bd1`` (before) and ``d02f480`` (after), ``make place LEVEL=rbs_pack``, placed timing at SS with ideal clocks.

The first placed pack missed by 135 ps on 320 endpoints, every one from the ``trace_ready`` input into the trace output register::

  rbs_pack func: setup WNS -135.2 ps, TNS -15321.4 ps, 320 failing endpoints; hold WNS 26.1 ps
    -135.2 ps from trace_ready to u_beat_fifo.trace_addr[23]$_DFFE_PP_/D

The pack's constraints gave every port 30% of the period, as for a path between two partitions. ``trace_ready`` drives the enables of about 560 flops, which takes four buffer levels, and 281 ps less the uncertainty does not hold them. The trace pins of the pack face the die's east edge, so the path outside the pack is the top port's 330 ps and the top's port buffer and channel wire. The pack's trace ports now take 380 ps (330 ps and 50 ps for the channel), which leaves 558 ps inside.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Failing endpoints
     - Hold (ideal clocks)
   * - before
     - -135.2 ps
     - -15,321 ps
     - 320
     - +26.1 ps
   * - after (run 04)
     - -19.7 ps
     - -171 ps
     - 25
     - +25.9 ps

The remaining 25 endpoints are inside the pack (``u_compactor.g_lane[1].u_lane.split_done`` to ``u_map_lookup.set_pending[3]``, -19.7 ps) and from the port reset copy to ``rec3_ready``, within the 47 ps that placement may miss by before the clock tree.
