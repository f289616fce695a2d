// Step handshake synchronizer
module rbs_step_sync (
  input  logic core_clk,
  input  logic step_clk,
  input  logic step_rst_n,
  input  logic step_stop,
  output logic stop,
  input  logic done,
  output logic step_done
);

  logic stop_step;
  logic done_step;
  logic step_rst_n_sync;
  logic step_rst;

  // Neither the step-side copy of step_stop nor the done synchronizer takes the step reset, so that
  // a step reset cannot complete a handshake that the emulator never saw.
  always_ff @(posedge step_clk) begin
    stop_step <= step_stop;
  end

  rbs_sync #(
    .WIDTH(1)
  ) u_stop_sync (
    .clk(core_clk),
    .d(stop_step),
    .q(stop)
  );

  rbs_sync #(
    .WIDTH(1)
  ) u_done_sync (
    .clk(step_clk),
    .d(done),
    .q(done_step)
  );

  // synchronize the step reset
  rbs_sync #(
    .WIDTH(1)
  ) u_step_rst_sync (
    .clk(step_clk),
    .d(step_rst_n),
    .q(step_rst_n_sync)
  );

  always_ff @(posedge step_clk) begin
    step_rst <= ~step_rst_n_sync;
  end

  assign step_done = done_step & ~step_rst;

endmodule
