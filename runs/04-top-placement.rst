Run 04: placement of the top on views of the placed partitions
==============================================================

Commits ``079701f`` (first), ``a55b027`` (planned repeaters) and ``4af6845`` (free band beside the pins), ``make place LEVEL=rbs_top``.

The first placed top missed by 1,139 ps. The pass-through's two stages stand in the north and south channels, about 440 um apart, and repair could not put buffers over the partitions, so it strung them through the 8 um side channels::

  rbs_top func: setup WNS -1139.2 ps, TNS -595957 ps, 2105 failing endpoints
    u_host_pipe.u_stage1.out_data[73] to u_host_pipe.u_stage2.out_data[73]

The requirements allow no third stage. A floorplan script now gives every timed net whose driver and farthest load lie two or more channels apart one buffer in each channel that it crosses, on its straight line (2,417 buffers on 686 nets). The crossing then met with 11 ps, and the reset paths in shift with 431 ps, but ``host_out_ready`` into stage 2 missed by 952 ps. There one ready drove the enables of 1,028 data flops through a string of small buffers. The skid's data registers were put behind clock gates (commit ``bb7b6ae``), and the configuration port's response behind a skid, which brought the top to -436 ps and then -288 ps.

The last misses were on output ports (``cfg_out_data``, ``host_out_data``), whose port buffers and output inverters sat 75 um from their flops, in the row just south of slice 0. The placer keeps other cells out of a region, and the regions of the pass-through stages and the configuration port filled the north and south channels, so the cells that belong beside the pins were pushed past the partitions. Ten rows beside the pins are now left outside the regions.

.. list-table::
   :header-rows: 1

   * - Commit
     - WNS func
     - TNS func
     - Failing endpoints
     - WNS shift
     - Repair buffers
   * - ``079701f``
     - -1,139.2 ps
     - -595,957 ps
     - 2,105
     - -272.0 ps
     - 21,840
   * - ``a55b027``
     - -951.7 ps
     - -259,674 ps
     - 1,485
     - +431 ps
     - 10,374 and 2,417 repeaters
   * - ``4af6845``
     - +5.6 ps
     - 0
     - 0
     - +545.6 ps
     - not counted

Global route of the placed top still finds the north and south channels over capacity, where the 512-bit pass-through bus runs along the channel between its pins and its stages. That is for the next pass, with the clock tree and routing.
