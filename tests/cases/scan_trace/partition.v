// Two scan chains of two flops
module scan_part (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire link_0;
 wire link_1;
 wire link_1_inverted;

 SDFHx1_ASAP7_75t_R chain0_first (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(link_0));
 SDFHx1_ASAP7_75t_R chain0_last (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(link_0), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(link_1));
 INVx1_ASAP7_75t_R chain1_inverter (.A(link_1), .Y(link_1_inverted));
 SDFHx1_ASAP7_75t_R chain1_last (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(link_1_inverted), .QN(scan_out[1]));
endmodule
