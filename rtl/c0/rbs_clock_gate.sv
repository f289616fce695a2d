// Clock gate
module rbs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The x5 gate drives the 32 registers of a skid's group with no buffer below it, so
  // that it is clocked little ahead of them. It has the x1 gate's clock pin load.
  ICGx5_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
