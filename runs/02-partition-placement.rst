Run 02: first placement of the slice
====================================

Commit ``7a9afb9``, ``make place LEVEL=rbs_slice`` and ``make timing``, outline 194 x 72 um.

The slice placed at 47.3% of its free core and met 938 ps with 23 ps to spare. Its worst paths were the reset gating of ``lane_ready`` and ``rec_ready`` into the record skid::

  rbs_slice func: setup WNS 23.4 ps, TNS 0.0 ps, 0 failing endpoints; hold WNS 21.2 ps
    23.4 ps from rst$_DFF_P_/QN to lane_ready[3]
    24.1 ps from rec_ready to u_rec_skid.spare_data[71]$_DFFE_PP_/D

Both were marginal and later failed once the RTL changed (runs 04 and 05): one reset flop gated every port across the slice, and ``rec_ready`` drove the enables of 150 data flops. Global route found 53 gcell edges over their adjusted capacity, all with free tracks, in the SRAM pin channels. The shift mode was not checked for hold, since no level has a clock tree.
