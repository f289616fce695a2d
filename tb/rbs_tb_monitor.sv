// Lislethread-RBS testbench reset monitor
`timescale 1ns/1ps

module rbs_tb_monitor
  import rbs_tb_pkg::*;
  import rbs_tb_env_pkg::*;
(
  rbs_tb_if bus
);

  bit      core_fall_seen;
  bit      core_rise_seen;
  bit      step_fall_seen;
  bit      step_rise_seen;
  bit      step_in_reset;
  int      step_after_fall;
  int      step_after_rise;
  realtime core_assert_time;
  realtime core_release_time;
  bit      core_done_check;
  bit      started;

  // Both resets are low from time 0
  initial begin
    core_fall_seen      = 1'b1;
    core_rise_seen      = 1'b0;
    step_fall_seen      = 1'b1;
    step_rise_seen      = 1'b0;
    step_in_reset       = 1'b1;
    step_after_fall     = 0;
    step_after_rise     = 0;
    core_assert_time    = 0;
    core_release_time   = 0;
    core_done_check     = 1'b0;
    started             = 1'b0;
    bus.core_started    = 1'b0;
    bus.step_started    = 1'b0;
    bus.core_in_reset   = 1'b1;
    bus.step_window     = 1'b1;
    bus.core_after_fall = 0;
    bus.core_after_rise = 0;
    bus.core_rise_cycle = 0;
    bus.last_core_edge  = 0;
    bus.last_step_edge  = 0;
  end

  function automatic bit core_quiet();
    return core_fall_seen && bus.core_after_fall + 1 >= 4 && !(core_rise_seen && bus.core_after_rise + 1 >= 4);
  endfunction

  function automatic bit step_quiet();
    return step_fall_seen && step_after_fall + 1 >= 4 && !(step_rise_seen && step_after_rise + 1 >= 4);
  endfunction

  // Port changes
  always @(negedge bus.core_rst_n) begin
    core_fall_seen      = 1'b1;
    core_rise_seen      = 1'b0;
    bus.core_after_fall = 0;
    bus.core_in_reset   = 1'b1;
    bus.step_window     = 1'b1;
  end

  always @(posedge bus.core_rst_n) begin
    core_rise_seen      = 1'b1;
    bus.core_after_rise = 0;
    bus.core_rise_cycle = cycle;
  end

  always @(negedge bus.step_rst_n) begin
    step_fall_seen  = 1'b1;
    step_rise_seen  = 1'b0;
    step_after_fall = 0;
    step_in_reset   = 1'b1;
    bus.step_window = 1'b1;
  end

  always @(posedge bus.step_rst_n) begin
    step_rise_seen  = 1'b1;
    step_after_rise = 0;
  end

  // Count the edges; at the fourth edge of a core reset, after the last transfer it allows, reset the model and the agents
  always @(posedge bus.core_clk) begin
    bus.last_core_edge = $realtime;
    started        = 1'b1;
    if (core_fall_seen) begin
      bus.core_after_fall++;
      if (bus.core_after_fall == 3) begin
        core_assert_time = $realtime;
        core_done_check  = 1'b1;
      end
      if (bus.core_after_fall == 4) env.core_reset_taken();
    end
    if (core_rise_seen) begin
      bus.core_after_rise++;
      if (bus.core_after_rise == 3) core_release_time = $realtime;
      if (bus.core_after_rise >= 4) begin
        core_fall_seen    = 1'b0;
        core_rise_seen    = 1'b0;
        core_done_check   = 1'b0;
        bus.core_in_reset = 1'b0;
        bus.core_started  = 1'b1;
      end
    end
  end

  always @(posedge bus.step_clk) begin
    bus.last_step_edge = $realtime;
    if (step_fall_seen) step_after_fall++;
    if (step_rise_seen) begin
      step_after_rise++;
      if (step_after_rise >= 4) begin
        step_fall_seen   = 1'b0;
        step_rise_seen   = 1'b0;
        step_in_reset    = 1'b0;
        bus.step_started = 1'b1;
      end
    end
    bus.step_window = step_in_reset || bus.core_in_reset;
  end

  // Check that no core port transfers while its reset is asserted, and that no handshake output is unknown outside it
  always @(negedge bus.core_clk) begin
    if (core_quiet()) begin
      if (bus.lane_ready !== '0) fail("lane_ready", $sformatf("%08h during core reset", bus.lane_ready));
      if (bus.trace_valid !== 1'b0) fail("trace_valid", "high during core reset");
      if (bus.cfg_in_ready !== 1'b0) fail("cfg_in_ready", "high during core reset");
      if (bus.cfg_out_valid !== 1'b0) fail("cfg_out_valid", "high during core reset");
      if (bus.host_in_ready !== 1'b0) fail("host_in_ready", "high during core reset");
      if (bus.host_out_valid !== 1'b0) fail("host_out_valid", "high during core reset");
    end else if (!bus.core_in_reset) begin
      if ($isunknown({bus.lane_ready, bus.trace_valid, bus.cfg_in_ready, bus.cfg_out_valid, bus.host_in_ready, bus.host_out_valid}))
        fail("outputs", "a ready or valid output is unknown");
      if (bus.trace_valid && $isunknown({bus.trace_addr, bus.trace_strb})) fail("trace_addr", "unknown address or strobe in a beat");
    end
  end

  // Check step_done through a step reset, and once a core reset has had four step_clk cycles to reach it
  always @(negedge bus.step_clk) begin
    if (step_quiet() && bus.step_done !== 1'b0) fail("step_done", "high during step reset");
    if (core_done_check && $realtime >= core_assert_time + 4 * step_period + core_period &&
        (core_release_time <= core_assert_time || $realtime <= core_release_time) && bus.step_done !== 1'b0)
      fail("step_done", "still high four step_clk cycles into a core reset");
    if (!step_in_reset && !bus.core_in_reset && $isunknown(bus.step_done)) fail("step_done", "unknown");
  end

  // Check that outputs change only at the rising edge of their clock
  always @(bus.lane_ready, bus.trace_valid, bus.trace_addr, bus.trace_strb, bus.trace_data, bus.cfg_in_ready,
           bus.cfg_out_valid, bus.cfg_out_data, bus.host_in_ready, bus.host_out_valid, bus.host_out_data) begin
    if (started && $realtime != bus.last_core_edge) fail("outputs", "a core output changed away from a core_clk edge");
  end

  always @(bus.step_done) begin
    if (started && bus.last_step_edge > 0 && $realtime != bus.last_step_edge) fail("step_done", "changed away from a step_clk edge");
  end

endmodule
