Run 19: the first C0 tops
=========================

The C0 top was built five times on C0 partition views (``make LEVEL=rbs_top GRADE=c0 final``), each time until routing, and judged after the clock tree with propagated clocks and placement wires (the classes of ``flow/scripts/path_classes.tcl``) and at global route. None reached detailed routing, so the top has had no sign-off run in C0. Its partitions were the C0 slice of attempt 7 (first top) and attempt 8 (second and third), and the C0 pack of attempt 6 (first) and attempt 7 (second and third), from run 18.

.. list-table::
   :header-rows: 1

   * - Top
     - Change
     - Setup after the tree (SS)
     - Global route
   * - 1
     - the released top's settings and C0's RTL with one ``ICGx1`` gate for each 32 bits of a skid, every clock group to the latest
     - -293.1 ps, ``u_stage1.main_valid`` to the first stage's spare gate enables
     - stopped during routing, after the tree's figures
   * - 2
     - the channel regions take the gates in front of clock gate enables; ``ICGx5`` gates; M7 pairs at 5.4 um and M8 straps 2 um wide; the slices balanced at 165 ps of insertion
     - -116.2 ps
     - failed: 687% of capacity near (8.0, 350.0) um
   * - 3
     - M7 pairs back at 10.8 um
     - -252.2 ps, the configuration port's reset to its output registers
     - failed: 833% near (8.0, 351.1) um, 1,719 nets across the west channel between y = 346.6 and 395.0 um, where the router counts 1,010 tracks
   * - 4
     - the configuration port's region 120 um wide instead of 60 um
     - -480.9 ps
     - failed: 586% near (8.0, 338.6) um, 1,102 nets across the west edge of slice 1 between y = 291.3 and 364.2 um, where the router counts 616 tracks
   * - 5
     - the third top with the test control trees repaired to 34 ps instead of 27 ps
     - -159.0 ps
     - failed: 272% near (8.0, 353.4) um, 1% of the die over capacity

In the first top the enable logic of the first pass-through stage was placed beside the second stage's ready in the south channel, so ``main_valid`` went 450 um south through four channel repeaters and the result came back through four more. The second top took that logic into the north region and removed the path. Both later tops failed global routing at the west edge beside the configuration port, between slices 0 and 1, where the lane wires of two slices and the configuration port's nets meet in the 8 um side channel. The third top, with the released M7 pitch, failed there too, so the denser M7 was not the cause. In that corner 2,336 cells stood, 1,296 of them slew buffers, against 1,261 and 382 in the A0 top, many on the configuration port's nets. A wider region for the configuration port (fourth top) moved the crowding to the west edge of slice 1 and lost setup, so it was taken back. The C0 tops carry 1,697 to 2,633 hold buffers after the tree against A0's 1,160.

.. list-table:: Worst slack of each class after the tree, third top
   :header-rows: 1

   * - Class
     - Worst slack
     - Worst path
   * - lane inputs
     - +31.6 ps
     - ``lane_data[231]`` to ``u_slice0/lane_data[231]``
   * - lane ready
     - +108.9 ps
     - ``u_slice0/lane_ready[7]`` to ``lane_ready[7]``
   * - trace outputs
     - -39.0 ps
     - ``trace_ready`` to ``u_pack/trace_ready``
   * - pass-through
     - -64.7 ps
     - ``u_stage2.spare_valid`` to the first stage's spare gate enables
   * - configuration
     - -252.2 ps
     - ``rst`` to ``u_cfg_port.out_data[12]``
   * - record bus
     - +71.5 ps
     - ``u_pack/rec3_ready`` to ``u_slice3/rec_ready``
   * - top channels
     - -72.3 ps
     - ``u_slice0/fill_crc_err[3]`` to ``u_pack/fill0_crc_err[3]``
   * - register bus
     - +126.4 ps
     - ``part_wdata[2][5]`` to ``u_slice2/reg_wdata[5]``
   * - other
     - -47.2 ps
     - ``scan_in[15]`` to ``u_slice3/scan_in[15]``

Counted by the nets that touch that corner of the third top, the lane and register-bus nets are those of A0 (256 of slice 0's lane data, 64 of its record data, 191 of the configuration port against 148), while the nets inside buffer chains rose from 815 to 1,995: the C0 repairs string more buffers along the long hops that pass the corner, such as slice 0's record data on its way to the pack.

Traced back through their buffers, 513 of the buffers in that corner of the third top belong to the ``scan_en`` tree, against 206 in A0, although the whole tree has fewer buffers (1,379 against 1,488). The fifth top repaired the test control trees to 34 ps, which took the corner from 833% to 272% of capacity, not enough to route. It is the top of the committed settings.

What is open at the top: the west channel's routing at the configuration port, the hold buffers on the lane inputs that crowd it, the second stage's ready into the first stage's gate enables across the die, and the configuration port's reset fanout. The static drop of the C0 grid was not measured, because no C0 top was routed.
