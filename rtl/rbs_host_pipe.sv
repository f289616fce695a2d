// Host link pass-through
module rbs_host_pipe (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           south_rst,
  input  logic                           scan_mode,
  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [rbs_pkg::BEAT_WIDTH-1:0] in_data,
  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [rbs_pkg::BEAT_WIDTH-1:0] out_data
);

  logic                           middle_valid;
  logic                           middle_ready;
  logic [rbs_pkg::BEAT_WIDTH-1:0] middle_data;

  // buffer in the north channel
  rbs_skid #(
    .WIDTH(rbs_pkg::BEAT_WIDTH)
  ) u_stage1 (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_mode),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(middle_valid),
    .out_ready(middle_ready),
    .out_data(middle_data)
  );

  // Stage 2 takes its reset from an equal copy of rst that is placed in the south channel, because
  // host_out_valid is gated with it and has no time for a wire across the die.
  rbs_skid #(
    .WIDTH(rbs_pkg::BEAT_WIDTH)
  ) u_stage2 (
    .clk(clk),
    .rst(south_rst),
    .test_enable(scan_mode),
    .in_valid(middle_valid),
    .in_ready(middle_ready),
    .in_data(middle_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

endmodule
