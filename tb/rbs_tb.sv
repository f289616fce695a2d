// Lislethread-RBS testbench
`timescale 1ns/1ps

module rbs_tb;
  import rbs_model_pkg::*;
  import rbs_tb_pkg::*;
  import rbs_tb_env_pkg::*;
  import rbs_tb_tests_pkg::*;
  import rbs_tb_reset_tests_pkg::*;

  rbs_tb_if       bus ();
  logic [15:0]    scan_out;
  longint         watchdog_cycles;
  real            step_offset;
  rbs_tests       tests;
  rbs_reset_tests reset_tests;

  rbs_top dut (
    .core_clk       (bus.core_clk),
    .step_clk       (bus.step_clk),
    .core_rst_n     (bus.core_rst_n),
    .step_rst_n     (bus.step_rst_n),
    .lane_valid     (bus.lane_valid),
    .lane_data      (bus.lane_data),
    .lane_ready     (bus.lane_ready),
    .trace_valid    (bus.trace_valid),
    .trace_addr     (bus.trace_addr),
    .trace_strb     (bus.trace_strb),
    .trace_data     (bus.trace_data),
    .trace_ready    (bus.trace_ready),
    .cfg_in_valid   (bus.cfg_in_valid),
    .cfg_in_data    (bus.cfg_in_data),
    .cfg_in_ready   (bus.cfg_in_ready),
    .cfg_out_valid  (bus.cfg_out_valid),
    .cfg_out_data   (bus.cfg_out_data),
    .cfg_out_ready  (bus.cfg_out_ready),
    .host_in_valid  (bus.host_in_valid),
    .host_in_data   (bus.host_in_data),
    .host_in_ready  (bus.host_in_ready),
    .host_out_valid (bus.host_out_valid),
    .host_out_data  (bus.host_out_data),
    .host_out_ready (bus.host_out_ready),
    .step_stop      (bus.step_stop),
    .step_done      (bus.step_done),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  rbs_tb_monitor u_monitor (.bus(bus));

  // Read the plusargs and build the model and the agents before the first clock edge
  initial begin
    bus.core_clk = 1'b0;
    bus.step_clk = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    stimulus::seed_with(seed);
    model           = new();
    env             = new(bus);
    tests           = new();
    reset_tests     = new();
    cycle           = 0;
    errors          = 0;
    watchdog_cycles = 400000;
    // The design's assertions judge no state before the reset has acted: from a
    // random start, a synchronized reset can read low until its first edges.
    $assertoff;
    step_offset     = step_period * real'(pick(0, 999)) / 1000.0;
    fork
      run_clocks();
      run_test();
    join_none
  end

  // Clocks, asynchronous, with a step_clk phase that moves with the seed
  task automatic run_clocks();
    fork
      begin
        #(core_period / 2.0);
        forever begin
          bus.core_clk = 1'b1;
          #(core_period / 2.0);
          bus.core_clk = 1'b0;
          #(core_period / 2.0);
        end
      end
      begin
        #(core_period / 4.0 + step_offset);
        forever begin
          bus.step_clk = 1'b1;
          #(step_period / 2.0);
          bus.step_clk = 1'b0;
          #(step_period / 2.0);
        end
      end
    join_none
  endtask

  always @(posedge bus.core_clk) begin
    cycle++;
    model.now = cycle;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d in test %s", cycle, test_name);
      $finish;
    end
  end

  // Run selection: one test, or several in turn, named in +test and separated by commas
  task automatic run_test();
    string problem;
    string names [$];
    int    first;
    $display("[0] %s: seed %0d, core_clk %0.3f ns, step_clk %0.3f ns, step_clk offset %0.3f ns",
             test_name, seed, core_period, step_period, step_offset);
    problem = crc_self_test();
    if (problem != "") fail("model", problem);
    env.run();
    env.resets.release_initial(40);
    $asserton;
    env.resets.wait_core_free();
    env.cycles(4);
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (names[i]) begin
      test_name = names[i];
      case (test_name)
        "workload":      tests.workload();
        "backpressure":  tests.backpressure();
        "stalls":        tests.stalls();
        "sparse":        tests.sparse();
        "errors":        tests.lane_errors();
        "config":        tests.configuration();
        "passthrough":   tests.passthrough();
        "flush":         tests.flush();
        "enables":       tests.lane_enables();
        "resets":        reset_tests.resets();
        "step_resets":   reset_tests.step_resets();
        "random_resets": reset_tests.random_resets();
        default:         fail("plusargs", $sformatf("no test named %s", test_name));
      endcase
    end
    env.finish();
  endtask

endmodule
