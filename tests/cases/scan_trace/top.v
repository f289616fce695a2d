// Top with a misplaced partition and a lockup latch on the wrong clock
module scan_top (core_clk, step_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input step_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_in_buffered_0;
 wire scan_link_u_second_0;
 wire scan_link_u_first_0;
 wire scan_link_u_first_1;
 wire scan_lockup_u_first_1_out;
 wire scan_link_u_second_1;
 wire lockup_clock;

 // chain 0 enters u_second before u_first
 BUFx2_ASAP7_75t_R port_buffer_scan_in_0 (.A(scan_in[0]), .Y(scan_in_buffered_0));
 scan_part u_second (.core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in({scan_lockup_u_first_1_out,
    scan_in_buffered_0}),
    .scan_out({scan_link_u_second_1,
    scan_link_u_second_0}));
 scan_part u_first (.core_clk(core_clk),
    .scan_en(scan_en),
    .scan_in({scan_in[1],
    scan_link_u_second_0}),
    .scan_out({scan_link_u_first_1,
    scan_link_u_first_0}));
 SDFHx1_ASAP7_75t_R top_flop_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_link_u_first_0), .QN(scan_out[0]));

 // chain 1 has its lockup latch on core_clk
 BUFx2_ASAP7_75t_R lockup_clock_buffer (.A(core_clk), .Y(lockup_clock));
 DLLx1_ASAP7_75t_L scan_lockup_u_first_1 (.CLK(lockup_clock), .D(scan_link_u_first_1), .Q(scan_lockup_u_first_1_out));
 SDFHx1_ASAP7_75t_R top_flop_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_link_u_second_1), .QN(scan_out[1]));
endmodule
